# Slack and cell counts of the top's stages

proc report_slack {stage} {
    foreach corner {SS FF} {
        puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# Count the cells by what put them in: synthesis (logic), the clock trees,
# hold repair, repeaters of slew, load and setup repair, and port buffers
proc report_cells {stage} {
    set counts {logic 0 clock 0 hold 0 repeaters 0 ports 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[regexp {^port_buffer} $name]} {
            dict incr counts ports
        } elseif {[regexp {^(trunk_|column_|partition_[ab]\d|balance_|clkbuf_|clkload|cts_)} $name]} {
            dict incr counts clock
        } elseif {[regexp {^hold} $name]} {
            dict incr counts hold
        } elseif {[regexp {^(BUF|INV)} [$master getName]] && ![regexp {\.} $name]} {
            dict incr counts repeaters
        } else {
            dict incr counts logic
        }
    }
    puts [format "%s: cells %d: logic %d, clock %d, hold %d, repeaters %d, port buffers %d" $stage \
        [tcl::mathop::+ {*}[dict values $counts]] {*}[dict values $counts]]
    return $counts
}

# Stop on a signal port that meets anything but a buffer first: every load
# of an input port's net, and the driver of an output port's net
proc check_port_buffers {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set cells {}
        set tied 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match TIE* [$master getName]]} {
                set tied 1
            }
            if {$input != [$iterm isOutputSignal]} {
                lappend cells [list [[$iterm getInst] getName] [$master getName]]
            }
        }
        if {$tied} {
            continue
        }
        if {![llength $cells]} {
            lappend bare "[$bterm getName] (nothing)"
        }
        foreach cell $cells {
            if {![string match BUF* [lindex $cell 1]]} {
                lappend bare "[$bterm getName] ([lindex $cell 0])"
            }
        }
    }
    if {[llength $bare]} {
        error "checks: [llength $bare] ports meet no buffer first, such as [lrange $bare 0 3]"
    }
    puts "checks: every signal port meets a buffer first"
}

# Worst setup and hold slack of each port group at SS and FF
proc port_table {file} {
    set groups {
        pcs        {from {pcs_*}}
        scan_dir   {from {scan_a*_in* scan_b*_in*} to {scan_a*_out* scan_b*_out*}}
        scan_top   {from {scan_top_in*} to {scan_top_out*}}
        axis       {from {axis_tready} to {axis_t*}}
        trig       {from {trig_in*} to {trig_out*}}
        reg        {from {reg_req reg_write reg_addr* reg_wdata*} to {reg_ack reg_rdata*}}
        core_rst_n {from {core_rst_n}}
    }
    set lines [list [format "%-10s %-4s %10s %10s %10s %10s" group way "SS setup" "SS hold" "FF setup" "FF hold"]]
    foreach {group ways} $groups {
        foreach {way patterns} $ways {
            set ports [get_ports $patterns]
            set line [format "%-10s %-4s" $group $way]
            foreach corner {SS FF} {
                foreach delay {max min} {
                    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -$way $ports \
                        -format end -group_path_count 1 -digits 1}
                    set slacks [lmap {all value} [regexp -all -inline -line {\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)$} $text] {set value}]
                    append line [format " %10s" [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "-"}]]
                }
            }
            lappend lines $line
        }
    }
    set fp [open $file w]
    puts $fp [join $lines "\n"]
    close $fp
    puts [join $lines "\n"]
}
