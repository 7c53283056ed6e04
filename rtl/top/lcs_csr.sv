// Register port

module lcs_csr (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        clear_send,
  input  logic        clear_busy,

  input  logic        dfe_status_pending,
  output logic        dfe_status_accept,
  input  logic [17:0] dfe_status_word,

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
  logic [1:0]  gap;
  logic        dirty;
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
  logic        far_ok;
  logic        arm_forward;
  logic        bist_forward;
  logic        stop_forward;
  logic        clear_now;
  logic        arm_refuse_now;
  logic        bist_refuse_now;
  logic        need_command;
  logic        need_clear;
  logic        can_go;
  logic        go;
  logic        reload;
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
  assign far_ok       = dfe_up && core_up;
  assign arm_forward  = is_control && wdata_q[0] && far_ok;
  assign stop_forward = is_control && wdata_q[1] && dfe_up;
  assign bist_forward = is_control && wdata_q[2] && far_ok;
  assign need_command = arm_forward || stop_forward || bist_forward || (is_config && dfe_up);
  assign need_clear   = is_control && wdata_q[3] && core_up;

  // Wait for the spacing of transfers and the link, never past four cycles
  assign can_go = (!need_command || (!command_busy && gap == 2'd0)) && (!need_clear || (!clear_busy && gap == 2'd0));
  assign go     = serving && can_go;

  assign clear_now       = go && is_control && wdata_q[3];
  assign arm_refuse_now  = go && is_control && wdata_q[0] && !far_ok;
  assign bist_refuse_now = go && is_control && wdata_q[2] && !far_ok;

  // Reload the DFE copy after its reset, between requests
  assign reload = state == STATE_IDLE && !req_q && dirty && !command_busy && gap == 2'd0;

  assign command_send = (go && need_command) || reload;
  assign clear_send   = go && need_clear;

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

  // Space transfers three cycles apart so that the faster far end sees every toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= 2'd0;
    end else if (command_send || clear_send) begin
      gap <= 2'd2;
    end else if (gap != 2'd0) begin
      gap <= gap - 2'd1;
    end
  end

  // Track whether the DFE copy must be reloaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b1;
    end else if (!dfe_up) begin
      dirty <= 1'b1;
    end else if (command_send) begin
      dirty <= 1'b0;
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

  // Hold the command word for the DFE
  always_ff @(posedge clk) begin
    if (command_send) begin
      command_word <= {bist_forward && go, arm_forward && go, stop_forward && go, mask_next, delay_next, blocks_next};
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
    end else if (clear_now || arm_refuse_now || (dfe_status_pending && dfe_status_word[16])) begin
      arm_refused <= arm_refuse_now || (dfe_status_pending && dfe_status_word[16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else if (clear_now || bist_refuse_now || (dfe_status_pending && dfe_status_word[17])) begin
      bist_refused <= bist_refuse_now || (dfe_status_pending && dfe_status_word[17]);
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
