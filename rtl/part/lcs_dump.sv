// Peak report and matrix sweep

module lcs_dump #(
  parameter int BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  peak_ready,
  input  logic [BANKS*33-1:0]   peaks,
  output logic [4:0]            peak_exp,
  output logic                  peak_valid,

  input  logic [4:0]            exp_data,
  input  logic                  exp_valid,

  input  logic                  sched_busy,
  output logic                  sweep_request,
  output logic [7:0]            sweep_addr,
  input  logic [BANKS*64-1:0]   bank_data,

  output logic [31:0]           dump_data,
  output logic                  dump_valid,
  output logic                  dump_last,

  output logic                  busy
);

  localparam int ENTRY_BITS = $clog2(BANKS);

  logic [4:0]             exp_q;
  logic                   exp_valid_q;

  logic [32:0]            peak_any;
  logic [32:0]            peak_all;
  logic                   peak_taken;
  logic [4:0]             peak_exponent;
  logic                   owed;

  logic                   sweeping;
  logic                   full;
  logic                   inflight;
  logic [ENTRY_BITS-1:0]  entry;
  logic [8:0]             issued;
  logic [7:0]             held_addr;
  logic                   port_busy;
  logic                   grant;
  logic                   emit;
  logic                   emit_last;

  logic                   sweeping_next;
  logic                   full_next;
  logic                   inflight_next;
  logic                   request_next;
  logic [ENTRY_BITS-1:0]  entry_next;
  logic [8:0]             issued_next;
  logic [7:0]             held_addr_next;

  logic                   stage1_valid;
  logic                   stage1_last;
  logic signed [31:0]     stage1_i;
  logic signed [31:0]     stage1_q;
  logic                   stage2_valid;
  logic                   stage2_last;
  logic signed [33:0]     stage2_re;
  logic signed [33:0]     stage2_im;
  logic                   stage3_valid;
  logic                   stage3_last;
  logic                   stage3_round;
  logic signed [33:0]     stage3_re;
  logic signed [33:0]     stage3_im;
  logic [3:0]             shift;
  logic signed [33:0]     rounded_re;
  logic signed [33:0]     rounded_im;

  // Register the exponent port, unreset like every input register
  always_ff @(posedge clk) begin
    exp_valid_q <= exp_valid;
  end

  always_ff @(posedge clk) begin
    if (exp_valid) begin
      exp_q <= exp_data;
    end
  end

  // Combine the slice peaks
  always_comb begin
    peak_any = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      peak_any = peak_any | peaks[33 * bank +: 33];
    end
  end

  always_ff @(posedge clk) begin
    if (peak_ready) begin
      peak_all <= peak_any;
    end
  end

  // Derive the exponent, max(0, bitlength(P) - 15)
  always_comb begin
    peak_exponent = 5'd0;
    for (int bit_index = 15; bit_index < 33; bit_index++) begin
      if (peak_all[bit_index]) begin
        peak_exponent = 5'(bit_index - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_taken <= 1'b0;
      peak_valid <= 1'b0;
      peak_exp   <= 5'd0;
    end else begin
      peak_taken <= peak_ready;
      peak_valid <= peak_taken;
      if (peak_taken) begin
        peak_exp <= peak_exponent;
      end
    end
  end

  // Owe a sweep from the peak report to the exponent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 1'b0;
    end else if (exp_valid_q) begin
      owed <= 1'b0;
    end else if (peak_valid) begin
      owed <= 1'b1;
    end
  end

  // Sweep the banks, one address into the bank registers, then eight entries out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_busy <= 1'b0;
    end else begin
      port_busy <= sched_busy;
    end
  end

  assign grant     = sweep_request && !port_busy;
  assign emit      = full;
  assign emit_last = emit && entry == ENTRY_BITS'(BANKS - 1) && held_addr == 8'd255;

  always_comb begin
    sweeping_next  = sweeping;
    full_next      = full;
    entry_next     = entry;
    issued_next    = issued + 9'(grant);
    held_addr_next = held_addr;
    if (inflight) begin
      full_next      = 1'b1;
      entry_next     = '0;
      held_addr_next = held_addr + 8'd1;
    end else if (emit) begin
      entry_next = entry + 1'b1;
      if (entry == ENTRY_BITS'(BANKS - 1)) begin
        full_next = 1'b0;
      end
    end
    if (emit_last) begin
      sweeping_next = 1'b0;
    end
    inflight_next = grant;
    if (exp_valid_q) begin
      inflight_next  = 1'b0;
      sweeping_next  = 1'b1;
      full_next      = 1'b0;
      entry_next     = '0;
      issued_next    = 9'd0;
      held_addr_next = 8'd255;
    end
  end

  // Ask for the next address only when its data lands after the last entry has left
  assign request_next = sweeping_next && !issued_next[8] && !inflight_next && (!full_next || entry_next >= ENTRY_BITS'(BANKS - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping      <= 1'b0;
      full          <= 1'b0;
      inflight      <= 1'b0;
      sweep_request <= 1'b0;
    end else begin
      sweeping      <= sweeping_next;
      full          <= full_next;
      inflight      <= inflight_next;
      sweep_request <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping_next || sweeping) begin
      entry      <= entry_next;
      issued     <= issued_next;
      held_addr  <= held_addr_next;
      sweep_addr <= issued_next[7:0];
    end
  end

  // Pick the entry and rotate by -45 degrees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= emit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      stage1_i    <= bank_data[64 * entry +: 32];
      stage1_q    <= bank_data[64 * entry + 32 +: 32];
      stage1_last <= emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_re   <= 34'(stage1_i) + 34'(stage1_q);
      stage2_im   <= 34'(stage1_q) - 34'(stage1_i);
      stage2_last <= stage1_last;
    end
  end

  // Round half up as (v >> (E - 1) + 1) >> 1; E never exceeds 16 for sums of 2,048 blocks
  always_comb begin
    shift = 4'd15;
    if (exp_q == 5'd0) begin
      shift = 4'd0;
    end else if (exp_q <= 5'd16) begin
      shift = 4'(exp_q - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_re    <= stage2_re >>> shift;
      stage3_im    <= stage2_im >>> shift;
      stage3_round <= exp_q != 5'd0;
      stage3_last  <= stage2_last;
    end
  end

  assign rounded_re = stage3_round ? ((stage3_re + 34'sd1) >>> 1) : stage3_re;
  assign rounded_im = stage3_round ? ((stage3_im + 34'sd1) >>> 1) : stage3_im;

  // Saturate to 16 bits and drive the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_last  <= 1'b0;
      dump_data  <= 32'd0;
    end else begin
      dump_valid <= stage3_valid;
      dump_last  <= stage3_valid && stage3_last;
      if (stage3_valid) begin
        dump_data <= {saturate(rounded_im), saturate(rounded_re)};
      end
    end
  end

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign busy = peak_taken || peak_valid || owed || sweeping || stage1_valid || stage2_valid || stage3_valid || dump_valid;

endmodule
