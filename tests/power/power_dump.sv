// Activity dump for power
`timescale 1ns/1ps

module power_dump;

  real from_ns;
  real to_ns;
  string file;

  // Dump the nets of the device's own level over the window, then stop
  initial begin
    if (!$value$plusargs("power_vcd=%s", file) || !$value$plusargs("power_from_ns=%f", from_ns) ||
        !$value$plusargs("power_to_ns=%f", to_ns)) begin
      $display("POWER DUMP ERROR: +power_vcd, +power_from_ns and +power_to_ns are needed");
      $finish;
    end
    $dumpfile(file);
    #(from_ns);
    $dumpvars(1, `POWER_SCOPE);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER DUMP from %0.3f ns to %0.3f ns", from_ns, to_ns);
    $finish;
  end

endmodule
