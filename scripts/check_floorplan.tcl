# Floorplan and scan targets of a placed level
#   LEVEL=lrc_dir|lrc_top DEF=placed.def [BLOCK_LEF=lrc_dir.lef] openroad -exit scripts/check_floorplan.tcl
# Holds the placed design and the flow's settings to the plan: utilization,
# macro halos and orientation, pin sides, scan chains and routing layers.

set level $::env(LEVEL)
source build/kit/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]

set failures 0
proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "check_floorplan: ok   $what"
    } else {
        puts "check_floorplan: FAIL $what"
        incr failures
    }
}
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# A setting of a flow script, as the script sets it
proc setting {file name} {
    set fp [open $file]
    set text [read $fp]
    close $fp
    if {![regexp -line "^\\s*set $name (\\S+)" $text -> value]} {
        return ""
    }
    return $value
}

if {$level eq "lrc_dir"} {
    set plan flow/dir_floorplan.tcl
    set place flow/dir_place.tcl
    set target_utilization 0.48
    set top_layer M6
    set chain_count 16
} else {
    set plan flow/top_floorplan.tcl
    set place flow/top_place.tcl
    set target_utilization 0.58
    set top_layer M7
    set chain_count 8
}

# Settings of the flow
verdict [expr {[setting $plan utilization] == $target_utilization}] \
    "$plan sets utilization [setting $plan utilization] (plan $target_utilization)"
set fp [open $place]
set text [read $fp]
close $fp
set layers [regexp -inline {set_routing_layers -signal (M\d)-(M\d)} $text]
verdict [expr {[lindex $layers 2] eq $top_layer}] "$place routes signals on [lindex $layers 1] to [lindex $layers 2] (top layer $top_layer)"
if {$level eq "lrc_dir"} {
    verdict [expr {[setting $plan halo] == 2.0}] "macro halo [setting $plan halo] um (plan 2)"
    verdict [expr {[setting $plan pin_channel] == 6.0}] "pin channel [setting $plan pin_channel] um (plan 6)"
    verdict [expr {[setting $plan aspect] == 1.5}] "aspect [setting $plan aspect] (plan 1.5)"
} else {
    verdict [expr {[setting $plan spine] <= 12.0}] "spine [setting $plan spine] um (at most 12)"
    verdict [expr {[setting $plan channel] <= 12.0}] "channels [setting $plan channel] um (at most 12)"
}

# Areas
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $size}]
    }
}

# Macros: orientation, and no cell inside a halo
set halo [expr {$level eq "lrc_dir" ? 2.0 : 0.0}]
set blocked 0.0
foreach macro $macros {
    set box [$macro getBBox]
    set orient [$macro getOrient]
    set name [$macro getName]
    if {$level eq "lrc_dir"} {
        set ok [expr {$orient in {R0 MY}}]
        verdict $ok "$name is $orient (R0 or MY, pins on M4)"
        set west [expr {[microns [$box xMin]] < $die_width / 2}]
        if {[string match *u_capture.* $name]} {
            verdict [expr {$west && $orient eq "MY"}] "$name stands on the west edge, pins east"
        } else {
            verdict [expr {!$west && $orient eq "R0"}] "$name stands on the east edge, pins west"
        }
    } else {
        set wanted [expr {[string match *_a* $name] ? "R0" : "MX"}]
        verdict [expr {$orient eq $wanted}] "$name is $orient ($wanted)"
    }
    set blocked [expr {$blocked + ([microns [$box getDX]] + 2 * $halo) * ([microns [$box getDY]] + 2 * $halo)}]
}
set intruders 0
foreach cell $cells {
    set cbox [$cell getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        set grow [ord::microns_to_dbu $halo]
        if {[$cbox xMax] > [$mbox xMin] - $grow && [$cbox xMin] < [$mbox xMax] + $grow &&
            [$cbox yMax] > [$mbox yMin] - $grow && [$cbox yMin] < [$mbox yMax] + $grow} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro or its ${halo} um halo"

# Utilization of the rows that the macros leave
if {$level eq "lrc_dir"} {
    set utilization [expr {$cell_area / ($core_area - $blocked)}]
    verdict [expr {$utilization >= 0.45 && $utilization <= 0.65}] \
        [format "utilization %.1f%% of the core less macros and halos (48%% planned before scan and repair)" [expr {100 * $utilization}]]
    set ratio [expr {$die_width / $die_height}]
    verdict [expr {$ratio >= 1.3 && $ratio <= 1.7}] [format "die %.1f x %.1f um, %.2f:1 (about 1.5:1)" $die_width $die_height $ratio]
} else {
    foreach region [$block getRegions] {
        set fenced 0.0
        set fence_cells 0.0
        foreach box [$region getBoundaries] {
            set fenced [expr {$fenced + [microns [$box getDX]] * [microns [$box getDY]]}]
        }
        foreach cell $cells {
            set location [$cell getLocation]
            foreach box [$region getBoundaries] {
                if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax] &&
                    [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax]} {
                    set master [$cell getMaster]
                    set fence_cells [expr {$fence_cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
                    break
                }
            }
        }
        set fill [expr {$fenced > 0 ? $fence_cells / $fenced : 1}]
        if {[$region getName] eq "west"} {
            verdict [expr {$fill >= 0.45 && $fill <= 0.75}] [format "west block %.1f%% full (58%% planned)" [expr {100 * $fill}]]
        } else {
            verdict [expr {$fill <= 0.75}] [format "%s %.1f%% full (at most 58%% planned)" [$region getName] [expr {100 * $fill}]]
        }
    }
    set ratio [expr {$die_width / $die_height}]
    verdict [expr {$ratio >= 2.5 && $ratio <= 3.5}] [format "die %.1f x %.1f um, %.2f:1 (about 3:1)" $die_width $die_height $ratio]
}

# Pin sides
set wrong {}
set high {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
        continue
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$y < 1 ? "south" : $y > $die_height - 1 ? "north" : $x < 1 ? "west" : $x > $die_width - 1 ? "east" : "inside"}]
    if {$level eq "lrc_dir"} {
        set wanted [expr {[regexp {^(pcs_|scan_in|scan_out)} $name] ? "north" : "south"}]
    } else {
        set wanted [expr {[regexp {^(pcs|scan)_a|^core_clk$} $name] ? "north" : [regexp {^(pcs|scan)_b} $name] ? "south" : "west"}]
    }
    if {$level eq "lrc_top" && $name eq "core_clk"} {
        set east_of [$block findInst u_dir_a1]
        set west_of [$block findInst u_dir_a2]
        set channel_low [microns [expr {[lindex [$east_of getLocation] 0] + [[$east_of getMaster] getWidth]}]]
        set channel_high [microns [lindex [$west_of getLocation] 0]]
        verdict [expr {$x > $channel_low && $x < $channel_high}] [format "core_clk at x %.3f um, in the channel between links 1 and 2 (%.3f to %.3f um)" \
            $x $channel_low $channel_high]
    }
    if {$side ne $wanted} {
        lappend wrong "$name ($side, not $wanted)"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[string range $layer 1 end] > [string range $top_layer 1 end]} {
                lappend high "$name on $layer"
            }
        }
    }
}
verdict [expr {![llength $wrong]}] "[llength $wrong] pins on the wrong side [lrange $wrong 0 3]"
verdict [expr {![llength $high]}] "[llength $high] pins above $top_layer [lrange $high 0 3]"

# Scan chains: trace each from its input through the SI pins
set scan_flops {}
foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
        dict set scan_flops [$cell getName] 0
    }
}
set lengths {}
if {$level eq "lrc_dir"} {
    set pairs {}
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
} else {
    set pairs {}
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend pairs "scan_top_in\[$chain\]" "scan_top_out\[$chain\]"
    }
}
# The next scan input or port on a net, through repair buffers and inverters
proc next_in_chain {net output {depth 0}} {
    if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] $output] >= 0} {
        return port
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return $inst
        }
        if {$depth < 64 && ![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [next_in_chain [$out getNet] $output [expr {$depth + 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}
set broken {}
foreach {input output} $pairs {
    set bterm [$block findBTerm $input]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
        set next [next_in_chain $net $output]
        if {$next eq "port"} {
            set reached 1
            break
        } elseif {$next eq ""} {
            break
        }
        dict incr scan_flops [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
        lappend broken $input
    }
    lappend lengths $length
}
verdict [expr {![llength $broken]}] "$chain_count chains run from input to output, broken: [lrange $broken 0 3]"
set unchained [llength [lmap {name count} $scan_flops {if {$count != 1} {set name} else continue}]]
verdict [expr {$unchained == 0}] "$unchained scan flops outside exactly one chain"
if {$level eq "lrc_dir"} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1}] "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops (within one)"
} else {
    set core [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]
    verdict [expr {$spread <= 1}] "core chains of [tcl::mathfunc::min {*}$core] to [tcl::mathfunc::max {*}$core] flops (within one), reg_clk chain [lindex $lengths 7]"
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures items"
    exit 1
}
puts "check_floorplan: PASS"
