# Top ECO on the routed database
# The route stage repairs hold on the extraction of its first detailed route
# and then balances the register trees and routes again, so a few short
# paths can end near or below their hold margin on the final wires. This
# stage times the routed database on its own extraction and, where a hold
# slack at SS or FF is below 10 ps, repairs hold once more with a 15 ps
# margin, puts the new buffers in the fences, and routes the changes. Sign-off
# read a scan path at FF 6.8 ps worse than the flow did on run 62 (+5.1 ps in
# the flow, -1.7 ps in sign-off run 64), so the flow's own margin must cover
# that much. A database that meets the bound passes through unchanged.
# With SDC_AFTER_PARASITICS set (a trial, runs/top_clock.rst), the
# constraints are read again after each set of parasitics, so that the port
# budgets' reference register is picked on the extracted arrivals.

source flow/top_corners.tcl
source flow/checks.tcl
source flow/top_reports.tcl
source flow/top_fences.tcl
source flow/top_balance.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $results/lrc_top.flow.sdc
source $kit(rc)
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {SS FF} {
    read_spef -corner $corner $results/5_3_balanced.spef
}
proc reference_on_parasitics {} {
    global results
    if {[info exists ::env(SDC_AFTER_PARASITICS)] && $::env(SDC_AFTER_PARASITICS) ne ""} {
        read_sdc $results/lrc_top.flow.sdc
    }
}
reference_on_parasitics
report_slack routed

# Trim the partition feeds whose balance stages came out late on the routes
global_route -start_incremental
set moved [balance_trim]
if {$moved > 0} {
    detailed_placement
}
global_route -end_incremental
if {$moved > 0} {
    detailed_route -output_drc $reports/trim_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $kit(rcx)
    write_spef $results/5_3_trimmed.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $results/5_3_trimmed.spef
    }
    reference_on_parasitics
    partition_pin_table "trim, after" [partition_pin_arrivals]
    report_slack trimmed
}

set worst_hold [expr {min([sta::worst_slack -min -corner SS], [sta::worst_slack -min -corner FF])}]
if {$worst_hold < 10.0} {
    global_route -start_incremental
    repair_timing -hold -hold_margin 15 -setup_margin 30
    fence_new_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    report_cells eco
    extract_parasitics -ext_model_file $kit(rcx)
    write_spef $results/5_4_eco.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $results/5_4_eco.spef
    }
    reference_on_parasitics
    report_slack eco
} else {
    puts [format "eco: hold at SS and FF at least 10 ps (worst %.1f ps), nothing to repair" $worst_hold]
}
check_antennas
write_db $results/5_eco.odb
