// Switching activity of the bench's power run over one window, for the power-ratio check
`timescale 1ns/1ps

module power_dump;

  evm_analyzer_tb bench ();

  real   start_ns;
  real   end_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_end_ns=%f", end_ns) ||
        !$value$plusargs("power_file=%s", file_name) || end_ns <= start_ns) begin
      $display("POWER FAIL: give +power_start_ns, +power_end_ns and +power_file");
      $finish;
    end

    #(start_ns);
    $display("POWER window %0.0f ns to %0.0f ns into %s", start_ns, end_ns, file_name);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $display("POWER window done at %0.0f ns", $realtime);
    $finish;
  end

endmodule
