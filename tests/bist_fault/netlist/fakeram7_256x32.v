// Faulty model of fakeram7_256x32: writing bit 5 of word 201 from 1 to 0 inverts bit 5 of word 17

module fakeram7_256x32 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [31:0]  wd_in,
  output reg  [31:0]  rd_out
);

  localparam int AGGRESSOR = 201;
  localparam int VICTIM = 17;
  localparam int FAULT_BIT = 5;

  reg [31:0] mem [0:255];
  reg [31:0] word;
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
    if (faulty) begin
      $display("fault model: %m: a falling write of bit %0d in word %0d inverts it in word %0d",
               FAULT_BIT, AGGRESSOR, VICTIM);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;

        // Couple the victim cell to a falling write of the aggressor cell
        if (faulty && addr_in == AGGRESSOR && mem[AGGRESSOR][FAULT_BIT] === 1'b1 && wd_in[FAULT_BIT] === 1'b0) begin
          word = mem[VICTIM];
          word[FAULT_BIT] = ~word[FAULT_BIT];
          mem[VICTIM] <= word;
        end
      end
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
