// Frigate-LCS top-level testbench

`timescale 1ns / 1ps

module lcs_tb;

  // Register addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_PROBE_BLOCKS = 6'h03;
  localparam logic [5:0] ADDR_DELAY = 6'h04;
  localparam logic [5:0] ADDR_ANT_MASK = 6'h05;
  localparam logic [5:0] ADDR_OVERRUN_COUNT = 6'h06;
  localparam logic [5:0] ADDR_FRAME_COUNT = 6'h07;
  localparam logic [5:0] ADDR_BLOCK_CYCLES = 6'h08;
  localparam logic [5:0] ADDR_BIST_RESULT = 6'h09;

  localparam logic [31:0] ID_VALUE = 32'h4C43_5301;

  // CONTROL commands
  localparam logic [31:0] CMD_ARM = 32'h1;
  localparam logic [31:0] CMD_STOP = 32'h2;
  localparam logic [31:0] CMD_BIST = 32'h4;
  localparam logic [31:0] CMD_CLEAR = 32'h8;

  // STATUS bits
  localparam logic [31:0] ARMED = 32'h0001;
  localparam logic [31:0] RUNNING = 32'h0002;
  localparam logic [31:0] CORE_BUSY = 32'h0004;
  localparam logic [31:0] MATRIX_READY = 32'h0008;
  localparam logic [31:0] BIST_BUSY = 32'h0010;
  localparam logic [31:0] BIST_DONE = 32'h0020;
  localparam logic [31:0] BIST_FAIL = 32'h0040;
  localparam logic [31:0] BIST_REFUSED = 32'h0080;
  localparam logic [31:0] TLAST_ERROR = 32'h0100;
  localparam logic [31:0] FIFO_ERROR = 32'h0200;
  localparam logic [31:0] DFE_IN_RESET = 32'h0400;
  localparam logic [31:0] CORE_IN_RESET = 32'h0800;
  localparam logic [31:0] ARM_REFUSED = 32'h1000;
  localparam logic [31:0] UNUSED_BITS = 32'hFFFF_E000;
  localparam logic [31:0] STICKY = BIST_REFUSED | TLAST_ERROR | FIFO_ERROR | ARM_REFUSED;
  localparam logic [31:0] ACTIVITY = ARMED | RUNNING | CORE_BUSY | MATRIX_READY | BIST_BUSY
                                     | DFE_IN_RESET | CORE_IN_RESET;

  // Sample patterns of the receive-stream source
  localparam int PATTERN_NOISE = 0;
  localparam int PATTERN_CHANNEL = 1;
  localparam int PATTERN_FULLSCALE = 2;
  localparam int PATTERN_GROUPS = 3;

  // Source pacing
  localparam int PACE_OFF = 0;
  localparam int PACE_STEADY = 1;
  localparam int PACE_JITTER = 2;

  localparam int SLOTS = 16;

  // Clocks and resets
  logic core_clk;
  logic dfe_clk;
  logic reg_clk;
  logic core_rst_n = 1'b0;
  logic dfe_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real core_period_ns = 0.8889;
  real dfe_period_ns = 2.0345;
  real reg_period_ns = 5.0;
  bit bench_done = 1'b0;

  // First rising edges of the clocks
  localparam real CORE_ORIGIN_NS = 0.213;
  localparam real DFE_ORIGIN_NS = 0.571;
  localparam real REG_ORIGIN_NS = 1.937;

  // Receive stream
  logic [127:0] rx_tdata = '0;
  logic rx_tvalid = '0;
  logic rx_tlast = '0;
  wire rx_tready;

  // Probe chips and trigger
  wire [31:0] probe_chip;
  wire probe_valid;
  wire probe_start;
  logic slot_trigger = '0;

  // Register port
  logic csr_req = '0;
  logic csr_write = '0;
  logic [5:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;

  // Matrix port
  wire [63:0] mat_data;
  wire mat_valid;
  wire mat_last;
  logic mat_ready = '0;

  // Test
  wire scan_en = 1'b0;
  wire [29:0] scan_in = 30'h0;
  wire [29:0] scan_out;

  lcs_top dut (
    .core_clk (core_clk),
    .dfe_clk (dfe_clk),
    .reg_clk (reg_clk),
    .core_rst_n (core_rst_n),
    .dfe_rst_n (dfe_rst_n),
    .reg_rst_n (reg_rst_n),
    .rx_tdata (rx_tdata),
    .rx_tvalid (rx_tvalid),
    .rx_tlast (rx_tlast),
    .rx_tready (rx_tready),
    .probe_chip (probe_chip),
    .probe_valid (probe_valid),
    .probe_start (probe_start),
    .slot_trigger (slot_trigger),
    .csr_req (csr_req),
    .csr_write (csr_write),
    .csr_addr (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack (csr_ack),
    .csr_rdata (csr_rdata),
    .mat_data (mat_data),
    .mat_valid (mat_valid),
    .mat_last (mat_last),
    .mat_ready (mat_ready),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Read the clock periods; +core_period_ps overrides +period_ns
  function automatic void read_periods();
    real picoseconds;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8889;
    if ($value$plusargs("core_period_ps=%f", picoseconds)) core_period_ns = picoseconds / 1000.0;
    if ($value$plusargs("dfe_period_ps=%f", picoseconds)) dfe_period_ns = picoseconds / 1000.0;
    if ($value$plusargs("reg_period_ps=%f", picoseconds)) reg_period_ns = picoseconds / 1000.0;
  endfunction

  function automatic real slowest_period_ns();
    real slowest;
    slowest = reg_period_ns;
    if (dfe_period_ns > slowest) slowest = dfe_period_ns;
    if (core_period_ns > slowest) slowest = core_period_ns;
    return slowest;
  endfunction

  // Generate the clocks from absolute edge times, so rounding to the
  // time precision never accumulates into a frequency error.
  initial begin : core_clock
    real edge_ns;
    read_periods();
    core_clk = 1'b0;
    edge_ns = CORE_ORIGIN_NS;
    while (!bench_done) begin
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
      edge_ns = edge_ns + core_period_ns / 2.0;
    end
  end

  initial begin : dfe_clock
    real edge_ns;
    read_periods();
    dfe_clk = 1'b0;
    edge_ns = DFE_ORIGIN_NS;
    while (!bench_done) begin
      #(edge_ns - $realtime);
      dfe_clk = ~dfe_clk;
      edge_ns = edge_ns + dfe_period_ns / 2.0;
    end
  end

  initial begin : reg_clock
    real edge_ns;
    read_periods();
    reg_clk = 1'b0;
    edge_ns = REG_ORIGIN_NS;
    while (!bench_done) begin
      #(edge_ns - $realtime);
      reg_clk = ~reg_clk;
      edge_ns = edge_ns + reg_period_ns / 2.0;
    end
  end

  // Error reporting

  string test_name;
  int errors = 0;

  // Loop bounds are variables, so that the simulator compiles the loops
  // instead of unrolling them
  int antennas = 16;
  int probes = 16;
  int lags = 32;
  int groups = 4;
  real watchdog_ns = 100000.0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 60) $display("ERROR limit of printed messages reached, later errors are only counted");
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_bench();
    if (bench_done) return;
    if (errors == 0) begin
      $display("%s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    bench_done = 1'b1;
    $finish;
  endfunction

  initial begin : watchdog
    while (!bench_done) begin
      #1000;
      if ($realtime > watchdog_ns && !bench_done) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
      if (errors > 2000 && !bench_done) begin
        $display("ERROR: too many errors, test stopped");
        finish_bench();
      end
    end
  end

  // Gold codes

  // Chip words in the probe_chip format, {q, i} of probe t at 2t+1:2t.
  // The shift registers repeat after 1,023 steps.
  logic [31:0] gold_word [1023];

  function automatic void build_gold();
    logic [9:0] g1;
    logic [9:0] g2 [32];
    logic feedback;
    logic [31:0] word;
    for (int k = 0; k < 2 * probes; k++) g2[k] = 10'(k + 1);
    g1 = 10'h3FF;
    for (int n = 0; n < 1023; n++) begin
      for (int t = 0; t < probes; t++) begin
        word[2*t] = g1[9] ^ g2[2*t][9];
        word[2*t+1] = g1[9] ^ g2[2*t+1][9];
      end
      gold_word[n] = word;
      feedback = g1[2] ^ g1[9];
      g1 = {g1[8:0], feedback};
      for (int k = 0; k < 2 * probes; k++) begin
        feedback = g2[k][1] ^ g2[k][2] ^ g2[k][5] ^ g2[k][7] ^ g2[k][8] ^ g2[k][9];
        g2[k] = {g2[k][8:0], feedback};
      end
    end
  endfunction

  // Chip k of a run with probe periods of the given length
  function automatic logic [31:0] run_chip(input int k, input int length);
    return gold_word[(k % length) % 1023];
  endfunction

  // Register shadow

  int shadow_blocks = 4;
  int shadow_delay = 1;
  logic [3:0] shadow_mask = 4'hF;

  function automatic void shadow_reset();
    shadow_blocks = 4;
    shadow_delay = 1;
    shadow_mask = 4'hF;
  endfunction

  function automatic void shadow_write(input logic [5:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_PROBE_BLOCKS: begin
        if (data < 4) shadow_blocks = 4;
        else if (data > 2048) shadow_blocks = 2048;
        else shadow_blocks = int'(data);
      end
      ADDR_DELAY: begin
        if (data == 0) shadow_delay = 1;
        else if (data > 256) shadow_delay = 256;
        else shadow_delay = int'(data);
      end
      ADDR_ANT_MASK: shadow_mask = data[3:0];
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] shadow_value(input logic [5:0] addr);
    case (addr)
      ADDR_PROBE_BLOCKS: return 32'(shadow_blocks);
      ADDR_DELAY: return 32'(shadow_delay);
      ADDR_ANT_MASK: return {28'h0, shadow_mask};
      default: return 32'h0;
    endcase
  endfunction

  // Reference model of the matrices

  bit model_active = 1'b0;
  int model_length = 0;
  int model_delay = 0;
  int model_sets = 0;
  int model_period = 0;
  logic [3:0] model_mask = '0;
  logic [3:0] model_previous_mask = '0;
  int model_member [4];
  int acc_re [16][16][32];
  int acc_im [16][16][32];
  int model_exponents [$];
  string model_groups [$];
  int model_group_values [$];
  int period_done = -1;
  real period_end_ns = 0.0;

  // Expected matrices, in the order their periods ended
  logic [63:0] expected_beat [SLOTS][4096];
  int expected_period [SLOTS];
  logic [3:0] expected_mask [SLOTS];
  int expected_exponent [SLOTS];
  int expected_group [SLOTS][4];
  real expected_end_ns [SLOTS];
  int pending_head = 0;
  int pending_tail = 0;

  // Samples of the set being collected (12-bit I and Q of 16 antennas)
  int set_i [16];
  int set_q [16];

  function automatic void model_start(input int length, input int delay);
    model_active = 1'b1;
    model_length = length;
    model_delay = delay;
    model_sets = 0;
    model_period = -1;
    model_previous_mask = 4'h0;
    model_exponents.delete();
    model_groups.delete();
    model_group_values.delete();
    period_done = -1;
  endfunction

  function automatic void model_abort(input string reason);
    if (model_active) note($sformatf("run ends (%s) at set %0d", reason, model_sets));
    model_active = 1'b0;
  endfunction

  function automatic int bit_length(input longint value);
    int length;
    length = 0;
    while (value > 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  // Antenna, lag and first probe of data beat i
  function automatic void beat_entry(input int i, output int antenna, output int lag, output int probe);
    int group;
    int address;
    group = i / 1024;
    address = (i / 4) % 256;
    antenna = 4 * group + i % 4;
    lag = 4 * (7 - address / 32) + address % 4;
    probe = 2 * ((address / 4) % 8);
  endfunction

  // Add the terms of set s to the sums of its probe period
  function automatic void model_add_set(input int s);
    int n;
    int lowest;
    int xi;
    int xq;
    int re;
    int im;
    logic [31:0] words [32];
    logic [31:0] word;

    n = s % model_length;

    // Take the mask and start a new period
    if (n == 0) begin
      model_period = s / model_length;
      model_mask = shadow_mask;
      for (int p = 0; p < groups; p++) begin
        if (model_mask[p] && !(model_period > 0 && model_previous_mask[p])) model_member[p] = s;
      end
      model_previous_mask = model_mask;
      for (int m = 0; m < antennas; m++)
        for (int t = 0; t < probes; t++)
          for (int l = 0; l < lags; l++) begin
            acc_re[m][t][l] = 0;
            acc_im[m][t][l] = 0;
          end
    end

    // A period joined in the middle counts nothing
    if (model_period != s / model_length) return;

    for (int l = 0; l < lags; l++) begin
      words[l] = 32'h0;
      if (s - l - model_delay >= 0) words[l] = run_chip(s - l - model_delay, model_length);
    end

    for (int m = 0; m < antennas; m++) begin
      if (model_mask[m / 4]) begin
        lowest = (model_delay > model_member[m / 4]) ? model_delay : model_member[m / 4];
        xi = set_i[m];
        xq = set_q[m];
        for (int l = 0; l < lags; l++) begin
          if (s - l >= lowest) begin
            word = words[l];
            for (int t = 0; t < probes; t++) begin
              re = (word[2*t] ? -xi : xi) + (word[2*t+1] ? -xq : xq);
              im = (word[2*t] ? -xq : xq) - (word[2*t+1] ? -xi : xi);
              acc_re[m][t][l] += re;
              acc_im[m][t][l] += im;
            end
          end
        end
      end
    end

    if (n == model_length - 1) model_finish_period();
  endfunction

  function automatic logic [31:0] stored_entry(input int m, input int t, input int l, input int exponent);
    longint half;
    longint re;
    longint im;
    if (!model_mask[m / 4]) return 32'h0;
    half = (exponent > 0) ? (longint'(1) <<< (exponent - 1)) : 0;
    re = (longint'(acc_re[m][t][l]) + half) >>> exponent;
    im = (longint'(acc_im[m][t][l]) + half) >>> exponent;
    return {saturate16(im), saturate16(re)};
  endfunction

  function automatic void model_finish_period();
    longint peak;
    longint magnitude;
    int exponent;
    int group_exponent [4];
    int slot;
    int m;
    int l;
    int t;
    string fields;

    // Find each enabled group's exponent and the largest of them
    exponent = 0;
    for (int p = 0; p < groups; p++) begin
      group_exponent[p] = 0;
      if (model_mask[p]) begin
        peak = 0;
        for (int k = 0; k < antennas / groups; k++)
          for (int tt = 0; tt < probes; tt++)
            for (int ll = 0; ll < lags; ll++) begin
              magnitude = longint'(acc_re[4*p+k][tt][ll]);
              if (magnitude < 0) magnitude = -magnitude;
              if (magnitude > peak) peak = magnitude;
              magnitude = longint'(acc_im[4*p+k][tt][ll]);
              if (magnitude < 0) magnitude = -magnitude;
              if (magnitude > peak) peak = magnitude;
            end
        group_exponent[p] = bit_length(peak) - 15;
        if (group_exponent[p] < 0) group_exponent[p] = 0;
        if (group_exponent[p] > exponent) exponent = group_exponent[p];
      end
    end
    fields = $sformatf("%0d %0d %0d %0d", group_exponent[0], group_exponent[1], group_exponent[2],
                       group_exponent[3]);

    if (pending_tail - pending_head >= SLOTS) begin
      fail("bench: more than 16 matrices expected and not read");
      pending_head++;
    end
    slot = pending_tail % SLOTS;
    expected_period[slot] = model_period;
    expected_mask[slot] = model_mask;
    expected_exponent[slot] = exponent;
    for (int p = 0; p < groups; p++) begin
      expected_group[slot][p] = group_exponent[p];
      model_group_values.push_back(group_exponent[p]);
    end
    expected_end_ns[slot] = $realtime;
    for (int i = 0; i < 4096; i++) begin
      beat_entry(i, m, l, t);
      expected_beat[slot][i] = {stored_entry(m, t + 1, l, exponent), stored_entry(m, t, l, exponent)};
    end
    pending_tail++;
    model_exponents.push_back(exponent);
    model_groups.push_back(fields);
    period_done = model_period;
    period_end_ns = $realtime;
    note($sformatf("period %0d complete: mask %h, exponent %0d, group exponents %s", model_period, model_mask,
                   exponent, fields));
  endfunction

  // Receive-stream source settings and the leakage channel

  int source_mode = 0;
  int source_pattern = 0;
  int source_phase = 7;
  int source_noise = 0;
  int inject_index = -1;
  int inject_kind = 0;
  int ready_mode = 0;
  int ready_percent = 100;

  int channel_taps [16][16];
  int channel_lag [16][16][3];
  int channel_re [16][16][3];
  int channel_im [16][16][3];

  // Channel gain in percent for each probe period (modulo 4) and antenna group
  int channel_scale [4][4];

  function automatic void scale_groups(input int period, input int gain0, input int gain1, input int gain2,
                                       input int gain3);
    channel_scale[period % 4] = '{gain0, gain1, gain2, gain3};
  endfunction

  function automatic void make_channel(input int amplitude, input int noise);
    for (int m = 0; m < antennas; m++)
      for (int t = 0; t < probes; t++) begin
        channel_taps[m][t] = $urandom_range(3, 1);
        for (int k = 0; k < 3; k++) begin
          channel_lag[m][t][k] = $urandom_range(31, 0);
          channel_re[m][t][k] = $urandom_range(2 * amplitude, 0) - amplitude;
          channel_im[m][t][k] = $urandom_range(2 * amplitude, 0) - amplitude;
        end
      end
    source_noise = noise;
  endfunction

  function automatic int clamp16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int random_signed(input int limit);
    return int'($urandom_range(2 * limit, 0)) - limit;
  endfunction

  // 16-bit sample from a 12-bit value, with random discarded bits
  function automatic int widen(input int value12);
    return value12 * 16 + int'($urandom_range(15, 0));
  endfunction

  // Chip and stream monitors and the stream source (DFE clock)

  int dfe_cycle = 0;
  int dfe_reset_cycles = 0;
  int core_reset_dfe_cycles = 0;
  bit chip_active = 1'b0;
  int chip_count = 0;
  int last_chip_cycle = 0;
  int chip_phase = 0;
  int chips_total = 0;
  int run_count = 0;
  int run_length = 0;
  int run_delay = 0;
  bit expect_run_start = 1'b0;
  bit dfe_reset_hold = 1'b1;
  bit trigger_request = 1'b0;
  bit trigger_expected = 1'b0;
  real trigger_ns = 0.0;
  int trigger_length = 0;
  int trigger_delay = 0;
  real chip_stop_ns = -1.0;
  bit expect_ready_high = 1'b0;
  int beats_accepted = 0;

  // Stream monitor
  int set_label = -1;

  // Source state
  bit source_active = 1'b0;
  int source_beat = 0;
  int source_gap = 0;
  int source_bad = 0;
  bit source_in_run = 1'b0;
  int source_run_seen = 0;
  int source_started = 0;
  int source_lead = 0;
  int source_hold = 0;
  logic [15:0] source_i [16];
  logic [15:0] source_q [16];

  function automatic void fill_channel_set(input int index);
    int re;
    int im;
    int path_re;
    int path_im;
    int scale;
    int k;
    logic [31:0] word;
    int ci;
    int cq;
    for (int m = 0; m < antennas; m++) begin
      re = random_signed(source_noise);
      im = random_signed(source_noise);
      if (index >= 0) begin
        path_re = 0;
        path_im = 0;
        for (int t = 0; t < probes; t++)
          for (int tap = 0; tap < channel_taps[m][t]; tap++) begin
            k = index - trigger_delay - channel_lag[m][t][tap];
            if (k >= 0) begin
              word = run_chip(k, trigger_length);
              ci = word[2*t] ? -1 : 1;
              cq = word[2*t+1] ? -1 : 1;
              path_re += channel_re[m][t][tap] * ci - channel_im[m][t][tap] * cq;
              path_im += channel_re[m][t][tap] * cq + channel_im[m][t][tap] * ci;
            end
          end
        scale = channel_scale[(index / trigger_length) % 4][m / 4];
        re += path_re * scale / 100;
        im += path_im * scale / 100;
      end
      source_i[m] = 16'(clamp16(re));
      source_q[m] = 16'(clamp16(im));
    end
  endfunction

  // Sample aligned with one probe and lag, so that the real part of that
  // entry gains exactly the given amount
  function automatic void aligned_sample(input int s, input int t, input int l, input int gain,
                                         output int value_i, output int value_q);
    logic [31:0] word;
    int half;
    word = run_chip(s - l - trigger_delay, trigger_length);
    half = gain / 2;
    value_i = word[2*t] ? -half : half;
    value_q = word[2*t+1] ? -(gain - half) : (gain - half);
  endfunction

  // Share of a target total for set s of a probe period: the first valid
  // set carries the remainder, every set at most 4,094
  function automatic int target_gain(input int s, input int l, input int total);
    int period;
    int first;
    int count;
    int base;
    int rest;
    period = s / trigger_length;
    first = period * trigger_length;
    if (first < l + trigger_delay) first = l + trigger_delay;
    if (s < first) return 0;
    count = (period + 1) * trigger_length - first;
    base = total / count;
    rest = total % count;
    if (rest < 0) return (s - first < -rest) ? base - 1 : base;
    return (s - first < rest) ? base + 1 : base;
  endfunction

  // Full-scale test patterns, one for each probe period:
  //   0: small samples and entries of +-32,767, exponent 0
  //   1: an entry of -32,768, exponent 1, in the first bank of the first group
  //   2: entries that round to 32,768 (saturated) and to +-32,767, exponent 5
  //   3: every antenna aligned at full scale, exponent 6
  //   4: one entry just above 2^18, exponent 4, the next largest giving 3; it
  //      lies in the last bank at lag 18, whose sum the adder replaces at once
  function automatic void fill_fullscale_set(input int s);
    int period;
    int vi;
    int vq;
    int total;
    int target_probe;
    int target_lag;
    logic [31:0] word;
    period = (s < 0) ? -1 : s / trigger_length;
    for (int m = 0; m < antennas; m++) begin
      vi = random_signed(2);
      vq = random_signed(2);
      total = 0;
      target_probe = -1;
      target_lag = 0;
      case (period)
        0: begin
          if (m == 1) begin target_probe = 3; target_lag = 5; total = 32767; end
          if (m == 6) begin target_probe = 10; target_lag = 0; total = -32767; end
        end
        1: begin
          if (m == 0) begin target_probe = 0; target_lag = 31; total = -32768; end
          if (m == 9) begin target_probe = 7; target_lag = 12; total = 32767; end
        end
        2: begin
          vi = random_signed(2048);
          vq = random_signed(2048);
          if (vi > 2047) vi = 2047;
          if (vq > 2047) vq = 2047;
          if (m == 8) begin target_probe = 5; target_lag = 9; total = (1 << 20) - 3; end
          if (m == 4) begin target_probe = 12; target_lag = 20; total = (1 << 20) - 17; end
          if (m == 13) begin target_probe = 1; target_lag = 2; total = -((1 << 20) - 3); end
        end
        4: begin
          if (m == 2) begin target_probe = 14; target_lag = 30; total = -((1 << 17) + 7); end
          if (m == 15) begin target_probe = 9; target_lag = 18; total = (1 << 18) + 3; end
        end
        default: ;
      endcase
      if (target_probe >= 0) begin
        vi = random_signed(1);
        vq = random_signed(1);
        if (s - target_lag - trigger_delay >= 0 && target_gain(s, target_lag, total) != 0)
          aligned_sample(s, target_probe, target_lag, target_gain(s, target_lag, total), vi, vq);
      end
      source_i[m] = 16'(widen(vi));
      source_q[m] = 16'(widen(vq));
      if (period == 2 && m == 0) begin
        source_i[m] = 16'h8000;
        source_q[m] = 16'h8000;
      end
      if (period == 2 && m == 3) begin
        source_i[m] = 16'h7FFF;
        source_q[m] = 16'h7FFF;
      end
      if (period == 3) begin
        word = run_chip(s - (7 * m) % 32 - trigger_delay, trigger_length);
        target_probe = (5 * m + 3) % 16;
        source_i[m] = word[2*target_probe] ? 16'h8000 : 16'h7FFF;
        source_q[m] = word[2*target_probe+1] ? 16'h8000 : 16'h7FFF;
      end
    end
  endfunction

  // Long-period pattern: in each group one antenna follows one probe at one
  // lag, so that every group peaks at its own level. Antenna 1 at full scale
  // sums to about 4,095 a set, which passes 2^22 (exponent 8) only after
  // 1,025 sets, hence the period of 9 blocks.
  int group_amplitude [4] = '{2048, 1024, 128, 24};

  function automatic void fill_groups_set(input int s);
    logic [31:0] word;
    int antenna;
    int probe;
    int lag;
    for (int m = 0; m < antennas; m++) begin
      source_i[m] = 16'(widen(random_signed(2)));
      source_q[m] = 16'(widen(random_signed(2)));
    end
    for (int p = 0; p < groups; p++) begin
      antenna = 4 * p + (p + 1) % 4;
      probe = (7 * p + 3) % 16;
      lag = 3 + 9 * p;
      if (s >= 0 && s - lag - trigger_delay >= 0) begin
        word = run_chip(s - lag - trigger_delay, trigger_length);
        if (group_amplitude[p] >= 2048) begin
          source_i[antenna] = word[2*probe] ? 16'h8000 : 16'h7FFF;
          source_q[antenna] = word[2*probe+1] ? 16'h8000 : 16'h7FFF;
        end else begin
          source_i[antenna] = 16'(widen(word[2*probe] ? -group_amplitude[p] : group_amplitude[p]));
          source_q[antenna] = 16'(widen(word[2*probe+1] ? -group_amplitude[p] : group_amplitude[p]));
        end
      end
    end
  endfunction

  function automatic void fill_set(input int index);
    case (source_pattern)
      PATTERN_CHANNEL: fill_channel_set(index);
      PATTERN_FULLSCALE: fill_fullscale_set(index);
      PATTERN_GROUPS: fill_groups_set(index);
      default: begin
        for (int m = 0; m < antennas; m++) begin
          source_i[m] = 16'(random_signed(source_noise));
          source_q[m] = 16'(random_signed(source_noise));
        end
      end
    endcase
  endfunction

  function automatic logic [127:0] beat_data(input int beat);
    logic [127:0] data;
    for (int a = 0; a < 4; a++) begin
      data[32*a +: 16] = source_i[4*beat + a];
      data[32*a + 16 +: 16] = source_q[4*beat + a];
    end
    return data;
  endfunction

  function automatic bit beat_ends_set(input int beat, input int bad);
    return (bad == 1) ? (beat == 1) : (beat == 3);
  endfunction

  function automatic bit beat_is_bad(input int beat, input int bad);
    return (bad == 1 && beat == 1) || (bad == 2 && beat == 3);
  endfunction

  always @(posedge dfe_clk) begin : dfe_side
    bit accepted;
    bit start;
    int allowance;
    int index;

    dfe_cycle++;
    dfe_reset_cycles = (dfe_rst_n === 1'b1) ? 0 : dfe_reset_cycles + 1;
    core_reset_dfe_cycles = (core_rst_n === 1'b1) ? 0 : core_reset_dfe_cycles + 1;

    // Check quiet outputs in reset and known controls after it
    if (dfe_cycle > 5 && !bench_done) begin
      if ($isunknown(probe_valid) || $isunknown(probe_start) || $isunknown(rx_tready))
        fail("probe_valid, probe_start or rx_tready unknown");
      if (dfe_reset_cycles >= 5 && probe_valid !== 1'b0) fail("probe_valid high during the DFE reset");
      if (dfe_reset_cycles >= 5 && rx_tready !== 1'b0) fail("rx_tready high during the DFE reset");
      if (core_reset_dfe_cycles >= 5 && rx_tready !== 1'b0) fail("rx_tready high during the core reset");
      if (expect_ready_high && rx_tready !== 1'b1) fail("rx_tready low outside a run with both domains out of reset");
    end

    // Follow the probe chips
    if (dfe_cycle > 5 && probe_valid === 1'b1) begin
      if (!chip_active) begin
        if (probe_start !== 1'b1) begin
          fail("probe_valid outside a run without probe_start");
        end else begin
          if (!expect_run_start) fail("a run started without a trigger while armed");
          else if ($realtime - trigger_ns > 46.0 * dfe_period_ns)
            fail($sformatf("chip 0 came %0.1f ns after the trigger", $realtime - trigger_ns));
          expect_run_start = 1'b0;
          chip_active = 1'b1;
          chip_count = 0;
          run_count++;
          run_length = trigger_length;
          run_delay = trigger_delay;
          chip_stop_ns = -1.0;
          model_start(run_length, run_delay);
          note($sformatf("run %0d starts: period %0d chips, delay %0d", run_count, run_length, run_delay));
        end
      end else if (dfe_cycle - last_chip_cycle != 32) begin
        fail($sformatf("chip %0d came %0d cycles after the one before", chip_count, dfe_cycle - last_chip_cycle));
      end
      if (chip_active) begin
        if (probe_start !== (chip_count % run_length == 0))
          fail($sformatf("probe_start is %b on chip %0d", probe_start, chip_count));
        if (probe_chip !== run_chip(chip_count, run_length))
          fail($sformatf("chip %0d: probe_chip %h, expected %h", chip_count, probe_chip,
                         run_chip(chip_count, run_length)));
        if (chip_stop_ns >= 0.0 && $realtime > chip_stop_ns)
          fail($sformatf("chip %0d sent after the run should have ended", chip_count));
        last_chip_cycle = dfe_cycle;
        chip_phase = dfe_cycle % 32;
        chip_count++;
      end
    end else if (dfe_cycle > 5) begin
      if (probe_start === 1'b1) fail("probe_start without probe_valid");
      if (chip_active && dfe_cycle - last_chip_cycle > 32) begin
        chip_active = 1'b0;
        chips_total = chip_count;
        note($sformatf("run %0d sent %0d chips", run_count, chips_total));
      end
      if (!chip_active && dfe_cycle - last_chip_cycle > 40 && dfe_cycle > 40 && probe_chip !== 32'h0)
        fail($sformatf("probe_chip %h between runs", probe_chip));
    end

    // Follow the accepted beats and number the sets
    accepted = (rx_tvalid === 1'b1) && (rx_tready === 1'b1) && dfe_cycle > 5;
    if (accepted) begin
      beats_accepted++;
      if (source_beat == 0) begin
        if (model_active && (chip_active || model_sets < chips_total)) begin
          set_label = model_sets;
          model_sets++;
        end else begin
          set_label = -1;
        end
      end
      for (int a = 0; a < 4; a++) begin
        set_i[4*source_beat + a] = int'($signed(rx_tdata[32*a +: 16])) >>> 4;
        set_q[4*source_beat + a] = int'($signed(rx_tdata[32*a + 16 +: 16])) >>> 4;
      end
      if (beat_is_bad(source_beat, source_bad) && model_active) begin
        model_abort("misplaced rx_tlast");
        chip_stop_ns = $realtime + 40.0 * dfe_period_ns;
        set_label = -1;
      end
      if (beat_ends_set(source_beat, source_bad)) begin
        if (set_label >= 0 && model_active) model_add_set(set_label);
        set_label = -1;
      end
    end
    if (model_active && !chip_active && model_sets >= chips_total && set_label < 0) begin
      model_active = 1'b0;
    end

    // Advance the source
    if (accepted) begin
      if (beat_ends_set(source_beat, source_bad)) begin
        source_active = 1'b0;
      end else begin
        source_beat++;
        source_gap = (source_mode == PACE_JITTER && $urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0;
      end
    end

    // Enter the run after the set in flight; it counts if it became set 0
    if (!source_in_run && chip_active && source_run_seen != run_count && !source_active) begin
      source_in_run = 1'b1;
      source_run_seen = run_count;
      source_started = model_sets;
    end
    if (source_in_run && !chip_active && source_started >= chips_total) source_in_run = 1'b0;

    // Vary the lead and lag of the sets against the chips once a chip time
    if (dfe_cycle % 32 == 0) begin
      if (source_mode == PACE_JITTER) begin
        if ($urandom_range(3, 0) == 0) source_hold = $urandom_range(4, 0);
        if ($urandom_range(3, 0) == 0) source_lead = $urandom_range(2, 0);
      end else begin
        source_hold = 0;
        source_lead = 0;
      end
    end

    // Start a set: paced by the chips in a run, free-running outside
    if (!source_active && source_mode != PACE_OFF) begin
      start = 1'b0;
      if (source_in_run) begin
        allowance = chip_active ? chip_count + source_lead - source_hold : chips_total;
        start = (source_started < allowance);
      end else begin
        start = ((dfe_cycle + 1) % 32 == source_phase);
      end
      if (start) begin
        index = source_in_run ? source_started : -1;
        fill_set(index);
        if (source_in_run) source_started++;
        source_active = 1'b1;
        source_beat = 0;
        source_gap = (source_mode == PACE_JITTER && source_in_run) ? $urandom_range(1, 0) : 0;
        source_bad = (index >= 0 && index == inject_index) ? inject_kind : 0;
        if (source_bad != 0) note($sformatf("set %0d is sent with a misplaced rx_tlast", index));
      end
    end

    // Present the beat
    if (source_active && source_gap == 0) begin
      rx_tvalid <= 1'b1;
      rx_tdata <= beat_data(source_beat);
      rx_tlast <= (source_bad == 1) ? (source_beat == 1) : (source_bad == 2) ? 1'b0 : (source_beat == 3);
    end else begin
      rx_tvalid <= 1'b0;
      if (source_mode == PACE_JITTER) begin
        rx_tdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
        rx_tlast <= 1'($urandom());
      end
      if (source_gap > 0) source_gap--;
    end

    // Drive the reset and the trigger
    dfe_rst_n <= !dfe_reset_hold;
    if (trigger_request) begin
      slot_trigger <= 1'b1;
      trigger_request = 1'b0;
      trigger_ns = $realtime;
      if (trigger_expected) expect_run_start = 1'b1;
    end else begin
      slot_trigger <= 1'b0;
    end
  end

  // Matrix port monitor (core clock)

  int core_cycle = 0;
  int core_reset_cycles = 0;
  bit core_reset_hold = 1'b1;
  int matrix_beat = 0;
  int matrix_slot = -1;
  int matrix_frame = 0;
  int matrix_errors = 0;
  real last_read_done_ns = -1.0;
  real late_store_ns = 0.0;
  int frames_received [$];
  int frames_skipped [$];
  bit expect_no_matrix = 1'b0;
  bit previous_pending = 1'b0;
  logic [63:0] previous_data = '0;
  logic previous_last = '0;
  logic core_reset_previous = '0;

  function automatic void report_entry(input int i, input int half, input logic [31:0] expected,
                                       input logic [31:0] got);
    int m;
    int l;
    int t;
    beat_entry(i, m, l, t);
    matrix_errors++;
    if (matrix_errors <= 8)
      fail($sformatf("period %0d antenna %0d probe %0d lag %0d: expected I %0d Q %0d, got I %0d Q %0d",
                     matrix_frame, m, t + half, l, $signed(expected[15:0]), $signed(expected[31:16]),
                     $signed(got[15:0]), $signed(got[31:16])));
  endfunction

  function automatic void matrix_header(input logic [63:0] header);
    int frame;
    int slot;
    int found;
    frame = int'(header[31:16]);
    matrix_frame = frame;
    matrix_errors = 0;
    if (header[63:61] != 0 || header[55:53] != 0 || header[47:45] != 0 || header[39:37] != 0
        || header[15:12] != 0 || header[7:5] != 0)
      fail($sformatf("header %h has nonzero reserved bits", header));
    found = -1;
    for (int k = pending_head; k < pending_tail; k++) begin
      if (found < 0 && (expected_period[k % SLOTS] % 65536) == frame) found = k;
    end
    if (found < 0) begin
      fail($sformatf("matrix with frame %0d (header %h) was not expected", frame, header));
      matrix_slot = -1;
      return;
    end

    // Periods passed over were discarded, which needs the one before unread
    for (int k = pending_head; k < found; k++) begin
      slot = k % SLOTS;
      frames_skipped.push_back(expected_period[slot]);
      note($sformatf("matrix of period %0d was discarded", expected_period[slot]));
      if (last_read_done_ns < 0.0 || last_read_done_ns <= expected_end_ns[slot])
        fail($sformatf("matrix of period %0d discarded although the matrix before it had been read",
                       expected_period[slot]));
    end
    slot = found % SLOTS;
    if (last_read_done_ns > expected_end_ns[slot] + late_store_ns)
      fail($sformatf("matrix of period %0d stored although the matrix before it was read %0.0f ns after %s",
                     expected_period[slot], last_read_done_ns - expected_end_ns[slot], "the period ended"));
    if (int'(header[4:0]) != expected_exponent[slot])
      fail($sformatf("period %0d: exponent %0d, expected %0d", frame, header[4:0], expected_exponent[slot]));
    if (header[11:8] != expected_mask[slot])
      fail($sformatf("period %0d: mask %h in the header, expected %h", frame, header[11:8], expected_mask[slot]));
    for (int p = 0; p < groups; p++) begin
      if (int'(header[32 + 8*p +: 5]) != expected_group[slot][p])
        fail($sformatf("period %0d: group %0d exponent %0d in the header, expected %0d", frame, p,
                       header[32 + 8*p +: 5], expected_group[slot][p]));
    end
    pending_head = found + 1;
    matrix_slot = slot;
  endfunction

  function automatic void matrix_data(input int i, input logic [63:0] data, input logic last);
    logic [63:0] expected;
    if (last !== (i == 4095)) fail($sformatf("mat_last is %b on data beat %0d", last, i));
    if (matrix_slot >= 0) begin
      expected = expected_beat[matrix_slot][i];
      if (data[31:0] !== expected[31:0]) report_entry(i, 0, expected[31:0], data[31:0]);
      if (data[63:32] !== expected[63:32]) report_entry(i, 1, expected[63:32], data[63:32]);
    end
  endfunction

  function automatic void flush_matrices();
    pending_head = pending_tail;
    last_read_done_ns = -1.0;
  endfunction

  // Partition clock edges in idle
  // A partition's clock gate must stay shut while the sounder waits for a trigger, so only the idle run counts them.
  // The probes reach into the design's hierarchy, which a flattened netlist lacks, so only tb/run.sh turns them on.
  bit count_partition_clocks = 1'b0;
  int unsigned partition_clock_edges [4];
`ifdef LCS_PARTITION_CLOCK_PROBES
  always @(posedge dut.u_part0.core_clk) if (count_partition_clocks) partition_clock_edges[0]++;
  always @(posedge dut.u_part1.core_clk) if (count_partition_clocks) partition_clock_edges[1]++;
  always @(posedge dut.u_part2.core_clk) if (count_partition_clocks) partition_clock_edges[2]++;
  always @(posedge dut.u_part3.core_clk) if (count_partition_clocks) partition_clock_edges[3]++;
`endif

  always @(posedge core_clk) begin : core_side
    bit ready;
    core_cycle++;
    core_reset_cycles = (core_rst_n === 1'b1) ? 0 : core_reset_cycles + 1;

    if (core_cycle > 5 && !bench_done) begin
      if ($isunknown(mat_valid)) fail("mat_valid unknown");
      if (core_reset_cycles >= 5 && mat_valid !== 1'b0) fail("mat_valid high during the core reset");
      if (mat_valid === 1'b1 && ($isunknown(mat_data) || $isunknown(mat_last)))
        fail("mat_data or mat_last unknown with mat_valid");
      if (mat_valid === 1'b1 && expect_no_matrix) fail("mat_valid high where no matrix may be sent");

      // Check that a waiting beat holds
      if (previous_pending && core_rst_n === 1'b1 && core_reset_previous === 1'b1) begin
        if (mat_valid !== 1'b1) fail("mat_valid fell before its beat moved");
        else if (mat_data !== previous_data || mat_last !== previous_last)
          fail("mat_data changed before its beat moved");
      end

      // Beats that move while the reset takes effect are discarded
      if (core_rst_n !== 1'b1) matrix_beat = 0;

      if (mat_valid === 1'b1 && mat_ready === 1'b1 && core_rst_n === 1'b1) begin
        if (matrix_beat == 0) begin
          if (mat_last !== 1'b0) fail("mat_last high on a header beat");
          matrix_header(mat_data);
          matrix_beat = 1;
        end else begin
          matrix_data(matrix_beat - 1, mat_data, mat_last);
          if (mat_last === 1'b1 || matrix_beat == 4096) begin
            if (matrix_beat != 4096)
              fail($sformatf("matrix of period %0d ended after %0d data beats", matrix_frame, matrix_beat));
            if (matrix_errors > 0)
              fail($sformatf("period %0d: %0d of 8192 entries wrong", matrix_frame, matrix_errors));
            else note($sformatf("matrix of period %0d checked", matrix_frame));
            frames_received.push_back(matrix_frame);
            last_read_done_ns = $realtime;
            matrix_beat = 0;
          end else begin
            matrix_beat++;
          end
        end
      end
    end
    previous_pending = (mat_valid === 1'b1) && (mat_ready !== 1'b1);
    previous_data = mat_data;
    previous_last = mat_last;
    core_reset_previous = core_rst_n;

    // Drive mat_ready for the next cycle
    case (ready_mode)
      0: ready = 1'b0;
      1: ready = 1'b1;
      default: ready = ($urandom_range(99, 0) < ready_percent);
    endcase
    mat_ready <= ready;
    core_rst_n <= !core_reset_hold;
  end

  // Register port monitor and request server (register clock)

  int reg_cycle = 0;
  int reg_reset_cycles = 0;
  bit reg_reset_hold = 1'b1;
  bit ack_before = 1'b0;

  // Requests wait in a queue; the server presents the next one in the
  // cycle after an acknowledge
  logic csr_queue_write [$];
  logic [5:0] csr_queue_addr [$];
  logic [31:0] csr_queue_data [$];
  int csr_issued = 0;
  int csr_completed = 0;
  logic [31:0] csr_result = '0;
  bit csr_active = 1'b0;
  int csr_edges = 0;
  int csr_active_slack = 0;
  logic [5:0] csr_active_addr = '0;
  bit csr_active_dfe = 1'b0;
  bit first_write_waiting = 1'b1;
  real dfe_write_ack_ns [$];

  // Crossing latency X of the specification, in the slowest clock's cycles
  function automatic real crossing_ns();
    return 8.0 * slowest_period_ns();
  endfunction

  function automatic int reg_cycles_in(input real duration_ns);
    return int'($ceil(duration_ns / reg_period_ns));
  endfunction

  // Writes that the DFE logic takes, which it passes on one at a time
  function automatic bit dfe_takes(input logic write, input logic [5:0] addr, input logic [31:0] data);
    if (!write) return 1'b0;
    if (addr == ADDR_PROBE_BLOCKS || addr == ADDR_DELAY || addr == ADDR_ANT_MASK) return 1'b1;
    return addr == ADDR_CONTROL && data[2:0] != 3'b000;
  endfunction

  always @(posedge reg_clk) begin : reg_side
    reg_cycle++;
    reg_reset_cycles = (reg_rst_n === 1'b1) ? 0 : reg_reset_cycles + 1;
    if (reg_cycle > 5 && !bench_done) begin
      if ($isunknown(csr_ack)) fail("csr_ack unknown");
      if (reg_reset_cycles >= 5 && csr_ack !== 1'b0) fail("csr_ack high during the register reset");
      if (csr_ack === 1'b1 && csr_req !== 1'b1) fail("csr_ack without a request");
      if (csr_ack === 1'b1 && ack_before) fail("csr_ack high for more than one cycle");
      if (csr_ack !== 1'b1 && csr_rdata !== 32'h0) fail($sformatf("csr_rdata %h without csr_ack", csr_rdata));
    end
    ack_before = (csr_ack === 1'b1);

    // Complete the request in flight. The acknowledge must come 2 to 5
    // cycles after the request is first seen, counted from its first
    // cycle or from the first edge that samples it.
    if (csr_active) begin
      csr_edges++;
      if (csr_ack === 1'b1) begin
        if (csr_edges < 3 || csr_edges > 6 + csr_active_slack)
          fail($sformatf("csr_ack for address %h came at edge %0d after the request, at most %0d allowed",
                         csr_active_addr, csr_edges, 6 + csr_active_slack));
        if (csr_active_dfe) begin
          dfe_write_ack_ns.push_back($realtime);
          if (dfe_write_ack_ns.size() > 2) void'(dfe_write_ack_ns.pop_front());
        end
        csr_result = csr_rdata;
        csr_active = 1'b0;
        csr_completed++;
      end else if (csr_edges >= 100) begin
        fail($sformatf("no csr_ack for address %h", csr_active_addr));
        csr_result = 32'hDEAD_BEEF;
        csr_active = 1'b0;
        csr_completed++;
      end
    end

    // Present the next request
    if (!csr_active && !reg_reset_hold && csr_queue_addr.size() > 0) begin
      csr_req <= 1'b1;
      csr_write <= csr_queue_write[0];
      csr_addr <= csr_queue_addr[0];
      csr_wdata <= csr_queue_write[0] ? csr_queue_data[0] : $urandom();
      csr_active_addr = csr_queue_addr[0];
      csr_active_slack = 0;

      // A write that the DFE logic takes may wait for room in its queue of
      // two while two others went before it within 4X, and the first write
      // after a register reset may wait X more
      csr_active_dfe = dfe_takes(csr_queue_write[0], csr_queue_addr[0], csr_queue_data[0]);
      if (csr_active_dfe && dfe_write_ack_ns.size() == 2 && $realtime - dfe_write_ack_ns[0] < 4.0 * crossing_ns())
        if (csr_active_slack < reg_cycles_in(4.0 * crossing_ns()))
          csr_active_slack = reg_cycles_in(4.0 * crossing_ns());
      if (csr_queue_write[0] && first_write_waiting) begin
        csr_active_slack += reg_cycles_in(crossing_ns());
        first_write_waiting = 1'b0;
      end
      void'(csr_queue_write.pop_front());
      void'(csr_queue_addr.pop_front());
      void'(csr_queue_data.pop_front());
      csr_active = 1'b1;
      csr_edges = 0;
    end else if (!csr_active) begin
      csr_req <= 1'b0;
      csr_write <= 1'($urandom());
      csr_addr <= 6'($urandom());
      csr_wdata <= $urandom();
    end
    if (reg_reset_hold) first_write_waiting = 1'b1;
    reg_rst_n <= !reg_reset_hold;
  end

  // Register access

  task automatic csr_post(input logic write, input logic [5:0] addr, input logic [31:0] data);
    csr_queue_write.push_back(write);
    csr_queue_addr.push_back(addr);
    csr_queue_data.push_back(data);
    csr_issued++;
  endtask

  task automatic csr_access(input logic write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] result);
    int ticket;
    csr_post(write, addr, data);
    ticket = csr_issued;
    while (csr_completed < ticket) @(posedge reg_clk);
    result = csr_result;
  endtask

  // Queue a write without waiting, so that requests run back to back
  task automatic reg_post(input logic [5:0] addr, input logic [31:0] data);
    csr_post(1'b1, addr, data);
    shadow_write(addr, data);
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    csr_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, addr, data, unused);
    shadow_write(addr, data);
  endtask

  task automatic reg_expect(input logic [5:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic status_expect(input logic [31:0] value, input logic [31:0] care, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if ((data & (care | UNUSED_BITS)) !== (value & care))
      fail($sformatf("%s: STATUS %h, expected %h in bits %h", what, data, value & care, care | UNUSED_BITS));
  endtask

  task automatic command(input logic [31:0] bits);
    reg_write(ADDR_CONTROL, bits);
  endtask

  task automatic reg_cycles(input int n);
    repeat (n) @(posedge reg_clk);
  endtask

  task automatic dfe_cycles(input int n);
    repeat (n) @(posedge dfe_clk);
  endtask

  // Wait until commands and status have crossed both ways: a write takes
  // effect within 5X behind a memory test start, and status follows in 2X
  task automatic settle();
    real start_ns;
    start_ns = $realtime;
    reg_cycles(40);
    while ($realtime - start_ns < 7.0 * crossing_ns()) @(posedge reg_clk);
  endtask

  // Test steps

  task automatic release_resets();
    dfe_cycles(30);
    dfe_reset_hold = 1'b0;
    #(3.3);
    core_reset_hold = 1'b0;
    #(7.9);
    reg_reset_hold = 1'b0;
    reg_cycles(30);
  endtask

  task automatic configure(input int blocks, input int delay, input logic [3:0] mask);
    reg_write(ADDR_PROBE_BLOCKS, 32'(blocks));
    reg_write(ADDR_DELAY, 32'(delay));
    reg_write(ADDR_ANT_MASK, {28'h0, mask});
    reg_expect(ADDR_PROBE_BLOCKS, shadow_value(ADDR_PROBE_BLOCKS), "configuration");
    reg_expect(ADDR_DELAY, shadow_value(ADDR_DELAY), "configuration");
    reg_expect(ADDR_ANT_MASK, shadow_value(ADDR_ANT_MASK), "configuration");
  endtask

  task automatic arm_sounder();
    command(CMD_ARM);
    settle();
    status_expect(ARMED, ARMED | RUNNING | BIST_BUSY | DFE_IN_RESET | CORE_IN_RESET | ARM_REFUSED,
                  "after arm");
  endtask

  // Pulse the trigger for one cycle and wait for chip 0
  task automatic start_run();
    int first_run;
    first_run = run_count;
    trigger_length = shadow_blocks * 128;
    trigger_delay = shadow_delay;
    trigger_expected = 1'b1;
    trigger_request = 1'b1;
    while (trigger_request) @(posedge dfe_clk);
    repeat (60) begin
      if (run_count == first_run) @(posedge dfe_clk);
    end
    if (run_count == first_run) fail("no chip 0 after the trigger");
  endtask

  // A trigger that must be ignored
  task automatic pulse_trigger();
    trigger_expected = 1'b0;
    trigger_request = 1'b1;
    while (trigger_request) @(posedge dfe_clk);
  endtask

  task automatic wait_chip(input int n);
    real start_ns;
    start_ns = $realtime;
    while (!(chip_active && chip_count > n)) begin
      #(20);
      if (!chip_active) begin
        fail($sformatf("run ended after %0d chips while waiting for chip %0d", chips_total, n));
        return;
      end
      if ($realtime - start_ns > 1.0e6) begin
        fail($sformatf("timeout waiting for chip %0d", n));
        return;
      end
    end
  endtask

  task automatic wait_run_end(input int expected_chips);
    real start_ns;
    start_ns = $realtime;
    while (chip_active) begin
      #(20);
      if ($realtime - start_ns > 1.0e6) begin
        fail("timeout waiting for the end of the run");
        return;
      end
    end
    if (expected_chips >= 0 && chips_total != expected_chips)
      fail($sformatf("run ended after %0d chips, expected %0d", chips_total, expected_chips));
  endtask

  // Wait until every expected matrix has been read
  task automatic wait_drained(input real limit_ns);
    real start_ns;
    start_ns = $realtime;
    while (model_active || pending_head != pending_tail || matrix_beat != 0) begin
      #(100);
      if ($realtime - start_ns > limit_ns) begin
        for (int k = pending_head; k < pending_tail; k++)
          fail($sformatf("matrix of period %0d never arrived", expected_period[k % SLOTS]));
        pending_head = pending_tail;
        return;
      end
    end
  endtask

  task automatic frames_expect(input string expected);
    string got;
    got = "";
    foreach (frames_received[k]) got = {got, $sformatf(" %0d", frames_received[k])};
    if (got != expected) fail($sformatf("matrices received with frames {%s}, expected {%s}", got, expected));
  endtask

  // Everything read and nothing running
  task automatic expect_quiet(input logic [31:0] sticky, input string what);
    settle();
    status_expect(sticky, ACTIVITY | STICKY, what);
  endtask

  task automatic figure(input string name, input real value);
    $display("FIGURE %s %0.1f", name, value);
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  // Meeting sweeps

  // Wait for a reg_clk falling edge that the next dfe_clk rising edge follows
  // by about half a dfe_clk cycle, so that every point of a sweep starts at
  // the same phase of the two clocks and its outcome is repeatable
  task automatic align_clocks();
    real phase;
    for (int tries = 0; tries < 1000; tries++) begin
      @(negedge reg_clk);
      phase = DFE_ORIGIN_NS + $ceil(($realtime - DFE_ORIGIN_NS) / dfe_period_ns + 1.0e-6) * dfe_period_ns - $realtime;
      if (phase > 0.45 * dfe_period_ns && phase < 0.55 * dfe_period_ns) return;
    end
    fail("bench: no reg_clk edge at the wanted phase of dfe_clk");
  endtask

  // Trigger pulse whose first high cycle starts at the given dfe_clk rising
  // edge after now
  task automatic trigger_at(input int dfe_edge);
    repeat (dfe_edge) @(posedge dfe_clk);
    @(negedge dfe_clk);
    trigger_length = shadow_blocks * 128;
    trigger_delay = shadow_delay;
    trigger_expected = 1'b1;
    trigger_request = 1'b1;
  endtask

  // End a run at once with a short DFE reset
  task automatic end_run_by_dfe_reset();
    dfe_reset_hold = 1'b1;
    dfe_cycles(2);
    model_abort("DFE reset");
    chip_stop_ns = $realtime + 8.0 * dfe_period_ns;
    dfe_cycles(8);
    dfe_reset_hold = 1'b0;
    while (chip_active) dfe_cycles(1);
    settle();
    chip_stop_ns = -1.0;
  endtask

  // Outcomes of one point: 0 the trigger was ignored, 1 a run started
  localparam int MEET_IGNORED = 0;
  localparam int MEET_RUN = 1;

  // Write arm or stop at an aligned edge, pulse the trigger a number of
  // dfe_clk cycles later, and classify what followed. A run is ended at once
  // unless it must be followed to its end.
  task automatic meeting_point(input logic [31:0] bits, input int offset, input bit follow_run, output int outcome);
    int ticket;
    int runs_before;
    logic [31:0] data;
    string what;
    what = $sformatf("%s with a trigger %0d dfe_clk cycles after the request", command_name(bits), offset);
    if (bits == CMD_STOP) arm_sounder();
    runs_before = run_count;
    align_clocks();
    csr_post(1'b1, ADDR_CONTROL, bits);
    ticket = csr_issued;
    trigger_at(offset);
    while (csr_completed < ticket || trigger_request) @(posedge dfe_clk);
    wait_ns(24.0 * slowest_period_ns());
    dfe_cycles(48);
    expect_run_start = 1'b0;
    if (run_count != runs_before) begin
      outcome = MEET_RUN;
      if (!follow_run) end_run_by_dfe_reset();
      return;
    end

    // No run: the arm must have armed the sounder, the stop disarmed it
    outcome = MEET_IGNORED;
    settle();
    reg_read(ADDR_STATUS, data);
    if (bits == CMD_ARM && (data & (ARMED | ARM_REFUSED)) != ARMED)
      fail($sformatf("%s: no run, and STATUS %h is not armed (the arm is lost)", what, data));
    if (bits == CMD_STOP && (data & ARMED) != 0)
      fail($sformatf("%s: no run, and STATUS %h is still armed (the stop is lost)", what, data));
    if ((data & (RUNNING | STICKY)) != 0) fail($sformatf("%s: STATUS %h", what, data));
    if (bits == CMD_ARM) command(CMD_STOP);
    settle();
  endtask

  // Sweep the trigger over the window in which the command arrives: first
  // coarsely, then cycle by cycle between the two coarse points that differ.
  // The outcome must change exactly once, from the one that comes first when
  // the trigger leads.
  task automatic meeting_sweep(input logic [31:0] bits, input int first_outcome);
    int window;
    int step;
    int outcomes [int];
    int outcome;
    int previous;
    int switches;
    int last_run;
    int low;
    int high;
    string line;

    window = int'(8.0 * reg_period_ns / dfe_period_ns) + 16;
    step = (window + 15) / 16;
    for (int offset = 0; offset <= window; offset += step) begin
      meeting_point(bits, offset, 1'b0, outcome);
      outcomes[offset] = outcome;
    end
    low = -1;
    high = -1;
    foreach (outcomes[offset]) begin
      if (high < 0 && outcomes[offset] != first_outcome) high = offset;
      if (high < 0) low = offset;
    end
    if (low >= 0 && high >= 0) begin
      for (int offset = low + 1; offset < high; offset++) begin
        meeting_point(bits, offset, 1'b0, outcome);
        outcomes[offset] = outcome;
      end
    end

    line = "";
    switches = 0;
    previous = first_outcome;
    last_run = -1;
    foreach (outcomes[offset]) begin
      line = {line, outcomes[offset] == MEET_RUN ? "R" : "-"};
      if (outcomes[offset] != previous) switches++;
      previous = outcomes[offset];
      if (outcomes[offset] == MEET_RUN) last_run = offset;
    end
    note($sformatf("%s against the trigger, offsets 0 to %0d (R a run): %s", command_name(bits), window, line));
    if (switches != 1)
      fail($sformatf("%s against the trigger: the outcome changed %0d times over the sweep, expected once",
                     command_name(bits), switches));

    // Follow the stop that just missed the trigger: it must end the run after one period
    if (bits == CMD_STOP && last_run >= 0) begin
      expect_no_matrix = 1'b0;
      meeting_point(bits, last_run, 1'b1, outcome);
      if (outcome != MEET_RUN) fail($sformatf("stop against the trigger at %0d: no run on the repeat", last_run));
      else begin
        wait_run_end(trigger_length);
        wait_drained(40000.0);
      end
      expect_no_matrix = 1'b1;
    end
    expect_quiet(0, $sformatf("after the sweep of %s against the trigger", command_name(bits)));
  endtask

  // Tests

  // Full load: all probes and antennas, back-to-back matrices
  task automatic test_workload();
    int length;
    logic [31:0] cycles;
    watchdog_ns = 220000.0;
    make_channel(1200, 400);
    configure(4, 36 + $urandom_range(8, 0), 4'hF);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_CHANNEL;
    source_mode = PACE_STEADY;
    ready_mode = 2;
    ready_percent = 90;
    arm_sounder();
    start_run();
    wait_chip(length / 2);
    status_expect(RUNNING, ARMED | RUNNING | STICKY, "in the run");
    wait_chip(length);
    figure("load_start_ns", $realtime);
    wait_chip(2 * length);
    figure("load_end_ns", $realtime);
    wait_chip(2 * length + length / 2);
    command(CMD_STOP);
    wait_run_end(3 * length);
    wait_drained(80000.0);
    frames_expect(" 0 1 2");
    reg_read(ADDR_BLOCK_CYCLES, cycles);
    $display("FIGURE block_cycles %0d", cycles);
    // A block must be cleared before the next one arrives, 9,375 cycles later,
    // and cannot take less than its 64 passes of 128 chips and 3 prefill cycles
    if (cycles < 64 * 131 || cycles >= 9375) fail($sformatf("BLOCK_CYCLES reads %0d", cycles));
    reg_expect(ADDR_FRAME_COUNT, 3, "after the workload");
    reg_expect(ADDR_OVERRUN_COUNT, 0, "after the workload");
    expect_quiet(0, "after the workload");
  endtask

  // Half the antennas: groups 2 and 3 stopped
  task automatic test_half();
    int length;
    watchdog_ns = 160000.0;
    make_channel(1200, 400);
    configure(4, 30 + $urandom_range(20, 0), 4'h3);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_CHANNEL;
    source_mode = PACE_STEADY;
    ready_mode = 2;
    ready_percent = 90;
    arm_sounder();
    start_run();
    wait_chip(length);
    figure("half_start_ns", $realtime);
    wait_chip(length + length / 2);
    command(CMD_STOP);
    wait_run_end(2 * length);
    figure("half_end_ns", $realtime);
    wait_drained(80000.0);
    frames_expect(" 0 1");
    reg_expect(ADDR_FRAME_COUNT, 2, "after the half load");
    expect_quiet(0, "after the half load");
  endtask

  // Idle: armed and waiting for the trigger
  task automatic test_idle();
    watchdog_ns = 200000.0;
    configure(4, 40, 4'hF);
    source_pattern = PATTERN_NOISE;
    source_noise = 2000;
    source_mode = PACE_STEADY;
    ready_mode = 1;
    arm_sounder();
    expect_no_matrix = 1'b1;
    expect_ready_high = 1'b1;
    wait_ns(1000.0);
    figure("idle_start_ns", $realtime);
    partition_clock_edges = '{default: 0};
    count_partition_clocks = 1'b1;
    wait_ns(20500.0);
    count_partition_clocks = 1'b0;
    figure("idle_end_ns", $realtime);

    // Check that every partition clock stayed gated for at least 99% of the idle window
`ifdef LCS_PARTITION_CLOCK_PROBES
    for (int p = 0; p < 4; p++) begin
      int unsigned limit = int'(20500.0 / core_period_ns / 100.0);
      if (partition_clock_edges[p] > limit)
        fail($sformatf("partition %0d clock ran %0d edges in idle, at most %0d", p, partition_clock_edges[p], limit));
      else
        $display("idle: partition %0d clock ran %0d edges", p, partition_clock_edges[p]);
    end
`endif
    status_expect(ARMED, ACTIVITY | STICKY, "in idle");
    if (run_count != 0) fail("a run started in idle");
    command(CMD_STOP);
    expect_quiet(0, "after the stop in idle");
    expect_ready_high = 1'b0;

    // Arm and stop against the trigger, with every antenna group disabled so
    // that the runs cost little simulation time
    reg_write(ADDR_ANT_MASK, 32'h0);
    meeting_sweep(CMD_ARM, MEET_IGNORED);
    meeting_sweep(CMD_STOP, MEET_RUN);
    expect_no_matrix = 1'b0;
  endtask

  // Register reset alone in mid-run
  task automatic test_reset_reg();
    int length;
    watchdog_ns = 200000.0;
    make_channel(1200, 400);
    configure(5, 45, 4'hB);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_CHANNEL;
    source_mode = PACE_STEADY;
    ready_mode = 0;
    arm_sounder();
    start_run();
    wait_chip(length + length / 2);
    status_expect(RUNNING | MATRIX_READY, ARMED | RUNNING | MATRIX_READY | STICKY, "before the register reset");

    note("register reset asserted");
    reg_reset_hold = 1'b1;
    @(posedge reg_clk);
    model_abort("register reset");
    shadow_reset();
    chip_stop_ns = $realtime + 100.0 * dfe_period_ns;
    reg_cycles(30);

    // Release with a read in the first cycle
    note("register reset released");
    reg_reset_hold = 1'b0;
    reg_expect(ADDR_PROBE_BLOCKS, 32'd4, "first read after the register reset");
    reg_expect(ADDR_ID, ID_VALUE, "after the register reset");
    reg_expect(ADDR_CONTROL, 0, "after the register reset");
    reg_expect(ADDR_DELAY, 32'd1, "after the register reset");
    reg_expect(ADDR_ANT_MASK, 32'hF, "after the register reset");
    reg_expect(ADDR_OVERRUN_COUNT, 0, "after the register reset");
    reg_expect(ADDR_BIST_RESULT, 0, "after the register reset");
    wait_run_end(-1);
    if (chips_total <= length || chips_total >= 2 * length)
      fail($sformatf("run ended after %0d chips, expected inside period 1", chips_total));
    settle();
    status_expect(MATRIX_READY, ARMED | RUNNING | MATRIX_READY | BIST_BUSY | DFE_IN_RESET
                  | CORE_IN_RESET | STICKY, "after the register reset");

    // The stored matrix can still be read
    ready_mode = 1;
    wait_drained(40000.0);
    frames_expect(" 0");

    // A new run takes the reset values
    arm_sounder();
    start_run();
    if (run_length != 512 || run_delay != 1) fail("bench: run after the register reset is not at the reset values");
    wait_chip(256);
    command(CMD_STOP);
    wait_run_end(512);
    wait_drained(60000.0);
    frames_expect(" 0 0");
    reg_expect(ADDR_FRAME_COUNT, 1, "after the run that followed the register reset");
    expect_quiet(0, "after the register reset test");
  endtask

  // Reset the DFE logic for 8 cycles while queued reads keep the register
  // port busy, so that no reload of the configuration crosses before the DFE
  // logic is up again. A command left in the crossing would then be taken anew.
  task automatic dfe_reset_while_reading(input string what);
    int first;
    note("short DFE reset with the register port busy");
    first = csr_completed;
    repeat (16) csr_post(1'b0, ADDR_STATUS, 32'h0);
    while (csr_completed < first + 2) @(posedge reg_clk);
    dfe_reset_hold = 1'b1;
    dfe_cycles(8);
    dfe_reset_hold = 1'b0;
    while (csr_completed < csr_issued) @(posedge reg_clk);
    settle();
    status_expect(0, ARMED | RUNNING | DFE_IN_RESET | CORE_IN_RESET | ARM_REFUSED, what);
  endtask

  // DFE reset alone in mid-run
  task automatic test_reset_dfe();
    int length;
    int beats;
    watchdog_ns = 220000.0;
    make_channel(1200, 400);
    configure(5, 200, 4'h6);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_CHANNEL;
    source_mode = PACE_STEADY;
    ready_mode = 2;
    ready_percent = 95;

    // A short DFE reset disarms the sounder. The write between the two rounds
    // changes the parity of the commands sent, so a stale command shows in one.
    arm_sounder();
    dfe_reset_while_reading("after a short DFE reset while armed");
    reg_write(ADDR_ANT_MASK, 32'h6);
    arm_sounder();
    dfe_reset_while_reading("after a second short DFE reset while armed");

    arm_sounder();
    start_run();
    wait_chip(length + length / 2);

    note("DFE reset asserted");
    dfe_reset_hold = 1'b1;
    @(posedge dfe_clk);
    model_abort("DFE reset");
    settle();
    status_expect(DFE_IN_RESET, DFE_IN_RESET | CORE_IN_RESET, "during the DFE reset");

    // Arm is refused, a delay written now is passed on later
    command(CMD_ARM);
    reg_write(ADDR_DELAY, 32'd77);
    reg_expect(ADDR_DELAY, 32'd77, "written during the DFE reset");
    reg_expect(ADDR_PROBE_BLOCKS, 32'd5, "during the DFE reset");
    settle();
    status_expect(DFE_IN_RESET | ARM_REFUSED, ARMED | DFE_IN_RESET | ARM_REFUSED,
                  "arm during the DFE reset");
    wait_ns(500.0);

    // Release with a trigger and a beat in the first cycle
    beats = beats_accepted;
    note("DFE reset released");
    dfe_reset_hold = 1'b0;
    trigger_expected = 1'b0;
    trigger_request = 1'b1;
    reg_expect(ADDR_DELAY, 32'd77, "first read after the DFE reset");
    dfe_cycles(30);
    if (beats_accepted == beats) fail("no beat accepted after the DFE reset");
    settle();
    status_expect(ARM_REFUSED, ARMED | RUNNING | BIST_BUSY | DFE_IN_RESET | CORE_IN_RESET
                  | STICKY, "after the DFE reset");
    if (chips_total <= length || chips_total >= 2 * length)
      fail($sformatf("run ended after %0d chips, expected inside period 1", chips_total));
    wait_drained(40000.0);
    frames_expect(" 0");
    command(CMD_CLEAR);

    // A new run reloads the configuration
    arm_sounder();
    start_run();
    wait_chip(length / 2);
    command(CMD_STOP);
    wait_run_end(length);
    wait_drained(60000.0);
    frames_expect(" 0 0");
    reg_expect(ADDR_FRAME_COUNT, 1, "after the run that followed the DFE reset");
    expect_quiet(0, "after the DFE reset test");

    // Commands that meet the reset
    ready_mode = 1;
    commands_around_dfe_reset();
    expect_quiet(0, "after the commands around the DFE reset");
  endtask

  function automatic string reset_edge_name(input bit at_release);
    if (at_release) return "release";
    return "assertion";
  endfunction

  function automatic string command_name(input logic [31:0] bits);
    case (bits)
      CMD_ARM: return "arm";
      CMD_STOP: return "stop";
      CMD_BIST: return "bist_start";
      CMD_CLEAR: return "clear";
      default: return $sformatf("CONTROL %h", bits);
    endcase
  endfunction

  // Read STATUS back to back for a number of reg_clk cycles and collect every bit seen
  task automatic status_watch(input int cycles, inout logic [31:0] seen);
    logic [31:0] data;
    int last_cycle;
    last_cycle = reg_cycle + cycles;
    while (reg_cycle < last_cycle) begin
      reg_read(ADDR_STATUS, data);
      seen = seen | data;
    end
  endtask

  // Write CONTROL at a reg_clk offset from the assertion or the release of
  // dfe_rst_n, and check that the command was carried out or refused. The
  // request rises at the reg_clk edge after the falling edge at which the
  // command is posted; the reset pin follows its own falling edge at the
  // next dfe_clk edge.
  task automatic command_near_dfe_reset(input logic [31:0] bits, input bit at_release, input int offset,
                                        output string outcome);
    int command_edge;
    int reset_edge;
    int ticket;
    logic [31:0] seen;
    logic [31:0] final_status;
    logic [31:0] data;
    real start_ns;
    string what;
    bit carried;
    bit refused;

    what = $sformatf("%s at %0d reg_clk cycles from the DFE reset %s", command_name(bits), offset,
                     reset_edge_name(at_release));
    if (bits == CMD_STOP) arm_sounder();
    if (at_release) begin
      dfe_reset_hold = 1'b1;
      reg_cycles(12);
      dfe_cycles(8);
    end
    if (csr_active || csr_queue_addr.size() != 0) fail("bench: register port busy before a command sweep point");

    // Post the command and move the reset at their edges
    reset_edge = 6;
    command_edge = reset_edge + offset;
    ticket = 0;
    for (int edge_index = 0; edge_index <= 12; edge_index++) begin
      @(negedge reg_clk);
      if (edge_index == command_edge) begin
        csr_post(1'b1, ADDR_CONTROL, bits);
        ticket = csr_issued;
      end
      if (edge_index == reset_edge) dfe_reset_hold = !at_release;
    end
    while (csr_completed < ticket) @(posedge reg_clk);

    // Watch the status through the reset and after it
    seen = '0;
    status_watch(at_release ? 24 : 16, seen);
    if (!at_release) begin
      dfe_cycles(4);
      dfe_reset_hold = 1'b0;
      status_watch(24, seen);
    end
    settle();
    reg_read(ADDR_STATUS, final_status);
    seen = seen | final_status;

    // A memory test that started runs to its end
    start_ns = $realtime;
    data = final_status;
    while ((data & BIST_BUSY) != 0 && $realtime - start_ns < 40000.0) begin
      wait_ns(500.0);
      reg_read(ADDR_STATUS, data);
      seen = seen | data;
    end
    if ((data & BIST_BUSY) != 0) fail($sformatf("%s: memory test still running", what));
    final_status = data;

    case (bits)
      CMD_ARM: begin
        carried = (seen & ARMED) != 0;
        refused = (final_status & ARM_REFUSED) != 0;
      end
      CMD_BIST: begin
        carried = (seen & BIST_BUSY) != 0 || (final_status & BIST_DONE) != 0;
        refused = (final_status & BIST_REFUSED) != 0;
      end
      default: begin
        carried = (final_status & ARMED) == 0;
        refused = 1'b0;
      end
    endcase
    if (carried && refused) outcome = "carried out and refused";
    else if (carried) outcome = "carried out";
    else if (refused) outcome = "refused";
    else outcome = "lost";
    if (carried == refused)
      fail($sformatf("%s: %s (STATUS %h, bits seen %h)", what, outcome, final_status, seen));
    if ((final_status & (RUNNING | DFE_IN_RESET | CORE_IN_RESET)) != 0)
      fail($sformatf("%s: STATUS %h after the reset", what, final_status));

    // Return to a quiet, disarmed state; a stale command would show here
    command(CMD_STOP | CMD_CLEAR);
    settle();
    status_expect(0, ARMED | RUNNING | BIST_BUSY | STICKY | DFE_IN_RESET | CORE_IN_RESET,
                  $sformatf("after %s", what));
    if (bits == CMD_STOP) begin
      arm_sounder();
      command(CMD_STOP);
      settle();
    end
  endtask

  // Commands at every reg_clk cycle around both edges of a DFE reset
  task automatic commands_around_dfe_reset();
    string outcome;
    string line;
    int offsets [$];
    for (int release_edge = 0; release_edge < 2; release_edge++) begin
      line = "";
      for (int offset = -5; offset <= 5; offset++) begin
        command_near_dfe_reset(CMD_ARM, release_edge == 1, offset, outcome);
        line = {line, $sformatf(" %0d:%s", offset, outcome)};
      end
      note($sformatf("arm around the DFE reset %s:%s", reset_edge_name(release_edge == 1), line));

      line = "";
      offsets = '{-2, 0, 2};
      foreach (offsets[k]) begin
        command_near_dfe_reset(CMD_STOP, release_edge == 1, offsets[k], outcome);
        line = {line, $sformatf(" %0d:%s", offsets[k], outcome)};
      end
      note($sformatf("stop around the DFE reset %s:%s", reset_edge_name(release_edge == 1), line));

      line = "";
      offsets = release_edge ? '{-2, 0, 2} : '{-4, -2, 0, 2};
      foreach (offsets[k]) begin
        command_near_dfe_reset(CMD_BIST, release_edge == 1, offsets[k], outcome);
        line = {line, $sformatf(" %0d:%s", offsets[k], outcome)};
      end
      note($sformatf("bist_start around the DFE reset %s:%s", reset_edge_name(release_edge == 1), line));
    end
  endtask

  // Reset the core logic alone and check the ports around it
  task automatic core_reset_pulse(input int fewest_chips, input int most_chips);
    int beats;
    note("core reset asserted");
    core_reset_hold = 1'b1;
    @(posedge core_clk);
    model_abort("core reset");
    flush_matrices();
    chip_stop_ns = $realtime + 100.0 * dfe_period_ns;
    ready_mode = 1;
    settle();
    status_expect(CORE_IN_RESET, DFE_IN_RESET | CORE_IN_RESET, "during the core reset");
    reg_expect(ADDR_PROBE_BLOCKS, 32'd5, "during the core reset");
    wait_ns(500.0);

    // Release with mat_ready high and a beat waiting
    beats = beats_accepted;
    note("core reset released");
    core_reset_hold = 1'b0;
    reg_expect(ADDR_DELAY, 32'd99, "first read after the core reset");
    dfe_cycles(30);
    if (beats_accepted == beats) fail("no beat accepted after the core reset");
    settle();
    status_expect(0, ACTIVITY | STICKY, "after the core reset");
    reg_expect(ADDR_FRAME_COUNT, 0, "after the core reset");
    reg_expect(ADDR_BLOCK_CYCLES, 0, "after the core reset");
    if (chips_total < fewest_chips || chips_total > most_chips)
      fail($sformatf("run ended after %0d chips, expected %0d to %0d", chips_total, fewest_chips, most_chips));
  endtask

  // Core reset alone in mid-run: first with a matrix stored and unread,
  // then while a matrix is being stored
  task automatic test_reset_core();
    int length;
    real store_delay_ns;
    real start_ns;
    watchdog_ns = 300000.0;
    make_channel(1200, 400);
    for (int k = 0; k < 4; k++) scale_groups(k, 200, 25, 100, 50);
    configure(5, 99, 4'hD);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_CHANNEL;
    source_mode = PACE_STEADY;
    ready_mode = 0;
    arm_sounder();
    start_run();

    // Measure the time from the end of a period to its stored matrix
    wait_chip(length);
    start_ns = $realtime;
    while (period_done < 0 || mat_valid !== 1'b1) begin
      #(10);
      if ($realtime - start_ns > 40000.0) break;
    end
    store_delay_ns = $realtime - period_end_ns;
    note($sformatf("matrix stored %0.1f us after its period ended", store_delay_ns / 1000.0));
    wait_chip(length + length / 2);
    status_expect(RUNNING | MATRIX_READY, ARMED | RUNNING | MATRIX_READY | STICKY, "before the core reset");
    if (mat_valid !== 1'b1 || matrix_beat != 0) fail("no header waiting on the matrix port before the core reset");
    core_reset_pulse(length + 1, 2 * length - 1);
    wait_ns(5000.0);
    frames_expect("");

    // Second run: reset while the matrix of period 1 is being stored
    arm_sounder();
    start_run();
    start_ns = $realtime;
    while (period_done < 1 && $realtime - start_ns < 200000.0) #(20);
    wait_ns(period_end_ns + store_delay_ns - 600.0 - $realtime);
    if (frames_received.size() != 1 || matrix_beat != 0) note("the matrix of period 1 was already stored at the reset");
    core_reset_pulse(2 * length + 1, 3 * length - 1);
    frames_expect(" 0");

    // A third run with other gains and group 3 dropped, so that a header
    // left from before the resets shows in the group exponents
    for (int k = 0; k < 4; k++) scale_groups(k, 50, 100, 25, 200);
    reg_write(ADDR_ANT_MASK, 32'h7);
    arm_sounder();
    start_run();
    wait_chip(length / 2);
    command(CMD_STOP);
    wait_run_end(length);
    wait_drained(60000.0);
    frames_expect(" 0 0");
    reg_expect(ADDR_FRAME_COUNT, 1, "after the run that followed the core reset");
    expect_quiet(0, "after the core reset test");
  endtask

  // Stalled, then slow readout
  task automatic test_overrun();
    int length;
    watchdog_ns = 220000.0;
    make_channel(1200, 400);
    scale_groups(0, 100, 200, 50, 25);
    scale_groups(1, 200, 50, 25, 100);
    scale_groups(2, 50, 25, 100, 200);
    configure(4, 20 + $urandom_range(40, 0), 4'hF);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_CHANNEL;
    source_mode = PACE_STEADY;
    ready_mode = 0;
    arm_sounder();
    start_run();
    wait_chip(2 * length);
    status_expect(RUNNING | MATRIX_READY, RUNNING | MATRIX_READY | STICKY, "with the readout stalled");
    if (mat_valid !== 1'b1 || matrix_beat != 0) fail("no header of period 0 waiting at the end of period 1");
    wait_chip(2 * length + length / 4);
    command(CMD_STOP);
    wait_chip(2 * length + length / 2);

    // Period 1 is discarded while the header of period 0 still waits, and
    // differs from it in every group exponent
    reg_expect(ADDR_OVERRUN_COUNT, 1, "with the header of period 0 held");
    if (mat_valid !== 1'b1 || matrix_beat != 0) fail("header of period 0 not held until the readout starts");
    if (model_group_values.size() < 8) fail("bench: periods 0 and 1 are not complete");
    else
      for (int p = 0; p < groups; p++)
        if (model_group_values[p] == model_group_values[4 + p])
          fail($sformatf("bench: group %0d has exponent %0d in periods 0 and 1", p, model_group_values[p]));
    ready_mode = 1;
    while (frames_received.size() == 0 && chip_active) #(100);
    ready_mode = 2;
    ready_percent = 25;
    wait_run_end(3 * length);
    wait_drained(100000.0);
    frames_expect(" 0 2");
    if (frames_skipped.size() != 1 || frames_skipped[0] != 1) fail("period 1 was not reported as discarded");
    reg_expect(ADDR_OVERRUN_COUNT, 1, "after one discarded matrix");
    reg_expect(ADDR_FRAME_COUNT, 2, "after one discarded matrix");
    command(CMD_CLEAR);
    settle();
    reg_expect(ADDR_OVERRUN_COUNT, 0, "after clear");
    expect_quiet(0, "after the overrun test");
  endtask

  // Shortest and longest delay, sets with gaps and bursts
  task automatic test_delay_edges();
    int length;
    logic [31:0] cycles;
    watchdog_ns = 160000.0;
    make_channel(1200, 400);
    source_pattern = PATTERN_CHANNEL;
    source_mode = PACE_JITTER;
    ready_mode = 2;
    ready_percent = 80;

    configure(4, 1, 4'hF);
    length = shadow_blocks * 128;
    arm_sounder();
    start_run();
    wait_chip(100);
    command(CMD_STOP);
    wait_run_end(length);
    wait_drained(60000.0);
    frames_expect(" 0");
    reg_expect(ADDR_FRAME_COUNT, 1, "after the run at delay 1");
    reg_read(ADDR_BLOCK_CYCLES, cycles);
    if (cycles == 0) fail("BLOCK_CYCLES reads 0 after a run");

    // Start the free-running sets on the chip enable, so that set 0 begins
    // in the cycle of chip 0
    configure(4, 256, 4'hF);
    source_phase = chip_phase;
    arm_sounder();
    start_run();
    wait_chip(60);
    reg_expect(ADDR_FRAME_COUNT, 0, "after the trigger");
    reg_expect(ADDR_BLOCK_CYCLES, 0, "after the trigger");
    wait_chip(100);
    command(CMD_STOP);
    wait_run_end(length);
    wait_drained(60000.0);
    frames_expect(" 0 0");
    reg_expect(ADDR_FRAME_COUNT, 1, "after the run at delay 256");
    expect_quiet(0, "after the run at delay 256");

    // A stalled stream: the ninth waiting chip word ends the run
    source_mode = PACE_OFF;
    arm_sounder();
    start_run();
    wait_run_end(-1);
    model_abort("stream stalled");
    if (chips_total < 8 || chips_total > 11)
      fail($sformatf("run ended after %0d chips with no sets, expected after 9", chips_total));
    settle();
    status_expect(FIFO_ERROR, ARMED | RUNNING | BIST_BUSY | STICKY, "after the stream stalled");
    command(CMD_CLEAR);
    source_mode = PACE_JITTER;
    wait_ns(2000.0);
    frames_expect(" 0 0");
    expect_quiet(0, "after the delay test");
  endtask

  // Misplaced rx_tlast
  task automatic test_tlast();
    int length;
    watchdog_ns = 200000.0;
    make_channel(1200, 400);
    configure(4, 33, 4'hF);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_CHANNEL;
    source_mode = PACE_STEADY;
    ready_mode = 1;

    // Early rx_tlast in period 1
    inject_index = length + 100;
    inject_kind = 1;
    arm_sounder();
    start_run();
    wait_run_end(-1);
    if (chips_total < length + 100 || chips_total > length + 103)
      fail($sformatf("run ended after %0d chips, expected at once after set %0d", chips_total, length + 100));
    settle();
    status_expect(TLAST_ERROR, ARMED | RUNNING | BIST_BUSY | DFE_IN_RESET | CORE_IN_RESET
                  | STICKY, "after an early rx_tlast");
    wait_drained(40000.0);
    frames_expect(" 0");
    command(CMD_CLEAR);
    status_expect(0, STICKY, "after clear");

    // Missing rx_tlast while a stop waits for the end of the period
    inject_index = 150;
    inject_kind = 2;
    arm_sounder();
    start_run();
    wait_chip(50);
    command(CMD_STOP);
    wait_run_end(-1);
    if (chips_total < 150 || chips_total > 153)
      fail($sformatf("run ended after %0d chips, expected at once after set 150", chips_total));
    // Block 0 keeps the core busy, its passes running until about set 240
    settle();
    status_expect(TLAST_ERROR | CORE_BUSY, ARMED | RUNNING | CORE_BUSY | BIST_BUSY | DFE_IN_RESET
                  | CORE_IN_RESET | STICKY, "after a missing rx_tlast");
    command(CMD_CLEAR);

    // A clean run afterwards
    inject_index = -1;
    arm_sounder();
    start_run();
    wait_chip(100);
    command(CMD_STOP);
    wait_run_end(length);
    wait_drained(60000.0);
    frames_expect(" 0 0");
    reg_expect(ADDR_FRAME_COUNT, 1, "after the clean run");
    expect_quiet(0, "after the tlast test");
  endtask

  // Reset the DFE logic for the shortest time allowed, just after a reg_clk
  // edge, while the sounder is armed. The reset must disarm it even when the
  // DFE logic could be up again before a slow reg_clk has sampled it down.
  task automatic short_dfe_reset_armed(input string what);
    int runs_before;
    arm_sounder();
    runs_before = run_count;
    @(posedge reg_clk);
    @(negedge dfe_clk);
    note("shortest DFE reset while armed");
    dfe_reset_hold = 1'b1;
    dfe_cycles(4);
    @(negedge dfe_clk);
    dfe_reset_hold = 1'b0;
    settle();
    status_expect(0, ARMED | RUNNING | DFE_IN_RESET | CORE_IN_RESET | ARM_REFUSED, what);

    // A trigger must find the sounder disarmed
    pulse_trigger();
    dfe_cycles(60);
    if (run_count != runs_before) fail($sformatf("%s: a trigger started a run", what));
    command(CMD_STOP | CMD_CLEAR);
    settle();
  endtask

  // Antenna mask changed in mid-period
  task automatic test_mask();
    int length;
    watchdog_ns = 200000.0;
    make_channel(1200, 400);
    for (int k = 0; k < 4; k++) scale_groups(k, 50, 100, 200, 400);
    configure(4, 52, 4'hE);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_CHANNEL;
    source_mode = PACE_STEADY;
    ready_mode = 2;
    ready_percent = 90;
    arm_sounder();
    start_run();
    wait_chip(length / 2);
    reg_write(ADDR_ANT_MASK, 32'h7);

    // Trigger, arm and configuration writes during the run: the registers
    // change at once, the run keeps its own values
    pulse_trigger();
    command(CMD_ARM);
    reg_write(ADDR_PROBE_BLOCKS, 32'd6);
    reg_write(ADDR_DELAY, 32'd200);
    reg_expect(ADDR_PROBE_BLOCKS, 32'd6, "written during the run");
    reg_expect(ADDR_DELAY, 32'd200, "written during the run");
    settle();
    status_expect(RUNNING | ARM_REFUSED, ARMED | RUNNING | STICKY, "arm during the run");
    command(CMD_CLEAR);
    wait_chip(length + length / 2);
    reg_write(ADDR_ANT_MASK, 32'hD);
    wait_chip(2 * length + length / 2);
    command(CMD_STOP);
    wait_run_end(3 * length);
    wait_drained(80000.0);
    frames_expect(" 0 1 2");
    expect_quiet(0, "after the mask test");

    // Shortest DFE resets at this run's slow reg_clk, the last after a
    // configuration write, so that a command left in the crossing meets
    // either parity of its toggle
    expect_no_matrix = 1'b1;
    short_dfe_reset_armed("after the shortest DFE reset while armed");
    short_dfe_reset_armed("after a second shortest DFE reset while armed");
    reg_write(ADDR_ANT_MASK, 32'hD);
    short_dfe_reset_armed("after a third shortest DFE reset while armed");
    expect_no_matrix = 1'b0;
    expect_quiet(0, "after the shortest DFE resets");
  endtask

  // Full-scale samples, saturation and the exponent range
  task automatic test_fullscale();
    int length;
    string got;
    watchdog_ns = 340000.0;
    configure(4, 1 + $urandom_range(63, 0), 4'hF);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_FULLSCALE;
    source_mode = PACE_STEADY;
    ready_mode = 1;
    arm_sounder();
    start_run();
    wait_chip(4 * length + length / 2);
    command(CMD_STOP);
    wait_run_end(5 * length);
    wait_drained(80000.0);
    frames_expect(" 0 1 2 3 4");
    got = "";
    foreach (model_exponents[k]) got = {got, $sformatf(" %0d", model_exponents[k])};
    if (got != " 0 1 5 6 4") fail($sformatf("bench: the patterns gave exponents {%s}, meant {0 1 5 6 4}", got));
    expect_quiet(0, "after the full-scale test");

    // One period of 9 blocks with its own exponent in each group
    configure(9, 2 + $urandom_range(6, 0), 4'hF);
    length = shadow_blocks * 128;
    source_pattern = PATTERN_GROUPS;
    arm_sounder();
    start_run();
    wait_chip(length / 2);
    command(CMD_STOP);
    wait_run_end(length);
    wait_drained(80000.0);
    frames_expect(" 0 1 2 3 4 0");
    if (model_groups.size() != 1 || model_groups[0] != "8 7 4 1")
      fail($sformatf("bench: the long period gave group exponents {%s}, meant {8 7 4 1}",
                     model_groups.size() > 0 ? model_groups[0] : ""));
    expect_quiet(0, "after the long period");
  endtask

  // Run the memory test and wait for its end
  task automatic run_bist(input logic expect_fail, input logic [31:0] expect_result);
    logic [31:0] data;
    real bist_start_ns;
    real shortest_ns;
    expect_no_matrix = 1'b1;
    command(CMD_BIST);
    bist_start_ns = $realtime;
    settle();
    status_expect(BIST_BUSY, ACTIVITY, "memory test started");

    // Arm, a second start and a trigger are refused meanwhile
    command(CMD_ARM);
    command(CMD_BIST);
    pulse_trigger();
    settle();
    status_expect(BIST_BUSY | ARM_REFUSED | BIST_REFUSED,
                  ARMED | BIST_BUSY | ARM_REFUSED | BIST_REFUSED, "requests during the memory test");
    command(CMD_CLEAR);

    // Poll until the test ends. March C- makes ten accesses to every word, and
    // every memory is 256 words deep, so the delay line on dfe_clk and the
    // others on core_clk cannot finish in fewer than 2,560 cycles of their clock.
    data = 32'h0;
    while ((data & BIST_DONE) == 0) begin
      reg_read(ADDR_STATUS, data);
      if ($realtime - bist_start_ns > 2.0e6) begin
        fail("memory test did not finish");
        break;
      end
    end
    shortest_ns = 2560.0 * ((dfe_period_ns > core_period_ns) ? dfe_period_ns : core_period_ns);
    note($sformatf("memory test done %0.1f ns after its start", $realtime - bist_start_ns));
    if ($realtime - bist_start_ns < shortest_ns)
      fail($sformatf("memory test done %0.1f ns after bist_start, at least %0.1f ns expected",
                     $realtime - bist_start_ns, shortest_ns));
    settle();
    status_expect(BIST_DONE | (expect_fail ? BIST_FAIL : 0),
                  ACTIVITY | STICKY | BIST_DONE | BIST_FAIL, "after the memory test");
    reg_expect(ADDR_BIST_RESULT, expect_result, "memory test result");
    if (run_count != 0) fail("a run started during the memory test");
    expect_no_matrix = 1'b0;
  endtask

  // Register map, commands and the memory test
  task automatic test_regs_bist();
    int length;
    int values [$];
    watchdog_ns = 200000.0;
    source_pattern = PATTERN_NOISE;
    source_noise = 500;
    source_mode = PACE_STEADY;
    ready_mode = 1;

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "reset value");
    reg_expect(ADDR_CONTROL, 0, "reset value");
    reg_expect(ADDR_STATUS, 0, "reset value");
    reg_expect(ADDR_PROBE_BLOCKS, 4, "reset value");
    reg_expect(ADDR_DELAY, 1, "reset value");
    reg_expect(ADDR_ANT_MASK, 32'hF, "reset value");
    reg_expect(ADDR_OVERRUN_COUNT, 0, "reset value");
    reg_expect(ADDR_FRAME_COUNT, 0, "reset value");
    reg_expect(ADDR_BLOCK_CYCLES, 0, "reset value");
    reg_expect(ADDR_BIST_RESULT, 0, "reset value");

    // Write and read back, with clamping; each read follows its write
    // in the cycle after the acknowledge
    values = '{0, 1, 3, 4, 5, 1000, 2047, 2048, 2049, 4095};
    foreach (values[k]) begin
      reg_post(ADDR_PROBE_BLOCKS, 32'(values[k]));
      reg_expect(ADDR_PROBE_BLOCKS, shadow_value(ADDR_PROBE_BLOCKS), $sformatf("PROBE_BLOCKS written %0d", values[k]));
    end
    values = '{0, 1, 2, 100, 255, 256, 257, 511};
    foreach (values[k]) begin
      reg_post(ADDR_DELAY, 32'(values[k]));
      reg_expect(ADDR_DELAY, shadow_value(ADDR_DELAY), $sformatf("DELAY written %0d", values[k]));
    end
    reg_write(ADDR_ANT_MASK, 32'hFFFF_FFF5);
    reg_expect(ADDR_ANT_MASK, 32'h5, "ANT_MASK written FFFFFFF5");
    repeat (12) begin
      case ($urandom_range(2, 0))
        0: begin
          reg_write(ADDR_PROBE_BLOCKS, $urandom_range(4095, 0));
          reg_expect(ADDR_PROBE_BLOCKS, shadow_value(ADDR_PROBE_BLOCKS), "PROBE_BLOCKS");
        end
        1: begin
          reg_write(ADDR_DELAY, $urandom_range(511, 0));
          reg_expect(ADDR_DELAY, shadow_value(ADDR_DELAY), "DELAY");
        end
        default: begin
          reg_write(ADDR_ANT_MASK, {4'($urandom_range(15, 0)), 28'($urandom())});
          reg_expect(ADDR_ANT_MASK, shadow_value(ADDR_ANT_MASK), "ANT_MASK");
        end
      endcase
    end
    reg_write(ADDR_PROBE_BLOCKS, 77);
    reg_write(ADDR_DELAY, 201);
    reg_write(ADDR_ANT_MASK, 32'h9);

    // Unlisted addresses read zero and change nothing
    for (int a = 10; a < 64; a++) begin
      reg_write(6'(a), 32'hFFFF_FFFF);
      reg_expect(6'(a), 0, "unlisted address");
    end
    values = '{0, 2, 6, 7, 8, 9};
    foreach (values[k]) reg_write(6'(values[k]), 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "after writes elsewhere");
    reg_expect(ADDR_CONTROL, 0, "after writes elsewhere");
    reg_expect(ADDR_PROBE_BLOCKS, 77, "after writes elsewhere");
    reg_expect(ADDR_DELAY, 201, "after writes elsewhere");
    reg_expect(ADDR_ANT_MASK, 32'h9, "after writes elsewhere");
    reg_expect(ADDR_OVERRUN_COUNT, 0, "after writes elsewhere");
    reg_expect(ADDR_FRAME_COUNT, 0, "after writes elsewhere");
    reg_expect(ADDR_BLOCK_CYCLES, 0, "after writes elsewhere");
    reg_expect(ADDR_BIST_RESULT, 0, "after writes elsewhere");
    settle();
    status_expect(0, 32'hFFFF_FFFF, "after writes elsewhere");

    // Commands and their refusals
    command(CMD_STOP);
    settle();
    status_expect(0, ACTIVITY | STICKY, "stop while stopped");
    arm_sounder();
    command(CMD_ARM);
    settle();
    status_expect(ARMED | ARM_REFUSED, ACTIVITY | STICKY, "second arm");
    command(CMD_CLEAR);
    settle();
    status_expect(ARMED, ACTIVITY | STICKY, "clear");
    command(CMD_BIST);
    settle();
    status_expect(ARMED | BIST_REFUSED, ACTIVITY | STICKY, "memory test while armed");
    command(CMD_CLEAR | CMD_ARM);
    settle();
    status_expect(ARMED | ARM_REFUSED, ACTIVITY | STICKY, "clear and arm while armed");
    command(CMD_CLEAR);
    command(CMD_STOP | CMD_ARM);
    settle();
    status_expect(ARMED, ACTIVITY | STICKY, "stop and arm while armed");
    command(CMD_STOP);
    settle();
    status_expect(0, ACTIVITY | STICKY, "stop while armed");
    command(CMD_ARM | CMD_BIST);
    settle();
    status_expect(ARMED | BIST_REFUSED, ACTIVITY | STICKY, "arm and memory test together");
    command(CMD_STOP | CMD_CLEAR);
    settle();
    status_expect(0, ACTIVITY | STICKY, "stop and clear");
    reg_expect(ADDR_CONTROL, 0, "after commands");

    // Memory test with the sounder stopped
    run_bist(1'b0, 32'h0);

    // Refused while armed, running and with a matrix stored
    command(CMD_CLEAR);
    configure(4, 7, 4'hF);
    length = shadow_blocks * 128;
    ready_mode = 0;
    arm_sounder();
    command(CMD_BIST);
    start_run();
    wait_chip(60);
    command(CMD_BIST);
    command(CMD_STOP);
    settle();
    status_expect(RUNNING | BIST_REFUSED, ARMED | RUNNING | BIST_BUSY | BIST_REFUSED,
                  "memory test while running");
    command(CMD_CLEAR);
    wait_run_end(length);
    while (!(mat_valid === 1'b1)) wait_ns(200.0);
    settle();
    command(CMD_BIST);
    settle();
    status_expect(MATRIX_READY | BIST_REFUSED, ARMED | RUNNING | MATRIX_READY | BIST_BUSY | STICKY,
                  "memory test with a matrix stored");
    ready_mode = 1;
    wait_drained(30000.0);
    frames_expect(" 0");
    expect_quiet(BIST_REFUSED, "after the run");
    command(CMD_CLEAR);
    expect_quiet(0, "after clear");
  endtask

  // The memory test on a faulty macro model
  task automatic test_bist_fault();
    logic [31:0] result;
    watchdog_ns = 900000.0;
    if (!$value$plusargs("bist_result=%h", result)) result = 32'h0;
    source_pattern = PATTERN_NOISE;
    source_noise = 500;
    source_mode = PACE_STEADY;
    ready_mode = 1;
    run_bist(1'b1, result);
  endtask

  // Main

  bit bench_ready = 1'b0;

  initial begin : main
    int seed;
    antennas = 16;
    probes = 16;
    lags = 32;
    groups = 4;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    for (int k = 0; k < test_name.len(); k++) seed = seed * 31 + int'(test_name.getc(k));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_periods();
    $display("test %s, seed %0d, clock periods: core %0.4f ns, dfe %0.4f ns, reg %0.4f ns", test_name, seed,
             core_period_ns, dfe_period_ns, reg_period_ns);

    build_gold();
    shadow_reset();
    source_phase = 7;
    inject_index = -1;
    set_label = -1;
    ready_percent = 100;
    late_store_ns = 9375.0 * core_period_ns + 2000.0;
    for (int k = 0; k < 4; k++) scale_groups(k, 100, 100, 100, 100);

    release_resets();
    bench_ready = 1'b1;
    case (test_name)
      "workload", "half", "idle", "reset_reg", "reset_dfe", "reset_core", "overrun", "delay_edges",
      "tlast", "mask", "fullscale", "regs_bist", "bist_fault": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

  // Each test runs in a process of its own
  initial begin
    @(posedge bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "half") begin
      test_half();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "idle") begin
      test_idle();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "reset_dfe") begin
      test_reset_dfe();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "overrun") begin
      test_overrun();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "delay_edges") begin
      test_delay_edges();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "tlast") begin
      test_tlast();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "mask") begin
      test_mask();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "fullscale") begin
      test_fullscale();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "regs_bist") begin
      test_regs_bist();
      finish_bench();
    end
  end

  initial begin
    @(posedge bench_ready);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      finish_bench();
    end
  end

endmodule
