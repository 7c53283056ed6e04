// Top unit tests

`timescale 1ps / 1ps

module lcs_top_tb;

  localparam int CORE_HALF = 444;
  localparam int DFE_HALF  = 1017;
  localparam int REG_HALF  = 2500;
  localparam int MAX_CHIPS = 16384;

  logic         core_clk = 1'b0;
  logic         dfe_clk  = 1'b0;
  logic         reg_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         dfe_rst_n  = 1'b0;
  logic         reg_rst_n  = 1'b0;

  logic [127:0] rx_tdata = '0;
  logic         rx_tvalid = 1'b0;
  logic         rx_tlast = 1'b0;
  logic         rx_tready;
  logic [31:0]  probe_chip;
  logic         probe_valid;
  logic         probe_start;
  logic         slot_trigger = 1'b0;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [5:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [63:0]  mat_data;
  logic         mat_valid;
  logic         mat_last;
  logic         mat_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [29:0]  scan_in = '0;
  logic [29:0]  scan_out;

  lcs_top dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(DFE_HALF)  dfe_clk  = ~dfe_clk;
  always #(REG_HALF)  reg_clk  = ~reg_clk;

  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    $display("%0t ps: ERROR %s", $time, message);
  endtask

  // No output may be unknown once the resets have acted
  always @(posedge core_clk) begin
    if ($time > 200000 && $isunknown({rx_tready, probe_valid, probe_start, probe_chip, csr_ack, csr_rdata,
                                      mat_valid, mat_last, mat_data, scan_out})) begin
      fail("output unknown after reset");
    end
  end

  // Gold code model

  logic [31:0] period_iq [MAX_CHIPS];
  logic [31:0] run_rotation [MAX_CHIPS];

  function automatic logic [31:0] rotation_of(input logic [31:0] iq);
    logic [31:0] word;
    for (int t = 0; t < 16; t++) begin
      word[2*t]   = iq[2*t] ^ iq[2*t+1];
      word[2*t+1] = iq[2*t+1];
    end
    return word;
  endfunction

  task automatic build_gold(input int length);
    logic [9:0] g1;
    logic [9:0] g2 [32];
    g1 = 10'h3FF;
    for (int k = 0; k < 32; k++) begin
      g2[k] = 10'(k + 1);
    end
    for (int n = 0; n < length; n++) begin
      for (int k = 0; k < 32; k++) begin
        period_iq[n][k] = g1[9] ^ g2[k][9];
      end
      g1 = {g1[8:0], g1[2] ^ g1[9]};
      for (int k = 0; k < 32; k++) begin
        g2[k] = {g2[k][8:0], g2[k][1] ^ g2[k][2] ^ g2[k][5] ^ g2[k][7] ^ g2[k][8] ^ g2[k][9]};
      end
    end
  endtask

  // Register port

  int   ack_latency_max = 0;
  logic csr_no_wait = 1'b0;
  logic csr_first_write = 1'b0;

  task automatic csr_access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles;
    // Drive and sample on the falling edge, holding the request through the acknowledge
    if (!csr_no_wait) begin
      @(negedge reg_clk);
    end
    csr_no_wait = 1'b0;
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!csr_ack && cycles < 20);
    // Allow two to five cycles, and X (8 cycles of reg_clk, the slowest clock) more for the first write after a
    // register reset
    if (!csr_ack) begin
      fail($sformatf("no csr_ack for address %0h", addr));
    end else if (cycles < 2 || cycles > (write && csr_first_write ? 13 : 5)) begin
      fail($sformatf("csr_ack after %0d cycles", cycles));
    end
    if (write) begin
      csr_first_write = 1'b0;
    end
    if (cycles > ack_latency_max) begin
      ack_latency_max = cycles;
    end
    rdata = csr_rdata;
    @(negedge reg_clk);
    csr_req = 1'b0;
  endtask

  task automatic csr_wr(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] unused_rdata;
    csr_access(1'b1, addr, wdata, unused_rdata);
  endtask

  task automatic csr_rd(input logic [5:0] addr, output logic [31:0] rdata);
    csr_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic csr_expect(input logic [5:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    csr_rd(addr, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s: read %08h, expected %08h", what, rdata, value));
    end
  endtask

  task automatic wait_register(input logic [5:0] addr, input logic [31:0] value, input int limit_us);
    logic [31:0] rdata;
    int count;
    count = 0;
    do begin
      csr_rd(addr, rdata);
      count++;
    end while (rdata !== value && count < limit_us * 40);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit_us);
    logic [31:0] rdata;
    int count;
    count = 0;
    forever begin
      csr_rd(6'h02, rdata);
      if (rdata[bit_index] === value) begin
        break;
      end
      count++;
      if (count > limit_us * 40) begin
        fail($sformatf("STATUS bit %0d did not reach %0d", bit_index, value));
        break;
      end
    end
  endtask

  // Read data must be zero outside the acknowledge
  always @(negedge reg_clk) begin
    if (reg_rst_n && !csr_ack && csr_rdata !== 32'd0) begin
      fail("csr_rdata not zero outside csr_ack");
    end
  end

  // Run model: chips, set numbering, masks

  int          run_length = 512;
  int          run_delay = 1;
  int          run_chips = 0;
  int          run_sets = 0;
  int          run_set_limit = 1 << 30;
  logic        run_numbering = 1'b0;
  logic        run_open = 1'b0;
  logic [3:0]  period_mask [64];
  int          tag_to_set [4096];
  int          last_probe_valid = 1000;
  int          sets_seen [4][64];
  int          start_seen [4][64];
  logic [11:0] set_tag [MAX_CHIPS];

  // Check the probe port against the Gold model
  always @(posedge dfe_clk) begin
    if (!dfe_rst_n) begin
      last_probe_valid <= 1000;
    end else if (probe_valid) begin
      if (probe_start && run_chips % run_length != 0) begin
        fail($sformatf("probe_start on chip %0d", run_chips));
      end
      if (!probe_start && run_chips % run_length == 0) begin
        fail($sformatf("no probe_start on chip %0d", run_chips));
      end
      if (probe_chip !== period_iq[run_chips % run_length]) begin
        fail($sformatf("probe_chip %08h on chip %0d, expected %08h", probe_chip, run_chips,
                       period_iq[run_chips % run_length]));
      end
      if (run_chips == 0) begin
        run_numbering <= 1'b1;
      end
      run_rotation[run_chips % MAX_CHIPS] <= rotation_of(period_iq[run_chips % run_length]);
      run_chips <= run_chips + 1;
      last_probe_valid <= 0;
    end else begin
      if (probe_start) begin
        fail("probe_start without probe_valid");
      end
      if (last_probe_valid > 33 && probe_chip !== 32'd0) begin
        fail("probe_chip not zero between runs");
      end
      last_probe_valid <= last_probe_valid + 1;
    end
  end

  // Count dfe_clk edges and keep the chip enable at one phase of the free-running counter
  int dfe_edge = 0;
  int chip_edge = -1;
  int chip_zero_edge = -1;

  always @(posedge dfe_clk) begin
    if (!dfe_rst_n) begin
      chip_edge <= -1;
    end else if (probe_valid) begin
      if (chip_edge >= 0 && (dfe_edge - chip_edge) % 32 != 0) begin
        fail($sformatf("chip enable %0d cycles after the one before", dfe_edge - chip_edge));
      end
      chip_edge <= dfe_edge;
      if (probe_start && run_chips == 0) begin
        chip_zero_edge <= dfe_edge;
      end
    end
    dfe_edge <= dfe_edge + 1;
  end

  // Number accepted sets from the one that meets chip 0
  int beat_position = 0;

  always @(posedge dfe_clk) begin
    if (rx_tvalid && rx_tready) begin
      if (beat_position == 0) begin
        if ((run_numbering || (probe_valid && probe_start && run_chips == 0)) && run_sets < run_set_limit) begin
          tag_to_set[rx_tdata[15:4]] <= run_sets;
          set_tag[run_sets % MAX_CHIPS] <= rx_tdata[15:4];
          run_sets <= run_sets + 1;
        end else begin
          tag_to_set[rx_tdata[15:4]] <= -1;
        end
      end
      beat_position <= rx_tlast ? 0 : beat_position + 1;
    end
  end

  // Rebuild each set from the partition port and check it
  logic [31:0] beat_seen [4][5];
  logic [3:0]  flags_seen [4];
  int          beats_seen [4];
  int          gate_open [4];
  logic        stat_busy_before [4];

  for (genvar p = 0; p < 4; p++) begin : g_check
    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        beats_seen[p] <= 5;
      end else if (dut.smp_valid[p]) begin
        if (gate_open[p] < 3) begin
          fail($sformatf("beat to partition %0d with its clock open for %0d cycles", p, gate_open[p]));
        end
        if (dut.smp_first[p]) begin
          beats_seen[p] <= 1;
          beat_seen[p][0] <= dut.smp_data[p];
          flags_seen[p]   <= dut.smp_flags[p];
        end else if (beats_seen[p] >= 5) begin
          fail($sformatf("beat to partition %0d without smp_first", p));
        end else begin
          beats_seen[p] <= beats_seen[p] + 1;
          beat_seen[p][beats_seen[p]] <= dut.smp_data[p];
          if (dut.smp_flags[p] !== flags_seen[p]) begin
            fail($sformatf("smp_flags of partition %0d changed inside a set", p));
          end
          if (beats_seen[p] == 4) begin
            check_set(p, beat_seen[p][0], beat_seen[p][1], beat_seen[p][2], beat_seen[p][3], dut.smp_data[p], flags_seen[p]);
          end
        end
      end
    end

    // The clock may not stop under a busy partition
    always @(posedge core_clk) begin
      gate_open[p]        <= dut.gate_enable[p] === 1'b1 ? gate_open[p] + 1 : 0;
      stat_busy_before[p] <= dut.stat_busy[p];
      if (core_rst_n && $time > 20 * CORE_HALF && gate_open[p] > 0 && dut.gate_enable[p] !== 1'b1 && stat_busy_before[p]) begin
        fail($sformatf("clock of partition %0d stopped while it was busy", p));
      end
    end

    // The gate's enable is itself reset on the first core edges
    always @(posedge core_clk) begin
      if ($time > 20 * CORE_HALF && dut.g_part[p].u_gate.gated_clk === 1'bx) begin
        fail("partition clock unknown");
      end
    end
  end

  task automatic check_set(input int p, input logic [31:0] a0, input logic [31:0] a1, input logic [31:0] a2,
                           input logic [31:0] a3, input logic [31:0] chip, input logic [3:0] flags);
    logic [31:0] sample [4];
    logic [11:0] tag;
    int          s;
    int          n;
    int          period;
    logic        start_expected;
    sample[0] = a0;
    sample[1] = a1;
    sample[2] = a2;
    sample[3] = a3;
    tag = a0[15:4];
    s   = tag_to_set[tag];
    if (s < 0) begin
      fail($sformatf("partition %0d received an unnumbered set (tag %0d)", p, tag));
      return;
    end
    n      = s % run_length;
    period = s / run_length;
    if (!period_mask[period % 64][p]) begin
      fail($sformatf("partition %0d received set %0d of period %0d outside its mask", p, s, period));
    end
    for (int a = 0; a < 4; a++) begin
      if (sample[a] !== {tag ^ {4'(4 * p + a), 8'h3C}, 4'h0, tag, 4'h0}) begin
        fail($sformatf("partition %0d antenna %0d of set %0d: %08h", p, a, s, sample[a]));
      end
    end
    if (flags[3] !== (s >= run_delay)) begin
      fail($sformatf("partition %0d set %0d: chip_valid %0d with delay %0d", p, s, flags[3], run_delay));
    end else if (s >= run_delay && chip !== run_rotation[(s - run_delay) % MAX_CHIPS]) begin
      fail($sformatf("partition %0d set %0d: chip word %08h, expected %08h", p, s, chip,
                     run_rotation[(s - run_delay) % MAX_CHIPS]));
    end
    if (flags[1] !== (n < 128) || flags[2] !== (n >= run_length - 128)) begin
      fail($sformatf("partition %0d set %0d: block flags %b", p, s, flags[2:1]));
    end
    start_expected = n == 0 && (period == 0 || !period_mask[(period - 1) % 64][p]);
    if (flags[0] !== start_expected) begin
      fail($sformatf("partition %0d set %0d: start %0d", p, s, flags[0]));
    end
    if (flags[0]) begin
      start_seen[p][period % 64]++;
    end
    sets_seen[p][period % 64]++;
  endtask

  // Follow peaks, the shared exponent, block times and the sweep of each stored matrix
  logic [4:0]  last_peak [4];
  int          block_cycles_max = 0;
  logic        capturing = 1'b0;
  logic [3:0]  capture_mask;
  logic [4:0]  capture_exponent;
  logic [15:0] capture_frame;
  logic [4:0]  capture_group [4];
  int          capture_count [4];
  logic [31:0] stored_entry [4][2048];

  always @(posedge core_clk) begin
    logic [4:0] e;
    if (core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (dut.peak_valid[p]) begin
          last_peak[p] = dut.peak_exp[p];
        end
        if (dut.stat_valid[p] && int'(dut.stat_cycles[p]) > block_cycles_max) begin
          block_cycles_max = dut.stat_cycles[p];
        end
      end
      if (dut.exp_valid != 4'd0) begin
        e = 5'd0;
        for (int p = 0; p < 4; p++) begin
          if (dut.exp_valid[p] && last_peak[p] > e) begin
            e = last_peak[p];
          end
        end
        if (dut.exp_data !== e) begin
          fail($sformatf("shared exponent %0d, expected %0d", dut.exp_data, e));
        end
      end
      if (dut.store_start) begin
        if (dut.store_mask != 4'd0 && dut.exp_valid !== dut.store_mask) begin
          fail("store without an exponent to its partitions");
        end
        capturing        = 1'b1;
        capture_mask     = dut.store_mask;
        capture_exponent = dut.store_exponent;
        capture_frame    = dut.store_frame;
        for (int p = 0; p < 4; p++) begin
          capture_count[p] = 0;
          capture_group[p] = capture_mask[p] ? last_peak[p] : 5'd0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (capturing && capture_mask[p] && dut.dump_valid[p] && capture_count[p] < 2048) begin
          stored_entry[p][capture_count[p]] = dut.dump_data[p];
          capture_count[p]++;
          if (dut.dump_last[p] !== (capture_count[p] == 2048)) begin
            fail($sformatf("dump_last of partition %0d on entry %0d", p, capture_count[p]));
          end
        end
      end
    end
  end

  // rx_tready may be low only while a complete set waits for its word
  int fifo_peak = 0;
  int tready_stalls = 0;

  always @(posedge dfe_clk) begin
    if (dut.u_rx_ingest.fifo_count > fifo_peak) begin
      fifo_peak <= dut.u_rx_ingest.fifo_count;
    end
    if (dfe_rst_n && core_rst_n && dut.dfe_core_link && dut.u_rx_ingest.tready_next == 1'b0 &&
        !dut.u_rx_ingest.waiting_next && dut.u_rx_ingest.run_active) begin
      tready_stalls <= tready_stalls + 1;
    end
  end

  // Count transfers on every crossing
  bind lcs_handshake lcs_handshake_monitor u_monitor (.*);

  localparam int CROSSINGS = 9;

  function automatic string crossing_name(input int c);
    case (c)
      0:       return "command";
      1:       return "clear";
      2:       return "DFE status";
      3:       return "core status";
      4:       return "control";
      5:       return "answer";
      default: return $sformatf("receive slot %0d", c - 6);
    endcase
  endfunction

  function automatic int crossing_sends(input int c);
    case (c)
      0:       return dut.u_command_handshake.u_monitor.sends;
      1:       return dut.u_clear_handshake.u_monitor.sends;
      2:       return dut.u_dfe_status_handshake.u_monitor.sends;
      3:       return dut.u_core_status_handshake.u_monitor.sends;
      4:       return dut.u_control_handshake.u_monitor.sends;
      5:       return dut.u_answer_handshake.u_monitor.sends;
      6:       return dut.u_rx_ingest.g_handshake[0].u_handshake.u_monitor.sends;
      7:       return dut.u_rx_ingest.g_handshake[1].u_handshake.u_monitor.sends;
      default: return dut.u_rx_ingest.g_handshake[2].u_handshake.u_monitor.sends;
    endcase
  endfunction

  function automatic int crossing_accepts(input int c);
    case (c)
      0:       return dut.u_command_handshake.u_monitor.accepts;
      1:       return dut.u_clear_handshake.u_monitor.accepts;
      2:       return dut.u_dfe_status_handshake.u_monitor.accepts;
      3:       return dut.u_core_status_handshake.u_monitor.accepts;
      4:       return dut.u_control_handshake.u_monitor.accepts;
      5:       return dut.u_answer_handshake.u_monitor.accepts;
      6:       return dut.u_rx_ingest.g_handshake[0].u_handshake.u_monitor.accepts;
      7:       return dut.u_rx_ingest.g_handshake[1].u_handshake.u_monitor.accepts;
      default: return dut.u_rx_ingest.g_handshake[2].u_handshake.u_monitor.accepts;
    endcase
  endfunction

  // Receive stream driver

  int          rx_mode = 0;
  int          rx_stall = 0;
  int          rx_bad_tlast_at = -1;
  int          rx_gap_percent = 0;
  int          rx_hold_set = 1 << 30;
  logic [11:0] tx_tag = 12'd0;
  int          tx_beat = 0;
  int          tx_sets = 0;

  function automatic logic [127:0] beat_data(input logic [11:0] tag, input int beat);
    logic [127:0] data;
    for (int a = 0; a < 4; a++) begin
      data[32*a +: 16]      = {tag, 4'h5};
      data[32*a + 16 +: 16] = {tag ^ {4'(4 * beat + a), 8'h3C}, 4'hA};
    end
    return data;
  endfunction

  always @(posedge dfe_clk) begin
    if (rx_tvalid && rx_tready) begin
      if (tx_beat == 3 || rx_tlast) begin
        tx_beat <= 0;
        tx_tag  <= tx_tag + 12'd1;
        tx_sets <= tx_sets + 1;
      end else begin
        tx_beat <= tx_beat + 1;
      end
    end
  end

  always @(posedge dfe_clk) begin
    int  beat;
    logic [11:0] tag;
    logic        moved;
    moved = rx_tvalid && rx_tready;
    beat  = moved ? ((tx_beat == 3 || rx_tlast) ? 0 : tx_beat + 1) : tx_beat;
    tag   = moved && (tx_beat == 3 || rx_tlast) ? tx_tag + 12'd1 : tx_tag;
    if (rx_tvalid && !moved) begin
      rx_tvalid <= 1'b1;
    end else if (rx_stall > 0) begin
      rx_stall  <= rx_stall - 1;
      rx_tvalid <= 1'b0;
    end else if (beat == 0 && run_sets >= rx_hold_set) begin
      rx_tvalid <= 1'b0;
    end else begin
      rx_tvalid <= rx_mode == 0 || ($urandom_range(99) >= rx_gap_percent);
      rx_tdata  <= beat_data(tag, beat);
      rx_tlast  <= beat == 3;
      if (rx_bad_tlast_at >= 0 && tx_sets + (moved && (tx_beat == 3 || rx_tlast) ? 1 : 0) == rx_bad_tlast_at && beat == 1) begin
        rx_tlast <= 1'b1;
      end
    end
  end

  // Matrix port consumer

  int          ready_percent = 70;
  logic        ready_hold = 1'b0;
  int          matrices = 0;
  int          beat_index = -1;
  logic [3:0]  header_mask;
  int          last_frame = -1;
  logic        hold_valid = 1'b0;
  logic [63:0] hold_data;

  always @(posedge core_clk) begin
    mat_ready <= !ready_hold && ($urandom_range(99) < ready_percent);
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_index <= -1;
      hold_valid <= 1'b0;
    end else begin
      if (hold_valid && (!mat_valid || mat_data !== hold_data)) begin
        fail("mat_valid or mat_data changed before the beat moved");
      end
      hold_valid <= mat_valid && !mat_ready;
      hold_data  <= mat_data;
      if (mat_valid && mat_ready) begin
        check_beat();
      end
    end
  end

  // Group exponents forced onto the partitions' peak_exp outputs, one plan for each period
  logic        plan_active = 1'b0;
  logic [4:0]  plan_exp [64][4];
  int          plan_headers = 0;

  // Force anew for each period, since Verilator did not follow a later change of the forcing variable
  task automatic force_plan(input int k);
    force dut.peak_exp[0] = plan_exp[k][0];
    force dut.peak_exp[1] = plan_exp[k][1];
    force dut.peak_exp[2] = plan_exp[k][2];
    force dut.peak_exp[3] = plan_exp[k][3];
  endtask

  task automatic check_plan(input logic [63:0] header);
    int          frame;
    logic [4:0]  field;
    logic [4:0]  wanted;
    frame = int'(header[31:16]);
    for (int q = 0; q < 4; q++) begin
      field  = header[32 + 8 * q +: 5];
      wanted = period_mask[frame % 64][q] ? plan_exp[frame % 64][q] : 5'd0;
      if (field !== wanted || header[37 + 8 * q +: 3] !== 3'd0) begin
        fail($sformatf("frame %0d: group %0d field %02h, expected e_p %0d", frame, q, header[32 + 8 * q +: 8], wanted));
      end
    end
    plan_headers++;
    $display("  frame %0d: mask %h, exponent %0d, group fields %0d %0d %0d %0d", frame, header[11:8], header[4:0],
             header[36:32], header[44:40], header[52:48], header[60:56]);
  endtask

  // Reference matrix of one probe period, from the tags of its sets and the Gold model
  logic        model_active = 1'b0;
  longint      model_real [8192];
  longint      model_imag [8192];
  logic [4:0]  model_group [4];
  logic [4:0]  model_exponent;
  int          model_frame;
  int          model_misses;
  int          model_first_miss;
  logic [63:0] model_miss_data;
  logic [63:0] model_miss_expected;
  int          model_matrices = 0;

  function automatic longint larger_magnitude(input longint peak, input longint value);
    longint magnitude;
    magnitude = value < 0 ? -value : value;
    return magnitude > peak ? magnitude : peak;
  endfunction

  // Keep entry (m, t, l) at 512 m + 32 t + l and walk it in flat loops of 8,192 steps. Verilator unrolls nested
  // loops of 64 steps or fewer, which multiplies the size of the build.
  function automatic int entry_of(input int m, input int t, input int l);
    return (16 * m + t) * 32 + l;
  endfunction

  task automatic build_model(input int period);
    int           first;
    int           join_set [4];
    int           chip;
    int           join_period;
    int           m;
    int           t;
    int           l;
    longint       sample_i [16];
    longint       sample_q [16];
    longint       sign_i;
    longint       sign_q;
    longint       peak [4];
    logic [127:0] data;
    logic [31:0]  iq;
    logic [3:0]   mask;

    first = period * run_length;
    mask  = period_mask[period % 64];

    // Find the first set of each group's current membership
    for (int p = 0; p < 4; p++) begin
      join_period = period;
      while (join_period > 0 && period_mask[(join_period - 1) % 64][p]) begin
        join_period--;
      end
      join_set[p] = join_period * run_length;
    end

    // Sum x * conj(c) over the period's sets
    for (int entry = 0; entry < 8192; entry++) begin
      model_real[entry] = 0;
      model_imag[entry] = 0;
    end
    for (int s = first; s < first + run_length; s++) begin
      for (int b = 0; b < 4; b++) begin
        data = beat_data(set_tag[s % MAX_CHIPS], b);
        for (int a = 0; a < 4; a++) begin
          sample_i[4 * b + a] = longint'($signed(data[32 * a + 4 +: 12]));
          sample_q[4 * b + a] = longint'($signed(data[32 * a + 20 +: 12]));
        end
      end
      for (int entry = 0; entry < 8192; entry++) begin
        m    = entry / 512;
        t    = entry / 32 % 16;
        l    = entry % 32;
        chip = s - l - run_delay;
        if (chip < 0 || !mask[m / 4] || s - l < join_set[m / 4]) begin
          continue;
        end
        iq     = period_iq[chip % run_length];
        sign_i = iq[2 * t] ? -1 : 1;
        sign_q = iq[2 * t + 1] ? -1 : 1;
        model_real[entry] += sign_i * sample_i[m] + sign_q * sample_q[m];
        model_imag[entry] += sign_i * sample_q[m] - sign_q * sample_i[m];
      end
    end

    // Take each group's peak and exponent, and the shared exponent
    for (int p = 0; p < 4; p++) begin
      peak[p] = 0;
    end
    for (int entry = 0; entry < 8192; entry++) begin
      peak[entry / 2048] = larger_magnitude(peak[entry / 2048], model_real[entry]);
      peak[entry / 2048] = larger_magnitude(peak[entry / 2048], model_imag[entry]);
    end
    model_exponent = 5'd0;
    for (int p = 0; p < 4; p++) begin
      model_group[p] = 5'd0;
      while (mask[p] && (peak[p] >> (15 + model_group[p])) != 0) begin
        model_group[p]++;
      end
      if (model_group[p] > model_exponent) begin
        model_exponent = model_group[p];
      end
    end
    model_frame      = period;
    model_misses     = 0;
    model_first_miss = -1;
  endtask

  function automatic logic [15:0] model_round(input longint value);
    longint half;
    longint rounded;
    half    = model_exponent > 0 ? longint'(1) << (model_exponent - 1) : 0;
    rounded = (value + half) >>> model_exponent;
    rounded = rounded > 32767 ? 32767 : rounded < -32768 ? -32768 : rounded;
    return rounded[15:0];
  endfunction

  function automatic logic [63:0] model_beat(input int index);
    int p;
    int address;
    int m;
    int l;
    int q;
    p       = index / 1024;
    address = (index / 4) % 256;
    m       = 4 * p + index % 4;
    l       = 4 * (7 - address / 32) + address % 4;
    q       = (address / 4) % 8;
    if (!period_mask[model_frame % 64][p]) begin
      return 64'd0;
    end
    return {model_round(model_imag[entry_of(m, 2 * q + 1, l)]), model_round(model_real[entry_of(m, 2 * q + 1, l)]),
            model_round(model_imag[entry_of(m, 2 * q, l)]), model_round(model_real[entry_of(m, 2 * q, l)])};
  endfunction

  // Compare a header with the reference matrix of its period
  task automatic check_model_header(input logic [63:0] header);
    logic [63:0] expected;
    build_model(int'(header[31:16]));
    expected = {3'd0, model_group[3], 3'd0, model_group[2], 3'd0, model_group[1], 3'd0, model_group[0],
                header[31:16], 4'd0, period_mask[model_frame % 64], 3'd0, model_exponent};
    if (header !== expected) begin
      fail($sformatf("frame %0d: header %016h, model %016h", model_frame, header, expected));
    end
  endtask

  // Compare a data beat with the reference matrix, and report the matrix once at its last beat
  task automatic check_model_beat(input int index, input logic [63:0] data);
    logic [63:0] expected;
    expected = model_beat(index);
    if (data !== expected) begin
      if (model_misses == 0) begin
        model_first_miss    = index;
        model_miss_data     = data;
        model_miss_expected = expected;
      end
      model_misses++;
    end
    if (index == 4095) begin
      model_matrices++;
      if (model_misses > 0) begin
        fail($sformatf("frame %0d: %0d of 4096 data beats differ from the model, first beat %0d %016h, model %016h",
                       model_frame, model_misses, model_first_miss, model_miss_data, model_miss_expected));
      end
    end
  endtask

  task automatic check_beat();
    int p;
    int address;
    int k;
    logic [63:0] expected;
    logic [4:0]  largest;
    if (beat_index < 0) begin
      header_mask = mat_data[11:8];
      expected = {3'd0, capture_group[3], 3'd0, capture_group[2], 3'd0, capture_group[1], 3'd0, capture_group[0],
                  capture_frame, 4'd0, capture_mask, 3'd0, capture_exponent};
      if (mat_data !== expected || mat_last) begin
        fail($sformatf("header %016h, expected %016h", mat_data, expected));
      end
      largest = 5'd0;
      for (int q = 0; q < 4; q++) begin
        if (mat_data[32 + 8 * q +: 5] > largest) begin
          largest = mat_data[32 + 8 * q +: 5];
        end
      end
      if (mat_data[4:0] !== largest) begin
        fail($sformatf("header %016h: exponent %0d, largest group exponent %0d", mat_data, mat_data[4:0], largest));
      end
      if (plan_active) begin
        check_plan(mat_data);
      end
      if (model_active) begin
        check_model_header(mat_data);
      end
      if (header_mask !== period_mask[mat_data[31:16] % 64]) begin
        fail($sformatf("header mask %h for frame %0d", header_mask, mat_data[31:16]));
      end
      for (int q = 0; q < 4; q++) begin
        if (capture_mask[q] && capture_count[q] != 2048) begin
          fail($sformatf("header before partition %0d swept all its entries", q));
        end
      end
      if (int'(mat_data[31:16]) <= last_frame) begin
        fail($sformatf("frame %0d after %0d", mat_data[31:16], last_frame));
      end
      last_frame = mat_data[31:16];
      beat_index <= 0;
    end else begin
      p       = beat_index / 1024;
      address = (beat_index / 4) % 256;
      k       = beat_index % 4;
      if (header_mask[p]) begin
        expected = {stored_entry[p][8 * address + 2 * k + 1], stored_entry[p][8 * address + 2 * k]};
      end else begin
        expected = 64'd0;
      end
      if (mat_data !== expected) begin
        fail($sformatf("beat %0d: %016h, expected %016h", beat_index, mat_data, expected));
      end
      if (model_active) begin
        check_model_beat(beat_index, mat_data);
      end
      if (mat_last !== (beat_index == 4095)) begin
        fail($sformatf("mat_last %0d on beat %0d", mat_last, beat_index));
      end
      if (beat_index == 4095) begin
        matrices++;
        capturing = 1'b0;
        beat_index <= -1;
      end else begin
        beat_index <= beat_index + 1;
      end
    end
  endtask

  // Sequences

  task automatic reset_all();
    core_rst_n = 1'b0;
    dfe_rst_n  = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (10) @(posedge reg_clk);
    core_rst_n = 1'b1;
    dfe_rst_n  = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (20) @(posedge reg_clk);
  endtask

  task automatic start_run(input int blocks, input int delay, input logic [3:0] mask);
    prepare_run(blocks, delay, mask);
    trigger();
  endtask

  // Configure and arm a run, leaving the trigger to the caller
  task automatic prepare_run(input int blocks, input int delay, input logic [3:0] mask);
    run_length    = 128 * blocks;
    run_delay     = delay;
    run_chips     = 0;
    run_sets      = 0;
    run_numbering = 1'b0;
    run_set_limit = 1 << 30;
    block_cycles_max = 0;
    matrices       = 0;
    last_frame     = -1;
    model_matrices = 0;
    for (int n = 0; n < 64; n++) begin
      period_mask[n] = mask;
      for (int p = 0; p < 4; p++) begin
        sets_seen[p][n]  = 0;
        start_seen[p][n] = 0;
      end
    end
    build_gold(run_length);
    csr_wr(6'h03, 32'(blocks));
    csr_wr(6'h04, 32'(delay));
    csr_wr(6'h05, 32'(mask));
    csr_wr(6'h01, 32'h1);
    wait_status(0, 1'b1, 5);
  endtask

  task automatic trigger();
    @(posedge dfe_clk);
    slot_trigger <= 1'b1;
    @(posedge dfe_clk);
    slot_trigger <= 1'b0;
  endtask

  // Stop during the given period and let the run end
  task automatic stop_in_period(input int period);
    while (run_chips < period * run_length + run_length / 2) begin
      @(posedge dfe_clk);
    end
    csr_wr(6'h01, 32'h2);
    run_set_limit = (period + 1) * run_length;
    wait_status(1, 1'b0, 200);
    if (run_chips != (period + 1) * run_length) begin
      fail($sformatf("run sent %0d chips, expected %0d", run_chips, (period + 1) * run_length));
    end
  endtask

  task automatic wait_matrices(input int count, input int limit_us);
    int waited;
    waited = 0;
    while (matrices < count && waited < limit_us) begin
      #1000000;
      waited++;
    end
    if (matrices < count) begin
      fail($sformatf("%0d matrices read, expected %0d", matrices, count));
    end
  endtask

  task automatic check_sets(input int periods, input string what);
    for (int n = 0; n < periods; n++) begin
      for (int p = 0; p < 4; p++) begin
        if (sets_seen[p][n] != (period_mask[n][p] ? run_length : 0)) begin
          fail($sformatf("%s: partition %0d got %0d sets of period %0d", what, p, sets_seen[p][n], n));
        end
      end
    end
  endtask

  task automatic wait_idle_gates(input string what);
    int cycles;
    cycles = 0;
    while (dut.gate_enable != 4'd0 && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (dut.gate_enable != 4'd0) begin
      fail($sformatf("%s: partition clocks still running", what));
    end
  endtask

  // Tests

  task automatic test_csr();
    logic [31:0] rdata;
    csr_expect(6'h00, 32'h4C435301, "ID");
    csr_expect(6'h01, 32'd0, "CONTROL");
    csr_expect(6'h02, 32'd0, "STATUS after reset");
    csr_expect(6'h03, 32'd4, "PROBE_BLOCKS reset");
    csr_expect(6'h04, 32'd1, "DELAY reset");
    csr_expect(6'h05, 32'hF, "ANT_MASK reset");
    for (int a = 6; a < 10; a++) begin
      csr_expect(6'(a), 32'd0, "count reset");
    end
    csr_expect(6'h0A, 32'd0, "unlisted address");
    csr_expect(6'h3F, 32'd0, "unlisted address");
    csr_wr(6'h3F, 32'hFFFF_FFFF);
    csr_wr(6'h03, 32'd2);
    csr_expect(6'h03, 32'd4, "PROBE_BLOCKS below 4");
    csr_wr(6'h03, 32'h0001_0000);
    csr_expect(6'h03, 32'd2048, "PROBE_BLOCKS above 2048");
    csr_wr(6'h03, 32'd77);
    csr_expect(6'h03, 32'd77, "PROBE_BLOCKS");
    csr_wr(6'h04, 32'd0);
    csr_expect(6'h04, 32'd1, "DELAY of 0");
    csr_wr(6'h04, 32'd300);
    csr_expect(6'h04, 32'd256, "DELAY above 256");
    csr_wr(6'h04, 32'hFFFF_F0FF);
    csr_expect(6'h04, 32'd256, "DELAY with high bits");
    csr_wr(6'h05, 32'hFFFF_FFF5);
    csr_expect(6'h05, 32'h5, "ANT_MASK");
    csr_wr(6'h00, 32'd0);
    csr_expect(6'h00, 32'h4C435301, "ID after write");

    // Back-to-back requests, the next one starting in the cycle after csr_ack
    for (int i = 0; i < 6; i++) begin
      csr_wr(6'h04, 32'(i + 10));
      csr_no_wait = 1'b1;
    end
    csr_expect(6'h04, 32'd15, "DELAY after back-to-back writes");
    csr_no_wait = 1'b1;
    csr_wr(6'h05, 32'h3);
    csr_no_wait = 1'b1;
    csr_wr(6'h01, 32'h2);
    csr_no_wait = 1'b1;
    csr_expect(6'h05, 32'h3, "ANT_MASK after back-to-back writes");
    csr_wr(6'h05, 32'hF);

    // Stop with nothing to stop, then clear
    csr_wr(6'h01, 32'h2);
    csr_wr(6'h01, 32'h8);
    csr_expect(6'h02, 32'd0, "STATUS after stop and clear");

    // Register reset, then a request in the first cycle after it
    csr_wr(6'h05, 32'h6);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    csr_first_write = 1'b1;
    csr_no_wait = 1'b1;
    csr_rd(6'h05, rdata);
    if (rdata !== 32'hF) begin
      fail($sformatf("ANT_MASK right after register reset: %08h", rdata));
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    csr_first_write = 1'b1;
    csr_no_wait = 1'b1;
    csr_wr(6'h04, 32'd9);
    csr_expect(6'h04, 32'd9, "DELAY written right after register reset");
    repeat (20) @(posedge reg_clk);
    csr_expect(6'h02, 32'd0, "STATUS after register reset");

    // Reset state bits of the other domains
    dfe_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    csr_expect(6'h02, 32'h400, "STATUS with the DFE logic in reset");
    csr_wr(6'h01, 32'h1);
    csr_expect(6'h02, 32'h1400, "arm refused with the DFE logic in reset");
    csr_wr(6'h01, 32'h8);
    dfe_rst_n = 1'b1;
    core_rst_n = 1'b0;

    // Wait for the DFE logic to come up (its synchronizer, the echo and 16 cycles) and 2X more for STATUS
    repeat (24) @(posedge reg_clk);
    csr_expect(6'h02, 32'h800, "STATUS with the core logic in reset");
    csr_wr(6'h01, 32'h4);
    csr_expect(6'h02, 32'h880, "bist refused with the core logic in reset");
    core_rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);
    csr_wr(6'h01, 32'h8);
    csr_expect(6'h02, 32'd0, "STATUS once all are out of reset");
    $display("  worst csr_ack latency %0d cycles", ack_latency_max);
  endtask

  task automatic test_run(input int delay, input int gaps);
    rx_mode        = gaps > 0 ? 1 : 0;
    rx_gap_percent = gaps;
    start_run(4, delay, 4'hF);
    stop_in_period(2);
    wait_matrices(3, 400);
    check_sets(3, "run");
    csr_expect(6'h07, 32'd3, "FRAME_COUNT");
    csr_expect(6'h06, 32'd0, "OVERRUN_COUNT");
    csr_expect(6'h08, 32'(block_cycles_max), "BLOCK_CYCLES");
    wait_idle_gates("after the run");
    csr_expect(6'h02, 32'd0, "STATUS after the run");
  endtask

  task automatic test_catch_up();
    rx_mode = 0;
    start_run(4, 17, 4'hF);
    // Stall the stream for six chip times, twice, then let it catch up
    while (run_sets < 200) @(posedge dfe_clk);
    rx_stall = 6 * 32;
    while (run_sets < 700) @(posedge dfe_clk);
    rx_stall = 7 * 32 + 8;
    stop_in_period(1);
    wait_matrices(2, 300);
    check_sets(2, "catch-up");
    $display("  word FIFO peak %0d, slot stalls %0d", fifo_peak, tready_stalls);
    if (fifo_peak < 6 || tready_stalls != 0) begin
      fail("catch-up did not fill the FIFO or stalled on a slot");
    end
    repeat (20) @(posedge reg_clk);
    csr_expect(6'h02, 32'd0, "STATUS after catch-up");
  endtask

  task automatic test_mask();
    rx_mode = 0;
    start_run(4, 3, 4'hF);
    period_mask[1] = 4'h5;
    period_mask[2] = 4'hE;
    period_mask[3] = 4'hE;
    // Write each new mask in the middle of the period before
    while (run_sets < 256) @(posedge dfe_clk);
    csr_wr(6'h05, 32'h5);
    while (run_sets < 512 + 256) @(posedge dfe_clk);
    csr_wr(6'h05, 32'hE);
    // With partitions 1 and 3 disabled their clocks must stop during period 1
    while (run_sets < 512 + 500) @(posedge dfe_clk);
    if (dut.gate_enable[1] || dut.gate_enable[3]) begin
      fail("disabled partitions still clocked late in period 1");
    end
    if (!dut.gate_enable[0] || !dut.gate_enable[2]) begin
      fail("enabled partitions not clocked in period 1");
    end
    stop_in_period(3);
    wait_matrices(4, 500);
    check_sets(4, "mask");
    for (int p = 0; p < 4; p++) begin
      if (start_seen[p][0] != 1 || start_seen[p][2] != (p == 1 || p == 3 ? 1 : 0) || start_seen[p][1] != 0) begin
        fail($sformatf("partition %0d start flags %0d %0d %0d", p, start_seen[p][0], start_seen[p][1], start_seen[p][2]));
      end
    end
    wait_idle_gates("after the mask run");
  endtask

  task automatic test_overrun();
    rx_mode    = 0;
    ready_hold = 1'b1;
    start_run(4, 1, 4'hF);
    stop_in_period(2);
    // Matrix 0 waits, matrices 1 and 2 are discarded
    wait_register(6'h06, 32'd2, 100);
    wait_status(2, 1'b0, 20);
    csr_expect(6'h06, 32'd2, "OVERRUN_COUNT");
    csr_expect(6'h07, 32'd1, "FRAME_COUNT with overruns");
    csr_expect(6'h02, 32'h8, "STATUS with a matrix unread");
    csr_wr(6'h01, 32'h4);
    wait_status(7, 1'b1, 5);
    csr_expect(6'h02, 32'h88, "bist refused with a matrix unread");
    ready_hold = 1'b0;
    wait_matrices(1, 100);
    repeat (200) @(posedge reg_clk);
    if (matrices != 1 || last_frame != 0) begin
      fail($sformatf("%0d matrices, last frame %0d", matrices, last_frame));
    end
    csr_wr(6'h01, 32'h8);
    repeat (20) @(posedge reg_clk);
    csr_expect(6'h06, 32'd0, "OVERRUN_COUNT after clear");
    csr_expect(6'h02, 32'd0, "STATUS after clear");
  endtask

  task automatic test_tlast();
    rx_mode = 0;
    start_run(4, 2, 4'hF);
    // Misplace rx_tlast in period 1, after period 0 has ended
    rx_bad_tlast_at = tx_sets + 700;
    run_set_limit   = 1 << 30;
    wait_status(1, 1'b1, 5);
    wait_status(1, 1'b0, 200);
    rx_bad_tlast_at = -1;
    wait_matrices(1, 100);
    repeat (30000) @(posedge core_clk);
    csr_expect(6'h02, 32'h100, "STATUS after a misplaced rx_tlast");
    if (matrices != 1) begin
      fail($sformatf("%0d matrices after a misplaced rx_tlast", matrices));
    end
    wait_idle_gates("after the misplaced rx_tlast");
    csr_wr(6'h01, 32'h8);
  endtask

  task automatic test_fifo();
    rx_mode = 0;
    start_run(4, 2, 4'hF);
    wait_status(1, 1'b1, 5);
    while (run_sets < 100) @(posedge dfe_clk);
    rx_stall = 12 * 32;
    wait_status(1, 1'b0, 50);
    csr_expect(6'h02, 32'h200, "STATUS after the word FIFO overflowed");
    repeat (30000) @(posedge core_clk);
    wait_idle_gates("after the FIFO error");
    if (matrices != 0) begin
      fail("matrix from a run that ended on a FIFO error");
    end
    csr_wr(6'h01, 32'h8);
  endtask

  task automatic test_bist();
    logic [31:0] rdata;
    csr_wr(6'h01, 32'h4);
    wait_status(4, 1'b1, 5);
    csr_wr(6'h01, 32'h1);
    csr_wr(6'h01, 32'h4);
    wait_status(5, 1'b1, 50);
    csr_expect(6'h02, 32'h10A0, "STATUS after a passing memory test");
    csr_expect(6'h09, 32'd0, "BIST_RESULT");
    // Partition 2 reports a fault
    force dut.part_bist_fail[2] = 1'b1;
    csr_wr(6'h01, 32'h8 | 32'h4);
    wait_status(5, 1'b0, 5);
    wait_status(5, 1'b1, 50);
    csr_expect(6'h09, 32'h4, "BIST_RESULT with partition 2 failing");
    csr_rd(6'h02, rdata);
    if (rdata[6] !== 1'b1) begin
      fail("bist_fail not set");
    end
    release dut.part_bist_fail[2];
    // A stuck output bit in matrix macro 1 and in the delay line
    force dut.u_matrix_store.g_ram[1].u_ram.u_mem.rd_out[77] = 1'b1;
    force dut.u_delay_line.u_ram.u_mem.rd_out[3] = 1'b0;
    csr_wr(6'h01, 32'h8 | 32'h4);
    wait_status(5, 1'b0, 5);
    wait_status(5, 1'b1, 50);
    csr_expect(6'h09, 32'h120, "BIST_RESULT with stuck macro bits");
    release dut.u_matrix_store.g_ram[1].u_ram.u_mem.rd_out[77];
    release dut.u_delay_line.u_ram.u_mem.rd_out[3];
    csr_wr(6'h01, 32'h8 | 32'h4);
    wait_status(5, 1'b0, 5);
    wait_status(5, 1'b1, 50);
    csr_expect(6'h09, 32'h0, "BIST_RESULT after the faults are gone");
    // Refused while armed
    csr_wr(6'h01, 32'h1);
    wait_status(0, 1'b1, 5);
    csr_wr(6'h01, 32'h4);
    wait_status(7, 1'b1, 5);
    csr_wr(6'h01, 32'h2 | 32'h8);
    wait_status(0, 1'b0, 5);
    // Stop and test in one write act in order
    csr_wr(6'h01, 32'h1);
    wait_status(0, 1'b1, 5);
    csr_wr(6'h01, 32'h6 | 32'h8);
    wait_status(4, 1'b1, 5);
    wait_status(5, 1'b1, 50);
    csr_expect(6'h02, 32'h20, "stop then bist in one write");
    // A core reset loses a running test, and the next one runs normally
    csr_wr(6'h01, 32'h4);
    wait_status(4, 1'b1, 5);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (6) @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_status(4, 1'b0, 5);
    repeat (20) @(posedge reg_clk);
    csr_expect(6'h02, 32'h0, "STATUS after a core reset in a memory test");
    csr_wr(6'h01, 32'h4);
    wait_status(4, 1'b1, 5);
    wait_status(5, 1'b1, 50);
    csr_expect(6'h02, 32'h20, "memory test after a core reset");
  endtask

  // Group exponents in the header: every value 0 to 16 in each field, a header held while the next period is
  // discarded, and disabled groups. The partitions' peak_exp outputs are forced to a plan, because real sums reach
  // e_p = 16 only in periods of 2,048 blocks.
  task automatic test_fields();
    logic [4:0]  late_plan [5][4];
    logic [3:0]  late_mask [5];
    logic        seen [4][17];
    int          mid;

    late_plan = '{'{5'd3, 5'd15, 5'd2, 5'd8}, '{5'd7, 5'd11, 5'd13, 5'd1}, '{5'd2, 5'd16, 5'd5, 5'd10},
                  '{5'd9, 5'd3, 5'd14, 5'd6}, '{5'd12, 5'd1, 5'd16, 5'd8}};
    late_mask = '{4'hF, 4'h5, 4'hA, 4'h0, 4'hF};

    // Plan periods 0 to 16 so that field q carries (k + 5q) mod 17, then the late periods
    for (int k = 0; k < 64; k++) begin
      for (int q = 0; q < 4; q++) begin
        plan_exp[k][q] = k < 17 ? 5'((k + 5 * q) % 17) : k < 22 ? late_plan[k - 17][q] : 5'd0;
      end
    end
    force_plan(0);
    plan_active  = 1'b1;
    plan_headers = 0;
    rx_mode      = 0;
    start_run(4, 6, 4'hF);
    for (int k = 17; k < 22; k++) begin
      period_mask[k] = late_mask[k - 17];
    end

    // Step through the periods; each one's plan is forced from its middle on, well after the peaks of the one
    // before and well before its own
    for (int k = 0; k < 22; k++) begin
      mid = k * run_length + run_length / 2;
      if (k == 17) begin
        while (run_sets < k * run_length) @(posedge dfe_clk);
        ready_hold = 1'b1;
        $display("  period 17 starts with mat_ready held low");
      end
      while (run_sets < mid) @(posedge dfe_clk);
      force_plan(k);
      if (k >= 17 && k < 21) begin
        csr_wr(6'h05, 32'(period_mask[k + 1]));
      end

      // Period 17 is discarded while the header of period 16 waits
      if (k == 18) begin
        csr_expect(6'h06, 32'd1, "OVERRUN_COUNT with the header of period 16 held");
        if (!mat_valid || beat_index != -1 || matrices != 16) begin
          fail($sformatf("header of period 16 not waiting (mat_valid %0d, %0d matrices read)", mat_valid, matrices));
        end
        ready_hold = 1'b0;
      end
    end
    stop_in_period(21);
    wait_matrices(21, 200);
    check_sets(22, "fields");
    release dut.peak_exp[0];
    release dut.peak_exp[1];
    release dut.peak_exp[2];
    release dut.peak_exp[3];
    plan_active = 1'b0;
    csr_expect(6'h06, 32'd1, "OVERRUN_COUNT after the run");
    csr_expect(6'h07, 32'd21, "FRAME_COUNT after the run");
    if (plan_headers != 21 || last_frame != 21) begin
      fail($sformatf("%0d planned headers read, last frame %0d", plan_headers, last_frame));
    end

    // Check that the plan put every value in every field of a header that was read
    for (int q = 0; q < 4; q++) begin
      for (int value = 0; value < 17; value++) begin
        seen[q][value] = 1'b0;
      end
    end
    for (int k = 0; k < 22; k++) begin
      for (int q = 0; q < 4; q++) begin
        if (k != 17 && period_mask[k][q]) begin
          seen[q][plan_exp[k][q]] = 1'b1;
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int value = 0; value < 17; value++) begin
        if (!seen[q][value]) begin
          fail($sformatf("bench: field %0d never carried %0d", q, value));
        end
      end
    end
    wait_idle_gates("after the group exponent run");
  endtask

  task automatic test_reset_reg();
    rx_mode = 0;
    start_run(4, 40, 4'hF);
    while (run_sets < 512 + 100) @(posedge dfe_clk);
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge reg_clk);
    // Served in the first cycle after the reset
    csr_expect(6'h04, 32'd1, "DELAY after register reset");
    wait_matrices(1, 100);
    repeat (30000) @(posedge core_clk);
    if (matrices != 1) begin
      fail($sformatf("%0d matrices after a register reset in period 1", matrices));
    end
    csr_expect(6'h02, 32'd0, "STATUS after register reset");
    if (last_probe_valid < 100) begin
      fail("chips still sent after the register reset");
    end
    // The next run takes the reset configuration
    matrices = 0;
    last_frame = -1;
    run_length    = 512;
    run_delay     = 1;
    run_chips     = 0;
    run_sets      = 0;
    run_numbering = 1'b0;
    run_set_limit = 1 << 30;
    for (int n = 0; n < 64; n++) begin
      for (int p = 0; p < 4; p++) begin
        sets_seen[p][n] = 0;
      end
    end
    csr_wr(6'h01, 32'h1);
    wait_status(0, 1'b1, 5);
    trigger();
    stop_in_period(0);
    wait_matrices(1, 100);
    check_sets(1, "run after register reset");
  endtask

  task automatic test_reset_dfe();
    rx_mode = 0;
    start_run(4, 200, 4'hF);
    while (run_sets < 512 + 100) @(posedge dfe_clk);
    @(posedge dfe_clk);
    dfe_rst_n <= 1'b0;
    repeat (4) @(posedge dfe_clk);
    if (rx_tready || probe_valid) begin
      fail("rx_tready or probe_valid high in a DFE reset");
    end
    // A write while the DFE logic is in reset reaches it when the reset ends
    csr_wr(6'h04, 32'd150);
    dfe_rst_n <= 1'b1;
    @(posedge reg_clk);
    csr_expect(6'h04, 32'd150, "DELAY written in a DFE reset");
    wait_matrices(1, 100);
    repeat (30000) @(posedge core_clk);
    if (matrices != 1) begin
      fail($sformatf("%0d matrices after a DFE reset in period 1", matrices));
    end
    csr_expect(6'h02, 32'd0, "STATUS after a DFE reset");
    // The reloaded copy gives the next run its delay of 150
    run_delay = 150;
    matrices = 0;
    last_frame = -1;
    run_chips     = 0;
    run_sets      = 0;
    run_numbering = 1'b0;
    run_set_limit = 1 << 30;
    for (int n = 0; n < 64; n++) begin
      for (int p = 0; p < 4; p++) begin
        sets_seen[p][n] = 0;
      end
    end
    csr_wr(6'h01, 32'h1);
    wait_status(0, 1'b1, 5);
    trigger();
    stop_in_period(0);
    wait_matrices(1, 100);
    check_sets(1, "run after DFE reset");
  endtask

  task automatic test_reset_core();
    rx_mode    = 0;
    ready_hold = 1'b1;
    start_run(4, 8, 4'hF);
    while (run_sets < 512 + 400) @(posedge dfe_clk);
    if (!mat_valid) begin
      fail("matrix 0 not offered");
    end
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (4) @(posedge core_clk);
    if (mat_valid) begin
      fail("mat_valid high in a core reset");
    end
    repeat (4) @(posedge dfe_clk);
    if (rx_tready) begin
      fail("rx_tready high in a core reset");
    end
    core_rst_n <= 1'b1;
    ready_hold = 1'b0;
    wait_status(1, 1'b0, 20);
    repeat (30000) @(posedge core_clk);
    if (matrices != 0 || mat_valid) begin
      fail("matrix offered after a core reset");
    end
    csr_expect(6'h07, 32'd0, "FRAME_COUNT after a core reset");
    csr_expect(6'h02, 32'd0, "STATUS after a core reset");
    wait_idle_gates("after a core reset");
  endtask

  // The trigger's phase is counted in dfe_clk cycles from a cycle with probe_valid high in an earlier run, phase 0
  // being a trigger sampled in such a cycle. The chip counter runs free from the DFE reset on, so the phase holds
  // between runs.
  task automatic test_trigger_phase();
    int delays [2];
    int latency [32];
    int taken_edge;
    int shortest;
    int longest;

    delays       = '{2, 37};
    rx_mode      = 0;
    model_active = 1'b1;
    watchdog_ps  = 64'd5000000000;

    // Run once to find the chip enable and to leave old words in the delay line
    start_run(4, 5, 4'hF);
    stop_in_period(0);
    wait_matrices(1, 100);
    if (chip_edge < 0) begin
      fail("no chip enable seen in the first run");
    end

    foreach (delays[d]) begin
      for (int phase = 0; phase < 32; phase++) begin
        prepare_run(4, delays[d], 4'hF);
        repeat (100) @(posedge dfe_clk);

        // Raise slot_trigger for the one cycle that the DFE logic samples at this phase
        while ((dfe_edge + 1 - chip_edge) % 32 != phase) begin
          @(posedge dfe_clk);
        end
        slot_trigger <= 1'b1;
        taken_edge = dfe_edge + 1;
        @(posedge dfe_clk);
        slot_trigger <= 1'b0;

        // Compare the run's matrix with the model
        stop_in_period(0);
        wait_matrices(1, 100);
        check_sets(1, $sformatf("delay %0d, phase %0d", delays[d], phase));
        if (model_matrices != 1) begin
          fail($sformatf("delay %0d, phase %0d: %0d matrices compared with the model", delays[d], phase,
                         model_matrices));
        end
        latency[phase] = chip_zero_edge - taken_edge;
        $display("  delay %0d, phase %2d: chip 0 %2d cycles after the trigger, %0d data beats off the model",
                 delays[d], phase, latency[phase], model_misses);
      end

      // Check that chip 0 came with the first chip enable after the trigger, whatever the phase
      shortest = latency[0];
      longest  = latency[0];
      foreach (latency[phase]) begin
        shortest = latency[phase] < shortest ? latency[phase] : shortest;
        longest  = latency[phase] > longest ? latency[phase] : longest;
      end
      if (shortest < 1 || longest - shortest != 31) begin
        fail($sformatf("delay %0d: chip 0 came %0d to %0d cycles after the trigger", delays[d], shortest, longest));
      end
    end
    wait_idle_gates("after the trigger phases");
  endtask

  // Hold the sender until chip first + lead has been sent, then send six sets back to back. Their words exist, so
  // rx_tready must stay high in every cycle of the burst.
  task automatic send_burst(input int first, input int lead, input string what);
    int beats;
    int cycles;
    int low;
    int first_low;

    while (run_chips <= first + lead) begin
      @(posedge dfe_clk);
    end
    if (run_sets != first) begin
      fail($sformatf("%s: sender not held at set %0d (%0d sets taken)", what, first, run_sets));
    end
    rx_hold_set = 1 << 30;

    beats     = 0;
    cycles    = 0;
    low       = 0;
    first_low = -1;
    while (beats < 24 && cycles < 200) begin
      @(posedge dfe_clk);
      if (rx_tvalid) begin
        if (rx_tready) begin
          beats++;
        end else begin
          first_low = low == 0 ? cycles : first_low;
          low++;
        end
        cycles++;
      end
    end
    if (low > 0 || beats < 24) begin
      fail($sformatf("%s: rx_tready low in %0d cycles of the burst after chip %0d, first %0d cycles after set %0d began",
                     what, low, first + lead, first_low, first));
    end
    $display("  %s: sets %0d to %0d after chip %0d in %0d cycles, rx_tready low in %0d", what, first, first + 5,
             first + lead, cycles, low);
  endtask

  task automatic test_tready_burst();
    int    leads [4];
    int    delays [4];
    int    first;
    string what;

    leads        = '{5, 6, 7, 5};
    delays       = '{1, 4, 17, 60};
    rx_mode      = 0;
    model_active = 1'b1;

    // Burst at the start of a run from idle, then at the start of period 1 as groups 2 and 3 rejoin
    for (int i = 0; i < 8; i++) begin
      first = i < 4 ? 0 : 512;
      if (i < 4) begin
        what = $sformatf("run start, delay %0d", delays[i]);
      end else begin
        what = $sformatf("groups 2 and 3 rejoin, delay %0d", delays[i % 4]);
      end
      wait_idle_gates("before the burst");
      rx_hold_set = first;
      prepare_run(4, delays[i % 4], i < 4 ? 4'hF : 4'h3);
      if (i >= 4) begin
        for (int n = 1; n < 64; n++) begin
          period_mask[n] = 4'hF;
        end
      end
      trigger();

      // Enable all four groups from period 1 on
      if (i >= 4) begin
        while (run_sets < 256) begin
          @(posedge dfe_clk);
        end
        csr_wr(6'h05, 32'hF);
      end

      send_burst(first, leads[i % 4], what);
      stop_in_period(first / 512);
      wait_matrices(first / 512 + 1, 200);
      check_sets(first / 512 + 1, what);
    end

    if (model_matrices != 2) begin
      fail($sformatf("%0d matrices of the last run compared with the model", model_matrices));
    end
    wait_idle_gates("after the bursts");
  endtask

  // Wait until the far end has taken every transfer sent on a crossing
  task automatic wait_crossing(input int c);
    int cycles;
    cycles = 0;
    while (crossing_accepts(c) != crossing_sends(c) && cycles < 1000) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (crossing_accepts(c) != crossing_sends(c)) begin
      fail($sformatf("%s crossing: %0d of %0d transfers taken", crossing_name(c), crossing_accepts(c),
                     crossing_sends(c)));
    end
  endtask

  // Require an odd count of transfers on a crossing, so that its request stands high when the reset parks it
  task automatic need_odd(input int c, input string what);
    wait_crossing(c);
    if (crossing_sends(c) % 2 != 1) begin
      fail($sformatf("%s: %0d transfers on the %s crossing, the case needs an odd count", what, crossing_sends(c),
                     crossing_name(c)));
    end
  endtask

  task automatic show_crossings(input string what);
    string counts;
    counts = "";
    for (int c = 0; c < CROSSINGS; c++) begin
      counts = {counts, $sformatf(" %s %0d,", crossing_name(c), crossing_sends(c))};
    end
    $display("  %s; transfers since the links came up:%s", what, counts.substr(0, counts.len() - 2));
  endtask

  // Reset one domain with its up flag falling one edge of its clock after the rest of the domain, as reset-net skew
  // can leave it. The force acts on up rather than on the request flops, so that it models the skew wherever the
  // crossings park their requests.
  task automatic skewed_reset(input string domain);
    case (domain)
      "DFE": begin
        @(posedge dfe_clk);
        if (dut.u_dfe_reset.up !== 1'b1) begin
          fail("DFE logic not up before its reset");
        end
        force dut.u_dfe_reset.up = 1'b1;
        dfe_rst_n <= 1'b0;
        @(posedge dfe_clk);
        if (dut.dfe_rst_n_sync !== 1'b0) begin
          fail("DFE reset not synchronized low at the first edge");
        end
        @(negedge dfe_clk);
        release dut.u_dfe_reset.up;
        @(posedge dfe_clk);
        #1;
        if (dut.u_dfe_reset.up !== 1'b0) begin
          fail("DFE up flag did not fall one edge late");
        end
        repeat (6) @(posedge dfe_clk);
        dfe_rst_n <= 1'b1;
      end
      "register": begin
        @(posedge reg_clk);
        if (dut.u_reg_reset.up !== 1'b1) begin
          fail("register logic not up before its reset");
        end
        force dut.u_reg_reset.up = 1'b1;
        reg_rst_n <= 1'b0;
        @(posedge reg_clk);
        if (dut.reg_rst_n_sync !== 1'b0) begin
          fail("register reset not synchronized low at the first edge");
        end
        @(negedge reg_clk);
        release dut.u_reg_reset.up;
        @(posedge reg_clk);
        #1;
        if (dut.u_reg_reset.up !== 1'b0) begin
          fail("register up flag did not fall one edge late");
        end
        repeat (6) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
      "core": begin
        @(posedge core_clk);
        if (dut.u_core_reset.up !== 1'b1) begin
          fail("core logic not up before its reset");
        end
        force dut.u_core_reset.up = 1'b1;
        core_rst_n <= 1'b0;
        @(posedge core_clk);
        if (dut.core_rst_n_sync !== 1'b0) begin
          fail("core reset not synchronized low at the first edge");
        end
        @(negedge core_clk);
        release dut.u_core_reset.up;
        @(posedge core_clk);
        #1;
        if (dut.u_core_reset.up !== 1'b0) begin
          fail("core up flag did not fall one edge late");
        end
        repeat (6) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      default: fail($sformatf("no domain %s", domain));
    endcase
  endtask

  task automatic test_reset_skew();
    string       domain [4];
    string       label [4];
    logic [31:0] frames;
    logic [31:0] cycles;
    logic [31:0] rdata;

    domain       = '{"DFE", "DFE", "register", "core"};
    label        = '{"DFE reset after a run", "DFE reset in period 1", "register reset with the sounder armed",
                     "core reset after a run"};
    rx_mode      = 0;
    model_active = 1'b1;

    // Keep the four cases in one loop body, since Verilator inlines every task call into the test
    foreach (domain[k]) begin
      if (k > 0) begin
        reset_all();
        csr_first_write = 1'b1;
      end

      // Count one clear and hold the matrix port before the register reset, so that two overruns are counted
      if (k == 2) begin
        csr_wr(6'h01, 32'h8);
        ready_hold = 1'b1;
      end

      // Run up to the reset, which comes in period 1 or after the run
      start_run(4, k == 2 ? 1 : 3, 4'hF);
      if (k == 1) begin
        wait_matrices(1, 100);
        while (run_sets < 512 + 200) begin
          @(posedge dfe_clk);
        end
      end else begin
        stop_in_period(k == 2 ? 2 : 0);
        if (k == 2) begin
          wait_register(6'h06, 32'd2, 100);
        end else begin
          wait_matrices(1, 100);
        end
        wait_status(2, 1'b0, 20);
      end

      // Even out the command count with a write of the same DELAY, so that the arm leaves it odd
      if (k == 2) begin
        wait_crossing(0);
        if (crossing_sends(0) % 2 == 1) begin
          csr_wr(6'h04, 32'd1);
        end
        csr_wr(6'h01, 32'h1);
        wait_status(0, 1'b1, 5);
        need_odd(1, label[k]);
      end

      // Require an odd count on control for a DFE reset, command for a register reset and answer for a core reset
      need_odd(k < 2 ? 4 : k == 2 ? 0 : 5, label[k]);
      show_crossings(label[k]);
      csr_rd(6'h07, frames);
      csr_rd(6'h08, cycles);
      if (frames == 32'd0 || cycles == 32'd0) begin
        fail($sformatf("%s: FRAME_COUNT %0d and BLOCK_CYCLES %0d before the reset", label[k], frames, cycles));
      end

      skewed_reset(domain[k]);

      // Wait for the domain to come up, the run to end and the status to be mirrored again
      if (k == 2) begin
        csr_first_write = 1'b1;
      end else begin
        wait_status(k == 3 ? 11 : 10, 1'b0, 5);
      end
      wait_status(1, 1'b0, 20);
      repeat (30000) @(posedge core_clk);

      // Check that only the core reset cleared the counts, and that no command or clear ran again
      csr_expect(6'h02, k == 2 ? 32'h8 : 32'h0, {"STATUS after a skewed ", label[k]});
      csr_expect(6'h06, k == 2 ? 32'd2 : 32'd0, {"OVERRUN_COUNT after a skewed ", label[k]});
      csr_expect(6'h07, k == 3 ? 32'd0 : frames, {"FRAME_COUNT after a skewed ", label[k]});
      csr_rd(6'h08, rdata);
      if (k == 3 ? rdata != 32'd0 : k == 1 ? rdata < cycles : rdata != cycles) begin
        fail($sformatf("BLOCK_CYCLES after a skewed %s: %0d, before it %0d", label[k], rdata, cycles));
      end
      if (matrices != (k == 2 ? 0 : 1)) begin
        fail($sformatf("%0d matrices after a skewed %s", matrices, label[k]));
      end

      // Read the matrix that waited through the register reset
      if (k == 2) begin
        ready_hold = 1'b0;
        wait_matrices(1, 100);
        repeat (2000) @(posedge reg_clk);
        csr_expect(6'h02, 32'd0, "STATUS once the matrix is read");
      end
    end

    // Run once more after the resets
    start_run(4, 3, 4'hF);
    stop_in_period(0);
    wait_matrices(1, 100);
    check_sets(1, "run after the skewed resets");
    if (model_matrices != 1) begin
      fail("matrix after the skewed resets not compared with the model");
    end
  endtask


  // Start these tests from initial blocks of their own. Verilator inlines every task that a test calls into the
  // block that calls it, and a single block for every test takes about three times as long to build.
  logic test_ready = 1'b0;
  logic test_over = 1'b0;

  initial begin
    wait (test_ready);
    if (test_name == "trigger_phase") begin
      test_trigger_phase();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "tready_burst") begin
      test_tready_burst();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_skew") begin
      test_reset_skew();
      test_over = 1'b1;
    end
  end

  initial begin
    for (int i = 0; i < 4096; i++) begin
      tag_to_set[i] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "csr";
    end
    reset_all();
    test_ready = 1'b1;
    case (test_name)
      "csr":           test_csr();
      "run":           test_run(5, 0);
      "delay1":        test_run(1, 30);
      "delay256":      test_run(256, 10);
      "catch_up":      test_catch_up();
      "mask":          test_mask();
      "overrun":       test_overrun();
      "tlast":         test_tlast();
      "fifo":          test_fifo();
      "bist":          test_bist();
      "reset_reg":     test_reset_reg();
      "reset_dfe":     test_reset_dfe();
      "reset_core":    test_reset_core();
      "fields":        test_fields();
      "trigger_phase": wait (test_over);
      "tready_burst":  wait (test_over);
      "reset_skew":    wait (test_over);
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("TEST %s PASS", test_name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", test_name, errors);
    end
    $finish;
  end

  // Watchdog, which a long test may move on
  longint watchdog_ps = 2000000000;

  initial begin
    while ($time < watchdog_ps) begin
      #1000000;
    end
    $display("watchdog: chips %0d, sets %0d, matrices %0d, beat %0d", run_chips, run_sets, matrices, beat_index);
    $display("TEST %s FAIL (watchdog)", test_name);
    $finish;
  end

endmodule

// Transfers of one crossing

module lcs_handshake_monitor (
  input logic src_clk,
  input logic src_rst_n,
  input logic src_link,
  input logic src_send,
  input logic dst_clk,
  input logic dst_link,
  input logic dst_accept,
  input logic dst_pending
);

  int sends = 0;
  int accepts = 0;

  // Count the sends that toggle the request
  always @(posedge src_clk) begin
    if (src_rst_n === 1'b1 && src_link === 1'b1 && src_send === 1'b1) begin
      sends++;
    end
  end

  // Count again from zero once both ends have seen the link down, and take no transfer that was not sent
  always @(posedge dst_clk) begin
    if (src_link === 1'b0 && dst_link === 1'b0) begin
      sends   = 0;
      accepts = 0;
    end else if (dst_accept === 1'b1 && dst_pending === 1'b1) begin
      accepts++;
      if (accepts > sends) begin
        lcs_top_tb.fail($sformatf("%m: far end took transfer %0d with %0d sent since the link came up", accepts,
                                  sends));
      end
    end
  end

endmodule
