# Balance of the top's register trees against the partitions
# The registers of each group (a column's spine cluster or the west block)
# should be clocked as late as the partitions' flops, that is the partition
# pins' arrival plus the mean insertion delay that the partition's view of
# the same corner gives. Arrivals are late ones, at SS and FF each.

proc view_insertion {lib} {
    set fp [open [file rootname $lib].latency]
    set value [string trim [read $fp]]
    close $fp
    if {![string is double -strict $value]} {
        error "balance: no insertion delay beside $lib"
    }
    return $value
}

# Late rising arrival of core_clk at a pin at one corner
proc corner_late {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "balance: no rising core_clk arrival at [get_full_name $pin] at $corner"
    }
    return $late
}

# Group of a clock net: the register root that its clock comes through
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

# Late arrivals of the top's registers by group, and of the partition pins,
# at each corner: {corner,group {values}}
proc clock_arrivals {} {
    global clock_groups
    array unset clock_groups
    set found {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            continue
        }
        set group [clock_group [$iterm getNet]]
        if {$group eq "none"} {
            continue
        }
        foreach corner {SS FF} {
            dict lappend found $corner,$group [corner_late $pin $corner]
        }
    }
    foreach corner {SS FF} {
        foreach row {a b} {
            foreach column {0 1 2 3} {
                dict lappend found $corner,pins [corner_late [get_pins u_dir_$row$column/core_clk] $corner]
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Table of the tree at both corners: partition pins, each group's mean and
# spread, the top's mean against the partitions' flops
proc clock_table {stage file} {
    global insertion
    set arrivals [clock_arrivals]
    set lines [list "$stage: core_clk late arrivals in ps"]
    set offsets {}
    foreach corner {SS FF} {
        set pins [dict get $arrivals $corner,pins]
        set partitions [expr {[mean $pins] + [dict get $insertion $corner]}]
        set all {}
        lappend lines [format "%s partition pins     %7.1f to %7.1f, spread %5.1f; partition flops %7.1f (insertion %.1f)" $corner \
            [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
            [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $partitions [dict get $insertion $corner]]
        foreach group {west 0 1 2 3} {
            set values [dict get $arrivals $corner,$group]
            lappend all {*}$values
            dict set offsets $corner $group [expr {[mean $values] - $partitions}]
            lappend lines [format "%s group %-4s %5d regs mean %7.1f (%+6.1f), %7.1f to %7.1f, spread %5.1f" $corner $group \
                [llength $values] [mean $values] [expr {[mean $values] - $partitions}] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        }
        set top [mean $all]
        dict set offsets $corner top [expr {$top - $partitions}]
        lappend lines [format "%s top registers      mean %7.1f, %+6.1f from the partition flops; %+6.1f to %+6.1f from their own mean" \
            $corner $top [expr {$top - $partitions}] [expr {[tcl::mathfunc::min {*}$all] - $top}] [expr {[tcl::mathfunc::max {*}$all] - $top}]]
    }
    set fp [open $file w]
    puts $fp [join $lines "\n"]
    close $fp
    puts [join $lines "\n"]
    return $offsets
}

set insertion [dict create SS [view_insertion $::env(BLOCK_LIB_SS)] FF [view_insertion $::env(BLOCK_LIB_FF)]]

# Delay each early group by a run of trunk buffers ahead of its root
# Each stage stands a set distance from the last, alternating sides of the
# root, so that the run adds wire as well as cell delay. Wire delay changes
# little between corners and cell delay about twice, and the partitions'
# own trees lie between the two. Stage delays are measured on one stage of
# each spacing and the run that best meets both corners is laid. Where the
# top's registers are late on the whole (or, on the global routes, where even
# the earliest group is late), the eight partition feeds get a run first.
set balance_estimate -placement
set balance_cell BUFx16f_ASAP7_75t_R

proc root_late {pin} {
    return [dict create SS [corner_late [get_pins $pin] SS] FF [corner_late [get_pins $pin] FF]]
}

# Insert one stage ahead of a trunk cell's input; the trunk is kept from the
# repairs, and insert_buffer refuses a load that is
proc balance_stage {pin name index spacing} {
    set load [get_property [get_pins $pin] instance]
    set root [sta::sta_to_db_inst $load]
    lassign [$root getLocation] x y
    set x [expr {[ord::dbu_to_microns $x] + ($index % 2 ? $spacing : -$spacing) / 2.0}]
    set y [expr {[ord::dbu_to_microns $y] + 1.08}]
    unset_dont_touch $load
    set inst [insert_buffer -buffer_cell $::balance_cell -load_pins [get_pins $pin] \
        -location [list $x $y] -buffer_name balance_${name}_$index -net_name balance_${name}_$index]
    set_dont_touch [list $load $inst]
    return $inst
}

# Stages and spacing of the run that best gives the needed delay at SS and
# FF ahead of a pin: {stages spacing error}
proc balance_run {pin name need} {
    set before [root_late $pin]
    set best [list 0 0 [expr {max(abs([dict get $need SS]), abs([dict get $need FF]))}]]
    foreach spacing {0 20 40 60} {
        set inst [balance_stage $pin $name 0 $spacing]
        estimate_parasitics {*}$::balance_estimate
        set after [root_late $pin]
        set load [get_property [get_pins $pin] instance]
        unset_dont_touch [list $load $inst]
        remove_buffers [list [get_full_name $inst]]
        set_dont_touch $load
        foreach corner {SS FF} {
            dict set step $corner [expr {[dict get $after $corner] - [dict get $before $corner]}]
        }
        for {set stages 1} {$stages <= 8} {incr stages} {
            set worst 0.0
            foreach corner {SS FF} {
                set worst [expr {max($worst, abs([dict get $need $corner] - $stages * [dict get $step $corner]))}]
            }
            if {$worst < [lindex $best 2]} {
                set best [list $stages $spacing $worst]
            }
        }
    }
    return $best
}

proc balance_groups {offsets {partitions mean}} {
    if {$partitions eq "mean"} {
        set need [dict create SS [dict get $offsets SS top] FF [dict get $offsets FF top]]
    } else {
        foreach corner {SS FF} {
            dict set need $corner [tcl::mathfunc::min {*}[lmap group {west 0 1 2 3} {dict get $offsets $corner $group}]]
        }
    }
    if {[dict get $need SS] > 10.0} {
        lassign [balance_run partition_a0/A partitions $need] stages spacing worst
        foreach row {a b} {
            foreach column {0 1 2 3} {
                for {set index 0} {$index < $stages} {incr index} {
                    balance_stage partition_$row$column/A partition_$row$column $index $spacing
                }
            }
        }
        puts [format "balance: the top's registers late by %+.1f ps at SS and %+.1f ps at FF; the partition feeds get %d stages %d um apart" \
            [dict get $need SS] [dict get $need FF] $stages $spacing]
        foreach group {west 0 1 2 3 top} {
            foreach corner {SS FF} {
                dict set offsets $corner $group [expr {[dict get $offsets $corner $group] - [dict get $need $corner]}]
            }
        }
    }
    foreach group {west 0 1 2 3} {
        set need [dict create SS [expr {-[dict get $offsets SS $group]}] FF [expr {-[dict get $offsets FF $group]}]]
        lassign [balance_run column_$group/A $group $need] stages spacing worst
        for {set index 0} {$index < $stages} {incr index} {
            balance_stage column_$group/A $group $index $spacing
        }
        puts [format "balance: group %s needs %+.1f ps at SS and %+.1f ps at FF; %d stages %d um apart, %.1f ps off by estimate" \
            $group [dict get $need SS] [dict get $need FF] $stages $spacing $worst]
    }
    estimate_parasitics {*}$::balance_estimate
}

# Balance on the extracted layout
# Estimates of the clock wires did not hold on the routes: after the detailed
# route the west block and the fourth column came out 40 to 60 ps early at SS
# against the partitions, and the partition pins spread over 40 ps. The
# needs are therefore taken from the extracted layout. Stage delays are
# measured on the placement's estimate, since the new nets have no
# parasitics until the next extraction, and the extraction is read again
# afterwards.
proc balance_extracted {spef} {
    global balance_estimate
    set arrivals [clock_arrivals]
    set pins {}
    foreach row {a b} {
        foreach column {0 1 2 3} {
            lappend pins partition_$row$column/A
        }
    }
    set latest {}
    set feeds {}
    foreach corner {SS FF} {
        set values [lmap pin $pins {corner_late [get_pins [string map {partition_ u_dir_ /A /core_clk} $pin]] $corner}]
        dict set latest $corner [tcl::mathfunc::max {*}$values]
        dict set feeds $corner $values
    }
    set offsets [clock_table "extracted" [file join $::reports route_clock.txt]]

    set balance_estimate -placement
    estimate_parasitics -placement
    set added 0
    foreach pin $pins ss [dict get $feeds SS] ff [dict get $feeds FF] {
        set need [dict create SS [expr {[dict get $latest SS] - $ss}] FF [expr {[dict get $latest FF] - $ff}]]
        if {[dict get $need SS] < 8.0} {
            continue
        }
        set name [lindex [split $pin /] 0]
        lassign [balance_run $pin $name $need] stages spacing worst
        for {set index 0} {$index < $stages} {incr index} {
            balance_stage $pin $name $index $spacing
        }
        incr added $stages
        puts [format "balance: %s needs %+.1f ps at SS and %+.1f ps at FF; %d stages %d um apart" \
            $name [dict get $need SS] [dict get $need FF] $stages $spacing]
    }

    # The partitions' flops move with the latest pin
    foreach corner {SS FF} {
        set mean [mean [dict get $feeds $corner]]
        foreach group {west 0 1 2 3 top} {
            dict set offsets $corner $group [expr {[dict get $offsets $corner $group] - ([dict get $latest $corner] - $mean)}]
        }
    }
    balance_groups $offsets
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    set balance_estimate -placement
}

# Trim the partition feeds on the routed wires
# A feed's balance stages stand up to 30 um from its root by the placement's
# estimate. In column 2 of run 65 the detailed router took the tap net and
# the stage's net partly down to M2 to M5 in the crowded spine, and the one
# stage gave +55.8 ps at SS for a need of +28.8 ps. A feed that ends more
# than 5 ps after the reference has its stages that stand away from its
# root moved beside it, which leaves the cell delay and drops the wire. With
# 10 ps, a3 stayed 7.0 ps after the reference and 25.1 ps after b1. The
# reference is the latest feed with no stage away from its root, since the
# trim cannot bring such a feed earlier. Where every feed has one, the
# earliest feed is the reference.
proc partition_pin_arrivals {} {
    set arrivals {}
    foreach row {a b} {
        foreach column {0 1 2 3} {
            foreach corner {SS FF} {
                dict set arrivals $row$column $corner [corner_late [get_pins u_dir_$row$column/core_clk] $corner]
            }
        }
    }
    return $arrivals
}

proc partition_pin_table {stage arrivals} {
    foreach corner {SS FF} {
        set values [lmap {copy figures} $arrivals {dict get $figures $corner}]
        puts [format "%s: %s partition pins %s, spread %.1f ps" $stage $corner \
            [join [lmap {copy figures} $arrivals {format "%s %.1f" $copy [dict get $figures $corner]}] ", "] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}

proc feed_stages {copy} {
    set block [ord::get_db_block]
    set stages {}
    foreach inst [$block getInsts] {
        if {[string match balance_partition_${copy}_* [$inst getName]]} {
            lappend stages $inst
        }
    }
    return $stages
}

proc partition_pin_spread {arrivals corner} {
    set values [lmap {copy figures} $arrivals {dict get $figures $corner}]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Stop where the partition pins spread over 25 ps at SS or FF
proc check_partition_pins {arrivals} {
    foreach corner {SS FF} {
        set spread [partition_pin_spread $arrivals $corner]
        if {$spread > 25.0} {
            error [format "trim: partition pins spread %.1f ps at %s, over 25 ps" $spread $corner]
        }
    }
}

proc root_distance {inst root} {
    lassign [$inst getLocation] x y
    lassign [$root getLocation] rx ry
    return [ord::dbu_to_microns [expr {abs($x - $rx) + abs($y - $ry)}]]
}

proc balance_trim {} {
    set block [ord::get_db_block]
    set arrivals [partition_pin_arrivals]
    partition_pin_table "trim, before" $arrivals

    # Find each feed's stages away from its root
    set away {}
    set settled {}
    foreach {copy figures} $arrivals {
        set root [$block findInst partition_$copy]
        dict set away $copy {}
        foreach inst [feed_stages $copy] {
            if {[root_distance $inst $root] > 3.0} {
                dict lappend away $copy $inst
            }
        }
        if {![llength [dict get $away $copy]]} {
            lappend settled [dict get $figures SS]
        }
    }

    # Pick the reference
    if {[llength $settled]} {
        set reference [tcl::mathfunc::max {*}$settled]
        puts [format "trim: reference %.1f ps at SS, the latest feed without stages away from its root" $reference]
    } else {
        set reference [tcl::mathfunc::min {*}[lmap {copy figures} $arrivals {dict get $figures SS}]]
        puts [format "trim: every feed has stages away from its root; reference %.1f ps at SS, the earliest feed" $reference]
    }

    # Move the late feeds' stages beside their roots
    set step [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set moved 0
    foreach {copy figures} $arrivals {
        set stages [dict get $away $copy]
        set late [expr {[dict get $figures SS] - $reference}]
        if {![llength $stages] || $late <= 5.0} {
            continue
        }
        set root [$block findInst partition_$copy]
        lassign [$root getLocation] x y
        foreach inst $stages {
            $inst setLocation $x [expr {$y + round(1.08 * $step)}]
            $inst setPlacementStatus PLACED
        }
        incr moved [llength $stages]
        puts [format "trim: partition_%s ends %.1f ps after the reference at SS; its stages away from the root (%d) move beside it" \
            $copy $late [llength $stages]]
    }
    return $moved
}

# Port registers: the first registers that an input port reaches through
# logic, and the last ahead of an output port, as the clock measurement
# takes them. scan_en reaches every scan flop and is held in the functional
# mode, so it is passed by.
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] == $forward} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [dict exists $seen $inst]} {
                        continue
                    }
                    dict set seen $inst 1
                    if {[$master isSequential]} {
                        dict set found [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set onward [$other getNet]
                        if {[$other isOutputSignal] == $forward && $onward ne "NULL" && [$onward getSigType] eq "SIGNAL"} {
                            lappend next $onward
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

# Late arrival of the port registers' clock pins against the mean of the
# top's registers at one corner: {mean offsets}, the offsets by pin
proc port_register_offsets {corner} {
    set ports [port_registers]
    set values {}
    set found {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set late [corner_late $pin $corner]
        lappend values $late
        if {[dict exists $ports [$inst getName]]} {
            dict set found $pin $late
        }
    }
    set top [mean $values]
    return [list $top [dict map {pin late} $found {expr {$late - $top}}]]
}

proc port_register_table {stage} {
    set table {}
    foreach corner {SS FF} {
        lassign [port_register_offsets $corner] top offsets
        set values [dict values $offsets]
        puts [format "%s: %s %d port registers from %+.1f to %+.1f ps of the top's mean %.1f ps" $stage $corner \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $top]
        dict set table $corner $offsets
    }
    return $table
}

# Delay the port registers that stand early on the top's mean
# Sign-off counts the port budgets from a register near the top's mean, and
# the clock measurement holds the port registers within 30 ps of it. A port
# register that stands more than the margin before the mean at SS gets a
# buffer ahead of its clock pin, one for those on the same leaf net, which
# adds about 26 ps at SS and 13 ps at FF.
proc port_register_trim {offsets margin} {
    set leaves {}
    foreach {pin offset} $offsets {
        if {$offset >= -$margin} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaves [$net getName] $pin
        puts [format "port registers: %s stands %+.1f ps from the top's mean at SS" [get_full_name $pin] $offset]
    }
    foreach {net pins} $leaves {
        set sink [sta::sta_to_db_inst [get_property [lindex $pins 0] instance]]
        lassign [$sink getLocation] x y
        set inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name balance_port -net_name balance_port]
        set_dont_touch $inst
        puts "port registers: [get_full_name $inst] drives [llength $pins] of the port registers on $net"
    }
    return [dict size $leaves]
}

# Stop where a port register stands over 30 ps from the top's mean at SS or FF
proc check_port_registers {table} {
    foreach corner {SS FF} {
        foreach {pin offset} [dict get $table $corner] {
            if {abs($offset) > 30.0} {
                error [format "port registers: %s stands %+.1f ps from the top's mean at %s, over 30 ps" \
                    [get_full_name $pin] $offset $corner]
            }
        }
    }
}
