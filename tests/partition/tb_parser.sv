// Transcode decoder and frame parser unit testbench

`timescale 1ns/1ps

module tb_parser;

  localparam int MAX_LINES = 40000;
  localparam int MAX_BLOCKS = 20000;
  localparam int MAX_FRAMES = 4000;
  localparam int DRAIN = 200;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.625 core_clk = ~core_clk;

  // Stimulus and expected lists
  logic [189:0] stimulus [MAX_LINES];
  logic [282:0] blocks [MAX_BLOCKS];
  logic [81:0]  intact [MAX_FRAMES];
  logic [33:0]  acks [MAX_FRAMES];
  logic [17:0]  progress [MAX_FRAMES];
  logic [31:0]  totals [16];

  // Inputs of the transcode decoder and the parser
  logic         dec_valid = 1'b0;
  logic         dec_first = 1'b0;
  logic         dec_last = 1'b0;
  logic [5:0]   dec_beat = '0;
  logic [159:0] dec_data = '0;
  logic         dec_fail = 1'b0;
  logic [17:0]  dec_time = '0;
  logic         abort = 1'b0;
  logic         armed = 1'b0;

  logic         blk_valid;
  logic         blk_first;
  logic         blk_last;
  logic [255:0] blk_payload;
  logic [3:0]   blk_data;
  logic         blk_error;
  logic [17:0]  blk_time;
  logic [17:0]  blk_end_time;
  logic         marker_found;

  logic         frm_valid;
  logic         frm_intact;
  logic         frm_retry;
  logic [1:0]   frm_kind;
  logic [2:0]   frm_lane;
  logic [11:0]  frm_seq;
  logic [31:0]  frm_signature;
  logic [13:0]  frm_length;
  logic [17:0]  frm_time;
  logic         damage_seen;
  logic         ack_valid;
  logic         ack_nak;
  logic [2:0]   ack_lane;
  logic [11:0]  ack_seq;
  logic [17:0]  ack_time;
  logic         crc_event;
  logic         nak_event;
  logic [2:0]   frames_ended;
  logic [2:0]   frames_damaged;
  logic [1:0]   crc_errors;
  logic         other_frame;
  logic [17:0]  progress_time;
  logic         line_armed;

  pcs_transcode u_transcode (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_last     (dec_last),
    .dec_beat     (dec_beat),
    .dec_data     (dec_data),
    .dec_fail     (dec_fail),
    .dec_time     (dec_time),
    .dec_beat_time (dec_time),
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

  logic [17:0] line_time = 18'd0;

  always @(posedge core_clk) line_time <= line_time + 18'd1;

  frame_parser u_parser (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .blk_valid       (blk_valid),
    .blk_first       (blk_first),
    .blk_last        (blk_last),
    .blk_payload     (blk_payload),
    .blk_data        (blk_data),
    .blk_error       (blk_error),
    .blk_time        (blk_time),
    .blk_end_time    (blk_end_time),
    .abort           (abort),
    .armed           (armed),
    .line_time       (line_time),
    .retry_ethertype (16'h88B5),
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
    .ack_valid       (ack_valid),
    .ack_nak         (ack_nak),
    .ack_lane        (ack_lane),
    .ack_seq         (ack_seq),
    .ack_time        (ack_time),
    .ack_end_time    (),
    .crc_event       (crc_event),
    .nak_event       (nak_event),
    .frames_ended    (frames_ended),
    .frames_damaged  (frames_damaged),
    .crc_errors      (crc_errors),
    .other_frame     (other_frame),
    .progress_time   (progress_time),
    .line_armed      (line_armed),
    .line_change     (),
    .line_change_level (),
    .line_change_time  ()
  );

  int errors = 0;
  int block_count = 0;
  int frame_count = 0;
  int ack_count = 0;
  int progress_count = 0;
  int frames_total = 0;
  int damaged_total = 0;
  int crc_total = 0;
  int other_total = 0;
  int marker_total = 0;
  int nak_total = 0;
  int trigger_total = 0;
  int arm_changes = 0;
  logic last_line_armed = 1'b0;
  int cycles;
  logic [17:0] last_progress;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycles, message);
  endfunction

  // Compare the outputs every cycle
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (blk_valid) begin
        logic [282:0] want;
        want = blocks[block_count];
        if ({blk_time, blk_last, blk_first, blk_error, blk_data, blk_payload} !== want)
          fail($sformatf("block %0d: payload %064x flags %b error %b first %b last %b time %0d, expected %064x flags %b error %b first %b last %b time %0d",
                         block_count, blk_payload, blk_data, blk_error, blk_first, blk_last, blk_time,
                         want[255:0], want[259:256], want[260], want[261], want[262], want[282:263]));
        block_count++;
      end
      if (line_armed !== last_line_armed)
        arm_changes++;
      last_line_armed <= line_armed;
      if (frm_valid && !line_armed)
        fail("frame event while the arm state in line order is off");
      if (frm_valid && frm_intact) begin
        logic [81:0] want;
        logic [81:0] seen;
        want = intact[frame_count];
        seen = {frm_retry, frm_kind, frm_lane, frm_seq, frm_signature, frm_length, frm_time};
        if (frame_count >= totals[5])
          fail("more intact frames than expected");
        else if (seen !== want)
          fail($sformatf("intact frame %0d: retry %b kind %0d lane %0d seq %0d signature %08x length %0d time %0d, expected retry %b kind %0d lane %0d seq %0d signature %08x length %0d time %0d",
                         frame_count, frm_retry, frm_kind, frm_lane, frm_seq, frm_signature, frm_length, frm_time,
                         want[81], want[80:79], want[78:76], want[75:64], want[63:32], want[31:18], want[17:0]));
        frame_count++;
      end
      if (ack_valid) begin
        if (ack_count >= totals[6])
          fail("more ACKs and NAKs than expected");
        else if ({ack_nak, ack_lane, ack_seq, ack_time} !== acks[ack_count])
          fail($sformatf("ACK or NAK %0d: nak %b lane %0d seq %0d time %0d, expected %09x",
                         ack_count, ack_nak, ack_lane, ack_seq, ack_time, acks[ack_count]));
        ack_count++;
      end
      if (progress_time !== last_progress) begin
        if (progress_count >= totals[7])
          fail($sformatf("progress time %0d beyond the expected list", progress_time));
        else if (progress_time !== progress[progress_count])
          fail($sformatf("progress %0d: %0d, expected %0d", progress_count, progress_time, progress[progress_count]));
        progress_count++;
        last_progress = progress_time;
      end
      frames_total += frames_ended;
      damaged_total += frames_damaged;
      crc_total += crc_errors;
      other_total += other_frame;
      marker_total += marker_found;
      nak_total += nak_event;
      trigger_total += crc_event;
      if (nak_event !== (ack_valid & ack_nak))
        fail("NAK event without its NAK on ack_out");
    end
  end

  task automatic check_total(string name, int seen, int want);
    $display("  %-16s %0d (expected %0d)", name, seen, want);
    if (seen != want)
      fail($sformatf("%s: %0d, expected %0d", name, seen, want));
  endtask

  initial begin
    string folder;
    int lines;
    if (!$value$plusargs("cases=%s", folder))
      folder = "build/partition/cases";
    $readmemh({folder, "/parser_stimulus.hex"}, stimulus);
    $readmemh({folder, "/parser_blocks.hex"}, blocks);
    $readmemh({folder, "/parser_frames.hex"}, intact);
    $readmemh({folder, "/parser_acks.hex"}, acks);
    $readmemh({folder, "/parser_progress.hex"}, progress);
    $readmemh({folder, "/parser_totals.hex"}, totals);
    lines = totals[9];
    $display("parser bench: %0d stimulus cycles from %s", lines, folder);

    // Progress starts at the model's first value only after the first codeword
    last_progress = '0;
    cycles = 0;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    for (int line = 0; line < lines; line++) begin
      @(negedge core_clk);
      cycles = line;
      armed <= stimulus[line][0];
      abort <= stimulus[line][1];
      dec_fail <= stimulus[line][2];
      dec_last <= stimulus[line][3];
      dec_first <= stimulus[line][4];
      dec_valid <= stimulus[line][5];
      dec_beat <= stimulus[line][11:6];
      dec_time <= stimulus[line][29:12];
      dec_data <= stimulus[line][189:30];
      if (line % 4000 == 0)
        $display("  cycle %0d: %0d blocks, %0d intact frames, %0d frames ended", line, block_count,
                 frame_count, frames_total);
    end
    repeat (DRAIN) @(posedge core_clk);

    $display("parser bench totals:");
    check_total("blocks", block_count, totals[11]);
    check_total("frames", frames_total, totals[0]);
    check_total("damaged", damaged_total, totals[1]);
    check_total("bad FCS", crc_total, totals[2]);
    check_total("other frames", other_total, totals[3]);
    check_total("markers", marker_total, totals[4]);
    check_total("intact", frame_count, totals[5]);
    check_total("ACK and NAK", ack_count, totals[6]);
    check_total("progress values", progress_count, totals[7]);
    check_total("NAK events", nak_total, totals[8]);
    check_total("arm changes", arm_changes, totals[12]);
    if (trigger_total > crc_total || (crc_total > 0 && trigger_total == 0))
      fail($sformatf("bad-FCS events %0d against %0d bad frames", trigger_total, crc_total));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
