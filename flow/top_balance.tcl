# Balance the columns' and the west block's registers against the partitions
# The registers of each group should be clocked as late as the partitions'
# flops, that is the partition pin's latency plus the mean insertion delay
# that the partition's views give. Delay buffers go ahead of the
# group's register root, or ahead of the partition feeds where the registers
# are already late. Latency is read at SS, late.

# Mean insertion delay to the partition's flops, as its views give it
proc view_insertion {lib} {
    set fp [open [file rootname $lib].latency]
    set value [string trim [read $fp]]
    close $fp
    if {![string is double -strict $value]} {
        error "balance: no insertion delay beside $lib"
    }
    return $value
}

proc pin_late {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "balance: no arrival at [get_full_name $pin]"
    }
    return $value
}

# Group of a clock pin: the register root that its clock comes through
proc clock_group {net} {
    global clock_groups
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists clock_groups($name)]} {
            set group $clock_groups($name)
            break
        }
        lappend seen $name
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            set group none
            break
        }
        if {[regexp {^column_(\w+)$} [$driver getName] -> group]} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            set group none
            break
        }
        set net [$input getNet]
    }
    foreach name $seen {
        set clock_groups($name) $group
    }
    return $group
}

# Mean late latency of the registers of each group
proc group_means {} {
    global clock_groups
    array unset clock_groups
    set sums {}
    set counts {}
    foreach pin [get_pins -hierarchical */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set group [clock_group [$iterm getNet]]
        if {$group eq "none"} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            error "balance: no arrival at [get_full_name $pin]"
        }
        dict incr counts $group
        dict set sums $group [expr {[expr {[dict exists $sums $group] ? [dict get $sums $group] : 0.0}] + $value}]
    }
    set means {}
    dict for {group sum} $sums {
        dict set means $group [expr {$sum / [dict get $counts $group]}]
    }
    return $means
}

set insertion [view_insertion $::env(BLOCK_LIB_SS)]
puts [format "balance: partition insertion %.1f ps at SS" $insertion]
set tolerance 18.0

for {set round 0} {$round < 60} {incr round} {
    estimate_parasitics -placement
    set means [group_means]
    set targets {}
    foreach column {0 1 2 3} {
        set partition [expr {max([pin_late [get_pins u_dir_a$column/core_clk]], [pin_late [get_pins u_dir_b$column/core_clk]])}]
        dict set targets $column [expr {$partition + $insertion}]
    }
    dict set targets west [expr {([dict get $targets 0] + [dict get $targets 1] + [dict get $targets 2] + [dict get $targets 3]) / 4}]
    set moved 0
    set apart {}
    dict for {group target} $targets {
        set error [expr {$target - [dict get $means $group]}]
        if {abs($error) > $tolerance} {
            lappend apart $group
        }
        if {$round == 0 || abs($error) > $tolerance} {
            puts [format "balance: round %d, group %s registers %.1f ps, target %.1f ps" $round $group [dict get $means $group] $target]
        }
        if {$error > $tolerance} {
            set root [get_pins column_$group/A]
            insert_buffer -buffer_cell $delay_cell -load_pins $root -buffer_name delay_$group -net_name delay_$group
            incr moved
        } elseif {$error < -$tolerance && $group ne "west"} {
            foreach row {a b} {
                insert_buffer -buffer_cell $delay_cell -load_pins [get_pins partition_$row$group/A] \
                    -buffer_name delay_$row$group -net_name delay_$row$group
            }
            incr moved
        }
    }
    if {!$moved} {
        break
    }
}
if {[llength $apart]} {
    error "balance: groups $apart still apart after $round rounds"
}

# Keep the trunk and its delays as laid
# Left free, the repairs moved trunk buffers up to 200 um towards the
# partition clock pins that they feed.
set kept [get_cells [concat $trunk_cells [lmap cell [get_cells -quiet delay_*] {get_full_name $cell}]]]
set_dont_touch $kept
puts "balance: [llength $kept] trunk and delay buffers kept from the repairs"
