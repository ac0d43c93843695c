// Four-state check of the partition after reset

`timescale 1ns/1ps
`include "lrc_defs.vh"

module dir_xcheck_tb;

  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          pcs_valid = 1'b0;
  reg          pcs_start = 1'b0;
  reg  [159:0] pcs_data = 160'd0;
  reg          cfg_arm = 1'b0;
  reg          cfg_req = 1'b0;
  reg          cfg_write = 1'b0;
  reg  [7:0]   cfg_addr = 8'd0;
  reg  [31:0]  cfg_wdata = 32'd0;
  reg          cap_freeze = 1'b0;
  reg          cap_rd_req = 1'b0;
  reg  [7:0]   cap_rd_addr = 8'd0;
  reg          ack_in_valid = 1'b0;
  reg          ack_in_nak = 1'b0;
  reg  [2:0]   ack_in_lane = 3'd0;
  reg  [11:0]  ack_in_seq = 12'd0;
  reg  [17:0]  ack_in_end_time = 18'd0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         cfg_rvalid;
  wire [31:0]  cfg_rdata;
  wire         cap_rd_valid;
  wire [191:0] cap_rd_data;
  wire         cap_stopped;
  wire [8:0]   cap_rows;
  wire [3:0]   trig_event;
  wire         ack_out_valid;
  wire         ack_out_nak;
  wire [2:0]   ack_out_lane;
  wire [11:0]  ack_out_seq;
  wire [17:0]  ack_out_time;
  wire [17:0]  ack_out_end_time;
  wire         evt_verdict_valid;
  wire         evt_verdict_fail;
  wire [3:0]   evt_verdict_count;
  wire         evt_replay_valid;
  wire [2:0]   evt_replay_lane;
  wire [11:0]  evt_replay_seq;
  wire [1:0]   evt_replay_result;
  wire [17:0]  evt_replay_orig_time;
  wire [17:0]  evt_replay_time;
  wire [17:0]  evt_progress_time;
  wire         evt_armed;
  wire         evt_busy;
  wire [15:0]  scan_out;

  lrc_dir dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .pcs_valid            (pcs_valid),
    .pcs_start            (pcs_start),
    .pcs_data             (pcs_data),
    .cfg_arm              (cfg_arm),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .cap_freeze           (cap_freeze),
    .cap_rd_req           (cap_rd_req),
    .cap_rd_addr          (cap_rd_addr),
    .cap_rd_valid         (cap_rd_valid),
    .cap_rd_data          (cap_rd_data),
    .cap_stopped          (cap_stopped),
    .cap_rows             (cap_rows),
    .trig_event           (trig_event),
    .ack_out_valid        (ack_out_valid),
    .ack_out_nak          (ack_out_nak),
    .ack_out_lane         (ack_out_lane),
    .ack_out_seq          (ack_out_seq),
    .ack_out_time         (ack_out_time),
    .ack_out_end_time     (ack_out_end_time),
    .ack_in_valid         (ack_in_valid),
    .ack_in_nak           (ack_in_nak),
    .ack_in_lane          (ack_in_lane),
    .ack_in_seq           (ack_in_seq),
    .ack_in_end_time      (ack_in_end_time),
    .evt_verdict_valid    (evt_verdict_valid),
    .evt_verdict_fail     (evt_verdict_fail),
    .evt_verdict_count    (evt_verdict_count),
    .evt_replay_valid     (evt_replay_valid),
    .evt_replay_lane      (evt_replay_lane),
    .evt_replay_seq       (evt_replay_seq),
    .evt_replay_result    (evt_replay_result),
    .evt_replay_orig_time (evt_replay_orig_time),
    .evt_replay_time      (evt_replay_time),
    .evt_progress_time    (evt_progress_time),
    .evt_armed            (evt_armed),
    .evt_busy             (evt_busy),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  always #0.625 core_clk = ~core_clk;

  // Control outputs, which must be known in every cycle after reset
  wire [31:0] control = {cfg_rvalid, cap_rd_valid, cap_stopped, cap_rows, trig_event, ack_out_valid,
                         evt_verdict_valid, evt_replay_valid, evt_armed, evt_busy, scan_out[8:0]};

  integer errors = 0;
  integer verdicts = 0;
  integer cycle = 0;
  reg     checking = 1'b0;
  integer reads = 0;
  reg [31:0] expected_rdata = 32'd0;

  // Read one register and wait for its answer
  task read_register(input [7:0] address, input [31:0] expected);
    begin
      expected_rdata = expected;
      cfg_req = 1'b1;
      cfg_addr = address;
      @(negedge core_clk);
      cfg_req = 1'b0;
      repeat (4) @(negedge core_clk);
    end
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (checking && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("xcheck: cycle %0d unknown control output %b", cycle, control);
    end
    if (checking && evt_verdict_valid === 1'b1) begin
      verdicts = verdicts + 1;
      if (^{evt_verdict_fail, evt_verdict_count} === 1'bx) begin
        errors = errors + 1;
        $display("xcheck: cycle %0d unknown verdict", cycle);
      end
      else if (evt_verdict_fail !== 1'b0 || evt_verdict_count !== verdicts - 1) begin
        errors = errors + 1;
        $display("xcheck: cycle %0d verdict fail=%b count=%0d, expected 0 and %0d", cycle,
                 evt_verdict_fail, evt_verdict_count, verdicts - 1);
      end
    end
    if (checking && (ack_out_valid !== 1'b0 || evt_replay_valid !== 1'b0 || trig_event[0] !== 1'b0)) begin
      errors = errors + 1;
      $display("xcheck: cycle %0d unexpected event: ack %b replay %b trigger %b", cycle, ack_out_valid,
               evt_replay_valid, trig_event);
    end
    if (checking && cfg_rvalid === 1'b1) begin
      if (cfg_rdata !== expected_rdata) begin
        errors = errors + 1;
        $display("xcheck: cycle %0d register read %h, expected %h", cycle, cfg_rdata, expected_rdata);
      end
      reads = reads + 1;
    end
  end

  // Send one codeword of all-zero symbols, with k single-bit symbol errors
  task send_codeword(input integer k);
    integer beat;
    integer symbol;
    begin
      for (beat = 0; beat < 34; beat = beat + 1) begin
        @(negedge core_clk);
        pcs_valid = 1'b1;
        pcs_start = (beat == 0);
        pcs_data = 160'd0;
        for (symbol = 0; symbol < 16; symbol = symbol + 1)
          if (16 * beat + symbol < k)
            pcs_data[10 * symbol] = 1'b1;
      end
      @(negedge core_clk);
      pcs_valid = 1'b0;
      pcs_start = 1'b0;
      pcs_data = 160'd0;
    end
  endtask

  initial begin
    $display("xcheck: reset for 4 cycles from an unknown state");
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    checking = 1'b1;
    $display("xcheck: idle and disarmed for 100 cycles");
    repeat (100) @(negedge core_clk);
    $display("xcheck: arm and send three codewords with 0, 1 and 2 symbol errors");
    cfg_arm = 1'b1;
    send_codeword(0);
    send_codeword(1);
    send_codeword(2);
    repeat (`LRC_DECODE_LATENCY + 200) @(negedge core_clk);
    $display("xcheck: read the decoder counters");
    read_register(8'h10, 32'd3);
    read_register(8'h11, 32'd3);
    read_register(8'h12, 32'd0);
    read_register(8'h13, 32'd0);
    if (reads != 4) begin
      errors = errors + 1;
      $display("xcheck: %0d register answers, expected 4", reads);
    end
    if (verdicts != 3) begin
      errors = errors + 1;
      $display("xcheck: %0d verdicts seen, expected 3", verdicts);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d unknown or wrong outputs", errors);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
