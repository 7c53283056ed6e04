// Probe delay line

module lcs_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        run_start,
  input  logic [8:0]  run_delay,

  input  logic        chip_push,
  input  logic [31:0] chip_word,

  output logic        word_push,
  output logic [31:0] word,
  output logic        word_chip_valid,
  output logic        busy,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] bist_rdata
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  wait_count;
  logic        write_phase;
  logic        read_phase;
  logic [31:0] write_data;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;
  logic        read_now;

  // Read the word written D chips ago, unless fewer than D chips were sent.
  // A push in the start's own cycle sends chip 0, which is never read since D is at least 1.
  assign read_now = chip_push && !run_start && wait_count == 9'd0;

  always_ff @(posedge clk) begin
    if (run_start) begin
      write_pointer <= 8'd0;
    end else if (write_phase) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Start the read pointer D behind; a delay of 256 reads the slot about to be written.
  // A push in the start's cycle steps the pointer that the start loads.
  always_ff @(posedge clk) begin
    if (run_start) begin
      read_pointer <= {7'd0, chip_push} - run_delay[7:0];
    end else if (chip_push) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      wait_count <= run_delay - {8'd0, chip_push};
    end else if (chip_push && wait_count != 9'd0) begin
      wait_count <= wait_count - 9'd1;
    end
  end

  // Write the new chip in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      read_phase  <= 1'b0;
    end else if (chip_push || write_phase) begin
      write_phase <= chip_push;
      read_phase  <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_push) begin
      write_data <= chip_word;
    end
  end

  assign ram_ce   = read_now || write_phase;
  assign ram_we   = write_phase;
  assign ram_addr = write_phase ? write_pointer : read_pointer;

  lcs_sram_256x32 u_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (write_data),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rdata       (ram_rdata)
  );

  assign bist_rdata = ram_rdata;

  // Hand the delayed word on; words before chip D hold no chip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_push <= 1'b0;
    end else if (write_phase || word_push) begin
      word_push <= write_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (write_phase) begin
      word            <= read_phase ? ram_rdata : 32'd0;
      word_chip_valid <= read_phase;
    end
  end

  assign busy = write_phase || word_push;

endmodule
