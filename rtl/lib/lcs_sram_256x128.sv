// Block buffer SRAM, 256x128

module lcs_sram_256x128 (
  input  logic          clk,
  input  logic          test_enable,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data,
  output logic [127:0]  rdata
);

  logic          mem_clk;
  logic          mem_ce;
  logic          mem_we;
  logic [7:0]    mem_addr;
  logic [127:0]  mem_wdata;

  lcs_sram_access #(
    .WIDTH (128)
  ) u_access (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .mem_clk     (mem_clk),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata)
  );

  fakeram_256x128 u_mem (
    .clk     (mem_clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

endmodule
