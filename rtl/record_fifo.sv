// Record FIFO of one partition, written on core_clk and read on host_clk.
module record_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        scan_en,          // opens the clock gates for shift

  input  logic        chunk_valid,      // partition out_valid pin
  input  logic [31:0] chunk_word,       // partition out_word pin
  input  logic [15:0] bin_of_context,   // bin of context c at 4c+3:4c

  input  logic        base_capture,     // core pulse: base takes the read position
  input  logic        read_hold,        // core level: base alone is the read position
  output logic [8:0]  level,            // core view of the stored words
  output logic        drop,             // core pulse per chunk not written

  input  logic        ready,            // host side ready flag
  input  logic        advance,          // host: final byte of the head chunk transferred
  output logic        head_valid,       // host
  output logic [31:0] head_word         // host
);

  // PIN REGISTERS
  logic        chunk_valid_q;
  logic [29:0] chunk_word_q;   // bits 31:30 are zero at the pin
  logic        chunk_word_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chunk_valid_q <= 1'b0;
    end else begin
      chunk_valid_q <= chunk_valid;
    end
  end

  // The word register opens on a change at the pin, not on chunk_valid, so that it holds the
  // same value as an ungated register in every cycle.
  clock_gate u_chunk_word_gate (
    .clk         (core_clk),
    .enable      (chunk_word[29:0] != chunk_word_q || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (chunk_word_clk)
  );

  always_ff @(posedge chunk_word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chunk_word_q <= 30'd0;
    end else begin
      chunk_word_q <= chunk_word[29:0];
    end
  end

  // CHUNK DECODE
  logic [1:0] chunk_context;
  logic       first_header;
  logic       end_chunk;
  logic       room_body;
  logic       room_end;

  assign chunk_context = chunk_word_q[29:28];
  assign first_header = (chunk_word_q[27:26] == 2'd0) & (chunk_word_q[25:24] == 2'd3);
  assign end_chunk = (chunk_word_q[27:26] == 2'd2);
  assign room_body = (level < 9'd252);
  assign room_end = ~level[8];

  // ADMISSION PER CONTEXT
  // A packet whose first header was refused is discarded whole. A packet that
  // loses any later chunk is truncated: the rest is dropped and its end chunk
  // goes into a reserved word.
  logic [3:0] discarding;
  logic [3:0] truncating;
  logic       accept;
  logic       mark_truncated;

  always_comb begin
    accept = 1'b0;
    mark_truncated = 1'b0;
    if (chunk_valid_q) begin
      if (first_header) begin
        accept = room_body;
      end else if (end_chunk) begin
        accept = ~discarding[chunk_context] & room_end;
        mark_truncated = truncating[chunk_context];
      end else begin
        accept = ~discarding[chunk_context] & ~truncating[chunk_context] & room_body;
      end
    end
  end

  logic admission_clk;

  clock_gate u_admission_gate (
    .clk         (core_clk),
    .enable      (chunk_valid_q || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (admission_clk)
  );

  always_ff @(posedge admission_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discarding <= 4'd0;
      truncating <= 4'd0;
    end else begin
      if (first_header) begin
        discarding[chunk_context] <= ~room_body;
        truncating[chunk_context] <= 1'b0;
      end else if (end_chunk) begin
        discarding[chunk_context] <= 1'b0;
        truncating[chunk_context] <= 1'b0;
      end else if (!discarding[chunk_context] && !room_body) begin
        truncating[chunk_context] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= chunk_valid_q & ~accept;
    end
  end

  // WRITE
  logic [31:0] write_data;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  write_pointer_plus_one;
  logic [8:0]  write_gray;
  logic [8:0]  write_gray_next;
  logic        write_clk;

  assign write_data[31:28] = bin_of_context[4 * chunk_context +: 4];
  assign write_data[27:18] = chunk_word_q[27:18];
  assign write_data[17] = chunk_word_q[17] | mark_truncated;
  assign write_data[16:0] = chunk_word_q[16:0];

  assign write_pointer_plus_one = write_pointer + 9'd1;
  assign write_pointer_next = accept ? write_pointer_plus_one : write_pointer;
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  // The gray copy also opens the gate on a change of its own, so the gate does not rely on the
  // copy always matching the pointer.
  clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (accept || write_gray_next != write_gray || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 9'd0;
      write_gray <= 9'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // READ POSITION IN CORE VIEW
  logic [8:0] read_gray;
  logic [8:0] read_gray_core;
  logic [8:0] read_local_core;
  logic [8:0] base;
  logic [8:0] base_plus_local;
  logic [8:0] read_position;
  logic [8:0] level_same;
  logic [8:0] level_plus_one;
  logic [8:0] read_local_decoded;

  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_core[i])
    );
  end

  for (genvar i = 0; i < 9; i++) begin : g_read_decode
    assign read_local_decoded[i] = ^read_gray_core[8:i];
  end

  assign base_plus_local = base + read_local_core;
  assign level_same = write_pointer - read_position;
  assign level_plus_one = write_pointer_plus_one - read_position;

  logic [8:0] read_position_next;
  logic [8:0] level_next;
  logic       read_local_clk;
  logic       base_clk;
  logic       read_position_clk;
  logic       level_clk;

  assign read_position_next = read_hold ? base : base_plus_local;
  assign level_next = accept ? level_plus_one : level_same;

  clock_gate u_read_local_gate (
    .clk         (core_clk),
    .enable      (read_local_decoded != read_local_core || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_local_clk)
  );

  clock_gate u_base_gate (
    .clk         (core_clk),
    .enable      ((base_capture && !read_hold) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  clock_gate u_read_position_gate (
    .clk         (core_clk),
    .enable      (read_position_next != read_position || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_position_clk)
  );

  clock_gate u_level_gate (
    .clk         (core_clk),
    .enable      (level_next != level || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge read_local_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_local_core <= 9'd0;
    end else begin
      read_local_core <= read_local_decoded;
    end
  end

  // The base changes only with the host side stopped or in reset. The host side
  // reads it as a static value.
  always_ff @(posedge base_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      base <= 9'd0;
    end else begin
      base <= base_plus_local;
    end
  end

  always_ff @(posedge read_position_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_position <= 9'd0;
    end else begin
      read_position <= read_position_next;
    end
  end

  always_ff @(posedge level_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      level <= 9'd0;
    end else begin
      level <= level_next;
    end
  end

  // WRITE POINTER IN HOST VIEW
  logic [8:0] write_gray_host;
  logic [8:0] write_pointer_host;
  logic [8:0] write_pointer_decoded;

  for (genvar i = 0; i < 9; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (host_clk),
      .rst_n (host_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_host[i])
    );
  end

  for (genvar i = 0; i < 9; i++) begin : g_write_decode
    assign write_pointer_decoded[i] = ^write_gray_host[8:i];
  end

  // READ SIDE
  logic [8:0]  read_local;
  logic [8:0]  read_local_next;
  logic [8:0]  read_address;
  logic        not_empty;
  logic        read_enable;
  logic        read_issued;
  logic [31:0] read_data;

  sram_2p_256x32 u_sram (
    .write_clk     (core_clk),
    .write_enable  (accept),
    .write_address (write_pointer[7:0]),
    .write_data    (write_data),
    .read_clk      (host_clk),
    .read_enable   (read_enable),
    .read_address  (read_address[7:0]),
    .read_data     (read_data)
  );

  assign read_local_next = read_local + 9'd1;
  assign read_address = base + read_local;
  assign not_empty = (write_pointer_host != read_address);
  assign read_enable = ready & not_empty & ~head_valid;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      write_pointer_host <= 9'd0;
      read_local <= 9'd0;
      read_gray <= 9'd0;
      read_issued <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      write_pointer_host <= write_pointer_decoded;
      if (advance) begin
        read_local <= read_local_next;
        read_gray <= read_local_next ^ (read_local_next >> 1);
      end
      read_issued <= read_enable & ~advance;
      if (advance) begin
        head_valid <= 1'b0;
      end else if (read_issued) begin
        head_valid <= 1'b1;
      end
    end
  end

  // SRAM read data is registered before use, because its access takes most of a
  // core period at the slow corner.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      head_word <= 32'd0;
    end else if (read_issued) begin
      head_word <= read_data;
    end
  end

endmodule
