source [file join [file dirname [info script]] load.tcl]
load_previous 2_pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing in the netlist"
}

# every flip-flop takes its scan twin under the same name; the twin has two more pins, so the
# instance is made anew rather than swapped in place
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }

    # scan_en selects the scan data, which the stitch joins after the first placement
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops swapped"
if {$swapped == 0} {
    error "no flip-flop to swap"
}

save_stage 3_scan_swap
