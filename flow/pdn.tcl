source [file join [file dirname [info script]] load.tcl]
load_previous 1_floorplan

# cells and macros share the block supplies
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -power vccd1 -ground vssd1

# rails on met1, straps north-south on met4 between the macros, and straps east-west on met5
# across the whole block, which continue the chip's straps and are the block's supply pins
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the SRAM supply is met4 stripes inside a met4 obstruction, reached only by vias from met5
define_pdn_grid -name sram -macro -cells $macro_master -halo $macro_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 2_pdn
