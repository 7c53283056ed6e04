// Testbench wrapper that prints each read of BIST_RESULT

`timescale 1ns / 1ps

module lcs_mbist_bench;

  lcs_tb bench ();

  always @(posedge bench.reg_clk) begin
    if (bench.csr_ack === 1'b1 && bench.csr_write === 1'b0 && bench.csr_addr === 6'h09) begin
      $display("[%0.1f ns] BIST_RESULT read %h", $realtime, bench.csr_rdata);
    end
  end

endmodule
