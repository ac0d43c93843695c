// 256b/257b transcode decoder
module pcs_transcode (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         dec_valid,
  input  wire         dec_first,
  input  wire         dec_last,
  input  wire [5:0]   dec_beat,
  input  wire [159:0] dec_data,
  input  wire         dec_fail,
  input  wire [17:0]  dec_time,
  input  wire [17:0]  dec_beat_time,
  output reg          blk_valid,
  output reg          blk_first,
  output reg          blk_last,
  output reg  [255:0] blk_payload,
  output reg  [3:0]   blk_data,
  output reg          blk_error,
  output reg  [17:0]  blk_time,
  output reg  [17:0]  blk_end_time,
  output reg          marker_found
);

  wire gated_clk;
  wire unit_active;

  clock_gate u_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Block end positions from the start of beat 0
  localparam [10:0] FIRST_END = 11'd256;
  localparam [10:0] MARKER_FIRST_END = 11'd1541;
  localparam [10:0] BEAT_BITS = 11'd160;
  localparam [10:0] BLOCK_STEP = 11'd97;
  localparam [5:0] LAST_BLOCK_BEAT = 6'd32;

  // Detect the marker group on the first beat
  wire marker_match;
  assign marker_match = (dec_data[7:0] == 8'hC1)
                      & (dec_data[15:8] == 8'h68)
                      & (dec_data[23:16] == 8'h21)
                      & (dec_data[39:32] == 8'h3E)
                      & (dec_data[47:40] == 8'h97)
                      & (dec_data[55:48] == 8'hDE);

  // Track the next block end from the start of each beat
  reg  [10:0] block_end;
  reg         block_seen;
  wire [10:0] end_here;
  wire        emit;
  assign end_here = dec_first ? (marker_match ? MARKER_FIRST_END : FIRST_END) : block_end;
  assign emit = dec_valid & ~dec_last & (end_here < BEAT_BITS);

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      block_end <= FIRST_END;
      block_seen <= 1'b0;
    end else if (dec_valid) begin
      if (emit) begin
        block_end <= end_here + BLOCK_STEP;
      end else begin
        block_end <= end_here - BEAT_BITS;
      end
      block_seen <= emit | (block_seen & ~dec_first);
    end
  end

  // Keep the last three beats
  reg [159:0] window_new;
  reg [159:0] window_mid;
  reg [95:0]  window_old;

  always @(posedge gated_clk) begin
    if (dec_valid) begin
      window_new <= dec_data;
      window_mid <= window_new;
      window_old <= window_mid[159:64];
    end
  end

  reg        w_valid;
  reg [7:0]  w_shift;
  reg        w_first;
  reg        w_last;
  reg        w_fail;
  reg [17:0] w_time;
  reg [17:0] w_end_time;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      w_valid <= 1'b0;
      marker_found <= 1'b0;
    end else begin
      w_valid <= emit;
      marker_found <= dec_valid & dec_first & marker_match;
    end
  end

  always @(posedge gated_clk) begin
    if (emit) begin
      w_shift <= end_here[7:0];
      w_first <= dec_first | ~block_seen;
      w_last <= (dec_beat == LAST_BLOCK_BEAT);
      w_fail <= dec_fail;
      w_time <= dec_time;
      w_end_time <= dec_beat_time;
    end
  end

  // Shift in steps of 16 bits
  wire [415:0] window_bits;
  wire [415:0] coarse_shifted;
  assign window_bits = {window_new, window_mid, window_old};
  assign coarse_shifted = window_bits >> {w_shift[7:4], 4'b0000};

  reg         x_valid;
  reg [271:0] x_bits;
  reg [3:0]   x_shift;
  reg         x_first;
  reg         x_last;
  reg         x_fail;
  reg [17:0]  x_time;
  reg [17:0]  x_end_time;

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= w_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (w_valid) begin
      x_bits <= coarse_shifted[271:0];
      x_shift <= w_shift[3:0];
      x_first <= w_first;
      x_last <= w_last;
      x_fail <= w_fail;
      x_time <= w_time;
      x_end_time <= w_end_time;
    end
  end

  // Shift to the 257-bit block
  wire [271:0] fine_shifted;
  wire [256:0] block_bits;
  assign fine_shifted = x_bits >> x_shift;
  assign block_bits = fine_shifted[256:0];

  // Decode four 66b payloads
  wire [3:0]   flags;
  wire [3:0]   control_before;
  wire         all_data;
  wire         no_control;
  wire [255:0] payload;
  assign flags = block_bits[4:1];
  assign all_data = block_bits[0];
  assign no_control = ~all_data & (flags == 4'b1111);
  assign control_before[0] = 1'b0;
  assign control_before[1] = ~flags[0];
  assign control_before[2] = ~flags[0] | ~flags[1];
  assign control_before[3] = ~flags[0] | ~flags[1] | ~flags[2];

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_block
      wire [63:0] shifted;
      wire [63:0] unshifted;
      wire [63:0] first_control;
      wire [3:0]  nibble;
      reg  [7:0]  restored;
      wire        is_first_control;

      assign shifted = block_bits[64 * q + 1 +: 64];
      if (q < 3) begin : g_low
        assign unshifted = block_bits[64 * q + 5 +: 64];
      end else begin : g_high
        assign unshifted = shifted;
      end
      assign nibble = block_bits[64 * q + 5 +: 4];
      assign first_control = {block_bits[64 * q + 9 +: 56], restored};
      assign is_first_control = ~flags[q] & ~control_before[q];

      // Restore the type byte from its low nibble
      always @(*) begin
        case (nibble)
          4'h1: restored = 8'hE1;
          4'h2: restored = 8'hD2;
          4'h4: restored = 8'hB4;
          4'h7: restored = 8'h87;
          4'h8: restored = 8'h78;
          4'h9: restored = 8'h99;
          4'hA: restored = 8'hAA;
          4'hB: restored = 8'h4B;
          4'hC: restored = 8'hCC;
          4'hE: restored = 8'h1E;
          4'hF: restored = 8'hFF;
          default: restored = {4'h0, nibble};
        endcase
      end

      assign payload[64 * q +: 64] = (all_data | control_before[q]) ? shifted
                                   : (is_first_control ? first_control : unshifted);
    end
  endgenerate

  always @(posedge gated_clk) begin
    if (!core_rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= x_valid;
    end
  end

  // A header of 0 with four data flags is never sent. It gives four blocks of
  // type 0x00, which end an open frame.
  always @(posedge gated_clk) begin
    if (x_valid) begin
      blk_payload <= no_control ? 256'd0 : payload;
      blk_data <= all_data ? 4'b1111 : (no_control ? 4'b0000 : flags);
      blk_first <= x_first;
      blk_last <= x_last;
      blk_error <= x_fail;
      blk_time <= x_time;
      blk_end_time <= x_end_time;
    end
  end

  assign unit_active = dec_valid | w_valid | x_valid | blk_valid | marker_found;

endmodule
