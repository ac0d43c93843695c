# Standard-cell utilization

set measure utilization
source flow/measure_setup.tcl
set level [setting LEVEL]
if {$level ni {lrc_dir lrc_top}} {
    unreadable "no level $level"
}
set block [read_layout [setting DESIGN] [setting BLOCK_LEF ""]]
set core [$block getCoreArea]
set core_area [box_area $core]

# Targets
# Both levels are sized from the synthesized cells, and the scan flops, the
# clock tree and the repair buffers come on top, so a layout may stand up
# to 10 points above its target. A partition more than 5 points below it
# has a core larger than its cells need.
set allowance 0.10
set shortfall 0.05
set target [expr {$level eq "lrc_dir" ? 0.48 : 0.58}]
set limit [expr {$target + $allowance}]

# Sort the instances: fill and decap, taps, macros, the rest
set macros {}
set cells {}
set taps {}
set tap_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getType] {
        CORE_SPACER {
            continue
        }
        CORE_WELLTAP {
            lappend taps $inst
            set tap_area [expr {$tap_area + [master_area $master]}]
        }
        BLOCK {
            lappend macros $inst
            continue
        }
        default {
            lappend cells $inst
            set cell_area [expr {$cell_area + [master_area $master]}]
        }
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area [$row getBBox]]}]
}
note [format "core %.3f x %.3f um, %.1f um2, rows %.1f um2" [microns [$core getDX]] [microns [$core getDY]] $core_area $row_area]
note [format "%d cells of %.1f um2, taps %.1f um2, %d macros" [llength $cells] $cell_area $tap_area [llength $macros]]

if {$level eq "lrc_dir"} {
    if {[llength $macros] != 8} {
        unreadable "[llength $macros] macros in the partition, 8 expected"
    }

    # Cells and taps over the core less the macros
    set macro_area 0.0
    foreach macro $macros {
        set macro_area [expr {$macro_area + [box_area [$macro getBBox]]}]
    }
    set free [expr {$core_area - $macro_area}]
    set used [expr {($cell_area + $tap_area) / $free}]
    note [format "macros %.1f um2, core less macros %.1f um2" $macro_area $free]
    verdict [expr {$used >= $target - $shortfall && $used <= $limit}] \
        [format "partition utilization %.1f%% (plan %.0f%%, %.0f%% to %.0f%% allowed)" \
            [expr {100 * $used}] [expr {100 * $target}] [expr {100 * ($target - $shortfall)}] [expr {100 * $limit}]]
    note [format "over the rows that the halos leave: %.1f%%" [expr {100 * ($cell_area + $tap_area) / $row_area}]]
    write_figures [setting FIGURES build/measure/lrc_dir/utilization.txt] [dict create \
        core_area_um2 [format %.1f $core_area] macro_area_um2 [format %.1f $macro_area] \
        cell_area_um2 [format %.1f $cell_area] tap_area_um2 [format %.1f $tap_area] \
        utilization_pct [format %.2f [expr {100 * $used}]]]
    conclude
    exit 0
}

# Top: every fence, its members and whatever else stands in it
set regions [$block getRegions]
if {[llength $regions] == 0} {
    unreadable "the top has no fenced regions"
}
proc inside {inst box} {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}
proc within {inst box} {
    set bbox [$inst getBBox]
    return [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]
        && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
}
set figures {}
set fenced_total 0.0
foreach region $regions {
    set name [$region getName]
    set boxes [$region getBoundaries]
    set fenced 0.0
    foreach box $boxes {
        set fenced [expr {$fenced + [box_area $box]}]
    }
    set fenced_total [expr {$fenced_total + $fenced}]

    # Members, and members that stand outside their fence
    set member_area 0.0
    set strays {}
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set member_area [expr {$member_area + [master_area [$inst getMaster]]}]
            set home 0
            foreach box $boxes {
                if {[within $inst $box]} {
                    set home 1
                    break
                }
            }
            if {!$home} {
                lappend strays [$inst getName]
            }
        }
    }

    # Every cell that stands in the fence, repair buffers and taps too
    set standing 0.0
    foreach inst [concat $cells $taps] {
        foreach box $boxes {
            if {[inside $inst $box]} {
                set standing [expr {$standing + [master_area [$inst getMaster]]}]
                break
            }
        }
    }
    set used [expr {$standing / $fenced}]
    verdict [expr {$used <= $limit}] [format "%s %.1f%% of %.1f um2, members alone %.1f%% (plan %.0f%%, at most %.0f%%)" \
        $name [expr {100 * $used}] $fenced [expr {100 * $member_area / $fenced}] [expr {100 * $target}] [expr {100 * $limit}]]
    verdict [expr {[llength $strays] == 0}] "$name: [llength $strays] members outside the fence [lrange $strays 0 3]"
    dict set figures ${name}_pct [format %.2f [expr {100 * $used}]]
    dict set figures ${name}_members_pct [format %.2f [expr {100 * $member_area / $fenced}]]
}

# Logic outside every fence; the channels and strips hold repeaters alone
set loose {}
foreach inst $cells {
    if {[$inst getGroup] ne "NULL"} {
        continue
    }
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set fenced 0
    foreach region $regions {
        foreach box [$region getBoundaries] {
            if {[inside $inst $box]} {
                set fenced 1
            }
        }
    }
    if {!$fenced} {
        lappend loose "[$inst getName] ([$master getName])"
    }
}
verdict [expr {[llength $loose] == 0}] "[llength $loose] logic cells outside the fences [lrange $loose 0 3]"

# Whole top, partitions aside
set partition_area 0.0
foreach macro $macros {
    set partition_area [expr {$partition_area + [box_area [$macro getBBox]]}]
}
note [format "top cells over the core less the partitions: %.1f%% (fences %.1f um2 of %.1f)" \
    [expr {100 * ($cell_area + $tap_area) / ($core_area - $partition_area)}] $fenced_total [expr {$core_area - $partition_area}]]
dict set figures loose_logic_cells [llength $loose]
write_figures [setting FIGURES build/measure/lrc_top/utilization.txt] $figures
conclude
