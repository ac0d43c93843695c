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
# Before that, the stage trims the partition feeds, the latest register
# groups and the early port registers on the routes, and takes a hold buffer
# off the scan outputs that the group trim leaves short of setup. It stops
# where the partition pins still spread over 25 ps, or a port register
# stands over 30 ps from the top's mean, at SS or FF.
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
    report_slack trimmed
}

# Stop where the partition pins still spread too far
set arrivals [partition_pin_arrivals]
partition_pin_table "trim, after" $arrivals
check_partition_pins $arrivals

# Trim the latest group while the top's registers stand late
# Trimming the partition feeds brings the partitions' flops earlier, and the
# route stage can only delay a group, so the top's registers can end more than
# the plan's 15 ps after them (+22.4 ps at SS on run 79). The latest group
# that still has a balance stage away from its root has its farthest stage
# moved beside the root, and the tree is measured again on the routes.
set step [[[ord::get_db] getTech] getDbUnitsPerMicron]
for {set round 1} {$round <= 4} {incr round} {
    set offsets [clock_table "group trim $round" [file join $reports group_trim_$round.txt]]
    if {[dict get $offsets SS top] <= 15.0 || $round == 4} {
        break
    }
    set best {}
    foreach group {west 0 1 2 3} {
        set root [[ord::get_db_block] findInst column_$group]
        lassign [$root getLocation] rx ry
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match balance_${group}_* [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $rx) + abs($y - $ry)) / double($step)}]
            set late [dict get $offsets SS $group]
            if {$distance > 3.0 && $late > 15.0 && ($best eq "" || $late > [lindex $best 2] ||
                ($late == [lindex $best 2] && $distance > [lindex $best 3]))} {
                set best [list $inst $group $late $distance $rx $ry]
            }
        }
    }
    if {$best eq ""} {
        puts "group trim: no late group has a stage away from its root"
        break
    }
    lassign $best inst group late distance rx ry
    puts [format "group trim: group %s stands %+.1f ps after the partition flops at SS; %s moves %.1f um to its root" \
        $group $late [$inst getName] $distance]
    global_route -start_incremental
    $inst setLocation $rx [expr {$ry + round(1.08 * $step)}]
    $inst setPlacementStatus PLACED
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/group_trim_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $kit(rcx)
    write_spef $results/5_3_group_trim.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $results/5_3_group_trim.spef
    }
    reference_on_parasitics
    report_slack "group trim $round"
}

# Delay the early port registers, and measure them again on the routes
for {set round 1} {$round <= 3} {incr round} {
    set table [port_register_table "port registers $round"]
    if {$round == 3} {
        break
    }
    global_route -start_incremental
    set added [port_register_trim [dict get $table SS] 20.0]
    if {$added > 0} {
        fence_new_cells
        detailed_placement
    }
    global_route -end_incremental
    if {$added == 0} {
        break
    }
    detailed_route -output_drc $reports/port_register_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $kit(rcx)
    write_spef $results/5_3_port_registers.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $results/5_3_port_registers.spef
    }
    reference_on_parasitics
    report_slack "port registers $round"
}

# Stop where a port register stands too far from the top's mean
check_port_registers $table

# Take a hold buffer off the tightest scan outputs
# The scan outputs carry hold buffers for their FF hold budget, and the same
# budgets count from the top's mean, so moving the top's registers earlier
# takes setup from them at SS. A scan output under 15 ps of setup slack at SS
# with over 35 ps of hold slack at FF loses the last hold buffer ahead of its
# port buffer.
proc port_slack {port delay corner} {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -to $port -format end -digits 1}
    if {![regexp -line {\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)$} $text -> slack]} {
        error "eco: no $delay path to [get_full_name $port] at $corner"
    }
    return $slack
}
set removed {}
foreach port [get_ports {scan_a*_out* scan_b*_out*}] {
    set setup [port_slack $port max SS]
    set hold [port_slack $port min FF]
    if {$setup >= 15.0 || $hold <= 35.0} {
        continue
    }
    with_output_to_variable text {report_checks -path_delay max -corner SS -to $port -digits 1}
    set buffers [regexp -all -inline {(hold[0-9]+)/Y} $text]
    if {[llength $buffers] == 0} {
        continue
    }
    set last [lindex $buffers end]
    lappend removed $last
    puts [format "eco: %s setup %+.1f ps at SS, hold %+.1f ps at FF; %s comes off" [get_full_name $port] $setup $hold $last]
}
if {[llength $removed] > 0} {
    global_route -start_incremental
    foreach name $removed {
        set inst [[ord::get_db_block] findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst} {
                set kept [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $input
                $load setDoNotTouch $kept
            }
        }
        $inst setDoNotTouch 0
        $output setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/port_trim_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $kit(rcx)
    write_spef $results/5_3_port_trim.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $results/5_3_port_trim.spef
    }
    reference_on_parasitics
    report_slack "port trim"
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
