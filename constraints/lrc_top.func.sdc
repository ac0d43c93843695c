# lrc_top functional mode

source /opt/signoff/sdc.tcl

# core clock, 800 MHz
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register port clock, 100 MHz, asynchronous to the core clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift is off in this mode, and scan_en is the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PCS beats, north and south edges
set core [at_mean_arrival core_clk]
set pcs [get_ports {pcs_a*_* pcs_b*_*}]
set_input_delay {*}$core -max 500 $pcs
set_input_delay {*}$core -min 0 $pcs

# capture readout, AXI4-Stream
set_input_delay {*}$core -max 625 [get_ports axis_tready]
set_input_delay {*}$core -min 0 [get_ports axis_tready]
set axis_out [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser[*]}]
set_output_delay {*}$core -max 625 $axis_out
set_output_delay {*}$core -min 0 $axis_out

# triggers
set_input_delay {*}$core -max 560 [get_ports {trig_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {trig_in[*]}]
set_output_delay {*}$core -max 560 [get_ports {trig_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {trig_out[*]}]

# scan chains at speed
# Chain 7 holds the reg_clk flops alone, so its ports are timed on reg_clk
# with the register port.
set scan_in [get_ports {scan_a*_in[*] scan_b*_in[*] scan_top_in[0] scan_top_in[1] scan_top_in[2] scan_top_in[3] scan_top_in[4] scan_top_in[5] scan_top_in[6]}]
set scan_out [get_ports {scan_a*_out[*] scan_b*_out[*] scan_top_out[0] scan_top_out[1] scan_top_out[2] scan_top_out[3] scan_top_out[4] scan_top_out[5] scan_top_out[6]}]
set_input_delay {*}$core -max 625 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 625 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# register port, 4 ns each way on reg_clk
set reg [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_top_in[7]}]
set reg_out [get_ports {reg_ack reg_rdata[*] scan_top_out[7]}]
set_input_delay {*}$reg -max 4000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 4000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# resets
# Both resets assert asynchronously and reach only the reset synchronizers,
# so their paths are bounded by one core period and have no hold check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$reg 0 [get_ports reg_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# register port crossings
# Every path between reg_clk and core_clk ends at a two-flop synchronizer or
# at a word that the four-phase handshake holds still until the synchronized
# request or acknowledge is seen, at least two destination cycles later.
# One core period bounds the skew between the bits of such a word.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The two clocks have no fixed phase, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
