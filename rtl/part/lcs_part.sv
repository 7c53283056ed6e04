// Correlator partition

module lcs_part #(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [31:0]  smp_data,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [3:0]   smp_flags,

  output logic [4:0]   peak_exp,
  output logic         peak_valid,
  input  logic [4:0]   exp_data,
  input  logic         exp_valid,

  output logic [31:0]  dump_data,
  output logic         dump_valid,
  output logic         dump_last,

  output logic         stat_busy,
  output logic [13:0]  stat_cycles,
  output logic         stat_valid,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int BANKS = LANES / 4;

  logic                rst_n;

  logic                write_now;
  logic [7:0]          write_addr;
  logic [95:0]         write_samples;
  logic [31:0]         write_chips;
  logic                block_done;
  logic                block_half;
  logic                block_first;
  logic                block_last;
  logic                block_chip_seen;
  logic signed [8:0]   block_chip_from;

  logic                sample_read;
  logic                chip_read;
  logic [7:0]          sample_addr;
  logic [7:0]          chip_addr;
  logic                tap_sample_load;
  logic                tap_chip_load;
  logic                group_sample_valid;
  logic                group_chip_valid;
  logic                group_chip_ok;
  logic [2:0]          group_pair;
  logic                group_restart;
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
  logic                dump_busy;

  logic                sweep_request;
  logic [7:0]          sweep_addr;

  logic [BANKS+1:0]    test_select;
  logic                test_ce;
  logic                test_we;
  logic [7:0]          test_addr;
  logic                test_data;

  logic [127:0]        block_rdata;
  logic [31:0]         chip_rdata;
  logic [95:0]         sample_tap;
  logic [31:0]         chip_tap;

  logic [159:0]        lane_sums [BANKS];
  logic [BANKS-1:0]    bank_ce;
  logic [BANKS-1:0]    bank_we;
  logic [7:0]          bank_mem_addr [BANKS];
  logic [63:0]         bank_wdata [BANKS];
  logic [BANKS*64-1:0] bank_rdata;
  logic [BANKS*64-1:0] bank_data;
  logic [BANKS*33-1:0] peaks;

  // Take the reset from the top's synchronizer
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Drive the scan outputs low until the chains are stitched
  assign scan_out = 6'd0;

  lcs_part_ingest u_ingest (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .smp_flags       (smp_flags),
    .write_now       (write_now),
    .write_addr      (write_addr),
    .write_samples   (write_samples),
    .write_chips     (write_chips),
    .block_done      (block_done),
    .block_half      (block_half),
    .block_first     (block_first),
    .block_last      (block_last),
    .block_chip_seen (block_chip_seen),
    .block_chip_from (block_chip_from)
  );

  lcs_pass_seq u_seq (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .block_done         (block_done),
    .block_half         (block_half),
    .block_first        (block_first),
    .block_last         (block_last),
    .block_chip_seen    (block_chip_seen),
    .block_chip_from    (block_chip_from),
    .write_now          (write_now),
    .sample_read        (sample_read),
    .chip_read          (chip_read),
    .sample_addr        (sample_addr),
    .chip_addr          (chip_addr),
    .tap_sample_load    (tap_sample_load),
    .tap_chip_load      (tap_chip_load),
    .group_sample_valid (group_sample_valid),
    .group_chip_valid   (group_chip_valid),
    .group_chip_ok      (group_chip_ok),
    .group_pair         (group_pair),
    .group_restart      (group_restart),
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

  // Block buffer, written by ingest and read by the passes
  lcs_sram_256x128 u_block_buffer (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (write_now || sample_read),
    .we          (write_now),
    .addr        (write_now ? write_addr : sample_addr),
    .wdata       ({32'd0, write_samples}),
    .bist_sel    (test_select[0]),
    .bist_ce     (test_ce),
    .bist_we     (test_we),
    .bist_addr   (test_addr),
    .bist_data   (test_data),
    .rdata       (block_rdata)
  );

  // Chip buffer
  lcs_sram_256x32 u_chip_buffer (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (write_now || chip_read),
    .we          (write_now),
    .addr        (write_now ? write_addr : chip_addr),
    .wdata       (write_chips),
    .bist_sel    (test_select[1]),
    .bist_ce     (test_ce),
    .bist_we     (test_we),
    .bist_addr   (test_addr),
    .bist_data   (test_data),
    .rdata       (chip_rdata)
  );

  // Register both buffer outputs beside the macros
  always_ff @(posedge core_clk) begin
    if (tap_sample_load) begin
      sample_tap <= block_rdata[95:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (tap_chip_load) begin
      chip_tap <= chip_rdata;
    end
  end

  // Build a lane group, slice and bank for each pair slot; bank b holds antenna b/2 and probe 2q + b%2
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    lcs_lane_group #(
      .PARITY (bank % 2)
    ) u_group (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .sample_valid (group_sample_valid),
      .chip_valid   (group_chip_valid),
      .chip_ok      (group_chip_ok),
      .pair         (group_pair),
      .restart      (group_restart),
      .sample       (sample_tap[24 * (bank / 2) +: 24]),
      .chips        (chip_tap),
      .sums         (lane_sums[bank])
    );

    lcs_accum_slice u_slice (
      .clk                (core_clk),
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
      .mem_addr           (bank_mem_addr[bank]),
      .mem_wdata          (bank_wdata[bank]),
      .mem_rdata          (bank_rdata[64 * bank +: 64]),
      .read_data          (bank_data[64 * bank +: 64]),
      .peak               (peaks[33 * bank +: 33])
    );

    lcs_sram_256x64 u_bank (
      .clk         (core_clk),
      .test_enable (scan_en),
      .ce          (bank_ce[bank]),
      .we          (bank_we[bank]),
      .addr        (bank_mem_addr[bank]),
      .wdata       (bank_wdata[bank]),
      .bist_sel    (test_select[bank + 2]),
      .bist_ce     (test_ce),
      .bist_we     (test_we),
      .bist_addr   (test_addr),
      .bist_data   (test_data),
      .rdata       (bank_rdata[64 * bank +: 64])
    );
  end

  lcs_dump #(
    .BANKS (BANKS)
  ) u_dump (
    .clk           (core_clk),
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

  lcs_part_bist #(
    .BANKS (BANKS)
  ) u_bist (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_data   (test_data),
    .block_rdata (block_rdata),
    .chip_rdata  (chip_rdata),
    .bank_rdata  (bank_rdata)
  );

  // Report activity
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= seq_busy || dump_busy;
    end
  end

endmodule
