// DFE run control

module lcs_dfe_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_link,
  input  logic        core_link,

  input  logic        command_pending,
  output logic        command_accept,
  input  logic [27:0] command_word,
  output logic [1:0]  command_reply,

  input  logic        trigger_q,
  output logic        run_start,
  output logic        run_active,
  output logic        run_abort,
  output logic        marker_enable,
  output logic        stop_pending,
  output logic [10:0] run_last_block,
  output logic [8:0]  run_delay,
  output logic [3:0]  ant_mask,
  input  logic        chips_active,
  input  logic        delay_busy,
  input  logic        fifo_empty,
  input  logic        tlast_error,
  input  logic        fifo_error,

  output logic        control_send,
  input  logic        control_busy,
  output logic [1:0]  control_word,

  input  logic        answer_pending,
  output logic        answer_accept,
  input  logic [11:0] answer_word,

  output logic        status_send,
  input  logic        status_busy,
  output logic [15:0] status_word,

  output logic        line_bist_start,
  output logic        line_bist_cancel,
  input  logic        line_bist_done,
  input  logic        line_bist_fail
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  armed_history;
  logic [11:0] probe_blocks;
  logic [8:0]  delay;
  logic        stop_held;

  // Command fields, taken into this domain before use
  logic        command_take;
  logic        command_open;
  logic        command_valid;
  logic        command_done;
  logic        bist_waiting;
  logic        bist_answered;
  logic [2:0]  command_bits;
  logic        answer_valid;
  logic [11:0] answer_q;
  logic        tlast_error_q;
  logic        fifo_error_q;
  logic        command_stop;
  logic        command_arm;
  logic        command_bist;
  logic        stop_now;
  logic        abort_now;
  logic        error_now;
  logic        drained;
  logic        trigger_taken;
  logic        arm_ok;
  logic        arm_refuse;
  logic        bist_go;
  logic        bist_refuse;

  // Memory test
  logic        bist_active;
  logic        bist_running;
  logic        core_accepted;
  logic        bist_done;
  logic        bist_fail;
  logic [8:0]  bist_result;
  logic        core_bist;
  logic        core_done;
  logic [7:0]  core_fail;
  logic        line_done;
  logic        line_fail;
  logic        core_refused;
  logic        core_finished;
  logic        bist_lost;
  logic        bist_complete;

  // Events for the other domains
  logic        start_event;
  logic        bist_event;
  logic [1:0]  events;
  logic [1:0]  events_new;
  logic [13:0] levels;
  logic        status_dirty;

  assign answer_accept = answer_pending;

  // Take each command once and hold it open until it has been carried out
  // or refused. A memory test stays open until the core logic has answered.
  assign command_take = command_pending && !command_open;

  always_ff @(posedge clk) begin
    if (!rst_n || !reg_link) begin
      command_open <= 1'b0;
    end else if (command_take) begin
      command_open <= 1'b1;
    end else if (command_done) begin
      command_open <= 1'b0;
    end
  end

  // Take the command and the core's answer into local registers first, so
  // that no enable here depends on a word held in another domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      answer_valid  <= 1'b0;
    end else begin
      command_valid <= command_take;
      answer_valid  <= answer_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      command_bits <= command_word[27:25];
      probe_blocks <= command_word[11:0];
      delay        <= command_word[20:12];
      ant_mask     <= command_word[24:21];
    end
  end

  always_ff @(posedge clk) begin
    if (answer_pending) begin
      answer_q <= answer_word;
    end
  end

  assign command_stop = command_valid && command_bits[0];
  assign command_arm  = command_valid && command_bits[1];
  assign command_bist = command_valid && command_bits[2];

  // End a run on an error or on a reset of another domain. Register the
  // errors first, which keeps the receive port's inputs off the long abort fan-out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlast_error_q <= 1'b0;
      fifo_error_q  <= 1'b0;
    end else if (tlast_error || fifo_error || tlast_error_q || fifo_error_q) begin
      tlast_error_q <= tlast_error;
      fifo_error_q  <= fifo_error;
    end
  end

  assign error_now = state == STATE_RUN && (tlast_error_q || fifo_error_q);
  assign abort_now = state != STATE_IDLE && (error_now || !reg_link || !core_link);
  assign drained   = state == STATE_RUN && !chips_active && !delay_busy && fifo_empty;
  assign stop_now  = state == STATE_RUN && command_stop;

  assign arm_ok = !bist_active && !core_bist && core_link;

  // Act on stop, arm and the memory test in that order, then the trigger
  always_comb begin
    state_next    = state;
    arm_refuse    = 1'b0;
    bist_go       = 1'b0;
    bist_refuse   = 1'b0;
    trigger_taken = 1'b0;
    if (abort_now || drained) begin
      state_next = STATE_IDLE;
    end
    if (command_stop && state_next == STATE_ARMED) begin
      state_next = STATE_IDLE;
    end
    if (command_arm) begin
      if (state_next == STATE_IDLE && arm_ok) begin
        state_next = STATE_ARMED;
      end else begin
        arm_refuse = 1'b1;
      end
    end
    if (command_bist) begin
      if (state_next == STATE_IDLE && arm_ok) begin
        bist_go = 1'b1;
      end else begin
        bist_refuse = 1'b1;
      end
    end
    if (trigger_q && armed_history[1] && state == STATE_ARMED && state_next == STATE_ARMED) begin
      trigger_taken = 1'b1;
      state_next    = STATE_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Remember two cycles of the armed state, since a trigger counts only if
  // the sounder was armed in the cycle before the trigger's own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_history <= 2'b00;
    end else if (armed_history != {armed_history[0], state == STATE_ARMED}) begin
      armed_history <= {armed_history[0], state == STATE_ARMED};
    end
  end

  // Hold a stop until the period ends, and pass one that arrives on the last chip at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_held <= 1'b0;
    end else if (state_next != STATE_RUN) begin
      stop_held <= 1'b0;
    end else if (stop_now) begin
      stop_held <= 1'b1;
    end
  end

  assign stop_pending = stop_held || stop_now;

  // Take the run's length at the trigger; the delay line takes the delay itself
  always_ff @(posedge clk) begin
    if (trigger_taken) begin
      run_last_block <= 11'(probe_blocks - 12'd1);
    end
  end

  assign run_delay = delay;

  assign run_start     = trigger_taken;
  assign run_active    = state == STATE_RUN;
  assign run_abort     = abort_now;
  assign marker_enable = core_link;

  // Run the memory test with the core logic, which may still refuse it. An
  // acceptance that arrives as the core link drops is stale and is ignored.
  assign core_refused  = answer_valid && answer_q[1];
  assign core_finished = answer_valid && answer_q[2];
  assign core_accepted = answer_valid && answer_q[3] && core_link;
  assign bist_lost     = bist_active && !core_link;
  assign bist_complete = bist_running && core_done && line_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_bist <= 1'b0;
    end else if (!core_link) begin
      core_bist <= 1'b0;
    end else if (answer_valid) begin
      core_bist <= answer_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else if (bist_go) begin
      bist_active <= 1'b1;
    end else if (bist_lost || bist_complete || (bist_active && core_refused)) begin
      bist_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
    end else if (bist_active && core_accepted) begin
      bist_running <= 1'b1;
    end else if (bist_lost || bist_complete) begin
      bist_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_done <= 1'b0;
    end else if (bist_active && core_accepted) begin
      core_done <= 1'b0;
    end else if (bist_running && core_finished) begin
      core_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_running && core_finished) begin
      core_fail <= answer_q[11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done <= 1'b0;
    end else if (bist_active && core_accepted) begin
      line_done <= 1'b0;
    end else if (bist_running && line_bist_done) begin
      line_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_running && line_bist_done) begin
      line_fail <= line_bist_fail;
    end
  end

  // Keep the last test's result until the next one is accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
      bist_result <= 9'd0;
    end else if (bist_active && core_accepted) begin
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
      bist_result <= 9'd0;
    end else if (bist_complete) begin
      bist_done   <= 1'b1;
      bist_fail   <= line_fail || (core_fail != 8'd0);
      bist_result <= {line_fail, core_fail};
    end
  end

  assign line_bist_start  = bist_active && core_accepted;
  assign line_bist_cancel = bist_lost;

  // Answer the register logic when the command is carried out or refused
  assign bist_waiting  = bist_active && !bist_running;
  assign bist_answered = bist_waiting && (core_accepted || core_refused || bist_lost);
  assign command_done  = command_open && ((command_valid && !bist_go) || bist_answered);

  assign command_accept = command_done;

  always_ff @(posedge clk) begin
    if (command_done) begin
      command_reply <= {bist_refuse || (bist_answered && !core_accepted), arm_refuse};
    end
  end

  // Pass the trigger and the test request to the core logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_event <= 1'b0;
      bist_event  <= 1'b0;
    end else if (trigger_taken || bist_go || control_send) begin
      start_event <= trigger_taken || (start_event && !control_send);
      bist_event  <= bist_go || (bist_event && !control_send);
    end
  end

  assign control_send = (start_event || bist_event) && !control_busy;

  always_ff @(posedge clk) begin
    if (control_send) begin
      control_word <= {bist_event, start_event};
    end
  end

  // Report the state to the register logic, events held until sent
  assign events_new = {error_now && fifo_error_q, error_now && tlast_error_q};
  assign levels     = {bist_result, bist_fail, bist_done, bist_running, state == STATE_RUN, state == STATE_ARMED};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 2'd0;
    end else if (status_send || events_new != 2'd0) begin
      events <= events_new | (status_send ? 2'd0 : events);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_dirty <= 1'b1;
    end else if (!reg_link) begin
      status_dirty <= 1'b1;
    end else if (status_send) begin
      status_dirty <= 1'b0;
    end
  end

  assign status_send = !status_busy && (status_dirty || events != 2'd0 || levels != status_word[13:0]);

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_word <= {events, levels};
    end
  end

endmodule
