// Faulty model of fakeram7_256x256: read data bit 200 stuck at zero

module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:255];
  reg [255:0] word;

  always @(posedge clk) begin
    if (ce_in) begin
      word = mem[addr_in];
      word[200] = 1'b0;
      rd_out <= word;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
