// Retry tracker unit testbench

`timescale 1ns/1ps
`include "lrc_defs.vh"

module retry_tracker_tb;

  import retry_reference::*;

  localparam int TIME_BITS = `LRC_TIME_BITS;
  localparam int ROUTE = `LRC_ACK_ROUTE_CYCLES;
  localparam int FRAME_DELAY = ROUTE + 1;
  localparam int REPORT_DELAY = FRAME_DELAY + 3;
  localparam int HISTORY = 64;

  // Clock and ports
  bit clk;
  bit rst_n;
  bit armed;
  bit rst_next;
  bit armed_next;
  bit [103:0] lane_share;

  bit frm_valid;
  bit frm_intact;
  bit frm_retry;
  bit [1:0] frm_kind;
  bit [2:0] frm_lane;
  bit [11:0] frm_seq;
  bit [31:0] frm_signature;
  bit [13:0] frm_length;
  bit [TIME_BITS-1:0] frm_time;
  bit damage_seen;
  bit [TIME_BITS-1:0] frm_progress_time;

  bit ack_in_valid;
  bit ack_in_nak;
  bit [2:0] ack_in_lane;
  bit [11:0] ack_in_seq;

  wire evt_replay_valid;
  wire [2:0] evt_replay_lane;
  wire [11:0] evt_replay_seq;
  wire [1:0] evt_replay_result;
  wire [TIME_BITS-1:0] evt_replay_orig_time;
  wire [TIME_BITS-1:0] evt_replay_time;
  wire [TIME_BITS-1:0] evt_progress_time;
  wire cnt_order_error;
  wire cnt_ack_error;
  wire cnt_replay_matched;
  wire cnt_replay_altered;
  wire cnt_replay_unverified;
  wire [1:0] cnt_unverifiable;
  wire cnt_replay_order_error;
  wire trig_retry_error;

  retry_tracker dut (
    .core_clk             (clk),
    .core_rst_n           (rst_n),
    .scan_en              (1'b0),
    .armed                (armed),
    .line_change          (1'b0),
    .line_change_level    (1'b0),
    .line_change_time     (18'd0),
    .line_time            (18'd0),
    .lane_share           (lane_share),
    .frm_valid            (frm_valid),
    .frm_intact           (frm_intact),
    .frm_retry            (frm_retry),
    .frm_kind             (frm_kind),
    .frm_lane             (frm_lane),
    .frm_seq              (frm_seq),
    .frm_signature        (frm_signature),
    .frm_length           (frm_length),
    .frm_time             (frm_time),
    .damage_seen          (damage_seen),
    .frm_progress_time    (frm_progress_time),
    .ack_in_valid         (ack_in_valid),
    .ack_in_nak           (ack_in_nak),
    .ack_in_lane          (ack_in_lane),
    .ack_in_seq           (ack_in_seq),
    .ack_in_end_time      (18'd0),
    .evt_replay_valid     (evt_replay_valid),
    .evt_replay_lane      (evt_replay_lane),
    .evt_replay_seq       (evt_replay_seq),
    .evt_replay_result    (evt_replay_result),
    .evt_replay_orig_time (evt_replay_orig_time),
    .evt_replay_time      (evt_replay_time),
    .evt_progress_time    (evt_progress_time),
    .order_error          (cnt_order_error),
    .ack_error            (cnt_ack_error),
    .replay_matched       (cnt_replay_matched),
    .replay_altered       (cnt_replay_altered),
    .replay_unverified    (cnt_replay_unverified),
    .unverifiable         (cnt_unverifiable),
    .replay_order_error   (cnt_replay_order_error),
    .retry_error          (trig_retry_error)
  );

  always #0.625 clk = ~clk;

  // Line events of one cycle
  typedef struct {
    bit        frame;
    bit        intact;
    bit        retry;
    bit [1:0]  kind;
    bit [2:0]  lane;
    bit [11:0] seq;
    bit [31:0] signature;
    bit [13:0] length;
    bit        damage;
    bit        reply;
    bit        nak;
    bit [2:0]  reply_lane;
    bit [11:0] reply_seq;
  } line_t;

  typedef struct {
    bit        replay;
    bit [2:0]  lane;
    bit [11:0] seq;
    bit [1:0]  result;
    bit [17:0] orig_time;
    bit [17:0] time_;
    int        order_error;
    int        ack_error;
    int        matched;
    int        altered;
    int        unverified;
    int        unverifiable;
    int        replay_order_error;
    bit        trig;
  } outputs_t;

  typedef struct {
    bit [2:0]  lane;
    bit [11:0] seq;
    bit [1:0]  result;
  } report_t;

  tracker_model model;
  line_t        line_history [HISTORY];
  bit           effective [HISTORY];
  bit           out_of_reset [HISTORY];
  bit           armed_before;
  outputs_t     expected [longint];
  frame_outcome_t held_outcome;
  bit           held_valid;
  line_t        held_line;
  longint       cycle;
  int           failures;
  int           checked_reports;
  report_t      reports [$];
  int           total_order_error;
  int           total_ack_error;
  int           total_matched;
  int           total_altered;
  int           total_unverified;
  int           total_unverifiable;
  int           total_replay_order_error;
  line_t        next_line;

  // Signature of a frame's content; variant 1 is an altered copy
  function automatic bit [31:0] signature_of(int lane, bit [11:0] seq, int variant);
    return {lane[3:0], seq, 16'hc3a5} ^ (32'h9e3779b9 * (seq + 1)) ^ variant;
  endfunction

  function automatic bit [13:0] length_of(int lane, bit [11:0] seq);
    return 14'd64 + {2'b00, seq[7:0], lane[3:0]};
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("  mismatch at cycle %0d: %s", cycle, message);
  endtask

  function automatic outputs_t empty_outputs();
    outputs_t o;
    o = '{default: 0};
    return o;
  endfunction

  // Reference for the cycle in which line cycle t reaches S2
  task automatic run_reference();
    longint t;
    line_t l;
    bit frame_ok;
    bit reply_ok;
    reply_outcome_t r;
    outputs_t o;

    // the frame held from last cycle reports only if still armed
    if (held_valid && effective[cycle % HISTORY]) begin
      o = expected.exists(cycle + 1) ? expected[cycle + 1] : empty_outputs();
      o.replay = held_outcome.report;
      o.lane = held_line.lane;
      o.seq = held_line.seq;
      o.result = held_outcome.result;
      o.orig_time = held_outcome.orig_time;
      o.time_ = line_time(cycle - FRAME_DELAY - 2);
      o.order_error += held_outcome.order_error;
      o.replay_order_error += held_outcome.replay_order_error;
      o.matched += held_outcome.report && held_outcome.result == 0;
      o.altered += held_outcome.report && held_outcome.result == 1;
      o.unverified += held_outcome.report && held_outcome.result == 2;
      o.unverifiable += held_outcome.report && held_outcome.result == 3;
      o.trig |= held_outcome.order_error || held_outcome.replay_order_error
                || (held_outcome.report && held_outcome.result == 1);
      expected[cycle + 1] = o;
    end
    held_valid = 0;

    if (armed && !armed_before)
      model.arm(lane_share);

    t = cycle - FRAME_DELAY - 1;
    if (t < 0)
      return;
    l = line_history[t % HISTORY];
    frame_ok = 1;
    for (longint y = t; y <= cycle; y++)
      frame_ok &= effective[y % HISTORY];
    // a reply is taken or dropped in the cycle it reaches the tracker, and
    // only a reset clears it after that
    reply_ok = effective[(t + FRAME_DELAY) % HISTORY] && out_of_reset[cycle % HISTORY];

    if (l.reply && reply_ok) begin
      r = model.reply(l.reply_lane, l.nak, l.reply_seq);
      o = expected.exists(cycle + 1) ? expected[cycle + 1] : empty_outputs();
      o.ack_error += r.ack_error;
      o.unverifiable += r.unverifiable;
      o.trig |= r.ack_error;
      expected[cycle + 1] = o;
    end
    if (frame_ok && (l.damage || (l.frame && !l.intact)))
      model.damage();
    if (frame_ok && l.frame && l.intact && l.retry && l.kind == 0) begin
      held_outcome = model.frame(l.lane, l.seq, l.signature, l.length, line_time(t));
      held_line = l;
      held_valid = 1;
    end
  endtask

  function automatic bit [17:0] line_time(longint t);
    return 18'(t * 7 + 3);
  endfunction

  // Compare the registered outputs with the reference
  task automatic compare(longint visible);
    outputs_t o;
    o = expected.exists(visible) ? expected[visible] : empty_outputs();
    expected.delete(visible);
    if (evt_replay_valid !== o.replay)
      fail($sformatf("evt_replay_valid %0b, reference %0b", evt_replay_valid, o.replay));
    else if (o.replay) begin
      checked_reports++;
      reports.push_back('{evt_replay_lane, evt_replay_seq, evt_replay_result});
      if (evt_replay_lane !== o.lane || evt_replay_seq !== o.seq || evt_replay_result !== o.result
          || evt_replay_orig_time !== o.orig_time || evt_replay_time !== o.time_)
        fail($sformatf("replay lane %0d seq %0d result %0d orig %0d time %0d, reference %0d %0d %0d %0d %0d",
                       evt_replay_lane, evt_replay_seq, evt_replay_result, evt_replay_orig_time,
                       evt_replay_time, o.lane, o.seq, o.result, o.orig_time, o.time_));
    end
    if (cnt_order_error !== (o.order_error != 0))
      fail($sformatf("cnt_order_error %0b, reference %0d", cnt_order_error, o.order_error));
    if (cnt_ack_error !== (o.ack_error != 0))
      fail($sformatf("cnt_ack_error %0b, reference %0d", cnt_ack_error, o.ack_error));
    if (cnt_replay_matched !== (o.matched != 0))
      fail("cnt_replay_matched");
    if (cnt_replay_altered !== (o.altered != 0))
      fail("cnt_replay_altered");
    if (cnt_replay_unverified !== (o.unverified != 0))
      fail("cnt_replay_unverified");
    if (cnt_unverifiable !== 2'(o.unverifiable))
      fail($sformatf("cnt_unverifiable %0d, reference %0d", cnt_unverifiable, o.unverifiable));
    if (cnt_replay_order_error !== (o.replay_order_error != 0))
      fail("cnt_replay_order_error");
    if (trig_retry_error !== o.trig)
      fail("trig_retry_error");
    if (visible >= REPORT_DELAY + 1 && all_effective(visible - REPORT_DELAY, visible - 1)
        && evt_progress_time !== 18'((visible - REPORT_DELAY) * 5))
      fail($sformatf("evt_progress_time %0d", evt_progress_time));
    total_order_error += cnt_order_error;
    total_ack_error += cnt_ack_error;
    total_matched += cnt_replay_matched;
    total_altered += cnt_replay_altered;
    total_unverified += cnt_replay_unverified;
    total_unverifiable += cnt_unverifiable;
    total_replay_order_error += cnt_replay_order_error;
  endtask

  function automatic bit all_effective(longint first, longint last);
    bit all;
    all = 1;
    for (longint y = first; y <= last; y++)
      all &= effective[y % HISTORY];
    return all;
  endfunction

  // Each falling edge: compare the outputs of this cycle, then apply the
  // line events that the test left in next_line for it
  always @(negedge clk) begin
    line_t reply_line;
    compare(cycle);
    rst_n = rst_next;
    armed = armed_next;
    line_history[cycle % HISTORY] = next_line;
    effective[cycle % HISTORY] = armed && rst_n;
    out_of_reset[cycle % HISTORY] = rst_n;

    frm_valid = next_line.frame;
    frm_intact = next_line.intact;
    frm_retry = next_line.retry;
    frm_kind = next_line.kind;
    frm_lane = next_line.lane;
    frm_seq = next_line.seq;
    frm_signature = next_line.signature;
    frm_length = next_line.length;
    frm_time = line_time(cycle);
    damage_seen = next_line.damage;
    frm_progress_time = 18'(cycle * 5);

    // the route and the partition's ack_in register
    if (cycle >= FRAME_DELAY)
      reply_line = line_history[(cycle - FRAME_DELAY) % HISTORY];
    else
      reply_line = '{default: 0};
    ack_in_valid = reply_line.reply;
    ack_in_nak = reply_line.nak;
    ack_in_lane = reply_line.reply_lane;
    ack_in_seq = reply_line.reply_seq;

    run_reference();
    armed_before = armed && rst_n;
    next_line = '{default: 0};
    cycle++;
  end

  // Wait until the next cycle has taken next_line
  task automatic tick();
    longint target;
    target = cycle + 1;
    wait (cycle >= target);
  endtask

  // Stimulus helpers
  task automatic idle(int cycles);
    repeat (cycles)
      tick();
  endtask

  task automatic put_frame(int lane, int seq, int variant = 0);
    next_line.frame = 1;
    next_line.intact = 1;
    next_line.retry = 1;
    next_line.kind = 0;
    next_line.lane = 3'(lane);
    next_line.seq = 12'(seq);
    next_line.signature = signature_of(lane, 12'(seq), variant);
    next_line.length = length_of(lane, 12'(seq));
  endtask

  task automatic put_reply(int lane, bit nak, int seq);
    next_line.reply = 1;
    next_line.nak = nak;
    next_line.reply_lane = 3'(lane);
    next_line.reply_seq = 12'(seq);
  endtask

  task automatic send(int lane, int seq, int variant = 0);
    put_frame(lane, seq, variant);
    tick();
    tick();
  endtask

  task automatic send_run(int lane, int first, int count);
    for (int i = 0; i < count; i++)
      send(lane, first + i);
  endtask

  task automatic ack(int lane, int seq);
    put_reply(lane, 0, seq);
    tick();
    tick();
  endtask

  task automatic nak(int lane, int seq);
    put_reply(lane, 1, seq);
    tick();
    tick();
  endtask

  task automatic damaged_frame();
    next_line.frame = 1;
    next_line.intact = 0;
    tick();
    tick();
  endtask

  task automatic abandoned_codeword();
    next_line.damage = 1;
    tick();
  endtask

  task automatic arm_tracker();
    armed_next = 1;
    tick();
  endtask

  task automatic drain();
    idle(REPORT_DELAY + 2);
  endtask

  // Checks on what a test saw
  task automatic expect_total(string name, int seen, int wanted);
    if (seen != wanted)
      fail($sformatf("%s: %0d, wanted %0d", name, seen, wanted));
  endtask

  task automatic expect_no_errors();
    expect_total("order errors", total_order_error, 0);
    expect_total("ACK errors", total_ack_error, 0);
    expect_total("replay order errors", total_replay_order_error, 0);
    expect_total("altered replays", total_altered, 0);
  endtask

  // The last report of that number counts
  task automatic expect_report(int lane, int seq, int result);
    for (int i = reports.size() - 1; i >= 0; i--)
      if (reports[i].lane == lane && reports[i].seq == 12'(seq)) begin
        if (reports[i].result != result)
          fail($sformatf("replay of lane %0d seq %0d: result %0d, wanted %0d", lane, seq,
                         reports[i].result, result));
        return;
      end
    fail($sformatf("no replay report for lane %0d seq %0d", lane, seq));
  endtask

  task automatic clear_totals();
    total_order_error = 0;
    total_ack_error = 0;
    total_matched = 0;
    total_altered = 0;
    total_unverified = 0;
    total_unverifiable = 0;
    total_replay_order_error = 0;
    reports.delete();
  endtask

  function automatic bit [103:0] default_shares();
    bit [103:0] shares;
    for (int v = 0; v < 8; v++)
      shares[13*v +: 13] = {4'd6, 9'(64 * v)};
    return shares;
  endfunction

  `include "retry_tests.svh"

  initial begin
    string test;
    int seed;
    model = new();
    lane_share = default_shares();
    next_line = '{default: 0};
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("retry tracker test %s, seed %0d", test, seed);

    // Reset
    rst_next = 0;
    armed_next = 0;
    idle(4);
    rst_next = 1;
    idle(2);

    run_test(test, seed);
    drain();

    if (expected.num() != 0)
      fail($sformatf("%0d expected output cycles never compared", expected.num()));
    $display("  %0d cycles, %0d replay reports checked", cycle, checked_reports);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("  %0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
