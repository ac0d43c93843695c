// Directed cases of the transcode decoder and frame parser

`timescale 1ns/1ps
`include "lrc_defs.vh"

module tb_directed;

  localparam int RELEASE_DELAY = 33 + `LRC_DECODE_LATENCY;
  localparam int MAX_LINES = 2000;
  localparam int DRAIN = 200;
  localparam int TIME_BASE = 1000;

  localparam logic [7:0] IDLE = 8'h1E;
  localparam logic [7:0] START = 8'h78;
  localparam logic [7:0] ORDERED_SET = 8'h4B;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.625 core_clk = ~core_clk;

  // Inputs of the transcode decoder and the parser
  logic         dec_valid = 1'b0;
  logic         dec_first = 1'b0;
  logic         dec_last = 1'b0;
  logic [5:0]   dec_beat = '0;
  logic [159:0] dec_data = '0;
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
    .dec_fail     (1'b0),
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

  // A 66b block without its sync header
  typedef struct packed {
    logic        data;
    logic [63:0] payload;
  } block_t;

  // Four blocks as the decoder must give them
  typedef struct packed {
    logic [3:0]   data;
    logic [255:0] payload;
  } decoded_t;

  typedef struct packed {
    logic        retry;
    logic [1:0]  kind;
    logic [2:0]  lane;
    logic [11:0] seq;
    logic [13:0] length;
  } frame_t;

  block_t   stream [$];
  int       stream_taken;
  block_t   filler;
  decoded_t expected_blocks [$];
  frame_t   expected_frames [$];

  // Codeword lines of one case, with the start beats at the pins and the
  // beats released by the decoder RELEASE_DELAY cycles later
  logic         line_valid [MAX_LINES];
  logic         line_abort [MAX_LINES];
  logic [5:0]   line_beat [MAX_LINES];
  logic [159:0] line_data [MAX_LINES];
  logic [17:0]  line_arrival [MAX_LINES];
  int cursor;
  int base = TIME_BASE;

  int errors = 0;
  int case_errors;
  int cycles = 0;
  int block_count = 0;
  int frames_total = 0;
  int damaged_total = 0;
  int crc_total = 0;
  int other_total = 0;
  int intact_total = 0;
  int crc_event_total = 0;

  // Show at most 12 block errors of a case, and every count error
  function automatic void fail(string message, bit summary = 1'b0);
    errors++;
    case_errors++;
    if (case_errors <= 12 || summary)
      $display("ERROR at cycle %0d: %s", cycles, message);
  endfunction

  // Block builders

  function automatic block_t control(logic [7:0] block_type, logic [55:0] rest = '0);
    return '{data: 1'b0, payload: {rest, block_type}};
  endfunction

  function automatic block_t data_block(logic [63:0] octets);
    return '{data: 1'b1, payload: octets};
  endfunction

  function automatic logic [7:0] terminate_type(int count);
    case (count)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic logic [31:0] crc32(byte unsigned octets [$]);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    foreach (octets[k]) begin
      state ^= {24'd0, octets[k]};
      repeat (8)
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'hEDB88320 : 32'd0);
    end
    return ~state;
  endfunction

  // Append the blocks of one frame to the stream
  task automatic add_frame(int length, logic [15:0] ethertype, logic [2:0] lane, logic [11:0] seq,
                           bit good_fcs = 1'b1, bit closed = 1'b1);
    byte unsigned octets [$];
    logic [31:0] fcs;
    logic [63:0] octet_block;
    int whole;

    for (int k = 0; k < length - 4; k++)
      octets.push_back(8'(7 * k + 3));
    octets[12] = ethertype[15:8];
    octets[13] = ethertype[7:0];
    octets[14] = {3'd0, lane, 2'd0};
    octets[15] = {4'd0, seq[11:8]};
    octets[16] = seq[7:0];
    fcs = crc32(octets);
    if (!good_fcs)
      fcs ^= 32'h0000_0100;
    for (int k = 0; k < 4; k++)
      octets.push_back(fcs[8 * k +: 8]);

    stream.push_back(control(START, {8'hD5, {6{8'h55}}}));
    whole = closed ? length / 8 : (length + 7) / 8;
    for (int b = 0; b < whole; b++) begin
      octet_block = '0;
      for (int k = 0; k < 8 && 8 * b + k < length; k++)
        octet_block[8 * k +: 8] = octets[8 * b + k];
      stream.push_back(data_block(octet_block));
    end
    if (closed) begin
      octet_block = '0;
      for (int k = 0; k < length % 8; k++)
        octet_block[8 * k +: 8] = octets[8 * whole + k];
      stream.push_back(control(terminate_type(length % 8), octet_block[55:0]));
    end
  endtask

  function automatic void expect_intact(bit retry, int length, logic [2:0] lane, logic [11:0] seq);
    frame_t frame;
    frame = '{retry: retry, kind: 2'd0, lane: retry ? lane : 3'd0, seq: retry ? seq : 12'd0,
              length: 14'(length)};
    expected_frames.push_back(frame);
  endfunction

  // Fill the stream to a 257-bit block boundary
  function automatic void pad(block_t block);
    while (stream.size() % 4 != 0)
      stream.push_back(block);
  endfunction

  // Code four 66b blocks as one 257-bit block, per IEEE 802.3 Clause 91
  function automatic logic [256:0] transcode(block_t group [4]);
    logic [256:0] coded;
    int position;
    bit control_seen;

    coded = '0;
    if (group[0].data && group[1].data && group[2].data && group[3].data) begin
      coded[0] = 1'b1;
      for (int q = 0; q < 4; q++)
        coded[1 + 64 * q +: 64] = group[q].payload;
      return coded;
    end

    for (int q = 0; q < 4; q++)
      coded[1 + q] = group[q].data;
    position = 5;
    control_seen = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (!group[q].data && !control_seen) begin
        // Send type bits 3:0 of the first control block and drop bits 7:4
        coded[position +: 4] = group[q].payload[3:0];
        coded[position + 4 +: 56] = group[q].payload[63:8];
        position += 60;
        control_seen = 1'b1;
      end else begin
        coded[position +: 64] = group[q].payload;
        position += 64;
      end
    end
    return coded;
  endfunction

  // Take 80 blocks from the stream into one message
  function automatic logic [5139:0] next_message();
    logic [5139:0] message;
    block_t group [4];
    decoded_t want;

    for (int j = 0; j < 20; j++) begin
      for (int q = 0; q < 4; q++) begin
        if (stream_taken < stream.size())
          group[q] = stream[stream_taken];
        else
          group[q] = filler;
        stream_taken++;
        want.data[q] = group[q].data;
        want.payload[64 * q +: 64] = group[q].payload;
      end
      message[257 * j +: 257] = transcode(group);
      expected_blocks.push_back(want);
    end
    return message;
  endfunction

  // Schedule lines

  task automatic begin_case(string name, block_t fill);
    $display("case %s", name);
    case_errors = 0;
    filler = fill;
    stream.delete();
    stream_taken = 0;
    cursor = 40;
    for (int line = 0; line < MAX_LINES; line++) begin
      line_valid[line] = 1'b0;
      line_abort[line] = 1'b0;
    end
  endtask

  // Release a codeword that starts at the cursor, parity left as zero
  task automatic send_codeword();
    logic [5439:0] word;
    word = {300'd0, next_message()};
    for (int beat = 0; beat < 34; beat++) begin
      line_valid[cursor + RELEASE_DELAY + beat] = 1'b1;
      line_beat[cursor + RELEASE_DELAY + beat] = 6'(beat);
      line_data[cursor + RELEASE_DELAY + beat] = word[160 * beat +: 160];
      line_arrival[cursor + RELEASE_DELAY + beat] = 18'(base + cursor);
    end
    cursor += 34;
  endtask

  // Start a codeword of a few beats that the next start beat abandons
  task automatic abandon_codeword(int beats);
    cursor += beats;
    line_abort[cursor + 1] = 1'b1;
  endtask

  // Drive the lines, drain and compare the counts of the case
  task automatic run_case(int frames, int damaged, int bad_fcs, int others, int intact);
    int lines;
    int frames_before;
    int damaged_before;
    int crc_before;
    int other_before;
    int intact_before;
    int events_before;

    frames_before = frames_total;
    damaged_before = damaged_total;
    crc_before = crc_total;
    other_before = other_total;
    intact_before = intact_total;
    events_before = crc_event_total;
    if (stream_taken < stream.size())
      fail($sformatf("%0d blocks left unsent", stream.size() - stream_taken));

    lines = cursor + RELEASE_DELAY + 40;
    for (int line = 0; line < lines; line++) begin
      @(negedge core_clk);
      dec_valid <= line_valid[line];
      dec_first <= line_valid[line] && line_beat[line] == 6'd0;
      dec_last <= line_valid[line] && line_beat[line] == 6'd33;
      dec_beat <= line_valid[line] ? line_beat[line] : 6'd0;
      dec_data <= line_valid[line] ? line_data[line] : '0;
      dec_time <= line_valid[line] ? line_arrival[line] : '0;
      abort <= line_abort[line];
    end
    @(negedge core_clk);
    dec_valid <= 1'b0;
    abort <= 1'b0;
    repeat (DRAIN) @(negedge core_clk);
    base += lines + DRAIN;

    check_count("frames", frames_total - frames_before, frames);
    check_count("damaged", damaged_total - damaged_before, damaged);
    check_count("bad FCS", crc_total - crc_before, bad_fcs);
    check_count("bad-FCS events", crc_event_total - events_before, bad_fcs);
    check_count("other frames", other_total - other_before, others);
    check_count("intact", intact_total - intact_before, intact);
    if (expected_blocks.size() != 0)
      fail($sformatf("%0d transcoded blocks not seen", expected_blocks.size()), 1'b1);
    if (expected_frames.size() != 0)
      fail($sformatf("%0d intact frames not seen", expected_frames.size()), 1'b1);
    expected_blocks.delete();
    expected_frames.delete();
    if (case_errors == 0)
      $display("  passed");
    else
      $display("  failed with %0d errors", case_errors);
  endtask

  function automatic void check_count(string name, int seen, int want);
    $display("  %-15s %0d (expected %0d)", name, seen, want);
    if (seen != want)
      fail($sformatf("%s: %0d, expected %0d", name, seen, want), 1'b1);
  endfunction

  // Compare the outputs every cycle
  always @(posedge core_clk) begin
    cycles++;
    if (core_rst_n) begin
      if (blk_valid) begin
        decoded_t want;
        if (expected_blocks.size() == 0) begin
          fail($sformatf("transcoded block %0d not expected", block_count));
        end else begin
          want = expected_blocks.pop_front();
          if ({blk_data, blk_payload} !== want)
            for (int q = 0; q < 4; q++)
              if (blk_data[q] !== want.data[q] || blk_payload[64 * q +: 64] !== want.payload[64 * q +: 64])
                fail($sformatf("block %0d.%0d: data %b type 0x%02x, expected data %b type 0x%02x",
                               block_count, q, blk_data[q], blk_payload[64 * q +: 8],
                               want.data[q], want.payload[64 * q +: 8]));
        end
        block_count++;
      end
      if (frm_valid && frm_intact) begin
        frame_t seen;
        seen = '{retry: frm_retry, kind: frm_kind, lane: frm_retry ? frm_lane : 3'd0,
                 seq: frm_retry ? frm_seq : 12'd0, length: frm_length};
        if (expected_frames.size() == 0)
          fail($sformatf("intact frame of %0d bytes not expected", frm_length));
        else if (seen !== expected_frames[0])
          fail($sformatf("intact frame: retry %b lane %0d seq %0d length %0d, expected retry %b lane %0d seq %0d length %0d",
                         seen.retry, seen.lane, seen.seq, seen.length, expected_frames[0].retry,
                         expected_frames[0].lane, expected_frames[0].seq, expected_frames[0].length));
        if (expected_frames.size() != 0)
          void'(expected_frames.pop_front());
        intact_total++;
      end
      frames_total += frames_ended;
      damaged_total += frames_damaged;
      crc_total += crc_errors;
      other_total += other_frame;
      crc_event_total += crc_event;
    end
  end

  initial begin
    block_t filler_data;
    logic [256:0] header;
    int abandoned_beats [3];
    filler_data = data_block(64'h0123_4567_89AB_CDEF);
    abandoned_beats = '{1, 8, 33};

    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge core_clk);
    armed <= 1'b1;
    repeat (300) @(negedge core_clk);
    base += 300;

    // Start block first in its 257-bit block, then three of its data blocks
    begin_case("start as first control block", control(IDLE));
    add_frame(100, 16'h88B5, 3'd2, 12'd291);
    header = transcode('{stream[0], stream[1], stream[2], stream[3]});
    $display("  first 257-bit block: bit 0 %b, flags %b %b %b %b, bits 5 to 8 0x%h",
             header[0], header[1], header[2], header[3], header[4], header[5 +: 4]);
    if (header[8:0] !== {4'h8, 4'b1110, 1'b0})
      fail("start block not coded with type bits 3:0");
    expect_intact(1'b1, 100, 3'd2, 12'd291);
    send_codeword();
    run_case(1, 0, 0, 0, 1);

    // Each terminate first in its 257-bit block, with idles and ordered sets
    // first between the frames
    begin_case("terminates T0 to T7 as first control blocks", control(IDLE));
    for (int count = 0; count < 8; count++) begin
      int length;
      length = 64 + 9 * count;
      // Put the last start third in its 257-bit block, behind two idles
      if (count == 7) begin
        stream.push_back(control(IDLE));
        stream.push_back(control(IDLE));
      end
      if (count == 5) begin
        add_frame(length, 16'h0800, 3'd0, 12'd0);
        expect_intact(1'b0, length, 3'd0, 12'd0);
      end else begin
        add_frame(length, 16'h88B5, 3'(count), 12'(100 + count));
        expect_intact(1'b1, length, 3'(count), 12'(100 + count));
      end
      pad(control(IDLE));
      repeat (4)
        stream.push_back(count % 2 == 0 ? control(IDLE) : control(ORDERED_SET, 56'h0000_0001_0000_00));
    end
    send_codeword();
    send_codeword();
    run_case(8, 0, 0, 1, 8);

    // An idle first in its 257-bit block inside a frame. A terminate of type
    // 0xFF outside the frame comes first in the start's 257-bit block, so
    // that the frame opens whichever half of the start's type is sent.
    begin_case("idle as first control block inside a frame", control(IDLE));
    stream.push_back(control(8'hFF));
    add_frame(96, 16'h88B5, 3'd1, 12'd7, 1'b1, 1'b0);
    pad(data_block(64'h1111_2222_3333_4444));
    send_codeword();
    run_case(1, 1, 0, 0, 0);

    // An ordered set first in its 257-bit block inside a frame
    begin_case("ordered set as first control block inside a frame", control(IDLE));
    stream.push_back(control(8'hFF));
    add_frame(96, 16'h88B5, 3'd1, 12'd8, 1'b1, 1'b0);
    pad(data_block(64'h1111_2222_3333_4444));
    stream.push_back(control(ORDERED_SET, 56'h0000_0001_0000_00));
    send_codeword();
    run_case(1, 1, 0, 0, 0);

    // A 1,500-byte frame with a bad FCS over three codewords, and an
    // abandoned codeword after the first. Only 0xCC and 0xFF come first in
    // their 257-bit blocks here, whose low and high nibbles are equal, so
    // that the case holds whichever half of the type is sent.
    foreach (abandoned_beats[index]) begin
      int beats;
      beats = abandoned_beats[index];
      begin_case($sformatf("%0d-beat abandoned codeword inside a frame", beats), filler_data);
      stream.push_back(control(8'hFF));
      add_frame(1500, 16'h88B5, 3'd3, 12'd400 + 12'(beats), 1'b0);
      send_codeword();
      abandon_codeword(beats);
      send_codeword();
      send_codeword();
      run_case(1, 1, 1, 0, 0);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
