// Faulty model of fakeram_256x64: bit 37 of word 3 stuck at one

module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output reg  [63:0]  rd_out
);

  localparam int FAULT_WORD = 3;
  localparam int FAULT_BIT = 37;

  reg [63:0] mem [0:255];
  reg [63:0] word;
  reg        faulty;
  string     instance_text;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++) begin
      if (text.substr(k, k + part.len() - 1) == part) return 1'b1;
    end
    return part.len() == 0;
  endfunction

  // Fault the instance whose path holds +fault_instance, or every instance without it
  initial begin
    if (!$value$plusargs("fault_instance=%s", instance_text)) instance_text = "";
    faulty = contains($sformatf("%m"), instance_text);
    if (faulty) $display("fault model: %m: bit %0d of word %0d stuck at 1", FAULT_BIT, FAULT_WORD);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        word = wd_in;
        if (faulty && addr_in == FAULT_WORD) word[FAULT_BIT] = 1'b1;
        mem[addr_in] <= word;
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
