# Idle to full-load ratio of standard-cell power
#   tclsh scripts/power_ratio.tcl [-bound PCT] [-min_annotated PCT] [-levels {dir top}] FOLDER
# FOLDER holds the results of scripts/power_ratio.sh, FOLDER/LEVEL/RUN_NAME.power.

set bound 15.0
set min_annotated 99.0
set levels {dir top}
set folder ""
foreach {option value} $argv {
    switch -- $option {
        -bound { set bound $value }
        -min_annotated { set min_annotated $value }
        -levels { set levels $value }
        default { set folder $option; break }
    }
}
if {$folder eq ""} {
    puts "usage: tclsh scripts/power_ratio.tcl \[-bound PCT\] \[-min_annotated PCT\] \[-levels {dir top}\] FOLDER"
    exit 2
}
set partitions 8
set faults {}

# Read one result, noting what is missing or short of activity
proc result {file} {
    global faults min_annotated
    if {[catch {open $file} channel]} {
        lappend faults "cannot read $file"
        return {}
    }
    set figures {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[catch {llength $line} words] || $words < 2} {
            lappend faults "$file: line not understood: $line"
            continue
        }
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    foreach key {cells_mw sequential_mw combinational_mw clock_mw cells_leakage_mw annotated_pct parasitics} {
        if {![dict exists $figures $key]} {
            lappend faults "$file has no $key"
            return {}
        }
        if {$key ne "parasitics" && ![string is double -strict [dict get $figures $key]]} {
            lappend faults "$file: $key is not a number"
            return {}
        }
    }
    if {[dict get $figures annotated_pct] < $min_annotated} {
        lappend faults "$file: only [dict get $figures annotated_pct]% of the pins have activity"
    }
    return $figures
}

# Add up the figures of several results
proc total {results} {
    set sum {}
    foreach key {cells_mw sequential_mw combinational_mw clock_mw cells_leakage_mw} {
        set value 0.0
        foreach figures $results {
            set value [expr {$value + [dict get $figures $key]}]
        }
        dict set sum $key $value
    }
    set annotated [lmap figures $results { dict get $figures annotated_pct }]
    dict set sum annotated_pct [tcl::mathfunc::min {*}$annotated]
    set wires [lsort -unique [lmap figures $results { expr {[dict get $figures parasitics] eq "none" ? "none" : "spef"} }]]
    dict set sum parasitics [join $wires +]
    return $sum
}

# Gather the rows: each level, and the whole chip from the top testbench
set rows {}
if {"dir" in $levels} {
    foreach run {workload idle} {
        set figures [result $folder/dir/${run}_lrc_dir.power]
        if {$figures ne ""} {
            dict set rows "lrc_dir, own testbench" $run [total [list $figures]]
        }
    }
}
if {"top" in $levels} {
    foreach run {workload idle} {
        set top [result $folder/top/${run}_lrc_top.power]
        set copies {}
        foreach file [lsort [glob -nocomplain $folder/top/${run}_u_dir_*.power]] {
            set figures [result $file]
            if {$figures ne ""} {
                lappend copies $figures
            }
        }
        if {[llength $copies] != $partitions} {
            lappend faults "$run: [llength $copies] partition copies read in the top testbench, not $partitions"
        }
        if {$top eq "" || [llength $copies] == 0} continue
        dict set rows "lrc_top cells" $run [total [list $top]]
        dict set rows "$partitions partitions in the top" $run [total $copies]
        dict set rows "chip" $run [total [concat [list $top] $copies]]
    }
}

# Print the table and the ratios
set lines {}
lappend lines "Standard-cell power from gate-level activity, typical corner, macros left out"
lappend lines [format "%-26s %-9s %10s %10s %10s %10s %10s %9s %s" level run "cells mW" "seq mW" "comb mW" \
    "clock mW" "leak mW" annotated parasitics]
dict for {row runs} $rows {
    dict for {run sum} $runs {
        lappend lines [format "%-26s %-9s %10.3f %10.3f %10.3f %10.3f %10.4f %8.2f%% %s" $row $run \
            [dict get $sum cells_mw] [dict get $sum sequential_mw] [dict get $sum combinational_mw] \
            [dict get $sum clock_mw] [dict get $sum cells_leakage_mw] [dict get $sum annotated_pct] \
            [dict get $sum parasitics]]
    }
}
lappend lines ""
dict for {row runs} $rows {
    if {![dict exists $runs workload] || ![dict exists $runs idle]} {
        lappend faults "$row: a run is missing"
        continue
    }
    set full [dict get $runs workload cells_mw]
    set idle [dict get $runs idle cells_mw]
    if {$full <= 0} {
        lappend faults "$row: no full-load power"
        continue
    }
    # Idle at or above full load means the activity of the runs is swapped.
    if {$idle >= $full} {
        lappend faults [format "%s: idle %.3f mW is not below full load %.3f mW, so the runs look swapped" $row $idle $full]
    }
    set ratio [expr {100.0 * $idle / $full}]

    # The bound holds for the chip and for a partition alone. The top's own
    # cells are reported only: the target is the chip's, and the top's share
    # of full load is small.
    if {$row eq "lrc_top cells"} {
        lappend lines [format "%-26s idle/full %.3f / %.3f mW = %.2f%% (reported, not bounded)" $row $idle $full $ratio]
        continue
    }
    set verdict [expr {$ratio <= $bound ? "ok" : "FAIL"}]
    lappend lines [format "%-26s idle/full %.3f / %.3f mW = %.2f%% (bound %s%%) %s" $row $idle $full $ratio $bound $verdict]
    if {$ratio > $bound} {
        lappend faults [format "%s: idle is %.2f%% of full load, above %s%%" $row $ratio $bound]
    }
    if {[string match *none* [dict get $runs workload parasitics]]} {
        lappend lines [format "%-26s note: without parasitics, wire loads left out" $row]
    }
}
if {![dict size $rows]} {
    lappend faults "no results in $folder"
}
foreach fault $faults {
    lappend lines "power ratio: $fault"
}
lappend lines [expr {[llength $faults] ? "power ratio: FAIL" : "power ratio: PASS"}]
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
