// Demodulator partition: four channel contexts from bin samples to tagged chunks.
module demod (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  input  logic        in_valid,
  input  logic [1:0]  in_context,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        flush,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        out_valid,
  output logic [31:0] out_word,
  output logic        crc_pass,
  output logic [1:0]  scan_out
);

  // REGION RESET

  // The retiming flop is the only register on core_rst_n. In test mode the
  // bypass hands the pin straight to every other register.
  logic reset_retimed;
  logic rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_retimed <= 1'b0;
    end else begin
      reset_retimed <= 1'b1;
    end
  end

  reset_bypass u_reset_bypass (
    .local_rst_n (reset_retimed),
    .pin_rst_n   (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // WEST PIN REGISTERS

  // The flush pin is registered twice, once for each end, so that each copy
  // fans out only inside its own end. Both copies take the pin in the same
  // cycle, which keeps flush on the cycle that the partition takes it.

  logic        sample_valid;
  logic [1:0]  sample_context;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        flush_front;         // flush pin register, front-end copy
  logic        flush_back;          // flush pin register, back-end copy
  logic        bus_write;
  logic        bus_read;
  logic [7:0]  bus_address;
  logic [15:0] bus_wdata;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_context <= 2'd0;
      sample_i <= 12'd0;
      sample_q <= 12'd0;
      flush_front <= 1'b0;
      flush_back <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_address <= 8'd0;
      bus_wdata <= 16'd0;
    end else begin
      sample_valid <= in_valid;
      sample_context <= in_context;
      sample_i <= in_i;
      sample_q <= in_q;
      flush_front <= flush;
      flush_back <= flush;
      bus_write <= reg_write;
      bus_read <= reg_read;
      bus_address <= reg_address;
      bus_wdata <= reg_wdata;
    end
  end

  // REGISTERS

  logic [3:0]  context_enable;
  logic        long_enable;
  logic        short_enable;
  logic [15:0] detect_threshold;
  logic [15:0] agc_target;
  logic [15:0] read_data;
  logic        header_pass;
  logic        header_fail;
  logic        event_dropped;
  logic [3:0]  packet_open;
  logic [3:0]  state_valid;

  demod_registers u_registers (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reg_write        (bus_write),
    .reg_read         (bus_read),
    .reg_address      (bus_address),
    .reg_wdata        (bus_wdata),
    .read_data        (read_data),
    .context_enable   (context_enable),
    .long_enable      (long_enable),
    .short_enable     (short_enable),
    .detect_threshold (detect_threshold),
    .agc_target       (agc_target),
    .header_pass      (header_pass),
    .header_fail      (header_fail),
    .event_dropped    (event_dropped),
    .packet_open      (packet_open),
    .state_valid      (state_valid)
  );

  // FRONT END

  logic       mode_write;
  logic [1:0] mode_context;
  logic [2:0] mode_value;
  logic       symbol_valid;
  logic [1:0] symbol_context;
  logic [7:0] symbol_bits;
  logic [3:0] symbol_bit_count;
  logic       lock;
  logic [1:0] lock_context;

  demod_front u_front (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_context   (sample_context),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .flush            (flush_front),
    .context_enable   (context_enable),
    .detect_threshold (detect_threshold),
    .agc_target       (agc_target),
    .mode_write       (mode_write),
    .mode_context     (mode_context),
    .mode_value       (mode_value),
    .symbol_valid     (symbol_valid),
    .symbol_context   (symbol_context),
    .symbol_bits      (symbol_bits),
    .symbol_bit_count (symbol_bit_count),
    .lock             (lock),
    .lock_context     (lock_context)
  );

  // BACK END

  logic        chunk_valid;
  logic [31:0] chunk_word;
  logic        chunk_load;
  logic        crc_decision;

  demod_back u_back (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .symbol_valid     (symbol_valid),
    .symbol_context   (symbol_context),
    .symbol_bits      (symbol_bits),
    .symbol_bit_count (symbol_bit_count),
    .lock             (lock),
    .lock_context     (lock_context),
    .flush            (flush_back),
    .context_enable   (context_enable),
    .long_enable      (long_enable),
    .short_enable     (short_enable),
    .mode_write       (mode_write),
    .mode_context     (mode_context),
    .mode_value       (mode_value),
    .chunk_valid      (chunk_valid),
    .chunk_word       (chunk_word),
    .chunk_load       (chunk_load),
    .crc_decision     (crc_decision),
    .packet_open      (packet_open),
    .state_valid      (state_valid),
    .header_pass      (header_pass),
    .header_fail      (header_fail),
    .event_dropped    (event_dropped)
  );

  // EAST AND WEST OUTPUT PIN REGISTERS
  // The output word copies the back end's gated chunk word, so it loads one cycle after the chunk
  // word loads. The read data keeps a comparison, because a delayed enable there leaves the
  // equivalence proof without a relation, since its source may load an unchanged value. Each
  // gate also opens while rst_n is low, so that a simulation that starts in reset resets them at
  // a clock edge.

  logic out_word_due;         // chunk word loaded a cycle ago
  logic rdata_clk;
  logic out_word_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word_due <= 1'b0;
    end else begin
      out_valid <= chunk_valid;
      out_word_due <= chunk_load;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (read_data != reg_rdata || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 16'd0;
    end else begin
      reg_rdata <= read_data;
    end
  end

  clock_gate u_out_word_gate (
    .clk         (core_clk),
    .enable      (out_word_due || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_word_clk)
  );

  always_ff @(posedge out_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= 32'd0;
    end else begin
      out_word <= chunk_word;
    end
  end

  // The decision register inside the back end drives the pin with no stage of
  // its own here, because the trigger budget allows exactly three more stages.
  assign crc_pass = crc_decision;

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
