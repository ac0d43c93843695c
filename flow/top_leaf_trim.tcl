# Leaf trim of the top's clock gates (design review R13), a trial
# Sourced by flow/top_cts.tcl after the tree and before the group balance,
# only where LEAF_TRIM is set, so that the layout without it stays as
# signed off.
# The top's flops stand behind clock gates, and the sinks of a gate follow
# its clock pin, whose place on the leaf tree above it sets it early or
# late (make measure-gates). Each gate whose sinks arrive more than
# LEAF_TRIM_MARGIN ps before its group's mean at SS after the tree gets a
# buffer on its output net beside it, and the table is read again; up to
# LEAF_TRIM_ROUNDS rounds. Only gates with at most LEAF_TRIM_LOADS sinks
# are trimmed: a buffer ahead of a gate's whole tree moves hundreds of
# flops at once.
# The group balance then brings each group's mean back.

proc gate_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[gate_sinks [$out getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
            lappend found $iterm
        }
    }
    return $found
}

proc leaf_trim {margin targets} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set group [clock_group $net]
        if {![dict exists $targets $group]} {
            continue
        }
        set sinks [gate_sinks $net]
        if {![llength $sinks]} {
            continue
        }
        set values [lmap iterm $sinks {corner_late [sta::db_to_sta_pin $iterm] SS}]
        if {[dict get $targets $group] - [mean $values] <= $margin} {
            continue
        }
        if {[llength $sinks] > $::leaf_trim_loads} {
            continue
        }
        set cell BUFx4_ASAP7_75t_R
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name leaf_trim \
            -net_name leaf_trim_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr added
    }
    return $added
}

# Leaf nets: clock nets whose loads are all sinks, driven by a clock gate
# or a tree buffer (the trunk's own cells aside). With LEAF_TRIM=leaf the
# trim buffers these nets instead of the gates' outputs, so that a gate's
# large tree is trimmed one branch at a time.
proc leaf_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] && !([string match BUF* $master] && [string match clkbuf* $name])
            && ![string match leaf_trim* $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set leaf 1
            foreach load [$net getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                set loadm [[$load getInst] getMaster]
                if {[string match BUF* [$loadm getName]] || [string match ICG* [$loadm getName]] || [$loadm isBlock]} {
                    set leaf 0
                    break
                }
            }
            if {$leaf} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc leaf_net_trim {margin targets} {
    set added 0
    foreach net [leaf_nets] {
        set group [clock_group $net]
        if {![dict exists $targets $group]} {
            continue
        }
        set sinks [gate_sinks $net]
        if {![llength $sinks]} {
            continue
        }
        set values [lmap iterm $sinks {corner_late [sta::db_to_sta_pin $iterm] SS}]
        if {[dict get $targets $group] - [mean $values] <= $margin} {
            continue
        }
        set count [llength $sinks]
        set cell [expr {$count <= 9 ? "BUFx4_ASAP7_75t_R" : ($count <= 20 ? "BUFx8_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R")}]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name leaf_trim \
            -net_name leaf_trim_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr added
    }
    return $added
}

set margin [expr {[info exists ::env(LEAF_TRIM_MARGIN)] ? $::env(LEAF_TRIM_MARGIN) : 10}]
set ::leaf_trim_loads [expr {[info exists ::env(LEAF_TRIM_LOADS)] ? $::env(LEAF_TRIM_LOADS) : 9}]
set rounds [expr {[info exists ::env(LEAF_TRIM_ROUNDS)] ? $::env(LEAF_TRIM_ROUNDS) : 5}]
set arrivals [clock_arrivals]
set targets {}
foreach group {west 0 1 2 3} {
    dict set targets $group [mean [dict get $arrivals SS,$group]]
}
for {set round 1} {$round <= $rounds} {incr round} {
    if {$::env(LEAF_TRIM) eq "leaf"} {
        set added [leaf_net_trim $margin $targets]
    } else {
        set added [leaf_trim $margin $targets]
    }
    puts "cts: leaf trim round $round, $added gate outputs buffered"
    if {$added == 0} {
        break
    }
    fence_new_cells
    detailed_placement
    estimate_parasitics -placement
    clock_table "leaf trim $round" $reports/cts_clock_trim_$round.txt
}
