// Top-level testbench
`timescale 1ns/1ps
`include "lrc_defs.vh"

module lrc_top_tb;
  import tb_report::*;

  localparam int DECODE_LATENCY = `LRC_DECODE_LATENCY;
  localparam int CHIEN_POSITIONS = `LRC_CHIEN_POSITIONS;
  localparam int TRIG_MONITOR_CYCLES = `LRC_TRIG_MONITOR_CYCLES;
  localparam int TIME_BITS = `LRC_TIME_BITS;
  localparam int TIME_MASK = (1 << TIME_BITS) - 1;
  localparam int BEATS = 34;
  localparam int CAPTURE_ROWS = 256;
  localparam int PARTITIONS = 8;

  // Cycles from the cycle in which core_rst_n rises at the pin to the first
  // cycle in which every partition is out of reset and its time is 0
  localparam int CORE_RESET_RELEASE = 4;

  // Top registers
  localparam int TOP = 16'h8000;
  localparam int TOP_INFO = TOP | 16'h000;
  localparam int ARM = TOP | 16'h001;
  localparam int ARM_STATUS = TOP | 16'h002;
  localparam int RETRY_WINDOW = TOP | 16'h003;
  localparam int TRIG_MASK = TOP | 16'h004;
  localparam int TRIG_CTRL = TOP | 16'h005;
  localparam int TRIG_OUT_SEL = TOP | 16'h006;
  localparam int TRIG_STATUS = TOP | 16'h007;
  localparam int FREEZE = TOP | 16'h008;
  localparam int READOUT = TOP | 16'h009;
  localparam int READOUT_STATUS = TOP | 16'h00A;
  localparam int RETRY_LATE = TOP | 16'h010;
  localparam int RETRY_TIMELY = TOP | 16'h014;

  // Partition registers
  localparam int DIR_INFO = 8'h00;
  localparam int DIR_STATUS = 8'h01;
  localparam int RETRY_ETHERTYPE = 8'h02;
  localparam int CAPTURE_POST = 8'h03;
  localparam int LANE_SHARE = 8'h08;
  localparam int CODEWORDS = 8'h10;
  localparam int CORRECTED_SYMBOLS = 8'h11;
  localparam int UNCORRECTABLE = 8'h12;
  localparam int FRAMES = 8'h15;

  // Cycles in a readout packet with axis_tready high and no word ready; the
  // FIFO covers the round trip, so after the first word the readout must
  // keep up with the sink
  localparam int READOUT_BUBBLES = 4;

  // Bench counts and checks that the expected lists name
  localparam int SEEN_PULSES = 16'h9100;
  localparam int READOUT_CHECK = 16'h9110;
  localparam int PULSE_AFTER_AGE = 16'h9120;
  localparam int PULSE_AFTER_LINE = 16'h9130;

  // A NAK that no replay answers must be flagged late, either soon after its
  // window or else exactly at this age. The lane scan and the trigger path
  // add a few cycles before trig_out, and a flag by progress waits for the
  // codeword that passes the deadline to be decoded and parsed.
  localparam int AGE_LIMIT = 1 << (TIME_BITS - 1);
  localparam int AGE_SLACK = 19;
  localparam int ON_TIME_SLACK = DECODE_LATENCY + 4 * BEATS;

  // Actions at a stream line
  localparam int ACT_ARM = 1;
  localparam int ACT_FREEZE = 2;
  localparam int ACT_WRITE = 3;
  localparam int ACT_TRIG_IN = 5;
  localparam int ACT_HOLD = 7;

  real period_ns;
  real reg_period_ns;
  string test;
  int seed;
  int watchdog_cycles;
  bit verbose;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic [31:0] cycle;
  int time_zero;
  int core_release_cycle;

  logic [PARTITIONS-1:0] pcs_valid;
  logic [PARTITIONS-1:0] pcs_start;
  logic [159:0] pcs_data [PARTITIONS];

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [127:0] axis_tdata;
  logic         axis_tvalid;
  logic         axis_tlast;
  logic [2:0]   axis_tuser;
  logic         axis_tready;
  logic [3:0]   trig_in;
  logic [3:0]   trig_out;
  logic         scan_en;
  logic [15:0]  scan_out [PARTITIONS];
  logic [7:0]   scan_top_out;

  // PCS sources, partition n = 0..3 for a0..a3 and 4..7 for b0..b3
  for (genvar n = 0; n < PARTITIONS; n++) begin : g_source
    pcs_source u_source (
      .clk   (core_clk),
      .cycle (cycle),
      .valid (pcs_valid[n]),
      .start (pcs_start[n]),
      .data  (pcs_data[n])
    );
  end

  case_tables u_case ();

  reg_host u_host (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .core_rst_n (core_rst_n),
    .req        (reg_req),
    .write      (reg_write),
    .addr       (reg_addr),
    .wdata      (reg_wdata),
    .ack        (reg_ack),
    .rdata      (reg_rdata)
  );

  axis_sink u_sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .cycle  (cycle),
    .tdata  (axis_tdata),
    .tvalid (axis_tvalid),
    .tlast  (axis_tlast),
    .tuser  (axis_tuser),
    .tready (axis_tready)
  );

  lrc_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .pcs_a0_valid (pcs_valid[0]),
    .pcs_a0_start (pcs_start[0]),
    .pcs_a0_data  (pcs_data[0]),
    .pcs_a1_valid (pcs_valid[1]),
    .pcs_a1_start (pcs_start[1]),
    .pcs_a1_data  (pcs_data[1]),
    .pcs_a2_valid (pcs_valid[2]),
    .pcs_a2_start (pcs_start[2]),
    .pcs_a2_data  (pcs_data[2]),
    .pcs_a3_valid (pcs_valid[3]),
    .pcs_a3_start (pcs_start[3]),
    .pcs_a3_data  (pcs_data[3]),
    .pcs_b0_valid (pcs_valid[4]),
    .pcs_b0_start (pcs_start[4]),
    .pcs_b0_data  (pcs_data[4]),
    .pcs_b1_valid (pcs_valid[5]),
    .pcs_b1_start (pcs_start[5]),
    .pcs_b1_data  (pcs_data[5]),
    .pcs_b2_valid (pcs_valid[6]),
    .pcs_b2_start (pcs_start[6]),
    .pcs_b2_data  (pcs_data[6]),
    .pcs_b3_valid (pcs_valid[7]),
    .pcs_b3_start (pcs_start[7]),
    .pcs_b3_data  (pcs_data[7]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .axis_tdata   (axis_tdata),
    .axis_tvalid  (axis_tvalid),
    .axis_tlast   (axis_tlast),
    .axis_tuser   (axis_tuser),
    .axis_tready  (axis_tready),
    .trig_in      (trig_in),
    .trig_out     (trig_out),
    .scan_en      (scan_en),
    .scan_a0_in   (16'h0),
    .scan_a0_out  (scan_out[0]),
    .scan_a1_in   (16'h0),
    .scan_a1_out  (scan_out[1]),
    .scan_a2_in   (16'h0),
    .scan_a2_out  (scan_out[2]),
    .scan_a3_in   (16'h0),
    .scan_a3_out  (scan_out[3]),
    .scan_b0_in   (16'h0),
    .scan_b0_out  (scan_out[4]),
    .scan_b1_in   (16'h0),
    .scan_b1_out  (scan_out[5]),
    .scan_b2_in   (16'h0),
    .scan_b2_out  (scan_out[6]),
    .scan_b3_in   (16'h0),
    .scan_b3_out  (scan_out[7]),
    .scan_top_in  (8'h0),
    .scan_top_out (scan_top_out)
  );

  // Clocks and plusargs; reg_clk is offset so that its edges never meet core_clk's
  initial begin
    period_ns = 1.25;
    reg_period_ns = 10.0;
    test = "workload";
    seed = 1;
    watchdog_cycles = 100000;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(0.3);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    cycle = '0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trig_in = 4'h0;
    scan_en = 1'b0;
    time_zero = 0;
    core_release_cycle = -1;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge core_clk) begin
    if (int'(cycle) > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      finish_run({"lrc_top_tb ", test});
      $finish;
    end
  end

  // Sources by partition index
  `define SOURCE_CASE(n, call) \
    case (n) \
      0: return g_source[0].u_source.call; \
      1: return g_source[1].u_source.call; \
      2: return g_source[2].u_source.call; \
      3: return g_source[3].u_source.call; \
      4: return g_source[4].u_source.call; \
      5: return g_source[5].u_source.call; \
      6: return g_source[6].u_source.call; \
      default: return g_source[7].u_source.call; \
    endcase

  `define SOURCE_DO(n, call) \
    case (n) \
      0: g_source[0].u_source.call; \
      1: g_source[1].u_source.call; \
      2: g_source[2].u_source.call; \
      3: g_source[3].u_source.call; \
      4: g_source[4].u_source.call; \
      5: g_source[5].u_source.call; \
      6: g_source[6].u_source.call; \
      default: g_source[7].u_source.call; \
    endcase

  function automatic int src_codewords(int n);
    `SOURCE_CASE(n, codeword_count)
  endfunction

  function automatic bit src_abandoned(int n, int q);
    `SOURCE_CASE(n, cw_abandoned(q))
  endfunction

  function automatic int src_start(int n, int q);
    `SOURCE_CASE(n, cw_start(q))
  endfunction

  function automatic int src_last_cycle(int n, int q);
    `SOURCE_CASE(n, cw_last_cycle(q))
  endfunction

  function automatic int src_start_cycle(int n, int q);
    `SOURCE_CASE(n, cw_start_cycle(q))
  endfunction

  function automatic int src_find(int n, logic [159:0] value, int beat);
    `SOURCE_CASE(n, find_by_data(value, beat))
  endfunction

  function automatic int src_find_row(int n, logic [191:0] row, int beat, int zero);
    `SOURCE_CASE(n, find_row(row, beat, zero))
  endfunction

  function automatic logic [191:0] src_row(int n, int q, int beat, int zero, bit after_freeze);
    `SOURCE_CASE(n, expected_row(q, beat, zero, after_freeze))
  endfunction

  function automatic int src_line_now(int n);
    `SOURCE_CASE(n, line_now())
  endfunction

  function automatic bit src_finished(int n);
    `SOURCE_CASE(n, finished())
  endfunction

  function automatic bit src_running(int n);
    `SOURCE_CASE(n, running)
  endfunction

  task automatic src_load(int n, string base, string overlay);
    `SOURCE_DO(n, load(base, overlay))
  endtask

  task automatic src_hold_at(int n, int line);
    `SOURCE_DO(n, hold_at(line))
  endtask

  task automatic src_play(int n);
    `SOURCE_DO(n, play())
  endtask

  // Start every source between two edges, so that all send from the next one
  task automatic play_all();
    @(negedge core_clk);
    for (int n = 0; n < PARTITIONS; n++)
      src_play(n);
  endtask

  task automatic wait_all_stopped();
    bit busy;
    @(posedge core_clk);
    do begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int n = 0; n < PARTITIONS; n++)
        if (src_running(n))
          busy = 1'b1;
    end while (busy);
  endtask

  // The bench's copies of TRIG_OUT_SEL and RETRY_WINDOW, which a core reset
  // sets back
  logic [15:0] trig_out_sel;
  int retry_window;

  initial begin
    trig_out_sel = '0;
    retry_window = 4096;
  end

  // Resets at the pins; both assert and release away from either clock's edges
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 1'b1;
  endtask

  // The partitions' time is 0 CORE_RESET_RELEASE cycles after the cycle in
  // which core_rst_n rose
  logic core_rst_before;

  initial core_rst_before = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && core_rst_before !== 1'b1) begin
      core_release_cycle = int'(cycle);
      time_zero = int'(cycle) + CORE_RESET_RELEASE;
    end
    if (core_rst_n !== 1'b1) begin
      trig_out_sel = '0;
      retry_window = 4096;
    end
    core_rst_before <= core_rst_n;
  end

  task automatic write_reg(int address, logic [31:0] value);
    u_host.write_reg(16'(address), value);
    if (address == TRIG_OUT_SEL)
      trig_out_sel = value[15:0];
    if (address == RETRY_WINDOW)
      retry_window = int'(value[17:0]);
  endtask

  task automatic read_reg(int address, output logic [31:0] value);
    u_host.read_reg(16'(address), value);
  endtask

  task automatic expect_reg(int address, logic [31:0] expected, string what);
    u_host.expect_reg(16'(address), expected, what);
  endtask

  function automatic int dir_address(int n, int address);
    return (n << 12) | address;
  endfunction

  // trig_out: verdict pulses against the stream, other pulses counted
  int pulses [4];
  int pulse_cycles [4][$];
  int latency_seen_max;
  int verdict_first [4];
  int verdict_last [4];
  bit verdict_given [int];

  initial begin
    latency_seen_max = -1;
    for (int j = 0; j < 4; j++) begin
      pulses[j] = 0;
      verdict_first[j] = -1;
      verdict_last[j] = -1;
    end
  end

  always @(posedge core_clk) begin
    if (core_release_cycle >= 0 && int'(cycle) >= core_release_cycle + CORE_RESET_RELEASE + 2) begin
      for (int j = 0; j < 4; j++) begin
        int source;
        source = int'(trig_out_sel[4 * j +: 4]);
        if (trig_out[j] === 1'b1) begin
          pulses[j]++;
          pulse_cycles[j].push_back(int'(cycle));
          if (source >= 1 && source <= 8)
            check_verdict_pulse(j, source - 1);
          else if (source > 12)
            fail($sformatf("trig_out[%0d] pulsed in cycle %0d with selection %0d", j, cycle, source));
        end else if (trig_out[j] !== 1'b0) begin
          fail($sformatf("trig_out[%0d] is %b in cycle %0d", j, trig_out[j], cycle));
        end
      end
    end
  end

  function automatic void check_verdict_pulse(int j, int n);
    int found;
    int latency;
    int last;
    found = -1;
    for (int q = 0; q < src_codewords(n) && found < 0; q++)
      if (!src_abandoned(n, q) && src_last_cycle(n, q) == int'(cycle) - DECODE_LATENCY - TRIG_MONITOR_CYCLES)
        found = q;
    latency = DECODE_LATENCY;
    if (found < 0) begin
      for (int q = 0; q < src_codewords(n); q++) begin
        last = src_last_cycle(n, q);
        if (!src_abandoned(n, q) && last >= 0 && last < int'(cycle) && !verdict_given.exists(n * 4096 + q))
          latency = int'(cycle) - TRIG_MONITOR_CYCLES - last;
      end
      fail($sformatf("trig_out[%0d] verdict pulse of partition %0d in cycle %0d matches no codeword (%0d cycles after the last beat of the latest one without a verdict)",
                     j, n, cycle, latency));
    end else begin
      verdict_given[n * 4096 + found] = 1'b1;
    end
    if (latency > latency_seen_max)
      latency_seen_max = latency;
    if (verdict_first[j] < 0)
      verdict_first[j] = int'(cycle);
    verdict_last[j] = int'(cycle);
    if (verbose)
      note($sformatf("trig_out[%0d] verdict of partition %0d in cycle %0d: codeword %0d", j, n, cycle, found));
  endfunction

  // Nothing leaves the readout once the reset has reached its logic
  int reset_cycles;

  initial reset_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      reset_cycles <= reset_cycles + 1;
    else
      reset_cycles <= 0;
    if (core_release_cycle >= 0 && core_rst_n === 1'b0 && reset_cycles >= CORE_RESET_RELEASE &&
        axis_tvalid === 1'b1)
      fail($sformatf("axis_tvalid high in cycle %0d while core_rst_n is low", cycle));
  end

  bit ack_forbidden;

  initial ack_forbidden = 1'b0;

  always @(posedge reg_clk) begin
    if (ack_forbidden && reg_ack === 1'b1)
      fail("reg_ack high while the core domain is in reset");
  end

  // Stream actions, taken in the cycle in which their line is on the pins of partition 0
  int action_next;
  int pending_writes [$];
  logic [31:0] pending_values [$];

  initial action_next = 0;

  always @(posedge core_clk) begin
    int line;
    line = src_line_now(0);
    while (line >= 0 && action_next < u_case.action_count && u_case.action_line(action_next) <= line) begin
      case (u_case.action_kind(action_next))
        ACT_ARM: begin
          pending_writes.push_back(ARM);
          pending_values.push_back(u_case.action_value(action_next));
        end
        ACT_FREEZE: begin
          pending_writes.push_back(FREEZE);
          pending_values.push_back(1);
        end
        ACT_WRITE: begin
          pending_writes.push_back(u_case.action_address(action_next));
          pending_values.push_back(u_case.action_value(action_next));
        end
        ACT_TRIG_IN: trig_in <= 4'(u_case.action_value(action_next));
        ACT_HOLD: ;
        default: fail($sformatf("unknown action %0d", u_case.action_kind(action_next)));
      endcase
      action_next++;
    end
  end

  // Register writes that the stream asks for, made in order by one process
  initial begin
    forever begin
      @(posedge reg_clk);
      while (pending_writes.size() > 0) begin
        int address;
        logic [31:0] value;
        address = pending_writes.pop_front();
        value = pending_values.pop_front();
        write_reg(address, value);
      end
    end
  end

  // Case flow
  int segment;

  task automatic load_case(string tables);
    for (int n = 0; n < PARTITIONS; n++)
      src_load(n, {"tests/cases/", stream_lines[n]}, {"tests/cases/", stream_overlays[n]});
    u_case.load({"tests/cases/", tables});
    for (int i = 0; i < u_case.action_count; i++)
      if (u_case.action_kind(i) == ACT_HOLD)
        for (int n = 0; n < PARTITIONS; n++)
          src_hold_at(n, u_case.action_line(i));
    action_next = 0;
    verdict_given.delete();

    // Count trig_out pulses from the start of each case
    for (int j = 0; j < 4; j++) begin
      pulses[j] = 0;
      pulse_cycles[j].delete();
    end
  endtask

  task automatic apply_setup(int which);
    for (int i = 0; i < u_case.setup_count; i++)
      if (u_case.setup_segment(i) == which)
        write_reg(u_case.setup_address(i), u_case.setup_value(i));
  endtask

  task automatic drain(int cycles);
    repeat (cycles) @(posedge core_clk);
    while (pending_writes.size() > 0 || u_host.req === 1'b1)
      @(posedge core_clk);
  endtask

  task automatic check_expected(int which, string what);
    for (int i = 0; i < u_case.expect_count; i++) begin
      int address;
      logic [31:0] value;
      if (u_case.expect_segment(i) != which)
        continue;
      address = u_case.expect_address(i);
      value = u_case.expect_value(i);
      if (address >= READOUT_CHECK && address < READOUT_CHECK + PARTITIONS) begin
        read_capture(address - READOUT_CHECK, int'(value[24:16]), value[8:0] == 9'h1FF ? -1 : int'(value[8:0]),
                     $sformatf("%s segment %0d readout", what, which));
      end else if (address >= PULSE_AFTER_AGE && address < PULSE_AFTER_AGE + 4) begin
        int window_end;
        int deadline;
        bit found;
        window_end = g_source[0].u_source.line_cycle[value] + retry_window;
        deadline = g_source[0].u_source.line_cycle[value] + AGE_LIMIT;
        found = 1'b0;
        foreach (pulse_cycles[address - PULSE_AFTER_AGE][k]) begin
          int at;
          at = pulse_cycles[address - PULSE_AFTER_AGE][k];
          if ((at > window_end && at <= window_end + ON_TIME_SLACK) || (at >= deadline && at <= deadline + AGE_SLACK))
            found = 1'b1;
        end
        check(found, $sformatf("%s segment %0d: no pulse on trig_out[%0d] from the unanswered NAK's timer in cycles %0d to %0d or %0d to %0d",
                               what, which, address - PULSE_AFTER_AGE, window_end + 1, window_end + ON_TIME_SLACK,
                               deadline, deadline + AGE_SLACK));
      end else if (address >= PULSE_AFTER_LINE && address < PULSE_AFTER_LINE + 4) begin
        int earliest;
        int latest;
        bit found;
        earliest = g_source[0].u_source.line_cycle[value] + DECODE_LATENCY;
        latest = g_source[0].u_source.line_cycle[value] + ON_TIME_SLACK;
        found = 1'b0;
        foreach (pulse_cycles[address - PULSE_AFTER_LINE][k]) begin
          int at;
          at = pulse_cycles[address - PULSE_AFTER_LINE][k];
          if (at >= earliest && at <= latest)
            found = 1'b1;
        end
        check(found, $sformatf("%s segment %0d: no pulse on trig_out[%0d] from the progress of the codeword that ends at line %0d, in cycles %0d to %0d",
                               what, which, address - PULSE_AFTER_LINE, value, earliest, latest));
      end else if (address >= SEEN_PULSES && address < SEEN_PULSES + 4) begin
        check(pulses[address - SEEN_PULSES] == int'(value),
              $sformatf("%s segment %0d: %0d pulses on trig_out[%0d], expected %0d", what, which,
                        pulses[address - SEEN_PULSES], address - SEEN_PULSES, value));
      end else begin
        expect_reg(address, value, $sformatf("%s segment %0d", what, which));
      end
    end
  endtask

  // Time of the first segment's traffic, for the power window
  realtime traffic_from;
  realtime traffic_to;

  task automatic run_segments(string what, int drain_cycles = 600);
    segment = 0;
    while (!src_finished(0)) begin
      run_segment(what, drain_cycles);
      segment++;
    end
  endtask

  // Play the next segment of a case and check what it expects
  task automatic run_segment(string what, int drain_cycles = 600);
    apply_setup(segment);
    play_all();
    if (segment == 0)
      traffic_from = $realtime;
    wait_all_stopped();
    if (segment == 0)
      traffic_to = $realtime;
    drain(drain_cycles);
    check_expected(segment, what);
    note($sformatf("%s: segment %0d done", what, segment));
  endtask

  // Readout of one partition, checked row by row against its stream
  int last_bubbles;
  int last_duration;

  task automatic read_capture(int n, int capture_post, int expected_rows, string what);
    int count;
    int first_word;
    int first_bubbles;
    bit ok;
    start_readout(n, expected_rows, what, count, first_word, first_bubbles, ok);
    if (ok)
      collect_readout(n, count, first_word, first_bubbles, capture_post, what);
  endtask

  // Wait for the capture to stop, then start its readout
  task automatic start_readout(int n, int expected_rows, string what, output int count,
                               output int first_word, output int first_bubbles, output bit ok);
    logic [31:0] status;
    int waited;
    ok = 1'b0;
    count = 0;
    first_word = 0;
    first_bubbles = 0;
    waited = 0;
    do begin
      read_reg(dir_address(n, DIR_STATUS), status);
      waited++;
    end while (status[1] !== 1'b1 && waited < 200);
    if (status[1] !== 1'b1) begin
      fail($sformatf("%s: capture of partition %0d has not stopped", what, n));
      return;
    end
    count = int'(status[10:2]);
    if (expected_rows >= 0)
      check(count == expected_rows, $sformatf("%s: partition %0d holds %0d rows, expected %0d", what, n,
                                              count, expected_rows));
    first_word = u_sink.words.size();
    first_bubbles = u_sink.bubbles;
    write_reg(READOUT, (n << 1) | 1);
    ok = 1'b1;
  endtask

  // Collect a started readout's packet and compare every row
  task automatic collect_readout(int n, int count, int first_word, int first_bubbles, int capture_post,
                                 string what);
    logic [191:0] rows [$];
    logic [191:0] expected;
    int words;
    int waited;
    int q;
    int beat;
    int mismatches;
    int implied_zero;

    words = (count / 2) * 3 + (count % 2) * 2;
    if (count == 0) begin
      repeat (200) @(posedge core_clk);
      check(u_sink.words.size() == first_word,
            $sformatf("%s: an empty capture of partition %0d sent %0d words", what, n, u_sink.words.size() - first_word));
      expect_reg(READOUT_STATUS, n << 1, $sformatf("%s: READOUT_STATUS after an empty readout", what));
      return;
    end
    waited = 0;
    while (u_sink.words.size() < first_word + words && waited < 40 * words + 2000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (50) @(posedge core_clk);
    if (u_sink.words.size() != first_word + words) begin
      fail($sformatf("%s: partition %0d readout sent %0d words, expected %0d", what, n,
                     u_sink.words.size() - first_word, words));
      return;
    end
    last_bubbles = u_sink.bubbles - first_bubbles;
    last_duration = u_sink.word_cycle[first_word + words - 1] - u_sink.word_cycle[first_word] + 1;

    // Unpack three words into two rows, checking tlast and tuser
    for (int w = 0; w < words; w++) begin
      logic [131:0] word;
      word = u_sink.words[first_word + w];
      check(word[130:128] == 3'(n), $sformatf("%s: word %0d has tuser %0d, expected %0d", what, w, word[130:128], n));
      check(word[131] == (w == words - 1), $sformatf("%s: word %0d of %0d has tlast %b", what, w, words, word[131]));
    end
    for (int r = 0; r < count; r += 2) begin
      logic [127:0] w0;
      logic [127:0] w1;
      logic [127:0] w2;
      w0 = u_sink.words[first_word + (r / 2) * 3][127:0];
      w1 = u_sink.words[first_word + (r / 2) * 3 + 1][127:0];
      if (r + 1 < count) begin
        w2 = u_sink.words[first_word + (r / 2) * 3 + 2][127:0];
        rows.push_back({w1[63:0], w0});
        rows.push_back({w2, w1[127:64]});
      end else begin
        check(w1[127:64] == '0, $sformatf("%s: padding of the last word is %h", what, w1[127:64]));
        rows.push_back({w1[63:0], w0});
      end
    end

    // Find row 0 in the stream, then every row must follow in order. Beats
    // of idle blocks repeat, so the tag must match too where it can.
    beat = int'(rows[0][160 + 23 -: 6]);
    q = src_find_row(n, rows[0], beat, time_zero);
    if (q < 0)
      q = src_find(n, rows[0][159:0], beat);
    if (q < 0) begin
      fail($sformatf("%s: row 0 of partition %0d matches no beat of its stream", what, n));
      return;
    end
    implied_zero = src_start_cycle(n, q) - int'(rows[0][177:160]);
    check(implied_zero == time_zero,
          $sformatf("%s: partition %0d row 0 arrival time %0d puts its time 0 in cycle %0d, expected %0d",
                    what, n, rows[0][177:160], implied_zero, time_zero));
    if (count < CAPTURE_ROWS)
      check(beat == 0, $sformatf("%s: a capture of %0d rows starts at beat %0d", what, count, beat));
    mismatches = 0;
    for (int row = 0; row < count; row++) begin
      expected = src_row(n, q, beat, time_zero, capture_post > 0 && row == count - capture_post);
      if (rows[row] !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: partition %0d row %0d is %h, expected %h (codeword %0d beat %0d)",
                         what, n, row, rows[row], expected, q, beat));
      end
      beat++;
      if (beat == BEATS) begin
        beat = 0;
        q++;
        while (q < src_codewords(n) && src_abandoned(n, q))
          q++;
      end
    end
    checks++;
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d rows of partition %0d differ", what, mismatches, count, n));
    else
      note($sformatf("%s: partition %0d, %0d rows in %0d words match, %0d cycles, %0d bubbles", what, n,
                     count, words, last_duration, last_bubbles));
    check(last_bubbles <= READOUT_BUBBLES,
          $sformatf("%s: partition %0d readout left axis_tready unused in %0d cycles, more than %0d",
                    what, n, last_bubbles, READOUT_BUBBLES));
    expect_masked(READOUT_STATUS, 32'hF, n << 1, $sformatf("%s: READOUT_STATUS after the readout", what));
  endtask

  // Reset both domains and wait for the partitions
  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    fork
      core_reset_pulse(4);
      reg_reset_pulse(2);
    join
    repeat (40) @(posedge core_clk);
  endtask

  task automatic start_case(string tables);
    load_case(tables);
    power_up();
  endtask

  function automatic void print_figures(int j);
    int spacing;
    $display("FIGURE power_from_ns %0d", int'(traffic_from));
    $display("FIGURE power_to_ns %0d", int'(traffic_to));
    if (pulses[j] > 1) begin
      spacing = (verdict_last[j] - verdict_first[j] + (pulses[j] - 1) / 2) / (pulses[j] - 1);
      $display("FIGURE codeword_cycles %0d", spacing);
      $display("FIGURE decode_latency_cycles %0d", latency_seen_max);
    end else begin
      fail("no verdict pulses to measure the figures from");
    end
  endfunction

  // Tests
  initial begin
    #1;
    note($sformatf("lrc_top_tb test=%s seed=%0d core %0.3f ns, reg %0.3f ns, DECODE_LATENCY %0d",
                   test, seed, period_ns, reg_period_ns, DECODE_LATENCY));
    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "errors": test_errors();
      "retry": test_retry();
      "resets": test_resets();
      "arm": test_arm();
      "readout": test_readout();
      "breaks": test_breaks();
      "shares": test_shares();
      "arm_order": test_arm_order();
      "arm_timers": begin
        test_arm_timers();
        test_disarm_timers();
        test_disarm_progress();
        test_late_progress();
        test_stale_timers();
      end
      "arm_replies": begin
        test_arm_replies();
        test_rearm_replies();
        test_paused_replies();
      end
      "disarm_timers": test_disarm_timers();
      "rearm_replies": test_rearm_replies();
      "disarm_progress": test_disarm_progress();
      "late_progress": test_late_progress();
      "stale_timers": test_stale_timers();
      "paused_replies": test_paused_replies();
      "reset_ack": test_reset_ack();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run({"lrc_top_tb ", test});
    $finish;
  end

  // Stream files of each partition: the lines, and the errors and tables of this use
  string stream_lines [PARTITIONS];
  string stream_overlays [PARTITIONS];

  function automatic void use_streams(string lines, string overlays);
    for (int n = 0; n < PARTITIONS; n++) begin
      stream_overlays[n] = $sformatf("%s_%s%0d", overlays, n < 4 ? "a" : "b", n % 4);
      stream_lines[n] = (lines == "") ? stream_overlays[n] : lines;
    end
  endfunction

  // Links 2 and 3 carry the streams of links 0 and 1
  function automatic void use_link_pairs(string base);
    for (int n = 0; n < PARTITIONS; n++) begin
      stream_overlays[n] = $sformatf("%s_%s%0d", base, n < 4 ? "a" : "b", (n % 4) % 2);
      stream_lines[n] = stream_overlays[n];
    end
  endfunction

  // Sustained workload on all eight partitions
  task automatic test_workload();
    watchdog_cycles = 40000;
    use_link_pairs("top_workload");
    start_case("top_workload");
    u_sink.set_ready(1, 70);
    fork
      run_segments("workload");
      begin
        // Read two frozen captures while the traffic goes on
        while (!src_running(0))
          @(posedge core_clk);
        read_capture(2, 128, 256, "workload");
        read_capture(5, 128, 256, "workload");
        check(!src_finished(0), "the workload ended before its readouts did");
      end
    join
    print_figures(1);
  endtask

  // Every link disarmed with line data arriving, and every gated clock of
  // the partitions and the top still while no register is accessed
  string chip_units [$] = '{"dut."};
  string no_units [$];

  task automatic test_idle();
    watchdog_cycles = 20000;
    use_link_pairs("top_workload");
    start_case("top_idle");
    fork
      run_segments("idle");
      begin
        wait (g_source[0].u_source.running === 1'b1);
        count_gate_edges();
        wait_all_stopped();
        check_gates_still("idle: line data on every partition, every link disarmed", chip_units, no_units);
      end
    join
    $display("FIGURE power_from_ns %0d", int'(traffic_from));
    $display("FIGURE power_to_ns %0d", int'(traffic_to));
  endtask

  task automatic test_errors();
    watchdog_cycles = 40000;
    use_streams("top_errors_lines", "top_errors");
    start_case("top_errors");
    run_segments("errors");
  endtask

  task automatic test_retry();
    watchdog_cycles = AGE_LIMIT + 40000;
    use_streams("", "top_retry");
    start_case("top_retry");
    segment = 0;
    run_segment("retry", 1500);
    segment = 1;
    run_segment("retry", AGE_LIMIT + 400);
  endtask

  // Partition addresses that hold no register
  localparam logic [7:0] UNUSED_DIR_ADDRESSES [4] = '{8'h04, 8'h07, 8'h20, 8'hFF};

  // Register address decode and the top's read-write registers
  task automatic check_register_map();
    logic [31:0] value;
    expect_reg(TOP_INFO, DECODE_LATENCY | (PARTITIONS << 8), "TOP_INFO");
    for (int n = 0; n < PARTITIONS; n++) begin
      expect_reg(dir_address(n, DIR_INFO), CHIEN_POSITIONS | (DECODE_LATENCY << 8), $sformatf("DIR_INFO of %0d", n));
      expect_reg(dir_address(n, 12'h100 | DIR_INFO), 0, $sformatf("partition %0d with address bits 11:8 set", n));
    end
    foreach (UNUSED_DIR_ADDRESSES[i]) begin
      write_reg(dir_address(i % PARTITIONS, UNUSED_DIR_ADDRESSES[i]), 32'hFFFFFFFF);
      expect_reg(dir_address(i % PARTITIONS, UNUSED_DIR_ADDRESSES[i]), 0,
                 $sformatf("unused address 0x%02h of partition %0d", UNUSED_DIR_ADDRESSES[i], i % PARTITIONS));
    end
    write_reg(dir_address(2, 12'h300 | CAPTURE_POST), 77);
    expect_reg(dir_address(2, CAPTURE_POST), 128, "CAPTURE_POST after a write with address bits 11:8 set");
    for (int n = 0; n < PARTITIONS; n++) begin
      write_reg(dir_address(n, RETRY_ETHERTYPE), 32'h5A5A0800 ^ n);
      expect_reg(dir_address(n, RETRY_ETHERTYPE), 32'h0800 ^ n, $sformatf("RETRY_ETHERTYPE of %0d", n));
      write_reg(dir_address(n, RETRY_ETHERTYPE), 32'h88B5);
      write_reg(dir_address(n, 8'h1F), 32'h1234A5C3 + n);
      expect_reg(dir_address(n, 8'h1F), 32'h1234A5C3 + n, $sformatf("OTHER_FRAMES of %0d after a write", n));
    end
    for (int target = 9; target < 16; target++) begin
      write_reg((target << 12) | 16'h001, 32'hFFFFFFFF);
      expect_reg((target << 12) | 16'h001, 0, $sformatf("target %0d", target));
    end
    expect_reg(ARM, 0, "ARM after writes to other targets");
    expect_reg(TOP | 16'h0FF, 0, "an unused top address");
    write_reg(RETRY_WINDOW, 32'hFFFFFFFF);
    expect_reg(RETRY_WINDOW, 32'h3FFFF, "RETRY_WINDOW");
    write_reg(RETRY_WINDOW, 4096);
    write_reg(TRIG_OUT_SEL, 32'hFFFFFFFF);
    expect_reg(TRIG_OUT_SEL, 32'hFFFF, "TRIG_OUT_SEL");
    write_reg(TRIG_OUT_SEL, 0);
    write_reg(TRIG_CTRL, 32'hFFFFFFFF);
    expect_reg(TRIG_CTRL, 32'hFF, "TRIG_CTRL");
    write_reg(TRIG_CTRL, 0);
    write_reg(TRIG_MASK, 32'hA5A5A5A5);
    expect_reg(TRIG_MASK, 32'hA5A5A5A5, "TRIG_MASK");
    write_reg(TRIG_MASK, 0);
    write_reg(RETRY_LATE + 2, 32'h12345678);
    expect_reg(RETRY_LATE + 2, 32'h12345678, "RETRY_LATE 2 after a write");
    write_reg(RETRY_TIMELY + 1, 32'h9ABCDEF0);
    expect_reg(RETRY_TIMELY + 1, 32'h9ABCDEF0, "RETRY_TIMELY 1 after a write");
    write_reg(TOP_INFO, 0);
    expect_reg(TOP_INFO, DECODE_LATENCY | (PARTITIONS << 8), "TOP_INFO after a write");
  endtask

  // Take the register port for a transfer that the test drives by hand
  task automatic take_host();
    while (u_host.owned)
      @(posedge reg_clk);
    u_host.owned = 1'b1;
  endtask

  task automatic give_host();
    u_host.owned = 1'b0;
  endtask

  // Register reset, then core reset, each alone in mid-traffic and under an
  // open transfer; then accesses in the first cycle after each reset
  task automatic test_resets();
    logic [31:0] value;
    int count;
    int first_word;
    int first_bubbles;
    bit ok;
    watchdog_cycles = 60000;
    use_link_pairs("top_workload");
    start_case("top_resets");

    // Segment 0: the core domain must not notice a register reset
    apply_setup(0);
    play_all();
    repeat (1200) @(posedge core_clk);
    take_host();
    u_host.raise(1'b1, 16'(dir_address(3, CAPTURE_POST)), 77);
    @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 1'b0;
    u_host.abandon();
    repeat (2) @(posedge reg_clk);
    repeat (3) begin
      @(posedge reg_clk);
      check(reg_ack !== 1'b1, "reg_ack high while reg_rst_n is low");
    end
    #(reg_period_ns / 4.0);
    reg_rst_n = 1'b1;
    u_host.raise(1'b0, 16'(TOP_INFO), 0);
    u_host.wait_ack(ok, value, 400);
    check(ok, "no reg_ack for a request raised in the first reg_clk cycle after reg_rst_n");
    check(value === (DECODE_LATENCY | (PARTITIONS << 8)),
          $sformatf("TOP_INFO right after reg_rst_n reads 0x%08h", value));
    u_host.drop();
    give_host();
    read_reg(dir_address(3, CAPTURE_POST), value);
    check(value == 128 || value == 77, $sformatf("CAPTURE_POST after an aborted write reads %0d", value));
    expect_reg(ARM, 32'hF, "ARM after a register reset");
    wait_all_stopped();
    drain(600);
    check_expected(0, "resets");
    note("resets: register reset alone done");

    // Segment 1: core reset under a stalled readout and an open write; the
    // request still high afterwards is a new one
    play_all();
    write_reg(FREEZE, 1);
    u_sink.set_ready(2, 0);
    start_readout(0, -1, "readout cut by a core reset", count, first_word, first_bubbles, ok);
    repeat (100) @(posedge core_clk);
    check(axis_tvalid === 1'b1, "no word waits for axis_tready before the core reset");
    take_host();
    u_host.raise(1'b1, 16'(RETRY_WINDOW), 32'h1234);
    @(posedge reg_clk);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    ack_forbidden = 1'b1;
    repeat (30) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    repeat (CORE_RESET_RELEASE) @(posedge core_clk);
    ack_forbidden = 1'b0;
    u_host.wait_ack(ok, value, 400);
    check(ok, "a reg_req held through a core reset was not acknowledged after it");
    u_host.drop();
    give_host();
    check(u_sink.words.size() == first_word, "words were taken while axis_tready was low");
    u_sink.set_ready(1, 50);
    repeat (50) @(posedge core_clk);
    check(u_sink.words.size() == first_word, "the readout went on after a core reset");
    expect_reg(READOUT_STATUS, 0, "READOUT_STATUS after a core reset");
    expect_reg(RETRY_WINDOW, 32'h1234, "RETRY_WINDOW written by the request held through a core reset");
    expect_reg(ARM, 0, "ARM after a core reset");
    expect_masked(ARM_STATUS, 32'hFF0, 0, "ARM_STATUS after a core reset");
    expect_reg(TRIG_MASK, 0, "TRIG_MASK after a core reset");
    for (int n = 0; n < PARTITIONS; n++)
      expect_reg(dir_address(n, CODEWORDS), 0, $sformatf("CODEWORDS of %0d after a core reset", n));

    // Arm again in mid-traffic: no false error and no trigger
    write_reg(TRIG_MASK, 32'h44444444);
    write_reg(ARM, 32'hF);
    wait_all_stopped();
    drain(600);
    check_no_false_errors("after a core reset");
    note("resets: core reset alone done");

    // Segment 2: a start beat in the first cycle out of reset, with every
    // link disarmed by the reset
    core_reset_pulse(12);
    repeat (CORE_RESET_RELEASE - 1) @(posedge core_clk);
    play_all();
    @(posedge core_clk);
    @(posedge core_clk);
    check(g_source[0].u_source.line_cycle[120 * BEATS] == time_zero,
          $sformatf("the first line went out in cycle %0d, not in the first cycle %0d out of reset",
                    g_source[0].u_source.line_cycle[120 * BEATS], time_zero));
    repeat (150) @(posedge core_clk);
    expect_reg(dir_address(0, CODEWORDS), 0, "CODEWORDS of disarmed partition 0");
    expect_reg(dir_address(6, 16'h13), 0, "FRAMING_ERRORS of disarmed partition 6");
    write_reg(ARM, 32'hF);
    wait_all_stopped();
    drain(600);
    check_no_false_errors("after the last reset");
    write_reg(ARM, 32'h0);
    for (int n = 0; n < PARTITIONS; n++) begin
      read_reg(dir_address(n, CODEWORDS), value);
      check(value > 0 && value < 30, $sformatf("partition %0d counted %0d codewords after arming", n, value));
    end
    check_register_map();
  endtask

  task automatic expect_masked(int address, logic [31:0] mask, logic [31:0] expected, string what);
    u_host.expect_masked(16'(address), mask, expected, what);
  endtask

  // Error counters zero and no trigger
  task automatic check_no_false_errors(string what);
    for (int n = 0; n < PARTITIONS; n++) begin
      expect_reg(dir_address(n, 16'h18), 0, $sformatf("ORDER_ERRORS of %0d %s", n, what));
      expect_reg(dir_address(n, 16'h19), 0, $sformatf("ACK_ERRORS of %0d %s", n, what));
      expect_reg(dir_address(n, 16'h1B), 0, $sformatf("REPLAYS_ALTERED of %0d %s", n, what));
      expect_reg(dir_address(n, 16'h1E), 0, $sformatf("REPLAY_ORDER_ERRORS of %0d %s", n, what));
    end
    expect_masked(TRIG_STATUS, 32'h1, 0, $sformatf("TRIG_STATUS %s", what));
  endtask

  // Arming each link in mid-traffic, then an arm request held by a stalled readout
  task automatic test_arm();
    logic [31:0] value;
    int count;
    int first_word;
    int first_bubbles;
    int waited;
    bit ok;
    watchdog_cycles = 60000;
    use_link_pairs("top_workload");
    start_case("top_arm");

    // Segment 0: links armed one by one at arbitrary points of the traffic
    apply_setup(0);
    play_all();
    wait_all_stopped();
    drain(600);
    check_expected(0, "arm");
    for (int n = 0; n < PARTITIONS; n++) begin
      read_reg(dir_address(n, CODEWORDS), value);
      check(value > 0, $sformatf("partition %0d counted no codeword after arming", n));
    end
    expect_masked(ARM_STATUS, 32'hFFF, 32'hFF0, "ARM_STATUS with every link armed");

    // Segment 1: freeze, disarm link 1 and read its b side with axis_tready low
    write_reg(dir_address(5, CAPTURE_POST), 64);
    play_all();
    repeat (100) @(posedge core_clk);
    write_reg(FREEZE, 1);
    write_reg(TRIG_STATUS, 32'h1FF);
    // Partition 3 sees no uncorrectable codeword from here on, so any is a
    // codeword cut short by the disarm of its link
    write_reg(TRIG_MASK, 32'h44445444);
    write_reg(ARM, 32'h5);
    waited = 0;
    do begin
      read_reg(ARM_STATUS, value);
      waited++;
    end while ((value[5] !== 1'b0 || value[9] !== 1'b0 || value[7] !== 1'b0 || value[11] !== 1'b0) && waited < 50);
    check(value[5] === 1'b0 && value[9] === 1'b0 && value[7] === 1'b0 && value[11] === 1'b0,
          $sformatf("links 1 and 3 not disarmed: ARM_STATUS 0x%03h", value));
    u_sink.set_ready(2, 0);
    start_readout(5, 256, "stalled readout", count, first_word, first_bubbles, ok);
    repeat (100) @(posedge core_clk);
    expect_reg(READOUT_STATUS, 32'h1 | (5 << 1), "READOUT_STATUS while stalled");
    write_reg(READOUT, 1);
    expect_reg(READOUT_STATUS, 32'h1 | (5 << 1) | (1 << 4), "READOUT_STATUS after a start while busy");
    write_reg(ARM, 32'hF);
    waited = 0;
    do begin
      read_reg(ARM_STATUS, value);
      waited++;
    end while ((value[7] !== 1'b1 || value[11] !== 1'b1) && waited < 20);
    check(value[1] === 1'b1 && value[5] === 1'b0 && value[9] === 1'b0 && value[3] === 1'b0 &&
          value[7] === 1'b1 && value[11] === 1'b1,
          $sformatf("ARM_STATUS 0x%03h while the readout of partition 5 stalls, expected link 1 held and link 3 armed",
                    value));
    u_sink.set_ready(1, 60);
    if (ok)
      collect_readout(5, count, first_word, first_bubbles, 64, "stalled readout");

    // The held arm is applied once the readout has fetched its last row
    waited = 0;
    do begin
      read_reg(ARM_STATUS, value);
      waited++;
    end while ((value[1] !== 1'b0 || value[5] !== 1'b1 || value[9] !== 1'b1 || value[7] !== 1'b1) && waited < 50);
    check(value[1] === 1'b0 && value[5] === 1'b1 && value[9] === 1'b1 && value[7] === 1'b1 && value[11] === 1'b1,
          $sformatf("ARM_STATUS 0x%03h after the readout, expected every link armed", value));
    expect_masked(dir_address(1, DIR_STATUS), 32'h3, 32'h1, "partition 1 armed again, its capture discarded");
    write_reg(READOUT, (1 << 1) | 1);
    expect_masked(READOUT_STATUS, 32'h11, 32'h10, "READOUT of a running capture");
    read_capture(0, 128, 256, "readout of an armed link's stopped capture");
    check(!src_finished(0), "the traffic ended before the arm test did");
    wait_all_stopped();
    drain(600);
    check_no_false_errors("after arming again");
  endtask

  // Early starts in bursts on every partition, then a disarm and a re-arm
  // folded into one line break
  task automatic test_breaks();
    watchdog_cycles = 30000;
    for (int n = 0; n < PARTITIONS; n++) begin
      stream_lines[n] = "top_breaks";
      stream_overlays[n] = "top_breaks";
    end
    start_case("top_breaks");
    run_segments("breaks");
  endtask

  // Share sizes above 9 on links 0 and 1; links 2 and 3 idle
  task automatic test_shares();
    watchdog_cycles = 20000;
    use_streams("", "top_shares");
    for (int n = 0; n < PARTITIONS; n++)
      if (n % 4 >= 2) begin
        stream_lines[n] = "top_shares_idle";
        stream_overlays[n] = "top_shares_idle";
      end
    start_case("top_shares");
    run_segments("shares");
  endtask

  // Readouts with axis_tready held, toggling and random, and a trig_in trigger
  task automatic test_readout();
    logic [31:0] value;
    int count;
    int first_word;
    int first_bubbles;
    bit ok;
    watchdog_cycles = 60000;
    for (int n = 0; n < PARTITIONS; n++) begin
      stream_overlays[n] = n < 4 ? "top_readout_a" : "top_readout_b";
      stream_lines[n] = stream_overlays[n];
    end
    start_case("top_readout");
    segment = 0;
    run_segment("readout");
    segment = 1;
    run_segment("readout");

    // Every capture, with a different sink each time
    u_sink.set_ready(1, 50);
    read_capture(0, 0, 102, "random ready");
    u_sink.set_ready(3, 0);
    read_capture(1, 0, 102, "toggling ready");
    u_sink.set_ready(1, 30);
    read_capture(2, 5, 107, "odd row count");
    u_sink.set_ready(0, 0);
    read_capture(4, 0, 102, "full rate");
    check(last_duration == 153 + last_bubbles,
          $sformatf("153 words took %0d cycles with axis_tready always high", last_duration));
    u_sink.set_ready(1, 85);
    read_capture(6, 256, 256, "256 rows after the freeze");
    read_capture(6, 256, 256, "the same capture read again");
    read_capture(3, 0, 0, "empty capture");
    read_capture(7, 0, 0, "empty capture");

    // A start while busy is refused and the stalled packet is kept whole
    u_sink.set_ready(2, 0);
    start_readout(5, 102, "busy readout", count, first_word, first_bubbles, ok);
    repeat (60) @(posedge core_clk);
    write_reg(READOUT, (6 << 1) | 1);
    expect_reg(READOUT_STATUS, 1 | (5 << 1) | (1 << 4), "READOUT_STATUS after a start while busy");
    u_sink.set_ready(1, 50);
    if (ok)
      collect_readout(5, count, first_word, first_bubbles, 0, "busy readout");

    // An arm request of link 3 that waits for a codeword refuses its readout
    write_reg(ARM, 32'hF);
    write_reg(READOUT, (7 << 1) | 1);
    expect_masked(READOUT_STATUS, 32'h11, 32'h10, "READOUT while the link's arm request waits");
    repeat (100) @(posedge core_clk);
    check(u_sink.words.size() == first_word + 153, "a refused readout sent words");

    // Link 3 armed: its captures fill, freeze and read out
    segment = 2;
    run_segment("readout");
    read_capture(3, 0, 136, "link 3 after arming");
    read_capture(7, 0, 136, "link 3 after arming");

    // Status bits clear on writing ones, and a freeze of stopped captures sets bit 0
    write_reg(TRIG_STATUS, 32'h1FF);
    expect_reg(TRIG_STATUS, 0, "TRIG_STATUS after writing ones");
    write_reg(FREEZE, 1);
    expect_reg(TRIG_STATUS, 1, "TRIG_STATUS after a FREEZE write");
    read_capture(7, 0, 136, "a capture frozen again");
  endtask

  // Arm changes that no released codeword follows, and NAKs on either side
  // of an arm change; the last segment waits for the NAK's age
  task automatic test_arm_order();
    watchdog_cycles = AGE_LIMIT + 40000;
    use_streams("", "top_order");
    start_case("top_order");
    segment = 0;
    run_segment("arm order: arming on an abandoned codeword");
    segment = 1;
    run_segment("arm order: disarm under the other direction's ACK");
    segment = 2;
    run_segment("arm order: retry timers across an arm change", AGE_LIMIT + 400);
  endtask

  // NAKs whose timers a disarm leaves running, then the link armed again
  // with one partition's start beat ahead of the other's
  task automatic test_arm_timers();
    watchdog_cycles = 80000;
    use_streams("", "top_timers");
    start_case("top_timers");
    segment = 0;
    run_segment("arm timers: a side first by 1 to 32 cycles, window 300");
    segment = 1;
    run_segment("arm timers: a side first by 9 to 33 cycles, b side first by 17, window 300");
    segment = 2;
    run_segment("arm timers: a side first by 4 to 31 cycles, window 300");
    segment = 3;
    run_segment("arm timers: a side first by 7 to 28 cycles, b side first by 1, window 300");
    segment = 4;
    run_segment("arm timers: first armed codeword replays the NAK's frame, window 20000");
  endtask

  // Disarms against the other direction's ACKs: folded into an earlier
  // break, during a pause of the other direction's codeword, and folded in
  // the cycle in which an older break is applied
  task automatic test_arm_replies();
    watchdog_cycles = 30000;
    use_streams("", "top_replies");
    start_case("top_replies");
    segment = 0;
    run_segment("arm replies: disarm folded into an earlier break, p 10 to 32");
    segment = 1;
    run_segment("arm replies: disarm folded into an earlier break, p 11 to 29");
    segment = 2;
    run_segment("arm replies: disarm during a pause of the other direction's codeword");
    segment = 3;
    run_segment("arm replies: disarm folded in the cycle in which an older break is applied");
  endtask

  // NAKs and replays of the codewords before a disarm that the two
  // partitions of a link apply 1 to 33 cycles apart
  task automatic test_disarm_timers();
    watchdog_cycles = int'(cycle) + 60000;
    use_streams("", "top_disarm");
    start_case("top_disarm");
    segment = 0;
    run_segment("disarm timers: NAK and replay reported after both disarms, a side first");
    segment = 1;
    run_segment("disarm timers: NAK and replay reported after both disarms, b side first");
    segment = 2;
    run_segment("disarm timers: NAK reported before the first disarm, replay after the second");
    segment = 3;
    run_segment("disarm timers: NAK reported before the first disarm, replay after the second, other order");
  endtask

  // Progress past a NAK's deadline before a disarm that the partitions
  // apply apart; the RTL misses the links where a_k disarms first
  task automatic test_disarm_progress();
    watchdog_cycles = int'(cycle) + 30000;
    use_streams("", "top_disarm_progress");
    start_case("top_disarm_progress");
    segment = 0;
    run_segment("disarm progress: progress past the window before the disarms, window 7");
    segment = 1;
    run_segment("disarm progress: progress past the window before the disarms, window 7, other order");
  endtask

  // ACKs of a codeword that pauses across the a side's disarm and its next
  // arming, then a control with the codeword ending before the arming
  task automatic test_rearm_replies();
    watchdog_cycles = int'(cycle) + 30000;
    use_streams("", "top_rearm");
    start_case("top_rearm");
    segment = 0;
    run_segment("rearm replies: pause 700 to 1200, disarmed 200 to 260 cycles");
    segment = 1;
    run_segment("rearm replies: pause 760 to 1100, disarmed 208 to 260 cycles");
    segment = 2;
    run_segment("rearm replies: codeword ends before the arming");
    segment = 3;
    run_segment("rearm replies: the last ACK of the paused codeword goes backwards");
  endtask

  // A NAK's deadline passed by a_k's codeword whose last beat is followed
  // in the next cycle by a_k's disarming start beat; the result must come
  // while the link is disarmed, and nothing more after the next arming
  task automatic test_late_progress();
    watchdog_cycles = int'(cycle) + 60000;
    use_streams("", "top_late_progress");
    start_case("top_late_progress");
    segment = 0;
    run_segment("late progress: a side disarms in the cycle after its codeword's last beat, window 6, disarmed");
    segment = 1;
    run_segment("late progress: armed again after the a side first disarm");
    segment = 2;
    run_segment("late progress: b side disarms during the a side codeword's pause, window 6, disarmed");
    segment = 3;
    run_segment("late progress: armed again after the b side first disarm");
  endtask

  // Stale timers across more than four arm changes of one partition
  task automatic test_stale_timers();
    watchdog_cycles = int'(cycle) + 60000;
    use_streams("", "top_stale_timers");
    start_case("top_stale_timers");
    segment = 0;
    run_segment("stale timers: replay paused across six or eight changes of the b side, window 20000");
    segment = 1;
    run_segment("stale timers: NAK paused across six or eight changes of the a side, window 6");
  endtask

  // ACKs of a codeword that pauses across two or three armings of the a
  // side, with no beat of the b side in the armed periods between
  task automatic test_paused_replies();
    watchdog_cycles = int'(cycle) + 60000;
    use_streams("", "top_paused_replies");
    start_case("top_paused_replies");
    segment = 0;
    run_segment("paused replies: pause 1600 to 2400 across two armings of the a side");
    segment = 1;
    run_segment("paused replies: pause 1600 to 2400 across three armings of the a side");
    segment = 2;
    run_segment("paused replies: the last ACK goes backwards, across two armings of the a side");
  endtask

  localparam logic [31:0] TOP_INFO_VALUE = DECODE_LATENCY | (PARTITIONS << 8);

  // Raise a read of TOP_INFO and count the reg_clk edges up to its reg_ack
  task automatic count_ack_edges(output int edges);
    take_host();
    u_host.raise(1'b0, 16'(TOP_INFO), 0);
    edges = 0;
    do begin
      @(posedge reg_clk);
      #1;
      edges++;
    end while (reg_ack !== 1'b1 && edges < 100);
    check(reg_ack === 1'b1 && reg_rdata === TOP_INFO_VALUE,
          $sformatf("reference read of TOP_INFO: reg_ack %b after %0d edges, reg_rdata 0x%08h", reg_ack, edges,
                    reg_rdata));
    u_host.drop();
    give_host();
  endtask

  // Raise a read of TOP_INFO and assert a reset 0.5 ns before the edge that
  // raises its reg_ack, then check that edge
  task automatic reset_before_ack(int edges, bit core, string what);
    logic [31:0] value;
    read_reg(RETRY_WINDOW, value);
    check(value !== TOP_INFO_VALUE, $sformatf("%s: reg_rdata already holds the word that the read returns", what));
    take_host();
    u_host.raise(1'b0, 16'(TOP_INFO), 0);
    repeat (edges - 1) @(posedge reg_clk);
    #(reg_period_ns - 0.5);
    check(reg_ack === 1'b0, $sformatf("%s: reg_ack is %b before the edge that should raise it", what, reg_ack));
    if (core)
      core_rst_n = 1'b0;
    else
      reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #1;
    check(reg_ack === 1'b1, $sformatf("%s: reg_ack is %b after the edge at which the completed read raises it",
                                      what, reg_ack));
    check(reg_rdata === TOP_INFO_VALUE, $sformatf("%s: reg_rdata is 0x%08h at that edge, expected 0x%08h", what,
                                                  reg_rdata, TOP_INFO_VALUE));
    if (core) begin
      u_host.drop();
    end else begin
      u_host.abandon();
      repeat (4) @(posedge reg_clk);
    end
    give_host();
    note($sformatf("%s: reg_ack %b and reg_rdata 0x%08h at the edge after the reset", what, reg_ack, reg_rdata));
  endtask

  task automatic release_resets();
    #(reg_period_ns / 4.0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (CORE_RESET_RELEASE + 40) @(posedge core_clk);
    expect_reg(TOP_INFO, TOP_INFO_VALUE, "TOP_INFO after the resets");
  endtask

  // Resets that assert just before a reg_clk edge must pass a synchronizer
  // before they reach a reg_clk flop
  task automatic test_reset_ack();
    int edges;
    bit ok;
    logic [31:0] value;
    watchdog_cycles = 30000;
    power_up();
    expect_reg(TOP_INFO, TOP_INFO_VALUE, "TOP_INFO after power-up");
    count_ack_edges(edges);
    note($sformatf("reset ack: a read of TOP_INFO is acknowledged at reg_clk edge %0d after the request", edges));

    // Core reset against a read that the core has completed
    reset_before_ack(edges, 1'b1, "core reset before the acknowledge");
    repeat (10) @(posedge reg_clk);
    release_resets();

    // Register reset against the same read
    count_ack_edges(edges);
    reset_before_ack(edges, 1'b0, "register reset before the acknowledge");
    repeat (10) @(posedge reg_clk);
    release_resets();

    // Core reset before the core takes the request: no acknowledge while
    // the core is in reset, then the held request is taken as a new one
    take_host();
    u_host.raise(1'b0, 16'(TOP_INFO), 0);
    #0.5;
    core_rst_n = 1'b0;
    repeat (12) begin
      @(posedge reg_clk);
      #1;
      check(reg_ack !== 1'b1, "reg_ack rose for a read that the core never completed");
    end
    #(reg_period_ns / 4.0);
    core_rst_n = 1'b1;
    u_host.wait_ack(ok, value, 400);
    check(ok && value === TOP_INFO_VALUE,
          $sformatf("a read held through a core reset: reg_ack %b, reg_rdata 0x%08h", ok, value));
    u_host.drop();
    give_host();
    note("reset ack: no acknowledge for a read that the core never completed");
    expect_reg(TOP_INFO, TOP_INFO_VALUE, "TOP_INFO at the end");
  endtask

endmodule
