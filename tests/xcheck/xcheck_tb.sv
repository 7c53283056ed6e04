// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_HALF = 0.44445;
  localparam realtime DFE_HALF = 1.01725;
  localparam realtime REG_HALF = 2.5;
  // Start checking an output 16 cycles of its clock into the first reset, because the reset
  // synchronizers and the partition's registered reset need a few cycles to act
  localparam int SETTLE_CYCLES = 16;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  int   unknown_count = 0;
  int   check_count = 0;
  int   failures = 0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial $timeformat(-9, 3, " ns", 0);

  // Report the first unknown cycle of one output and count the others
  task automatic check_known(string name, logic value, ref int seen);
    check_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (seen == 0) begin
        $display("xcheck: FAIL %s is %b at %0t", name, value, $realtime);
      end
      seen++;
    end
  endtask

`ifdef LCS_TOP
  logic         dfe_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         dfe_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         csr_req = 1'b0;
  logic [5:0]   csr_addr = 6'd0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire  [63:0]  mat_data;
  wire          mat_valid;
  wire          mat_last;
  wire  [31:0]  probe_chip;
  wire          probe_valid;
  wire          probe_start;
  wire          rx_tready;
  wire  [29:0]  scan_out;
  bit           check_core = 1'b0;
  bit           check_dfe = 1'b0;
  bit           check_reg = 1'b0;
  int           seen [6];

  always #(DFE_HALF) dfe_clk = ~dfe_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  lcs_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .dfe_clk      (dfe_clk),
    .dfe_rst_n    (dfe_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rx_tdata     (128'd0),
    .rx_tvalid    (1'b0),
    .rx_tlast     (1'b0),
    .rx_tready    (rx_tready),
    .probe_chip   (probe_chip),
    .probe_valid  (probe_valid),
    .probe_start  (probe_start),
    .slot_trigger (1'b0),
    .csr_req      (csr_req),
    .csr_write    (1'b0),
    .csr_addr     (csr_addr),
    .csr_wdata    (32'd0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .mat_data     (mat_data),
    .mat_valid    (mat_valid),
    .mat_last     (mat_last),
    .mat_ready    (1'b1),
    .scan_en      (1'b0),
    .scan_in      (30'd0),
    .scan_out     (scan_out)
  );

  // Control outputs by clock, with the partitions' own outputs inside the top
  localparam string PART_OUTPUTS [7] = '{"peak_valid", "dump_valid", "dump_last", "stat_busy", "stat_valid",
                                         "bist_done", "bist_fail"};
  wire [6:0] part_control [4];
  int        part_seen [4][7];

  assign part_control[0] = {dut.u_part0.bist_fail, dut.u_part0.bist_done, dut.u_part0.stat_valid, dut.u_part0.stat_busy,
                            dut.u_part0.dump_last, dut.u_part0.dump_valid, dut.u_part0.peak_valid};
  assign part_control[1] = {dut.u_part1.bist_fail, dut.u_part1.bist_done, dut.u_part1.stat_valid, dut.u_part1.stat_busy,
                            dut.u_part1.dump_last, dut.u_part1.dump_valid, dut.u_part1.peak_valid};
  assign part_control[2] = {dut.u_part2.bist_fail, dut.u_part2.bist_done, dut.u_part2.stat_valid, dut.u_part2.stat_busy,
                            dut.u_part2.dump_last, dut.u_part2.dump_valid, dut.u_part2.peak_valid};
  assign part_control[3] = {dut.u_part3.bist_fail, dut.u_part3.bist_done, dut.u_part3.stat_valid, dut.u_part3.stat_busy,
                            dut.u_part3.dump_last, dut.u_part3.dump_valid, dut.u_part3.peak_valid};

  always @(negedge core_clk) begin
    if (check_core) begin
      check_known("mat_valid", mat_valid, seen[0]);
      check_known("mat_last", mat_last, seen[1]);
      for (int part = 0; part < 4; part++) begin
        for (int output_index = 0; output_index < 7; output_index++) begin
          check_known($sformatf("u_part%0d.%s", part, PART_OUTPUTS[output_index]), part_control[part][output_index],
                      part_seen[part][output_index]);
        end
      end
    end
  end

  always @(negedge dfe_clk) begin
    if (check_dfe) begin
      check_known("rx_tready", rx_tready, seen[2]);
      check_known("probe_valid", probe_valid, seen[3]);
      check_known("probe_start", probe_start, seen[4]);
    end
  end

  always @(negedge reg_clk) begin
    if (check_reg) begin
      check_known("csr_ack", csr_ack, seen[5]);
    end
  end

  // Read one register; its answer must be known, and equal to the expected value where one is given
  task automatic read_register(logic [5:0] address, logic [31:0] expected, string name);
    int cycles;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_addr <= address;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < 16);
    csr_req <= 1'b0;
    if (csr_ack !== 1'b1) begin
      $display("xcheck: FAIL no csr_ack for %s within 16 cycles", name);
      failures++;
    end else if ($isunknown(csr_rdata) || (!$isunknown(expected) && csr_rdata !== expected)) begin
      $display("xcheck: FAIL %s reads %h, expected %h", name, csr_rdata, expected);
      failures++;
    end else begin
      $display("xcheck: %s reads %h after %0d cycles", name, csr_rdata, cycles);
    end
  endtask

  // Assert one domain's reset alone for its own clock's cycles, then release it
  task automatic reset_alone(string name);
    $display("xcheck: %s asserted alone", name);
    case (name)
      "core_rst_n": begin
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      "dfe_rst_n": begin
        @(posedge dfe_clk);
        dfe_rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge dfe_clk);
        dfe_rst_n <= 1'b1;
      end
      default: begin
        @(posedge reg_clk);
        reg_rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
    endcase
    repeat (IDLE_CYCLES / 4) @(posedge reg_clk);
  endtask

  initial begin
    $display("xcheck: lcs_top, all resets asserted from time 0");
    fork
      begin repeat (SETTLE_CYCLES) @(posedge core_clk); check_core = 1'b1; end
      begin repeat (SETTLE_CYCLES) @(posedge dfe_clk); check_dfe = 1'b1; end
      begin repeat (SETTLE_CYCLES) @(posedge reg_clk); check_reg = 1'b1; end
    join
    repeat (RESET_CYCLES) @(posedge reg_clk);

    // Release the domains one after another
    @(posedge reg_clk) reg_rst_n <= 1'b1;
    repeat (5) @(posedge dfe_clk);
    dfe_rst_n <= 1'b1;
    repeat (7) @(posedge core_clk);
    core_rst_n <= 1'b1;
    $display("xcheck: resets released at %0t", $realtime);
    repeat (IDLE_CYCLES / 4) @(posedge reg_clk);

    read_register(6'h00, 32'h4C43_5301, "ID");
    read_register(6'h02, 32'hxxxx_xxxx, "STATUS");
    reset_alone("core_rst_n");
    reset_alone("dfe_rst_n");
    reset_alone("reg_rst_n");
    read_register(6'h00, 32'h4C43_5301, "ID");
    read_register(6'h02, 32'hxxxx_xxxx, "STATUS");
    report_result();
  end
`else
  logic        bist_start = 1'b0;
  wire  [4:0]  peak_exp;
  wire         peak_valid;
  wire  [31:0] dump_data;
  wire         dump_valid;
  wire         dump_last;
  wire         stat_busy;
  wire  [13:0] stat_cycles;
  wire         stat_valid;
  wire         bist_done;
  wire         bist_fail;
  wire  [5:0]  scan_out;
  bit          check_core = 1'b0;
  int          seen [7];

  lcs_part dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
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
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     (6'd0),
    .scan_out    (scan_out)
  );

  // Control outputs, every one-bit output of the partition
  always @(negedge core_clk) begin
    if (check_core) begin
      check_known("peak_valid", peak_valid, seen[0]);
      check_known("dump_valid", dump_valid, seen[1]);
      check_known("dump_last", dump_last, seen[2]);
      check_known("stat_busy", stat_busy, seen[3]);
      check_known("stat_valid", stat_valid, seen[4]);
      check_known("bist_done", bist_done, seen[5]);
      check_known("bist_fail", bist_fail, seen[6]);
    end
  end

  initial begin
    $display("xcheck: lcs_part, core_rst_n asserted from time 0");
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    check_core = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    $display("xcheck: reset released at %0t", $realtime);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Reset again in mid-idle, then release
    core_rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    $display("xcheck: second reset released at %0t", $realtime);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    report_result();
  end
`endif

  // Sum up
  task automatic report_result();
    $display("xcheck: %0d samples of control outputs, %0d unknown", check_count, unknown_count);
    if (unknown_count == 0 && failures == 0 && check_count > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

endmodule
