# Repeater pitch at SS
#   sta -no_init -exit scripts/repeater_pitch.tcl

set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/repeater_pitch"}]
set slew_limit 250.0
set layers {M2 M3 M4 M5 M6 M7}
set cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set cap_scales {1.0 1.1}
set calculators {dmp_ceff_elmore arnoldi prima}
set lengths {}
for {set length 40} {$length <= 500} {incr length 4} {
    lappend lengths $length
}
set stages 6
set segment_um 4.0
file mkdir $work
source build/kit/kit.tcl

# Read the kit's layer and via values
# The file is written for the router's set_layer_rc. Here its lines only
# fill a table.
proc set_layer_rc {args} {
    global rc
    array set option $args
    if {[info exists option(-layer)]} {
        set rc($option(-layer),r) $option(-resistance)
        set rc($option(-layer),c) $option(-capacitance)
    } else {
        set rc($option(-via),via) $option(-resistance)
    }
}
proc set_wire_rc {args} {}
set rc_file [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : $kit(rc)}]
source $rc_file
foreach layer $layers {
    if {![info exists rc($layer,r)]} {
        error "repeater_pitch: no resistance for $layer in $rc_file"
    }
    puts [format "repeater_pitch: %s %.2f ohm/um %.4f fF/um" $layer [expr {$rc($layer,r) * 1000}] $rc($layer,c)]
}

# Sum the via stack from a pin on M1 to a layer
proc via_stack {layer} {
    global rc
    set total 0.0
    for {set level 1} {$level < [string range $layer 1 end]} {incr level} {
        set total [expr {$total + $rc(V$level,via)}]
    }
    return $total
}

# Write the chains and their wires as RC ladders
set chains {}
set ports {}
set body {}
set spef [open $work/chains.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chains\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach scale $cap_scales {
    foreach layer $layers {
        set via [via_stack $layer]
        foreach cell $cells {
            foreach length $lengths {
                set chain "c[string map {. _} $scale]_${layer}_[regsub {_ASAP7.*} $cell {}]_$length"
                lappend chains [list $chain $scale $layer $cell $length]
                lappend ports "${chain}_in" "${chain}_out"
                append body "  input ${chain}_in;\n  output ${chain}_out;\n"
                for {set stage 0} {$stage < $stages} {incr stage} {
                    set input [expr {$stage ? "${chain}_w$stage" : "${chain}_in"}]
                    set output [expr {$stage < $stages - 1 ? "${chain}_w[expr {$stage + 1}]" : "${chain}_out"}]
                    append body "  $cell ${chain}_s$stage (.A($input), .Y($output));\n"
                }

                set count [expr {max(1, int(ceil($length / $segment_um)))}]
                set r_segment [expr {$rc($layer,r) * $length / $count}]
                set c_segment [expr {$rc($layer,c) * $scale * $length / $count}]
                for {set stage 1} {$stage < $stages} {incr stage} {
                    set net "${chain}_w$stage"
                    set driver "${chain}_s[expr {$stage - 1}]"
                    set load "${chain}_s$stage"
                    puts $spef "*D_NET $net [format %.5f [expr {$c_segment * $count}]]"
                    puts $spef "*CONN\n*I $driver:Y O\n*I $load:A I\n*CAP"
                    for {set node 1} {$node <= $count + 1} {incr node} {
                        set share [expr {($node == 1 || $node == $count + 1) ? 0.5 : 1.0}]
                        puts $spef "$node $net:$node [format %.6f [expr {$c_segment * $share}]]"
                    }
                    puts $spef "*RES\n1 $driver:Y $net:1 [format %.6f $via]"
                    for {set node 1} {$node <= $count} {incr node} {
                        puts $spef "[expr {$node + 1}] $net:$node $net:[expr {$node + 1}] [format %.6f $r_segment]"
                    }
                    puts $spef "[expr {$count + 2}] $net:[expr {$count + 1}] $load:A [format %.6f $via]\n*END\n"
                }
            }
        }
    }
}
close $spef
set verilog [open $work/chains.v w]
puts $verilog "module chains ([join $ports {, }]);\n$body\nendmodule"
close $verilog
puts "repeater_pitch: [llength $chains] chains of $stages stages, wires in $segment_um um segments"

# Time the chains at SS
foreach lib $kit(SS_libs) {
    if {[string match *INVBUF_RVT* $lib]} {
        read_liberty $lib
    }
}
read_verilog $work/chains.v
link_design chains
create_clock -name virtual -period 1250
set_input_delay 0 -clock virtual [all_inputs]
set_input_transition 80 [all_inputs]
set_load 1.0 [all_outputs]
read_spef $work/chains.spef

# Take the slew at the last stage's input, where the chain has settled
proc far_slew {chain stage} {
    set pin [get_pins ${chain}_s$stage/A]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc stage_delay {chain stage} {
    return [expr {[get_property [get_pins ${chain}_s$stage/A] arrival_max_rise]
        - [get_property [get_pins ${chain}_s[expr {$stage - 1}]/A] arrival_max_rise]}]
}

# Interpolate the longest wire under the limit for each calculator
set longest [dict create]
foreach calculator $calculators {
    set_delay_calculator $calculator
    set points [dict create]
    foreach entry $chains {
        lassign $entry chain scale layer cell length
        set last [far_slew $chain [expr {$stages - 1}]]
        set before [far_slew $chain [expr {$stages - 2}]]
        if {abs($last - $before) > 2.0} {
            error "repeater_pitch: $chain has not settled with $calculator ($before, $last ps)"
        }
        dict lappend points "$scale $layer $cell" [list $length $last [stage_delay $chain [expr {$stages - 1}]]]
    }
    dict for {key series} $points {
        set found 0
        for {set i 1} {$i < [llength $series]} {incr i} {
            lassign [lindex $series $i-1] l0 s0 d0
            lassign [lindex $series $i] l1 s1 d1
            if {$s0 < $slew_limit && $s1 >= $slew_limit} {
                set fraction [expr {($slew_limit - $s0) / ($s1 - $s0)}]
                dict set longest "$key $calculator" [list [expr {$l0 + $fraction * ($l1 - $l0)}] \
                    [expr {$d0 + $fraction * ($d1 - $d0)}]]
                set found 1
                break
            }
        }
        if {!$found} {
            error "repeater_pitch: $key does not cross $slew_limit ps with $calculator"
        }
    }
    puts "repeater_pitch: timed with $calculator"
}

# Write the table, with the shortest length over the calculators
set text [open $work/repeater_pitch.txt w]
set line [format "%-6s %-18s" layer cell]
foreach scale $cap_scales {
    foreach calculator $calculators {
        append line [format " %16s" "${calculator}@C*$scale"]
    }
    append line [format " %10s" "min@C*$scale"]
}
append line [format " %10s" "delay_ps"]
puts $text $line
puts "repeater_pitch: $line"
set rows {}
foreach layer $layers {
    foreach cell $cells {
        set line [format "%-6s %-18s" $layer [regsub {_ASAP7.*} $cell {}]]
        set row [list $layer [regsub {_ASAP7.*} $cell {}]]
        foreach scale $cap_scales {
            set shortest {}
            foreach calculator $calculators {
                lassign [dict get $longest "$scale $layer $cell $calculator"] length delay
                append line [format " %16.0f" $length]
                lappend shortest $length
                if {$scale == 1.0 && $calculator eq "dmp_ceff_elmore"} {
                    set nominal_delay $delay
                }
            }
            set shortest [tcl::mathfunc::min {*}$shortest]
            append line [format " %10.0f" $shortest]
            lappend row [format %.0f $shortest]
        }
        append line [format " %10.1f" $nominal_delay]
        lappend row [format %.0f $nominal_delay]
        puts $text $line
        puts "repeater_pitch: $line"
        lappend rows $row
    }
}
close $text

# Write the same figures as a table for the plan
set rst [open $work/repeater_pitch.rst w]
puts $rst ".. list-table::\n   :header-rows: 1\n"
puts $rst "   * - Layer\n     - Repeater\n     - Longest wire (um)\n     - With 10% more capacitance (um)\n     - Stage delay (ps)"
foreach row $rows {
    lassign $row layer cell nominal scaled delay
    puts $rst "   * - $layer\n     - ``$cell``\n     - $nominal\n     - $scaled\n     - $delay"
}
close $rst
puts "repeater_pitch: tables in $work/repeater_pitch.txt and $work/repeater_pitch.rst"
