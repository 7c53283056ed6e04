// SRAM access port

module lcs_sram_access #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]  addr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]  bist_addr,
  input  logic             bist_data,
  output logic             mem_clk,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]  mem_addr,
  output logic [WIDTH-1:0] mem_wdata
);

  // Select the test port
  assign mem_ce    = bist_sel ? bist_ce : ce;
  assign mem_we    = bist_sel ? bist_we : we;
  assign mem_addr  = bist_sel ? bist_addr : addr;
  assign mem_wdata = bist_sel ? {WIDTH{bist_data}} : wdata;

  // Clock the macro only in cycles that access it
  lcs_clock_gate u_gate (
    .clk         (clk),
    .enable      (mem_ce),
    .test_enable (test_enable),
    .gated_clk   (mem_clk)
  );

endmodule
