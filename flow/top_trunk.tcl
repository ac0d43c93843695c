# Core clock trunk of the top
# An H-tree along the spine carries core_clk from its west-edge port to one
# tap per column, at the x of the partitions' clock pins. Each tap drives
# the two partition clock pins through a buffer each, and the root of the
# column's register tree through a delay chain that is sized after the tree
# stands. A west tap feeds the west block's registers the same way.

set trunk_cell BUFx16f_ASAP7_75t_R
set delay_cell BUFx4_ASAP7_75t_R
set trunk_step 104.0

proc trunk_buffer {name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::trunk_cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net

    # Join the fence that the buffer stands in
    # The tree builder moves a cell of the clock path out of any fence that
    # it is no member of, and took the trunk into the channels.
    set dbu_x [ord::microns_to_dbu $x]
    set dbu_y [ord::microns_to_dbu $y]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$dbu_x >= [$box xMin] && $dbu_x < [$box xMax] && $dbu_y >= [$box yMin] && $dbu_y < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
            }
        }
    }
    return $inst
}

# Join a buffer's input to a net
proc trunk_feed {inst net} {
    [$inst findITerm A] connect $net
}

# Chain buffers from a driver's net to a point, one every trunk_step
proc trunk_run {prefix net x1 x2 y} {
    set count [expr {max(1, int(ceil(abs($x2 - $x1) / $::trunk_step)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x1 + ($x2 - $x1) * $index / double($count)}]
        set inst [trunk_buffer ${prefix}_$index $x $y]
        trunk_feed $inst $net
        set net [$inst findITerm Y]
        set net [$net getNet]
    }
    return $net
}

set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set port_y [ord::dbu_to_microns $port_y]

# Partition pins and the spine's centre line
set pin_x {}
set columns {}
for {set column 0} {$column < 4} {incr column} {
    set north [$block findInst u_dir_a$column]
    set south [$block findInst u_dir_b$column]
    lassign [[$north findITerm core_clk] getAvgXY] found x y_north
    lassign [[$south findITerm core_clk] getAvgXY] found x y_south
    lappend pin_x [ord::dbu_to_microns $x]
    lappend columns [list [ord::dbu_to_microns [lindex [$north getLocation] 0]] \
        [ord::dbu_to_microns [expr {[lindex [$north getLocation] 0] + [[$north getMaster] getWidth]}]]]
}
set spine_y [expr {[ord::dbu_to_microns [expr {$y_north + $y_south}]] / 2}]
set spine_y [expr {round($spine_y / 0.27) * 0.27}]
set first_x [lindex $columns 0 0]

# Sort the sinks by column; the west block takes what lies in its fence
set west_edge -1
foreach region [$block getRegions] {
    if {[$region getName] eq "west"} {
        foreach box [$region getBoundaries] {
            set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
        }
    }
}
if {$west_edge < 0} {
    error "trunk: no west fence"
}
set sinks {west {} 0 {} 1 {} 2 {} 3 {}}
foreach iterm [$clock_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set group west
    if {$x > $west_edge + 1.0} {
        set group 3
        for {set column 0} {$column < 3} {incr column} {
            if {$x < ([lindex $columns $column 1] + [lindex $columns [expr {$column + 1}] 0]) / 2} {
                set group $column
                break
            }
        }
    }
    dict lappend sinks $group $iterm
}

# Root beside the port, then the run to the centre of the spine
set centre_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set root [trunk_buffer trunk_root [expr {$port_x + 3.0}] [expr {round($port_y / 0.27) * 0.27}]]
trunk_feed $root $clock_net
set root_net [[$root findITerm Y] getNet]
set centre_net [trunk_run trunk_spine $root_net [expr {$port_x + 3.0}] $centre_x $spine_y]

# Two arms to the midpoints between columns, then a tap at each column
set taps {}
foreach {side first second} {west 0 1 east 2 3} {
    set mid_x [expr {([lindex $pin_x $first] + [lindex $pin_x $second]) / 2}]
    set arm_net [trunk_run trunk_${side} $centre_net $centre_x $mid_x $spine_y]
    foreach column [list $first $second] {
        set tap_net [trunk_run trunk_tap$column $arm_net $mid_x [lindex $pin_x $column] $spine_y]
        dict set taps $column $tap_net
    }
}

# From each tap, a buffer for each partition pin and one for the registers
set register_roots {}
dict for {column tap_net} $taps {
    set x [lindex $pin_x $column]
    set register_root [trunk_buffer column_$column $x $spine_y]
    trunk_feed $register_root $tap_net
    foreach row {a b} {
        set pin [[$block findInst u_dir_$row$column] findITerm core_clk]
        lassign [$pin getAvgXY] found pin_x_dbu pin_y_dbu
        set y [expr {$row eq "a" ? $spine_y + 2.7 : $spine_y - 2.7}]
        set feed [trunk_buffer partition_$row$column $x $y]
        trunk_feed $feed $tap_net
        $pin disconnect
        $pin connect [[$feed findITerm Y] getNet]
    }
    foreach iterm [dict get $sinks $column] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        $iterm disconnect
        $iterm connect [[$register_root findITerm Y] getNet]
    }
    dict set register_roots $column $register_root
}

# West block, from the root
lassign [$root getLocation] root_x root_y
set west_root [trunk_buffer column_west [expr {[ord::dbu_to_microns $root_x] + 8.0}] [ord::dbu_to_microns $root_y]]
trunk_feed $west_root $root_net
foreach iterm [dict get $sinks west] {
    $iterm disconnect
    $iterm connect [[$west_root findITerm Y] getNet]
}
dict set register_roots west $west_root
dict for {group iterms} $sinks {
    puts "trunk: $group sinks [llength $iterms]"
}

# Trunk cells, which the balance keeps from the repairs once it has added
# its delays
set trunk_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(trunk_|partition_[ab]\d$|column_)} [$inst getName]]} {
        lappend trunk_cells [$inst getName]
    }
}
