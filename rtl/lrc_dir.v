// Link-direction partition

`include "lrc_defs.vh"

module lrc_dir (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         pcs_valid,
  input  wire         pcs_start,
  input  wire [159:0] pcs_data,
  input  wire         cfg_arm,
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_rvalid,
  output wire [31:0]  cfg_rdata,
  input  wire         cap_freeze,
  input  wire         cap_rd_req,
  input  wire [7:0]   cap_rd_addr,
  output wire         cap_rd_valid,
  output wire [191:0] cap_rd_data,
  output wire         cap_stopped,
  output wire [8:0]   cap_rows,
  output wire [3:0]   trig_event,
  output wire         ack_out_valid,
  output wire         ack_out_nak,
  output wire [2:0]   ack_out_lane,
  output wire [11:0]  ack_out_seq,
  output wire [17:0]  ack_out_time,
  output wire [17:0]  ack_out_end_time,
  input  wire         ack_in_valid,
  input  wire         ack_in_nak,
  input  wire [2:0]   ack_in_lane,
  input  wire [11:0]  ack_in_seq,
  input  wire [17:0]  ack_in_end_time,
  output reg          evt_verdict_valid,
  output reg          evt_verdict_fail,
  output reg  [3:0]   evt_verdict_count,
  output wire         evt_replay_valid,
  output wire [2:0]   evt_replay_lane,
  output wire [11:0]  evt_replay_seq,
  output wire [1:0]   evt_replay_result,
  output wire [17:0]  evt_replay_orig_time,
  output wire [17:0]  evt_replay_time,
  output wire [17:0]  evt_progress_time,
  output wire         evt_armed,
  output reg          evt_busy,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Tie the scan outputs low until the layout stitches the chains
  assign scan_out = 16'd0;

  // Register, frame and time the PCS beats
  wire         beat_valid;
  wire         beat_start;
  wire         beat_last;
  wire         beat_abort;
  wire [5:0]   beat_index;
  wire [159:0] beat_data;
  wire [17:0]  beat_time;
  wire         armed;
  wire [17:0]  line_time;

  dir_input u_input (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .pcs_valid  (pcs_valid),
    .pcs_start  (pcs_start),
    .pcs_data   (pcs_data),
    .cfg_arm    (cfg_arm),
    .beat_valid (beat_valid),
    .beat_start (beat_start),
    .beat_last  (beat_last),
    .beat_abort (beat_abort),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .beat_time  (beat_time),
    .armed      (armed),
    .cycle_time (line_time)
  );

  assign evt_armed = armed;

  // Decode and release the codewords
  wire         verdict_valid;
  wire         verdict_fail;
  wire [3:0]   verdict_count;
  wire         dec_valid;
  wire         dec_first;
  wire         dec_last;
  wire [5:0]   dec_beat;
  wire [159:0] dec_data;
  wire         dec_fail;
  wire [17:0]  dec_time;
  wire [17:0]  dec_beat_time;
  wire         decoder_busy;

  rs_decoder u_decoder (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .beat_last     (beat_last),
    .beat_abort    (beat_abort),
    .beat_data     (beat_data),
    .beat_time     (beat_time),
    .beat_line_time (line_time - 18'd1),
    .verdict_valid (verdict_valid),
    .verdict_fail  (verdict_fail),
    .verdict_count (verdict_count),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_beat      (dec_beat),
    .dec_data      (dec_data),
    .dec_fail      (dec_fail),
    .dec_time      (dec_time),
    .dec_beat_time (dec_beat_time),
    .busy          (decoder_busy)
  );

  // Register the verdict, DECODE_LATENCY after the last beat at the pins
  reg uncorrectable_event;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_verdict_valid <= 1'b0;
      evt_verdict_fail <= 1'b0;
      evt_verdict_count <= 4'd0;
      uncorrectable_event <= 1'b0;
      evt_busy <= 1'b0;
    end else begin
      evt_verdict_valid <= verdict_valid;
      evt_verdict_fail <= verdict_valid & verdict_fail;
      evt_verdict_count <= (verdict_valid & ~verdict_fail) ? verdict_count : 4'd0;
      uncorrectable_event <= verdict_valid & verdict_fail;
      evt_busy <= decoder_busy;
    end
  end

  // Decode the 257b blocks
  wire         blk_valid;
  wire         blk_first;
  wire         blk_last;
  wire [255:0] blk_payload;
  wire [3:0]   blk_data;
  wire         blk_error;
  wire [17:0]  blk_time;
  wire [17:0]  blk_end_time;
  wire         marker_found;

  pcs_transcode u_transcode (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_last     (dec_last),
    .dec_beat     (dec_beat),
    .dec_data     (dec_data),
    .dec_fail     (dec_fail),
    .dec_time     (dec_time),
    .dec_beat_time (dec_beat_time),
    .blk_valid    (blk_valid),
    .blk_first    (blk_first),
    .blk_last     (blk_last),
    .blk_payload  (blk_payload),
    .blk_data     (blk_data),
    .blk_error    (blk_error),
    .blk_time     (blk_time),
    .blk_end_time (blk_end_time),
    .marker_found (marker_found)
  );

  // Parse and sign the frames
  wire [15:0] retry_ethertype;
  wire        frm_valid;
  wire        frm_intact;
  wire        frm_retry;
  wire [1:0]  frm_kind;
  wire [2:0]  frm_lane;
  wire [11:0] frm_seq;
  wire [31:0] frm_signature;
  wire [13:0] frm_length;
  wire [17:0] frm_time;
  wire        damage_seen;
  wire        crc_event;
  wire        nak_event;
  wire [2:0]  frames_ended;
  wire [2:0]  frames_damaged;
  wire [1:0]  crc_errors;
  wire        other_frame;
  wire        line_armed;
  wire        line_change;
  wire        line_change_level;
  wire [17:0] line_change_time;
  wire        line_change_beat;
  wire [17:0] line_change_until;
  wire [17:0] parser_ack_end_time;
  wire [17:0] parser_progress_time;

  reg        ack_valid_in;
  reg [17:0] ack_end_time_in;

  // Line mark: arrival time of the latest accepted beat, which the opposite
  // partition's tracker reads between replies
  reg  [17:0] line_mark;
  wire        mark_clk;

  clock_gate u_mark_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always @(posedge mark_clk) begin
    if (!core_rst_n)
      line_mark <= 18'd0;
    else
      line_mark <= line_time - 18'd1;
  end

  assign ack_out_end_time = ack_out_valid ? parser_ack_end_time : line_mark;

  frame_parser u_parser (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .blk_valid       (blk_valid),
    .blk_first       (blk_first),
    .blk_last        (blk_last),
    .blk_payload     (blk_payload),
    .blk_data        (blk_data),
    .blk_error       (blk_error),
    .blk_time        (blk_time),
    .blk_end_time    (blk_end_time),
    .abort           (beat_abort),
    .armed           (armed),
    .line_time       (line_time),
    .mark_valid      (~ack_valid_in),
    .mark_time       (ack_end_time_in),
    .retry_ethertype (retry_ethertype),
    .frm_valid       (frm_valid),
    .frm_intact      (frm_intact),
    .frm_retry       (frm_retry),
    .frm_kind        (frm_kind),
    .frm_lane        (frm_lane),
    .frm_seq         (frm_seq),
    .frm_signature   (frm_signature),
    .frm_length      (frm_length),
    .frm_time        (frm_time),
    .damage_seen     (damage_seen),
    .ack_valid       (ack_out_valid),
    .ack_nak         (ack_out_nak),
    .ack_lane        (ack_out_lane),
    .ack_seq         (ack_out_seq),
    .ack_time        (ack_out_time),
    .ack_end_time    (parser_ack_end_time),
    .crc_event       (crc_event),
    .nak_event       (nak_event),
    .frames_ended    (frames_ended),
    .frames_damaged  (frames_damaged),
    .crc_errors      (crc_errors),
    .other_frame     (other_frame),
    .progress_time   (parser_progress_time),
    .line_armed        (line_armed),
    .line_change       (line_change),
    .line_change_level (line_change_level),
    .line_change_time  (line_change_time),
    .line_change_beat  (line_change_beat),
    .line_change_until (line_change_until)
  );

  // Register the ACKs and NAKs of the opposite direction
  reg        ack_nak_in;
  reg [2:0]  ack_lane_in;
  reg [11:0] ack_seq_in;
  wire       ack_clk;

  clock_gate u_ack_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (ack_in_valid),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_valid_in <= 1'b0;
    end else begin
      ack_valid_in <= ack_in_valid;
    end
  end

  always @(posedge ack_clk) begin
    ack_nak_in <= ack_in_nak;
    ack_lane_in <= ack_in_lane;
    ack_seq_in <= ack_in_seq;
  end

  // Between replies the end time carries the opposite line's mark
  always @(posedge core_clk) begin
    ack_end_time_in <= ack_in_end_time;
  end

  // Track the retry protocol
  wire [103:0] lane_share;
  wire         retry_error;
  wire         order_error;
  wire         ack_error;
  wire         replay_matched;
  wire         replay_altered;
  wire         replay_unverified;
  wire [1:0]   unverifiable;
  wire         replay_order_error;

  retry_tracker u_tracker (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .armed                (line_armed),
    .line_change          (line_change),
    .line_change_level    (line_change_level),
    .line_change_time     (line_change_time),
    .line_change_beat     (line_change_beat),
    .line_change_until    (line_change_until),
    .line_time            (line_time),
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
    .ack_in_valid         (ack_valid_in),
    .ack_in_nak           (ack_nak_in),
    .ack_in_lane          (ack_lane_in),
    .ack_in_seq           (ack_seq_in),
    .ack_in_end_time      (ack_end_time_in),
    .frm_progress_time    (parser_progress_time),
    .evt_replay_valid     (evt_replay_valid),
    .evt_replay_lane      (evt_replay_lane),
    .evt_replay_seq       (evt_replay_seq),
    .evt_replay_result    (evt_replay_result),
    .evt_replay_orig_time (evt_replay_orig_time),
    .evt_replay_time      (evt_replay_time),
    .order_error          (order_error),
    .ack_error            (ack_error),
    .replay_matched       (replay_matched),
    .replay_altered       (replay_altered),
    .replay_unverified    (replay_unverified),
    .unverifiable         (unverifiable),
    .evt_progress_time    (evt_progress_time),
    .replay_order_error   (replay_order_error),
    .retry_error          (retry_error)
  );

  assign trig_event = {nak_event, retry_error, crc_event, uncorrectable_event};

  // Capture the released beats
  wire [8:0] capture_post;

  capture_writer u_capture (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_fail     (dec_fail),
    .dec_beat     (dec_beat),
    .dec_data     (dec_data),
    .dec_time     (dec_time),
    .armed        (armed),
    .capture_post (capture_post),
    .cap_freeze   (cap_freeze),
    .cap_rd_req   (cap_rd_req),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_valid (cap_rd_valid),
    .cap_rd_data  (cap_rd_data),
    .cap_stopped  (cap_stopped),
    .cap_rows     (cap_rows)
  );

  // Gather counter increments, 4 bits for each counter from 0x10 up
  wire [63:0] count_add;

  assign count_add[3:0] = {3'd0, evt_verdict_valid};
  assign count_add[7:4] = evt_verdict_count;
  assign count_add[11:8] = {3'd0, uncorrectable_event};
  assign count_add[15:12] = {3'd0, beat_abort};
  assign count_add[19:16] = {3'd0, marker_found};
  assign count_add[23:20] = {1'b0, frames_ended};
  assign count_add[27:24] = {2'd0, crc_errors};
  assign count_add[31:28] = {1'b0, frames_damaged};
  assign count_add[35:32] = {3'd0, order_error};
  assign count_add[39:36] = {3'd0, ack_error};
  assign count_add[43:40] = {3'd0, replay_matched};
  assign count_add[47:44] = {3'd0, replay_altered};
  assign count_add[51:48] = {3'd0, replay_unverified};
  assign count_add[55:52] = {2'd0, unverifiable};
  assign count_add[59:56] = {3'd0, replay_order_error};
  assign count_add[63:60] = {3'd0, other_frame};

  // Hold the registers and counters
  dir_config u_config (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .armed           (armed),
    .cap_stopped     (cap_stopped),
    .cap_rows        (cap_rows),
    .busy            (evt_busy),
    .count_add       (count_add),
    .retry_ethertype (retry_ethertype),
    .capture_post    (capture_post),
    .lane_share      (lane_share)
  );

endmodule
