// Codeword delay buffer, one 192-bit row a beat

module rs_delay_buffer (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         write_valid,
  input  wire         write_start,
  input  wire [159:0] write_data,
  input  wire [17:0]  write_time,
  output reg  [6:0]   start_row,
  input  wire         read_start,
  input  wire [6:0]   read_row,
  output reg          issue_valid,
  output reg  [5:0]   issue_beat,
  output reg          read_valid,
  output reg          read_first,
  output reg          read_last,
  output reg  [5:0]   read_beat,
  output reg  [159:0] read_data,
  output reg  [17:0]  read_time
);

  // Rows are used in turn, and an abandoned codeword leaves its rows
  // behind. No row is written again before its beat has been read, because
  // at most 68 + CHIEN_CYCLES rows are written between the two.
  reg [6:0] write_row;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_row <= 7'd0;
      start_row <= 7'd0;
    end else if (write_valid) begin
      write_row <= write_row + 7'd1;
      if (write_start)
        start_row <= write_row;
    end
  end

  // Write port registers
  wire         write_clk;
  reg          macro_write;
  reg  [6:0]   macro_write_row;
  reg  [159:0] macro_write_data;
  reg  [17:0]  macro_write_time;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      macro_write <= 1'b0;
    else
      macro_write <= write_valid;
  end

  clock_gate u_write_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    macro_write_row <= write_row;
    macro_write_data <= write_data;
    macro_write_time <= write_time;
  end

  // Read sequence: 34 consecutive rows from read_row. issue_beat names the
  // beat whose row the macros read in this cycle.
  reg [6:0] macro_read_row;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_beat <= 6'd0;
      macro_read_row <= 7'd0;
    end else if (read_start) begin
      issue_valid <= 1'b1;
      issue_beat <= 6'd0;
      macro_read_row <= read_row;
    end else if (issue_valid) begin
      issue_valid <= (issue_beat != 6'd33);
      issue_beat <= issue_beat + 6'd1;
      macro_read_row <= macro_read_row + 7'd1;
    end
  end

  // Macros side by side. The third holds each beat's arrival time above the
  // data, and its top 14 bits are unused.
  wire [191:0] macro_read_data;
  wire [191:0] row_data;
  wire [191:0] row_mask;

  assign row_data = {14'd0, macro_write_time, macro_write_data};
  assign row_mask = {14'd0, {178{1'b1}}};

  genvar column;
  generate
    for (column = 0; column < 3; column = column + 1) begin : g_macro
      ram_2p_128x64 u_ram (
        .clk           (core_clk),
        .read_enable   (issue_valid),
        .read_address  (macro_read_row),
        .read_data     (macro_read_data[64*column +: 64]),
        .write_enable  (macro_write),
        .write_address (macro_write_row),
        .write_data    (row_data[64*column +: 64]),
        .write_mask    (row_mask[64*column +: 64])
      );
    end
  endgenerate

  // Register the macro outputs at once, because their clock-to-output
  // leaves little of the cycle
  reg       fetch_valid;
  reg [5:0] fetch_beat;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
      fetch_beat <= 6'd0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_beat <= 6'd0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_beat <= issue_beat;
      read_valid <= fetch_valid;
      read_first <= fetch_valid & (fetch_beat == 6'd0);
      read_last <= fetch_valid & (fetch_beat == 6'd33);
      read_beat <= fetch_beat;
    end
  end

  wire data_clk;

  clock_gate u_data_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    read_data <= macro_read_data[159:0];
    read_time <= macro_read_data[177:160];
  end

endmodule
