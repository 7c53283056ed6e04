// Receive stream ingest

module lcs_rx_ingest (
  input  logic         dfe_clk,
  input  logic         dfe_rst_n,
  input  logic         dfe_up,
  input  logic         dfe_core_link,

  input  logic [127:0] rx_tdata,
  input  logic         rx_tvalid,
  input  logic         rx_tlast,
  output logic         rx_tready,

  input  logic         run_chip_zero,
  input  logic         run_active,
  input  logic         run_abort,
  input  logic         marker_enable,
  input  logic [10:0]  run_last_block,
  input  logic [3:0]   ant_mask,

  input  logic         word_push,
  input  logic [31:0]  word,
  input  logic         word_chip_valid,

  output logic         tlast_error,
  output logic         fifo_error,
  output logic         fifo_empty,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_dfe_link,

  output logic         set_present,
  output logic [14:0]  set_flags,
  input  logic         set_go,
  input  logic         set_drop,
  output logic         set_done,
  output logic         sets_busy,

  output logic [31:0]  smp_data  [4],
  output logic [3:0]   smp_valid,
  output logic [3:0]   smp_first,
  output logic [3:0]   smp_flags [4]
);

  localparam int SLOTS = 3;

  // Set flags: 0 abort marker, 1 first set of the run, 2 and 3 first and
  // last set of the period, 4 and 5 first and last block, 6 chip_valid,
  // 10:7 the period's mask, 14:11 start for each partition
  localparam int FLAG_FIRST_BLOCK  = 4;
  localparam int FLAG_LAST_BLOCK   = 5;
  localparam int FLAG_CHIP_VALID   = 6;

  // Slots handed from the DFE logic to the core logic
  logic [95:0]  slot_beat  [SLOTS][4];
  logic [31:0]  slot_chip  [SLOTS];
  logic [14:0]  slot_flags [SLOTS];
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_send;
  logic [SLOTS-1:0] slot_pending;
  logic [SLOTS-1:0] slot_accept;

  // Framing and sets
  logic         accept;
  logic [2:0]   beat_index;
  logic         numbering;
  logic         numbered;
  logic         collecting;
  logic         collecting_next;
  logic         waiting;
  logic         waiting_next;
  logic         set_begin;
  logic         in_set;
  logic         misplaced;
  logic         complete;
  logic         handover;
  logic         marker_pending;
  logic         marker_send;
  logic         send;
  logic [1:0]   fill;
  logic [1:0]   fill_next;
  logic         fill_busy;
  logic         fill_next_busy;
  logic         tready_next;
  logic [95:0]  beat_bits;
  logic [31:0]  unused_low_bits;

  // Period position of the next set
  logic [17:0]  set_position;
  logic         run_first;
  logic [3:0]   period_mask;
  logic         period_first;
  logic         period_last;
  logic [3:0]   mask_now;
  logic [3:0]   start_now;
  logic [14:0]  flags_now;

  // Word FIFO
  logic [31:0]  fifo_word  [8];
  logic [7:0]   fifo_valid;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fifo_count;
  logic         push;
  logic         pop;
  logic         word_ready;

  // Core side, slot and beat selects kept one-hot for the wide multiplexers
  logic [2:0]   take;
  logic [1:0]   core_state;
  logic [4:0]   beat;
  logic [95:0]  take_beat [4];
  logic [31:0]  take_chip;
  logic [14:0]  take_flags;
  logic         take_pending;

  localparam logic [1:0] CORE_IDLE    = 2'd0;
  localparam logic [1:0] CORE_PRESENT = 2'd1;
  localparam logic [1:0] CORE_SEND    = 2'd2;

  // DFE side

  assign accept = rx_tvalid && rx_tready;

  // Track framing, a last beat ends a set at any time outside a run
  always_ff @(posedge dfe_clk) begin
    if (!dfe_rst_n) begin
      beat_index <= 3'd0;
    end else if (accept) begin
      if (rx_tlast) begin
        beat_index <= 3'd0;
      end else if (beat_index != 3'd4) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // Number sets from the one whose first beat meets chip 0 on the probe port
  assign numbered = numbering || run_chip_zero;

  always_ff @(posedge dfe_clk) begin
    if (!dfe_rst_n) begin
      numbering <= 1'b0;
    end else if (run_chip_zero || run_abort || !run_active) begin
      numbering <= run_chip_zero && run_active && !run_abort;
    end
  end

  assign set_begin = accept && beat_index == 3'd0 && numbered && run_active && !marker_pending;
  assign in_set    = accept && (collecting || set_begin);
  assign misplaced = in_set && (rx_tlast ? beat_index != 3'd3 : beat_index == 3'd3);
  assign complete  = in_set && rx_tlast && beat_index == 3'd3;

  assign word_ready = fifo_count != 4'd0;
  assign handover   = (complete || waiting) && word_ready && run_active;

  assign tlast_error = misplaced;

  always_comb begin
    collecting_next = collecting;
    waiting_next    = waiting;
    if (run_abort || !run_active || !dfe_core_link || misplaced) begin
      collecting_next = 1'b0;
      waiting_next    = 1'b0;
    end else if (complete) begin
      collecting_next = 1'b0;
      waiting_next    = !word_ready;
    end else begin
      if (set_begin) begin
        collecting_next = 1'b1;
      end
      if (handover) begin
        waiting_next = 1'b0;
      end
    end
  end

  always_ff @(posedge dfe_clk) begin
    if (!dfe_rst_n) begin
      collecting <= 1'b0;
      waiting    <= 1'b0;
    end else if (collecting_next != collecting || waiting_next != waiting) begin
      collecting <= collecting_next;
      waiting    <= waiting_next;
    end
  end

  // Send an abort marker behind the sets already handed over
  assign marker_send = marker_pending && !fill_busy;

  always_ff @(posedge dfe_clk) begin
    if (!dfe_rst_n) begin
      marker_pending <= 1'b0;
    end else if ((run_abort && marker_enable) || marker_send || !dfe_core_link) begin
      marker_pending <= run_abort && marker_enable && dfe_core_link;
    end
  end

  assign send = handover || marker_send;

  for (genvar s = 0; s < SLOTS; s++) begin : g_send
    assign slot_send[s] = send && fill == 2'(s);
  end

  assign fill_next = !send ? fill : (fill == 2'(SLOTS - 1) ? 2'd0 : fill + 2'd1);

  // Select by pointer; the fourth pointer value never occurs
  always_comb begin
    case (fill)
      2'd1:    fill_busy = slot_busy[1];
      2'd2:    fill_busy = slot_busy[2];
      default: fill_busy = slot_busy[0];
    endcase
    case (fill_next)
      2'd1:    fill_next_busy = slot_busy[1];
      2'd2:    fill_next_busy = slot_busy[2];
      default: fill_next_busy = slot_busy[0];
    endcase
  end

  // Realign the slot pointer with the core side whenever the link drops
  always_ff @(posedge dfe_clk) begin
    if (!dfe_rst_n || !dfe_core_link) begin
      fill <= 2'd0;
    end else if (send) begin
      fill <= fill_next;
    end
  end

  // Keep bits 15:4 of each component, the only ones the correlator uses
  for (genvar a = 0; a < 4; a++) begin : g_antenna
    assign beat_bits[24*a +: 24]     = {rx_tdata[32*a+20 +: 12], rx_tdata[32*a+4 +: 12]};
    assign unused_low_bits[8*a +: 8] = {rx_tdata[32*a+16 +: 4], rx_tdata[32*a +: 4]};
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar j = 0; j < 4; j++) begin : g_beat
      always_ff @(posedge dfe_clk) begin
        if (in_set && beat_index == 3'(j) && fill == 2'(s)) begin
          slot_beat[s][j] <= beat_bits;
        end
      end
    end

    always_ff @(posedge dfe_clk) begin
      if (slot_send[s]) begin
        slot_chip[s]  <= marker_send ? 32'd0 : fifo_word[read_pointer];
        slot_flags[s] <= marker_send ? 15'd1 : flags_now;
      end
    end
  end

  // Derive the set's flags from its place in the period
  assign period_first = set_position == 18'd0;
  assign period_last  = set_position[17:7] == run_last_block && set_position[6:0] == 7'd127;
  assign mask_now     = period_first ? ant_mask : period_mask;

  for (genvar p = 0; p < 4; p++) begin : g_start
    assign start_now[p] = period_first && ant_mask[p] && (run_first || !period_mask[p]);
  end

  assign flags_now = {start_now, mask_now, fifo_valid[read_pointer],
                      set_position[17:7] == run_last_block, set_position[17:7] == 11'd0,
                      period_last, period_first, run_first, 1'b0};

  always_ff @(posedge dfe_clk) begin
    if (run_chip_zero) begin
      set_position <= 18'd0;
      run_first    <= 1'b1;
    end else if (handover) begin
      set_position <= period_last ? 18'd0 : set_position + 18'd1;
      run_first    <= 1'b0;
    end
  end

  always_ff @(posedge dfe_clk) begin
    if (handover && period_first) begin
      period_mask <= ant_mask;
    end
  end

  // Hold delayed words until their sets arrive
  assign push       = word_push && run_active;
  assign pop        = handover;
  assign fifo_error = push && !pop && fifo_count == 4'd8 && run_active;
  assign fifo_empty = fifo_count == 4'd0;

  always_ff @(posedge dfe_clk) begin
    if (!dfe_rst_n || !run_active || run_abort) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else if (push || pop) begin
      if (push && fifo_count != 4'd8) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop && fifo_count != 4'd8) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_fifo
    always_ff @(posedge dfe_clk) begin
      if (push && fifo_count != 4'd8 && write_pointer == 3'(e)) begin
        fifo_word[e]  <= word;
        fifo_valid[e] <= word_chip_valid;
      end
    end
  end

  // Accept beats except while a complete set waits for its word
  assign tready_next = dfe_up && dfe_core_link && !waiting_next &&
                       (collecting_next || !run_active || !fill_next_busy);

  always_ff @(posedge dfe_clk) begin
    if (!dfe_rst_n) begin
      rx_tready <= 1'b0;
    end else begin
      rx_tready <= tready_next;
    end
  end

  // Crossing

  for (genvar s = 0; s < SLOTS; s++) begin : g_handshake
    lcs_handshake u_handshake (
      .src_clk     (dfe_clk),
      .src_rst_n   (dfe_rst_n),
      .src_link    (dfe_core_link),
      .src_send    (slot_send[s]),
      .src_busy    (slot_busy[s]),
      .dst_clk     (core_clk),
      .dst_rst_n   (core_rst_n),
      .dst_link    (core_dfe_link),
      .dst_accept  (slot_accept[s]),
      .dst_pending (slot_pending[s])
    );
  end

  // Core side

  // Read the held slot, qualified by its synchronized request
  always_comb begin
    take_chip    = '0;
    take_flags   = '0;
    take_pending = 1'b0;
    for (int p = 0; p < 4; p++) begin
      take_beat[p] = '0;
    end
    for (int t = 0; t < SLOTS; t++) begin
      take_chip    = take_chip | (slot_chip[t] & {32{take[t]}});
      take_flags   = take_flags | (slot_flags[t] & {15{take[t]}});
      take_pending = take_pending | (slot_pending[t] & take[t]);
      for (int p = 0; p < 4; p++) begin
        take_beat[p] = take_beat[p] | (slot_beat[t][p] & {96{take[t]}});
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_dfe_link) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (take_pending) begin
            core_state <= CORE_PRESENT;
          end
        end
        CORE_PRESENT: begin
          if (set_drop) begin
            core_state <= CORE_IDLE;
          end else if (set_go) begin
            core_state <= CORE_SEND;
          end
        end
        default: begin
          if (beat[4]) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && take_pending) begin
      set_flags <= take_flags;
    end
  end

  assign set_present = core_state == CORE_PRESENT;
  assign set_done    = core_state == CORE_SEND && beat[4];
  assign sets_busy   = core_state != CORE_IDLE || slot_pending != '0;

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_PRESENT || core_state == CORE_SEND) begin
      beat <= core_state == CORE_PRESENT ? 5'b00001 : {beat[3:0], 1'b0};
    end
  end

  // Release the slot once its last beat is out
  assign slot_accept = take & {SLOTS{(core_state == CORE_PRESENT && set_drop) || set_done}};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_dfe_link) begin
      take <= 3'b001;
    end else if (slot_accept != '0) begin
      take <= {take[1:0], take[2]};
    end
  end

  // Send five beats to each enabled partition
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic        sending;
    logic [31:0] beat_data;

    assign sending = core_state == CORE_SEND && set_flags[7 + p];

    always_comb begin
      beat_data = take_chip & {32{beat[4]}};
      for (int a = 0; a < 4; a++) begin
        beat_data = beat_data | ({take_beat[p][24*a+12 +: 12], 4'd0, take_beat[p][24*a +: 12], 4'd0} & {32{beat[a]}});
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        smp_valid[p] <= 1'b0;
      end else if (sending || smp_valid[p]) begin
        smp_valid[p] <= sending;
      end
    end

    always_ff @(posedge core_clk) begin
      if (sending) begin
        smp_first[p] <= beat[0];
        smp_flags[p] <= {set_flags[FLAG_CHIP_VALID], set_flags[FLAG_LAST_BLOCK],
                         set_flags[FLAG_FIRST_BLOCK], set_flags[11 + p]};
        smp_data[p]  <= beat_data;
      end
    end
  end

endmodule
