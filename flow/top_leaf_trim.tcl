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
# LEAF_TRIM=leaf buffers leaf nets instead of gate outputs, and
# LEAF_TRIM=leaf+size (or size alone) then resizes leaf drivers; see below.
# LEAF_TRIM_TAKEBACK=1 removes each trim buffer that left its sinks later
# after the target than they stood before it, and LEAF_TRIM_TARGET=N aims
# at N ps before each group's late end (its 99th percentile) instead of its
# mean.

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
        set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name leaf_trim \
            -net_name leaf_trim_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set newdriver NULL
        foreach iterm [[[lindex $sinks 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set newdriver [$iterm getInst]
            }
        }
        if {$newdriver ne "NULL"} {
            dict set ::trim_early [$newdriver getName] [expr {[dict get $targets $group] - [mean $values]}]
        }
        incr added
    }
    return $added
}

# Take back a trim buffer whose sinks now stand later after the group's mean
# than they stood before it without the buffer
proc leaf_take_back {targets} {
    set block [ord::get_db_block]
    set names {}
    dict for {name early} $::trim_early {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set out NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out [$iterm getNet]
            }
        }
        if {$out eq "NULL"} {
            continue
        }
        set group [clock_group $out]
        set sinks [gate_sinks $out]
        if {![llength $sinks] || ![dict exists $targets $group]} {
            continue
        }
        set late [expr {[mean [lmap iterm $sinks {corner_late [sta::db_to_sta_pin $iterm] SS}]] - [dict get $targets $group]}]
        if {$late > $early} {
            lappend names $name
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
        foreach name $names {
            set ::trim_early [dict remove $::trim_early $name]
        }
    }
    return [llength $names]
}


# Leaf sizing (LEAF_TRIM=leaf+size or size): after any buffer rounds, each
# leaf net driven by a tree buffer whose sinks arrive more than
# LEAF_SIZE_MARGIN ps before its group's mean at SS gets that buffer one size
# smaller, and one that arrives as much after it one size larger; up to
# LEAF_SIZE_ROUNDS rounds. A buffer is never made smaller than its sinks'
# count allows, so that the clock's slew stays within the tree's bound.
set ::leaf_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
proc smallest_size {count} {
    if {$count <= 4} {
        return 0
    } elseif {$count <= 8} {
        return 2
    } elseif {$count <= 16} {
        return 5
    }
    return 7
}
proc leaf_size {margin targets} {
    set changed 0
    set db [ord::get_db]
    foreach net [leaf_nets] {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUFx\w+?)(_ASAP7_75t_[RL])$} $master -> base suffix]} {
            continue
        }
        set index [lsearch -exact $::leaf_sizes $base]
        if {$index < 0} {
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
        set early [expr {[dict get $targets $group] - [mean $values]}]
        if {$early > $margin && $index > [smallest_size [llength $sinks]]} {
            set next [expr {$index - 1}]
        } elseif {$early < -$margin && $index < [llength $::leaf_sizes] - 1} {
            set next [expr {$index + 1}]
        } else {
            continue
        }
        set new [$db findMaster [lindex $::leaf_sizes $next]$suffix]
        if {$new eq "NULL"} {
            continue
        }
        $driver swapMaster $new
        incr changed
    }
    return $changed
}

set margin [expr {[info exists ::env(LEAF_TRIM_MARGIN)] ? $::env(LEAF_TRIM_MARGIN) : 10}]
set ::leaf_trim_loads [expr {[info exists ::env(LEAF_TRIM_LOADS)] ? $::env(LEAF_TRIM_LOADS) : 9}]
set rounds [expr {[info exists ::env(LEAF_TRIM_ROUNDS)] ? $::env(LEAF_TRIM_ROUNDS) : 5}]
set ::trim_early {}
set arrivals [clock_arrivals]
set targets {}
foreach group {west 0 1 2 3} {
    set values [lsort -real [dict get $arrivals SS,$group]]
    if {[info exists ::env(LEAF_TRIM_TARGET)] && $::env(LEAF_TRIM_TARGET) ne ""} {
        # Towards the group's late end: its 99th percentile less LEAF_TRIM_TARGET ps
        set late [lindex $values [expr {int(0.99 * ([llength $values] - 1))}]]
        dict set targets $group [expr {$late - $::env(LEAF_TRIM_TARGET)}]
    } else {
        dict set targets $group [mean $values]
    }
}
if {$::env(LEAF_TRIM) eq "size"} {
    set rounds 0
}
for {set round 1} {$round <= $rounds} {incr round} {
    if {[string match leaf* $::env(LEAF_TRIM)]} {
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
if {[string match *size $::env(LEAF_TRIM)]} {
    set size_margin [expr {[info exists ::env(LEAF_SIZE_MARGIN)] ? $::env(LEAF_SIZE_MARGIN) : 6}]
    set size_rounds [expr {[info exists ::env(LEAF_SIZE_ROUNDS)] ? $::env(LEAF_SIZE_ROUNDS) : 4}]
    for {set round 1} {$round <= $size_rounds} {incr round} {
        set changed [leaf_size $size_margin $targets]
        puts "cts: leaf size round $round, $changed buffers resized"
        if {$changed == 0} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
        clock_table "leaf size $round" $reports/cts_clock_size_$round.txt
    }
}
if {[info exists ::env(LEAF_TRIM_TAKEBACK)] && $::env(LEAF_TRIM_TAKEBACK) ne ""} {
    set taken [leaf_take_back $targets]
    puts "cts: leaf trim take-back, $taken of [expr {$taken + [dict size $::trim_early]}] trim buffers removed"
    if {$taken} {
        detailed_placement
        estimate_parasitics -placement
        clock_table "take-back" $reports/cts_clock_takeback.txt
    }
}
