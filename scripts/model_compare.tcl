# Partition timing model against the routed partition
#   CORNER=SS NETLIST=... SPEF=... MODEL=... WORK=... sta -no_init -exit scripts/model_compare.tcl
# Ports are timed from the clock pin in both sessions, not from the mean
# flop arrival that sign-off uses, because the model has no flops.

set corner $::env(CORNER)
set work $::env(WORK)
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "routed"}]
set figures $work/routed_$corner.txt
file mkdir $work
source build/kit/kit.tcl

# Read the views constraints with a plain clock reference
proc at_mean_arrival {clock} {
    return [list -clock $clock]
}
proc read_constraints {} {
    set fp [open constraints/lrc_dir.func.sdc]
    set lines {}
    foreach line [split [read $fp] "\n"] {
        if {![regexp {^\s*(source|set_driving_cell)\M} $line]} {
            lappend lines $line
        }
    }
    close $fp
    eval [join $lines "\n"]
}

# Time the worst path through a port
proc port_slack {port kind} {
    set direction [get_property [get_ports $port] direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option [get_ports $port] -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
proc timed_ports {} {
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni {core_clk scan_en}} {
            lappend ports $name
        }
    }
    return [lsort -dictionary $ports]
}

if {$part eq "routed"} {
    foreach lib [concat $kit(${corner}_libs) $kit(macro_libs)] {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design lrc_dir
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    puts "model_compare: routed partition at $corner read"

    set fp [open $figures w]
    foreach port [timed_ports] {
        puts $fp [list $port [port_slack $port max] [port_slack $port min]]
    }
    close $fp
    puts "model_compare: routed slacks of [llength [timed_ports]] ports in $figures"
    exit
}

# Wrap the model in a top with the partition's own ports
set netlist [open $::env(NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations [list $direction $range $name]
    } elseif {[llength $declarations] && ![regexp {^\s*(input|output|inout)\s} $line]} {
        break
    }
}
close $netlist
set wrapper [open $work/model_top_$corner.v w]
puts $wrapper "module model_top ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $wrapper "  $direction $range$name;"
}
set connections {}
foreach declaration $declarations {
    set name [lindex $declaration 2]
    lappend connections ".$name\($name\)"
}
puts $wrapper "  lrc_dir model ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Read the memories' views too, so that their derates in the constraints
# find a cell
read_liberty $::env(MODEL)
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
read_verilog $work/model_top_$corner.v
link_design model_top
read_constraints

# Propagate the clock as the top does after its tree
# With an ideal clock the timer takes the model's clock tree delay off
# every check, since it assumes ideal clocks reach the flops at no delay.
set_propagated_clock [all_clocks]
puts "model_compare: model $::env(MODEL) read"

# Compare each port's slacks
set fp [open $figures]
set routed [split [string trim [read $fp]] "\n"]
close $fp
set table [open $work/model_compare_$corner.txt w]
puts $table [format "%-26s %10s %10s %8s %10s %10s %8s" port setup_lib setup_rtd diff hold_lib hold_rtd diff]
set worst_setup {0 ""}
set worst_hold {0 ""}
set missing 0
foreach entry $routed {
    lassign $entry port routed_setup routed_hold
    set model_setup [port_slack $port max]
    set model_hold [port_slack $port min]
    set line [format "%-26s" $port]
    foreach model [list $model_setup $model_hold] actual [list $routed_setup $routed_hold] kind {setup hold} {
        if {$model eq "" || $actual eq ""} {
            if {$model ne "" || $actual ne ""} {
                incr missing
            }
            append line [format " %10s %10s %8s" [expr {$model eq "" ? "-" : $model}] [expr {$actual eq "" ? "-" : $actual}] -]
            continue
        }
        set difference [expr {$model - $actual}]
        append line [format " %10.1f %10.1f %+8.1f" $model $actual $difference]
        upvar 0 worst_$kind worst
        if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference $port]
        }
    }
    puts $table $line
}
puts $table [format "worst setup difference %+.1f ps at %s" {*}$worst_setup]
puts $table [format "worst hold difference %+.1f ps at %s" {*}$worst_hold]
puts $table "ports timed in one view only: $missing"
close $table
puts [format "model_compare: %s worst setup difference %+.1f ps at %s, hold %+.1f ps at %s, %d ports in one view only" \
    $corner {*}$worst_setup {*}$worst_hold $missing]
puts "model_compare: table in $work/model_compare_$corner.txt"
