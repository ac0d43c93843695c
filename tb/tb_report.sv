// Testbench error reporting
`timescale 1ns/1ps

package tb_report;

  int errors = 0;
  int checks = 0;
  int printed = 0;

  // Print the first failures in full and count the rest
  function automatic void fail(string message);
    errors++;
    if (printed < 40) begin
      $display("ERROR at %0t ps: %s", $time, message);
      printed++;
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  // Gated clocks of units that must stand still. Only the project's clock
  // gate model counts their edges; with another, such as the kit's model in
  // sign-off, the check is reported as left out.
`ifdef LRC_GATE_EDGES
  function automatic void count_gate_edges();
    gate_edges::restart();
    gate_edges::counting = 1'b1;
  endfunction

  function automatic bit name_holds(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every gate whose name holds one of scopes and none of running must not
  // have opened since count_gate_edges; at least one gate must be named
  function automatic void check_gates_still(string what, string scopes [$], string running [$]);
    int named;
    int moving;
    gate_edges::counting = 1'b0;
    named = 0;
    moving = 0;
    foreach (gate_edges::names[i]) begin
      bit chosen;
      chosen = 1'b0;
      foreach (scopes[k])
        if (name_holds(gate_edges::names[i], scopes[k]))
          chosen = 1'b1;
      foreach (running[k])
        if (name_holds(gate_edges::names[i], running[k]))
          chosen = 1'b0;
      if (!chosen)
        continue;
      named++;
      if (gate_edges::edges[i] != 0) begin
        moving++;
        fail($sformatf("%s: the gated clock of %s rose %0d times", what, gate_edges::names[i],
                       gate_edges::edges[i]));
      end
    end
    checks++;
    if (named == 0)
      fail($sformatf("%s: no clock gate is counted, so the gated clocks cannot be checked", what));
    else if (moving == 0)
      note($sformatf("%s: %0d gated clocks stood still", what, named));
  endfunction
`else
  function automatic void count_gate_edges();
  endfunction

  function automatic void check_gates_still(string what, string scopes [$], string running [$]);
    note($sformatf("%s: left out, since this clock gate model does not count edges", what));
  endfunction
`endif

  // Close the run with the verdict line
  function automatic void finish_run(string name);
    if (errors == 0)
      $display("%s: %0d checks, no errors", name, checks);
    else
      $display("%s: %0d checks, %0d errors", name, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endfunction

endpackage
