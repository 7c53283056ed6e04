// Domain reset and settling

module lcs_domain_reset #(
  parameter int SETTLE = 16
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n,
  output logic up
);

  localparam int COUNT_BITS = $clog2(SETTLE + 1);
  localparam logic [COUNT_BITS-1:0] COUNT_LAST = COUNT_BITS'(SETTLE - 1);

  logic [COUNT_BITS-1:0] count;

  lcs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .rst_n_out (rst_n)
  );

  // Hold the up flag low for a while after release. The other domains
  // sample it through two-stage synchronizers, so the low pulse must outlast
  // their slowest clock and let parked requests reach them first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!up) begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
    end else if (count == COUNT_LAST) begin
      up <= 1'b1;
    end
  end

endmodule
