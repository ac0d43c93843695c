# Partition floorplan
# The partition is drawn as the north row places it (R0): the PCS edge faces
# north and the spine edge south. The south row mirrors it (MX).

source flow/libraries.tcl
source flow/scan.tcl
set results $::env(RESULTS)
file mkdir $results

read_verilog $::env(NETLIST)
link_design lrc_dir
read_sdc constraints/lrc_dir.func.sdc
source $kit(rc)
set block [ord::get_db_block]

# Floorplan targets
# Stacked macros stand two halos apart, rounded up to the 48 nm pitch of the
# M4 tracks that their pins sit on.
set utilization 0.48
set aspect 1.5
set halo 2.0
set stack_gap 4.032
set pin_channel 6.0
set margin 2.16

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Measure the synthesized standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts "floorplan: synthesized cell area [format %.1f $cell_area] um2"

# Find the macro groups by the units that hold them
proc macros_matching {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $count macros expected under $pattern, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set capture [macros_matching *u_capture.* 3]
set shadow [macros_matching *u_tracker.* 2]
set delay [macros_matching *u_delay_buffer.* 3]

# Stack groups into columns from the edge inward. A group goes whole into
# the outermost column that has room for it, at its own end of the column
# (south or north), and is split over new columns only where no column can
# hold it. Returns {width {inst end offset} ...} per column.
proc column_need {entry tall gap} {
    set used [expr {[dict get $entry south] + [dict get $entry north]}]
    return [expr {$used > 0 ? $tall + $gap : $tall}]
}
proc pack_columns {groups height gap} {
    set columns {}
    foreach group $groups {
        lassign $group insts end
        set talls [lmap inst $insts {microns [[$inst getMaster] getHeight]}]
        set whole [expr {[tcl::mathop::+ {*}$talls] + $gap * ([llength $talls] - 1)}]
        set column 0
        while {$column < [llength $columns]} {
            set entry [lindex $columns $column]
            if {[dict get $entry south] + [dict get $entry north] + [column_need $entry $whole $gap] <= $height} {
                break
            }
            incr column
        }
        foreach inst $insts tall $talls {
            set wide [microns [[$inst getMaster] getWidth]]
            while 1 {
                if {$column >= [llength $columns]} {
                    lappend columns [dict create south 0.0 north 0.0 width 0.0 members {}]
                }
                set entry [lindex $columns $column]
                if {[dict get $entry south] + [dict get $entry north] + [column_need $entry $tall $gap] <= $height} {
                    break
                }
                incr column
            }
            set offset [dict get $entry $end]
            if {$offset > 0} {
                set offset [expr {$offset + $gap}]
            }
            dict set entry $end [expr {$offset + $tall}]
            dict set entry width [expr {max([dict get $entry width], $wide)}]
            dict lappend entry members [list $inst $end $offset]
            lset columns $column $entry
        }
    }
    return $columns
}

# Area that macros, halos and pin channels take from the rows
proc blocked_area {columns halo channel height} {
    set area 0.0
    foreach entry $columns {
        foreach member [dict get $entry members] {
            set master [[lindex $member 0] getMaster]
            set area [expr {$area + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
        }
    }
    return [expr {$area + $channel * $height * max(0, [llength $columns] - 1)}]
}

# Size the core for the utilization and aspect, refining the height as
# the macro columns follow it
set west_groups [list [list $capture south]]
set east_groups [list [list $shadow south] [list $delay north]]
set height [expr {sqrt($cell_area / $utilization / $aspect)}]
for {set round 0} {$round < 8} {incr round} {
    set west [pack_columns $west_groups $height $stack_gap]
    set east [pack_columns $east_groups $height $stack_gap]
    set blocked [expr {[blocked_area $west $halo $pin_channel $height] + [blocked_area $east $halo $pin_channel $height]}]
    set height [expr {sqrt(($cell_area / $utilization + $blocked) / $aspect)}]
}

# Snap the core to whole rows and M4 tracks (2.16 um) in y, and to whole
# sites and M5 tracks (0.432 um) in x
set grid_y 2.16
set grid_x 0.432
set core_height [expr {ceil($height / $grid_y) * $grid_y}]
set core_width [expr {ceil(($cell_area / $utilization + $blocked) / $core_height / $grid_x) * $grid_x}]
puts [format "floorplan: %.3f x %.3f um of core for %.0f%% of the rows" $core_width $core_height [expr {100 * $utilization}]]

# Hold the outline that was fixed at RTL freeze, 218.16 x 149.04 um. Later
# RTL changes fill its rows a little more, up to the bound below.
set core_width 213.84
set core_height 144.72
set west [pack_columns $west_groups $core_height $stack_gap]
set east [pack_columns $east_groups $core_height $stack_gap]
set blocked [expr {[blocked_area $west $halo $pin_channel $core_height] + [blocked_area $east $halo $pin_channel $core_height]}]
set fill [expr {$cell_area / ($core_width * $core_height - $blocked)}]
puts [format "floorplan: the fixed outline's rows start %.1f%% full" [expr {100 * $fill}]]
if {$fill > 0.50} {
    error "floorplan: the cells need more than 50% of the fixed outline's rows"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %d west and %d east macro columns" \
    $core_width $core_height $die_width $die_height [llength $west] [llength $east]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source flow/tracks.tcl

# Place the macro columns, pins facing the core
# Pins sit on the macro's west edge in M4, so the west columns are mirrored.
set core_lx $margin
set core_ux [expr {$margin + $core_width}]
set core_ly $margin
set core_uy [expr {$margin + $core_height}]
set channels {}
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
proc place_columns {columns side core_lx core_ux core_ly core_uy channel} {
    set edge [expr {$side eq "west" ? $core_lx : $core_ux}]
    set strips {}
    foreach entry $columns {
        set width [dict get $entry width]
        if {$side eq "west"} {
            set x [snap $edge 0.054]
            set orientation MY
            set next [expr {$x + $width + $channel}]
            set strip [list [expr {$x + $width}] $next]
        } else {
            set x [expr {floor(($edge - $width) / 0.054) * 0.054}]
            set orientation R0
            set next [expr {$x - $channel}]
            set strip [list $next $x]
        }
        foreach member [dict get $entry members] {
            lassign $member inst end offset
            set tall [microns [[$inst getMaster] getHeight]]
            set wide [microns [[$inst getMaster] getWidth]]
            set y [expr {$end eq "south" ? $core_ly + $offset : $core_uy - $offset - $tall}]
            set y [expr {$end eq "south" ? ceil($y / 0.048) * 0.048 : floor($y / 0.048) * 0.048}]
            set mx [expr {$side eq "east" ? $x + $width - $wide : $x}]
            place_macro -macro_name [$inst getName] -location [list $mx $y] -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            puts [format "floorplan: %s %s at (%.3f, %.3f) %s" $side [$inst getName] $mx $y $orientation]
        }
        lappend strips $strip
        set edge $next
    }
    return [lrange $strips 0 end-1]
}
set channels [concat \
    [place_columns $west west $core_lx $core_ux $core_ly $core_uy $pin_channel] \
    [place_columns $east east $core_lx $core_ux $core_ly $core_uy $pin_channel]]

# Keep logic out of the pin channels; repair buffers may still go there.
foreach strip $channels {
    lassign $strip x1 x2
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $core_ly] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $core_uy]]
    $blockage setSoft
}

# Pins in a written order along each long edge
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
                    lappend bits [list $base $index $name]
                } else {
                    lappend bits [list $name -1 $name]
                }
            }
        }
        foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] {
            lappend found [lindex $bit 2]
        }
    }
    return $found
}
proc place_row {names x1 x2 y} {
    set count [llength $names]
    set pitch [expr {($x2 - $x1) / $count}]
    set index 0
    foreach name $names {
        set x [expr {$x1 + ($index + 0.5) * $pitch}]
        set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
    return $pitch
}

# Outer long edge: scan chains 0-7 at the west end, PCS beats in symbol
# order (symbol 0 to 15, pcs_data[0] first) over the syndrome fabric, chains
# 8-15 at the east end
set chains_west {}
set chains_east {}
for {set chain 0} {$chain < 16} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain < 8} {
        lappend chains_west {*}$pair
    } else {
        lappend chains_east {*}$pair
    }
}
set fabric_west [expr {$core_lx + 0.25 * $core_width}]
set fabric_east [expr {$core_ux - 0.25 * $core_width}]
place_row $chains_west $core_lx $fabric_west $die_height
set pcs_pitch [place_row [ports_like {pcs_valid pcs_start pcs_data*}] $fabric_west $fabric_east $die_height]
place_row $chains_east $fabric_east $core_ux $die_height
puts [format "floorplan: PCS pins %.3f um apart" $pcs_pitch]

# Spine edge: readout by the capture buffer, configuration and clock in the
# middle, decoder events, then retry events by the replay shadow
set spine [ports_like {
    cap_rows* cap_stopped cap_rd_data* cap_rd_valid cap_rd_addr* cap_rd_req cap_freeze
    trig_event* cfg_rdata* cfg_rvalid cfg_wdata* cfg_addr* cfg_write cfg_req cfg_arm
    core_rst_n core_clk scan_en
    evt_armed evt_busy evt_verdict* evt_progress_time*
    ack_out_lane* ack_out_nak ack_out_seq* ack_out_time* ack_out_valid
    ack_in_lane* ack_in_nak ack_in_seq* ack_in_valid evt_replay*
}]
set spine_pitch [place_row $spine $core_lx $core_ux 0]
puts [format "floorplan: %d spine pins %.3f um apart" [llength $spine] $spine_pitch]

# The reply end times came after the top's clock tree was built about the
# other pins' places, so they take the half-pitch places between the retry
# event pins and leave every other pin where it was
set end_times [ports_like {ack_out_end_time* ack_in_end_time*}]
set first [lsearch -exact $spine "ack_out_lane\[0\]"]
set index 0
foreach name $end_times {
    set x [expr {$core_lx + ($first + $index + 1) * $spine_pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    incr index
}
puts [format "floorplan: %d reply end time pins between the retry event pins" [llength $end_times]]
if {[llength $spine] + [llength $end_times] + 194 != [llength [$block getBTerms]]} {
    error "floorplan: [expr {[llength [$block getBTerms]] - [llength $spine] - [llength $end_times] - 194}] ports have no side"
}

# Taps within 30 um of every cell, rows kept out of the macro halos
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Swap in the scan flops
swap_scan_flops scan_en

source flow/dir_pdn.tcl

# Keep M6 free of signal wires along the spine edge
# The top runs its horizontal wires over this band between the supply
# straps, since the spine alone has too few horizontal tracks. A partition
# without M6 signals anywhere missed setup by 240 ps at global route.
set top_band 43.2
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$die xMin] [$die yMin] [$die xMax] \
    [expr {[$die yMin] + [ord::microns_to_dbu $top_band]}]

# Report and save
report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
