// Faulty model of fakeram7_256x256: writing bit 200 of word 40 from 0 to 1 clears bit 200 of word 41

module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  localparam int AGGRESSOR = 40;
  localparam int VICTIM = 41;
  localparam int FAULT_BIT = 200;

  reg [255:0] mem [0:255];
  reg [255:0] word;
  reg         faulty;
  string      instance_text;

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
    if (faulty) begin
      $display("fault model: %m: a rising write of bit %0d in word %0d clears it in word %0d",
               FAULT_BIT, AGGRESSOR, VICTIM);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;

        // Couple the victim cell to a rising write of the aggressor cell
        if (faulty && addr_in == AGGRESSOR && mem[AGGRESSOR][FAULT_BIT] === 1'b0 && wd_in[FAULT_BIT] === 1'b1) begin
          word = mem[VICTIM];
          word[FAULT_BIT] = 1'b0;
          mem[VICTIM] <= word;
        end
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
