// Integrated clock gate cell model

// Count the rising edges of every gated clock, so that the testbenches can
// check that idle units stand still. Sign-off simulates the kit's own model,
// which has no count, so the benches test LRC_GATE_EDGES before they look.
`define LRC_GATE_EDGES

package gate_edges;
  bit counting;
  string names [$];
  int edges [$];

  function automatic int enroll(string name);
    names.push_back(name);
    edges.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void restart();
    foreach (edges[i])
      edges[i] = 0;
  endfunction
endpackage

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Latch is transparent while the clock is low
  always @(*) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

  // Count edges while a bench asks for it
  int index;

  initial index = gate_edges::enroll($sformatf("%m"));

  always @(posedge GCLK) begin
    if (gate_edges::counting)
      gate_edges::edges[index]++;
  end

endmodule
