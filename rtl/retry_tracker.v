// Retry tracker

`include "lrc_defs.vh"

module retry_tracker (
  input  wire                      core_clk,
  input  wire                      core_rst_n,
  input  wire                      scan_en,
  input  wire                      armed,
  input  wire                      line_change,
  input  wire                      line_change_level,
  input  wire [`LRC_TIME_BITS-1:0] line_change_time,
  input  wire                      line_change_beat,
  input  wire [`LRC_TIME_BITS-1:0] line_change_until,
  input  wire [`LRC_TIME_BITS-1:0] line_time,
  input  wire [103:0]              lane_share,

  // frames from the parser
  input  wire                      frm_valid,
  input  wire                      frm_intact,
  input  wire                      frm_retry,
  input  wire [1:0]                frm_kind,
  input  wire [2:0]                frm_lane,
  input  wire [11:0]               frm_seq,
  input  wire [31:0]               frm_signature,
  input  wire [13:0]               frm_length,
  input  wire [`LRC_TIME_BITS-1:0] frm_time,
  input  wire                      damage_seen,
  input  wire [`LRC_TIME_BITS-1:0] frm_progress_time,

  // replies from the partition's ack_in register
  input  wire                      ack_in_valid,
  input  wire                      ack_in_nak,
  input  wire [2:0]                ack_in_lane,
  input  wire [11:0]               ack_in_seq,
  input  wire [`LRC_TIME_BITS-1:0] ack_in_end_time,

  // reports
  output reg                       evt_replay_valid,
  output reg  [2:0]                evt_replay_lane,
  output reg  [11:0]               evt_replay_seq,
  output reg  [1:0]                evt_replay_result,
  output reg  [`LRC_TIME_BITS-1:0] evt_replay_orig_time,
  output reg  [`LRC_TIME_BITS-1:0] evt_replay_time,
  output wire [`LRC_TIME_BITS-1:0] evt_progress_time,

  // counter increments and trigger event
  output reg                       order_error,
  output reg                       ack_error,
  output reg                       replay_matched,
  output reg                       replay_altered,
  output reg                       replay_unverified,
  output reg  [1:0]                unverifiable,
  output reg                       replay_order_error,
  output reg                       retry_error
);

  localparam TIME_BITS = `LRC_TIME_BITS;
  localparam FRAME_DELAY = `LRC_ACK_ROUTE_CYCLES + 1;
  localparam REPORT_DELAY = FRAME_DELAY + 3;
  localparam EVENT_BITS = 2 + 3 + 12 + 32 + 14 + TIME_BITS;

  localparam MATCHED = 2'd0;
  localparam ALTERED = 2'd1;
  localparam UNVERIFIED = 2'd2;
  localparam UNVERIFIABLE = 2'd3;

  integer lane_index;
  integer stage;
  genvar lane;

  // Clock gate, open while armed and for REPORT_DELAY cycles after, and
  // while a reply from before a disarm is taken. The cycles after a disarm
  // carry the progress time of the last armed codewords out to the timers.
  wire                  gated_clk;
  reg  [REPORT_DELAY:1] armed_tail;
  wire                  armed_q;
  wire                  arm_start;
  wire                  reply_take;
  reg                   a2_valid;
  reg                   a3_valid;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (armed | (|armed_tail) | line_change | reply_take | a2_valid | a3_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (!core_rst_n)
      armed_tail <= {REPORT_DELAY{1'b0}};
    else
      armed_tail <= {armed_tail[REPORT_DELAY-1:1], armed};
  end

  assign armed_q = armed_tail[1];

  assign arm_start = armed & ~armed_q;

  // Lane shares, copied at arming
  reg [8:0] share_base [0:7];
  reg [3:0] share_log2 [0:7];

  always @(posedge gated_clk) begin
    if (arm_start) begin
      for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
        share_base[lane_index] <= lane_share[13*lane_index +: 9];
        if (lane_share[13*lane_index + 9 +: 4] > 4'd9)
          share_log2[lane_index] <= 4'd9;
        else
          share_log2[lane_index] <= lane_share[13*lane_index + 9 +: 4];
      end
    end
  end

  // Lane state
  wire        lane_based      [0:7];
  wire [11:0] lane_low        [0:7];
  wire [11:0] lane_next       [0:7];
  wire [11:0] lane_expected   [0:7];
  wire        lane_hole_valid [0:7];
  wire        lane_hole_all   [0:7];
  wire [11:0] lane_hole_first [0:7];
  wire [11:0] lane_hole_last  [0:7];
  wire        lane_unsure     [0:7];
  wire [11:0] lane_sync       [0:7];
  wire        lane_skip_any   [0:7];
  wire        lane_reply_seen [0:7];
  wire [11:0] lane_acked      [0:7];
  wire        lane_pending    [0:7];
  wire [11:0] lane_restart    [0:7];

  wire        frame_write;
  wire        sync_write;
  wire        hole_write;
  wire [11:0] low_write;
  wire [11:0] next_write;
  wire        unsure_write;
  wire        hole_valid_write;
  wire        hole_all_write;
  wire [11:0] hole_first_write;
  wire        damage_write;
  wire        reply_write;
  wire        nak_write;
  wire        expire_write;

  reg  [2:0]  s2_lane;
  reg  [2:0]  s3_lane;
  reg  [2:0]  a2_lane;
  reg  [11:0] s2_plus1;
  reg  [11:0] s2_minus1;
  reg  [11:0] s2_sync_first;
  reg  [11:0] a2_seq;
  reg  [11:0] a2_plus1;
  reg         a2_prior;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      retry_lane_state u_state (
        .clk            (gated_clk),
        .clear          (arm_start),
        .frame_write    (frame_write & (s2_lane == lane)),
        .low_in         (low_write),
        .next_in        (next_write),
        .expected_in    (s2_plus1),
        .unsure_in      (unsure_write),
        .sync_write     (sync_write & (s2_lane == lane)),
        .sync_in        (s2_sync_first),
        .hole_write     (hole_write & (s2_lane == lane)),
        .hole_valid_in  (hole_valid_write),
        .hole_all_in    (hole_all_write),
        .hole_first_in  (hole_first_write),
        .hole_last_in   (s2_minus1),
        .damage         (damage_write),
        .reply_write    (reply_write & ~a2_prior & (a2_lane == lane)),
        .reply_in       (a2_seq),
        .nak_write      (nak_write & ~a2_prior & (a2_lane == lane)),
        .restart_in     (a2_plus1),
        .restart_expire (expire_write & (s3_lane == lane)),
        .based          (lane_based[lane]),
        .low            (lane_low[lane]),
        .next_new       (lane_next[lane]),
        .expected       (lane_expected[lane]),
        .hole_valid     (lane_hole_valid[lane]),
        .hole_all       (lane_hole_all[lane]),
        .hole_first     (lane_hole_first[lane]),
        .hole_last      (lane_hole_last[lane]),
        .unsure         (lane_unsure[lane]),
        .sync           (lane_sync[lane]),
        .skip_any       (lane_skip_any[lane]),
        .reply_seen     (lane_reply_seen[lane]),
        .acked          (lane_acked[lane]),
        .pending        (lane_pending[lane]),
        .restart        (lane_restart[lane])
      );
    end
  endgenerate

  // Frame delay line. A reply leaves the other partition's parser in the
  // register that holds its frames, then passes ACK_ROUTE_CYCLES registers in
  // the top and the partition's ack_in register, so local frames wait as
  // long to keep line order.
  wire                  event_data;
  wire                  event_damage;
  wire [EVENT_BITS-1:0] event_in;
  reg  [EVENT_BITS-1:0] delay [1:FRAME_DELAY-1];

  assign event_data = frm_valid & frm_intact & frm_retry & (frm_kind == 2'd0);
  assign event_damage = damage_seen | (frm_valid & ~frm_intact);
  assign event_in = {armed & event_damage, armed & event_data, frm_lane, frm_seq, frm_signature, frm_length, frm_time};

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      for (stage = 1; stage < FRAME_DELAY; stage = stage + 1)
        delay[stage][EVENT_BITS-1 -: 2] <= 2'b00;
    end else begin
      delay[1] <= event_in;
      for (stage = 2; stage < FRAME_DELAY; stage = stage + 1)
        delay[stage] <= delay[stage - 1];
      for (stage = 1; stage < FRAME_DELAY; stage = stage + 1)
        if (!armed)
          delay[stage][EVENT_BITS-1 -: 2] <= 2'b00;
    end
  end

  // Event fields before S1, with the lane's share applied
  wire                 d_damage;
  wire                 d_data;
  wire [2:0]           d_lane;
  wire [11:0]          d_seq;
  wire [31:0]          d_signature;
  wire [13:0]          d_length;
  wire [TIME_BITS-1:0] d_time;
  wire [3:0]           d_log2;
  wire [8:0]           d_mask;

  assign {d_damage, d_data, d_lane, d_seq, d_signature, d_length, d_time} = delay[FRAME_DELAY-1];
  assign d_log2 = share_log2[d_lane];
  assign d_mask = ~(9'h1ff << d_log2);

  // S1: event registers
  reg                 s1_damage;
  reg                 s1_data;
  reg [2:0]           s1_lane;
  reg [11:0]          s1_seq;
  reg [31:0]          s1_signature;
  reg [13:0]          s1_length;
  reg [TIME_BITS-1:0] s1_time;
  reg [8:0]           s1_mask;
  reg [8:0]           s1_slot;
  reg [11:0]          s1_plus1;
  reg [11:0]          s1_minus1;
  reg [11:0]          s1_low_step;
  reg [11:0]          s1_sync_new;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      s1_damage <= 1'b0;
      s1_data <= 1'b0;
    end else begin
      s1_damage <= armed & d_damage;
      s1_data <= armed & d_data;
    end
  end

  always @(posedge gated_clk) begin
    s1_lane <= d_lane;
    s1_seq <= d_seq;
    s1_signature <= d_signature;
    s1_length <= d_length;
    s1_time <= d_time;
    s1_mask <= d_mask;
    s1_slot <= share_base[d_lane] + (d_seq[8:0] & d_mask);
    s1_plus1 <= d_seq + 12'd1;
    s1_minus1 <= d_seq - 12'd1;
    s1_low_step <= d_seq - {3'b000, d_mask};
    s1_sync_new <= d_seq + {3'b000, d_mask} + 12'd1;
  end

  // S1: compare with the lane's frame-owned state
  wire [11:0] s1_mask12;
  wire        s1_based;
  wire [11:0] s1_low;
  wire [11:0] s1_next;
  wire [11:0] s1_expected;
  wire        s1_hole_valid;
  wire        s1_hole_all;
  wire [11:0] s1_hole_first;
  wire [11:0] s1_hole_last;
  wire [11:0] s1_sync;
  wire [11:0] s1_from_next;
  wire [11:0] s1_from_low;
  wire [11:0] s1_last_to_seq;
  wire [11:0] s1_seq_to_first;
  wire [11:0] s1_last_to_low;
  wire [11:0] s1_span_first;
  wire [11:0] s1_span_next;
  wire [11:0] s1_step_to_low;
  wire [11:0] s1_next_after;
  wire [11:0] s1_plus1_to_sync;
  wire [11:0] s1_next_to_sync;
  wire        s1_eq_next;
  wire        s1_behind;
  wire        s1_ahead;
  wire        s1_new;
  wire        s1_live;

  assign s1_mask12 = {3'b000, s1_mask};
  assign s1_based = lane_based[s1_lane];
  assign s1_low = lane_low[s1_lane];
  assign s1_next = lane_next[s1_lane];
  assign s1_expected = lane_expected[s1_lane];
  assign s1_hole_valid = lane_hole_valid[s1_lane];
  assign s1_hole_all = lane_hole_all[s1_lane];
  assign s1_hole_first = lane_hole_first[s1_lane];
  assign s1_hole_last = lane_hole_last[s1_lane];
  assign s1_sync = lane_sync[s1_lane];

  assign s1_from_next = s1_seq - s1_next;
  assign s1_from_low = s1_seq - s1_low;
  assign s1_last_to_seq = s1_hole_last - s1_seq;
  assign s1_seq_to_first = s1_seq - s1_hole_first;
  assign s1_last_to_low = s1_hole_last - s1_low;
  assign s1_span_first = s1_minus1 - s1_hole_first;
  assign s1_span_next = s1_minus1 - s1_next;
  assign s1_step_to_low = s1_low_step - s1_low;

  assign s1_eq_next = s1_seq == s1_next;
  assign s1_behind = s1_from_next[11];
  assign s1_ahead = ~s1_behind & ~s1_eq_next;
  assign s1_new = ~s1_based | ~s1_behind;
  assign s1_live = s1_hole_valid & ~s1_last_to_low[11];
  assign s1_next_after = s1_new ? s1_plus1 : s1_next;
  assign s1_plus1_to_sync = s1_plus1 - s1_sync;
  assign s1_next_to_sync = s1_next - s1_sync;

  // S2: registers
  reg                 s2_damage;
  reg                 s2_data;
  reg [11:0]          s2_seq;
  reg [31:0]          s2_signature;
  reg [13:0]          s2_length;
  reg [TIME_BITS-1:0] s2_time;
  reg [8:0]           s2_mask;
  reg [8:0]           s2_slot;
  reg                 s2_based;
  reg                 s2_new;
  reg                 s2_ahead;
  reg                 s2_behind;
  reg                 s2_eq_next;
  reg                 s2_eq_expect;
  reg                 s2_known;
  reg                 s2_in_hole;
  reg                 s2_live;
  reg                 s2_hole_all;
  reg                 s2_big_first;
  reg                 s2_big_next;
  reg [11:0]          s2_hole_first;
  reg [11:0]          s2_low;
  reg [11:0]          s2_next;
  reg                 s2_reached;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      s2_damage <= 1'b0;
      s2_data <= 1'b0;
    end else begin
      s2_damage <= armed & s1_damage;
      s2_data <= armed & s1_data;
    end
  end

  always @(posedge gated_clk) begin
    s2_lane <= s1_lane;
    s2_seq <= s1_seq;
    s2_signature <= s1_signature;
    s2_length <= s1_length;
    s2_time <= s1_time;
    s2_mask <= s1_mask;
    s2_slot <= s1_slot;
    s2_plus1 <= s1_plus1;
    s2_minus1 <= s1_minus1;
    s2_based <= s1_based;
    s2_new <= s1_new;
    s2_ahead <= s1_ahead;
    s2_behind <= s1_behind;
    s2_eq_next <= s1_eq_next;
    s2_eq_expect <= s1_seq == s1_expected;
    s2_known <= s1_behind & ~s1_from_low[11];
    s2_in_hole <= s1_hole_valid & ~s1_last_to_seq[11] & (s1_hole_all | ~s1_seq_to_first[11]);
    s2_live <= s1_live;
    s2_hole_all <= s1_hole_all;
    s2_big_first <= |(s1_span_first & ~s1_mask12);
    s2_big_next <= |(s1_span_next & ~s1_mask12);
    s2_hole_first <= s1_live ? s1_hole_first : s1_next;
    s2_next <= s1_next_after;
    s2_reached <= s1_new ? ~s1_plus1_to_sync[11] : ~s1_next_to_sync[11];
    s2_sync_first <= s1_new ? s1_sync_new : (s1_next + s1_mask12);
  end

  // The low edge keeps the last share of numbers; a base frame starts it
  always @(posedge gated_clk) begin
    if (!s1_based)
      s2_low <= s1_seq;
    else if (s1_behind | s1_step_to_low[11])
      s2_low <= s1_low;
    else
      s2_low <= s1_low_step;
  end

  // S2: skip flags and the frame's writes
  wire s2_skip;
  wire s2_unsure;
  wire s2_first;
  wire s2_gap;
  wire s2_leave_check;
  wire s2_repeat_check;

  assign s2_skip = lane_skip_any[s2_lane] | s2_damage;
  assign s2_unsure = lane_unsure[s2_lane] | s2_damage;
  assign s2_first = ~s2_based | s2_skip;
  assign s2_gap = s2_based & s2_ahead & ~s2_unsure;
  assign s2_leave_check = s2_based & s2_eq_next & ~s2_eq_expect & ~s2_skip;
  assign s2_repeat_check = s2_based & s2_known & ~s2_eq_expect & ~s2_skip;

  assign frame_write = armed & s2_data;
  assign low_write = s2_low;
  assign next_write = s2_next;
  assign unsure_write = s2_first | (s2_unsure & ~s2_reached);
  assign sync_write = frame_write & s2_first;
  assign hole_write = frame_write & (~s2_based | s2_ahead | (s2_eq_next & ~s2_live));
  assign hole_valid_write = s2_based & s2_ahead;
  assign hole_all_write = s2_live ? (s2_hole_all | s2_big_first) : s2_big_next;
  assign hole_first_write = s2_hole_first;
  assign damage_write = armed & s2_damage;

  // S2: one shadow access a frame, two macros by entry bit 8
  wire [63:0] shadow_low_data;
  wire [63:0] shadow_high_data;
  wire [63:0] shadow_write_data;

  assign shadow_write_data = {s2_signature, s2_length, s2_time};

  ram_1p_256x64 u_shadow_low (
    .clk          (gated_clk),
    .chip_enable  (frame_write & ~s2_slot[8]),
    .write_enable (s2_new),
    .address      (s2_slot[7:0]),
    .write_data   (shadow_write_data),
    .read_data    (shadow_low_data)
  );

  ram_1p_256x64 u_shadow_high (
    .clk          (gated_clk),
    .chip_enable  (frame_write & s2_slot[8]),
    .write_enable (s2_new),
    .address      (s2_slot[7:0]),
    .write_data   (shadow_write_data),
    .read_data    (shadow_high_data)
  );

  // S3: registers
  reg                 s3_data;
  reg [11:0]          s3_seq;
  reg [11:0]          s3_minus1;
  reg [31:0]          s3_signature;
  reg [13:0]          s3_length;
  reg [TIME_BITS-1:0] s3_time;
  reg [8:0]           s3_mask;
  reg                 s3_high;
  reg                 s3_based;
  reg                 s3_new;
  reg                 s3_behind;
  reg                 s3_eq_next;
  reg                 s3_known;
  reg                 s3_in_hole;
  reg                 s3_gap;
  reg                 s3_leave_check;
  reg                 s3_repeat_check;

  always @(posedge gated_clk) begin
    if (!core_rst_n)
      s3_data <= 1'b0;
    else
      s3_data <= armed & s2_data;
  end

  always @(posedge gated_clk) begin
    s3_lane <= s2_lane;
    s3_seq <= s2_seq;
    s3_minus1 <= s2_minus1;
    s3_signature <= s2_signature;
    s3_length <= s2_length;
    s3_time <= s2_time;
    s3_mask <= s2_mask;
    s3_high <= s2_slot[8];
    s3_based <= s2_based;
    s3_new <= s2_new;
    s3_behind <= s2_behind;
    s3_eq_next <= s2_eq_next;
    s3_known <= s2_known;
    s3_in_hole <= s2_in_hole;
    s3_gap <= s2_gap;
    s3_leave_check <= s2_leave_check;
    s3_repeat_check <= s2_repeat_check;
  end

  // S3: replies and restart point as left by the reply of the frame's own
  // line cycle, which the reply stream wrote one cycle earlier
  wire [63:0] s3_entry;
  wire        s3_reply_seen;
  wire [11:0] s3_acked;
  wire        s3_pending;
  wire [11:0] s3_restart;
  wire [11:0] s3_acked_to_seq;
  wire [11:0] s3_seq_to_acked;
  wire [11:0] s3_restart_to_low;
  wire        s3_restart_next;
  wire        s3_restart_ok;
  wire        s3_leave_ok;
  wire        s3_window;
  wire        s3_report;
  wire        s3_equal;
  wire [1:0]  s3_result;
  wire        s3_order_error;
  wire        s3_replay_order_error;

  assign s3_entry = s3_high ? shadow_high_data : shadow_low_data;
  assign s3_reply_seen = lane_reply_seen[s3_lane];
  assign s3_acked = lane_acked[s3_lane];
  assign s3_pending = lane_pending[s3_lane];
  assign s3_restart = lane_restart[s3_lane];

  assign s3_acked_to_seq = s3_acked - s3_minus1;
  assign s3_seq_to_acked = s3_minus1 - s3_acked;
  assign s3_restart_to_low = s3_restart - lane_low[s3_lane];

  assign s3_restart_next = s3_pending & (s3_restart == s3_seq);
  assign s3_restart_ok = ~s3_reply_seen | ~s3_acked_to_seq[11];
  assign s3_leave_ok = ~s3_reply_seen | (s3_acked == s3_minus1);
  assign s3_window = s3_based & s3_new & s3_reply_seen & ~s3_seq_to_acked[11] & (|(s3_seq_to_acked[10:0] & ~{2'b00, s3_mask}));
  assign s3_report = (s3_based & s3_behind) | ((~s3_based | s3_eq_next) & s3_restart_next);
  assign s3_equal = s3_entry[63:TIME_BITS] == {s3_signature, s3_length};

  assign s3_result = s3_new ? UNVERIFIED :
                     ~s3_known ? UNVERIFIABLE :
                     s3_in_hole ? UNVERIFIED :
                     s3_equal ? MATCHED :
                     ALTERED;

  assign s3_order_error = s3_gap | s3_window;
  assign s3_replay_order_error = (s3_leave_check & ~s3_leave_ok) | (s3_repeat_check & ~s3_restart_ok);
  assign expire_write = armed & s3_data & s3_new & s3_pending & s3_restart_to_low[11];

  // Arrival-time bounds of the replies taken: from the start beat of the
  // arming that opened the current or last armed period, and while disarmed,
  // until the start beat of the disarm that closed it
  reg [TIME_BITS-1:0] reply_from;
  reg [TIME_BITS-1:0] reply_until;
  reg                 reply_window;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      reply_window <= 1'b0;
    end else if (line_change) begin
      if (line_change_level) begin
        reply_from <= line_change_time;
        reply_window <= 1'b0;
      end else begin
        reply_until <= line_change_time;
        reply_window <= armed_q;
      end
    end
  end

  // Age out each bound after two to the 17 cycles, when it can no longer be
  // ordered. These flops run on the free clock, since the gate may be shut.
  reg                 from_recent;
  reg                 until_recent;
  wire [TIME_BITS-1:0] from_age;
  wire [TIME_BITS-1:0] until_age;

  assign from_age = line_time - reply_from;
  assign until_age = line_time - reply_until;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      from_recent <= 1'b0;
      until_recent <= 1'b0;
    end else begin
      from_recent <= (line_change & line_change_level) | (from_recent & ~from_age[TIME_BITS-1]);
      until_recent <= (line_change & ~line_change_level) | (until_recent & ~until_age[TIME_BITS-1]);
    end
  end

  // Bounds of the armed period before the current one, kept from the
  // arming that ended the disarmed time after it, with their own ages
  wire                 arming;
  reg [TIME_BITS-1:0]  prior_from;
  reg [TIME_BITS-1:0]  prior_until;
  reg                  prior_window;
  reg                  prior_from_recent;
  reg                  prior_until_recent;
  wire [TIME_BITS-1:0] prior_from_age;
  wire [TIME_BITS-1:0] prior_until_age;

  assign arming = line_change & line_change_level;

  // An arming moves the copy to the period that it closes only if the
  // opposite line carried a beat in that period; otherwise no reply can have
  // ended there, and the copy stays on the period before, whose replies may
  // still be on their way. An arming that the parser folded with the disarm
  // before it comes while the tracker is still armed, and brings that
  // disarm's start beat as the period's end.
  wire                 prior_move = arming & line_change_beat;
  wire                 folded = arming & armed_q;
  wire [TIME_BITS-1:0] closed_until = folded ? line_change_until : reply_until;
  wire                 closed_window = folded | reply_window;
  wire                 closed_until_recent = folded | until_recent;
  wire                 fold_move = folded & line_change_beat;
  reg                  copy_move;
  wire copy_start;

  always @(posedge gated_clk) begin
    if (arming)
      copy_move <= line_change_beat;
  end

  assign copy_start = arm_start & (arming ? line_change_beat : copy_move);

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      prior_window <= 1'b0;
    end else if (prior_move) begin
      prior_from <= reply_from;
      prior_until <= closed_until;
      prior_window <= closed_window;
    end
  end

  assign prior_from_age = line_time - prior_from;
  assign prior_until_age = line_time - prior_until;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      prior_from_recent <= 1'b0;
      prior_until_recent <= 1'b0;
    end else if (prior_move) begin
      prior_from_recent <= from_recent;
      prior_until_recent <= closed_until_recent;
    end else begin
      prior_from_recent <= prior_from_recent & ~prior_from_age[TIME_BITS-1];
      prior_until_recent <= prior_until_recent & ~prior_until_age[TIME_BITS-1];
    end
  end

  // Take a reply of the current armed period, or while disarmed one that
  // arrived before the disarm's start beat in the last armed period, against
  // the lanes. Take one that arrived in the armed period before the current
  // one, before the start beat of the disarm that closed it, against the
  // copy of the lanes that the next arming left. A reply in the cycle of a
  // change takes the bounds that the change sets.
  wire [TIME_BITS-1:0] from_now;
  wire [TIME_BITS-1:0] until_now;
  wire                 from_recent_now;
  wire                 until_recent_now;
  wire                 window_now;
  wire [TIME_BITS-1:0] reply_from_offset;
  wire [TIME_BITS-1:0] reply_until_offset;
  wire                 reply_after_from;
  wire                 reply_before_until;
  wire                 current_take;
  wire [TIME_BITS-1:0] prior_from_now;
  wire [TIME_BITS-1:0] prior_until_now;
  wire                 prior_from_recent_now;
  wire                 prior_until_recent_now;
  wire                 prior_window_now;
  wire [TIME_BITS-1:0] prior_from_offset;
  wire [TIME_BITS-1:0] prior_until_offset;
  wire                 prior_take;

  assign from_now = arming ? line_change_time : reply_from;
  assign until_now = (line_change & ~line_change_level) ? line_change_time : reply_until;
  assign from_recent_now = arming | from_recent;
  assign until_recent_now = (line_change & ~line_change_level) | until_recent;
  assign window_now = line_change ? armed_q & ~line_change_level : reply_window;
  assign reply_from_offset = ack_in_end_time - from_now;
  assign reply_until_offset = ack_in_end_time - until_now;
  assign reply_after_from = ~from_recent_now | ~reply_from_offset[TIME_BITS-1];
  assign reply_before_until = until_recent_now & reply_until_offset[TIME_BITS-1];
  assign current_take = reply_after_from & (armed | (window_now & reply_before_until));

  assign prior_from_now = prior_move ? reply_from : prior_from;
  assign prior_until_now = prior_move ? closed_until : prior_until;
  assign prior_from_recent_now = prior_move ? from_recent : prior_from_recent;
  assign prior_until_recent_now = prior_move ? closed_until_recent : prior_until_recent;
  assign prior_window_now = prior_move ? closed_window : prior_window;
  assign prior_from_offset = ack_in_end_time - prior_from_now;
  assign prior_until_offset = ack_in_end_time - prior_until_now;
  assign prior_take = prior_window_now & (~prior_from_recent_now | ~prior_from_offset[TIME_BITS-1])
                      & prior_until_recent_now & prior_until_offset[TIME_BITS-1];

  assign reply_take = ack_in_valid & (current_take | prior_take);

  // Copy of the replies' view of the lanes, taken at arming, with a reply
  // that writes the lanes in that cycle. A reply of the armed period before
  // the current one reads and writes it from the next cycle on.
  reg         prior_based [0:7];
  reg         prior_unsure [0:7];
  reg [11:0]  prior_low [0:7];
  reg [11:0]  prior_next [0:7];
  reg         prior_seen [0:7];
  reg [11:0]  prior_acked [0:7];
  wire        prior_write;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_prior
      always @(posedge gated_clk) begin
        if (copy_start) begin
          prior_based[lane] <= lane_based[lane];
          prior_unsure[lane] <= lane_unsure[lane];
          prior_low[lane] <= lane_low[lane];
          prior_next[lane] <= lane_next[lane];
          if (reply_write & ~a2_prior & (a2_lane == lane)) begin
            prior_seen[lane] <= 1'b1;
            prior_acked[lane] <= a2_seq;
          end else begin
            prior_seen[lane] <= lane_reply_seen[lane];
            prior_acked[lane] <= lane_acked[lane];
          end
        end else if (prior_write & (a2_lane == lane)) begin
          prior_seen[lane] <= 1'b1;
          prior_acked[lane] <= a2_seq;
        end
      end
    end
  endgenerate

  // Reply S1: compare with the last reply. In the cycle of arming the lanes
  // are being cleared, so a reply of the new armed period sees none, and one
  // of the armed period before it still reads them, as it does in the cycle
  // of a folded arming.
  wire [11:0] a1_from_acked;
  wire [11:0] a1_from_prior;
  wire        a1_backwards;

  assign a1_from_acked = ack_in_seq - lane_acked[ack_in_lane];
  assign a1_from_prior = ack_in_seq - prior_acked[ack_in_lane];
  assign a1_backwards = (prior_take & ~copy_start & ~fold_move) ? prior_seen[ack_in_lane] & a1_from_prior[11] :
                        (prior_take | ~arm_start) & lane_reply_seen[ack_in_lane] & a1_from_acked[11];

  // Reply S2: registers
  reg a2_nak;
  reg a2_backwards;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
    end else begin
      a2_valid <= reply_take;
      a3_valid <= a2_valid;
    end
  end

  always @(posedge gated_clk) begin
    a2_nak <= ack_in_nak;
    a2_lane <= ack_in_lane;
    a2_seq <= ack_in_seq;
    a2_plus1 <= ack_in_seq + 12'd1;
    a2_prior <= prior_take & ~current_take & ~fold_move;
    a2_backwards <= a1_backwards;
  end

  // Reply S2: compare with the frame-owned state before this cycle's frame,
  // or with its copy for a reply of the armed period before the current one
  wire [11:0] a2_from_next;
  wire [11:0] a2_from_low;
  wire        a2_based;
  wire        a2_unsure;
  wire        a2_ahead;
  wire        a2_known;
  wire        a2_error;
  wire        a2_unverifiable;

  assign a2_based = a2_prior ? prior_based[a2_lane] : lane_based[a2_lane];
  assign a2_unsure = a2_prior ? prior_unsure[a2_lane] : lane_unsure[a2_lane];
  assign a2_from_next = a2_seq - (a2_prior ? prior_next[a2_lane] : lane_next[a2_lane]);
  assign a2_from_low = a2_seq - (a2_prior ? prior_low[a2_lane] : lane_low[a2_lane]);
  assign a2_ahead = a2_based & ~a2_from_next[11];
  assign a2_known = a2_based & ~a2_ahead & ~a2_from_low[11];
  assign a2_error = (a2_ahead & ~a2_unsure) | a2_backwards;
  assign a2_unverifiable = ~a2_error & ~a2_known;

  assign reply_write = a2_valid & ~a2_error;
  assign nak_write = a2_valid & a2_nak;
  assign prior_write = reply_write & a2_prior;

  // Reports
  wire frame_report;
  wire frame_unverifiable;
  wire reply_unverifiable;
  wire reply_error;

  assign frame_report = armed & s3_data & s3_report;
  assign frame_unverifiable = frame_report & (s3_result == UNVERIFIABLE);
  assign reply_unverifiable = a2_valid & a2_unverifiable;
  assign reply_error = a2_valid & a2_error;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      evt_replay_valid <= 1'b0;
      order_error <= 1'b0;
      ack_error <= 1'b0;
      replay_matched <= 1'b0;
      replay_altered <= 1'b0;
      replay_unverified <= 1'b0;
      unverifiable <= 2'd0;
      replay_order_error <= 1'b0;
      retry_error <= 1'b0;
    end else begin
      evt_replay_valid <= frame_report;
      order_error <= armed & s3_data & s3_order_error;
      ack_error <= reply_error;
      replay_matched <= frame_report & (s3_result == MATCHED);
      replay_altered <= frame_report & (s3_result == ALTERED);
      replay_unverified <= frame_report & (s3_result == UNVERIFIED);
      unverifiable <= {1'b0, frame_unverifiable} + {1'b0, reply_unverifiable};
      replay_order_error <= armed & s3_data & s3_replay_order_error;
      retry_error <= reply_error | (armed & s3_data & (s3_order_error | s3_replay_order_error)) | (frame_report & (s3_result == ALTERED));
    end
  end

  always @(posedge gated_clk) begin
    evt_replay_lane <= s3_lane;
    evt_replay_seq <= s3_seq;
    evt_replay_result <= s3_result;
    evt_replay_time <= s3_time;
    if (s3_result == MATCHED || s3_result == ALTERED)
      evt_replay_orig_time <= s3_entry[TIME_BITS-1:0];
    else
      evt_replay_orig_time <= {TIME_BITS{1'b0}};
  end

  // Progress time, delayed as far as the replay reports
  reg [TIME_BITS-1:0] progress [1:REPORT_DELAY];

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      for (stage = 1; stage <= REPORT_DELAY; stage = stage + 1)
        progress[stage] <= {TIME_BITS{1'b0}};
    end else begin
      progress[1] <= frm_progress_time;
      for (stage = 2; stage <= REPORT_DELAY; stage = stage + 1)
        progress[stage] <= progress[stage - 1];
    end
  end

  assign evt_progress_time = progress[REPORT_DELAY];

endmodule
