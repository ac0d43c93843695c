# The top's final layout extracted by OpenROAD's own extractor from its DEF
# A trial for the comparison of the flow's parasitics with sign-off's
# (runs/top_clock.rst), with no target of its own: the kit's extraction
# rules and no other setting; prints the total capacitance and resistance.

source build/kit/kit.tcl
foreach name {DEF BLOCK_LEF SPEF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract: FAIL no $name given"
        exit 1
    }
}
foreach path [concat $kit(tech_lef) $kit(cell_lefs) $kit(macro_lefs) $::env(BLOCK_LEF) $::env(DEF) $kit(rcx)] {
    if {![file readable $path]} {
        puts "extract: FAIL cannot read $path"
        exit 1
    }
}
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $::env(BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(DEF)
extract_parasitics -ext_model_file $kit(rcx)
file mkdir [file dirname $::env(SPEF_OUT)]
write_spef $::env(SPEF_OUT)
set cap 0.0
set res 0.0
set nets 0
set section ""
set fp [open $::env(SPEF_OUT)]
while {[gets $fp line] >= 0} {
    if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line all value]} {
        set cap [expr {$cap + $value}]
        incr nets
        set section ""
    } elseif {[regexp {^\*(RES|CAP|CONN|END)} $line all section]} {
    } elseif {$section eq "RES" && [llength $line] == 4} {
        set res [expr {$res + [lindex $line 3]}]
    }
}
close $fp
if {!$nets} {
    puts "extract: FAIL no net in $::env(SPEF_OUT)"
    exit 1
}
puts [format "extract: %d nets, %.3f pF and %.0f ohm in all" $nets $cap $res]
