# Core clock trunk of the top
# core_clk enters on the north edge between the columns of links 1 and 2.
# The trunk runs down that channel to the spine and then forms an H-tree
# along it, with four equal paths from its centre to one tap per column at
# the x of the partitions' clock pins. Each tap drives the two partition
# clock pins through a buffer each and the root of the column's register
# tree. The west block's root has a tap of its own at the branch point
# between links 0 and 1.

set trunk_cell BUFx16f_ASAP7_75t_R
set trunk_step 104.0

proc trunk_buffer {name x y {cell ""}} {
    set block [ord::get_db_block]
    if {$cell eq ""} {
        set cell $::trunk_cell
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round($y / 0.27) * 0.27}]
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

proc trunk_feed {inst net} {
    [$inst findITerm A] connect $net
}

# Chain buffers from a driver's net along a straight run, one every
# trunk_step at most, the last at the run's end
proc trunk_run {prefix net x1 y1 x2 y2 {cell ""}} {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count [expr {max(1, int(ceil($length / $::trunk_step - 1e-6)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x1 + ($x2 - $x1) * $index / double($count)}]
        set y [expr {$y1 + ($y2 - $y1) * $index / double($count)}]
        set inst [trunk_buffer ${prefix}_$index $x $y $cell]
        trunk_feed $inst $net
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set port_y [ord::dbu_to_microns $port_y]

# Partition clock pins and the spine's centre line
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
set north_edge [ord::dbu_to_microns [lindex [[$block findInst u_dir_a1] getLocation] 1]]
set north_edge [expr {$north_edge + [ord::dbu_to_microns [[[$block findInst u_dir_a1] getMaster] getHeight]]}]

# Sort the sinks by column; the west block takes what lies in its fence
set west_edge -1
set west_box {}
foreach region [$block getRegions] {
    if {[$region getName] eq "west"} {
        foreach box [$region getBoundaries] {
            set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
            set west_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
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

# Root in the north strip, then down the channel to the spine and along it
# to the H-tree's centre, midway between the taps of links 1 and 2
set centre_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set root_y [expr {($north_edge + $port_y) / 2}]
set root [trunk_buffer trunk_root $port_x $root_y]
trunk_feed $root $clock_net
set root_net [[$root findITerm Y] getNet]
set channel_net [trunk_run trunk_channel $root_net $port_x $root_y $port_x $spine_y]
set centre_net [trunk_run trunk_centre $channel_net $port_x $spine_y $centre_x $spine_y]

# Two arms to the points midway between columns, then a tap at each column
set taps {}
set branch_nets {}
foreach {side first second} {west 0 1 east 2 3} {
    set mid_x [expr {([lindex $pin_x $first] + [lindex $pin_x $second]) / 2}]
    set arm_net [trunk_run trunk_${side} $centre_net $centre_x $spine_y $mid_x $spine_y]
    dict set branch_nets $side [list $arm_net $mid_x]
    foreach column [list $first $second] {
        set tap_net [trunk_run trunk_tap$column $arm_net $mid_x $spine_y [lindex $pin_x $column] $spine_y]
        dict set taps $column $tap_net
    }
}
puts [format "trunk: port at x %.3f um, H-tree centre at x %.3f um, spine at y %.3f um" $port_x $centre_x $spine_y]
puts [format "trunk: %.2f um from the centre to each tap" \
    [expr {([lindex $pin_x 2] - [lindex $pin_x 0]) / 2 + ([lindex $pin_x 1] - [lindex $pin_x 0]) / 2}]]

# From each tap, a buffer for each partition pin and one for the registers
set register_roots {}
dict for {column tap_net} $taps {
    set x [lindex $pin_x $column]
    set register_root [trunk_buffer column_$column $x $spine_y]
    trunk_feed $register_root $tap_net
    foreach row {a b} {
        set pin [[$block findInst u_dir_$row$column] findITerm core_clk]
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

# West block, from its own tap at the branch point between links 0 and 1
# The run to the block's middle is longer than a column tap's by the way
# from the first tap to the west block. With the tap alone driving it, the
# wire made the block's root late at FF by more than at SS, which no stage of
# buffers can balance; the tap and one repeater keep wire and cell delay in
# the columns' proportion.
lassign [dict get $branch_nets west] arm_net mid_x
set west_x [expr {([lindex $west_box 0] + [lindex $west_box 2]) / 2}]
set west_root [trunk_buffer column_west $west_x [expr {$spine_y - 1.35}]]

set net $arm_net
foreach stage {0 1} {
    set x [expr {$mid_x + ($west_x - $mid_x) * $stage / 2.0}]
    set inst [trunk_buffer trunk_west_run_$stage $x [expr {$spine_y + 1.35}]]
    trunk_feed $inst $net
    set net [[$inst findITerm Y] getNet]
}
trunk_feed $west_root $net
foreach iterm [dict get $sinks west] {
    $iterm disconnect
    $iterm connect [[$west_root findITerm Y] getNet]
}
dict set register_roots west $west_root
puts [format "trunk: west tap at x %.3f um, %.2f um to the west root, %.2f um beyond the first tap" \
    $mid_x [expr {$mid_x - $west_x}] [expr {[lindex $pin_x 0] - $west_x}]]
dict for {group iterms} $sinks {
    puts "trunk: $group sinks [llength $iterms]"
}
