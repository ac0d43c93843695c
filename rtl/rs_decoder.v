// RS(544,514) decoder with its delay buffer

`include "lrc_defs.vh"

module rs_decoder (
  input  wire                      core_clk,
  input  wire                      core_rst_n,
  input  wire                      scan_en,
  input  wire                      beat_valid,
  input  wire                      beat_start,
  input  wire                      beat_last,
  input  wire                      beat_abort,
  input  wire [159:0]              beat_data,
  input  wire [`LRC_TIME_BITS-1:0] beat_time,
  input  wire [`LRC_TIME_BITS-1:0] beat_line_time,
  output wire                      verdict_valid,
  output wire                      verdict_fail,
  output wire [3:0]                verdict_count,
  output reg                       dec_valid,
  output reg                       dec_first,
  output reg                       dec_last,
  output reg  [5:0]                dec_beat,
  output reg  [159:0]              dec_data,
  output reg                       dec_fail,
  output reg  [`LRC_TIME_BITS-1:0] dec_time,
  output reg  [`LRC_TIME_BITS-1:0] dec_beat_time,
  output wire                      busy
);

  // A codeword whose last beat is at the inputs in cycle t has its verdict
  // here in cycle t + 36 + CHIEN_CYCLES, and its first beat leaves on dec_
  // one cycle after verdict_valid, followed by the other 33 without a gap.

  // Syndromes
  wire         syndrome_done;
  wire [299:0] syndrome;

  rs_syndrome u_syndrome (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .syndrome_done (syndrome_done),
    .syndrome      (syndrome)
  );

  // Key equation, loaded from the accumulator's input
  wire         solver_done;
  wire [159:0] lambda;
  wire [149:0] omega;
  wire [4:0]   length;

  rs_key_equation u_key_equation (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .load       (syndrome_done),
    .syndrome   (syndrome),
    .done       (solver_done),
    .lambda     (lambda),
    .omega      (omega),
    .length     (length)
  );

  // Chien search, Forney and verdict
  wire         scan_last;
  wire         release_start;
  wire         issue_valid;
  wire [5:0]   issue_beat;
  wire [159:0] correction;

  rs_chien_forney u_chien_forney (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (solver_done),
    .lambda        (lambda),
    .omega         (omega),
    .length        (length),
    .scan_last     (scan_last),
    .release_start (release_start),
    .verdict_valid (verdict_valid),
    .verdict_fail  (verdict_fail),
    .verdict_count (verdict_count),
    .issue_valid   (issue_valid),
    .issue_beat    (issue_beat),
    .correction    (correction)
  );

  // Delay buffer
  wire [6:0]   start_row;
  reg  [6:0]   release_row;
  wire         read_valid;
  wire         read_first;
  wire         read_last;
  wire [5:0]   read_beat;
  wire [159:0] read_data;
  wire [`LRC_TIME_BITS-1:0] read_time;

  rs_delay_buffer u_delay_buffer (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (beat_valid),
    .write_start (beat_start),
    .write_data  (beat_data),
    .write_time  (beat_line_time),
    .start_row   (start_row),
    .read_start  (release_start),
    .read_row    (release_row),
    .issue_valid (issue_valid),
    .issue_beat  (issue_beat),
    .read_valid  (read_valid),
    .read_first  (read_first),
    .read_last   (read_last),
    .read_beat   (read_beat),
    .read_data   (read_data),
    .read_time   (read_time)
  );

  // Codeword row and arrival time, handed from stage to stage. Each stage
  // holds one codeword at a time, and every hand-over comes before the next
  // codeword can reach that stage.
  reg [`LRC_TIME_BITS-1:0] input_time;
  reg [`LRC_TIME_BITS-1:0] solver_time;
  reg [`LRC_TIME_BITS-1:0] scan_time;
  reg [`LRC_TIME_BITS-1:0] release_time;
  reg [6:0]                solver_row;
  reg [6:0]                scan_row;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_time <= {`LRC_TIME_BITS{1'b0}};
      solver_time <= {`LRC_TIME_BITS{1'b0}};
      scan_time <= {`LRC_TIME_BITS{1'b0}};
      release_time <= {`LRC_TIME_BITS{1'b0}};
      solver_row <= 7'd0;
      scan_row <= 7'd0;
      release_row <= 7'd0;
    end else begin
      if (beat_valid & beat_start)
        input_time <= beat_time;
      if (syndrome_done) begin
        solver_time <= input_time;
        solver_row <= start_row;
      end
      if (solver_done) begin
        scan_time <= solver_time;
        scan_row <= solver_row;
      end
      if (scan_last) begin
        release_time <= scan_time;
        release_row <= scan_row;
      end
    end
  end

  // Released beats, corrected unless the codeword failed
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
      dec_beat <= 6'd0;
      dec_fail <= 1'b0;
      dec_time <= {`LRC_TIME_BITS{1'b0}};
    end else begin
      dec_valid <= read_valid;
      dec_first <= read_valid & read_first;
      dec_last <= read_valid & read_last;
      if (read_valid) begin
        dec_beat <= read_beat;
        dec_fail <= verdict_fail;
      end
      if (read_valid & read_first)
        dec_time <= release_time;
    end
  end

  wire output_clk;

  clock_gate u_output_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    dec_data <= read_data ^ (verdict_fail ? 160'd0 : correction);
    dec_beat_time <= read_time;
  end

  // Codewords between their start beat and their last released beat
  reg [2:0] in_flight;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      in_flight <= 3'd0;
    else
      in_flight <= in_flight
                   + {2'd0, beat_valid & beat_start}
                   - {2'd0, beat_abort}
                   - {2'd0, dec_valid & dec_last};
  end

  assign busy = (in_flight != 3'd0);

endmodule
