// Link pair bench: ACK and NAK routing, retry-window timers
`timescale 1ns/1ps

module link_pair_tb;

  logic core_clk = 1'b0;
  always #0.625 core_clk = ~core_clk;
  logic core_reset_n = 1'b0;

  // Partition outputs, index 0 is partition a (k), 1 is partition b (k + 4)
  logic        ack_valid [2];
  logic        ack_nak [2];
  logic [2:0]  ack_lane [2];
  logic [11:0] ack_seq [2];
  logic [17:0] ack_time [2];
  logic        replay_valid [2];
  logic [2:0]  replay_lane [2];
  logic [11:0] replay_seq [2];
  logic [17:0] replay_time [2];
  logic [17:0] progress [2];
  logic        armed_in [2];
  logic [17:0] window = 18'd4096;
  logic        arm = 1'b0;

  wire         ack_in_valid [2];
  wire         ack_in_nak [2];
  wire  [2:0]  ack_in_lane [2];
  wire  [11:0] ack_in_seq [2];
  wire         cfg_arm;
  wire  [1:0]  armed;
  wire  [2:0]  late_count;
  wire  [1:0]  timely_count;
  wire         late_pulse;

  link_pair dut (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (1'b0),
    .arm                 (arm),
    .retry_window        (window),
    .cfg_arm             (cfg_arm),
    .a_ack_out_valid     (ack_valid[0]),
    .a_ack_out_nak       (ack_nak[0]),
    .a_ack_out_lane      (ack_lane[0]),
    .a_ack_out_seq       (ack_seq[0]),
    .a_ack_out_time      (ack_time[0]),
    .a_ack_out_end_time  (ack_time[0]),
    .a_ack_in_valid      (ack_in_valid[0]),
    .a_ack_in_nak        (ack_in_nak[0]),
    .a_ack_in_lane       (ack_in_lane[0]),
    .a_ack_in_seq        (ack_in_seq[0]),
    .a_ack_in_end_time   (),
    .a_evt_replay_valid  (replay_valid[0]),
    .a_evt_replay_lane   (replay_lane[0]),
    .a_evt_replay_seq    (replay_seq[0]),
    .a_evt_replay_time   (replay_time[0]),
    .a_evt_progress_time (progress[0]),
    .a_evt_armed         (armed_in[0]),
    .b_ack_out_valid     (ack_valid[1]),
    .b_ack_out_nak       (ack_nak[1]),
    .b_ack_out_lane      (ack_lane[1]),
    .b_ack_out_seq       (ack_seq[1]),
    .b_ack_out_time      (ack_time[1]),
    .b_ack_out_end_time  (ack_time[1]),
    .b_ack_in_valid      (ack_in_valid[1]),
    .b_ack_in_nak        (ack_in_nak[1]),
    .b_ack_in_lane       (ack_in_lane[1]),
    .b_ack_in_seq        (ack_in_seq[1]),
    .b_ack_in_end_time   (),
    .b_evt_replay_valid  (replay_valid[1]),
    .b_evt_replay_lane   (replay_lane[1]),
    .b_evt_replay_seq    (replay_seq[1]),
    .b_evt_replay_time   (replay_time[1]),
    .b_evt_progress_time (progress[1]),
    .b_evt_armed         (armed_in[1]),
    .armed               (armed),
    .late_count          (late_count),
    .timely_count        (timely_count),
    .late_pulse          (late_pulse)
  );

  int errors = 0;
  task automatic fail(string text);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, text);
  endtask

  int cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Time of the link, equal to the partitions'
  wire [17:0] now = dut.time_now;

  // Signed difference of two arrival times
  function automatic int difference(logic [17:0] later, logic [17:0] earlier);
    logic [17:0] raw = later - earlier;
    return raw[17] ? int'(raw) - (1 << 18) : int'(raw);
  endfunction

  // Outputs of the timers
  int late_total = 0;
  int timely_total = 0;
  int late_pulses = 0;
  always @(posedge core_clk) begin
    if (core_reset_n) begin
      late_total += late_count;
      timely_total += timely_count;
      if (late_pulse)
        late_pulses++;
      if (late_pulse !== (late_count != 3'd0))
        fail("late_pulse does not follow late_count");
    end
  end

  // ACK and NAK routing: exactly one register
  logic        sent_valid [2];
  logic [16:0] sent_word [2];
  int routed = 0;
  always @(posedge core_clk) begin
    for (int x = 0; x < 2; x++) begin
      if (core_reset_n && sent_valid[x] !== ack_in_valid[1 - x])
        fail($sformatf("ack_in_valid of %0d is %b, expected %b", 1 - x, ack_in_valid[1 - x], sent_valid[x]));
      if (core_reset_n && sent_valid[x] && {ack_in_nak[1 - x], ack_in_lane[1 - x], ack_in_seq[1 - x]} !== sent_word[x])
        fail("routed ACK or NAK differs");
      if (core_reset_n && sent_valid[x])
        routed++;
      sent_valid[x] <= ack_valid[x];
      sent_word[x] <= {ack_nak[x], ack_lane[x], ack_seq[x]};
    end
  end

  // Reference timers: direction y is the traffic of partition y
  bit          model_running [2][8];
  logic [11:0] model_expected [2][8];
  logic [17:0] model_nak_time [2][8];
  int model_late = 0;
  bit debug = 0;
  int model_timely = 0;

  task automatic model_clear();
    for (int y = 0; y < 2; y++)
      for (int v = 0; v < 8; v++)
        model_running[y][v] = 0;
  endtask

  // Apply the events driven this cycle: replays, then NAKs, then progress
  task automatic model_cycle();
    for (int y = 0; y < 2; y++) begin
      int v = replay_lane[y];
      if (replay_valid[y] && model_running[y][v] && model_expected[y][v] == replay_seq[y]) begin
        model_running[y][v] = 0;
        if (difference(replay_time[y], model_nak_time[y][v]) <= int'(window))
          model_timely++;
        else
          model_late++;
      end
    end
    for (int x = 0; x < 2; x++) begin
      int y = 1 - x;
      int v = ack_lane[x];
      if (ack_valid[x] && ack_nak[x]) begin
        if (model_running[y][v] && difference(progress[y], model_nak_time[y][v]) > int'(window))
          model_late++;
        model_running[y][v] = 1;
        model_expected[y][v] = ack_seq[x] + 12'd1;
        model_nak_time[y][v] = ack_time[x];
      end
    end
    for (int y = 0; y < 2; y++)
      for (int v = 0; v < 8; v++)
        if (model_running[y][v] && (difference(progress[y], model_nak_time[y][v]) > int'(window)
                                    || now - model_nak_time[y][v] >= 18'd131072)) begin
          model_running[y][v] = 0;
          model_late++;
          if (debug)
            $display("reference: timer %0d.%0d late at cycle %0d, nak %0d progress %0d now %0d", y, v, cycle, model_nak_time[y][v], progress[y], now);
        end
  endtask

  // Drive one cycle of partition outputs
  task automatic idle_outputs();
    for (int x = 0; x < 2; x++) begin
      ack_valid[x] = 1'b0;
      replay_valid[x] = 1'b0;
    end
  endtask

  task automatic step();
    model_cycle();
    @(posedge core_clk);
    #0.1;
    idle_outputs();
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic nak(int x, int lane, int seq, logic [17:0] arrival);
    ack_valid[x] = 1'b1;
    ack_nak[x] = 1'b1;
    ack_lane[x] = 3'(lane);
    ack_seq[x] = 12'(seq);
    ack_time[x] = arrival;
  endtask

  task automatic ack(int x, int lane, int seq, logic [17:0] arrival);
    ack_valid[x] = 1'b1;
    ack_nak[x] = 1'b0;
    ack_lane[x] = 3'(lane);
    ack_seq[x] = 12'(seq);
    ack_time[x] = arrival;
  endtask

  task automatic replay(int y, int lane, int seq, logic [17:0] arrival);
    replay_valid[y] = 1'b1;
    replay_lane[y] = 3'(lane);
    replay_seq[y] = 12'(seq);
    replay_time[y] = arrival;
  endtask

  // Settle and compare the totals with the reference
  task automatic settle_and_check(string what, int late_expected, int timely_expected);
    steps(40);
    if (late_total != model_late || timely_total != model_timely)
      fail($sformatf("%s: late %0d timely %0d, reference late %0d timely %0d",
                     what, late_total, timely_total, model_late, model_timely));
    if (late_expected >= 0 && (late_total != late_expected || timely_total != timely_expected))
      fail($sformatf("%s: late %0d timely %0d, expected late %0d timely %0d",
                     what, late_total, timely_total, late_expected, timely_expected));
    for (int y = 0; y < 2; y++)
      for (int v = 0; v < 8; v++) begin
        bit running = (y == 0) ? dut.g_direction[0].running[v] : dut.g_direction[1].running[v];
        if (running != model_running[y][v])
          fail($sformatf("%s: timer %0d.%0d running %b, reference %b", what, y, v, running, model_running[y][v]));
      end
    $display("link_pair_tb: %-34s late %0d timely %0d", what, late_total, timely_total);
  endtask

  logic [17:0] t;

  initial begin
    #50000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    for (int x = 0; x < 2; x++) begin
      ack_valid[x] = 0; ack_nak[x] = 0; ack_lane[x] = 0; ack_seq[x] = 0; ack_time[x] = 0;
      replay_valid[x] = 0; replay_lane[x] = 0; replay_seq[x] = 0; replay_time[x] = 0;
      progress[x] = 0; armed_in[x] = 0;
      sent_valid[x] = 0; sent_word[x] = 0;
    end
    model_clear();
    $display("link_pair_tb: start");
    repeat (5) @(posedge core_clk);
    #0.1;
    core_reset_n = 1'b1;
    arm = 1'b1;
    armed_in[0] = 1'b1;
    armed_in[1] = 1'b1;
    steps(10);
    if (cfg_arm !== 1'b1)
      fail("cfg_arm does not follow arm");

    // Run past the arming, so that every arrival time below comes after it
    steps(8192);

    // Route every ACK and NAK, with no timer for ACKs
    for (int i = 0; i < 300; i++) begin
      for (int x = 0; x < 2; x++)
        if ($urandom_range(1))
          ack(x, $urandom_range(7), $urandom_range(4095), 18'($urandom));
      step();
    end
    settle_and_check("ACK routing", 0, 0);

    // Timely and late replays, window edge included
    window = 18'd4096;
    progress[0] = now - 18'd2000;
    t = now - 18'd500;
    nak(1, 3, 99, t);
    steps(20);
    replay(0, 3, 100, t + 18'd4096);
    settle_and_check("replay at the window edge", 0, 1);
    nak(1, 3, 200, t);
    steps(20);
    replay(0, 3, 201, t + 18'd4097);
    settle_and_check("replay past the window", 1, 1);

    // A replay reported before its NAK's arrival time counts as timely
    nak(0, 5, 4095, t);
    steps(3);
    replay(1, 5, 0, t - 18'd10);
    settle_and_check("replay arrival before the NAK", 1, 2);

    // Replays of other lanes or numbers, and ACKs, leave the timer running
    nak(1, 2, 10, now - 18'd100);
    steps(4);
    replay(0, 2, 10, now);
    step();
    step();
    replay(0, 1, 11, now);
    ack(1, 2, 11, now);
    settle_and_check("unrelated replay and ACK", 1, 2);
    replay(0, 2, 11, now - 18'd50);
    settle_and_check("matching replay", 1, 3);

    // Late by progress, and the replay after it is ignored
    t = now - 18'd300;
    progress[0] = t - 18'd100;
    nak(1, 4, 500, t);
    steps(10);
    progress[0] = t + 18'd4096;
    steps(30);
    if (late_total != 1)
      fail("a timer fired with the progress time at the window edge");
    progress[0] = t + 18'd4097;
    settle_and_check("progress past the window", 2, 3);
    replay(0, 4, 501, t + 18'd4100);
    settle_and_check("replay after the timer fired", 2, 3);

    // A long replayed frame: progress holds at its arrival until it is reported
    window = 18'd1000;
    t = now - 18'd200;
    progress[1] = t - 18'd50;
    nak(0, 6, 1000, t);
    steps(5);
    progress[1] = t + 18'd900;
    steps(2500);
    replay(1, 6, 1001, t + 18'd900);
    step();
    progress[1] = t + 18'd3000;
    settle_and_check("long replayed frame", 2, 4);

    // A NAK during a replay: the old replay's frames do not stop the new timer
    window = 18'd4096;
    t = now - 18'd400;
    progress[0] = t;
    nak(1, 3, 99, t);
    steps(30);
    replay(0, 3, 100, t + 18'd100);
    steps(3);
    for (int s = 101; s <= 103; s++) begin
      replay(0, 3, s, t + 18'(s));
      steps(3);
    end
    nak(1, 3, 100, t + 18'd150);
    steps(3);
    for (int s = 104; s <= 107; s++) begin
      replay(0, 3, s, t + 18'(s));
      steps(3);
    end
    settle_and_check("NAK during a replay, old frames", 2, 5);
    replay(0, 3, 101, t + 18'd300);
    settle_and_check("NAK during a replay, new replay", 2, 6);

    // A second NAK before the first replay: the old timer counts neither way
    nak(1, 3, 99, t + 18'd310);
    steps(5);
    nak(1, 3, 100, t + 18'd320);
    steps(5);
    replay(0, 3, 100, t + 18'd330);
    steps(3);
    replay(0, 3, 101, t + 18'd340);
    settle_and_check("restart before the replay", 2, 7);

    // A replay and a NAK of one lane in one cycle: the replay closes the old timer
    nak(1, 1, 40, t + 18'd350);
    steps(5);
    replay(0, 1, 41, t + 18'd360);
    nak(1, 1, 50, t + 18'd370);
    settle_and_check("replay and NAK in one cycle", 2, 8);
    replay(0, 1, 51, t + 18'd380);
    settle_and_check("replay of the restarted timer", 2, 9);

    // A restart after the deadline passed counts the old timer late at once
    steps(10000);
    t = now - 18'd8000;
    progress[1] = t;
    nak(0, 7, 7, t);
    steps(2);
    progress[1] = t + 18'd5000;
    step();
    nak(0, 7, 8, t + 18'd1000);
    settle_and_check("restart after the deadline", 3, 9);
    replay(1, 7, 9, t + 18'd5010);
    settle_and_check("replay after the restart", 3, 10);

    // Restart a passed timer at every phase of the lane scan
    for (int offset = 0; offset < 12; offset++) begin
      t = now - 18'd6000;
      progress[1] = t;
      nak(0, 4, 20, t);
      steps(3);
      progress[1] = t + 18'd4200;
      steps(offset);
      nak(0, 4, 30, t + 18'd1000);
      steps(20);
      replay(1, 4, 31, t + 18'd4300);
      steps(5);
    end
    settle_and_check("restart at every scan phase", 15, 22);

    // Both directions late in one cycle
    t = now - 18'd6000;
    progress[0] = t;
    progress[1] = t;
    nak(0, 0, 1, t);
    nak(1, 0, 1, t);
    steps(5);
    replay(0, 0, 2, t + 18'd5000);
    replay(1, 0, 2, t + 18'd5000);
    settle_and_check("both directions late", 17, 22);

    // An arm change of either partition clears the link's timers
    nak(1, 5, 60, now);
    steps(5);
    armed_in[1] = 1'b0;
    steps(5);
    model_clear();
    replay(0, 5, 61, now);
    progress[0] = now;
    settle_and_check("arm change", 17, 22);
    armed_in[1] = 1'b1;
    steps(20);

    // A NAK half the time line old fires late without any progress
    window = 18'd4096;
    progress[0] = now;
    nak(1, 6, 300, now - 18'd10);
    steps(140000);
    settle_and_check("age limit", 18, 22);

    // Random traffic against the reference
    $display("link_pair_tb: random traffic");
    progress[0] = now - 18'd100;
    progress[1] = now - 18'd100;
    for (int round = 0; round < 20; round++) begin
      window = 18'($urandom_range(1500, 100));
      for (int i = 0; i < 3000; i++) begin
        for (int y = 0; y < 2; y++) begin
          if ($urandom_range(99) < 5) begin
            automatic logic [17:0] step_size = 18'($urandom_range(300));
            if (difference(now - 18'd100, progress[y] + step_size) > 0)
              progress[y] = progress[y] + step_size;
          end
          if ($urandom_range(99) < 6) begin
            automatic int lane = $urandom_range(3);
            automatic int seq = $urandom_range(1) ? int'(model_expected[y][lane]) : $urandom_range(7);
            replay(y, lane, seq, progress[y] + 18'($urandom_range(200)));
          end
        end
        for (int x = 0; x < 2; x++)
          if ($urandom_range(99) < 2)
            nak(x, $urandom_range(3), $urandom_range(6), now - 18'($urandom_range(1200, 100)));
          else if ($urandom_range(99) < 3)
            ack(x, $urandom_range(7), $urandom_range(4095), now);
        step();
      end
      steps(40);
      if (late_total != model_late || timely_total != model_timely) begin
        fail($sformatf("random round %0d: late %0d timely %0d, reference late %0d timely %0d",
                       round, late_total, timely_total, model_late, model_timely));
        break;
      end
    end
    settle_and_check("random traffic", -1, -1);
    $display("link_pair_tb: %0d ACKs and NAKs routed, %0d late pulses", routed, late_pulses);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
