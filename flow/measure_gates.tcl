# Clock arrival at the top's clock gates and at the sinks behind each gate
# A report for the leaf trim of design review R13, with no target of its
# own: for each clock gate of core_clk, its clock pin's late arrival, the
# sinks below it through clock buffers (flops, and gates nested below it),
# their mean, spread and the depth of buffers below the gate. The summary
# gives the spread of the gates' clock pins and of the sink means.

set measure gates
source flow/measure_setup.tcl
set corner [setting CORNER]
read_corner $corner [readable [setting BLOCK_LIB]]
set block [read_layout [setting DESIGN] [setting BLOCK_LEF ""]]
set ::clock_tree_built 1
read_sdc [readable constraints/lrc_top.func.sdc]
read_spef [readable [setting SPEF]]
set out [setting FIGURES]

# Sinks below a clock net through buffers: {pin depth ...}
proc below {net depth} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_property $pin instance]
        if {[string match BUF* [get_property $inst ref_name]]} {
            set output [get_pins -of_objects $inst -filter "direction == output"]
            lappend found {*}[below [get_nets -of_objects $output] [expr {$depth + 1}]]
        } else {
            lappend found $pin $depth
        }
    }
    return $found
}

proc late {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return {}
    }
    return $value
}

set lines {}
set gates 0
set flops 0
set clock_pins {}
set means {}
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
    set clk [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    if {"core_clk" ni [lmap seen [get_property $clk clocks] {get_name $seen}]} {
        continue
    }
    set at [late $clk]
    if {$at eq ""} {
        unreadable "no clock arrival at [get_full_name $clk]"
    }
    set gclk [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
    set values {}
    set deepest 0
    foreach {pin depth} [below [get_nets -of_objects $gclk] 0] {
        set value [late $pin]
        if {$value eq ""} {
            unreadable "no clock arrival at [get_full_name $pin]"
        }
        lappend values $value
        set deepest [expr {max($deepest, $depth)}]
    }
    if {![llength $values]} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%7.1f %5d %7.1f %7.1f %7.1f %2d %s" $at [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $deepest [get_full_name $inst]]
    lappend clock_pins $at
    lappend means $mean
    incr gates
    incr flops [llength $values]
}
if {$gates == 0} {
    unreadable "no clock gate of core_clk found"
}
set fp [open $out w]
puts $fp "# corner $corner, [setting DESIGN]: late arrivals in ps"
puts $fp "# gate_clk sinks sink_mean sink_min sink_max depth gate"
puts $fp [join [lsort -real -index 2 $lines] "\n"]
close $fp
note [format "%d gates of core_clk with %d sinks below them" $gates $flops]
note [format "gate clock pins %.1f to %.1f ps; sink means behind the gates %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$clock_pins] [tcl::mathfunc::max {*}$clock_pins] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
note "each gate in $out"
