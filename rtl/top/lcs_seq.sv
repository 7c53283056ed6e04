// Core sequencer

module lcs_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dfe_link,
  input  logic        dfe_run,
  input  logic        reg_link,

  input  logic        set_present,
  input  logic [14:0] set_flags,
  output logic        set_go,
  output logic        set_drop,
  input  logic        set_done,
  input  logic        sets_busy,

  input  logic [3:0]  stat_busy,
  input  logic [13:0] stat_cycles [4],
  input  logic [3:0]  stat_valid,
  input  logic [4:0]  peak_exp [4],
  input  logic [3:0]  peak_valid,
  output logic [4:0]  exp_data,
  output logic [3:0]  exp_valid,
  input  logic [3:0]  dump_end,
  output logic [3:0]  gate_enable,

  output logic        store_start,
  output logic [4:0]  store_exponent,
  output logic [4:0]  store_group_exponent [4],
  output logic [3:0]  store_mask,
  output logic [15:0] store_frame,
  input  logic        store_busy,
  input  logic        matrix_ready,
  input  logic        store_done,

  output logic        bist_start,
  input  logic        bist_done,
  input  logic [7:0]  bist_fail,

  input  logic        control_pending,
  output logic        control_accept,
  input  logic [1:0]  control_word,

  output logic        answer_send,
  input  logic        answer_busy,
  output logic [11:0] answer_word,

  input  logic        clear_pending,
  output logic        clear_accept,

  output logic        status_send,
  input  logic        status_busy,
  output logic [47:0] status_word
);

  localparam int FLAG_ABORT        = 0;
  localparam int FLAG_RUN_FIRST    = 1;
  localparam int FLAG_PERIOD_FIRST = 2;
  localparam int FLAG_PERIOD_LAST  = 3;

  localparam logic [1:0] PEND_IDLE  = 2'd0;
  localparam logic [1:0] PEND_PEAKS = 2'd1;
  localparam logic [1:0] PEND_DUMPS = 2'd2;

  // Partition clocks
  logic [4:0]  window_count;
  logic        window;
  logic [3:0]  demand;
  logic        between_periods;
  logic [3:0]  linger [4];
  logic [1:0]  gate_age [4];
  logic [3:0]  gate_ready;
  logic [3:0]  set_mask;

  // Probe periods
  logic        period_active;
  logic [3:0]  period_mask;
  logic [15:0] period_frame;
  logic        period_opens;
  logic        period_closes;

  // Period waiting for its exponent and sweep
  logic [1:0]  pend_state;
  logic [3:0]  pend_mask;
  logic [15:0] pend_frame;
  logic [3:0]  peak_got;
  logic [3:0]  dump_got;
  logic [4:0]  exponent;
  logic [4:0]  group_exponent [4];
  logic        decide;
  logic        keep;

  // Registered partition outputs
  logic [3:0]  stat_busy_q;
  logic [3:0]  stat_valid_q;
  logic [13:0] stat_cycles_q [4];
  logic [3:0]  peak_valid_q;
  logic [4:0]  peak_exp_q [4];
  logic [4:0]  peak_value [4];
  logic [4:0]  peak_pair_q [2];
  logic        peak_pair_valid_q;
  logic [3:0]  peak_pair_got_q;
  logic [4:0]  peak_top;
  logic [13:0] cycles_value [4];
  logic [13:0] cycles_pair_q [2];
  logic        cycles_pair_valid_q;
  logic [13:0] cycles_top;
  logic [13:0] cycles_top_q;
  logic        cycles_top_valid_q;

  // Counts
  logic [15:0] frame_count;
  logic [15:0] overrun_count;
  logic [13:0] block_cycles;
  logic        run_start_event;
  logic        control_valid;
  logic [1:0]  control_q;

  // Memory test
  logic        bist_request;
  logic        bist_active;
  logic        bist_started;
  logic        bist_refuse;
  logic [7:0]  bist_result;
  logic [2:0]  answer_events;
  logic        bist_accept;
  logic        answer_dirty;
  logic        core_busy;

  // Status
  logic [47:0] status_now;
  logic        status_dirty;

  // Partition clocks

  // Keep the gates open during the reset and 16 cycles after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 5'd0;
    end else if (window) begin
      window_count <= window_count + 5'd1;
    end
  end

  assign window   = window_count != 5'd16;
  assign set_mask = set_flags[10:7];

  // Open every gate from a period's last set until the next period's first
  // set goes, and before a run's first set, since the next mask is known only
  // then and a set must not wait for its gate while the slots behind it fill
  assign between_periods = dfe_run && dfe_link &&
                           (!period_active || (set_present && set_flags[FLAG_PERIOD_LAST]));

  for (genvar p = 0; p < 4; p++) begin : g_gate
    assign demand[p] = window || bist_active || stat_busy_q[p] || between_periods ||
                       (period_active && period_mask[p]) ||
                       (pend_state != PEND_IDLE && pend_mask[p]) ||
                       (set_present && set_mask[p]);

    // Linger after the last demand so that late busy flags and pulses are seen
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        linger[p] <= 4'd15;
      end else if (demand[p]) begin
        linger[p] <= 4'd15;
      end else if (linger[p] != 4'd0) begin
        linger[p] <= linger[p] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gate_enable[p] <= 1'b1;
      end else if (gate_enable[p] != (demand[p] || linger[p] != 4'd0)) begin
        gate_enable[p] <= demand[p] || linger[p] != 4'd0;
      end
    end

    // Count edges since the gate opened; beats wait for three
    always_ff @(posedge clk) begin
      if (!rst_n || !gate_enable[p]) begin
        gate_age[p] <= 2'd0;
      end else if (gate_age[p] != 2'd3) begin
        gate_age[p] <= gate_age[p] + 2'd1;
      end
    end

    assign gate_ready[p] = gate_age[p] == 2'd3;
  end

  // Sets and probe periods

  assign set_drop = set_present && set_flags[FLAG_ABORT];
  assign set_go   = set_present && !set_flags[FLAG_ABORT] && ((gate_ready | ~set_mask) == 4'hF);

  assign period_opens  = set_go && set_flags[FLAG_PERIOD_FIRST];
  assign period_closes = set_done && set_flags[FLAG_PERIOD_LAST];

  always_ff @(posedge clk) begin
    if (!rst_n || !dfe_link) begin
      period_active <= 1'b0;
    end else if (period_opens || period_closes || set_drop) begin
      period_active <= period_opens;
    end
  end

  always_ff @(posedge clk) begin
    if (period_opens) begin
      period_mask  <= set_mask;
      period_frame <= set_flags[FLAG_RUN_FIRST] ? 16'd0 : period_frame + 16'd1;
    end
  end

  // Exponent of a finished period

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_busy_q  <= 4'd0;
      peak_valid_q <= 4'd0;
      stat_valid_q <= 4'd0;
    end else begin
      stat_busy_q  <= stat_busy;
      peak_valid_q <= peak_valid;
      stat_valid_q <= stat_valid;
    end
  end

  // Take the partition's data outputs whenever its clock runs, the only
  // time they can change; the valid bits above qualify them
  for (genvar p = 0; p < 4; p++) begin : g_input
    always_ff @(posedge clk) begin
      if (gate_enable[p]) begin
        peak_exp_q[p]    <= peak_exp[p];
        stat_cycles_q[p] <= stat_cycles[p];
      end
    end

    assign peak_value[p]   = peak_valid_q[p] && pend_mask[p] ? peak_exp_q[p] : 5'd0;
    assign cycles_value[p] = stat_valid_q[p] ? stat_cycles_q[p] : 14'd0;
  end

  // Take the largest peak in two steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_pair_valid_q <= 1'b0;
      peak_pair_got_q   <= 4'd0;
    end else if (peak_valid_q != 4'd0 || peak_pair_valid_q) begin
      peak_pair_valid_q <= peak_valid_q != 4'd0;
      peak_pair_got_q   <= peak_valid_q & pend_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_valid_q != 4'd0) begin
      peak_pair_q[0] <= peak_value[0] > peak_value[1] ? peak_value[0] : peak_value[1];
      peak_pair_q[1] <= peak_value[2] > peak_value[3] ? peak_value[2] : peak_value[3];
    end
  end

  assign peak_top = peak_pair_q[0] > peak_pair_q[1] ? peak_pair_q[0] : peak_pair_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_state <= PEND_IDLE;
    end else if (period_closes) begin
      pend_state <= PEND_PEAKS;
    end else if (decide) begin
      pend_state <= PEND_DUMPS;
    end else if (pend_state == PEND_DUMPS && dump_got == pend_mask) begin
      pend_state <= PEND_IDLE;
    end
  end

  // Allow one waiting period; a second close would overwrite pend_mask and peak_got
  always_ff @(posedge clk) begin
    if (rst_n && period_closes) begin
      assert (pend_state == PEND_IDLE)
        else $error("period %0d closed while period %0d still waits for its exponent or sweep",
                    period_frame, pend_frame);
    end
  end

  always_ff @(posedge clk) begin
    if (period_closes) begin
      pend_mask  <= period_mask;
      pend_frame <= period_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (period_closes) begin
      peak_got <= 4'd0;
      exponent <= 5'd0;
    end else if (pend_state == PEND_PEAKS && peak_pair_valid_q) begin
      peak_got <= peak_got | peak_pair_got_q;
      exponent <= peak_top > exponent ? peak_top : exponent;
    end
  end

  // Keep each enabled group's own exponent; a group outside the mask stays 0
  for (genvar p = 0; p < 4; p++) begin : g_group
    always_ff @(posedge clk) begin
      if (period_closes) begin
        group_exponent[p] <= 5'd0;
      end else if (pend_state == PEND_PEAKS && peak_valid_q[p] && pend_mask[p]) begin
        group_exponent[p] <= peak_exp_q[p];
      end
    end

    assign store_group_exponent[p] = group_exponent[p];
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      dump_got <= 4'd0;
    end else if (pend_state == PEND_DUMPS && (dump_end & pend_mask) != 4'd0) begin
      dump_got <= dump_got | (dump_end & pend_mask);
    end
  end

  // Store the matrix only if the one before it has been read out
  assign decide = pend_state == PEND_PEAKS && !peak_pair_valid_q && peak_got == pend_mask;
  assign keep   = !store_busy && !matrix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid   <= 4'd0;
      store_start <= 1'b0;
    end else if (decide || exp_valid != 4'd0 || store_start) begin
      exp_valid   <= decide ? pend_mask : 4'd0;
      store_start <= decide && keep;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      exp_data       <= exponent;
      store_exponent <= exponent;
      store_mask     <= pend_mask;
      store_frame    <= pend_frame;
    end
  end

  // Counts

  assign control_accept  = control_pending;
  assign clear_accept    = clear_pending;
  // Take the DFE's word into this domain before it steers any enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
    end else if (control_pending || control_valid) begin
      control_valid <= control_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (control_pending) begin
      control_q <= control_word;
    end
  end

  assign run_start_event = control_valid && control_q[0];
  assign bist_request    = control_valid && control_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (run_start_event) begin
      frame_count <= {15'd0, store_done};
    end else if (store_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
    end else if (clear_pending) begin
      overrun_count <= 16'd0;
    end else if (decide && !keep && overrun_count != 16'hFFFF) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // Keep the longest block in three steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_pair_valid_q <= 1'b0;
    end else if (stat_valid_q != 4'd0 || cycles_pair_valid_q) begin
      cycles_pair_valid_q <= stat_valid_q != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_valid_q != 4'd0) begin
      cycles_pair_q[0] <= cycles_value[0] > cycles_value[1] ? cycles_value[0] : cycles_value[1];
      cycles_pair_q[1] <= cycles_value[2] > cycles_value[3] ? cycles_value[2] : cycles_value[3];
    end
  end

  assign cycles_top = cycles_pair_q[0] > cycles_pair_q[1] ? cycles_pair_q[0] : cycles_pair_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_top_valid_q <= 1'b0;
    end else if (cycles_pair_valid_q || cycles_top_valid_q) begin
      cycles_top_valid_q <= cycles_pair_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cycles_pair_valid_q) begin
      cycles_top_q <= cycles_top;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_cycles <= 14'd0;
    end else if (run_start_event) begin
      block_cycles <= 14'd0;
    end else if (cycles_top_valid_q && cycles_top_q > block_cycles) begin
      block_cycles <= cycles_top_q;
    end
  end

  // Memory test

  assign core_busy   = period_active || pend_state != PEND_IDLE || store_busy || sets_busy || stat_busy_q != 4'd0;
  assign bist_refuse = bist_request && (core_busy || matrix_ready || bist_active);
  assign bist_accept = bist_request && !bist_refuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else if (bist_accept) begin
      bist_active <= 1'b1;
    end else if (bist_done) begin
      bist_active <= 1'b0;
    end
  end

  // Start once every partition clock has run for a few cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_started <= 1'b0;
    end else if (bist_start || (bist_started && !bist_active)) begin
      bist_started <= bist_start;
    end
  end

  assign bist_start = bist_active && !bist_started && gate_ready == 4'hF;

  always_ff @(posedge clk) begin
    if (bist_done) begin
      bist_result <= bist_fail;
    end
  end

  // Answer the DFE logic, events held until sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_events <= 3'd0;
    end else if (answer_send || bist_refuse || bist_accept || bist_done) begin
      answer_events <= {bist_accept, bist_done, bist_refuse} | (answer_send ? 3'd0 : answer_events);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_dirty <= 1'b1;
    end else if (!dfe_link) begin
      answer_dirty <= 1'b1;
    end else if (answer_send) begin
      answer_dirty <= 1'b0;
    end
  end

  assign answer_send = !answer_busy && (answer_dirty || answer_events != 3'd0 || bist_active != answer_word[0]);

  always_ff @(posedge clk) begin
    if (answer_send) begin
      answer_word <= {bist_result, answer_events, bist_active};
    end
  end

  // Status for the register logic

  assign status_now = {block_cycles, frame_count, overrun_count, matrix_ready, core_busy};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_dirty <= 1'b1;
    end else if (!reg_link) begin
      status_dirty <= 1'b1;
    end else if (status_send) begin
      status_dirty <= 1'b0;
    end
  end

  assign status_send = !status_busy && (status_dirty || status_now != status_word);

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_word <= status_now;
    end
  end

endmodule
