# Port slack of the top's functional mode at one corner, in the router's timer
# A report for the comparison of the flow's port timing with sign-off's
# (runs/top_clock.rst), with no target of its own. One corner is loaded, as
# sign-off loads one. The constraints and parasitics are given, so that the
# flow's own files can be swapped one at a time for sign-off's: SDC_UNITS=ns
# reads a constraints file written in ns (sign-off's effective SDC at the
# corner), whose loads stay in fF. SPEF_FIRST=1 reads the parasitics before
# the constraints, so that the budgets' reference register is picked on the
# extracted arrivals. Writes, for each port group and way, the worst setup
# and hold slack in ps.

set measure ports
source flow/measure_setup.tcl
set corner [setting CORNER]
read_corner $corner [readable [setting BLOCK_LIB]]
set block [read_layout [setting DESIGN] [setting BLOCK_LEF ""]]
set sdc [readable [setting SDC]]
set units [setting SDC_UNITS ps]
set out [setting FIGURES]

set spef [readable [setting SPEF]]
set spef_first [setting SPEF_FIRST 0]
if {$spef_first} {
    read_spef $spef
}
set ::clock_tree_built 1
switch -- $units {
    ps {
        read_sdc $sdc
    }
    ns {
        set_cmd_units -time ns
        read_sdc $sdc
        set_cmd_units -time ps
    }
    default {
        unreadable "SDC_UNITS $units is neither ps nor ns"
    }
}
if {[llength [all_clocks]] == 0} {
    unreadable "no clock in $sdc"
}
if {!$spef_first} {
    read_spef $spef
}
lassign [unannotated_drivers] loaded
if {[llength $loaded]} {
    unreadable "[llength $loaded] loaded drivers without parasitics, such as [lrange $loaded 0 2]"
}

set groups {
    pcs        {from {pcs_*}}
    scan_dir   {from {scan_a*_in* scan_b*_in*} to {scan_a*_out* scan_b*_out*}}
    scan_top   {from {scan_top_in*} to {scan_top_out*}}
    axis       {from {axis_tready} to {axis_t*}}
    trig       {from {trig_in*} to {trig_out*}}
    reg        {from {reg_req reg_write reg_addr* reg_wdata*} to {reg_ack reg_rdata*}}
}
set lines {}
foreach {group ways} $groups {
    foreach {way patterns} $ways {
        set ports [get_ports $patterns]
        if {$ports eq ""} {
            unreadable "no port of $group matches $patterns"
        }
        set line [list $group $way]
        foreach delay {max min} {
            with_output_to_variable text {report_checks -path_delay $delay -$way $ports \
                -format end -group_path_count 1 -digits 1}
            set slacks [lmap {all value} [regexp -all -inline -line {\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)$} $text] {set value}]
            if {![llength $slacks]} {
                unreadable "no $delay path $way $group"
            }
            lappend line [tcl::mathfunc::min {*}$slacks]
        }
        lappend lines [join $line " "]
        note [format "%-10s %-4s setup %8.1f hold %8.1f" {*}$line]
    }
}
file mkdir [file dirname $out]
set fp [open $out w]
puts $fp [join $lines "\n"]
close $fp
conclude
