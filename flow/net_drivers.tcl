# every signal and clock net that has loads has exactly one driver: an output pin or an input port.
# The ECO stage's edits move loads between nets, and one of its rounds once left a clock gate on a
# net whose only driver it had taken out (run X3), which no later check of the flow saw
proc check_net_drivers {stage} {
    set block [ord::get_db_block]
    set bad {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$loads > 0 && $drivers != 1} {
            lappend bad "[$net getName] ($drivers drivers, $loads loads)"
        }
    }
    if {[llength $bad] > 0} {
        error "$stage: [llength $bad] nets without exactly one driver: [join [lrange $bad 0 9] {, }]"
    }
    puts "$stage: every net with loads has one driver"
}
