# Top fill, parasitics and final timing

source flow/top_corners.tcl
source flow/checks.tcl
source flow/top_reports.tcl
source flow/top_balance.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

read_db $results/5_eco.odb
set block [ord::get_db_block]

# Fill every gap in the rows
# Plain fillers only: decaps placed after routing can break spacing to the
# wires over them.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_[RL] FILLERxp5_ASAP7_75t_[RL]}
global_connect
check_placement -verbose
check_supplies
check_port_buffers
report_cells final

# Count what the router's checker still finds
detailed_route -check_only -output_drc $reports/final_drc.rpt

# Save the layout before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Extract the routed wires; the kit has one set of extraction rules, so one
# file serves both corners.
extract_parasitics -ext_model_file $kit(rcx)
write_spef $results/6_final.spef

# Time the functional mode as sign-off does, one SPEF a corner
# With SDC_AFTER_PARASITICS set (a trial), the constraints come after the
# parasitics, so that the port budgets' reference register is picked on the
# extracted arrivals.
set ::clock_tree_built 1
set after [expr {[info exists ::env(SDC_AFTER_PARASITICS)] && $::env(SDC_AFTER_PARASITICS) ne ""}]
if {!$after} {
    read_sdc constraints/lrc_top.func.sdc
}
foreach corner {SS FF} {
    read_spef -corner $corner $results/6_final.spef
}
if {$after} {
    read_sdc constraints/lrc_top.func.sdc
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/final_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/final_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $reports/final_paths.txt
report_clock_skew > $reports/final_skew.txt
clock_table "final" $reports/final_clock.txt
port_table $reports/final_ports.txt
report_clock_latency > $reports/final_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
foreach corner {SS FF} {
    puts [format "final: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_design_area
write_figures $reports/final_figures.txt final $wns $tns
