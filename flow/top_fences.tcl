# Fence membership of cells that the repairs add
# The legalizer keeps cells of no group out of the fences, so a repeater or
# hold buffer that a repair puts beside the logic that it serves would be
# moved out to the channels, up to 270 um away. Each new cell that stands in
# a fence therefore joins it, and one that stands over a partition joins the
# nearest fence. Repairs also remap logic into new cells, which must not stay
# in the channels and strips: such a cell joins the fence of most of its
# neighbours. A buffer that stands in a spine fence, or over a partition
# beside one, is left free in the repeater lane beside the fence
# (flow/top_floorplan.tcl).

proc fence_new_cells {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
        }
    }
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set standing 0
    set in_lane 0
    set moved 0
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x + [$master getWidth] / 2}]
        set y [expr {$y + [$master getHeight] / 2}]
        set home NULL
        foreach box $boxes {
            lassign $box x1 y1 x2 y2 group
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set home $group
                break
            }
        }
        # A buffer in a spine fence stays free: the legalizer moves it to the
        # repeater lane beside the fence, a few rows away, and the fence
        # keeps its room for the logic (open_lanes)
        set repeater [regexp {^(BUF|INV|HB)} [$master getName]]
        if {$home ne "NULL"} {
            if {$repeater && [string match spine* [$home getName]]} {
                incr in_lane
                continue
            }
            $home addInst $inst
            incr standing
            continue
        }

        # A cell that a repair put over a partition joins the nearest fence,
        # since the nearest free rows outside the fences can lie far along the
        # spine
        set over 0
        foreach partition $partitions {
            lassign $partition x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set over 1
            }
        }
        if {$over} {
            set nearest {}
            foreach box $boxes {
                lassign $box x1 y1 x2 y2 group
                set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
                if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $group $x1 $y1 $x2 $y2]
                }
            }
            lassign $nearest distance group x1 y1 x2 y2
            if {$repeater && [string match spine* [$group getName]]} {
                # Into the lane between the partition and that fence
                set height [$master getHeight]
                set lane_y [expr {$y < $y1 ? $y1 - $height : $y2}]
                $inst setLocation [expr {$x - [$master getWidth] / 2}] $lane_y
                incr in_lane
                continue
            }
            $group addInst $inst
            incr moved
            continue
        }
        if {$repeater} {
            continue
        }
        set counts {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} {
                    dict incr counts [$group getName]
                }
            }
        }
        if {[dict size $counts]} {
            [$block findGroup [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]] addInst $inst
            incr logic
        }
    }
    puts "fences: new cells joined fences: $standing that stand in one, $moved over a partition, $logic logic cells by their neighbours; $in_lane repeaters left to the spine's lanes"
}
