source [file join [file dirname [info script]] load.tcl]
load_previous $::env(MEASURE_STAGE)

set out_dir $::env(MEASURE_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# global-route length by net and layer, as the router measures it
report_wire_length -net * -global_route -verbose -file $out_dir/wire_length.txt

# connectivity and guides of every signal net
set handle [open $out_dir/nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $handle "net [$net getName] [$net getSigType]"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        lassign [$iterm getAvgXY] found x y
        puts $handle "pin [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] $direction $x $y"
    }
    foreach bterm [$net getBTerms] {
        puts $handle "port [$bterm getName] [$bterm getIoType]"
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $handle "guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $handle

# macros, supply shapes and the routing grid
set handle [open $out_dir/shapes.txt w]
puts $handle "units $units"
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle "macro [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        foreach obstruction [[$inst getMaster] getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set shape [odb::Rect]
            $shape init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
            [$inst getTransform] apply $shape
            puts $handle "obstruction [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach via_box [$sbox getViaBoxes] {
                    set layer [$via_box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        puts $handle "supply [$layer getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]"
                    }
                }
            } else {
                puts $handle "supply [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
            }
        }
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $handle "layer [$layer getName] [$layer getDirection] [$layer getPitch] [$layer getWidth]"
    }
}
set grid [$block getGCellGrid]
puts $handle "gcell_x [$grid getGridX]"
puts $handle "gcell_y [$grid getGridY]"
close $handle
puts "route measure: written to $out_dir"
