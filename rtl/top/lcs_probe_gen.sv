// Probe generator

module lcs_probe_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_trigger,
  output logic        trigger_q,

  input  logic        run_start,
  input  logic        run_abort,
  input  logic        stop_pending,
  input  logic [10:0] run_last_block,

  output logic        chips_active,
  output logic        chip_push,
  output logic [31:0] chip_word,
  output logic        run_chip_zero,

  output logic [31:0] probe_chip,
  output logic        probe_valid,
  output logic        probe_start
);

  logic [4:0]  phase;
  logic        chip_tick;
  logic        first_chip;
  logic [17:0] chip_index;
  logic        period_end;
  logic        reload;
  logic [9:0]  g1;
  logic [9:0]  g2 [32];
  logic [31:0] gold;
  logic [31:0] chip_iq;

  // Register the trigger at the port
  always_ff @(posedge clk) begin
    trigger_q <= slot_trigger;
  end

  // Count the chip phase freely from reset, one chip every 32 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  assign chip_tick = phase == 5'd31;
  assign chip_push = chip_tick && (chips_active || run_start) && !run_abort;

  // Track the run's chips
  assign period_end = chip_index[17:7] == run_last_block && chip_index[6:0] == 7'd127;
  assign reload     = run_abort || (chip_push && period_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chips_active <= 1'b0;
    end else if (run_start) begin
      chips_active <= 1'b1;
    end else if (run_abort || (chip_push && period_end && stop_pending)) begin
      chips_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_chip <= 1'b0;
    end else if (run_start || chip_push || run_abort) begin
      first_chip <= run_start && !chip_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_index <= 18'd0;
    end else if (reload) begin
      chip_index <= 18'd0;
    end else if (chip_push) begin
      chip_index <= chip_index + 18'd1;
    end
  end

  // Step the Gold generators, reloading at chip 0 of every period
  always_ff @(posedge clk) begin
    if (!rst_n || reload) begin
      g1 <= 10'h3FF;
    end else if (chip_push) begin
      g1 <= {g1[8:0], g1[2] ^ g1[9]};
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_second
    always_ff @(posedge clk) begin
      if (!rst_n || reload) begin
        g2[k] <= 10'(k + 1);
      end else if (chip_push) begin
        g2[k] <= {g2[k][8:0], g2[k][1] ^ g2[k][2] ^ g2[k][5] ^ g2[k][7] ^ g2[k][8] ^ g2[k][9]};
      end
    end

    assign gold[k] = g1[9] ^ g2[k][9];
  end

  // Form each probe's bits and its rotation index
  for (genvar t = 0; t < 16; t++) begin : g_probe
    assign chip_iq[2*t]       = gold[2*t];
    assign chip_iq[2*t+1]     = gold[2*t+1];
    assign chip_word[2*t]     = gold[2*t] ^ gold[2*t+1];
    assign chip_word[2*t+1]   = gold[2*t+1];
  end

  // Drive the probe port from flip-flops, zero between runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid   <= 1'b0;
      probe_start   <= 1'b0;
      run_chip_zero <= 1'b0;
    end else if (chip_push || probe_valid) begin
      probe_valid   <= chip_push;
      probe_start   <= chip_push && chip_index == 18'd0;
      run_chip_zero <= chip_push && (first_chip || run_start);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_chip <= 32'd0;
    end else if (chip_push) begin
      probe_chip <= chip_iq;
    end else if ((chip_tick || run_abort) && probe_chip != 32'd0) begin
      probe_chip <= 32'd0;
    end
  end

endmodule
