// Register port

module lcs_csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        up,
  input  logic        dfe_up,
  input  logic        core_up,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        command_send,
  input  logic        command_busy,
  output logic [27:0] command_word,
  input  logic [1:0]  command_reply,

  output logic        clear_send,
  input  logic        clear_busy,

  input  logic        dfe_status_pending,
  output logic        dfe_status_accept,
  input  logic [15:0] dfe_status_word,

  input  logic        core_status_pending,
  output logic        core_status_accept,
  input  logic [47:0] core_status_word
);

  localparam logic [31:0] ID_VALUE = 32'h4C43_5301;

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CONTROL       = 6'h01;
  localparam logic [5:0] ADDR_STATUS        = 6'h02;
  localparam logic [5:0] ADDR_PROBE_BLOCKS  = 6'h03;
  localparam logic [5:0] ADDR_DELAY         = 6'h04;
  localparam logic [5:0] ADDR_ANT_MASK      = 6'h05;
  localparam logic [5:0] ADDR_OVERRUN_COUNT = 6'h06;
  localparam logic [5:0] ADDR_FRAME_COUNT   = 6'h07;
  localparam logic [5:0] ADDR_BLOCK_CYCLES  = 6'h08;
  localparam logic [5:0] ADDR_BIST_RESULT   = 6'h09;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_ACK  = 2'd2;
  localparam logic [1:0] STATE_GAP  = 2'd3;

  // Port registers
  logic        req_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;

  logic [1:0]  state;
  logic        dirty;

  // Words for the DFE logic: one waiting and one in flight
  logic        next_valid;
  logic [27:0] next_word;
  logic        next_mute;
  logic        flight;
  logic        flight_mute;
  logic        clear_owed;
  logic        ack_q;
  logic [31:0] rdata_q;

  // Configuration
  logic [11:0] probe_blocks;
  logic [8:0]  delay;
  logic [3:0]  ant_mask;

  // Sticky flags
  logic        arm_refused;
  logic        bist_refused;
  logic        tlast_error;
  logic        fifo_error;

  // Mirrors of the DFE and core status
  logic        armed;
  logic        running;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [8:0]  bist_result;
  logic        core_busy;
  logic        matrix_ready;
  logic [15:0] overrun_count;
  logic [15:0] frame_count;
  logic [13:0] block_cycles;

  // Decode
  logic        serving;
  logic        is_control;
  logic        is_config;
  logic        dfe_link;
  logic        core_link;
  logic        far_ok;
  logic        arm_forward;
  logic        bist_forward;
  logic        stop_forward;
  logic        clear_now;
  logic        arm_refuse_now;
  logic        bist_refuse_now;
  logic        need_command;
  logic        new_bits;
  logic        keep_next;
  logic        room;
  logic        need_clear;
  logic        can_go;
  logic        go;
  logic        flight_done;
  logic        flight_lost;
  logic        next_lost;
  logic        arm_lost;
  logic        bist_lost;
  logic        arm_answer;
  logic        bist_answer;
  logic [11:0] blocks_next;
  logic [8:0]  delay_next;
  logic [3:0]  mask_next;
  logic [31:0] read_value;
  logic [12:0] status_bits;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_req) begin
      write_q <= csr_write;
      addr_q  <= csr_addr;
      wdata_q <= csr_wdata;
    end
  end

  // Decode the request
  assign serving      = req_q && (state == STATE_IDLE || state == STATE_WAIT);
  assign is_control   = write_q && addr_q == ADDR_CONTROL;
  assign is_config    = write_q && (addr_q == ADDR_PROBE_BLOCKS || addr_q == ADDR_DELAY || addr_q == ADDR_ANT_MASK);
  assign dfe_link     = up && dfe_up;
  assign core_link    = up && core_up;
  assign far_ok       = dfe_up && core_up;
  assign arm_forward  = is_control && wdata_q[0] && far_ok;
  assign stop_forward = is_control && wdata_q[1] && dfe_up;
  assign bist_forward = is_control && wdata_q[2] && far_ok;
  assign new_bits     = arm_forward || stop_forward || bist_forward;
  assign need_command = new_bits || (is_config && dfe_up);
  assign need_clear   = is_control && wdata_q[3] && core_up;

  // Merge a write into the waiting word unless both hold commands. Every
  // word carries the whole configuration, so a later configuration write
  // only takes effect together with the command before it, never ahead of it.
  assign keep_next = next_valid && !command_send;
  assign room      = !(keep_next && next_word[27:25] != 3'd0 && new_bits);

  // Serve reads at once. A write waits for this domain's own up flag, so
  // that the states of the other two are known, and for room in the queue.
  assign can_go = !write_q || (up && (!need_command || room));
  assign go     = serving && can_go;

  assign clear_now       = go && is_control && wdata_q[3];
  assign arm_refuse_now  = go && is_control && wdata_q[0] && !far_ok;
  assign bist_refuse_now = go && is_control && wdata_q[2] && !far_ok;

  // Sequence the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE,
        STATE_WAIT: begin
          if (go) begin
            state <= STATE_ACK;
          end else if (req_q) begin
            state <= STATE_WAIT;
          end
        end
        STATE_ACK: begin
          state <= STATE_GAP;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Clamp written values
  always_comb begin
    blocks_next = probe_blocks;
    delay_next  = delay;
    mask_next   = ant_mask;
    if (go && addr_q == ADDR_PROBE_BLOCKS && write_q) begin
      if (wdata_q < 32'd4) begin
        blocks_next = 12'd4;
      end else if (wdata_q > 32'd2048) begin
        blocks_next = 12'd2048;
      end else begin
        blocks_next = wdata_q[11:0];
      end
    end
    if (go && addr_q == ADDR_DELAY && write_q) begin
      if (wdata_q == 32'd0) begin
        delay_next = 9'd1;
      end else if (wdata_q > 32'd256) begin
        delay_next = 9'd256;
      end else begin
        delay_next = wdata_q[8:0];
      end
    end
    if (go && addr_q == ADDR_ANT_MASK && write_q) begin
      mask_next = wdata_q[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_blocks <= 12'd4;
      delay        <= 9'd1;
      ant_mask     <= 4'hF;
    end else if (go && is_config) begin
      probe_blocks <= blocks_next;
      delay        <= delay_next;
      ant_mask     <= mask_next;
    end
  end

  // Queue a word for the DFE logic. Each word carries the whole
  // configuration, so a word also serves as the reload after a DFE reset.
  assign command_send = (next_valid || dirty) && dfe_link && !command_busy && !flight;
  assign flight_done  = flight && !command_busy;
  assign flight_lost  = flight && !dfe_link;
  assign next_lost    = next_valid && !dfe_link;

  always_ff @(posedge clk) begin
    if (go && need_command) begin
      next_word <= {(keep_next ? next_word[27:25] : 3'd0) | {bist_forward, arm_forward, stop_forward},
                    mask_next, delay_next, blocks_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (go && need_command) begin
      next_valid <= 1'b1;
    end else if (command_send || next_lost) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_send) begin
      command_word <= next_valid ? next_word : {3'd0, ant_mask, delay, probe_blocks};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= 1'b0;
    end else if (command_send) begin
      flight <= 1'b1;
    end else if (flight_done || flight_lost) begin
      flight <= 1'b0;
    end
  end

  // Mute the answers to commands written before a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_mute <= 1'b0;
    end else if (go && new_bits) begin
      next_mute <= 1'b0;
    end else if (clear_now) begin
      next_mute <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_mute <= 1'b0;
    end else if (command_send) begin
      flight_mute <= next_valid && (next_mute || clear_now);
    end else if (clear_now) begin
      flight_mute <= 1'b1;
    end
  end

  // Track whether the DFE copy must be reloaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b1;
    end else if (!dfe_link) begin
      dirty <= 1'b1;
    end else if (command_send) begin
      dirty <= 1'b0;
    end
  end

  // Refuse an arm or a test that a DFE reset kept from its far end, and
  // take the DFE logic's own answer to the others
  assign arm_lost    = !clear_now && ((flight_lost && !flight_mute && command_word[26]) ||
                                      (next_lost && !next_mute && next_word[26]));
  assign bist_lost   = !clear_now && ((flight_lost && !flight_mute && command_word[27]) ||
                                      (next_lost && !next_mute && next_word[27]));
  assign arm_answer  = !clear_now && flight_done && !flight_mute && command_reply[0];
  assign bist_answer = !clear_now && flight_done && !flight_mute && command_reply[1];

  // Owe the core logic a clear until it has one; a core reset clears as much
  assign clear_send = clear_owed && core_link && !clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_owed <= 1'b0;
    end else if (go && need_clear) begin
      clear_owed <= 1'b1;
    end else if (clear_send || !core_link) begin
      clear_owed <= 1'b0;
    end
  end

  // Take the status words
  assign dfe_status_accept  = dfe_status_pending;
  assign core_status_accept = core_status_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      running     <= 1'b0;
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
      bist_result <= 9'd0;
    end else if (dfe_status_pending) begin
      armed       <= dfe_status_word[0];
      running     <= dfe_status_word[1];
      bist_busy   <= dfe_status_word[2];
      bist_done   <= dfe_status_word[3];
      bist_fail   <= dfe_status_word[4];
      bist_result <= dfe_status_word[13:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy     <= 1'b0;
      matrix_ready  <= 1'b0;
      overrun_count <= 16'd0;
      frame_count   <= 16'd0;
      block_cycles  <= 14'd0;
    end else if (core_status_pending) begin
      core_busy     <= core_status_word[0];
      matrix_ready  <= core_status_word[1];
      overrun_count <= core_status_word[17:2];
      frame_count   <= core_status_word[33:18];
      block_cycles  <= core_status_word[47:34];
    end
  end

  // Keep the sticky flags, a clear acting before new events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlast_error <= 1'b0;
    end else if (clear_now || (dfe_status_pending && dfe_status_word[14])) begin
      tlast_error <= dfe_status_pending && dfe_status_word[14];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_error <= 1'b0;
    end else if (clear_now || (dfe_status_pending && dfe_status_word[15])) begin
      fifo_error <= dfe_status_pending && dfe_status_word[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_refused <= 1'b0;
    end else if (clear_now || arm_refuse_now || arm_lost || arm_answer) begin
      arm_refused <= arm_refuse_now || arm_lost || arm_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else if (clear_now || bist_refuse_now || bist_lost || bist_answer) begin
      bist_refused <= bist_refuse_now || bist_lost || bist_answer;
    end
  end

  // Select the read data
  assign status_bits = {arm_refused, !core_up, !dfe_up, fifo_error, tlast_error, bist_refused,
                        bist_fail, bist_done, bist_busy, matrix_ready, core_busy, running, armed};

  always_comb begin
    case (addr_q)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = {19'd0, status_bits};
      ADDR_PROBE_BLOCKS:  read_value = {20'd0, probe_blocks};
      ADDR_DELAY:         read_value = {23'd0, delay};
      ADDR_ANT_MASK:      read_value = {28'd0, ant_mask};
      ADDR_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
      ADDR_FRAME_COUNT:   read_value = {16'd0, frame_count};
      ADDR_BLOCK_CYCLES:  read_value = {18'd0, block_cycles};
      ADDR_BIST_RESULT:   read_value = {23'd0, bist_result};
      default:            read_value = 32'd0;
    endcase
  end

  // Answer from flip-flops, read data zero outside the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else if (go) begin
      rdata_q <= write_q ? 32'd0 : read_value;
    end else if (ack_q) begin
      rdata_q <= 32'd0;
    end
  end

  assign csr_ack   = ack_q;
  assign csr_rdata = rdata_q;

endmodule
