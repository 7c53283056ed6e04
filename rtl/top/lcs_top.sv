// Frigate-LCS top

module lcs_top (
  input  logic         core_clk,
  input  logic         dfe_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         dfe_rst_n,
  input  logic         reg_rst_n,

  input  logic [127:0] rx_tdata,
  input  logic         rx_tvalid,
  input  logic         rx_tlast,
  output logic         rx_tready,

  output logic [31:0]  probe_chip,
  output logic         probe_valid,
  output logic         probe_start,
  input  logic         slot_trigger,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  output logic [63:0]  mat_data,
  output logic         mat_valid,
  output logic         mat_last,
  input  logic         mat_ready,

  input  logic         scan_en,
  input  logic [29:0]  scan_in,
  output logic [29:0]  scan_out
);

  // Domain resets and their states as seen elsewhere
  logic        core_rst_n_sync;
  logic        dfe_rst_n_sync;
  logic        reg_rst_n_sync;
  logic        core_up;
  logic        dfe_up;
  logic        reg_up;
  logic        dfe_core_up;
  logic        reg_core_up;
  logic        core_dfe_up;
  logic        reg_dfe_up;
  logic        core_reg_up;
  logic        dfe_reg_up;
  logic        dfe_core_up_q;
  logic        reg_core_up_q;
  logic        core_dfe_up_q;
  logic        reg_dfe_up_q;
  logic        core_reg_up_q;
  logic        dfe_reg_up_q;
  logic [1:0]  core_echo;
  logic [1:0]  dfe_echo;
  logic [1:0]  reg_echo;
  logic        core_dfe_link;
  logic        core_reg_link;
  logic        dfe_core_link;
  logic        dfe_reg_link;
  logic        reg_core_link;
  logic        reg_dfe_link;

  // Register to DFE and core
  logic        command_send;
  logic        command_busy;
  logic [27:0] command_word;
  logic [1:0]  command_reply;
  logic        command_pending;
  logic        command_accept;
  logic        clear_send;
  logic        clear_busy;
  logic        clear_pending;
  logic        clear_accept;

  // Status to the register logic
  logic        dfe_status_send;
  logic        dfe_status_busy;
  logic [15:0] dfe_status_word;
  logic        dfe_status_pending;
  logic        dfe_status_accept;
  logic        core_status_send;
  logic        core_status_busy;
  logic [47:0] core_status_word;
  logic        core_status_pending;
  logic        core_status_accept;

  // DFE and core control
  logic        control_send;
  logic        control_busy;
  logic [1:0]  control_word;
  logic        control_pending;
  logic        control_accept;
  logic        answer_send;
  logic        answer_busy;
  logic [11:0] answer_word;
  logic        answer_pending;
  logic        answer_accept;

  // DFE run
  logic        trigger_q;
  logic        run_start;
  logic        run_active;
  logic        run_abort;
  logic        marker_enable;
  logic        stop_pending;
  logic [10:0] run_last_block;
  logic [8:0]  run_delay;
  logic [3:0]  ant_mask;
  logic        dfe_run_q;
  logic        core_dfe_run;
  logic        chips_active;
  logic        chip_push;
  logic [31:0] chip_word;
  logic        run_chip_zero;
  logic        word_push;
  logic [31:0] word;
  logic        word_chip_valid;
  logic        delay_busy;
  logic        tlast_error;
  logic        fifo_error;
  logic        fifo_empty;

  // DFE memory test
  logic        line_bist_start;
  logic        line_bist_cancel;
  logic        line_bist_done;
  logic [0:0]  line_bist_fail;
  logic        line_bist_sel;
  logic        line_bist_ce;
  logic        line_bist_we;
  logic [7:0]  line_bist_addr;
  logic        line_bist_data;
  logic [31:0] line_rdata [1];
  logic        unused_line_part_start;
  logic [3:0]  unused_line_part_fail;

  // Core sets and partitions
  logic         set_present;
  logic [14:0]  set_flags;
  logic         set_go;
  logic         set_drop;
  logic         set_done;
  logic         sets_busy;
  logic [3:0]   gate_enable;
  logic [3:0]   part_clk;
  logic [31:0]  smp_data [4];
  logic [3:0]   smp_valid;
  logic [3:0]   smp_first;
  logic [3:0]   smp_flags [4];
  logic [4:0]   peak_exp [4];
  logic [3:0]   peak_valid;
  logic [4:0]   exp_data;
  logic [3:0]   exp_valid;
  logic [31:0]  dump_data [4];
  logic [3:0]   dump_valid;
  logic [3:0]   dump_last;
  logic [3:0]   dump_end;
  logic [3:0]   stat_busy;
  logic [13:0]  stat_cycles [4];
  logic [3:0]   stat_valid;
  logic [3:0]   part_bist_done;
  logic [3:0]   part_bist_fail;
  logic         part_bist_start;
  logic [5:0]   part_scan_out [4];

  // Matrix store and core memory test
  logic         store_start;
  logic [4:0]   store_exponent;
  logic [4:0]   store_group_exponent [4];
  logic [3:0]   store_mask;
  logic [15:0]  store_frame;
  logic         store_busy;
  logic         matrix_ready;
  logic         store_done;
  logic         core_bist_start;
  logic         core_bist_done;
  logic [3:0]   matrix_bist_fail;
  logic [3:0]   part_bist_result;
  logic         matrix_bist_sel;
  logic         matrix_bist_ce;
  logic         matrix_bist_we;
  logic [7:0]   matrix_bist_addr;
  logic         matrix_bist_data;
  logic [255:0] matrix_rdata [4];

  logic [5:0]   unused_scan;

  // Resets

  lcs_domain_reset #(
    .SETTLE (32)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .echo      (core_echo),
    .rst_n     (core_rst_n_sync),
    .up        (core_up)
  );

  lcs_domain_reset #(
    .SETTLE (16)
  ) u_dfe_reset (
    .clk       (dfe_clk),
    .rst_n_pin (dfe_rst_n),
    .echo      (dfe_echo),
    .rst_n     (dfe_rst_n_sync),
    .up        (dfe_up)
  );

  lcs_domain_reset #(
    .SETTLE (4)
  ) u_reg_reset (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .echo      (reg_echo),
    .rst_n     (reg_rst_n_sync),
    .up        (reg_up)
  );

  // Pass each domain's state to the other two. The register logic starts
  // by taking the others as up, so that a request in its first cycle after
  // a reset is served and the mirrored reset bits read zero.
  lcs_sync u_core_up_dfe (.clk(dfe_clk),  .rst_n(dfe_rst_n_sync),  .d(core_up), .q(dfe_core_up));
  lcs_sync u_reg_up_dfe  (.clk(dfe_clk),  .rst_n(dfe_rst_n_sync),  .d(reg_up),  .q(dfe_reg_up));
  lcs_sync u_dfe_up_core (.clk(core_clk), .rst_n(core_rst_n_sync), .d(dfe_up),  .q(core_dfe_up));
  lcs_sync u_reg_up_core (.clk(core_clk), .rst_n(core_rst_n_sync), .d(reg_up),  .q(core_reg_up));

  lcs_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_up_reg (
    .clk   (reg_clk),
    .rst_n (reg_rst_n_sync),
    .d     (core_up),
    .q     (reg_core_up)
  );

  lcs_sync #(
    .RESET_VALUE (1'b1)
  ) u_dfe_up_reg (
    .clk   (reg_clk),
    .rst_n (reg_rst_n_sync),
    .d     (dfe_up),
    .q     (reg_dfe_up)
  );

  // Register each view in the cycle that parks the handshakes towards that
  // domain, and return it, so that a domain comes up only after the other
  // two have parked their requests and acknowledges towards it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_dfe_up_q <= 1'b0;
      core_reg_up_q <= 1'b0;
    end else begin
      core_dfe_up_q <= core_dfe_up;
      core_reg_up_q <= core_reg_up;
    end
  end

  always_ff @(posedge dfe_clk) begin
    if (!dfe_rst_n_sync) begin
      dfe_core_up_q <= 1'b0;
      dfe_reg_up_q  <= 1'b0;
    end else begin
      dfe_core_up_q <= dfe_core_up;
      dfe_reg_up_q  <= dfe_reg_up;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_sync) begin
      reg_core_up_q <= 1'b0;
      reg_dfe_up_q  <= 1'b0;
    end else begin
      reg_core_up_q <= reg_core_up;
      reg_dfe_up_q  <= reg_dfe_up;
    end
  end

  lcs_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_core_echo (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     ({dfe_core_up_q, reg_core_up_q}),
    .q     (core_echo)
  );

  lcs_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_dfe_echo (
    .clk   (dfe_clk),
    .rst_n (dfe_rst_n_sync),
    .d     ({core_dfe_up_q, reg_dfe_up_q}),
    .q     (dfe_echo)
  );

  lcs_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_reg_echo (
    .clk   (reg_clk),
    .rst_n (reg_rst_n_sync),
    .d     ({core_reg_up_q, dfe_reg_up_q}),
    .q     (reg_echo)
  );

  assign core_dfe_link = core_up && core_dfe_up;
  assign core_reg_link = core_up && core_reg_up;
  assign dfe_core_link = dfe_up && dfe_core_up;
  assign dfe_reg_link  = dfe_up && dfe_reg_up;
  assign reg_core_link = reg_up && reg_core_up;
  assign reg_dfe_link  = reg_up && reg_dfe_up;

  // Register domain

  lcs_csr u_csr (
    .clk                 (reg_clk),
    .rst_n               (reg_rst_n_sync),
    .up                  (reg_up),
    .dfe_up              (reg_dfe_up),
    .core_up             (reg_core_up),
    .csr_req             (csr_req),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata),
    .command_send        (command_send),
    .command_busy        (command_busy),
    .command_word        (command_word),
    .command_reply       (command_reply),
    .clear_send          (clear_send),
    .clear_busy          (clear_busy),
    .dfe_status_pending  (dfe_status_pending),
    .dfe_status_accept   (dfe_status_accept),
    .dfe_status_word     (dfe_status_word),
    .core_status_pending (core_status_pending),
    .core_status_accept  (core_status_accept),
    .core_status_word    (core_status_word)
  );

  // Crossings of commands and status

  lcs_handshake u_command_handshake (
    .src_clk     (reg_clk),
    .src_rst_n   (reg_rst_n_sync),
    .src_link    (reg_dfe_link),
    .src_send    (command_send),
    .src_busy    (command_busy),
    .dst_clk     (dfe_clk),
    .dst_rst_n   (dfe_rst_n_sync),
    .dst_link    (dfe_reg_link),
    .dst_accept  (command_accept),
    .dst_pending (command_pending)
  );

  lcs_handshake u_clear_handshake (
    .src_clk     (reg_clk),
    .src_rst_n   (reg_rst_n_sync),
    .src_link    (reg_core_link),
    .src_send    (clear_send),
    .src_busy    (clear_busy),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_rst_n_sync),
    .dst_link    (core_reg_link),
    .dst_accept  (clear_accept),
    .dst_pending (clear_pending)
  );

  lcs_handshake u_dfe_status_handshake (
    .src_clk     (dfe_clk),
    .src_rst_n   (dfe_rst_n_sync),
    .src_link    (dfe_reg_link),
    .src_send    (dfe_status_send),
    .src_busy    (dfe_status_busy),
    .dst_clk     (reg_clk),
    .dst_rst_n   (reg_rst_n_sync),
    .dst_link    (reg_dfe_link),
    .dst_accept  (dfe_status_accept),
    .dst_pending (dfe_status_pending)
  );

  lcs_handshake u_core_status_handshake (
    .src_clk     (core_clk),
    .src_rst_n   (core_rst_n_sync),
    .src_link    (core_reg_link),
    .src_send    (core_status_send),
    .src_busy    (core_status_busy),
    .dst_clk     (reg_clk),
    .dst_rst_n   (reg_rst_n_sync),
    .dst_link    (reg_core_link),
    .dst_accept  (core_status_accept),
    .dst_pending (core_status_pending)
  );

  lcs_handshake u_control_handshake (
    .src_clk     (dfe_clk),
    .src_rst_n   (dfe_rst_n_sync),
    .src_link    (dfe_core_link),
    .src_send    (control_send),
    .src_busy    (control_busy),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_rst_n_sync),
    .dst_link    (core_dfe_link),
    .dst_accept  (control_accept),
    .dst_pending (control_pending)
  );

  lcs_handshake u_answer_handshake (
    .src_clk     (core_clk),
    .src_rst_n   (core_rst_n_sync),
    .src_link    (core_dfe_link),
    .src_send    (answer_send),
    .src_busy    (answer_busy),
    .dst_clk     (dfe_clk),
    .dst_rst_n   (dfe_rst_n_sync),
    .dst_link    (dfe_core_link),
    .dst_accept  (answer_accept),
    .dst_pending (answer_pending)
  );

  // DFE domain

  lcs_dfe_ctrl u_dfe_ctrl (
    .clk              (dfe_clk),
    .rst_n            (dfe_rst_n_sync),
    .reg_link         (dfe_reg_link),
    .core_link        (dfe_core_link),
    .command_pending  (command_pending),
    .command_accept   (command_accept),
    .command_word     (command_word),
    .command_reply    (command_reply),
    .trigger_q        (trigger_q),
    .run_start        (run_start),
    .run_active       (run_active),
    .run_abort        (run_abort),
    .marker_enable    (marker_enable),
    .stop_pending     (stop_pending),
    .run_last_block   (run_last_block),
    .run_delay        (run_delay),
    .ant_mask         (ant_mask),
    .chips_active     (chips_active),
    .delay_busy       (delay_busy),
    .fifo_empty       (fifo_empty),
    .tlast_error      (tlast_error),
    .fifo_error       (fifo_error),
    .control_send     (control_send),
    .control_busy     (control_busy),
    .control_word     (control_word),
    .answer_pending   (answer_pending),
    .answer_accept    (answer_accept),
    .answer_word      (answer_word),
    .status_send      (dfe_status_send),
    .status_busy      (dfe_status_busy),
    .status_word      (dfe_status_word),
    .line_bist_start  (line_bist_start),
    .line_bist_cancel (line_bist_cancel),
    .line_bist_done   (line_bist_done),
    .line_bist_fail   (line_bist_fail[0])
  );

  lcs_probe_gen u_probe_gen (
    .clk            (dfe_clk),
    .rst_n          (dfe_rst_n_sync),
    .slot_trigger   (slot_trigger),
    .trigger_q      (trigger_q),
    .run_start      (run_start),
    .run_abort      (run_abort),
    .stop_pending   (stop_pending),
    .run_last_block (run_last_block),
    .chips_active   (chips_active),
    .chip_push      (chip_push),
    .chip_word      (chip_word),
    .run_chip_zero  (run_chip_zero),
    .probe_chip     (probe_chip),
    .probe_valid    (probe_valid),
    .probe_start    (probe_start)
  );

  lcs_delay_line u_delay_line (
    .clk             (dfe_clk),
    .rst_n           (dfe_rst_n_sync),
    .test_enable     (scan_en),
    .run_start       (run_start),
    .run_delay       (run_delay),
    .chip_push       (chip_push),
    .chip_word       (chip_word),
    .word_push       (word_push),
    .word            (word),
    .word_chip_valid (word_chip_valid),
    .busy            (delay_busy),
    .bist_sel        (line_bist_sel),
    .bist_ce         (line_bist_ce),
    .bist_we         (line_bist_we),
    .bist_addr       (line_bist_addr),
    .bist_data       (line_bist_data),
    .bist_rdata      (line_rdata[0])
  );

  lcs_mbist #(
    .MEMS  (1),
    .WIDTH (32)
  ) u_line_mbist (
    .clk         (dfe_clk),
    .rst_n       (dfe_rst_n_sync),
    .start       (line_bist_start),
    .cancel      (line_bist_cancel),
    .done        (line_bist_done),
    .mem_fail    (line_bist_fail),
    .part_fail   (unused_line_part_fail),
    .bist_sel    (line_bist_sel),
    .bist_ce     (line_bist_ce),
    .bist_we     (line_bist_we),
    .bist_addr   (line_bist_addr),
    .bist_data   (line_bist_data),
    .rdata       (line_rdata),
    .part_start  (unused_line_part_start),
    .part_done   (4'hF),
    .part_result (4'h0)
  );

  // Receive stream, crossing to the core domain

  lcs_rx_ingest u_rx_ingest (
    .dfe_clk         (dfe_clk),
    .dfe_rst_n       (dfe_rst_n_sync),
    .dfe_up          (dfe_up),
    .dfe_core_link   (dfe_core_link),
    .rx_tdata        (rx_tdata),
    .rx_tvalid       (rx_tvalid),
    .rx_tlast        (rx_tlast),
    .rx_tready       (rx_tready),
    .run_chip_zero   (run_chip_zero),
    .run_active      (run_active),
    .run_abort       (run_abort),
    .marker_enable   (marker_enable),
    .run_last_block  (run_last_block),
    .ant_mask        (ant_mask),
    .word_push       (word_push),
    .word            (word),
    .word_chip_valid (word_chip_valid),
    .tlast_error     (tlast_error),
    .fifo_error      (fifo_error),
    .fifo_empty      (fifo_empty),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .core_dfe_link   (core_dfe_link),
    .set_present     (set_present),
    .set_flags       (set_flags),
    .set_go          (set_go),
    .set_drop        (set_drop),
    .set_done        (set_done),
    .sets_busy       (sets_busy),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .smp_flags       (smp_flags)
  );

  // Pass the run state to the core logic, which opens every partition clock
  // ahead of a probe period's first set
  always_ff @(posedge dfe_clk) begin
    if (!dfe_rst_n_sync) begin
      dfe_run_q <= 1'b0;
    end else if (dfe_run_q != run_active) begin
      dfe_run_q <= run_active;
    end
  end

  lcs_sync u_dfe_run_core (.clk(core_clk), .rst_n(core_rst_n_sync), .d(dfe_run_q), .q(core_dfe_run));

  // Core domain

  lcs_seq u_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .dfe_link        (core_dfe_link),
    .dfe_run         (core_dfe_run),
    .reg_link        (core_reg_link),
    .set_present     (set_present),
    .set_flags       (set_flags),
    .set_go          (set_go),
    .set_drop        (set_drop),
    .set_done        (set_done),
    .sets_busy       (sets_busy),
    .stat_busy       (stat_busy),
    .stat_cycles     (stat_cycles),
    .stat_valid      (stat_valid),
    .peak_exp        (peak_exp),
    .peak_valid      (peak_valid),
    .exp_data        (exp_data),
    .exp_valid       (exp_valid),
    .dump_end        (dump_end),
    .gate_enable     (gate_enable),
    .store_start     (store_start),
    .store_exponent  (store_exponent),
    .store_group_exponent (store_group_exponent),
    .store_mask      (store_mask),
    .store_frame     (store_frame),
    .store_busy      (store_busy),
    .matrix_ready    (matrix_ready),
    .store_done      (store_done),
    .bist_start      (core_bist_start),
    .bist_done       (core_bist_done),
    .bist_fail       ({matrix_bist_fail, part_bist_result}),
    .control_pending (control_pending),
    .control_accept  (control_accept),
    .control_word    (control_word),
    .answer_send     (answer_send),
    .answer_busy     (answer_busy),
    .answer_word     (answer_word),
    .clear_pending   (clear_pending),
    .clear_accept    (clear_accept),
    .status_send     (core_status_send),
    .status_busy     (core_status_busy),
    .status_word     (core_status_word)
  );

  lcs_matrix_store u_matrix_store (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .dump_data      (dump_data),
    .dump_valid     (dump_valid),
    .dump_last      (dump_last),
    .dump_end       (dump_end),
    .store_start    (store_start),
    .store_exponent (store_exponent),
    .store_group_exponent (store_group_exponent),
    .store_mask     (store_mask),
    .store_frame    (store_frame),
    .store_busy     (store_busy),
    .matrix_ready   (matrix_ready),
    .store_done     (store_done),
    .mat_data       (mat_data),
    .mat_valid      (mat_valid),
    .mat_last       (mat_last),
    .mat_ready      (mat_ready),
    .bist_sel       (matrix_bist_sel),
    .bist_ce        (matrix_bist_ce),
    .bist_we        (matrix_bist_we),
    .bist_addr      (matrix_bist_addr),
    .bist_data      (matrix_bist_data),
    .bist_rdata     (matrix_rdata)
  );

  lcs_mbist #(
    .MEMS  (4),
    .WIDTH (256)
  ) u_core_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .start       (core_bist_start),
    .cancel      (1'b0),
    .done        (core_bist_done),
    .mem_fail    (matrix_bist_fail),
    .part_fail   (part_bist_result),
    .bist_sel    (matrix_bist_sel),
    .bist_ce     (matrix_bist_ce),
    .bist_we     (matrix_bist_we),
    .bist_addr   (matrix_bist_addr),
    .bist_data   (matrix_bist_data),
    .rdata       (matrix_rdata),
    .part_start  (part_bist_start),
    .part_done   (part_bist_done),
    .part_result (part_bist_fail)
  );

  // Partitions, each on its own gated clock

  for (genvar p = 0; p < 4; p++) begin : g_part
    lcs_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (gate_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (part_clk[p])
    );
  end

  lcs_part u_part0 (
    .core_clk    (part_clk[0]),
    .core_rst_n  (core_rst_n_sync),
    .smp_data    (smp_data[0]),
    .smp_valid   (smp_valid[0]),
    .smp_first   (smp_first[0]),
    .smp_flags   (smp_flags[0]),
    .peak_exp    (peak_exp[0]),
    .peak_valid  (peak_valid[0]),
    .exp_data    (exp_data),
    .exp_valid   (exp_valid[0]),
    .dump_data   (dump_data[0]),
    .dump_valid  (dump_valid[0]),
    .dump_last   (dump_last[0]),
    .stat_busy   (stat_busy[0]),
    .stat_cycles (stat_cycles[0]),
    .stat_valid  (stat_valid[0]),
    .bist_start  (part_bist_start),
    .bist_done   (part_bist_done[0]),
    .bist_fail   (part_bist_fail[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:0]),
    .scan_out    (part_scan_out[0])
  );

  lcs_part u_part1 (
    .core_clk    (part_clk[1]),
    .core_rst_n  (core_rst_n_sync),
    .smp_data    (smp_data[1]),
    .smp_valid   (smp_valid[1]),
    .smp_first   (smp_first[1]),
    .smp_flags   (smp_flags[1]),
    .peak_exp    (peak_exp[1]),
    .peak_valid  (peak_valid[1]),
    .exp_data    (exp_data),
    .exp_valid   (exp_valid[1]),
    .dump_data   (dump_data[1]),
    .dump_valid  (dump_valid[1]),
    .dump_last   (dump_last[1]),
    .stat_busy   (stat_busy[1]),
    .stat_cycles (stat_cycles[1]),
    .stat_valid  (stat_valid[1]),
    .bist_start  (part_bist_start),
    .bist_done   (part_bist_done[1]),
    .bist_fail   (part_bist_fail[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:6]),
    .scan_out    (part_scan_out[1])
  );

  lcs_part u_part2 (
    .core_clk    (part_clk[2]),
    .core_rst_n  (core_rst_n_sync),
    .smp_data    (smp_data[2]),
    .smp_valid   (smp_valid[2]),
    .smp_first   (smp_first[2]),
    .smp_flags   (smp_flags[2]),
    .peak_exp    (peak_exp[2]),
    .peak_valid  (peak_valid[2]),
    .exp_data    (exp_data),
    .exp_valid   (exp_valid[2]),
    .dump_data   (dump_data[2]),
    .dump_valid  (dump_valid[2]),
    .dump_last   (dump_last[2]),
    .stat_busy   (stat_busy[2]),
    .stat_cycles (stat_cycles[2]),
    .stat_valid  (stat_valid[2]),
    .bist_start  (part_bist_start),
    .bist_done   (part_bist_done[2]),
    .bist_fail   (part_bist_fail[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[17:12]),
    .scan_out    (part_scan_out[2])
  );

  lcs_part u_part3 (
    .core_clk    (part_clk[3]),
    .core_rst_n  (core_rst_n_sync),
    .smp_data    (smp_data[3]),
    .smp_valid   (smp_valid[3]),
    .smp_first   (smp_first[3]),
    .smp_flags   (smp_flags[3]),
    .peak_exp    (peak_exp[3]),
    .peak_valid  (peak_valid[3]),
    .exp_data    (exp_data),
    .exp_valid   (exp_valid[3]),
    .dump_data   (dump_data[3]),
    .dump_valid  (dump_valid[3]),
    .dump_last   (dump_last[3]),
    .stat_busy   (stat_busy[3]),
    .stat_cycles (stat_cycles[3]),
    .stat_valid  (stat_valid[3]),
    .bist_start  (part_bist_start),
    .bist_done   (part_bist_done[3]),
    .bist_fail   (part_bist_fail[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:18]),
    .scan_out    (part_scan_out[3])
  );

  // The top's own chains are stitched after synthesis
  assign unused_scan = scan_in[29:24];
  assign scan_out    = {6'd0, part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]};

endmodule
