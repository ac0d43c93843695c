# Flat timing of the top and its partitions

set measure flat_timing
source flow/measure_setup.tcl
set corner [setting CORNER]
set mode [setting MODE]
set reports [setting REPORTS build/measure/flat/${mode}_$corner]
file mkdir $reports
set sdc [readable constraints/lrc_top.$mode.sdc]
set top_netlist [readable [setting TOP_NETLIST]]
set dir_netlist [readable [setting DIR_NETLIST]]
set top_spef [readable [setting TOP_SPEF]]
set dir_spef [readable [setting DIR_SPEF]]
set started [clock seconds]

# Both levels' netlists, linked as one design
read_corner $corner
read_verilog $dir_netlist
read_verilog $top_netlist
link_design lrc_top
set copies [lsort [lmap inst [get_cells -quiet -filter "ref_name == lrc_dir"] {get_full_name $inst}]]
if {[llength $copies] != 8} {
    unreadable "[llength $copies] lrc_dir instances in lrc_top, 8 expected"
}
note "$mode mode at $corner, [llength [get_cells -hierarchical *]] instances with fill, partitions [join $copies { }]"

# Top parasitics, then the partition's once for each copy
read_spef $top_spef
foreach copy $copies {
    read_spef -path $copy $dir_spef
}
note [format "netlists and parasitics read in %d s" [expr {[clock seconds] - $started}]]

# Reference of the port budgets
# Sign-off times the top with the partitions as blocks, so its budgets count
# from the mean clock arrival at the top's own registers at the corner in
# hand. Flat, the partitions' flops would join that mean, so the reference
# is chosen here among the top's registers alone.
proc at_mean_arrival {clock} {
    set_propagated_clock [all_clocks]
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[regexp {^u_dir_[ab][0-3]/} [get_full_name $pin]]
            || [get_property [get_property $pin instance] is_memory]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[string is double -strict $late] && [string is double -strict $early]} {
            lappend pins [list [expr {($early + $late) / 2}] $pin]
        }
    }
    if {![llength $pins]} {
        unreadable "no top register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 0}]] / [llength $pins]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $pins {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
    note [format "%s budgets count from %s, %.1f ps from the mean of %d top registers (%.1f ps)" $clock \
        [get_full_name [lindex $nearest 1]] [lindex $nearest 0] [llength $pins] $mean]
    return [list -clock $clock -reference_pin [lindex $nearest 1]]
}

# Top constraints, with the partition's derates on its memories
# The memories have typical views only, so their delays get 10% each way,
# as the partition's own constraints give them.
set ::clock_tree_built 1
set fp [open $sdc]
set lines [lsearch -all -inline -not -regexp [split [read $fp] "\n"] {^\s*source\s+/opt/signoff/sdc\.tcl}]
close $fp
set flat_sdc $reports/lrc_top.$mode.flat.sdc
set fp [open $flat_sdc w]
puts $fp [join $lines "\n"]
close $fp
read_sdc $flat_sdc
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$memory]
    if {$cells eq ""} {
        unreadable "no library cell $memory"
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}


# Nets that reach a load and have no parasitics
lassign [unannotated_drivers] loose ties idle
verdict [expr {[llength $loose] == 0}] \
    "[llength $loose] loaded nets without parasitics [lrange $loose 0 3] ($ties tie cells and $idle drivers without loads aside)"

# Slack of the whole design and of the paths across a partition's edge
set edge_pins {}
foreach copy $copies {
    foreach pin [get_pins -quiet $copy/*] {
        if {[get_name $pin] ne "core_clk"} {
            lappend edge_pins $pin
        }
    }
}
if {![llength $edge_pins]} {
    unreadable "no partition pins in the flat design"
}
set figures [dict create mode $mode corner $corner]
foreach {check delay} {setup max hold min} {
    set wns [sta::worst_slack -$delay]
    set tns [sta::total_negative_slack -$delay]
    verdict [expr {$wns >= 0}] [format "%s WNS %+.1f ps, TNS %.1f ps" $check $wns $tns]
    dict set figures ${check}_wns_ps [format %.2f $wns]
    dict set figures ${check}_tns_ps [format %.2f $tns]

    report_checks -path_delay $delay -group_path_count 20 -format end > $reports/${check}_ends.txt
    report_checks -path_delay $delay -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/${check}_paths.txt
    report_checks -path_delay $delay -through $edge_pins -group_path_count 10 -digits 1 > $reports/${check}_edge_paths.txt
    with_output_to_variable ends {report_checks -path_delay $delay -group_path_count 5 -format end -digits 1}
    puts $ends
    with_output_to_variable edge {report_checks -path_delay $delay -through $edge_pins -format end -digits 1}
    set slacks [lmap {line slack} [regexp -all -inline -line {\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)$} $edge] {set slack}]
    if {[llength $slacks]} {
        set slack [tcl::mathfunc::min {*}$slacks]
        note [format "worst %s path across a partition's edge %+.1f ps" $check $slack]
        dict set figures ${check}_edge_ps $slack
    }
}

# Clock arrival at the flops of each level, for the balance between them
set top_flops {}
set partition_flops {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_memory]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        continue
    }
    set middle [expr {($early + $late) / 2}]
    if {[regexp {^u_dir_[ab][0-3]/} [get_full_name $pin]]} {
        lappend partition_flops $middle
    } else {
        lappend top_flops $middle
    }
}
set means {}
foreach {what times} [list "partition flops" $partition_flops "top flops" $top_flops] {
    if {![llength $times]} {
        unreadable "no $what on core_clk"
    }
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "core_clk to %-15s %6d, insertion %.1f to %.1f ps, mean %.1f ps" $what [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [lindex $means end]]
}
set offset [expr {[lindex $means 1] - [lindex $means 0]}]
verdict [expr {abs($offset) <= 15.0}] [format "top flops' mean %+.1f ps from the partition flops' mean (within 15.0)" $offset]
dict set figures top_against_partition_flops_ps [format %.2f $offset]

dict set figures seconds [expr {[clock seconds] - $started}]
write_figures $reports/figures.txt $figures
note "reports in $reports, [dict get $figures seconds] s"
conclude
