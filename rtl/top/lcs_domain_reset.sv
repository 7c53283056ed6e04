// Domain reset and settling

module lcs_domain_reset #(
  parameter int SETTLE = 4
) (
  input  logic       clk,
  input  logic       rst_n_pin,
  input  logic [1:0] echo,
  output logic       rst_n,
  output logic       up
);

  localparam int COUNT_BITS = $clog2(SETTLE + 1);
  localparam logic [COUNT_BITS-1:0] COUNT_LAST = COUNT_BITS'(SETTLE - 1);

  logic [COUNT_BITS-1:0] count;
  logic                  seen_down;

  lcs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .rst_n_out (rst_n)
  );

  // Raise the up flag only after both other domains show that they have
  // seen it low, and then a few cycles more. Their requests towards this
  // domain are parked by then, whatever the ratio of the clocks.
  assign seen_down = echo == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n || !seen_down) begin
      count <= '0;
    end else if (!up && count != COUNT_LAST) begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
    end else if (seen_down && count == COUNT_LAST) begin
      up <= 1'b1;
    end
  end

endmodule
