// Accumulate slice of one bank

module lcs_accum_slice (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [159:0]  lane_sums,
  input  logic          capture,

  input  logic          sched_read,
  input  logic          sched_write,
  input  logic [7:0]    sched_addr,
  input  logic          sched_add,
  input  logic          sched_fresh,
  input  logic          sched_peak,
  input  logic          sched_peak_restart,

  input  logic          sweep_request,
  input  logic [7:0]    sweep_addr,

  output logic          mem_ce,
  output logic          mem_we,
  output logic [7:0]    mem_addr,
  output logic [63:0]   mem_wdata,
  input  logic [63:0]   mem_rdata,

  output logic [63:0]   read_data,
  output logic [32:0]   peak
);

  logic                bank_read;
  logic                bank_write;
  logic [7:0]          bank_addr;
  logic                add_enable;
  logic                add_fresh;
  logic                peak_enable;
  logic                peak_restart;
  logic [39:0]         held [4];
  logic                slice_port;
  logic                landing;
  logic signed [19:0]  held_i;
  logic signed [19:0]  held_q;
  logic signed [31:0]  base_i;
  logic signed [31:0]  base_q;
  logic signed [31:0]  total_i;
  logic signed [31:0]  total_q;
  logic [31:0]         magnitude_i;
  logic [31:0]         magnitude_q;
  logic [1:0]          magnitude_carry;
  logic [32:0]         magnitude;

  // Take the schedule a cycle ahead of use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read   <= 1'b0;
      bank_write  <= 1'b0;
      add_enable  <= 1'b0;
      peak_enable <= 1'b0;
    end else begin
      bank_read   <= sched_read;
      bank_write  <= sched_write;
      add_enable  <= sched_add;
      peak_enable <= sched_peak;
    end
  end

  always_ff @(posedge clk) begin
    if (sched_read || sched_write || sched_add) begin
      bank_addr    <= sched_addr;
      add_fresh    <= sched_fresh;
      peak_restart <= sched_peak_restart;
    end
  end

  // Capture the four lane sums at the end of a pass, then shift them to the adder in word order
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int word = 0; word < 4; word++) begin
        held[word] <= lane_sums[40 * word +: 40];
      end
    end else if (add_enable) begin
      for (int word = 0; word < 3; word++) begin
        held[word] <= held[word + 1];
      end
    end
  end

  // Give the port to the slice first, then to the sweep
  assign slice_port = bank_read || bank_write;
  assign mem_ce     = slice_port || sweep_request;
  assign mem_we     = bank_write;
  assign mem_addr   = slice_port ? bank_addr : sweep_addr;
  assign mem_wdata  = {total_q, total_i};

  // Register the bank output beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
    end else begin
      landing <= mem_ce && !mem_we;
    end
  end

  always_ff @(posedge clk) begin
    if (landing) begin
      read_data <= mem_rdata;
    end
  end

  // Add a lane sum into its accumulator, or start it in the first block
  assign held_i = held[0][19:0];
  assign held_q = held[0][39:20];
  assign base_i = add_fresh ? 32'sd0 : read_data[31:0];
  assign base_q = add_fresh ? 32'sd0 : read_data[63:32];

  always_ff @(posedge clk) begin
    if (add_enable) begin
      total_i <= base_i + 32'(held_i);
      total_q <= base_q + 32'(held_q);
    end
  end

  // Track the peak as the OR of |I| + |Q|, which has the bit length of the largest
  assign magnitude_i     = total_i ^ {32{total_i[31]}};
  assign magnitude_q     = total_q ^ {32{total_q[31]}};
  assign magnitude_carry = 2'(total_i[31]) + 2'(total_q[31]);
  assign magnitude       = 33'(magnitude_i) + 33'(magnitude_q) + 33'(magnitude_carry);

  always_ff @(posedge clk) begin
    if (peak_enable) begin
      if (peak_restart) begin
        peak <= magnitude;
      end else begin
        peak <= peak | magnitude;
      end
    end
  end

endmodule
