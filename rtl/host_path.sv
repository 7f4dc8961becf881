// Record FIFOs of the four partitions and the host bus output.
module host_path (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,            // after the test clock mux
  input  logic         host_rst_n,          // from reset_control
  input  logic         host_output_rst_n,   // from reset_control
  input  logic         scan_en,             // opens the clock gates for shift

  input  logic [3:0]   chunk_valid,         // partition out_valid pins, registered here
  input  logic [127:0] chunk_word,          // partition out_word pins, p at 32p+31:32p
  input  logic [63:0]  bin_of_slot,         // bin_router

  input  logic         host_stop_request,   // reset_control, level
  input  logic         base_capture,        // reset_control, pulse
  input  logic         read_hold,           // reset_control, level
  output logic         host_stop_ack,       // core view
  output logic         host_ready,          // core view, STATUS bit 3

  input  logic         host_pause,          // pad
  output logic [7:0]   host_data,           // pad, register output
  output logic         host_valid,          // pad, register output
  output logic         host_last,           // pad, register output

  output logic [35:0]  fifo_level,          // FIFO_LEVEL, 9 bits per FIFO, core view
  output logic [3:0]   fifo_drop            // FIFO_DROPS count pulse per FIFO
);

  // HOST SIDE READY
  // The ready flag waits three edges after release, until the write pointer
  // synchronizers and their decode registers hold current values.
  logic [1:0] settle_count;
  logic       ready;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      settle_count <= 2'd0;
      ready <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      ready <= ready | (settle_count == 2'd3);
    end
  end

  sync_2ff u_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ready),
    .q     (host_ready)
  );

  // RECORD FIFOS
  logic [3:0]   head_valid;
  logic [127:0] head_word;
  logic [3:0]   advance;

  for (genvar p = 0; p < 4; p++) begin : g_fifo
    record_fifo u_fifo (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .host_clk       (host_clk),
      .host_rst_n     (host_rst_n),
      .scan_en        (scan_en),
      .chunk_valid    (chunk_valid[p]),
      .chunk_word     (chunk_word[32 * p +: 32]),
      .bin_of_context (bin_of_slot[16 * p +: 16]),
      .base_capture   (base_capture),
      .read_hold      (read_hold),
      .level          (fifo_level[9 * p +: 9]),
      .drop           (fifo_drop[p]),
      .ready          (ready),
      .advance        (advance[p]),
      .head_valid     (head_valid[p]),
      .head_word      (head_word[32 * p +: 32])
    );
  end

  // HOST OUTPUT
  logic stop_ack;

  host_output u_output (
    .host_clk          (host_clk),
    .host_output_rst_n (host_output_rst_n),
    .ready             (ready),
    .stop_request      (host_stop_request),
    .stop_ack          (stop_ack),
    .head_valid        (head_valid),
    .head_word         (head_word),
    .advance           (advance),
    .host_pause        (host_pause),
    .host_data         (host_data),
    .host_valid        (host_valid),
    .host_last         (host_last)
  );

  sync_2ff u_stop_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stop_ack),
    .q     (host_stop_ack)
  );

endmodule
