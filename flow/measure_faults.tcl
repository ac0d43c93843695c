# Faulty layouts for the measurement cases

set measure faults
source flow/measure_setup.tcl
set fault [setting FAULT]
set output [setting OUTPUT]
set block [read_layout [setting DESIGN] [setting BLOCK_LEF ""]]

switch -- $fault {
    core {
        # Halve the core and drop the rows above it
        set rows [lsort -command {apply {{a b} {
            expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
        }}} [$block getRows]]
        set half [expr {[llength $rows] / 2}]
        foreach row [lrange $rows $half end] {
            odb::dbRow_destroy $row
        }
        set core [$block getCoreArea]
        $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] / 2}]]
        note [format "%d of %d rows removed, core now %.3f um tall" [expr {[llength $rows] - $half}] [llength $rows] \
            [microns [[$block getCoreArea] dy]]]
    }
    fence {
        # Move the second spine cluster's members into the first fence
        set from [$block findRegion spine1]
        set to [$block findRegion spine0]
        if {$from eq "NULL" || $to eq "NULL"} {
            unreadable "no spine0 or spine1 fence"
        }
        set shift [expr {[[lindex [$to getBoundaries] 0] xMin] - [[lindex [$from getBoundaries] 0] xMin]}]
        set moved 0
        foreach group [$from getGroups] {
            foreach inst [$group getInsts] {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $shift}] $y
                incr moved
            }
        }
        note [format "%d members of spine1 moved %.3f um into spine0" $moved [microns $shift]]
    }
    crossing {
        # Run one net's wire on M7 across the second partition of the north
        # row, from its south edge to its north edge
        set inst [$block findInst u_dir_a1]
        set net [$block findNet [setting FAULT_NET net627]]
        if {$inst eq "NULL" || $net eq "NULL" || [$net getWire] eq "NULL"} {
            unreadable "no u_dir_a1 or no routed net [setting FAULT_NET net627]"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
        $encoder addPoint $x [$box yMin]
        $encoder addPoint $x [$box yMax]
        $encoder end
        note "[$net getName] given an M7 wire across u_dir_a1"
    }
    channel {
        # Move the second partition of the north row 5 um east
        set inst [$block findInst u_dir_a1]
        if {$inst eq "NULL"} {
            unreadable "no u_dir_a1"
        }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
        note "u_dir_a1 moved 5 um east"
    }
    west {
        # Shrink the west fence to 20 um of height about the spine
        set region [$block findRegion west]
        if {$region eq "NULL"} {
            unreadable "no west fence"
        }
        set box [lindex [$region getBoundaries] 0]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set half [ord::microns_to_dbu 10.0]
        set x1 [$box xMin]
        set x2 [$box xMax]
        odb::dbRegion_destroy $region
        set region [odb::dbRegion_create $block west]
        odb::dbBox_create $region $x1 [expr {$middle - $half}] $x2 [expr {$middle + $half}]
        note "west fence cut to 20 um of height"
    }
    macro {
        # Move one memory of the inner east column 3 um east, into the pin channel
        set moved 0
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[[$inst getMaster] isBlock] && [string first {u_delay_buffer.g_macro[0]} $name] >= 0} {
                lassign [$inst getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
                note "[$inst getName] moved 3 um east"
                incr moved
            }
        }
        if {$moved != 1} {
            unreadable "$moved delay-buffer memories matched, 1 expected"
        }
    }
    default {
        unreadable "no fault $fault"
    }
}

file mkdir [file dirname $output]
write_db $output
note "wrote $output"
conclude
