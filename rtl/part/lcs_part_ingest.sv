// Partition sample ingest

module lcs_part_ingest (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [31:0]        smp_data,
  input  logic               smp_valid,
  input  logic               smp_first,
  input  logic [3:0]         smp_flags,

  output logic               write_now,
  output logic [7:0]         write_addr,
  output logic [95:0]        write_samples,
  output logic [31:0]        write_chips,

  output logic               block_done,
  output logic               block_half,
  output logic               block_first,
  output logic               block_last,
  output logic               block_chip_seen,
  output logic signed [8:0]  block_chip_from
);

  localparam int FLAG_START      = 0;
  localparam int FLAG_FIRST      = 1;
  localparam int FLAG_LAST       = 2;
  localparam int FLAG_CHIP_VALID = 3;

  logic [31:0]        data_q;
  logic               valid_q;
  logic               first_q;
  logic [3:0]         flags_q;

  logic [2:0]         beat;
  logic [2:0]         beat_index;
  logic [23:0]        hold [4];

  logic [6:0]         set_count;
  logic               half;
  logic               chip_seen;
  logic signed [8:0]  chip_from;

  logic [6:0]         set_index;
  logic               set_start;
  logic               set_chip_valid;
  logic               chip_seen_new;
  logic signed [8:0]  chip_from_new;
  logic signed [9:0]  chip_from_next_block;
  logic               block_end;

  // Register the port; the valid follows it in reset too, so that a beat in the first cycle after reset is kept
  always_ff @(posedge clk) begin
    valid_q <= smp_valid;
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      data_q  <= smp_data;
      first_q <= smp_first;
      flags_q <= smp_flags;
    end
  end

  // Count beats, five to a set
  assign beat_index = first_q ? 3'd0 : beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd5;
    end else if (valid_q && beat_index < 3'd5) begin
      beat <= beat_index + 3'd1;
    end
  end

  // Hold the four antenna beats, bits 15:4 of I and Q
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_hold
    always_ff @(posedge clk) begin
      if (valid_q && beat_index == 3'(antenna)) begin
        hold[antenna] <= {data_q[31:20], data_q[15:4]};
      end
    end
  end

  // Write both buffers on the chip beat
  assign write_now      = valid_q && beat_index == 3'd4;
  assign set_start      = flags_q[FLAG_START];
  assign set_chip_valid = flags_q[FLAG_CHIP_VALID];
  assign set_index      = set_start ? 7'd0 : set_count;
  assign write_addr     = {half, set_index};
  assign write_samples  = {hold[3], hold[2], hold[1], hold[0]};
  assign write_chips    = data_q;
  assign block_end      = write_now && set_index == 7'd127;

  // Track the first valid chip word since the start
  always_comb begin
    chip_seen_new = chip_seen | set_chip_valid;
    chip_from_new = chip_from;
    if (set_start) begin
      chip_seen_new = set_chip_valid;
      chip_from_new = 9'sd0;
    end else if (!chip_seen && set_chip_valid) begin
      chip_from_new = $signed({2'b00, set_index});
    end
  end

  // Move the threshold back by one block, clamped below the deepest lag
  assign chip_from_next_block = 10'(chip_from_new) - 10'sd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_count <= 7'd0;
      half      <= 1'b0;
      chip_seen <= 1'b0;
    end else if (write_now) begin
      set_count <= set_index + 7'd1;
      chip_seen <= chip_seen_new;
      if (block_end) begin
        half <= ~half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      if (!block_end) begin
        chip_from <= chip_from_new;
      end else if (chip_from_next_block < -10'sd128) begin
        chip_from <= -9'sd128;
      end else begin
        chip_from <= chip_from_next_block[8:0];
      end
    end
  end

  // Hand the completed block over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      block_half      <= half;
      block_first     <= flags_q[FLAG_FIRST];
      block_last      <= flags_q[FLAG_LAST];
      block_chip_seen <= chip_seen_new;
      block_chip_from <= chip_from_new;
    end
  end

endmodule
