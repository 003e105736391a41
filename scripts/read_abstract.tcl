set views_dir $::env(VIEWS_DIR)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set report [open $::env(VIEW_REPORT) w]

# the abstract as the top reads it, beside the kit's views
read_lef $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_lib/lef/sky130_fd_sc_hd.lef
read_lef $::env(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $views_dir/nlc.lef

set db [ord::get_db]
set master [$db findMaster nlc]
if {$master eq "NULL"} {
    error "read abstract: the LEF holds no master nlc"
}
set units [[$db getTech] getDbUnitsPerMicron]
proc microns {value} {
    format %.3f [expr {double($value) / $::units}]
}

puts $report "master nlc [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $report [format "pin %s %s %s %s %s %s %s %s" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
}
foreach box [$master getObstructions] {
    puts $report [format "obstruction %s %s %s %s %s" [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the netlist links against the kit's cells and the SRAM
read_verilog $views_dir/nlc.v
link_design nlc
set block [ord::get_db_block]
set unbound 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq "NULL"} {
        incr unbound
    }
}
puts $report "netlist [$block getName] instances [llength [$block getInsts]] unbound $unbound"
foreach bterm [$block getBTerms] {
    puts $report "port [$bterm getName] [$bterm getIoType]"
}
puts $report "end"
close $report
