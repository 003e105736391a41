# a buffer here is any cell with one input and one output, inverters and delay cells included
proc buffer_master {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
            default {return 0}
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# an input is buffered when every cell on its net is a buffer, antenna diodes aside, and an output
# when a buffer drives it
proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set cells 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::antenna_diode} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
            if {![buffer_master $master]} {
                return 0
            }
            incr cells
        }
    }
    expr {$cells > 0}
}

# clock ports lead into the tree, which starts with a buffer of its own
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [get_clocks -quiet [$bterm getName]] ne ""} {
            continue
        }
        if {![port_buffered $bterm]} {
            lappend ports $bterm
        }
    }
    return $ports
}

proc check_port_buffers {stage} {
    set left [unbuffered_ports]
    puts "$stage: [llength $left] ports without a buffer"
    if {[llength $left] > 0} {
        error "$stage: [lmap bterm $left {$bterm getName}] meet logic with no buffer between"
    }
}

# buffer_ports leaves out constant ports and those it judges to need none; an input among them gets
# its buffer here
proc buffer_inputs_by_hand {cell} {
    set count 0
    foreach bterm [unbuffered_ports] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
            -buffer_name port_buffer -net_name port_net
        incr count
    }
    puts "port buffers: $count inputs buffered by hand"
}
