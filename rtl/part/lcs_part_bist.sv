// Partition memory test

module lcs_part_bist #(
  parameter int BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bist_start,
  output logic                 bist_done,
  output logic                 bist_fail,

  output logic [BANKS+1:0]     test_select,
  output logic                 test_ce,
  output logic                 test_we,
  output logic [7:0]           test_addr,
  output logic                 test_data,

  input  logic [127:0]         block_rdata,
  input  logic [31:0]          chip_rdata,
  input  logic [BANKS*64-1:0]  bank_rdata
);

  localparam int MACROS = BANKS + 2;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t              state;
  logic                start_q;
  logic [2:0]          element;
  logic                second;
  logic [1:0]          drain;
  logic                check;
  logic                expect_one;
  logic [MACROS-1:0]   mismatch;
  logic [MACROS-1:0]   mismatch_q;

  logic                element_down;
  logic                element_pair;
  logic                read_value;
  logic                op_read;
  logic                last_addr;
  logic                last_op;
  logic [2:0]          next_element;
  logic                next_second;
  logic [7:0]          next_addr;
  logic                next_read;
  logic                next_write_value;

  // Register the port, unreset like every input register
  always_ff @(posedge clk) begin
    start_q <= bist_start;
  end

  // March C-: {w0}; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); {r0}
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_pair = element >= 3'd1 && element <= 3'd4;
  assign read_value   = element == 3'd2 || element == 3'd4;
  assign op_read      = element_pair ? !second : element == 3'd5;
  assign last_addr    = element_down ? test_addr == 8'd0 : test_addr == 8'd255;
  assign last_op      = element == 3'd5 && last_addr;

  always_comb begin
    next_element = element;
    next_second  = 1'b0;
    next_addr    = test_addr;
    if (element_pair && !second) begin
      next_second = 1'b1;
    end else if (last_addr) begin
      next_element = element + 3'd1;
      next_addr    = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
    end else if (element_down) begin
      next_addr = test_addr - 8'd1;
    end else begin
      next_addr = test_addr + 8'd1;
    end
    next_read        = next_element == 3'd5;
    next_write_value = next_element == 3'd1 || next_element == 3'd3;
    if (next_element >= 3'd1 && next_element <= 3'd4) begin
      next_read = !next_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      test_select <= '0;
      test_ce     <= 1'b0;
      drain       <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_q) begin
            state       <= RUN;
            test_select <= '1;
            test_ce     <= 1'b1;
          end
        end
        RUN: begin
          if (!start_q) begin
            state       <= IDLE;
            test_select <= '0;
            test_ce     <= 1'b0;
          end else if (last_op) begin
            state       <= DRAIN;
            test_select <= '0;
            test_ce     <= 1'b0;
            drain       <= 2'd3;
          end
        end
        DRAIN: begin
          drain <= drain - 2'd1;
          if (drain == 2'd1) begin
            state <= DONE;
          end
        end
        default: begin
          if (!start_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Present the operations; every macro has its own select register to keep its fan-out local
  always_ff @(posedge clk) begin
    if (state == IDLE && start_q) begin
      element   <= 3'd0;
      second    <= 1'b0;
      test_addr <= 8'd0;
      test_we   <= 1'b1;
      test_data <= 1'b0;
    end else if (state == RUN) begin
      element   <= next_element;
      second    <= next_second;
      test_addr <= next_addr;
      test_we   <= !next_read;
      test_data <= next_write_value;
    end
  end

  // Compare every macro in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= state == RUN && op_read;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN) begin
      expect_one <= read_value;
    end
  end

  assign mismatch[0] = |(block_rdata ^ {128{expect_one}});
  assign mismatch[1] = |(chip_rdata ^ {32{expect_one}});
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign mismatch[bank + 2] = |(bank_rdata[64 * bank +: 64] ^ {64{expect_one}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else if (check || mismatch_q != '0) begin
      mismatch_q <= check ? mismatch : '0;
    end
  end

  // Hold the result until the start falls, and drop done in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= state == DONE && start_q;
      if (state == IDLE && start_q) begin
        bist_fail <= 1'b0;
      end else if (mismatch_q != '0) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
