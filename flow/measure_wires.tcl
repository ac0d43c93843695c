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

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rows {}
set unjudged {}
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
if {$limit eq "none"} {
    note [format "longest routed signal net %.1f um, no limit (%d over %s um)" [lindex $rows 0 0] $over $bound]
} else {
    verdict [expr {$over == 0}] [format "longest routed signal net %.1f um against %s um (%d over)" \
        [lindex $rows 0 0] $limit $over]
}
write_figures $out [dict create nets $nets limit_um $limit longest_um [lindex $rows 0 0] \
    farthest_sink_um [lindex $farthest 1] over_${bound}_um $over unjudged [llength $unjudged]]
conclude
