# Top floorplan
# Eight partitions in two rows of four about a central spine: the north row
# u_dir_a0..a3 (R0), the south row u_dir_b0..b3 (MX), link k in column k
# from the west. Top logic stands in fenced regions only: a west block beside
# the west-edge pins and one spine cluster between the partitions of each
# link. Channels and the port strips along the north and south edges take
# repeaters alone.

source flow/libraries.tcl
source flow/scan.tcl
set results $::env(RESULTS)
file mkdir $results

read_verilog $::env(NETLIST)
link_design lrc_top
read_sdc constraints/lrc_top.func.sdc
source $kit(rc)
set block [ord::get_db_block]

# Floorplan targets
set utilization 0.58
set spine 11.88
set channel 10.8
set strip 4.32
set margin 2.16
set gap 4.32
set west_width 30.24

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Partitions by their place in the rows
set partitions {}
foreach row {a b} {
    for {set column 0} {$column < 4} {incr column} {
        set inst [$block findInst u_dir_$row$column]
        if {$inst eq "NULL"} {
            error "floorplan: no partition u_dir_$row$column"
        }
        dict set partitions $row$column $inst
    }
}
set master [[dict get $partitions a0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# Size the die. The west block is a box of the planned width beside the
# spine, and its height follows its share of the logic once that is known.
set core_height [expr {2 * $strip + 2 * $height + $spine}]
set core_width [expr {$west_width + $gap + 4 * $width + 3 * $channel}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source flow/tracks.tcl

# Place the partitions
set first_x [expr {$margin + $west_width + $gap}]
set south_y [expr {$margin + $strip}]
set spine_y [expr {$south_y + $height}]
set north_y [expr {$spine_y + $spine}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$first_x + $column * ($width + $channel)}]
    set x [expr {round($x / 0.054) * 0.054}]
    place_macro -macro_name u_dir_a$column -location [list $x $north_y] -orientation R0 -exact
    place_macro -macro_name u_dir_b$column -location [list $x $south_y] -orientation MX -exact
    foreach row {a b} {
        [dict get $partitions $row$column] setPlacementStatus FIRM
    }
}

# PCS and partition scan pins straight across the port strips from the
# partitions' own pins
proc pin_offsets {master} {
    set offsets {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set offsets [$mterm getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    return $offsets
}
set offsets [pin_offsets $master]
for {set column 0} {$column < 4} {incr column} {
    foreach row {a b} {
        set inst [dict get $partitions $row$column]
        set x0 [microns [lindex [$inst getLocation] 0]]
        set y [expr {$row eq "a" ? $die_height : 0}]
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[regexp "^(pcs|scan)_$row${column}_(.*)\$" $name -> kind rest]} {
                set inner [expr {$kind eq "pcs" ? "pcs_$rest" : "scan_$rest"}]
                set x [expr {$x0 + [dict get $offsets $inner]}]
                place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
            }
        }
    }
}

# Core clock on the north edge, in the channel between the columns of links
# 1 and 2, so that its trunk reaches the middle of the spine's H-tree
set channel_x [expr {[microns [lindex [[dict get $partitions a2] getLocation] 0]] - $channel / 2}]
set channel_x [expr {round($channel_x / 0.144) * 0.144}]
place_pin -pin_name core_clk -layer M5 -location [list $channel_x $die_height] -force_to_die_boundary

# West edge, over the middle 30% beside the west block: register port,
# readout, triggers, reset, the top's scan ports, in this order from north
# to south
set west_ports {}
foreach pattern {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
                 trig_in* trig_out* core_rst_n scan_en scan_top_in* scan_top_out*
                 axis_tready axis_tvalid axis_tlast axis_tuser* axis_tdata*} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
            unset -nocomplain index
        }
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend west_ports [lindex $bit 1]
    }
}
set west_span [expr {0.3 * $core_height}]
set pitch [expr {$west_span / [llength $west_ports]}]
set index 0
foreach name $west_ports {
    set y [expr {$spine_y + $spine / 2 + $west_span / 2 - ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    incr index
}
puts [format "floorplan: %d west pins %.3f um apart" [llength $west_ports] $pitch]
set placed [expr {[llength $west_ports] + 1 + 8 * (2 + 160 + 32)}]
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: [expr {[llength [$block getBTerms]] - $placed}] ports have no side"
}

# Taps in the rows that the partitions leave
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.54 -halo_width_y 0.54

# Swap in the scan flops; synchronizers stay plain, as a chain through one
# would give its first stage a second reader
swap_scan_flops scan_en {*first_stage* *second_stage*}

source flow/top_pdn.tcl

# Share the top logic among the fences where a trial placement without
# fences puts it: a cell west of the first column joins the west block, any
# other the spine cluster of the nearest column. The trial places the logic
# by its data flow, next to the partition pins and west-edge ports that it
# serves; its places are then dropped. The logic between a west-edge data
# port (readout, triggers, register port) and its first registers joins the
# west block whatever the trial says, since those ports' budgets leave no
# time for the wire to a column.
proc west_port_logic {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(axis|trig|reg)_} $name] || $name in {reg_clk reg_rst_n}} {
            continue
        }
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set cell [$inst getMaster]
                    if {[$cell isBlock] || [dict exists $found $inst]} {
                        continue
                    }
                    set input [expr {[$bterm getIoType] eq "INPUT"}]
                    if {$input == [$iterm isOutputSignal]} {
                        continue
                    }
                    dict set found $inst 1
                    if {[$cell isSequential]} {
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] == $input && [$other getNet] ne "NULL"
                            && [[$other getNet] getSigType] eq "SIGNAL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}
set port_logic [west_port_logic]

# Hold the west block's own registers beside the west edge during the trial
# The readout packer (FIFO, carry, skid buffer and AXI outputs), the
# register port and the reset synchronizers belong to the west block by the
# plan. Left free, the trial drew the packer into the first spine cluster,
# whose horizontal tracks it then overfilled. Registers that feed the
# columns (resets, trigger and row-count stages) stay free, since they were
# late when held here.
set west_registers {
    u_capture_readout.fifo_row* u_capture_readout.carry* u_capture_readout.skid_*
    u_capture_readout.axis_* u_capture_readout.phase* u_capture_readout.tail*
    u_capture_readout.write_pointer* u_capture_readout.read_pointer* u_capture_readout.fifo_count*
    u_capture_readout.popped* u_capture_readout.received* u_reg_port.* u_*reset_sync.* core_reset_west_n*
}
set trial_region [odb::dbRegion_create $block west_trial]
$trial_region setRegionType EXCLUSIVE
odb::dbBox_create $trial_region [dbu $margin] [dbu $margin] [dbu [expr {$margin + $west_width}]] [dbu [expr {$margin + $core_height}]]
set trial_group [odb::dbGroup_create $trial_region west_trial]
set held 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $west_registers {
        if {[string match $pattern $name]} {
            $trial_group addInst $inst
            incr held
            break
        }
    }
}
puts "floorplan: $held registers held in the west block for the trial"
global_placement -density 0.6 -random_seed 1
odb::dbGroup_destroy $trial_group
odb::dbRegion_destroy $trial_region
set members {west {} 0 {} 1 {} 2 {} 3 {}}
set fence_of {}
set areas {west 0.0 0 0.0 1 0.0 2 0.0 3 0.0}
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [string match TAPCELL* [$cell getName]]} {
        continue
    }
    set x [microns [lindex [$inst getLocation] 0]]
    set fence west
    if {$x >= $first_x - $gap && ![dict exists $port_logic $inst]} {
        set column [expr {int(($x - $first_x + $channel / 2) / ($width + $channel))}]
        set fence [expr {min(3, max(0, $column))}]
    }
    # Each column's reset register joins its column, where its loads are
    if {[regexp {^column_reset_n\\?\[(\d)\\?\]} [$inst getName] -> column]} {
        set fence $column
    }
    dict set fence_of $inst $fence
    $inst setPlacementStatus NONE
}

# Pull into the west block each first-column cell that connects to it more
# than to any column, partition pins included. The trial left the packer's logic and clock gates just east of the
# west block, whose registers they serve, and 1,900 nets then crossed the
# mouth of the spine.
proc fence_neighbours {inst fence_of} {
    set counts {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }

        # A cell that drives a wide net, such as a column's reset register,
        # stays where the trial put it, unless it is a clock gate, which
        # goes with most of the registers and gates below it
        set clock_gate [string match ICG* [[$inst getMaster] getName]]
        if {[llength [$net getITerms]] > 40 && !($clock_gate && [$iterm isOutputSignal])} {
            if {[$iterm isOutputSignal]} {
                return {}
            }
            continue
        }
        # An input counts its driver alone, not the other loads of its net
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || (!$output && ![$other isOutputSignal])} {
                continue
            }
            if {[dict exists $fence_of $neighbour]} {
                dict incr counts [dict get $fence_of $neighbour]
            } elseif {[regexp {^u_dir_[ab](\d)$} [$neighbour getName] -> column]} {
                dict incr counts $column
            }
        }
    }
    return $counts
}
for {set pass 0} {$pass < 6} {incr pass} {
    set pulled 0
    dict for {inst fence} $fence_of {
        if {$fence ne "0"} {
            continue
        }
        set counts [fence_neighbours $inst $fence_of]
        set west [expr {[dict exists $counts west] ? [dict get $counts west] : 0}]
        dict unset counts west
        set others [expr {[dict size $counts] ? [tcl::mathfunc::max {*}[dict values $counts]] : 0}]
        if {$west > $others} {
            dict set fence_of $inst west
            incr pulled
        }
    }
    puts "floorplan: pass $pass pulled $pulled cells into the west block"
    if {!$pulled} {
        break
    }
}
dict for {inst fence} $fence_of {
    set cell [$inst getMaster]
    dict lappend members $fence $inst
    dict set areas $fence [expr {[dict get $areas $fence] + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}

# Hold each spine cluster to the utilization: from the east end on, a full
# cluster hands its westmost cells to the next fence west, and the west
# block takes what the first column cannot hold.
proc cell_area {inst} {
    set cell [$inst getMaster]
    return [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
# Each spine fence leaves a repeater lane of four rows free along both
# partition edges. The repairs legalize each cell that they add at once and
# keep a cell of no group out of every fence, inclusive ones too: with the
# spine fenced from one partition row to the other, a buffer on a
# partition's output pin was set down at that partition's far edge, 150 um
# away, and its wire crossed the partition twice (runs/top_lanes.rst). In
# the lanes the repairs' buffers stand beside the pins that they serve.
# The repairs' hold buffers, repeaters and the clock tree's leaf buffers of
# a cluster join its fence, and they added 16 to 19 points to the fullest
# cluster (runs 55 and 58): held to 58%, it ended at 74%, and held to 50%,
# at 69%, above the plan's 68%. A cluster therefore holds 48% of the rows
# between the lanes at the floorplan.
set lane 1.08
set cluster_fill 0.48
set capacity [expr {$cluster_fill * $width * ($spine - 2 * $lane)}]
for {set column 3} {$column >= 0} {incr column -1} {
    set west_of [expr {$column == 0 ? "west" : $column - 1}]
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $members $column]]
    set kept {}
    foreach inst $sorted {
        if {[dict get $areas $column] > $capacity} {
            dict set areas $column [expr {[dict get $areas $column] - [cell_area $inst]}]
            dict set areas $west_of [expr {[dict get $areas $west_of] + [cell_area $inst]}]
            dict lappend members $west_of $inst
        } else {
            lappend kept $inst
        }
    }
    dict set members $column $kept
}
dict for {fence area} $areas {
    puts [format "floorplan: %s fence %d cells, %.1f um2" $fence [llength [dict get $members $fence]] $area]
}

# Fence the top logic
# The fences bind their members only, so repair buffers may still stand in
# them beside the logic that they drive.
proc fence {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}
# The west block spans at least the spine and the partitions' M6 bands
# beside it, where its wires leave it. Sized for 58% alone, it was 63 um
# tall, and its east side overflowed with vertical wires.
set west_height [expr {ceil([dict get $areas west] / $utilization / $west_width / 2.16) * 2.16}]
set west_height [expr {max($west_height, ceil(($spine + 2 * 43.2) / 2.16) * 2.16)}]
set west_height [expr {min($west_height, $core_height)}]
set west_y [expr {max($margin, round(($spine_y + $spine / 2 - $west_height / 2) / 0.27) * 0.27)}]
# At that height the block's share fills only about 39% of the planned
# width, below the 45% that the floorplan check allows. The fence therefore
# keeps the west edge, where the block's ports are, and is as wide as 46% of
# its share needs; the repairs' cells then bring it to about 57% (run 62),
# below the 68% that the plan allows. The rest of the planned width stays
# free for the repairs' buffers. Sized for 52%, the block ended at 62%.
set west_fill 0.46
set west_fence_width [expr {ceil([dict get $areas west] / $west_fill / $west_height / 0.216) * 0.216}]
set west_fence_width [expr {min($west_width, $west_fence_width)}]
fence west [list $margin $west_y [expr {$margin + $west_fence_width}] [expr {$west_y + $west_height}]] [dict get $members west]
puts [format "floorplan: west block %.3f x %.3f um in %.3f um of width" $west_fence_width $west_height $west_width]
for {set column 0} {$column < 4} {incr column} {
    set x1 [microns [lindex [[dict get $partitions a$column] getLocation] 0]]
    fence spine$column [list $x1 [expr {$spine_y + $lane}] [expr {$x1 + $width}] [expr {$north_y - $lane}]] \
        [dict get $members $column]
    set fill [expr {[dict get $areas $column] / ($width * ($spine - 2 * $lane))}]
    puts [format "floorplan: spine cluster %d at %.0f%% of its fence" $column [expr {100 * $fill}]]
    if {$fill > $utilization} {
        puts "floorplan: WARNING spine cluster $column is over the utilization target"
    }
}

report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
