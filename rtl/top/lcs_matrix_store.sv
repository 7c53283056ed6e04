// Matrix store and readout

module lcs_matrix_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [31:0]  dump_data [4],
  input  logic [3:0]   dump_valid,
  input  logic [3:0]   dump_last,
  output logic [3:0]   dump_end,

  input  logic         store_start,
  input  logic [4:0]   store_exponent,
  input  logic [4:0]   store_group_exponent [4],
  input  logic [3:0]   store_mask,
  input  logic [15:0]  store_frame,
  output logic         store_busy,
  output logic         matrix_ready,
  output logic         store_done,

  output logic [63:0]  mat_data,
  output logic         mat_valid,
  output logic         mat_last,
  input  logic         mat_ready,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [255:0] bist_rdata [4]
);

  // Registered dump ports
  logic [31:0]  dump_data_q [4];
  logic [3:0]   dump_valid_q;
  logic [3:0]   dump_last_q;

  // Packing
  logic         storing;
  logic [3:0]   matrix_mask;
  logic [4:0]   matrix_exponent;
  logic [4:0]   matrix_group_exponent [4];
  logic [15:0]  matrix_frame;
  logic [3:0]   part_done;
  logic [2:0]   pack_slot [4];
  logic [7:0]   pack_address [4];
  logic [31:0]  pack_entry [4][8];
  logic [3:0]   pack_write;
  logic         store_complete;

  // Readout
  logic         reading;
  logic [11:0]  beat_count;
  logic [9:0]   fetch_word;
  logic         fetch_left;
  logic         fetch_now;
  logic         fetch_zero;
  logic         fetch_read;
  logic         fetch_data;
  logic [1:0]   fetch_part;
  logic [1:0]   read_part;
  logic [255:0] word_buffer;
  logic         word_valid;
  logic         word_zero;
  logic         advance;
  logic         beat_load;
  logic         beat_moves;
  logic [63:0]  beat_value;

  // Macro ports, driven from flip-flops because the macros sit far from this logic
  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr [4];
  logic [255:0] ram_rdata [4];

  // Register the dump ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid_q <= 4'd0;
      dump_last_q  <= 4'd0;
    end else if (dump_valid != 4'd0 || dump_valid_q != 4'd0) begin
      dump_valid_q <= dump_valid;
      dump_last_q  <= dump_last & dump_valid;
    end
  end

  // Take dump data in every cycle of a store, so that the enable comes from
  // a flip-flop here and not from the partition's late output
  for (genvar p = 0; p < 4; p++) begin : g_dump
    always_ff @(posedge clk) begin
      if (storing && matrix_mask[p]) begin
        dump_data_q[p] <= dump_data[p];
      end
    end
  end

  assign dump_end = dump_last_q;

  // Store

  assign store_complete = storing && (part_done | ~matrix_mask) == 4'hF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storing <= 1'b0;
    end else if (store_start || store_complete) begin
      storing <= store_start;
    end
  end

  always_ff @(posedge clk) begin
    if (store_start) begin
      matrix_mask     <= store_mask;
      matrix_exponent <= store_exponent;
      matrix_frame    <= store_frame;
    end
  end

  // The sequencer holds the group exponents until the next period closes,
  // long after the store starts
  always_ff @(posedge clk) begin
    if (store_start) begin
      matrix_group_exponent <= store_group_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (store_start) begin
      part_done <= 4'd0;
    end else if (storing && (dump_last_q & matrix_mask) != 4'd0) begin
      part_done <= part_done | (dump_last_q & matrix_mask);
    end
  end

  assign store_busy = storing;
  assign store_done = store_complete;

  // Pack eight entries, banks 0 to 7, and write them as one word in the next cycle
  for (genvar p = 0; p < 4; p++) begin : g_pack
    logic taking;

    assign taking        = storing && matrix_mask[p] && dump_valid_q[p];
    assign pack_write[p] = taking && pack_slot[p] == 3'd7;

    always_ff @(posedge clk) begin
      if (store_start) begin
        pack_slot[p]    <= 3'd0;
        pack_address[p] <= 8'd0;
      end else if (taking) begin
        pack_slot[p] <= pack_slot[p] + 3'd1;
        if (pack_write[p]) begin
          pack_address[p] <= pack_address[p] + 8'd1;
        end
      end
    end

    for (genvar b = 0; b < 8; b++) begin : g_entry
      always_ff @(posedge clk) begin
        if (taking && pack_slot[p] == 3'(b)) begin
          pack_entry[p][b] <= dump_data_q[p];
        end
      end
    end
  end

  // Readout

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (store_complete || (beat_moves && mat_last)) begin
      reading <= store_complete;
    end
  end

  assign matrix_ready = reading;

  // Fetch each word once, or stand in zeros for a disabled partition
  assign fetch_part = fetch_word[9:8];
  assign fetch_now  = reading && fetch_left && !word_valid && !fetch_read && !fetch_data;
  assign fetch_zero = !matrix_mask[fetch_part];

  always_ff @(posedge clk) begin
    if (store_complete) begin
      fetch_word <= 10'd0;
      fetch_left <= 1'b1;
    end else if (fetch_now) begin
      fetch_word <= fetch_word + 10'd1;
      fetch_left <= fetch_word != 10'd1023;
    end
  end

  // Read in the cycle after the fetch, and take the data in the one after that
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
      fetch_data  <= 1'b0;
    end else if (fetch_now || fetch_read || fetch_data) begin
      fetch_read <= fetch_now && !fetch_zero;
      fetch_data  <= fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_now && !fetch_zero) begin
      read_part <= fetch_part;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_data) begin
      word_buffer <= ram_rdata[read_part];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || store_complete) begin
      word_valid <= 1'b0;
    end else if ((fetch_now && fetch_zero) || fetch_data || (beat_load && beat_count[1:0] == 2'd3)) begin
      word_valid <= (fetch_now && fetch_zero) || fetch_data;
    end
  end

  always_ff @(posedge clk) begin
    if ((fetch_now && fetch_zero) || fetch_data) begin
      word_zero <= !fetch_data;
    end
  end

  // Move a beat to the port when it is free or being taken. The port
  // register loads on mat_ready or an empty port alone, so that mat_ready
  // passes one gate before the clock gates. A store only ends with the port
  // empty, so the header always finds it free.
  assign advance    = !mat_valid || mat_ready;
  assign beat_moves = mat_valid && mat_ready;
  assign beat_load  = advance && word_valid;
  assign beat_value = word_zero ? 64'd0 : word_buffer[64*beat_count[1:0] +: 64];

  always_ff @(posedge clk) begin
    if (store_complete) begin
      beat_count <= 12'd0;
    end else if (beat_load) begin
      beat_count <= beat_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mat_valid <= 1'b0;
      mat_last  <= 1'b0;
    end else if (advance) begin
      mat_valid <= store_complete || word_valid;
      mat_last  <= word_valid && beat_count == 12'd4095;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mat_data <= 64'd0;
    end else if (advance && (store_complete || word_valid)) begin
      mat_data <= store_complete ? {3'd0, matrix_group_exponent[3], 3'd0, matrix_group_exponent[2],
                                    3'd0, matrix_group_exponent[1], 3'd0, matrix_group_exponent[0],
                                    matrix_frame, 4'd0, matrix_mask, 3'd0, matrix_exponent} : beat_value;
    end
  end

  // Macros

  for (genvar p = 0; p < 4; p++) begin : g_ram
    logic read_now;

    assign read_now = fetch_now && !fetch_zero && fetch_part == 2'(p);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_ce[p] <= 1'b0;
      end else if (pack_write[p] || read_now || ram_ce[p]) begin
        ram_ce[p] <= pack_write[p] || read_now;
      end
    end

    always_ff @(posedge clk) begin
      if (pack_write[p] || read_now) begin
        ram_we[p]   <= pack_write[p];
        ram_addr[p] <= storing ? pack_address[p] : fetch_word[7:0];
      end
    end

    lcs_sram_256x256 u_ram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (ram_ce[p]),
      .we          (ram_we[p]),
      .addr        (ram_addr[p]),
      .wdata       ({pack_entry[p][7], pack_entry[p][6], pack_entry[p][5], pack_entry[p][4],
                     pack_entry[p][3], pack_entry[p][2], pack_entry[p][1], pack_entry[p][0]}),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .rdata       (ram_rdata[p])
    );

    assign bist_rdata[p] = ram_rdata[p];
  end

endmodule
