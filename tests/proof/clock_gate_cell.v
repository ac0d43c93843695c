// Clock gate cell for the proof

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // Sample the enable at the falling edge. The cell's latch passes it while
  // the clock is low, which gives the same value wherever the enable changes
  // only after rising edges, and a latch would close a loop through the
  // enable that the proof's model can't hold.
  reg enable_sampled;

  always @(negedge CLK) begin
    enable_sampled <= ENA | SE;
  end

  assign GCLK = CLK & enable_sampled;

endmodule
