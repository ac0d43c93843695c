// Partition testbench
`timescale 1ns/1ps
`include "lrc_defs.vh"

module lrc_dir_tb;
  import tb_report::*;

  localparam int DECODE_LATENCY = `LRC_DECODE_LATENCY;
  localparam int CHIEN_POSITIONS = `LRC_CHIEN_POSITIONS;
  localparam int CFG_LATENCY = `LRC_CFG_LATENCY;
  localparam int CAP_READ_LATENCY = `LRC_CAP_READ_LATENCY;
  localparam int TIME_BITS = `LRC_TIME_BITS;
  localparam int BEATS = 34;
  localparam int CAPTURE_ROWS = 256;
  localparam int TIME_MASK = (1 << TIME_BITS) - 1;
  localparam int NO_TIME = 20'hFFFFF;

  // Bench counters that the expected lists name above the register space
  localparam int SEEN_VERDICTS = 16'h100;
  localparam int SEEN_TRIGGER = 16'h101;
  localparam int SEEN_ACKS = 16'h105;
  localparam int SEEN_REPLAYS = 16'h106;
  localparam int SEEN_PROGRESS = 16'h108;
  localparam int SEEN_ARMED = 16'h109;
  localparam int CAPTURE_CHECK = 16'h110;
  localparam int CAPTURE_EMPTY_READ = 16'h111;
  localparam int RANGE_CHECK = 16'h200;

  // Actions at a stream line
  localparam int ACT_ARM = 1;
  localparam int ACT_FREEZE = 2;
  localparam int ACT_WRITE = 3;
  localparam int ACT_RESET = 4;
  localparam int ACT_HOLD = 7;

  // Setup address that drives cfg_arm
  localparam int SETUP_ARM = 16'h1FF;

  real period_ns;
  string test;
  int seed;
  int watchdog_cycles;
  bit verbose;

  logic core_clk;
  logic core_rst_n;
  logic [31:0] cycle;
  int time_zero;
  bit reset_seen;

  logic         pcs_valid;
  logic         pcs_start;
  logic [159:0] pcs_data;
  logic         cfg_arm;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         cap_freeze;
  logic         cap_rd_req;
  logic [7:0]   cap_rd_addr;
  logic         cap_rd_valid;
  logic [191:0] cap_rd_data;
  logic         cap_stopped;
  logic [8:0]   cap_rows;
  logic [3:0]   trig_event;
  logic         ack_out_valid;
  logic         ack_out_nak;
  logic [2:0]   ack_out_lane;
  logic [11:0]  ack_out_seq;
  logic [17:0]  ack_out_time;
  logic [17:0]  ack_out_end_time;
  logic         ack_in_valid;
  logic         ack_in_nak;
  logic [2:0]   ack_in_lane;
  logic [11:0]  ack_in_seq;
  logic [17:0]  ack_in_end_time;
  logic         evt_verdict_valid;
  logic         evt_verdict_fail;
  logic [3:0]   evt_verdict_count;
  logic         evt_replay_valid;
  logic [2:0]   evt_replay_lane;
  logic [11:0]  evt_replay_seq;
  logic [1:0]   evt_replay_result;
  logic [17:0]  evt_replay_orig_time;
  logic [17:0]  evt_replay_time;
  logic [17:0]  evt_progress_time;
  logic         evt_armed;
  logic         evt_busy;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  pcs_source u_source (
    .clk   (core_clk),
    .cycle (cycle),
    .valid (pcs_valid),
    .start (pcs_start),
    .data  (pcs_data)
  );

  case_tables u_case ();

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

  // Clock and plusargs
  initial begin
    period_ns = 1.25;
    test = "workload";
    seed = 1;
    watchdog_cycles = 200000;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cycle = '0;
    core_rst_n = 1'b0;
    time_zero = 0;
    reset_seen = 1'b0;
    cfg_arm = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cap_freeze = 1'b0;
    cap_rd_req = 1'b0;
    cap_rd_addr = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge core_clk) begin
    if (int'(cycle) > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      finish_run({"lrc_dir_tb ", test});
      $finish;
    end
  end

  // Reset for a number of cycles; the partition's time is 0 in the first
  // cycle with core_rst_n high
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_seen = 1'b1;
  endtask

  function automatic int time_of_cycle(int at);
    return (at - time_zero) & TIME_MASK;
  endfunction

  function automatic int time_of_line(int line);
    return time_of_cycle(u_source.line_cycle[line]);
  endfunction

  // ACK and NAK loopback through one register, as ACK_ROUTE_CYCLES between partitions
  initial begin
    ack_in_valid = 1'b0;
    ack_in_nak = 1'b0;
    ack_in_lane = '0;
    ack_in_seq = '0;
    ack_in_end_time = '0;
  end

  always @(posedge core_clk) begin
    ack_in_valid <= (ack_out_valid === 1'b1);
    ack_in_nak <= ack_out_nak;
    ack_in_lane <= ack_out_lane;
    ack_in_seq <= ack_out_seq;
    ack_in_end_time <= ack_out_end_time;
  end

  // Configuration requests and their responses. Requests that the stream's
  // actions make are marked, so that their responses are dropped.
  int cfg_issued [$];
  bit cfg_issued_by_action [$];
  logic [31:0] cfg_answers [$];
  logic cfg_by_action;

  initial cfg_by_action = 1'b0;

  always @(posedge core_clk) begin
    if (cfg_req === 1'b1 && core_rst_n === 1'b1) begin
      cfg_issued.push_back(int'(cycle));
      cfg_issued_by_action.push_back(cfg_by_action === 1'b1);
    end
    if (reset_seen && cfg_rvalid === 1'b1) begin
      if (cfg_issued.size() > 0 && cfg_issued[0] == int'(cycle) - CFG_LATENCY) begin
        if (!cfg_issued_by_action[0])
          cfg_answers.push_back(cfg_rdata);
        void'(cfg_issued.pop_front());
        void'(cfg_issued_by_action.pop_front());
      end else begin
        fail($sformatf("cfg_rvalid in cycle %0d answers no request of cycle %0d",
                       cycle, int'(cycle) - CFG_LATENCY));
      end
    end
    while (cfg_issued.size() > 0 && cfg_issued[0] < int'(cycle) - CFG_LATENCY) begin
      fail($sformatf("no cfg_rvalid for the request of cycle %0d", cfg_issued[0]));
      if (!cfg_issued_by_action[0])
        cfg_answers.push_back('x);
      void'(cfg_issued.pop_front());
      void'(cfg_issued_by_action.pop_front());
    end
    if (core_rst_n !== 1'b1) begin
      cfg_issued.delete();
      cfg_issued_by_action.delete();
    end
  end

  // Requests change between edges, so that every simulator samples them at the next one
  task automatic cfg_access(bit is_write, int address, logic [31:0] value, output logic [31:0] result);
    @(negedge core_clk);
    cfg_answers.delete();
    cfg_req = 1'b1;
    cfg_by_action = 1'b0;
    cfg_write = is_write;
    cfg_addr = 8'(address);
    cfg_wdata = value;
    @(negedge core_clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    repeat (CFG_LATENCY + 1) @(posedge core_clk);
    if (cfg_answers.size() > 0) begin
      result = cfg_answers.pop_front();
    end else begin
      result = 'x;
      fail($sformatf("cfg %s of 0x%02h got no response", is_write ? "write" : "read", address));
    end
    if (is_write)
      check(result === '0, $sformatf("cfg_rdata of a write to 0x%02h is 0x%08h, not 0", address, result));
  endtask

  task automatic cfg_write_reg(int address, logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, address, value, unused);
  endtask

  task automatic cfg_read_reg(int address, output logic [31:0] value);
    cfg_access(1'b0, address, '0, value);
  endtask

  task automatic expect_cfg(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read_reg(address, value);
    check(value === expected, $sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h",
                                        what, address, value, expected));
  endtask

  // Capture reads and their responses
  int cap_issued [$];
  logic [191:0] cap_answer [$];

  always @(posedge core_clk) begin
    if (cap_rd_req === 1'b1 && core_rst_n === 1'b1)
      cap_issued.push_back(int'(cycle));
    if (reset_seen && cap_rd_valid === 1'b1) begin
      if (cap_issued.size() > 0 && cap_issued[0] == int'(cycle) - CAP_READ_LATENCY) begin
        cap_answer.push_back(cap_rd_data);
        void'(cap_issued.pop_front());
      end else begin
        fail($sformatf("cap_rd_valid in cycle %0d answers no read of cycle %0d",
                       cycle, int'(cycle) - CAP_READ_LATENCY));
      end
    end
    while (cap_issued.size() > 0 && cap_issued[0] < int'(cycle) - CAP_READ_LATENCY) begin
      fail($sformatf("no cap_rd_valid for the read of cycle %0d", cap_issued[0]));
      void'(cap_issued.pop_front());
    end
    if (core_rst_n !== 1'b1)
      cap_issued.delete();
  end

  // Read rows 0 to count - 1, one request a cycle
  task automatic read_capture(int count, output logic [191:0] rows [$]);
    rows.delete();
    cap_answer.delete();
    for (int row = 0; row < count; row++) begin
      @(negedge core_clk);
      cap_rd_req = 1'b1;
      cap_rd_addr = 8'(row);
    end
    @(negedge core_clk);
    cap_rd_req = 1'b0;
    repeat (CAP_READ_LATENCY + 2) @(posedge core_clk);
    rows = cap_answer;
    check(rows.size() == count, $sformatf("capture read gave %0d rows for %0d requests", rows.size(), count));
  endtask

  // Reads of rows that the capture does not hold return zero data
  task automatic check_zero_reads(int first, int count, string what);
    logic [191:0] rows [$];
    cap_answer.delete();
    for (int row = first; row < first + count; row++) begin
      @(negedge core_clk);
      cap_rd_req = 1'b1;
      cap_rd_addr = 8'(row);
    end
    @(negedge core_clk);
    cap_rd_req = 1'b0;
    repeat (CAP_READ_LATENCY + 2) @(posedge core_clk);
    rows = cap_answer;
    check(rows.size() == count, $sformatf("%s: %0d answers to %0d reads", what, rows.size(), count));
    foreach (rows[i])
      check(rows[i] === '0, $sformatf("%s: row %0d reads %h, not zero", what, first + i, rows[i]));
  endtask

  // Compare a stopped capture with the stream: rows must follow one another
  // in stream order, and the first row after the freeze must stand
  // capture_post rows from the end
  task automatic check_capture(int capture_post, int expected_rows, string what);
    logic [191:0] rows [$];
    logic [191:0] expected;
    int count;
    int q;
    int beat;
    int mismatches;

    check(cap_stopped === 1'b1, $sformatf("%s: capture has not stopped", what));
    count = int'(cap_rows);
    begin
      logic [31:0] status;
      cfg_read_reg(8'h01, status);
      check(status[1] === 1'b1 && int'(status[10:2]) == count,
            $sformatf("%s: DIR_STATUS 0x%03h disagrees with cap_stopped and cap_rows %0d", what, status, count));
    end
    if (expected_rows >= 0)
      check(count == expected_rows, $sformatf("%s: cap_rows is %0d, expected %0d", what, count, expected_rows));
    read_capture(count, rows);
    if (count < CAPTURE_ROWS)
      check_zero_reads(count, count < CAPTURE_ROWS - 1 ? 2 : 1, $sformatf("%s beyond cap_rows", what));
    if (count == 0)
      return;

    beat = int'(rows[0][160 + 23 -: 6]);
    q = u_source.find_row(rows[0], beat, time_zero);
    if (q < 0)
      q = u_source.find_by_data(rows[0][159:0], beat);
    if (q < 0) begin
      fail($sformatf("%s: row 0 matches no beat of the stream", what));
      return;
    end
    check(int'(rows[0][177:160]) == time_of_line(u_source.cw_start(q)),
          $sformatf("%s: row 0 arrival time %0d, expected %0d", what, rows[0][177:160],
                    time_of_line(u_source.cw_start(q))));
    if (count < CAPTURE_ROWS)
      check(beat == 0, $sformatf("%s: a capture of %0d rows starts at beat %0d", what, count, beat));

    mismatches = 0;
    for (int row = 0; row < count; row++) begin
      expected = u_source.expected_row(q, beat, time_zero, capture_post > 0 && row == count - capture_post);
      if (rows[row] !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: row %0d is %h, expected %h (codeword %0d beat %0d)",
                         what, row, rows[row], expected, q, beat));
      end
      beat++;
      if (beat == BEATS) begin
        beat = 0;
        q++;
        while (q < u_source.codeword_count && u_source.cw_abandoned(q))
          q++;
      end
    end
    checks++;
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d capture rows differ", what, mismatches, count));
    else
      note($sformatf("%s: %0d capture rows match", what, count));

    // A second read finds the same rows
    begin
      logic [191:0] again [$];
      read_capture(count, again);
      foreach (again[row])
        if (again[row] !== rows[row]) begin
          fail($sformatf("%s: a second read of row %0d gives %h, the first gave %h", what, row, again[row], rows[row]));
          break;
        end
    end
  endtask

  // Verdicts, matched to the codeword whose last beat was DECODE_LATENCY
  // earlier; a verdict at any other distance is measured against the
  // latest codeword that has had no verdict
  int verdicts;
  int latency_seen_max;
  int first_verdict_cycle;
  int last_verdict_cycle;
  int window_verdicts;
  bit allow_verdicts;
  bit verdict_given [int];

  initial begin
    verdicts = 0;
    latency_seen_max = -1;
    first_verdict_cycle = -1;
    last_verdict_cycle = -1;
    window_verdicts = 0;
    allow_verdicts = 1'b1;
  end

  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n === 1'b1 && evt_verdict_valid === 1'b1) begin
      int found;
      int latency;
      verdicts++;
      found = -1;
      for (int q = 0; q < u_source.codeword_count && found < 0; q++)
        if (!u_source.cw_abandoned(q) && u_source.cw_last_cycle(q) == int'(cycle) - DECODE_LATENCY)
          found = q;
      latency = DECODE_LATENCY;
      if (found < 0) begin
        for (int q = 0; q < u_source.codeword_count; q++)
          if (!u_source.cw_abandoned(q) && u_source.cw_last_cycle(q) >= 0 &&
              u_source.cw_last_cycle(q) < int'(cycle) && !verdict_given.exists(q))
            latency = int'(cycle) - u_source.cw_last_cycle(q);
      end
      if (latency > latency_seen_max)
        latency_seen_max = latency;
      if (verbose)
        note($sformatf("verdict in cycle %0d: codeword %0d fail %b count %0d", cycle, found,
                       evt_verdict_fail, evt_verdict_count));
      if (!allow_verdicts) begin
        fail($sformatf("verdict in cycle %0d while none may come", cycle));
      end else if (found < 0) begin
        fail($sformatf("verdict in cycle %0d has no codeword whose last beat was %0d cycles earlier (%0d after the last open one)",
                       cycle, DECODE_LATENCY, latency));
      end else begin
        verdict_given[found] = 1'b1;
        check(evt_verdict_fail === u_source.cw_fail(found) &&
              int'(evt_verdict_count) == (u_source.cw_fail(found) ? 0 : u_source.cw_corrected(found)),
              $sformatf("codeword %0d: verdict fail %b count %0d, expected fail %b count %0d",
                        found, evt_verdict_fail, evt_verdict_count, u_source.cw_fail(found),
                        u_source.cw_corrected(found)));
      end
      check(evt_busy === 1'b1, $sformatf("evt_busy is %b at the verdict in cycle %0d", evt_busy, cycle));
      if (first_verdict_cycle < 0)
        first_verdict_cycle = int'(cycle);
      last_verdict_cycle = int'(cycle);
      window_verdicts++;
    end
  end

  // Trigger events, ACKs and replays; the counts start again at each reset
  int trigger_seen [4];
  int acks_seen;
  int replays_seen;
  int epoch;
  int event_next [3];

  initial begin
    for (int e = 0; e < 4; e++)
      trigger_seen[e] = 0;
    acks_seen = 0;
    replays_seen = 0;
    epoch = -1;
    for (int k = 0; k < 3; k++)
      event_next[k] = 0;
  end

  function automatic int next_event_of(int kind, int from);
    for (int i = from; i < u_case.event_count; i++)
      if (u_case.event_kind(i) == kind)
        return i;
    return -1;
  endfunction

  function automatic bit event_matches(int i, int lane, int seq, int result, int original, int at);
    int expected_original;
    expected_original = (u_case.event_original_line(i) == NO_TIME) ? 0 : time_of_line(u_case.event_original_line(i));
    return u_case.event_lane(i) == lane && u_case.event_seq(i) == seq && u_case.event_result(i) == result &&
           expected_original == original && time_of_line(u_case.event_line(i)) == at;
  endfunction

  // Match an event with the next one expected of its kind in this epoch,
  // passing over optional ones that it does not match
  function automatic void match_event(int kind, string name, int lane, int seq, int result, int original, int at);
    int i;
    i = next_event_of(kind, event_next[kind]);
    while (i >= 0 && u_case.event_epoch(i) == epoch && u_case.event_optional(i) &&
           !event_matches(i, lane, seq, result, original, at))
      i = next_event_of(kind, i + 1);
    if (i < 0 || u_case.event_epoch(i) != epoch) begin
      fail($sformatf("unexpected %s: lane %0d seq %0d result %0d times %0d/%0d", name, lane, seq, result,
                     original, at));
      return;
    end
    check(event_matches(i, lane, seq, result, original, at),
          $sformatf("%s: lane %0d seq %0d result %0d times %0d/%0d, expected lane %0d seq %0d result %0d times %0d/%0d",
                    name, lane, seq, result, original, at, u_case.event_lane(i), u_case.event_seq(i),
                    u_case.event_result(i),
                    (u_case.event_original_line(i) == NO_TIME) ? 0 : time_of_line(u_case.event_original_line(i)),
                    time_of_line(u_case.event_line(i))));
    event_next[kind] = i + 1;
  endfunction

  // Every expected event before an epoch must have come, unless optional
  function automatic void close_events(int before_epoch);
    for (int kind = 1; kind < 3; kind++) begin
      int i;
      i = next_event_of(kind, event_next[kind]);
      while (i >= 0 && u_case.event_epoch(i) < before_epoch) begin
        if (!u_case.event_optional(i))
          fail($sformatf("expected %s never came: lane %0d seq %0d result %0d",
                         kind == 1 ? "replay" : "ack_out", u_case.event_lane(i), u_case.event_seq(i),
                         u_case.event_result(i)));
        event_next[kind] = i + 1;
        i = next_event_of(kind, i + 1);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n === 1'b1) begin
      for (int e = 0; e < 4; e++)
        if (trig_event[e] === 1'b1)
          trigger_seen[e]++;

      if (ack_out_valid === 1'b1) begin
        acks_seen++;
        if (verbose)
          note($sformatf("ack_out %0d in cycle %0d: nak %b lane %0d seq %0d time %0d", acks_seen, cycle,
                         ack_out_nak, ack_out_lane, ack_out_seq, ack_out_time));
        match_event(2, "ack_out", int'(ack_out_lane), int'(ack_out_seq), int'(ack_out_nak), 0, int'(ack_out_time));
      end

      if (evt_replay_valid === 1'b1) begin
        replays_seen++;
        if (verbose)
          note($sformatf("replay %0d in cycle %0d: lane %0d seq %0d result %0d times %0d/%0d", replays_seen,
                         cycle, evt_replay_lane, evt_replay_seq, evt_replay_result, evt_replay_orig_time,
                         evt_replay_time));
        match_event(1, "replay", int'(evt_replay_lane), int'(evt_replay_seq), int'(evt_replay_result),
                    int'(evt_replay_orig_time), int'(evt_replay_time));
      end
    end
  end

  // The cycle in which core_rst_n is first seen high starts an epoch, and
  // each reset cuts the expected events and counts
  logic reset_before;

  initial reset_before = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && reset_before !== 1'b1) begin
      time_zero = int'(cycle);
      epoch++;
      close_events(epoch);
      verdicts = 0;
      acks_seen = 0;
      replays_seen = 0;
      for (int e = 0; e < 4; e++)
        trigger_seen[e] = 0;
    end
    reset_before <= core_rst_n;
  end

  // Nothing may leave a partition that is held in reset, from the second
  // cycle of the reset on (the first still shows the last cycle's outputs)
  logic reset_previous;

  initial reset_previous = 1'b1;

  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n === 1'b0 && reset_previous === 1'b0) begin
      if (cfg_rvalid === 1'b1 || cap_rd_valid === 1'b1 || evt_verdict_valid === 1'b1 ||
          evt_replay_valid === 1'b1 || ack_out_valid === 1'b1 || trig_event !== 4'b0)
        fail($sformatf("an output event in cycle %0d while core_rst_n is low", cycle));
    end
    reset_previous <= core_rst_n;
  end

  // The progress time never goes back between resets
  bit progress_known;
  logic [17:0] progress_before;

  initial progress_known = 1'b0;

  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n === 1'b1) begin
      if (progress_known) begin
        logic [17:0] step;
        step = evt_progress_time - progress_before;
        check(step[17] == 1'b0, $sformatf("evt_progress_time went back from %0d to %0d in cycle %0d",
                                          progress_before, evt_progress_time, cycle));
      end
      progress_known = 1'b1;
      progress_before = evt_progress_time;
    end else begin
      progress_known = 1'b0;
    end
  end

  // Stream actions, taken in the cycle in which their line is on the pins
  int action_next;
  int reset_countdown;
  bit action_write_open;

  initial begin
    action_next = 0;
    reset_countdown = 0;
    action_write_open = 1'b0;
  end

  always @(posedge core_clk) begin
    int line;
    bit write_now;
    line = u_source.line_now();
    write_now = 1'b0;
    cap_freeze <= 1'b0;
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0)
        core_rst_n <= 1'b1;
    end
    while (line >= 0 && action_next < u_case.action_count && u_case.action_line(action_next) <= line) begin
      if (verbose)
        note($sformatf("action %0d value 0x%0h at line %0d in cycle %0d", u_case.action_kind(action_next),
                       u_case.action_value(action_next), line, int'(cycle) + 1));
      case (u_case.action_kind(action_next))
        ACT_ARM: cfg_arm <= u_case.action_value(action_next)[0];
        ACT_FREEZE: cap_freeze <= 1'b1;
        ACT_WRITE: begin
          cfg_req <= 1'b1;
          cfg_by_action <= 1'b1;
          cfg_write <= 1'b1;
          cfg_addr <= 8'(u_case.action_address(action_next));
          cfg_wdata <= u_case.action_value(action_next);
          write_now = 1'b1;
        end
        ACT_RESET: begin
          core_rst_n <= 1'b0;
          reset_countdown = int'(u_case.action_value(action_next));
        end
        ACT_HOLD: ;
        default: fail($sformatf("unknown action %0d", u_case.action_kind(action_next)));
      endcase
      action_next++;
    end
    if (action_write_open && !write_now) begin
      cfg_req <= 1'b0;
      cfg_by_action <= 1'b0;
      cfg_write <= 1'b0;
    end
    action_write_open = write_now;
  end

  // Case flow
  task automatic load_case(string stream, string tables);
    u_source.load(stream);
    u_case.load(tables);
    for (int i = 0; i < u_case.action_count; i++)
      if (u_case.action_kind(i) == ACT_HOLD)
        u_source.hold_at(u_case.action_line(i));
    verdict_given.delete();
    action_next = 0;
    for (int k = 0; k < 3; k++)
      event_next[k] = 0;
    epoch = -1;
  endtask

  task automatic apply_setup(int segment);
    for (int i = 0; i < u_case.setup_count; i++) begin
      if (u_case.setup_segment(i) == segment) begin
        if (u_case.setup_address(i) == SETUP_ARM) begin
          @(negedge core_clk);
          cfg_arm = u_case.setup_value(i)[0];
        end
        else
          cfg_write_reg(u_case.setup_address(i), u_case.setup_value(i));
      end
    end
  endtask

  // Units whose clocks stop between codewords, and the cycles after the
  // decoder empties by which the last frame has left them
  string decode_units [$] = '{"dut.u_input.", "dut.u_decoder.", "dut.u_transcode."};
  string partition_units [$] = '{"dut."};
  string no_units [$];
  localparam int DECODE_SETTLE = 100;

  // Wait until the decoder is empty and every frame has been reported, and
  // check that the decoding units stand still meanwhile
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 300) begin
      @(posedge core_clk);
      if (evt_busy === 1'b1)
        quiet = 0;
      else
        quiet++;
      if (quiet == DECODE_SETTLE)
        count_gate_edges();
    end
    check_gates_still($sformatf("%s: decoder quiet for %0d cycles", test, 300 - DECODE_SETTLE), decode_units, no_units);
  endtask

  function automatic int bench_value(int address);
    case (address)
      SEEN_VERDICTS: return verdicts;
      SEEN_TRIGGER + 0: return trigger_seen[0];
      SEEN_TRIGGER + 1: return trigger_seen[1];
      SEEN_TRIGGER + 2: return trigger_seen[2];
      SEEN_TRIGGER + 3: return trigger_seen[3];
      SEEN_ACKS: return acks_seen;
      SEEN_REPLAYS: return replays_seen;
      default: return -1;
    endcase
  endfunction

  task automatic check_expected(int segment, string what);
    for (int i = 0; i < u_case.expect_count; i++) begin
      int address;
      logic [31:0] value;
      if (u_case.expect_segment(i) != segment)
        continue;
      address = u_case.expect_address(i);
      value = u_case.expect_value(i);
      if (address == CAPTURE_EMPTY_READ) begin
        check_zero_reads(0, int'(value), $sformatf("%s segment %0d reads of a running capture", what, segment));
      end else if (address == CAPTURE_CHECK) begin
        check_capture(int'(value[24:16]), value[8:0] == 9'h1FF ? -1 : int'(value[8:0]),
                      $sformatf("%s segment %0d capture", what, segment));
      end else if (address >= RANGE_CHECK && address < RANGE_CHECK + 16'h100) begin
        logic [31:0] seen;
        cfg_read_reg(address - RANGE_CHECK, seen);
        check(seen === value || seen === value + 1,
              $sformatf("%s segment %0d: register 0x%02h reads %0d, expected %0d or %0d", what, segment,
                        address - RANGE_CHECK, seen, value, value + 1));
      end else if (address == SEEN_PROGRESS) begin
        check(int'(evt_progress_time) == time_of_line(int'(value)),
              $sformatf("%s segment %0d: evt_progress_time is %0d, expected %0d", what, segment,
                        evt_progress_time, time_of_line(int'(value))));
      end else if (address == SEEN_ARMED) begin
        check(evt_armed === value[0], $sformatf("%s segment %0d: evt_armed is %b, expected %b", what, segment,
                                                 evt_armed, value[0]));
      end else if (address >= 16'h100) begin
        check(bench_value(address) == int'(value),
              $sformatf("%s segment %0d: bench count 0x%03h is %0d, expected %0d",
                        what, segment, address, bench_value(address), value));
      end else begin
        expect_cfg(address, value, $sformatf("%s segment %0d", what, segment));
      end
    end
  endtask

  // Play every segment of a case, checking after each
  // Time of the first segment's traffic, for the power window
  realtime traffic_from;
  realtime traffic_to;

  task automatic run_segments(string what);
    int segment;
    segment = 0;
    while (!u_source.finished()) begin
      apply_setup(segment);
      @(negedge core_clk);
      u_source.play();
      if (segment == 0)
        traffic_from = $realtime;
      u_source.wait_stopped();
      if (segment == 0)
        traffic_to = $realtime;
      drain();
      check_expected(segment, what);
      note($sformatf("%s: segment %0d done, %0d verdicts", what, segment, verdicts));
      segment++;
    end
    close_events(epoch + 1);
  endtask

  // Tests
  initial begin
    #1;
    note($sformatf("lrc_dir_tb test=%s seed=%0d period %0.3f ns, DECODE_LATENCY %0d",
                   test, seed, period_ns, DECODE_LATENCY));
    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "errors": test_errors();
      "registers": test_registers();
      "capture": test_capture();
      "resets": test_resets();
      "retry": test_retry();
      "violations": test_violations();
      "breaks": test_breaks();
      "shares": test_shares();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run({"lrc_dir_tb ", test});
    $finish;
  end

  task automatic start_case(string base, string stream = "");
    load_case({"tests/cases/", stream == "" ? base : stream}, {"tests/cases/", base});
    core_reset(8);
    repeat (4) @(posedge core_clk);
  endtask

  // Sustained workload: frames, retry traffic, errors, markers and a capture
  task automatic test_workload();
    int cycles;
    watchdog_cycles = 60000;
    start_case("dir_workload");
    run_segments("workload");

    cycles = (last_verdict_cycle - first_verdict_cycle);
    $display("FIGURE power_from_ns %0d", int'(traffic_from));
    $display("FIGURE power_to_ns %0d", int'(traffic_to));
    if (window_verdicts > 1) begin
      $display("FIGURE codeword_cycles %0d", (cycles + (window_verdicts - 1) / 2) / (window_verdicts - 1));
      $display("FIGURE decode_latency_cycles %0d", latency_seen_max);
    end else begin
      fail("the workload gave no verdicts to measure");
    end
  endtask

  task automatic test_idle();
    watchdog_cycles = 20000;
    allow_verdicts = 1'b0;
    start_case("dir_idle", "dir_workload");
    fork
      begin
        run_segments("idle");
      end
      begin
        while (!u_source.finished()) begin
          @(posedge core_clk);
          if (evt_busy === 1'b1 || evt_armed === 1'b1)
            fail($sformatf("idle partition shows busy %b armed %b in cycle %0d", evt_busy, evt_armed, cycle));
        end
      end
      begin
        // Count gated clocks over the line data, with no register access
        wait (u_source.running === 1'b1);
        count_gate_edges();
        u_source.wait_stopped();
        check_gates_still("idle: line data on a disarmed partition", partition_units, no_units);
      end
    join
    $display("FIGURE power_from_ns %0d", int'(traffic_from));
    $display("FIGURE power_to_ns %0d", int'(traffic_to));
  endtask

  task automatic test_errors();
    watchdog_cycles = 40000;
    start_case("dir_errors");
    run_segments("errors");
  endtask

  task automatic test_registers();
    watchdog_cycles = 20000;
    start_case("dir_registers");
    run_segments("registers");
  endtask

  task automatic test_capture();
    watchdog_cycles = 40000;
    start_case("dir_capture");
    run_segments("capture");
  endtask

  task automatic test_resets();
    watchdog_cycles = 40000;
    start_case("dir_resets", "dir_workload");
    run_segments("resets");
  endtask

  task automatic test_retry();
    watchdog_cycles = 60000;
    start_case("dir_retry");
    run_segments("retry");
  endtask

  task automatic test_violations();
    watchdog_cycles = 40000;
    start_case("dir_violations");
    run_segments("violations");
  endtask

  // Early starts in bursts, a disarm and re-arm between two of them, and runts
  task automatic test_breaks();
    watchdog_cycles = 20000;
    start_case("dir_breaks");
    run_segments("breaks");
  endtask

  // Share sizes above 9 taken as 9
  task automatic test_shares();
    watchdog_cycles = 20000;
    start_case("dir_shares");
    run_segments("shares");
  endtask

endmodule
