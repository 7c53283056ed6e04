// March C- memory test

module lcs_mbist #(
  parameter int MEMS  = 4,
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             cancel,
  output logic             done,
  output logic [MEMS-1:0]  mem_fail,
  output logic [3:0]       part_fail,

  output logic             bist_sel,
  output logic             bist_ce,
  output logic             bist_we,
  output logic [7:0]       bist_addr,
  output logic             bist_data,
  input  logic [WIDTH-1:0] rdata [MEMS],

  output logic             part_start,
  input  logic [3:0]       part_done,
  input  logic [3:0]       part_result
);

  // Elements: {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}
  logic            active;
  logic            marching;
  logic [2:0]      element;
  logic [7:0]      address;
  logic            second;
  logic            two_ops;
  logic            descending;
  logic            reading;
  logic            last_address;
  logic            step_element;
  logic            read_sent;
  logic            expect_sent;
  logic            check;
  logic            expect_one;
  logic            march_done;
  logic            parts_done;
  logic [MEMS-1:0] mismatch;

  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign reading      = (two_ops && !second) || element == 3'd5;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign step_element = marching && (!two_ops || second) && last_address;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      active <= 1'b0;
    end else if (start || done) begin
      active <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      marching <= 1'b0;
    end else if (start || (step_element && element == 3'd5)) begin
      marching <= start;
    end
  end

  // Walk the addresses of each element, each address taking one or two operations
  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      address <= 8'd0;
      second  <= 1'b0;
    end else if (marching) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (step_element) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // Drive the macros' test ports from flip-flops, one cycle behind the sequence
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      bist_sel <= 1'b0;
      bist_ce  <= 1'b0;
    end else if (marching || bist_sel) begin
      bist_sel <= marching;
      bist_ce  <= marching;
    end
  end

  always_ff @(posedge clk) begin
    if (marching) begin
      bist_we   <= !reading;
      bist_addr <= address;
      bist_data <= element == 3'd1 || element == 3'd3;
    end
  end

  // Compare the word read in the cycle before with solid data
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      read_sent <= 1'b0;
      check       <= 1'b0;
    end else if (marching || read_sent || check) begin
      read_sent <= marching && reading;
      check       <= read_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (marching && reading) begin
      expect_sent <= element == 3'd2 || element == 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (read_sent) begin
      expect_one <= expect_sent;
    end
  end

  for (genvar m = 0; m < MEMS; m++) begin : g_compare
    assign mismatch[m] = check && (expect_one ? !(&rdata[m]) : |rdata[m]);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mem_fail <= '0;
    end else if (mismatch != '0) begin
      mem_fail <= mem_fail | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      march_done <= 1'b0;
    end else if (start || (active && !marching && !bist_ce && !check && !march_done)) begin
      march_done <= !start;
    end
  end

  // Hold the partitions' start until every one reports
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      part_start <= 1'b0;
    end else if (start || (part_start && part_done == 4'hF)) begin
      part_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      parts_done <= 1'b0;
    end else if (start || (part_start && part_done == 4'hF)) begin
      parts_done <= !start;
    end
  end

  always_ff @(posedge clk) begin
    if (part_start && part_done == 4'hF) begin
      part_fail <= part_result;
    end
  end

  assign done = active && march_done && parts_done;

endmodule
