// Frame parser with CRC-32 check and retry fields

`include "lrc_defs.vh"

module frame_parser (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         blk_valid,
  input  wire         blk_first,
  input  wire         blk_last,
  input  wire [255:0] blk_payload,
  input  wire [3:0]   blk_data,
  input  wire         blk_error,
  input  wire [17:0]  blk_time,
  input  wire [17:0]  blk_end_time,
  input  wire         abort,
  input  wire         armed,
  input  wire [17:0]  line_time,
  input  wire         mark_valid,
  input  wire [17:0]  mark_time,
  input  wire [15:0]  retry_ethertype,
  output reg          frm_valid,
  output reg          frm_intact,
  output reg          frm_retry,
  output reg  [1:0]   frm_kind,
  output reg  [2:0]   frm_lane,
  output reg  [11:0]  frm_seq,
  output reg  [31:0]  frm_signature,
  output reg  [13:0]  frm_length,
  output reg  [17:0]  frm_time,
  output reg          damage_seen,
  output reg          ack_valid,
  output reg          ack_nak,
  output reg  [2:0]   ack_lane,
  output reg  [11:0]  ack_seq,
  output reg  [17:0]  ack_time,
  output reg  [17:0]  ack_end_time,
  output reg          crc_event,
  output reg          nak_event,
  output reg  [2:0]   frames_ended,
  output reg  [2:0]   frames_damaged,
  output reg  [1:0]   crc_errors,
  output reg          other_frame,
  output reg  [17:0]  progress_time,
  output reg          line_armed,
  output reg          line_change,
  output reg          line_change_level,
  output reg  [17:0]  line_change_time,
  output reg          line_change_beat,
  output reg  [17:0]  line_change_until
);

  localparam [7:0] TYPE_START = 8'h78;
  localparam [13:0] MIN_LENGTH = 14'd64;
  localparam [14:0] MAX_LENGTH = 15'd16383;
  localparam [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // A line break (abandoned codeword or arm change) is applied in the cycle
  // in which the first block of its start beat's codeword would arrive if the
  // beats came without gaps. Every block of an earlier codeword has arrived by
  // then, and no block of a later one. line_armed therefore changes exactly
  // DECODE_LATENCY + 43 cycles after the start beat was at the pcs_ pins, with
  // the report of a frame that ends in the first block of a gapless codeword.
  localparam [7:0] BREAK_DELAY = `LRC_DECODE_LATENCY + 35;
  localparam [7:0] BREAK_MERGE = 8'd33;

  // Advance a state over zero bytes, for the constant tables
  function [31:0] crc_zero_bytes;
    input [31:0] state;
    input integer count;
    integer i;
    reg [31:0] shifted;
    begin
      shifted = state;
      for (i = 0; i < 8 * count; i = i + 1) begin
        shifted = {1'b0, shifted[31:1]} ^ ({32{shifted[0]}} & 32'hEDB88320);
      end
      crc_zero_bytes = shifted;
    end
  endfunction

  integer i;
  integer q;

  wire gated_clk;
  wire unit_active;

  clock_gate u_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Queue line breaks in line order

  reg        armed_seen;
  wire       arm_change;
  wire       break_push;

  assign arm_change = armed ^ armed_seen;
  assign break_push = abort | arm_change;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      armed_seen <= 1'b0;
    end else begin
      armed_seen <= armed;
    end
  end

  // Beats of the opposite line in each armed period at the pins. In the
  // cycles without a reply, mark_time gives the arrival time of the opposite
  // partition's latest accepted beat, four cycles after that beat. Two cycles
  // after a disarm is seen here it covers every beat before the disarm's
  // start beat. A reply in that cycle delays the sample, which can only add
  // beats after the disarm, so the period then counts as one with a beat.
  reg [17:0] period_from;
  reg        period_recent;
  reg [1:0]  sample_wait;
  reg        sampled;
  reg        period_beat;
  wire       push_beat;
  wire [17:0] period_age;
  wire [17:0] mark_offset;

  assign period_age = line_time - period_from;
  assign mark_offset = mark_time - period_from;
  assign push_beat = ~sampled | period_beat;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      period_recent <= 1'b0;
      sample_wait <= 2'd0;
      sampled <= 1'b0;
      period_beat <= 1'b1;
    end else if (arm_change & armed) begin
      period_from <= line_time - 18'd1;
      period_recent <= 1'b1;
      sample_wait <= 2'd0;
      sampled <= 1'b0;
    end else begin
      period_recent <= period_recent & ~period_age[17];
      if (arm_change) begin
        sample_wait <= 2'd2;
      end else if (sample_wait == 2'd2) begin
        sample_wait <= 2'd1;
      end else if (sample_wait == 2'd1 && mark_valid) begin
        sample_wait <= 2'd0;
        sampled <= 1'b1;
        period_beat <= ~period_recent | ~mark_offset[17];
      end
    end
  end

  reg [2:0]  break_count;
  reg        break_beat [0:3];
  reg        break_drop [0:3];
  reg        break_damage [0:3];
  reg        break_level [0:3];
  reg        break_low [0:3];
  reg [17:0] break_until [0:3];
  reg [7:0]  break_age [0:3];
  reg [17:0] break_time [0:3];

  wire        break_due;
  wire [2:0]  break_slot;
  reg  [7:0]  newest_age;
  wire        break_merge;
  wire        break_write;
  wire [2:0]  newest_slot;

  // Apply the oldest break at a fixed delay from its start beat
  assign break_due = (break_count != 3'd0) & (break_age[0] == BREAK_DELAY);
  assign break_slot = break_count - {2'b00, break_due};
  assign newest_slot = break_slot - 3'd1;

  always @(*) begin
    case (break_count)
      3'd2: newest_age = break_age[1];
      3'd3: newest_age = break_age[2];
      3'd4: newest_age = break_age[3];
      default: newest_age = break_age[0];
    endcase
  end

  // Fold a break into the newest one when no codeword can lie between them.
  // A folded arm change keeps its own start-beat time, against which the
  // tracker orders the replies of the other direction. Breaks that are not
  // folded lie at least 34 cycles apart, so four entries cover BREAK_DELAY.
  assign break_merge = break_push & (break_slot != 3'd0) & ((newest_age < BREAK_MERGE) | (break_slot == 3'd4));
  assign break_write = break_push & ~break_merge;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      break_count <= 3'd0;
    end else begin
      break_count <= break_slot + {2'b00, break_write};
    end
  end

  always @(posedge gated_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (break_write & ({29'd0, break_slot} == i)) begin
        break_drop[i] <= arm_change;
        break_beat[i] <= push_beat;
        break_damage[i] <= abort;
        break_level[i] <= armed;
        break_low[i] <= ~armed;
        break_until[i] <= line_time - 18'd1;
        break_age[i] <= 8'd0;
        break_time[i] <= line_time - 18'd1;
      end else if (break_due & (i < 3)) begin
        break_drop[i] <= break_drop[(i + 1) % 4] | (break_merge & ({29'd0, newest_slot} == i) & arm_change);
        break_beat[i] <= (break_merge & arm_change & ({29'd0, newest_slot} == i)) ? push_beat : break_beat[(i + 1) % 4];
        break_damage[i] <= break_damage[(i + 1) % 4] | (break_merge & ({29'd0, newest_slot} == i) & abort);
        break_level[i] <= (break_merge & ({29'd0, newest_slot} == i)) ? armed : break_level[(i + 1) % 4];
        break_low[i] <= break_low[(i + 1) % 4] | (break_merge & ({29'd0, newest_slot} == i) & ~armed);
        break_until[i] <= (break_merge & ~armed & ~break_low[(i + 1) % 4] & ({29'd0, newest_slot} == i)) ?
                          line_time - 18'd1 : break_until[(i + 1) % 4];
        break_age[i] <= break_age[(i + 1) % 4] + 8'd1;
        break_time[i] <= (break_merge & arm_change & ({29'd0, newest_slot} == i)) ? line_time - 18'd1 : break_time[(i + 1) % 4];
      end else begin
        break_drop[i] <= break_drop[i] | (break_merge & ({29'd0, newest_slot} == i) & arm_change);
        if (break_merge & arm_change & ({29'd0, newest_slot} == i))
          break_beat[i] <= push_beat;
        break_damage[i] <= break_damage[i] | (break_merge & ({29'd0, newest_slot} == i) & abort);
        break_level[i] <= (break_merge & ({29'd0, newest_slot} == i)) ? armed : break_level[i];
        break_low[i] <= break_low[i] | (break_merge & ({29'd0, newest_slot} == i) & ~armed);
        if (break_merge & ~armed & ~break_low[i] & ({29'd0, newest_slot} == i))
          break_until[i] <= line_time - 18'd1;
        break_age[i] <= break_age[i] + 8'd1;
        if (break_merge & arm_change & ({29'd0, newest_slot} == i))
          break_time[i] <= line_time - 18'd1;
      end
    end
  end

  // Times and flags of the break in the pipeline below
  // Breaks are applied at least 33 cycles apart and take five cycles to the
  // tracker, so one register holds them.
  reg [17:0] flight_time;
  reg [17:0] flight_until;
  reg        flight_beat;

  always @(posedge gated_clk) begin
    if (break_due) begin
      flight_time <= break_time[0];
      flight_until <= break_until[0];
      flight_beat <= break_beat[0];
    end
  end

  // Classify blocks and order their bytes

  reg         p1_valid;
  reg         p1_break;
  reg         p1_break_drop;
  reg         p1_break_damage;
  reg         p1_break_level;
  reg         p1_break_low;
  reg [3:0]   p1_start;
  reg [3:0]   p1_term;
  reg [3:0]   p1_bytes;
  reg [3:0]   p1_other;
  reg [11:0]  p1_count;
  reg [255:0] p1_octets;
  reg         p1_error;
  reg         p1_first;
  reg         p1_last;
  reg [17:0]  p1_time;
  reg [17:0]  p1_end_time;

  reg [3:0]   class_start;
  reg [3:0]   class_term;
  reg [11:0]  class_count;
  reg [255:0] class_octets;
  reg [7:0]   block_type;
  reg [63:0]  tail;

  always @(*) begin
    for (q = 0; q < 4; q = q + 1) begin
      block_type = blk_payload[64 * q +: 8];
      class_start[q] = ~blk_data[q] & (block_type == TYPE_START);
      class_term[q] = ~blk_data[q];
      case (block_type)
        8'h87: class_count[3 * q +: 3] = 3'd0;
        8'h99: class_count[3 * q +: 3] = 3'd1;
        8'hAA: class_count[3 * q +: 3] = 3'd2;
        8'hB4: class_count[3 * q +: 3] = 3'd3;
        8'hCC: class_count[3 * q +: 3] = 3'd4;
        8'hD2: class_count[3 * q +: 3] = 3'd5;
        8'hE1: class_count[3 * q +: 3] = 3'd6;
        8'hFF: class_count[3 * q +: 3] = 3'd7;
        default: begin
          class_count[3 * q +: 3] = 3'd0;
          class_term[q] = 1'b0;
        end
      endcase

      // Move terminate bytes over the type and clear the rest
      tail = {8'h00, blk_payload[64 * q + 8 +: 56]};
      for (i = 0; i < 8; i = i + 1) begin
        if (i >= class_count[3 * q +: 3]) begin
          tail[8 * i +: 8] = 8'h00;
        end
      end
      class_octets[64 * q +: 64] = blk_data[q] ? blk_payload[64 * q +: 64] : tail;
    end
  end

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      p1_valid <= 1'b0;
      p1_break <= 1'b0;
    end else begin
      p1_valid <= blk_valid;
      p1_break <= break_due;
    end
  end

  always @(posedge gated_clk) begin
    p1_break_drop <= break_drop[0];
    p1_break_damage <= break_damage[0];
    p1_break_level <= break_level[0];
    p1_break_low <= break_low[0];
    if (blk_valid) begin
      p1_start <= class_start;
      p1_term <= class_term;
      p1_bytes <= blk_data;
      p1_other <= ~blk_data & ~class_start & ~class_term;
      p1_count <= class_count;
      p1_octets <= class_octets;
      p1_error <= blk_error;
      p1_first <= blk_first;
      p1_last <= blk_last;
      p1_time <= blk_time;
      p1_end_time <= blk_end_time;
    end
  end

  // Find the frame boundaries of the block set

  reg        frame_open;
  reg        frame_damaged;
  reg [13:0] frame_length;
  reg        frame_overflow;
  reg        frame_timed;
  reg [17:0] frame_time;
  wire       damaged_now;

  // Damage the open frame at an abandoned codeword and keep it open
  assign damaged_now = frame_damaged | (p1_break & p1_break_damage);

  reg        open_now;
  reg        carried_now;
  reg [2:0]  begin_now;
  reg [3:0]  member_now;
  reg        timed_now;
  reg [17:0] time_of_frame;
  reg [2:0]  ends_now;
  reg        damage_before;
  reg        damage_after;
  reg        first_found;
  reg        first_carried;
  reg [2:0]  first_begin;
  reg [1:0]  first_block;
  reg [2:0]  first_count;
  reg [3:0]  first_member;
  reg [17:0] first_time;
  reg        second_found;
  reg [2:0]  second_begin;
  reg [1:0]  second_block;
  reg [2:0]  second_count;
  reg [3:0]  second_member;

  always @(*) begin
    open_now = frame_open;
    carried_now = frame_open;
    begin_now = 3'd0;
    member_now = 4'd0;
    timed_now = frame_timed;
    time_of_frame = frame_time;
    ends_now = 3'd0;
    damage_before = 1'b0;
    damage_after = 1'b0;
    first_found = 1'b0;
    first_carried = 1'b0;
    first_begin = 3'd0;
    first_block = 2'd0;
    first_count = 3'd0;
    first_member = 4'd0;
    first_time = frame_time;
    second_found = 1'b0;
    second_begin = 3'd0;
    second_block = 2'd0;
    second_count = 3'd0;
    second_member = 4'd0;

    // Apply a break. An arm change drops the open frame, and an abandoned
    // codeword damages it through damaged_now and tells the tracker.
    if (p1_break) begin
      damage_before = p1_break_damage;
      if (p1_break_drop) begin
        open_now = 1'b0;
        carried_now = 1'b0;
      end
    end

    if (p1_valid) begin
      if (p1_error & p1_first) begin
        damage_before = 1'b1;
      end
      for (q = 0; q < 4; q = q + 1) begin
        if (p1_start[q]) begin
          if (open_now) begin
            ends_now = ends_now + 3'd1;
            damage_after = damage_after | first_found;
            damage_before = damage_before | ~first_found;
          end
          open_now = 1'b1;
          carried_now = 1'b0;
          begin_now = q[2:0] + 3'd1;
          member_now = 4'd0;
          timed_now = 1'b0;
        end else if (open_now) begin
          if (p1_bytes[q] | p1_term[q]) begin
            member_now[q] = 1'b1;
            if (!timed_now) begin
              timed_now = 1'b1;
              time_of_frame = p1_time;
            end
          end
          if (p1_term[q]) begin
            ends_now = ends_now + 3'd1;
            open_now = 1'b0;
            if (!first_found) begin
              first_found = 1'b1;
              first_carried = carried_now;
              first_begin = begin_now;
              first_block = q[1:0];
              first_count = p1_count[3 * q +: 3];
              first_member = member_now;
              first_time = time_of_frame;
            end else begin
              second_found = 1'b1;
              second_begin = begin_now;
              second_block = q[1:0];
              second_count = p1_count[3 * q +: 3];
              second_member = member_now;
              damage_after = 1'b1;
            end
          end
          if (p1_other[q]) begin
            ends_now = ends_now + 3'd1;
            open_now = 1'b0;
            damage_after = damage_after | first_found;
            damage_before = damage_before | ~first_found;
          end
        end
      end
    end
  end

  // Carry the open frame into the next set
  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      frame_open <= 1'b0;
    end else if (p1_valid | p1_break) begin
      frame_open <= open_now;
    end
  end

  always @(posedge gated_clk) begin
    if (p1_valid & open_now) begin
      if (carried_now) begin
        frame_length <= frame_length + 14'd32;
        frame_overflow <= frame_overflow | (&frame_length[13:5]);
        frame_damaged <= damaged_now | p1_error;
      end else begin
        frame_length <= {8'd0, 3'd4 - begin_now, 3'd0};
        frame_overflow <= 1'b0;
        frame_damaged <= p1_error;
      end
      frame_timed <= timed_now;
      frame_time <= time_of_frame;
    end else if (p1_break) begin
      frame_damaged <= damaged_now;
    end
  end

  // Compute block CRC terms, each followed by zero bytes to the set's end
  wire [31:0] term0;
  wire [31:0] term1;
  wire [31:0] term2;
  wire [31:0] term3;

  crc32_block #(.TRAILING_BYTES(24)) u_term0 (.data(p1_octets[63:0]), .contribution(term0));
  crc32_block #(.TRAILING_BYTES(16)) u_term1 (.data(p1_octets[127:64]), .contribution(term1));
  crc32_block #(.TRAILING_BYTES(8)) u_term2 (.data(p1_octets[191:128]), .contribution(term2));
  crc32_block #(.TRAILING_BYTES(0)) u_term3 (.data(p1_octets[255:192]), .contribution(term3));

  reg         p2_valid;
  reg         p2_set;
  reg [255:0] p2_octets;
  reg [31:0]  p2_term0;
  reg [31:0]  p2_term1;
  reg [31:0]  p2_term2;
  reg [31:0]  p2_term3;
  reg [2:0]   p2_ends;
  reg         p2_break;
  reg         p2_level;
  reg         p2_low;
  reg         p2_change;
  reg         p2_damage_before;
  reg         p2_damage_after;
  reg         p2_progress;
  reg [17:0]  p2_progress_time;
  reg         p2_first;
  reg         p2_first_carried;
  reg [2:0]   p2_first_begin;
  reg [1:0]   p2_first_block;
  reg [2:0]   p2_first_count;
  reg [3:0]   p2_first_member;
  reg [17:0]  p2_first_time;
  reg [17:0]  p2_end_time;
  reg         p2_first_damaged;
  reg [13:0]  p2_first_base;
  reg         p2_first_overflow;
  reg         p2_second;
  reg [2:0]   p2_second_begin;
  reg [1:0]   p2_second_block;
  reg [2:0]   p2_second_count;
  reg [3:0]   p2_second_member;
  reg         p2_open;
  reg         p2_carried;
  reg [2:0]   p2_begin;
  reg [3:0]   p2_member;
  reg [1:0]   p2_carried_blocks;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      p2_valid <= 1'b0;
      p2_set <= 1'b0;
    end else begin
      p2_valid <= p1_valid | p1_break;
      p2_set <= p1_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (p1_valid | p1_break) begin
      p2_octets <= p1_octets;
      p2_term0 <= term0;
      p2_term1 <= term1;
      p2_term2 <= term2;
      p2_term3 <= term3;
      p2_ends <= ends_now;
      p2_break <= p1_break;
      p2_level <= p1_break_level;
      p2_low <= p1_break_low;
      p2_change <= p1_break_drop;
      p2_damage_before <= damage_before;
      p2_damage_after <= damage_after;
      p2_progress <= p1_valid & p1_last;
      p2_progress_time <= (open_now & timed_now) ? time_of_frame : p1_time;
      p2_first <= first_found;
      p2_first_carried <= first_carried;
      p2_first_begin <= first_begin;
      p2_first_block <= first_block;
      p2_first_count <= first_count;
      p2_first_member <= first_member;
      p2_first_time <= first_time;
      p2_end_time <= p1_end_time;
      p2_first_damaged <= p1_error | (first_carried & damaged_now);
      p2_first_base <= first_carried ? frame_length : 14'd0;
      p2_first_overflow <= first_carried & frame_overflow;
      p2_second <= second_found;
      p2_second_begin <= second_begin;
      p2_second_block <= second_block;
      p2_second_count <= second_count;
      p2_second_member <= second_member;
      p2_open <= p1_valid & open_now;
      p2_carried <= carried_now;
      p2_begin <= begin_now;
      p2_member <= member_now;
      if (frame_overflow | (frame_length[13:5] != 9'd0)) begin
        p2_carried_blocks <= 2'd3;
      end else begin
        p2_carried_blocks <= frame_length[4:3];
      end
    end
  end

  // Sum the block terms of each frame

  reg [31:0] sum_first;
  reg [31:0] sum_second;
  reg [31:0] sum_open;

  always @(*) begin
    sum_first = ({32{p2_first_member[0]}} & p2_term0)
              ^ ({32{p2_first_member[1]}} & p2_term1)
              ^ ({32{p2_first_member[2]}} & p2_term2)
              ^ ({32{p2_first_member[3]}} & p2_term3);
    sum_second = ({32{p2_second_member[0]}} & p2_term0)
               ^ ({32{p2_second_member[1]}} & p2_term1)
               ^ ({32{p2_second_member[2]}} & p2_term2)
               ^ ({32{p2_second_member[3]}} & p2_term3);
    sum_open = ({32{p2_member[0]}} & p2_term0)
             ^ ({32{p2_member[1]}} & p2_term1)
             ^ ({32{p2_member[2]}} & p2_term2)
             ^ ({32{p2_member[3]}} & p2_term3);
  end

  // Collect bytes 12 to 16 of each frame
  reg  [39:0] fields_open;
  reg  [63:0] last_block;
  reg  [39:0] fields_carried;
  reg  [39:0] fields_new_first;
  reg  [39:0] fields_new_open;
  wire [39:0] fields_first;

  always @(*) begin
    case (p2_carried_blocks)
      2'd0: fields_carried = p2_octets[96 +: 40];
      2'd1: fields_carried = p2_octets[32 +: 40];
      2'd2: fields_carried = {p2_octets[7:0], fields_open[31:0]};
      default: fields_carried = fields_open;
    endcase
    case (p2_first_begin)
      3'd1: fields_new_first = p2_octets[160 +: 40];
      3'd2: fields_new_first = {8'h00, p2_octets[224 +: 32]};
      default: fields_new_first = 40'd0;
    endcase
    case (p2_begin)
      3'd1: fields_new_open = p2_octets[160 +: 40];
      3'd2: fields_new_open = {8'h00, p2_octets[224 +: 32]};
      default: fields_new_open = 40'd0;
    endcase
  end

  assign fields_first = p2_first_carried ? fields_carried : fields_new_first;

  always @(posedge gated_clk) begin
    if (p2_open) begin
      fields_open <= p2_carried ? fields_carried : fields_new_open;
    end
    if (p2_set) begin
      last_block <= p2_octets[255:192];
    end
  end

  // Take the FCS from the end block and the block before it
  wire [1:0]   before_index;
  wire [63:0]  end_block;
  wire [63:0]  before_block;
  wire [127:0] end_pair;
  wire [31:0]  fcs_bytes;

  assign before_index = p2_first_block - 2'd1;
  assign end_block = p2_octets[64 * p2_first_block +: 64];
  assign before_block = (p2_first_block == 2'd0) ? last_block : p2_octets[64 * before_index +: 64];
  assign end_pair = {end_block, before_block};
  assign fcs_bytes = end_pair[8 * (p2_first_count + 4) +: 32];

  // Count lengths and the zero bytes after each end
  wire [5:0]  first_in_set;
  wire [5:0]  second_in_set;
  wire [14:0] first_length;
  wire [5:0]  first_after;
  wire [5:0]  second_after;

  assign first_in_set = {1'b0, p2_first_block - p2_first_begin[1:0], 3'b000} + {3'd0, p2_first_count};
  assign second_in_set = {1'b0, p2_second_block - p2_second_begin[1:0], 3'b000} + {3'd0, p2_second_count};
  assign first_length = {1'b0, p2_first_base} + {9'd0, first_in_set};
  assign first_after = 6'd32 - {1'b0, p2_first_block, p2_first_count};
  assign second_after = 6'd32 - {1'b0, p2_second_block, p2_second_count};

  reg         p3_valid;
  reg         p3_set;
  reg [31:0]  p3_sum_first;
  reg [31:0]  p3_sum_second;
  reg [31:0]  p3_sum_open;
  reg [2:0]   p3_ends;
  reg         p3_break;
  reg         p3_level;
  reg         p3_low;
  reg         p3_change;
  reg         p3_damage_before;
  reg         p3_damage_after;
  reg         p3_progress;
  reg [17:0]  p3_progress_time;
  reg         p3_first;
  reg         p3_first_carried;
  reg [2:0]   p3_first_begin;
  reg [17:0]  p3_first_time;
  reg [17:0]  p3_end_time;
  reg         p3_first_damaged;
  reg         p3_first_retry;
  reg [16:0]  p3_first_fields;
  reg [31:0]  p3_first_fcs;
  reg [13:0]  p3_first_length;
  reg         p3_first_length_good;
  reg         p3_first_checked;
  reg [5:0]   p3_first_after;
  reg         p3_second;
  reg [2:0]   p3_second_begin;
  reg         p3_second_checked;
  reg [5:0]   p3_second_after;
  reg         p3_open;
  reg         p3_carried;
  reg [2:0]   p3_begin;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      p3_valid <= 1'b0;
      p3_set <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_set <= p2_set;
    end
  end

  always @(posedge gated_clk) begin
    if (p2_valid) begin
      p3_sum_first <= sum_first;
      p3_sum_second <= sum_second;
      p3_sum_open <= sum_open;
      p3_ends <= p2_ends;
      p3_break <= p2_break;
      p3_level <= p2_level;
      p3_low <= p2_low;
      p3_change <= p2_change;
      p3_damage_before <= p2_damage_before;
      p3_damage_after <= p2_damage_after;
      p3_progress <= p2_progress;
      p3_progress_time <= p2_progress_time;
      p3_first <= p2_first;
      p3_first_carried <= p2_first_carried;
      p3_first_begin <= p2_first_begin;
      p3_first_time <= p2_first_time;
      p3_end_time <= p2_end_time;
      p3_first_damaged <= p2_first_damaged;
      p3_first_retry <= ({fields_first[7:0], fields_first[15:8]} == retry_ethertype);
      p3_first_fields <= {fields_first[27:24], fields_first[39:32], fields_first[20:16]};
      p3_first_fcs <= fcs_bytes;
      p3_first_length <= first_length[13:0];
      p3_first_length_good <= ~p2_first_overflow & (first_length >= {1'b0, MIN_LENGTH}) & (first_length <= MAX_LENGTH);
      p3_first_checked <= p2_first_overflow | (first_length >= 15'd4);
      p3_first_after <= first_after;
      p3_second <= p2_second;
      p3_second_begin <= p2_second_begin;
      p3_second_checked <= (second_in_set >= 6'd4);
      p3_second_after <= second_after;
      p3_open <= p2_open;
      p3_carried <= p2_carried;
      p3_begin <= p2_begin;
    end
  end

  // Advance the CRC state of the open frame

  // Give the state at set entry of a frame whose first byte is byte 8 * begin
  function [31:0] crc_start;
    input [2:0] begin_block;
    begin
      case (begin_block)
        3'd1: crc_start = crc_zero_bytes(CRC_INIT, 24);
        3'd2: crc_start = crc_zero_bytes(CRC_INIT, 16);
        3'd3: crc_start = crc_zero_bytes(CRC_INIT, 8);
        default: crc_start = CRC_INIT;
      endcase
    end
  endfunction

  reg  [31:0] crc_state;
  wire [31:0] crc_advanced;

  crc32_advance #(.BYTES(32)) u_advance (.state(crc_state), .advanced(crc_advanced));

  always @(posedge gated_clk) begin
    if (p3_set & p3_open) begin
      crc_state <= (p3_carried ? crc_advanced : crc_start(p3_begin)) ^ p3_sum_open;
    end
  end

  reg         p4_valid;
  reg [31:0]  p4_crc_first;
  reg [31:0]  p4_crc_second;
  reg [2:0]   p4_ends;
  reg         p4_break;
  reg         p4_level;
  reg         p4_low;
  reg         p4_change;
  reg         p4_damage_before;
  reg         p4_damage_after;
  reg         p4_progress;
  reg [17:0]  p4_progress_time;
  reg         p4_first;
  reg [17:0]  p4_first_time;
  reg [17:0]  p4_end_time;
  reg         p4_first_damaged;
  reg         p4_first_retry;
  reg [16:0]  p4_first_fields;
  reg [31:0]  p4_first_fcs;
  reg [13:0]  p4_first_length;
  reg         p4_first_length_good;
  reg         p4_first_checked;
  reg [5:0]   p4_first_after;
  reg         p4_second;
  reg         p4_second_checked;
  reg [5:0]   p4_second_after;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (p3_valid) begin
      p4_crc_first <= (p3_first_carried ? crc_advanced : crc_start(p3_first_begin)) ^ p3_sum_first;
      p4_crc_second <= crc_start(p3_second_begin) ^ p3_sum_second;
      p4_ends <= p3_ends;
      p4_break <= p3_break;
      p4_level <= p3_level;
      p4_low <= p3_low;
      p4_change <= p3_change;
      p4_damage_before <= p3_damage_before;
      p4_damage_after <= p3_damage_after;
      p4_progress <= p3_progress;
      p4_progress_time <= p3_progress_time;
      p4_first <= p3_first;
      p4_first_time <= p3_first_time;
      p4_end_time <= p3_end_time;
      p4_first_damaged <= p3_first_damaged;
      p4_first_retry <= p3_first_retry;
      p4_first_fields <= p3_first_fields;
      p4_first_fcs <= p3_first_fcs;
      p4_first_length <= p3_first_length;
      p4_first_length_good <= p3_first_length_good;
      p4_first_checked <= p3_first_checked;
      p4_first_after <= p3_first_after;
      p4_second <= p3_second;
      p4_second_checked <= p3_second_checked;
      p4_second_after <= p3_second_after;
    end
  end

  // Compare the ending frames with the residue

  // The residue of a good frame is advanced over the zero bytes that follow
  // its end. Only 1 to 32 bytes occur.
  wire [31:0] residue_after [0:63];

  genvar k;
  generate
    for (k = 0; k < 64; k = k + 1) begin : g_residue
      localparam [31:0] RESIDUE_K = crc_zero_bytes(CRC_RESIDUE, k);
      assign residue_after[k] = RESIDUE_K;
    end
  endgenerate

  reg         p5_valid;
  reg         p5_first_good;
  reg         p5_second_good;
  reg [2:0]   p5_ends;
  reg         p5_break;
  reg         p5_level;
  reg         p5_low;
  reg         p5_change;
  reg         p5_damage_before;
  reg         p5_damage_after;
  reg         p5_progress;
  reg [17:0]  p5_progress_time;
  reg         p5_first;
  reg [17:0]  p5_first_time;
  reg [17:0]  p5_end_time;
  reg         p5_first_damaged;
  reg         p5_first_retry;
  reg [16:0]  p5_first_fields;
  reg [31:0]  p5_first_fcs;
  reg [13:0]  p5_first_length;
  reg         p5_first_length_good;
  reg         p5_first_checked;
  reg         p5_second;
  reg         p5_second_checked;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (p4_valid) begin
      p5_first_good <= (p4_crc_first == residue_after[p4_first_after]);
      p5_second_good <= (p4_crc_second == residue_after[p4_second_after]);
      p5_ends <= p4_ends;
      p5_break <= p4_break;
      p5_level <= p4_level;
      p5_low <= p4_low;
      p5_change <= p4_change;
      p5_damage_before <= p4_damage_before;
      p5_damage_after <= p4_damage_after;
      p5_progress <= p4_progress;
      p5_progress_time <= p4_progress_time;
      p5_first <= p4_first;
      p5_first_time <= p4_first_time;
      p5_end_time <= p4_end_time;
      p5_first_damaged <= p4_first_damaged;
      p5_first_retry <= p4_first_retry;
      p5_first_fields <= p4_first_fields;
      p5_first_fcs <= p4_first_fcs;
      p5_first_length <= p4_first_length;
      p5_first_length_good <= p4_first_length_good;
      p5_first_checked <= p4_first_checked;
      p5_second <= p4_second;
      p5_second_checked <= p4_second_checked;
    end
  end

  // Report frames, ACKs and NAKs, and counts

  wire       intact;
  wire       retry_intact;
  wire [1:0] kind;
  wire       first_bad_crc;
  wire       second_bad_crc;
  reg        damage_later;

  // A disarm folded into a re-arm drops line_armed for one cycle, so that the
  // tracker clears its lanes and takes the shares again
  reg        rearm;

  assign intact = p5_valid & p5_first & ~p5_first_damaged & p5_first_length_good & p5_first_good;
  assign retry_intact = intact & p5_first_retry;
  assign kind = p5_first_fields[1:0];
  assign first_bad_crc = p5_valid & p5_first & p5_first_checked & ~p5_first_good;
  assign second_bad_crc = p5_valid & p5_second & p5_second_checked & ~p5_second_good;

  // Damage after the reported frame of a set is given a cycle later, so that
  // damage_seen always stands for frames ahead of the frame event beside it.
  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      frm_valid <= 1'b0;
      damage_seen <= 1'b0;
      damage_later <= 1'b0;
      ack_valid <= 1'b0;
      crc_event <= 1'b0;
      nak_event <= 1'b0;
      frames_ended <= 3'd0;
      frames_damaged <= 3'd0;
      crc_errors <= 2'd0;
      other_frame <= 1'b0;
      progress_time <= 18'd0;
      line_armed <= 1'b0;
      line_change <= 1'b0;
      rearm <= 1'b0;
    end else begin
      line_change <= p5_valid & p5_break & p5_change;
      rearm <= p5_valid & p5_break & p5_level & p5_low;
      frm_valid <= p5_valid & p5_first;
      damage_seen <= damage_later | (p5_valid & (p5_damage_before | (p5_first & ~intact)));
      damage_later <= p5_valid & p5_damage_after;
      ack_valid <= retry_intact & (kind != 2'd0) & (kind != 2'd3);
      crc_event <= first_bad_crc | second_bad_crc;
      nak_event <= retry_intact & (kind == 2'd2);
      frames_ended <= p5_valid ? p5_ends : 3'd0;
      frames_damaged <= p5_valid ? (p5_ends - {2'd0, intact}) : 3'd0;
      crc_errors <= {1'b0, first_bad_crc} + {1'b0, second_bad_crc};
      other_frame <= intact & ~p5_first_retry;
      if (p5_valid & p5_progress) begin
        progress_time <= p5_progress_time;
      end
      if (p5_valid & p5_break) begin
        line_armed <= p5_level & ~p5_low;
      end else if (rearm) begin
        line_armed <= 1'b1;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (p5_valid & p5_break & p5_change) begin
      line_change_level <= p5_level;
      line_change_time <= flight_time;
      line_change_beat <= flight_beat;
      line_change_until <= flight_until;
    end
  end

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      ack_nak <= 1'b0;
      ack_lane <= 3'd0;
      ack_seq <= 12'd0;
      ack_time <= 18'd0;
      ack_end_time <= 18'd0;
    end else if (p5_valid & p5_first) begin
      ack_nak <= (kind == 2'd2);
      ack_lane <= p5_first_fields[4:2];
      ack_seq <= p5_first_fields[16:5];
      ack_time <= p5_first_time;
      ack_end_time <= p5_end_time;
    end
  end

  always @(posedge gated_clk) begin
    if (p5_valid & p5_first) begin
      frm_intact <= intact;
      frm_retry <= p5_first_retry;
      frm_kind <= kind;
      frm_lane <= p5_first_fields[4:2];
      frm_seq <= p5_first_fields[16:5];
      frm_signature <= p5_first_fcs;
      frm_length <= p5_first_length;
      frm_time <= p5_first_time;
    end
  end

  assign unit_active = blk_valid | abort | arm_change | (break_count != 3'd0)
                     | p1_valid | p1_break | p2_valid | p3_valid | p4_valid | p5_valid
                     | frm_valid | damage_seen | damage_later | ack_valid | crc_event | nak_event
                     | (frames_ended != 3'd0) | other_frame | line_change;

endmodule
