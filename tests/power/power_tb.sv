// Power windows around the top-level testbench

`timescale 1ns / 1ps

module power_tb;

  lcs_tb bench ();

  real from_ns = -1.0;
  real to_ns = -1.0;
  bit stop_at_end = 1'b0;
  bit in_window = 1'b0;
  longint core_cycles = 0;
  longint dfe_cycles = 0;
  event report;

  // Count the root clocks, so that each macro's duty has its own domain's cycles below it
  always @(posedge bench.core_clk) if (in_window) core_cycles++;
  always @(posedge bench.dfe_clk) if (in_window) dfe_cycles++;

  // Open and close the window, then report the counts
  initial begin : window
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    stop_at_end = $test$plusargs("power_stop");
    if (from_ns < 0.0 || to_ns <= from_ns) begin
      $display("POWER no window");
    end else begin
      #(from_ns);
      in_window = 1'b1;
      #(to_ns - from_ns);
      in_window = 1'b0;
      $display("POWER window %0.3f %0.3f", from_ns, to_ns);
      $display("POWER cycles core %0d dfe %0d", core_cycles, dfe_cycles);
      ->report;
      #0.001;
      $display("POWER end");
      if (stop_at_end) $finish;
    end
  end

  // Hold the delay line enabled through the window, to show that the check sees it. It names an RTL instance, so
  // netlist runs leave it out.
`ifdef POWER_FORCE_DELAY_LINE
  initial begin : force_one
    wait (in_window);
    $display("POWER forcing the delay line's enable");
    force bench.dut.u_delay_line.u_ram.ce = 1'b1;
  end
`endif

endmodule
