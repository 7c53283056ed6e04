// Partition unit testbench

module lcs_part_unit_tb;

  localparam int SETS_PER_BLOCK = 128;
  localparam int BLOCKS         = 10;
  localparam int SETS           = BLOCKS * SETS_PER_BLOCK;
  localparam int PERIODS        = 6;
  localparam int REPORTS        = 5;
  localparam int STATS          = 8;
  localparam int RESET_BLOCK    = 8;
  localparam int RESET_SETS     = 40;
  localparam int ENTRIES        = 2048;
  localparam int BLOCK_LIMIT    = 9000;
  localparam int EXP_DELAY      = 20;
  localparam int WATCHDOG       = 200000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [31:0]  smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic [3:0]   smp_flags = '0;
  logic         smp_block_end = 1'b0;
  logic [4:0]   peak_exp;
  logic         peak_valid;
  logic [4:0]   exp_data = '0;
  logic         exp_valid = 1'b0;
  logic [31:0]  dump_data;
  logic         dump_valid;
  logic         dump_last;
  logic         stat_busy;
  logic [13:0]  stat_cycles;
  logic         stat_valid;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic [5:0]   scan_out;

  lcs_part dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_flags   (smp_flags),
    .peak_exp    (peak_exp),
    .peak_valid  (peak_valid),
    .exp_data    (exp_data),
    .exp_valid   (exp_valid),
    .dump_data   (dump_data),
    .dump_valid  (dump_valid),
    .dump_last   (dump_last),
    .stat_busy   (stat_busy),
    .stat_cycles (stat_cycles),
    .stat_valid  (stat_valid),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     (6'd0),
    .scan_out    (scan_out)
  );

  // Run the core clock at 1.125 GHz
  always #444 core_clk = ~core_clk;

  int cycle = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  // Stimulus of three runs; the reset in block 8 drops period 4, and run C starts right after it
  logic [31:0]  samples [SETS][4];
  logic [31:0]  chips [SETS];
  logic [3:0]   flags [SETS];
  int           run_start [SETS];
  int           chip_from [SETS];
  int           period_of [SETS];
  int           period_first [PERIODS];
  int           period_end [PERIODS];
  int           period_extra [PERIODS];
  bit           period_zero_exp [PERIODS];
  int           report_period [REPORTS];
  int           stat_block [STATS];

  // Reference matrices
  longint       ref_re [PERIODS][4][16][32];
  longint       ref_im [PERIODS][4][16][32];
  int           ref_exp [PERIODS];

  task automatic build_stimulus();
    int block_first_of_period [PERIODS];
    int block_count_of_period [PERIODS];
    int start_set;
    int delay;
    block_first_of_period = '{0, 2, 3, 5, 7, 9};
    block_count_of_period = '{2, 1, 2, 2, 2, 1};
    period_extra          = '{0, 2, 0, 0, 0, 1};
    period_zero_exp       = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    report_period         = '{0, 1, 2, 3, 5};
    stat_block            = '{0, 1, 2, 3, 4, 5, 6, 9};
    for (int p = 0; p < PERIODS; p++) begin
      period_first[p] = block_first_of_period[p] * SETS_PER_BLOCK;
      period_end[p]   = (block_first_of_period[p] + block_count_of_period[p]) * SETS_PER_BLOCK;
    end
    for (int s = 0; s < SETS; s++) begin
      if (s < 5 * SETS_PER_BLOCK) begin
        start_set = 0;
        delay     = 37;
      end else if (s < 9 * SETS_PER_BLOCK) begin
        start_set = 5 * SETS_PER_BLOCK;
        delay     = 0;
      end else begin
        start_set = 9 * SETS_PER_BLOCK;
        delay     = 5;
      end
      run_start[s] = start_set;
      chip_from[s] = start_set + delay;
      for (int p = 0; p < PERIODS; p++) begin
        if (s >= period_first[p] && s < period_end[p]) begin
          period_of[s] = p;
        end
      end
      flags[s][0] = s == start_set;
      flags[s][1] = s - period_first[period_of[s]] < SETS_PER_BLOCK;
      flags[s][2] = period_end[period_of[s]] - s <= SETS_PER_BLOCK;
      flags[s][3] = s >= chip_from[s];
      chips[s]    = $urandom;
      for (int a = 0; a < 4; a++) begin
        samples[s][a] = $urandom;
      end
    end
  endtask

  // Evaluate V(m, t, l) from the specification's sum, and the exponent from its peak
  task automatic build_reference();
    longint     sample_i;
    longint     sample_q;
    longint     sign_i;
    longint     sign_q;
    longint     peak;
    longint     magnitude;
    int         bits;
    logic [1:0] rotation;
    for (int p = 0; p < PERIODS; p++) begin
      for (int m = 0; m < 4; m++) begin
        for (int t = 0; t < 16; t++) begin
          for (int l = 0; l < 32; l++) begin
            ref_re[p][m][t][l] = 0;
            ref_im[p][m][t][l] = 0;
          end
        end
      end
      for (int s = period_first[p]; s < period_end[p]; s++) begin
        for (int l = 0; l < 32; l++) begin
          if (s - l >= chip_from[s] && s - l >= run_start[s]) begin
            for (int t = 0; t < 16; t++) begin
              rotation = chips[s - l][2 * t +: 2];
              sign_i   = (rotation[0] ^ rotation[1]) ? -1 : 1;
              sign_q   = rotation[1] ? -1 : 1;
              for (int m = 0; m < 4; m++) begin
                sample_i = longint'($signed(samples[s][m][15:4]));
                sample_q = longint'($signed(samples[s][m][31:20]));
                ref_re[p][m][t][l] += sample_i * sign_i + sample_q * sign_q;
                ref_im[p][m][t][l] += sample_q * sign_i - sample_i * sign_q;
              end
            end
          end
        end
      end
      peak = 0;
      for (int m = 0; m < 4; m++) begin
        for (int t = 0; t < 16; t++) begin
          for (int l = 0; l < 32; l++) begin
            magnitude = ref_re[p][m][t][l] < 0 ? -ref_re[p][m][t][l] : ref_re[p][m][t][l];
            if (magnitude > peak) begin
              peak = magnitude;
            end
            magnitude = ref_im[p][m][t][l] < 0 ? -ref_im[p][m][t][l] : ref_im[p][m][t][l];
            if (magnitude > peak) begin
              peak = magnitude;
            end
          end
        end
      end
      bits = 0;
      while ((peak >> bits) != 0) begin
        bits++;
      end
      ref_exp[p] = bits > 15 ? bits - 15 : 0;
      $display("period %0d: sets %0d to %0d, peak bit length %0d, exponent %0d", p, period_first[p], period_end[p] - 1, bits, ref_exp[p]);
    end
  endtask

  function automatic logic [15:0] round_component(input longint value, input int exponent);
    longint rounded;
    if (exponent == 0) begin
      rounded = value;
    end else begin
      rounded = (value + (longint'(1) << (exponent - 1))) >>> exponent;
    end
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Entry order: address A, then banks 0 to 7; bank b is antenna b/2 and probe 2q + b%2
  function automatic logic [31:0] expected_entry(input int p, input int index, input int exponent);
    int address;
    int bank;
    int m;
    int t;
    int l;
    address = index / 8;
    bank    = index % 8;
    m       = bank / 2;
    t       = 2 * ((address / 4) % 8) + bank % 2;
    l       = 4 * (7 - address / 32) + address % 4;
    return {round_component(ref_im[p][m][t][l], exponent), round_component(ref_re[p][m][t][l], exponent)};
  endfunction

  // Send one set as five beats with random gaps
  task automatic send_set(input int s, input bit gap_before);
    int gap;
    for (int beat = 0; beat < 5; beat++) begin
      gap = (gap_before || beat > 0) ? $urandom_range(0, 3) : 0;
      repeat (gap) @(posedge core_clk);
      smp_valid     <= 1'b1;
      smp_first     <= beat == 0;
      smp_flags     <= flags[s];
      smp_data      <= beat < 4 ? samples[s][beat] : chips[s];
      smp_block_end <= beat == 4 && s % SETS_PER_BLOCK == SETS_PER_BLOCK - 1;
      @(posedge core_clk);
      smp_valid     <= 1'b0;
      smp_block_end <= 1'b0;
      smp_data      <= $urandom;
    end
  endtask

  // Send sets at the chip rate, 9,375 cycles a block
  task automatic send_sets(input int first_set, input int end_set, input bit gap_first);
    int base;
    base = cycle;
    for (int s = first_set; s < end_set; s++) begin
      while (cycle < base + ((s - first_set) * 9375) / SETS_PER_BLOCK) begin
        @(posedge core_clk);
      end
      send_set(s, gap_first || s != first_set);
    end
  endtask

  // Clocked monitor: block counts, peaks, exponents, sweeps and busy
  int owed_blocks [$];
  int blocks_seen = 0;
  int block_cycles_max = 0;
  int peaks_seen = 0;
  int exp_due = -1;
  int exp_pending = 0;
  int exponents_sent [PERIODS];
  int sweeps_seen = 0;
  int entry_count = 0;
  int entry_errors = 0;
  bit sweep_owed = 1'b0;
  bit in_sweep = 1'b0;
  int gap_cycles = 0;
  int idle_while_owed = 0;

  always @(posedge core_clk) begin
    int p;
    int b;
    logic [31:0] expected;

    exp_valid <= 1'b0;
    if (!core_rst_n) begin
      owed_blocks.delete();
      sweep_owed = 1'b0;
      in_sweep   = 1'b0;
      exp_due    = -1;
    end

    // Owe a count for every block whose last beat went in
    if (smp_valid && smp_block_end) begin
      owed_blocks.push_back(cycle);
    end

    if (stat_valid) begin
      b = blocks_seen < STATS ? stat_block[blocks_seen] : BLOCKS;
      check(blocks_seen < STATS && owed_blocks.size() > 0, "cycle count for a known block");
      blocks_seen++;
      if (b < BLOCKS && owed_blocks.size() > 0) begin
        $display("block %0d: %0d cycles from last set to last accumulator write", b, stat_cycles);
        check(int'(stat_cycles) <= BLOCK_LIMIT, $sformatf("block %0d within %0d cycles", b, BLOCK_LIMIT));
        check(cycle - owed_blocks[0] == int'(stat_cycles) + 2, $sformatf("block %0d count %0d against %0d cycles from its last beat", b, stat_cycles, cycle - owed_blocks[0]));
        if (int'(stat_cycles) > block_cycles_max) begin
          block_cycles_max = int'(stat_cycles);
        end
        void'(owed_blocks.pop_front());
      end
    end

    // Answer each peak with the shared exponent after a while
    if (peak_valid) begin
      p = peaks_seen < REPORTS ? report_period[peaks_seen] : PERIODS;
      check(peaks_seen < REPORTS, "peak reported for a known period");
      peaks_seen++;
      sweep_owed = 1'b1;
      if (p < PERIODS) begin
        check(peak_exp == 5'(ref_exp[p]), $sformatf("period %0d exponent %0d, expected %0d", p, peak_exp, ref_exp[p]));
        $display("period %0d: peak exponent %0d at cycle %0d", p, peak_exp, cycle);
        exponents_sent[p] = period_zero_exp[p] ? 0 : ref_exp[p] + period_extra[p];
        exp_pending = exponents_sent[p];
        exp_due     = cycle + EXP_DELAY;
      end
    end

    if (cycle == exp_due) begin
      exp_data  <= 5'(exp_pending);
      exp_valid <= 1'b1;
    end

    // Compare the sweeps entry by entry
    if (dump_valid) begin
      p = sweeps_seen < REPORTS ? report_period[sweeps_seen] : PERIODS;
      in_sweep = !dump_last;
      if (p < PERIODS && entry_count < ENTRIES) begin
        expected = expected_entry(p, entry_count, exponents_sent[p]);
        if (dump_data !== expected) begin
          entry_errors++;
          if (entry_errors <= 8) begin
            $display("  period %0d entry %0d: got %08h, expected %08h", p, entry_count, dump_data, expected);
          end
        end
      end
      entry_count++;
      if (dump_last) begin
        check(entry_count == ENTRIES, $sformatf("period %0d sweep of %0d entries", p, entry_count));
        check(entry_errors == 0, $sformatf("period %0d entries, %0d mismatches", p, entry_errors));
        $display("period %0d: sweep of %0d entries ends at cycle %0d, %0d mismatches", p, entry_count, cycle, entry_errors);
        sweeps_seen++;
        sweep_owed   = 1'b0;
        entry_count  = 0;
        entry_errors = 0;
      end
    end else if (in_sweep) begin
      gap_cycles++;
    end

    // Busy must cover every owed count and sweep
    if (core_rst_n && !stat_busy) begin
      if (sweep_owed || (owed_blocks.size() > 0 && cycle >= owed_blocks[0] + 4)) begin
        idle_while_owed++;
      end
    end
  end

  // Run the memory test through the four-phase handshake
  task automatic run_bist(input bit expect_fail, input string name);
    int waited;
    bist_start <= 1'b1;
    waited = 0;
    while (!bist_done && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    check(bist_done, $sformatf("%s finishes", name));
    check(bist_fail == expect_fail, $sformatf("%s result %0d", name, bist_fail));
    $display("%s: done after %0d cycles, fail %0d", name, waited, bist_fail);
    repeat (3) @(posedge core_clk);
    check(bist_done, $sformatf("%s holds done while start is high", name));
    bist_start <= 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    check(!bist_done, $sformatf("%s drops done after start falls", name));
  endtask

  initial begin
    $display("build stimulus and reference");
    build_stimulus();
    build_reference();

    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    check(stat_busy === 1'b0 && dump_valid === 1'b0 && peak_valid === 1'b0, "quiet after reset");
    check(stat_valid === 1'b0 && bist_done === 1'b0 && scan_out === 6'd0, "status and test outputs low after reset");
    check(^{peak_exp, dump_data, dump_last, stat_cycles, bist_fail} !== 1'bx, "no unknown output after reset");

    run_bist(1'b0, "memory test");

    // Hold one bank bit at zero to see the test fail
    force dut.g_bank[5].u_bank.u_mem.rd_out[17] = 1'b0;
    run_bist(1'b1, "memory test with a stuck bit");
    release dut.g_bank[5].u_bank.u_mem.rd_out[17];

    $display("runs A and B: send blocks 0 to 7 and part of block 8");
    send_sets(0, RESET_BLOCK * SETS_PER_BLOCK + RESET_SETS, 1'b1);

    // Reset in mid-traffic and present a beat in the first cycle after it
    repeat (50) @(posedge core_clk);
    $display("reset at cycle %0d, with block 7 in its passes", cycle);
    core_rst_n <= 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;

    $display("run C: send block 9 from the first cycle after reset");
    send_sets(9 * SETS_PER_BLOCK, 10 * SETS_PER_BLOCK, 1'b0);

    while ((sweeps_seen < REPORTS || stat_busy) && cycle < WATCHDOG) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    check(cycle < WATCHDOG, "finishes before the watchdog");
    check(peaks_seen == REPORTS, $sformatf("%0d peaks reported", peaks_seen));
    check(sweeps_seen == REPORTS, $sformatf("%0d sweeps", sweeps_seen));
    check(blocks_seen == STATS, $sformatf("%0d block counts", blocks_seen));
    check(!stat_busy, "idle at the end");
    check(idle_while_owed == 0, $sformatf("busy covers owed work, %0d idle cycles", idle_while_owed));
    $display("largest block count %0d cycles, %0d sweep cycles without an entry", block_cycles_max, gap_cycles);

    run_bist(1'b0, "memory test after the run");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
