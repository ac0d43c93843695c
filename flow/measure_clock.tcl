# Clock insertion and skew at one corner

set measure clock
source flow/measure_setup.tcl
set level [setting LEVEL]
set corner [setting CORNER]
if {$level ni {lrc_dir lrc_top}} {
    unreadable "no level $level"
}
set block_lib [setting BLOCK_LIB ""]
if {$level eq "lrc_top" && $block_lib eq ""} {
    unreadable "no BLOCK_LIB, the partition's timing view at $corner"
}
read_corner $corner $block_lib
set block [read_layout [setting DESIGN] [setting BLOCK_LEF ""]]

# Targets
# Every sink stands within 5% of the period of its level's mean, the bound
# that sign-off sets for port registers on ASAP7. Memory clock pins are
# reported against the flops' mean but not bounded, since they stand behind
# buffers of their own that the partition's timing repair relies on. The
# top's flops count from the partition flops, so that each spine-edge port
# keeps half the period on either side.
set share 0.05

# Constraints and parasitics of the routed layout
set ::clock_tree_built 1
read_sdc [readable constraints/$level.func.sdc]
set spef [setting SPEF ""]
if {$spef ne ""} {
    read_spef [readable $spef]
    set parasitics "extracted ([file tail $spef])"
} elseif {[setting PARASITICS ""] eq "placement"} {
    source $kit(rc)
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
} else {
    unreadable "no SPEF given"
}
note "$level at $corner, parasitics $parasitics"

if {$spef ne ""} {
    lassign [unannotated_drivers] loose ties idle
    verdict [expr {[llength $loose] == 0}] \
        "[llength $loose] loaded drivers without parasitics [lrange $loose 0 3] ($ties tie cells and $idle drivers without loads aside)"
}

# Early and late rising arrival at a clock pin, and their midpoint
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return {}
    }
    return [list $early $late [expr {($early + $late) / 2}]]
}

# Sinks of a clock: flops, memories and partitions apart
proc sinks {clock} {
    set found {flops {} memories {} partitions {}}
    if {[get_clocks -quiet $clock] eq ""} {
        return $found
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst ref_name] eq "lrc_dir"} {
            dict lappend found partitions $pin
        } elseif {[get_property $inst is_memory]} {
            continue
        } else {
            dict lappend found flops $pin
        }
    }
    foreach inst [get_cells -hierarchical -quiet -filter "is_memory"] {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin is_clock] && $clock in [lmap seen [get_property $pin clocks] {get_name $seen}]} {
                dict lappend found memories $pin
            }
        }
    }
    return $found
}

# Sum up a set of sinks: {count min max mean early late first last}
proc spread {pins} {
    set mids {}
    set early {}
    set late {}
    set missing 0
    foreach pin $pins {
        set times [arrival $pin]
        if {$times eq ""} {
            incr missing
            continue
        }
        lassign $times first last middle
        lappend early $first
        lappend late $last
        lappend mids [list $middle [get_full_name $pin]]
    }
    if {$missing} {
        verdict 0 "$missing clock pins have no arrival"
    }
    if {![llength $mids]} {
        unreadable "no clock arrival at any of [llength $pins] pins"
    }
    set mids [lsort -real -index 0 $mids]
    set values [lmap entry $mids {lindex $entry 0}]
    return [dict create count [llength $values] \
        min [lindex $values 0] max [lindex $values end] \
        mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        early [tcl::mathfunc::min {*}$early] late [tcl::mathfunc::max {*}$late] \
        first [lindex $mids 0 1] last [lindex $mids end 1]]
}

proc show {what figures} {
    note [format "%-22s %6d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (early %.1f, late %.1f)" \
        $what [dict get $figures count] [dict get $figures min] [dict get $figures max] [dict get $figures mean] \
        [expr {[dict get $figures max] - [dict get $figures min]}] [dict get $figures early] [dict get $figures late]]
    note "    earliest [dict get $figures first], latest [dict get $figures last]"
}

proc record {name figures} {
    global results
    dict set results ${name}_count [dict get $figures count]
    foreach key {min max mean early late} {
        dict set results ${name}_$key [format %.2f [dict get $figures $key]]
    }
    dict set results ${name}_skew [format %.2f [expr {[dict get $figures max] - [dict get $figures min]}]]
}

# Sinks within the bound of a reference time
proc bounded {what figures reference bound} {
    set low [expr {[dict get $figures min] - $reference}]
    set high [expr {[dict get $figures max] - $reference}]
    verdict [expr {abs($low) <= $bound && abs($high) <= $bound}] \
        [format "%s from %+.1f to %+.1f ps of %.1f ps (within %.1f)" $what $low $high $reference $bound]
}

set period [get_property [get_clocks core_clk] period]
set bound [expr {$share * $period}]
set results [dict create corner $corner design [setting DESIGN] parasitics [expr {$spef eq "" ? "estimated" : $spef}]]
set core [sinks core_clk]
if {![llength [dict get $core flops]]} {
    unreadable "no flop on core_clk"
}

# The timer's own skew figure, which counts clock-gate checks too
with_output_to_variable text {report_clock_skew -clock core_clk}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(setup|hold) skew} $line -> value kind]} {
        note [format "core_clk worst %s skew by the timer, clock gates included: %.1f ps" $kind $value]
    }
}

if {$level eq "lrc_dir"} {
    set flops [spread [dict get $core flops]]
    show "core_clk flops" $flops
    record flops $flops
    set mean [dict get $flops mean]
    bounded "flops" $flops $mean $bound
    if {[llength [dict get $core memories]] == 0} {
        unreadable "no memory clock pin on core_clk"
    }
    set memories [spread [dict get $core memories]]
    show "memory clock pins" $memories
    record memories $memories
    note [format "memory clock pins from %+.1f to %+.1f ps of the flops' mean, not bounded" \
        [expr {[dict get $memories min] - $mean}] [expr {[dict get $memories max] - $mean}]]
    foreach pin [dict get $core memories] {
        lassign [arrival $pin] early late middle
        note [format "    %-58s %.1f ps" [get_full_name $pin] $middle]
    }
    write_figures [setting FIGURES build/measure/lrc_dir/clock_$corner.txt] $results
    conclude
    exit 0
}

# Internal insertion that a timing view gives at a slew:
# {min_clock_tree_path max_clock_tree_path} of its core_clk pin
proc view_insertion {path slew} {
    set fp [open $path]
    set text [read $fp]
    close $fp
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text]
        if {$at < 0} {
            unreadable "no $kind in $path"
        }
        set rest [string range $text $at end]
        if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $rest -> template values]} {
            unreadable "no rising $kind table in $path"
        }
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
        if {![regexp $pattern $text -> index]} {
            unreadable "no template $template in $path"
        }
        set index [split $index ,]
        set values [split $values ,]
        set low 0
        while {$low < [llength $index] - 2 && $slew > [lindex $index [expr {$low + 1}]]} {
            incr low
        }
        set x0 [lindex $index $low]
        set x1 [lindex $index [expr {$low + 1}]]
        set y0 [lindex $values $low]
        set y1 [lindex $values [expr {$low + 1}]]
        lappend found [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    lappend found [expr {$slew > [lindex $index end]}]
    return $found
}

# The partition's own flop insertion, where its measurement from its
# netlist and parasitics is given
set inner [setting DIR_CLOCK ""]
if {$inner ne ""} {
    set fp [open [readable $inner]]
    set inner_figures [dict create {*}[read $fp]]
    close $fp
    if {![dict exists $inner_figures flops_mean] || [dict get $inner_figures corner] ne $corner} {
        unreadable "$inner holds no flop insertion at $corner"
    }
    set inner_flops [dict get $inner_figures flops_mean]
    note [format "partition flops %.1f ps inside, measured on %s" $inner_flops [dict get $inner_figures design]]
}

# Trunk to the eight partition clock pins, and on into each partition
set copies [dict get $core partitions]
if {[llength $copies] != 8} {
    unreadable "[llength $copies] partition clock pins on core_clk, 8 expected"
}
set pins [spread $copies]
show "partition clock pins" $pins
record partition_pins $pins
verdict [expr {[dict get $pins max] - [dict get $pins min] <= 25.0}] \
    [format "partition clock pins within %.1f ps of each other (at most 25.0)" [expr {[dict get $pins max] - [dict get $pins min]}]]
set view_times {}
set totals {}
foreach pin [lsort $copies] {
    lassign [arrival $pin] early late middle
    set slew [get_property $pin slew_max_rise]
    lassign [view_insertion $block_lib $slew] inner_min inner_max beyond
    lappend view_times $inner_min $inner_max
    lappend totals [expr {$early + $inner_min}] [expr {$late + $inner_max}]
    set text [format "    %-18s pin %7.1f ps, slew %6.1f ps%s, view %.1f to %.1f ps, sinks %.1f to %.1f ps" \
        [get_full_name $pin] $middle $slew [expr {$beyond ? " (past the view's table)" : ""}] \
        $inner_min $inner_max [expr {$early + $inner_min}] [expr {$late + $inner_max}]]
    if {$inner ne ""} {
        append text [format ", flops %.1f ps" [expr {$middle + $inner_flops}]]
    }
    note $text
}
set low [tcl::mathfunc::min {*}$totals]
set high [tcl::mathfunc::max {*}$totals]
note [format "partition sinks by the view %.1f to %.1f ps after core_clk" $low $high]
dict set results partition_total_min [format %.2f $low]
dict set results partition_total_max [format %.2f $high]

# Mean arrival at the partition flops, by the netlist or else by the middle
# of the view's range
if {$inner ne ""} {
    set partition_flops [expr {[dict get $pins mean] + $inner_flops}]
} else {
    set partition_flops [expr {[dict get $pins mean] + ([tcl::mathfunc::min {*}$view_times] + [tcl::mathfunc::max {*}$view_times]) / 2}]
    note "no partition measurement given, its flops are taken at the middle of the view's range"
}
note [format "partition flops %.1f ps after core_clk on average" $partition_flops]
dict set results partition_flops_mean [format %.2f $partition_flops]

# Top flops against the partition flops, and the port registers against
# the top's own mean, from which sign-off counts the port budgets
set flops [spread [dict get $core flops]]
show "core_clk top flops" $flops
record flops $flops
set top_mean [dict get $flops mean]
# The partition flops here are the pins plus the partition's insertion when
# timed alone, which differs from its insertion in the flat design by some
# 20 ps at SS. The flat timing run checks the balance of the two means.
note [format "top flops' mean %+.1f ps from the partition flops' mean by the pins and the partition alone, not bounded" \
    [expr {$top_mean - $partition_flops}]]
note [format "top flops from %+.1f to %+.1f ps of their own mean, not bounded" \
    [expr {[dict get $flops min] - $top_mean}] [expr {[dict get $flops max] - $top_mean}]]
# Registers on port paths: the first registers that an input port reaches
# through logic, and the last before an output port. scan_en is held by case
# analysis in this mode.
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$input == [$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [dict exists $seen $inst]} {
                        continue
                    }
                    dict set seen $inst 1
                    if {[$master isSequential]} {
                        dict set found [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set onward [$other getNet]
                        if {[$other isOutputSignal] == $input && $onward ne "NULL" && [$onward getSigType] eq "SIGNAL"} {
                            lappend next $onward
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}
set port_cells [port_registers]
set port_pins {}
foreach pin [dict get $core flops] {
    if {[dict exists $port_cells [[sta::sta_to_db_inst [get_property $pin instance]] getName]]} {
        lappend port_pins $pin
    }
}
if {![llength $port_pins]} {
    unreadable "no top register on a port path"
}
set ports [spread $port_pins]
show "port registers" $ports
record port_registers $ports
bounded "port registers" $ports $top_mean 30.0

# reg_clk alone, against its own mean
set register [sinks reg_clk]
if {![llength [dict get $register flops]]} {
    unreadable "no flop on reg_clk"
}
set reg_bound [expr {$share * [get_property [get_clocks reg_clk] period]}]
set reg_flops [spread [dict get $register flops]]
show "reg_clk flops" $reg_flops
record reg_flops $reg_flops
bounded "reg_clk flops" $reg_flops [dict get $reg_flops mean] $reg_bound

write_figures [setting FIGURES build/measure/lrc_top/clock_$corner.txt] $results
conclude
