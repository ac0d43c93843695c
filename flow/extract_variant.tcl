# The top's final layout extracted with other extraction settings
# A trial for the comparison of the flow's parasitics with sign-off's
# (runs/top_clock.rst), with no target of its own: the flow's extraction
# rules, the settings in RCX_OPTIONS (for example "-context_depth 1"), and
# the total capacitance of the written SPEF.

set measure extract
source flow/measure_setup.tcl
set block [read_layout [setting DESIGN] [setting BLOCK_LEF ""]]
set options [setting RCX_OPTIONS ""]
set out [setting SPEF_OUT]
extract_parasitics -ext_model_file [readable $kit(rcx)] {*}$options
file mkdir [file dirname $out]
write_spef $out
set total 0.0
set nets 0
set fp [open $out]
while {[gets $fp line] >= 0} {
    if {[regexp {^\*D_NET\s+\S+\s+([0-9.eE+-]+)} $line all cap]} {
        set total [expr {$total + $cap}]
        incr nets
    }
}
close $fp
if {!$nets} {
    unreadable "no net in $out"
}
note [format "%d nets, %.3f pF in all, settings: %s" $nets $total $options]
conclude
