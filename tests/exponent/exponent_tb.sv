// Exponent and rounding unit testbench

module exponent_tb;

  localparam int BANKS      = 8;
  localparam int WORDS      = 256;
  localparam int ENTRIES    = BANKS * WORDS;
  localparam int SWEEPS_MAX = 3;
  localparam int BLOCK_WAIT = 12000;
  localparam int SWEEP_WAIT = 4000;
  localparam int SEQ_WAIT   = 1000;
  localparam int SEQ_DECIDE = 8;
  localparam int ERRORS_MAX = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int reported = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (reported < ERRORS_MAX) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
      reported++;
    end
  endtask

  // Partition side: pass schedule, eight slices, bench banks and the sweep

  logic                block_done = 1'b0;
  logic                capture;
  logic                sched_read;
  logic                sched_write;
  logic [7:0]          sched_addr;
  logic                sched_add;
  logic                sched_fresh;
  logic                sched_peak;
  logic                sched_peak_restart;
  logic                peak_ready;
  logic                seq_busy;
  logic [13:0]         stat_cycles;
  logic                stat_valid;

  logic [159:0]        lane_sums [BANKS];
  logic                sweep_request;
  logic [7:0]          sweep_addr;
  logic [BANKS-1:0]    bank_ce;
  logic [BANKS-1:0]    bank_we;
  logic [7:0]          bank_addr [BANKS];
  logic [63:0]         bank_wdata [BANKS];
  logic [BANKS*64-1:0] bank_rdata;
  logic [BANKS*64-1:0] bank_data;
  logic [BANKS*33-1:0] peaks;

  logic [4:0]          peak_exp;
  logic                peak_valid;
  logic [4:0]          exp_data = '0;
  logic                exp_valid = 1'b0;
  logic [31:0]         dump_data;
  logic                dump_valid;
  logic                dump_last;
  logic                dump_busy;

  lcs_pass_seq u_pass_seq (
    .clk                (clk),
    .rst_n              (rst_n),
    .block_done         (block_done),
    .block_half         (1'b0),
    .block_first        (1'b0),
    .block_last         (1'b1),
    .block_chip_seen    (1'b1),
    .block_chip_from    (9'sd0),
    .write_now          (1'b0),
    .sample_read        (),
    .chip_read          (),
    .sample_addr        (),
    .chip_addr          (),
    .tap_sample_load    (),
    .tap_chip_load      (),
    .group_sample_valid (),
    .group_chip_valid   (),
    .group_chip_ok      (),
    .group_pair         (),
    .group_restart      (),
    .capture            (capture),
    .sched_read         (sched_read),
    .sched_write        (sched_write),
    .sched_addr         (sched_addr),
    .sched_add          (sched_add),
    .sched_fresh        (sched_fresh),
    .sched_peak         (sched_peak),
    .sched_peak_restart (sched_peak_restart),
    .peak_ready         (peak_ready),
    .busy               (seq_busy),
    .stat_cycles        (stat_cycles),
    .stat_valid         (stat_valid)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    lcs_accum_slice u_slice (
      .clk                (clk),
      .rst_n              (rst_n),
      .lane_sums          (lane_sums[bank]),
      .capture            (capture),
      .sched_read         (sched_read),
      .sched_write        (sched_write),
      .sched_addr         (sched_addr),
      .sched_add          (sched_add),
      .sched_fresh        (sched_fresh),
      .sched_peak         (sched_peak),
      .sched_peak_restart (sched_peak_restart),
      .sweep_request      (sweep_request),
      .sweep_addr         (sweep_addr),
      .mem_ce             (bank_ce[bank]),
      .mem_we             (bank_we[bank]),
      .mem_addr           (bank_addr[bank]),
      .mem_wdata          (bank_wdata[bank]),
      .mem_rdata          (bank_rdata[64 * bank +: 64]),
      .read_data          (bank_data[64 * bank +: 64]),
      .peak               (peaks[33 * bank +: 33])
    );
  end

  lcs_dump #(
    .BANKS (BANKS)
  ) u_dump (
    .clk           (clk),
    .rst_n         (rst_n),
    .peak_ready    (peak_ready),
    .peaks         (peaks),
    .peak_exp      (peak_exp),
    .peak_valid    (peak_valid),
    .exp_data      (exp_data),
    .exp_valid     (exp_valid),
    .sched_busy    (sched_read || sched_write),
    .sweep_request (sweep_request),
    .sweep_addr    (sweep_addr),
    .bank_data     (bank_data),
    .dump_data     (dump_data),
    .dump_valid    (dump_valid),
    .dump_last     (dump_last),
    .busy          (dump_busy)
  );

  // Bench banks, read before write like the macro, with a load port for the bench
  logic [63:0] bank_memory [BANKS][WORDS];
  logic        load_enable = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [63:0] load_words [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_memory
    always_ff @(posedge clk) begin
      if (load_enable) begin
        bank_memory[bank][load_addr] <= load_words[bank];
      end else if (bank_ce[bank]) begin
        bank_rdata[64 * bank +: 64] <= bank_memory[bank][bank_addr[bank]];
        if (bank_we[bank]) begin
          bank_memory[bank][bank_addr[bank]] <= bank_wdata[bank];
        end
      end else begin
        bank_rdata[64 * bank +: 64] <= {64{1'bx}};
      end
    end
  end

  // Lane sums of the last block, presented for the pass that is being captured
  logic [31:0] final_i [BANKS][WORDS];
  logic [31:0] final_q [BANKS][WORDS];
  logic [19:0] lane_i [BANKS][WORDS];
  logic [19:0] lane_q [BANKS][WORDS];
  logic [31:0] stored [SWEEPS_MAX][BANKS][WORDS];
  bit          listed [BANKS][WORDS];
  int          pass_count = 0;

  always @(posedge clk) begin
    if (block_done) begin
      pass_count <= 0;
    end else if (capture) begin
      pass_count <= pass_count + 1;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < 4; word++) begin
        lane_sums[bank][40 * word +: 40] = {lane_q[bank][(4 * pass_count + word) % WORDS],
                                            lane_i[bank][(4 * pass_count + word) % WORDS]};
      end
    end
  end

  // Collect the sweep
  logic [31:0] swept [ENTRIES];
  int          swept_count = 0;
  int          swept_last = -1;

  always @(posedge clk) begin
    if (dump_valid) begin
      if (swept_count < ENTRIES) begin
        swept[swept_count] <= dump_data;
      end
      if (dump_last) begin
        swept_last <= swept_count;
      end
      swept_count <= swept_count + 1;
    end
  end

  int peak_pulses = 0;

  always @(posedge clk) begin
    if (peak_valid) begin
      peak_pulses <= peak_pulses + 1;
    end
  end

  task automatic clear_period();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < WORDS; address++) begin
        final_i[bank][address] = '0;
        final_q[bank][address] = '0;
        lane_i[bank][address] = '0;
        lane_q[bank][address] = '0;
        listed[bank][address] = 1'b0;
        for (int sweep = 0; sweep < SWEEPS_MAX; sweep++) begin
          stored[sweep][bank][address] = '0;
        end
      end
    end
  endtask

  // Load each bank with its final value less the lane sum still to come
  task automatic load_banks();
    for (int address = 0; address < WORDS; address++) begin
      @(negedge clk);
      load_enable = 1'b1;
      load_addr = 8'(address);
      for (int bank = 0; bank < BANKS; bank++) begin
        load_words[bank] = {final_q[bank][address] - 32'(signed'(lane_q[bank][address])),
                            final_i[bank][address] - 32'(signed'(lane_i[bank][address]))};
      end
    end
    @(negedge clk);
    load_enable = 1'b0;
  endtask

  task automatic run_period(input string name, input int peak_expected, input int sweep_count,
                            input int sweeps [SWEEPS_MAX]);
    int wait_count;
    int wrong;
    int pulses;
    int entry_errors;

    load_banks();

    // Run the last block's read-modify-writes and wait for the peak
    pulses = peak_pulses;
    @(negedge clk);
    block_done = 1'b1;
    @(negedge clk);
    block_done = 1'b0;
    wait_count = 0;
    while (!peak_valid && wait_count < BLOCK_WAIT) begin
      @(negedge clk);
      wait_count++;
    end
    check(peak_valid, $sformatf("%s: no peak_valid within %0d cycles", name, BLOCK_WAIT));
    check(peak_exp == 5'(peak_expected),
          $sformatf("%s: peak_exp %0d, model e_p %0d", name, peak_exp, peak_expected));
    repeat (4) @(negedge clk);
    check(peak_pulses == pulses + 1, $sformatf("%s: %0d peak_valid pulses", name, peak_pulses - pulses));

    // Compare the banks with the final accumulators
    wrong = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < WORDS; address++) begin
        if (bank_memory[bank][address] !== {final_q[bank][address], final_i[bank][address]}) begin
          if (wrong < 4) begin
            $display("  bank %0d address %0d holds %h, expected %h", bank, address,
                     bank_memory[bank][address], {final_q[bank][address], final_i[bank][address]});
          end
          wrong++;
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d accumulators differ after the last block", name, wrong));

    // Sweep at each exponent and compare every entry
    for (int sweep = 0; sweep < sweep_count; sweep++) begin
      @(negedge clk);
      swept_count = 0;
      swept_last = -1;
      exp_data = 5'(sweeps[sweep]);
      exp_valid = 1'b1;
      @(negedge clk);
      exp_valid = 1'b0;
      exp_data = 5'(~sweeps[sweep]);
      wait_count = 0;
      while (swept_last < 0 && wait_count < SWEEP_WAIT) begin
        @(negedge clk);
        wait_count++;
      end
      repeat (4) @(negedge clk);
      check(swept_count == ENTRIES && swept_last == ENTRIES - 1,
            $sformatf("%s E %0d: %0d entries, dump_last on entry %0d", name, sweeps[sweep], swept_count, swept_last));
      entry_errors = 0;
      for (int entry = 0; entry < ENTRIES && entry < swept_count; entry++) begin
        int bank;
        int address;
        logic [31:0] expected;
        address = entry / BANKS;
        bank = entry % BANKS;
        expected = stored[sweep][bank][address];
        if (listed[bank][address]) begin
          check(swept[entry] === expected,
                $sformatf("%s E %0d: bank %0d address %0d, A = (%0d, %0d): got I %0d Q %0d, model I %0d Q %0d",
                          name, sweeps[sweep], bank, address, signed'(final_i[bank][address]),
                          signed'(final_q[bank][address]), signed'(swept[entry][15:0]), signed'(swept[entry][31:16]),
                          signed'(expected[15:0]), signed'(expected[31:16])));
        end else if (swept[entry] !== 32'd0) begin
          entry_errors++;
        end
      end
      check(entry_errors == 0, $sformatf("%s E %0d: %0d unlisted entries not zero", name, sweeps[sweep], entry_errors));
    end
  endtask

  // Read the partition cases and run them
  task automatic partition_cases(input string path);
    int file;
    int code;
    int count;
    int periods;
    string line;
    string kind;
    string name;
    string next_name;
    string exponents;
    int peak_expected;
    int next_peak;
    int sweep_count;
    int next_count;
    int sweeps [SWEEPS_MAX];
    int next_sweeps [SWEEPS_MAX];
    int bank;
    int address;
    logic [31:0] acc_i;
    logic [31:0] acc_q;
    logic [19:0] sum_i;
    logic [19:0] sum_q;
    logic [31:0] outputs [SWEEPS_MAX];
    int failed_before;
    bit have_period;

    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s", path));
      return;
    end
    have_period = 1'b0;
    periods = 0;
    clear_period();
    failed_before = failed;
    while (1) begin
      line = "";
      code = $fgets(line, file);
      if (code == 0 || line.substr(0, 5) == "period") begin
        if (have_period) begin
          run_period(name, peak_expected, sweep_count, sweeps);
          exponents = "";
          for (int sweep = 0; sweep < sweep_count; sweep++) begin
            exponents = {exponents, $sformatf(" %0d", sweeps[sweep])};
          end
          $display("partition %-20s e_p %2d  swept at E =%-9s  %s", name, peak_expected, exponents,
                   failed == failed_before ? "ok" : "FAIL");
          failed_before = failed;
          periods++;
        end
        if (code == 0) begin
          break;
        end
        // Match exactly the fields present, since a short line makes $sscanf return -1
        next_sweeps = '{default: -1};
        count = $sscanf(line, "%s %s %d %d", kind, next_name, next_peak, next_count);
        case (next_count)
          1: count = $sscanf(line, "%s %s %d %d %d", kind, next_name, next_peak, next_count, next_sweeps[0]);
          2: count = $sscanf(line, "%s %s %d %d %d %d", kind, next_name, next_peak, next_count, next_sweeps[0],
                             next_sweeps[1]);
          3: count = $sscanf(line, "%s %s %d %d %d %d %d", kind, next_name, next_peak, next_count, next_sweeps[0],
                             next_sweeps[1], next_sweeps[2]);
          default: count = 0;
        endcase
        check(count == 4 + next_count, $sformatf("bad period line: %s", line));
        name = next_name;
        peak_expected = next_peak;
        sweep_count = next_count;
        sweeps = next_sweeps;
        clear_period();
        have_period = 1'b1;
      end else if (line.substr(0, 4) == "entry") begin
        outputs = '{default: '0};
        case (sweep_count)
          1: count = $sscanf(line, "%s %d %d %h %h %h %h %h", kind, bank, address, acc_i, acc_q, sum_i, sum_q,
                             outputs[0]);
          2: count = $sscanf(line, "%s %d %d %h %h %h %h %h %h", kind, bank, address, acc_i, acc_q, sum_i, sum_q,
                             outputs[0], outputs[1]);
          default: count = $sscanf(line, "%s %d %d %h %h %h %h %h %h %h", kind, bank, address, acc_i, acc_q, sum_i,
                                   sum_q, outputs[0], outputs[1], outputs[2]);
        endcase
        check(count == 7 + sweep_count && bank < BANKS && address < WORDS, $sformatf("bad entry line: %s", line));
        final_i[bank][address] = acc_i;
        final_q[bank][address] = acc_q;
        lane_i[bank][address] = sum_i;
        lane_q[bank][address] = sum_q;
        listed[bank][address] = 1'b1;
        for (int sweep = 0; sweep < SWEEPS_MAX; sweep++) begin
          stored[sweep][bank][address] = outputs[sweep];
        end
      end
    end
    $fclose(file);
    check(periods > 0, "no partition cases");
  endtask

  // Top side: the sequencer's combine of the partitions' peaks

  logic        seq_set_present = 1'b0;
  logic [14:0] seq_set_flags = '0;
  logic        seq_set_go;
  logic        seq_set_drop;
  logic        seq_set_done = 1'b0;
  logic [13:0] seq_stat_cycles [4];
  logic [4:0]  seq_peak_exp [4];
  logic [3:0]  seq_peak_valid = '0;
  logic [4:0]  seq_exp_data;
  logic [3:0]  seq_exp_valid;
  logic [3:0]  seq_dump_end = '0;
  logic [3:0]  seq_gate_enable;
  logic        store_start;
  logic [4:0]  store_exponent;
  logic [4:0]  store_group_exponent [4];
  logic [3:0]  store_mask;
  logic [15:0] store_frame;
  logic        seq_bist_start;
  logic        control_accept;
  logic        answer_send;
  logic [11:0] answer_word;
  logic        clear_accept;
  logic        status_send;
  logic [47:0] status_word;

  initial begin
    seq_stat_cycles = '{default: '0};
    seq_peak_exp = '{default: '0};
  end

  lcs_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .dfe_link        (1'b1),
    .reg_link        (1'b1),
    .set_present     (seq_set_present),
    .set_flags       (seq_set_flags),
    .set_go          (seq_set_go),
    .set_drop        (seq_set_drop),
    .set_done        (seq_set_done),
    .sets_busy       (1'b0),
    .stat_busy       (4'd0),
    .stat_cycles     (seq_stat_cycles),
    .stat_valid      (4'd0),
    .peak_exp        (seq_peak_exp),
    .peak_valid      (seq_peak_valid),
    .exp_data        (seq_exp_data),
    .exp_valid       (seq_exp_valid),
    .dump_end        (seq_dump_end),
    .gate_enable     (seq_gate_enable),
    .store_start     (store_start),
    .store_exponent  (store_exponent),
    .store_group_exponent (store_group_exponent),
    .store_mask      (store_mask),
    .store_frame     (store_frame),
    .store_busy      (1'b0),
    .matrix_ready    (1'b0),
    .store_done      (1'b0),
    .bist_start      (seq_bist_start),
    .bist_done       (1'b0),
    .bist_fail       (8'd0),
    .control_pending (1'b0),
    .control_accept  (control_accept),
    .control_word    (2'd0),
    .answer_send     (answer_send),
    .answer_busy     (1'b0),
    .answer_word     (answer_word),
    .clear_pending   (1'b0),
    .clear_accept    (clear_accept),
    .status_send     (status_send),
    .status_busy     (1'b0),
    .status_word     (status_word)
  );

  // Offer one set and wait until the sequencer lets it go, then finish its five beats
  task automatic seq_send_set(input logic [14:0] flags);
    int wait_count;
    @(negedge clk);
    seq_set_flags = flags;
    seq_set_present = 1'b1;
    wait_count = 0;
    while (!seq_set_go && wait_count < SEQ_WAIT) begin
      @(negedge clk);
      wait_count++;
    end
    check(seq_set_go, "sequencer never lets a set go");
    @(negedge clk);
    seq_set_present = 1'b0;
    repeat (4) @(negedge clk);
    seq_set_done = 1'b1;
    @(negedge clk);
    seq_set_done = 1'b0;
    seq_set_flags = '0;
  endtask

  task automatic combine_case(input int index, input logic [3:0] mask, input int exponents [4], input int delays [4],
                              input int expected, input int fields [4], input bit first, output int latency);
    int last_report;
    int decided;
    int decisions;
    int horizon;
    int wait_count;
    string what;

    what = $sformatf("combine case %0d, mask %b, e_p %0d %0d %0d %0d, delays %0d %0d %0d %0d", index, mask,
                     exponents[0], exponents[1], exponents[2], exponents[3], delays[0], delays[1], delays[2],
                     delays[3]);

    // Open and close a period
    seq_send_set({4'd0, mask, 3'd0, 1'b0, 1'b1, first, 1'b0});
    seq_send_set({4'd0, mask, 3'd0, 1'b1, 1'b0, 1'b0, 1'b0});

    // Report the peaks, holding each value after its pulse. Partitions outside the mask report too, and must be
    // ignored.
    last_report = -1;
    for (int p = 0; p < 4; p++) begin
      if (mask[p] && delays[p] > last_report) begin
        last_report = delays[p];
      end
      if (!mask[p]) begin
        seq_peak_exp[p] = 5'($urandom_range(31, 0));
      end
    end
    horizon = last_report + SEQ_DECIDE + 8;
    decided = -1;
    decisions = 0;
    for (int step = 0; step <= horizon; step++) begin
      for (int p = 0; p < 4; p++) begin
        seq_peak_valid[p] = step == delays[p];
        if (step == delays[p]) begin
          seq_peak_exp[p] = 5'(exponents[p]);
        end
      end
      @(negedge clk);
      if (store_start) begin
        decisions++;
        decided = step;
        check(store_exponent == 5'(expected), $sformatf("%s: E %0d, model %0d", what, store_exponent, expected));
        check(store_mask == mask, $sformatf("%s: store mask %b", what, store_mask));
        check(seq_exp_valid == mask, $sformatf("%s: exp_valid %b", what, seq_exp_valid));
        check(mask == 4'd0 || seq_exp_data == 5'(expected),
              $sformatf("%s: exp_data %0d, model %0d", what, seq_exp_data, expected));
        for (int p = 0; p < 4; p++) begin
          check(store_group_exponent[p] == 5'(fields[p]),
                $sformatf("%s: group %0d exponent %0d, model %0d", what, p, store_group_exponent[p], fields[p]));
          if (store_group_exponent[p] == 5'(fields[p])) begin
            field_seen[p][fields[p]] = 1'b1;
          end
        end
      end else begin
        check(seq_exp_valid == 4'd0, $sformatf("%s: exp_valid %b without a decision", what, seq_exp_valid));
      end
    end
    seq_peak_valid = '0;
    check(decisions == 1, $sformatf("%s: %0d decisions", what, decisions));
    check(decided > last_report, $sformatf("%s: decided at %0d before the last report at %0d", what, decided,
                                           last_report));
    latency = decided - last_report;

    // End the sweeps and wait until the sequencer is idle
    repeat ($urandom_range(5, 0)) @(negedge clk);
    seq_dump_end = mask;
    @(negedge clk);
    seq_dump_end = '0;
    wait_count = 0;
    while (status_word[0] && wait_count < SEQ_WAIT) begin
      @(negedge clk);
      wait_count++;
    end
    check(!status_word[0], $sformatf("%s: sequencer still busy", what));
  endtask

  // Values carried correctly in each group field of the store
  bit field_seen [4][32];

  task automatic combine_cases(input string path);
    int file;
    int code;
    int count;
    int cases;
    int mask;
    int exponents [4];
    int delays [4];
    int expected;
    int fields [4];
    int missing;
    int latency;
    int latency_max;
    int failed_start;
    int failed_before;
    string line;
    string kind;

    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s", path));
      return;
    end
    cases = 0;
    latency_max = 0;
    failed_start = failed;
    failed_before = failed;
    while (1) begin
      line = "";
      code = $fgets(line, file);
      if (code == 0) begin
        break;
      end
      if (line.substr(0, 6) != "combine") begin
        continue;
      end
      count = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d", kind, mask, exponents[0], exponents[1],
                      exponents[2], exponents[3], delays[0], delays[1], delays[2], delays[3], expected, fields[0],
                      fields[1], fields[2], fields[3]);
      check(count == 15, $sformatf("bad combine line: %s", line));
      combine_case(cases, 4'(mask), exponents, delays, expected, fields, cases == 0, latency);
      if (latency > latency_max) begin
        latency_max = latency;
      end
      cases++;
      if (cases % 200 == 0) begin
        $display("combine %4d cases  %s", cases, failed == failed_before ? "ok" : "FAIL");
        failed_before = failed;
      end
    end
    $fclose(file);
    $display("combine %4d cases in all  %s, exponent at most %0d cycles after the last peak_valid", cases,
             failed == failed_start ? "ok" : "FAIL", latency_max);
    check(cases > 0, "no combine cases");

    // Every group field must have carried each e_p from 0 to 16, so that each of its five bits was set
    missing = 0;
    for (int p = 0; p < 4; p++) begin
      for (int value = 0; value <= 16; value++) begin
        if (!field_seen[p][value]) begin
          missing++;
        end
      end
    end
    check(missing == 0, $sformatf("%0d of the 68 group field values 0 to 16 were never stored", missing));
    $display("group fields: %0d of 68 values 0 to 16 stored in their own field", 68 - missing);
  endtask

  string cases_dir;

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/exponent";
    end
    clear_period();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);

    partition_cases({cases_dir, "/partition.txt"});
    combine_cases({cases_dir, "/combine.txt"});

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
