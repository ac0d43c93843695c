# ECO stage's clock stops on a bad input
source flow/top_corners.tcl
source flow/top_balance.tcl

read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS)/lrc_top.flow.sdc
source $kit(rc)
foreach corner {SS FF} {
    read_spef -corner $corner $::env(RESULTS)/6_final.spef
}
set failed 0

# Expect a stop whose message holds the given text
proc expect_stop {what script text} {
    global failed
    if {![catch {uplevel 1 $script} message]} {
        puts "eco-trim-case: FAIL, $what passed"
        set failed 1
    } elseif {[string first $text $message] >= 0} {
        puts "eco-trim-case: ok, $what was refused: $message"
    } else {
        puts "eco-trim-case: FAIL, $what stopped for another reason: $message"
        set failed 1
    }
}

# Pass the final layout as it stands
if {[catch {
    check_partition_pins [partition_pin_arrivals]
    check_port_registers [port_register_table "eco-trim-case, final"]
} message]} {
    puts "eco-trim-case: FAIL, the final layout was refused: $message"
    exit 1
}
puts "eco-trim-case: ok, the final layout passes both stops"

# Delay one partition feed by two stages that the trim does not move
unset_dont_touch [get_cells partition_b3]
foreach index {0 1} {
    insert_buffer -buffer_cell $balance_cell -load_pins [get_pins partition_b3/A] \
        -buffer_name fault_feed_$index -net_name fault_feed_$index
}
expect_stop "a feed two stages late" {check_partition_pins [partition_pin_arrivals]} "partition pins spread"

# Delay one port register by three buffers ahead of its clock pin
lassign [port_register_offsets SS] top offsets
set pin [lindex [dict keys $offsets] 0]
foreach index {0 1 2} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name fault_port_$index -net_name fault_port_$index
}
expect_stop "a port register three buffers late" {check_port_registers [port_register_table "eco-trim-case, fault"]} \
    "port registers: [get_full_name $pin] stands"

exit $failed
