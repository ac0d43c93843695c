# Unbuffered wire length on a routed layout
# The plan's "Repeater pitch" bounds every unbuffered signal wire of a level
# by the length at which its far-end slew reaches 250 ps at SS: 175 um on
# M4 to M7 with the weakest repeater and 10% more capacitance. This reads
# each signal net of the level (clock nets, which the tree's own rules
# govern, and the supplies aside) and takes its routed length from the
# database. A net's routed length is the sum of all its segments, so it is
# at least the wire between its driver and any one of its sinks: a net
# within the bound has no unbuffered stretch above it. The driver to
# farthest sink distance (Manhattan, pin centres) is given beside it.
# A signal net with sinks and no routed wire, or with no single driver,
# cannot be judged and counts as a miss. WIRE_LIMIT=none gives the figures
# without a limit, for a level that the plan's bound does not cover.

set measure wires
source flow/measure_setup.tcl
set limit [setting WIRE_LIMIT 175]
set block [read_layout [setting DESIGN] [setting BLOCK_LEF ""]]
set out [setting FIGURES]

# Wire of a net over each block (a partition at the top, a memory in the
# partition): the length of its routed shapes whose centre line lies inside
# the block's outline, and whether that wire reaches two opposite edges of
# the block, that is, crosses it. The plan's repeater sites serve crossings
# alone: a wire that enters a block and leaves it on the same side ends at
# cells outside the block, which stand in repeater or logic areas.
proc dbu_of {microns} {
    return [ord::microns_to_dbu $microns]
}
proc over_blocks {wire boxes} {
    global edge_margin
    set over {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
        set cx [expr {($x1 + $x2) / 2}]
        set cy [expr {($y1 + $y2) / 2}]
        foreach {name box} $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$horizontal} {
                if {$cy <= $by1 || $cy >= $by2} {
                    continue
                }
                set lo [expr {max($x1, $bx1)}]
                set hi [expr {min($x2, $bx2)}]
                if {$hi <= $lo} {
                    continue
                }
                set run [list $lo $cy $hi $cy]
            } else {
                if {$cx <= $bx1 || $cx >= $bx2} {
                    continue
                }
                set lo [expr {max($y1, $by1)}]
                set hi [expr {min($y2, $by2)}]
                if {$hi <= $lo} {
                    continue
                }
                set run [list $cx $lo $cx $hi]
            }
            lassign $run rx1 ry1 rx2 ry2
            if {[dict exists $over $name]} {
                lassign [dict get $over $name] length ex1 ey1 ex2 ey2
                set rx1 [expr {min($rx1, $ex1)}]
                set ry1 [expr {min($ry1, $ey1)}]
                set rx2 [expr {max($rx2, $ex2)}]
                set ry2 [expr {max($ry2, $ey2)}]
            } else {
                set length 0
            }
            dict set over $name [list [expr {$length + $hi - $lo}] $rx1 $ry1 $rx2 $ry2]
        }
    }
    set result {}
    dict for {name figures} $over {
        lassign $figures length ex1 ey1 ex2 ey2
        lassign [dict get $boxes $name] bx1 by1 bx2 by2
        set crosses [expr {($ex1 <= $bx1 + $edge_margin && $ex2 >= $bx2 - $edge_margin)
                           || ($ey1 <= $by1 + $edge_margin && $ey2 >= $by2 - $edge_margin)}]
        lappend result [list $name $length [expr {$ex2 - $ex1}] [expr {$ey2 - $ey1}] $crosses]
    }
    return $result
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set edge_margin [dbu_of 0.5]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rows {}
set unjudged {}
set crossings {}
set over_rows {}
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [centre [$iterm getBBox]]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks [centre [$iterm getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        switch -- [$bterm getIoType] {
            INPUT {lappend drivers [centre [$bterm getBBox]]}
            OUTPUT {lappend sinks [centre [$bterm getBBox]]}
        }
    }
    if {![llength $sinks]} {
        continue
    }
    incr nets
    set wire [$net getWire]
    if {[llength $drivers] != 1 || $wire eq "NULL"} {
        lappend unjudged "[$net getName] (drivers [llength $drivers], wire [expr {$wire eq "NULL" ? "none" : "routed"}])"
        continue
    }
    lassign [lindex $drivers 0] dx dy
    set far 0
    foreach sink $sinks {
        lassign $sink sx sy
        set far [expr {max($far, abs($sx - $dx) + abs($sy - $dy))}]
    }
    lappend rows [list [microns [$wire getLength]] [microns $far] [llength $sinks] [$net getName]]
    foreach row [over_blocks $wire $boxes] {
        lassign $row name length dx dy crosses
        lappend over_rows [list [microns $length] [microns $dx] [microns $dy] $name [$net getName]]
        if {$crosses} {
            lappend crossings "[$net getName] over $name"
        }
    }
}

if {!$nets} {
    unreadable "no signal net with sinks in [setting DESIGN]"
}
if {![llength $rows]} {
    verdict 0 "every signal net judged ([llength $unjudged] not judged, none routed)"
    conclude
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
set bound 175
if {$limit ne "none"} {
    if {![string is double -strict $limit] || $limit <= 0} {
        unreadable "WIRE_LIMIT $limit is neither a length in um nor none"
    }
    set bound $limit
}
foreach row $rows {
    if {[lindex $row 0] > $bound} {
        incr over
    }
}
note "signal nets with sinks: $nets; routed length limit $limit um"
note "longest routed nets (um, routed and driver to farthest sink, sinks, net):"
foreach row [lrange $rows 0 9] {
    lassign $row length far count name
    note [format "  %8.1f %8.1f %4d  %s" $length $far $count $name]
}
set farthest [lindex [lsort -real -decreasing -index 1 $rows] 0]
note [format "farthest sink: %.1f um on %s" [lindex $farthest 1] [lindex $farthest 3]]
foreach name [lrange $unjudged 0 9] {
    note "not judged: $name"
}
verdict [expr {[llength $unjudged] == 0}] "every signal net judged ([llength $unjudged] not judged)"

# Wire over the blocks
set over_rows [lsort -real -decreasing -index 0 $over_rows]
set longest_over [expr {[llength $over_rows] ? [lindex $over_rows 0 0] : 0.0}]
set deepest [expr {[llength $over_rows] ? [lindex [lsort -real -decreasing -index 2 $over_rows] 0 2] : 0.0}]
note [format "blocks %d; net and block pairs with wire over the block %d" [dict size $boxes] [llength $over_rows]]
if {[llength $over_rows]} {
    note "most wire over one block (um over it, its east-west and north-south extent, block, net):"
    foreach row [lrange $over_rows 0 4] {
        lassign $row length dx dy name net
        note [format "  %8.1f %8.1f %8.1f  %s  %s" $length $dx $dy $name $net]
    }
    note [format "deepest reach north to south into a block: %.1f um" $deepest]
}
foreach name [lrange $crossings 0 9] {
    note "crosses: $name"
}
if {$limit eq "none"} {
    note "[llength $crossings] nets cross a block from edge to edge, no limit"
} else {
    verdict [expr {[llength $crossings] == 0}] "no signal net crosses a block from edge to edge ([llength $crossings] cross)"
}
if {$limit eq "none"} {
    note [format "longest routed signal net %.1f um, no limit (%d over %s um)" [lindex $rows 0 0] $over $bound]
} else {
    verdict [expr {$over == 0}] [format "longest routed signal net %.1f um against %s um (%d over)" \
        [lindex $rows 0 0] $limit $over]
}
write_figures $out [dict create nets $nets limit_um $limit longest_um [lindex $rows 0 0] \
    farthest_sink_um [lindex $farthest 1] over_${bound}_um $over unjudged [llength $unjudged] \
    longest_over_block_um $longest_over deepest_into_block_um $deepest crossings [llength $crossings]]
conclude
