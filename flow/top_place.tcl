# Top placement
# Timing at the top rests on the partition's views from its placement, so
# it is an estimate until the partition is routed.

source flow/libraries.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/top_fences.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

read_db $results/2_floorplan.odb
read_sdc constraints/lrc_top.func.sdc
source $kit(rc)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Place the top logic in its fences
global_placement -timing_driven -density 0.65 -random_seed 1

# Stitch seven core-clock chains and one chain of the reg_clk flops, each
# from and to the west-edge scan ports
set block [ord::get_db_block]
set reg_names [lsort -unique [lmap cell [all_registers -clock reg_clk -cells] {get_full_name $cell}]]
set core_flops {}
set reg_flops {}
foreach flop [scan_flops] {
    if {[lsearch -exact -sorted $reg_names [string map {\\ {}} [$flop getName]]] >= 0} {
        lappend reg_flops $flop
    } else {
        lappend core_flops $flop
    }
}
set core_in {}
set core_out {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend core_in "scan_top_in\[$chain\]"
    lappend core_out "scan_top_out\[$chain\]"
}

# Order the core-clock flops chain by chain. Each chain takes a stretch of
# the west block, down its rows in alternating directions, then a band of
# the spine, east along the band's lower half and back along its upper
# half, so that it starts and ends beside the west-edge scan ports.
# Horizontal bands over the whole top left hops of 720 um where a band held
# west-block flops and a few spine flops of one column only.
set west_edge -1
foreach region [$block getRegions] {
    if {[$region getName] eq "west"} {
        foreach box [$region getBoundaries] {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        }
    }
}
if {$west_edge < 0} {
    error "place: no west fence"
}
set row_height [ord::microns_to_dbu 5.4]
set west_flops {}
set spine_flops {}
foreach flop $core_flops {
    lassign [$flop getLocation] x y
    if {$x <= $west_edge} {
        set row [expr {$y / $row_height}]
        lappend west_flops [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $flop]
    } else {
        lappend spine_flops [list $x $y $flop]
    }
}
set west_flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $west_flops]] {lindex $entry 2}]
set spine_flops [lsort -integer -index 1 $spine_flops]

# Chain lengths as stitch_chains cuts them, and each chain's share of the
# west block
set chain_count [llength $core_in]
set total [llength $core_flops]
set west_total [llength $west_flops]
set order {}
set west_start 0
set spine_start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set west_count [expr {$west_total / $chain_count + ($chain < $west_total % $chain_count)}]
    set spine_count [expr {$length - $west_count}]
    lappend order {*}[lrange $west_flops $west_start [expr {$west_start + $west_count - 1}]]
    set band [lrange $spine_flops $spine_start [expr {$spine_start + $spine_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    lappend order {*}[lmap entry [concat $out $back] {lindex $entry 2}]
    incr west_start $west_count
    incr spine_start $spine_count
}
if {[llength $order] != $total} {
    error "place: [llength $order] flops ordered for $total"
}
set core_flops $order

set chains [stitch_chains [list \
    [list $core_in $core_out $core_flops given] \
    [list {scan_top_in[7]} {scan_top_out[7]} $reg_flops y]]]
set fp [open $reports/chains.txt w]
foreach chain $chains {
    puts $fp [join $chain "\t"]
}
close $fp

# Place again with the chains, then buffer and legalize
# No wire runs further unbuffered than keeps its slew under 250 ps at SS on
# M4 (doc/plan.rst, repeater pitch).
global_placement -timing_driven -incremental -density 0.65 -random_seed 1
estimate_parasitics -placement
repair_design -max_wire_length 175
fence_new_cells
detailed_placement

# Repair setup on the placed wires; the clock tree stage repeats it
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
fence_new_cells
detailed_placement
check_placement -verbose

# Time the placed top
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/place_paths.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "place: WNS %.1f ps, TNS %.1f ps" $wns $tns]
report_design_area

check_supplies
check_constrained $reports/check_setup.txt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
write_figures $reports/place_figures.txt place $wns $tns
