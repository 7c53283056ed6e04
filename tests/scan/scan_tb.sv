// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

`ifdef LCS_TOP
  localparam int CHAINS = 30;
`else
  localparam int CHAINS = 6;
`endif
  localparam int PATTERN = 128;
  localparam int MAX_LENGTH = 2000;
  localparam realtime HALF_PERIOD = 5.0;

  logic                clk = 1'b0;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  int                  length [CHAINS];
  bit                  inverting [CHAINS];
  bit                  traced [CHAINS];
  bit [PATTERN-1:0]    pattern [CHAINS];
  int                  matched [CHAINS];
  int                  first_miss [CHAINS];
  logic                miss_expected [CHAINS];
  logic                miss_seen [CHAINS];

  // Shift clock of 100 MHz on every clock port
  always #(HALF_PERIOD) clk = ~clk;

`ifdef LCS_TOP
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  wire [63:0]  mat_data;
  wire         mat_valid;
  wire         mat_last;
  wire [31:0]  probe_chip;
  wire         probe_valid;
  wire         probe_start;
  wire         rx_tready;

  lcs_top dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .dfe_clk      (clk),
    .dfe_rst_n    (1'b1),
    .reg_clk      (clk),
    .reg_rst_n    (1'b1),
    .rx_tdata     (128'd0),
    .rx_tvalid    (1'b0),
    .rx_tlast     (1'b0),
    .rx_tready    (rx_tready),
    .probe_chip   (probe_chip),
    .probe_valid  (probe_valid),
    .probe_start  (probe_start),
    .slot_trigger (1'b0),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     (6'd0),
    .csr_wdata    (32'd0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .mat_data     (mat_data),
    .mat_valid    (mat_valid),
    .mat_last     (mat_last),
    .mat_ready    (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire [4:0]   peak_exp;
  wire         peak_valid;
  wire [31:0]  dump_data;
  wire         dump_valid;
  wire         dump_last;
  wire         stat_busy;
  wire [13:0]  stat_cycles;
  wire         stat_valid;
  wire         bist_done;
  wire         bist_fail;

  lcs_part dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .smp_data    (32'd0),
    .smp_valid   (1'b0),
    .smp_first   (1'b0),
    .smp_flags   (4'd0),
    .peak_exp    (peak_exp),
    .peak_valid  (peak_valid),
    .exp_data    (5'd0),
    .exp_valid   (1'b0),
    .dump_data   (dump_data),
    .dump_valid  (dump_valid),
    .dump_last   (dump_last),
    .stat_busy   (stat_busy),
    .stat_cycles (stat_cycles),
    .stat_valid  (stat_valid),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Read the chain table that the tracer derived from the netlist
  task automatic read_chains(string path);
    int handle;
    int index;
    int flops;
    int invert;
    int ok;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "no chain table at %s", path);
    end
    while ($fscanf(handle, "%d %d %d %d", index, flops, invert, ok) == 4) begin
      if (index < 0 || index >= CHAINS || flops > MAX_LENGTH) begin
        $fatal(1, "chain table line out of range: %0d %0d", index, flops);
      end
      length[index] = flops;
      inverting[index] = invert[0];
      traced[index] = ok[0];
    end
    $fclose(handle);
  endtask

  initial begin
    string path;
    int longest;
    int seed;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "give the chain table with +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    foreach (length[chain]) begin
      length[chain] = -1;
    end
    read_chains(path);

    // Draw one pattern a chain, with a leading 0011 so that both edges are shifted early
    longest = 0;
    foreach (pattern[chain]) begin
      if (length[chain] < 0) begin
        $fatal(1, "the chain table has no line for chain %0d", chain);
      end
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = bit_index < 4 ? (bit_index >= 2) : $urandom(seed * 7919 + chain * PATTERN + bit_index) % 2;
      end
      matched[chain] = 0;
      first_miss[chain] = -1;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $display("shift: %0d chains, longest %0d flops, %0d pattern bits each", CHAINS, longest, PATTERN);

    // Shift, sampling scan_out and driving scan_in between rising edges
    scan_en = 1'b1;
    scan_in = '0;
    @(negedge clk);
    for (int shift = 0; shift < longest + PATTERN; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = shift - length[chain];
        if (position >= 0 && position < PATTERN) begin
          expected = pattern[chain][position] ^ inverting[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else if (first_miss[chain] < 0) begin
            first_miss[chain] = position;
            miss_expected[chain] = expected;
            miss_seen[chain] = scan_out[chain];
          end
        end
        scan_in[chain] = shift < PATTERN ? pattern[chain][shift] : 1'b0;
      end
      if (shift % 250 == 0) begin
        $display("shift: %0d of %0d edges", shift, longest + PATTERN);
      end
      @(negedge clk);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (traced[chain] && matched[chain] == PATTERN) begin
        passed++;
        $display("chain %0d: pass, %0d flops, %0s, %0d of %0d bits at scan_out", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", matched[chain], PATTERN);
      end else begin
        failed++;
        if (first_miss[chain] >= 0) begin
          $display("chain %0d: FAIL, %0d of %0d bits at scan_out, first miss at bit %0d: expected %b, seen %b",
                   chain, matched[chain], PATTERN, first_miss[chain], miss_expected[chain], miss_seen[chain]);
        end else begin
          $display("chain %0d: FAIL, the pattern passed but the netlist trace did not", chain);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
