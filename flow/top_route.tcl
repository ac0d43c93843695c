# Top routing
# Signals run on M2 to M7 outside the partitions. Over a partition they run
# on M6 between its supply straps and on M7, since the partition keeps its
# own wires on M5 and below.

source flow/top_corners.tcl
source flow/checks.tcl
source flow/top_reports.tcl
source flow/top_fences.tcl
source flow/top_balance.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $results/lrc_top.flow.sdc
source $kit(rc)
set_routing_layers -signal M2-M7 -clock M4-M7

# Give the trunk double width and spacing, and route it first
# It is routed together with the other nets: a trunk routed ahead of them
# was moved again by the detailed route, and mending it stalled the router.
set block [ord::get_db_block]
create_ndr -name trunk_2x -width *2 -spacing *2
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^(trunk_|balance_|partition_[ab]\d$|column_)} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getName] ni $trunk_nets} {
                lappend trunk_nets [$net getName]
            }
        }
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr trunk_2x -net $net
}
puts "route: [llength $trunk_nets] trunk nets at double width and spacing"

# Legalize once more before the global route
detailed_placement

# Route globally
# A fifth of each layer is kept back for the detailed router. With a
# quarter, clock nets at the mouth of the spine took detours of up to 200 ps.
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack global

# Balance the register trees again on the global routes
# The placement's estimate puts the clock on M5 alone. On the global routes
# the spine clusters' trees came out 60 to 85 ps later at SS than the
# partitions' flops, against 15 ps for the west block, and repair against
# that clock left -250 ps where a balanced one left -30 ps.
global_route -start_incremental
set balance_estimate -global_routing
set offsets [clock_table "global" $reports/global_clock.txt]
balance_groups $offsets earliest
global_route -end_incremental

# Read the constraints again, since the port budgets refer to a register
# near the mean clock arrival, which the balance has moved; sign-off takes
# that register on the final tree
read_sdc $results/lrc_top.flow.sdc
estimate_parasitics -global_routing
clock_table "global, balanced" $reports/global_clock_balanced.txt
report_slack global

# Repair what the global routes cost, then route the changes again
# Slews keep a fifth of their limit in hand for the detailed route.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 8 -setup_margin 30
fence_new_cells
detailed_placement
global_route -end_incremental
report_cells global
write_db $results/5_1_global.odb

# Judge the global route before the detailed one
estimate_parasitics -global_routing
report_slack global
report_checks -path_delay max -group_path_count 20 -format end > $reports/global_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/global_hold_ends.txt
# Go on to the detailed route only with setup nearly met
set global_wns [sta::worst_slack -max -corner SS]
if {$global_wns < -100} {
    error [format "global: setup misses by %.1f ps at SS, too far for the detailed route" [expr {-$global_wns}]]
}
check_antennas

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -first_nets $trunk_nets

# Repair hold again on the extracted wires, and route the changes
extract_parasitics -ext_model_file $kit(rcx)
write_spef $results/5_2_detailed.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/5_2_detailed.spef
}
report_slack detailed

# Balance the register trees on the extracted wires, repair slews, setup and
# hold on them, and route the changes
global_route -start_incremental
balance_extracted $results/5_2_detailed.spef
read_sdc $results/lrc_top.flow.sdc
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 8 -setup_margin 30
fence_new_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -first_nets $trunk_nets
report_cells detailed

# Time the result on its own extraction
extract_parasitics -ext_model_file $kit(rcx)
write_spef $results/5_3_balanced.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/5_3_balanced.spef
}
report_slack balanced
clock_table "extracted, balanced" $reports/route_clock_balanced.txt
check_antennas

write_db $results/5_route.odb
write_def $results/5_route.def
