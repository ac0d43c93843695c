# Top routing
# Signals run on M2 to M7 outside the partitions. Over a partition they run
# on M6 between its supply straps and on M7, since the partition keeps its
# own wires on M5 and below.

source flow/top_corners.tcl
source flow/checks.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $results/lrc_top.flow.sdc
source $kit(rc)
set_routing_layers -signal M2-M7 -clock M4-M7

# Report slack at both corners
proc report_slack {stage} {
    foreach corner {SS FF} {
        puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# Route globally
# A fifth of each layer is kept back for the detailed router. With a
# quarter, clock nets at the mouth of the spine took detours of up to 200 ps.
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack global

# Repair what the global routes cost, then route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
write_db $results/5_1_global.odb

# Judge the global route before the detailed one
estimate_parasitics -global_routing
report_slack global
report_checks -path_delay max -group_path_count 20 -format end > $reports/global_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/global_hold_ends.txt
# The first pass goes on to the detailed route with setup misses of up to
# 400 ps, so that the whole sign-off can run on a complete layout.
set global_wns [sta::worst_slack -max -corner SS]
if {$global_wns < -400} {
    error [format "global: setup misses by %.1f ps at SS, too far for the detailed route" [expr {-$global_wns}]]
}
check_antennas

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Repair hold again on the extracted wires, and route the changes
extract_parasitics -ext_model_file $kit(rcx)
write_spef $results/5_2_detailed.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/5_2_detailed.spef
}
report_slack detailed
global_route -start_incremental
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas

write_db $results/5_route.odb
write_def $results/5_route.def
