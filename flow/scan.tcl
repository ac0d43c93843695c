# Scan flops and chains by database edits
# The router has no scan commands, so flops are swapped after the floorplan
# and stitched by location after a first global placement.

# Swap each DFFHQNxN for SDFHxN of the same flavour, name and fence, with SE on the
# scan enable, and give every clock gate the scan enable as its test enable.
# Flops that an exclusion pattern names stay plain.
proc swap_scan_flops {scan_enable {exclude {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master -> size flavour] && ![matches_any $name $exclude]} {
            set nets {}
            foreach pin {CLK D QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            set location [$inst getLocation]
            set status [$inst getPlacementStatus]
            set group [$inst getGroup]
            odb::dbInst_destroy $inst
            set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
            dict for {pin net} $nets {
                [$scan findITerm $pin] connect $net
            }
            [$scan findITerm SE] connect $enable
            if {$group ne "NULL"} {
                $group addInst $scan
            }
            if {$status ne "NONE"} {
                $scan setLocation {*}$location
                $scan setPlacementStatus $status
            }
            incr swapped
        } elseif {[string match ICG* $master]} {
            set pin [$inst findITerm SE]
            set old [$pin getNet]
            if {$old ne "NULL" && [$old getName] ne [$enable getName]} {
                $pin disconnect
                $pin connect $enable
                remove_floating $old
            }
        }
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Remove a net that drives nothing, with the tie cell that drove it.
proc remove_floating {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# Scan flops in the order of a chain that starts and ends at one edge of its
# strip. A vertical strip (axis x) is run down its west half and back up its
# east half, so both ends lie at the north edge; a horizontal band (axis y)
# out along its north half and back along its south half, so both ends lie
# at the west edge.
proc strip_order {flops axis} {
    set across [expr {$axis eq "x" ? 0 : 1}]
    set along [expr {1 - $across}]
    set values [lmap flop $flops {lindex [$flop getLocation] $across}]
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    set out {}
    set back {}
    foreach flop $flops {
        set location [$flop getLocation]
        set entry [list [lindex $location $along] [lindex $location $across] $flop]
        if {([lindex $location $across] < $middle) == ($axis eq "x")} {
            lappend out $entry
        } else {
            lappend back $entry
        }
    }
    if {$axis eq "x"} {
        set out [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $out]]
        set back [lsort -integer -increasing -index 0 [lsort -integer -index 1 $back]]
    } else {
        set out [lsort -integer -increasing -index 0 [lsort -integer -index 1 $out]]
        set back [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $back]]
    }
    return [lmap entry [concat $out $back] {lindex $entry 2}]
}

# Stitch the scan flops into chains, one strip each, balanced to within one
# flop. groups is a list of {ports_in ports_out flops axis}; each group shares
# its flops among its chains from west to east (axis x) or from south to
# north (axis y), or in the order given (axis given).
proc stitch_chains {groups} {
    set block [ord::get_db_block]
    set report {}
    foreach group $groups {
        lassign $group inputs outputs flops axis
        set count [llength $inputs]
        set index [expr {$axis eq "x" ? 0 : 1}]
        if {$axis eq "given"} {
            set sorted $flops
        } else {
            set sorted [lmap entry [lsort -integer -index 0 [lmap flop $flops {
                list [lindex [$flop getLocation] $index] $flop
            }]] {lindex $entry 1}]
        }
        set total [llength $sorted]
        set start 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set length [expr {$total / $count + ($chain < $total % $count)}]
            set members [lrange $sorted $start [expr {$start + $length - 1}]]
            if {$axis ne "given"} {
                set members [strip_order $members $axis]
            }
            incr start $length

            # Feed the first flop from the scan input
            set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
            foreach flop $members {
                set si [$flop findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $previous
                set previous [[$flop findITerm QN] getNet]
            }

            # Drive the scan output from the last flop in place of its tie
            set port [$block findBTerm [lindex $outputs $chain]]
            set old [$port getNet]
            $port disconnect
            $port connect $previous
            if {$old ne "NULL"} {
                remove_floating $old
            }
            lappend report [list [lindex $inputs $chain] [lindex $outputs $chain] $length]
        }
    }
    foreach line $report {
        puts "scan: chain [lindex $line 0] -> [lindex $line 1], [lindex $line 2] flops"
    }
    return $report
}

# Scan flops of the design, leaving out those that an exclusion pattern names
proc scan_flops {{exclude {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {![matches_any [$inst getName] $exclude]} {
                lappend found $inst
            }
        }
    }
    return $found
}
