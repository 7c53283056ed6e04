// Macro enable counter

`timescale 1ns / 1ps

module power_ce_count (
  input wire clk,
  input wire ce
);

  longint enabled = 0;
  longint unknown = 0;

  // Count the edges at the macro's clock pin that find its enable high, or unknown
  always @(posedge clk) begin
    if (power_tb.in_window) begin
      if (ce === 1'b1) enabled++;
      else if (ce !== 1'b0) unknown++;
    end
  end

  always @(power_tb.report) $display("SRAM %m %0d %0d", enabled, unknown);

endmodule

// Count at every macro model
bind fakeram_256x128 power_ce_count u_power_count (.clk(clk), .ce(ce_in));
bind fakeram7_256x32 power_ce_count u_power_count (.clk(clk), .ce(ce_in));
bind fakeram_256x64 power_ce_count u_power_count (.clk(clk), .ce(ce_in));
bind fakeram7_256x256 power_ce_count u_power_count (.clk(clk), .ce(ce_in));
