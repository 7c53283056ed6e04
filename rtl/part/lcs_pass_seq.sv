// Pass sequencer

module lcs_pass_seq (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               block_done,
  input  logic               block_half,
  input  logic               block_first,
  input  logic               block_last,
  input  logic               block_chip_seen,
  input  logic signed [8:0]  block_chip_from,

  input  logic               write_now,

  output logic               sample_read,
  output logic               chip_read,
  output logic [7:0]         sample_addr,
  output logic [7:0]         chip_addr,

  output logic               tap_sample_load,
  output logic               tap_chip_load,

  output logic               group_sample_valid,
  output logic               group_chip_valid,
  output logic               group_chip_ok,
  output logic [2:0]         group_pair,
  output logic               group_restart,

  output logic               capture,
  output logic               sched_read,
  output logic               sched_write,
  output logic [7:0]         sched_addr,
  output logic               sched_add,
  output logic               sched_fresh,
  output logic               sched_peak,
  output logic               sched_peak_restart,
  output logic               peak_ready,

  output logic               busy,
  output logic [13:0]        stat_cycles,
  output logic               stat_valid
);

  localparam logic [7:0] SLOT_FIRST = 8'd3;
  localparam logic [7:0] SLOT_LAST  = 8'd130;
  localparam logic [13:0] AGE_MAX   = 14'h3fff;

  // Pending block
  logic               pend_valid;
  logic               pend_half;
  logic               pend_first;
  logic               pend_last;
  logic               pend_seen;
  logic signed [8:0]  pend_from;
  logic [13:0]        pend_age;

  // Active block
  logic               active;
  logic               reading;
  logic               act_half;
  logic               act_first;
  logic               act_last;
  logic               act_seen;
  logic signed [8:0]  act_from;
  logic [13:0]        act_age;
  logic               take;

  // Slot presented to the buffers
  logic [5:0]         pass;
  logic [7:0]         slot;
  logic               slot_sample;
  logic               slot_ok;
  logic               slot_first;
  logic               slot_last;
  logic               advance;

  // Next slot
  logic [5:0]         next_pass;
  logic [7:0]         next_slot;
  logic               next_half;
  logic               next_seen;
  logic signed [8:0]  next_from;
  logic [4:0]         next_lag_base;
  logic signed [9:0]  next_chip_index;
  logic [6:0]         next_sample_index;

  // Read tags, one stage a cycle from the read
  logic               tag1_valid;
  logic               tag1_sample;
  logic               tag1_ok;
  logic [2:0]         tag1_pair;
  logic               tag1_first;
  logic               tag1_last;
  logic               tag2_last;
  logic               tag3_last;
  logic               tag4_last;

  // Pass end and accumulate schedule
  logic [5:0]         done_pass;
  logic               done_final;
  logic [3:0]         step;
  logic [3:0]         next_step;
  logic [1:0]         next_word;
  logic               next_read;
  logic               next_write;
  logic               closing;
  logic               block_end;

  // Take a completed block
  assign take = pend_valid && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (block_done) begin
      pend_valid <= 1'b1;
    end else if (take) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      pend_half  <= block_half;
      pend_first <= block_first;
      pend_last  <= block_last;
      pend_seen  <= block_chip_seen;
      pend_from  <= block_chip_from;
    end
  end

  // Count cycles from the last set written, two of them spent on the hand-over
  always_ff @(posedge clk) begin
    if (block_done) begin
      pend_age <= 14'd2;
    end else if (pend_valid && pend_age != AGE_MAX) begin
      pend_age <= pend_age + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      act_age <= pend_age + 14'd1;
    end else if (active && act_age != AGE_MAX) begin
      act_age <= act_age + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      act_half  <= pend_half;
      act_first <= pend_first;
      act_last  <= pend_last;
      act_seen  <= pend_seen;
      act_from  <= pend_from;
    end
  end

  // Step through 64 passes of 131 slots, stalled by buffer writes
  assign advance = reading && !write_now;

  always_comb begin
    next_pass = pass;
    next_slot = slot + 8'd1;
    if (slot == SLOT_LAST) begin
      next_pass = pass + 6'd1;
      next_slot = 8'd0;
    end
    next_half = act_half;
    next_seen = act_seen;
    next_from = act_from;
    if (take) begin
      next_pass = 6'd0;
      next_slot = 8'd0;
      next_half = pend_half;
      next_seen = pend_seen;
      next_from = pend_from;
    end
  end

  // Derive the addresses and chip validity of the next slot
  assign next_lag_base     = {~next_pass[5:3], 2'b00};
  assign next_chip_index   = $signed({2'b00, next_slot}) - 10'sd3 - $signed({5'b00000, next_lag_base});
  assign next_sample_index = 7'(next_slot - SLOT_FIRST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      reading <= 1'b0;
    end else if (take) begin
      active  <= 1'b1;
      reading <= 1'b1;
    end else begin
      if (advance && slot == SLOT_LAST && pass == 6'd63) begin
        reading <= 1'b0;
      end
      if (block_end) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take || advance) begin
      pass        <= next_pass;
      slot        <= next_slot;
      slot_sample <= next_slot >= SLOT_FIRST;
      slot_first  <= next_slot == SLOT_FIRST;
      slot_last   <= next_slot == SLOT_LAST;
      slot_ok     <= next_seen && next_chip_index >= 10'(next_from);
      sample_addr <= {next_half, next_sample_index};
      chip_addr   <= {next_half, 7'd0} + next_chip_index[7:0];
    end
  end

  assign chip_read   = advance;
  assign sample_read = advance && slot_sample;

  // Tag the data beside the buffers, then in the lane groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1_valid  <= 1'b0;
      tag1_sample <= 1'b0;
      tag1_last   <= 1'b0;
    end else begin
      tag1_valid  <= advance;
      tag1_sample <= advance && slot_sample;
      tag1_last   <= advance && slot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag1_ok    <= slot_ok;
      tag1_pair  <= pass[2:0];
      tag1_first <= slot_first;
    end
  end

  assign tap_sample_load = tag1_sample;
  assign tap_chip_load   = tag1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_sample_valid <= 1'b0;
      group_chip_valid   <= 1'b0;
      tag2_last          <= 1'b0;
      tag3_last          <= 1'b0;
      tag4_last          <= 1'b0;
    end else begin
      group_sample_valid <= tag1_sample;
      group_chip_valid   <= tag1_valid;
      tag2_last          <= tag1_last;
      tag3_last          <= tag2_last;
      tag4_last          <= tag3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag1_valid) begin
      group_chip_ok <= tag1_ok;
      group_pair    <= tag1_pair;
      group_restart <= tag1_first;
    end
  end

  assign capture = tag4_last;

  // Note the pass whose last slot was read
  always_ff @(posedge clk) begin
    if (advance && slot_last) begin
      done_pass  <= pass;
      done_final <= pass == 6'd63;
    end
  end

  // Run the bank port as read, read, read, write, read, write, write, write. The schedule leaves here
  // one cycle early and is registered again in every slice, so that no broadcast net feeds an adder.
  always_comb begin
    next_step  = 4'd0;
    if (tag3_last) begin
      next_step = 4'd1;
    end else if (step != 4'd0 && step != 4'd8) begin
      next_step = step + 4'd1;
    end
    next_read  = next_step == 4'd1 || next_step == 4'd2 || next_step == 4'd3 || next_step == 4'd5;
    next_write = next_step == 4'd4 || next_step == 4'd6 || next_step == 4'd7 || next_step == 4'd8;
    case (next_step)
      4'd2: next_word = 2'd1;
      4'd3: next_word = 2'd2;
      4'd5: next_word = 2'd3;
      4'd6: next_word = 2'd1;
      4'd7: next_word = 2'd2;
      4'd8: next_word = 2'd3;
      default: next_word = 2'd0;
    endcase
  end

  // Add word j two cycles after its read, except word 2, which waits for the write of word 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step        <= 4'd0;
      sched_read  <= 1'b0;
      sched_write <= 1'b0;
      sched_add   <= 1'b0;
      sched_peak  <= 1'b0;
    end else begin
      step        <= next_step;
      sched_read  <= next_read && !act_first;
      sched_write <= next_write;
      sched_add   <= next_step == 4'd3 || next_step == 4'd4 || next_step == 4'd6 || next_step == 4'd7;
      sched_peak  <= next_write && act_last;
    end
  end

  // Register the address and block flags of each step
  always_ff @(posedge clk) begin
    if (next_step != 4'd0) begin
      sched_addr         <= {done_pass, next_word};
      sched_fresh        <= act_first;
      sched_peak_restart <= next_step == 4'd4 && done_pass == 6'd0;
    end
  end

  // Close the block on its last accumulator write
  assign closing = step == 4'd8 && done_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_end  <= 1'b0;
      stat_valid <= 1'b0;
      peak_ready <= 1'b0;
    end else begin
      block_end  <= closing;
      stat_valid <= block_end;
      peak_ready <= block_end && act_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_cycles <= 14'd0;
    end else if (block_end) begin
      stat_cycles <= act_age;
    end
  end

  assign busy = pend_valid || active || step != 4'd0 || block_end || peak_ready;

endmodule
