# Standard-cell power from simulated activity

source build/kit/kit.tcl
set_thread_count 3

# Stop where an input is missing
proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "power: ERROR cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}])"
        exit 1
    }
    return $::env($name)
}

set netlist [input_file POWER_NETLIST]
set sdc [input_file POWER_SDC]
set vcd [input_file POWER_VCD]
set design $::env(POWER_DESIGN)
set scope $::env(POWER_SCOPE)
set from_ps $::env(POWER_FROM_PS)
set to_ps $::env(POWER_TO_PS)
set min_annotated $::env(POWER_MIN_ANNOTATED)
set result $::env(POWER_RESULT)
set report $::env(POWER_REPORT)

# Read the typical corner and the design
foreach lib [concat $kit(TT_libs) $kit(macro_libs)] {
    read_liberty $lib
}
if {[info exists ::env(POWER_BLOCK_LIB)]} {
    read_liberty [input_file POWER_BLOCK_LIB]
}
read_verilog $netlist
link_design $design
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the parasitics and check that every driver with a load has them
# An empty POWER_SPEF asks for a run on pin loads alone, for a level that is
# not routed yet. Unconnected outputs (CON of the adders, unused macro bits)
# are listed too, so only drivers with a load count.
set unannotated_drivers 0
set report_faults 0
if {$::env(POWER_SPEF) eq ""} {
    set parasitics none
    puts "power: no parasitics, wire loads left out"
} else {
    set parasitics [input_file POWER_SPEF]
    read_spef $parasitics
    report_parasitic_annotation -report_unannotated > $report.parasitics
    set found 0
    set listed 0
    set listing [open $report.parasitics]
    foreach line [split [read $listing] \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr found $count
            continue
        }
        if {![regexp {^ (\S+)$} $line -> name]} {
            if {[string trim $line] ne ""} {
                puts "power: ERROR unparsed line in $report.parasitics: $line"
                incr report_faults
            }
            continue
        }
        incr listed
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            puts "power: ERROR the listed driver $name is not in the design"
            incr report_faults
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            if {$unannotated_drivers < 10} {
                puts "power: no parasitics on the driver $name"
            }
            incr unannotated_drivers
        }
    }
    close $listing
    if {$listed != $found} {
        puts "power: ERROR $report.parasitics counts $found drivers but lists $listed"
        incr report_faults
    }
}

# Read the activity of the window
# Only pins whose activity comes from the dump count as annotated.
source $::env(POWER_ACTIVITY)
report_activity_annotation > $report.activity
set annotated 0
set other 0
set unannotated 0
set listing [open $report.activity]
foreach line [split [read $listing] \n] {
    if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
        switch -- $source {
            vcd { incr annotated $count }
            unannotated { incr unannotated $count }
            default {
                puts "power: $count pins take their activity from $source, not from the dump"
                incr other $count
            }
        }
    } elseif {[string trim $line] ne ""} {
        puts "power: ERROR unparsed line in $report.activity: $line"
        incr report_faults
    }
}
close $listing
set pins [expr {$annotated + $other + $unannotated}]
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]

# Split the power into cell groups
# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
report_power > $report
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
    puts "power: ERROR the router gave [llength $figures] power figures, not 24"
    exit 1
}
set values {}
set index 0
foreach group {design sequential combinational clock macro pad} {
    foreach part {internal switching leakage total} {
        dict set values $group $part [expr {1000.0 * [lindex $figures $index]}]
        incr index
    }
}
set cells_total 0.0
set cells_leakage 0.0
foreach group {sequential combinational clock} {
    set cells_total [expr {$cells_total + [dict get $values $group total]}]
    set cells_leakage [expr {$cells_leakage + [dict get $values $group leakage]}]
}

# Write the figures
set out [open $result w]
puts $out [list design $design]
puts $out [list scope $scope]
puts $out [list netlist $netlist]
puts $out [list parasitics $parasitics]
puts $out [list activity $vcd]
puts $out [list window_ns [expr {$from_ps / 1000.0}] [expr {$to_ps / 1000.0}]]
puts $out [list pins $pins]
puts $out [list annotated_pct [format %.2f $annotated_pct]]
puts $out [list unannotated_drivers $unannotated_drivers]
foreach group {sequential combinational clock macro pad} {
    puts $out [list ${group}_mw [format %.4f [dict get $values $group total]]]
}
puts $out [list cells_mw [format %.4f $cells_total]]
puts $out [list cells_leakage_mw [format %.4f $cells_leakage]]
close $out

puts [format "power: %s %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, leakage %.3f),\
    macros %.3f mW left out, %.2f%% of %d pins annotated" $design $scope $cells_total \
    [dict get $values sequential total] [dict get $values combinational total] [dict get $values clock total] \
    $cells_leakage [dict get $values macro total] $annotated_pct $pins]

# Fail on too little activity, missing parasitics or a report not understood
if {$report_faults > 0} {
    puts "power: ERROR $report_faults lines of the annotation reports were not understood"
    exit 1
}
if {$pins == 0 || $annotated_pct < $min_annotated} {
    puts [format "power: ERROR only %.2f%% of the pins have activity, below %s%%" $annotated_pct $min_annotated]
    exit 1
}
if {$unannotated_drivers > 0} {
    puts "power: ERROR $unannotated_drivers drivers with loads have no parasitics"
    exit 1
}
