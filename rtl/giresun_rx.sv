// Giresun-RX chip: pad ring, top units and the four demodulator partitions.
module giresun_rx #(
  parameter int TAPS = 3               // channelizer taps per branch, 3 to 6
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  // The bits of the two buses below are read only through inout pad pins, which lint misses.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] adc_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        host_clk,
  input  logic        host_pause,
  // Outputs are nets, because they meet inout pad pins
  output wire  [7:0]  host_data,
  output wire         host_valid,
  output wire         host_last,
  output wire         trigger,
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire  [9:0]  scan_out
);

  // PADS
  // Pad supply pins are left open here and joined by the layout's global connections.
  //
  //   side   signal pads                                        supply pads
  //   west   adc_clk, adc_data[15:0]                            vdd x2, vss x2, iovdd, iovss
  //   east   host_clk, host_pause, host_data[7:0],              vdd x2, vss x2, iovdd x2, iovss x2
  //          host_valid, host_last, trigger
  //   north  core_clk, rst_n, spi_clk, spi_cs_n, spi_mosi,      vdd, vss, iovdd, iovss
  //          spi_miso, test_mode, scan_en, scan_in[3:0],
  //          scan_out[3:0]
  //   south  scan_in[9:4], scan_out[9:4]                        vdd, vss, iovdd, iovss
  //
  // The east side has a second I/O supply pair for its eleven 16 mA outputs.

  // Pad pins are inout in the kit model, which Verilator takes for a write to the input port.
  // verilator lint_off PINMISSING
  // verilator lint_off ASSIGNIN

  logic        core_clk_pad;
  logic        rst_n_pad;
  logic        adc_clk_pad;
  logic [15:0] adc_data_pad;
  logic        host_clk_pad;
  logic        host_pause_pad;
  logic [7:0]  host_data_core;
  logic        host_valid_core;
  logic        host_last_core;
  logic        trigger_core;
  logic        spi_clk_pad;
  logic        spi_cs_n_pad;
  logic        spi_mosi_pad;
  logic        spi_miso_core;
  logic        test_mode_pad;
  logic        scan_en_pad;
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]  scan_in_pad;      // bits 9:8 wait for the top's chains
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  scan_out_core;

  sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (core_clk_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_pad));
  sg13g2_IOPadIn u_pad_adc_clk (.pad (adc_clk), .p2c (adc_clk_pad));
  sg13g2_IOPadIn u_pad_host_clk (.pad (host_clk), .p2c (host_clk_pad));
  sg13g2_IOPadIn u_pad_host_pause (.pad (host_pause), .p2c (host_pause_pad));
  sg13g2_IOPadIn u_pad_spi_clk (.pad (spi_clk), .p2c (spi_clk_pad));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_pad));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_pad));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_pad));

  for (genvar n = 0; n < 16; n++) begin : gen_adc_data
    sg13g2_IOPadIn u_pad (.pad (adc_data[n]), .p2c (adc_data_pad[n]));
  end

  // Chains 8 and 9 are stitched in the layout, so until then nothing reads scan_in[9:8]. The
  // keep holds their pads through synthesis.
  for (genvar n = 0; n < 10; n++) begin : gen_scan_in
    (* keep *) sg13g2_IOPadIn u_pad (.pad (scan_in[n]), .p2c (scan_in_pad[n]));
  end

  sg13g2_IOPadOut16mA u_pad_host_valid (.pad (host_valid), .c2p (host_valid_core));
  sg13g2_IOPadOut16mA u_pad_host_last (.pad (host_last), .c2p (host_last_core));
  sg13g2_IOPadOut16mA u_pad_trigger (.pad (trigger), .c2p (trigger_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_core));

  for (genvar n = 0; n < 8; n++) begin : gen_host_data
    sg13g2_IOPadOut16mA u_pad (.pad (host_data[n]), .c2p (host_data_core[n]));
  end

  // Each chain reaches its pad through a gate that test_mode opens, so the scan outputs are
  // quiet in functional mode and carry no timing path there.
  logic [9:0]  scan_out_gated;

  for (genvar n = 0; n < 10; n++) begin : gen_scan_out
    scan_gate u_gate (.chain_out (scan_out_core[n]), .test_mode (test_mode_pad), .pad_out (scan_out_gated[n]));
    sg13g2_IOPadOut16mA u_pad (.pad (scan_out[n]), .c2p (scan_out_gated[n]));
  end

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  // verilator lint_on ASSIGNIN
  // verilator lint_on PINMISSING

  // CLOCK MUXES
  // Shift mode runs every domain on the core_clk pad.
  logic adc_clk_tree;
  logic host_clk_tree;
  logic spi_clk_tree;

  clock_mux u_adc_clock_mux (
    .clk0    (adc_clk_pad),
    .clk1    (core_clk_pad),
    .select  (test_mode_pad),
    .clk_out (adc_clk_tree)
  );

  clock_mux u_host_clock_mux (
    .clk0    (host_clk_pad),
    .clk1    (core_clk_pad),
    .select  (test_mode_pad),
    .clk_out (host_clk_tree)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_clk_pad),
    .clk1    (core_clk_pad),
    .select  (test_mode_pad),
    .clk_out (spi_clk_tree)
  );

  // CORE RESET
  logic partition_rst_n;
  logic west_rst_n;
  logic east_rst_n;
  logic north_rst_n;

  core_reset u_core_reset (
    .core_clk        (core_clk_pad),
    .rst_n           (rst_n_pad),
    .test_mode       (test_mode_pad),
    .partition_rst_n (partition_rst_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (east_rst_n),
    .north_rst_n     (north_rst_n)
  );

  // DOMAIN RESETS AND CLOCK MONITORS
  logic adc_rst_n;
  logic host_rst_n;
  logic host_output_rst_n;
  logic adc_reset_request;
  logic host_reset_request;
  logic adc_ready;
  logic fifo_empty;
  logic word_valid;
  logic [15:0] word;
  logic read_clear;
  logic read_arm;
  logic commit_flush;
  logic channelizer_restart;
  logic flush;
  logic host_ready;
  logic host_stop_ack;
  logic host_stop_request;
  logic base_capture;
  logic read_hold;
  logic adc_running;
  logic host_running;
  logic host_reset_busy;
  logic adc_stop_event;
  logic host_stop_event;

  reset_control u_reset_control (
    .core_clk            (core_clk_pad),
    .core_rst_n          (north_rst_n),
    .adc_clk             (adc_clk_tree),
    .host_clk            (host_clk_tree),
    .rst_n               (rst_n_pad),
    .test_mode           (test_mode_pad),
    .adc_reset_request   (adc_reset_request),
    .host_reset_request  (host_reset_request),
    .adc_rst_n           (adc_rst_n),
    .host_rst_n          (host_rst_n),
    .host_output_rst_n   (host_output_rst_n),
    .adc_ready           (adc_ready),
    .fifo_empty          (fifo_empty),
    .word_valid          (word_valid),
    .read_clear          (read_clear),
    .read_arm            (read_arm),
    .commit_flush        (commit_flush),
    .channelizer_restart (channelizer_restart),
    .flush               (flush),
    .host_ready          (host_ready),
    .host_stop_ack       (host_stop_ack),
    .host_stop_request   (host_stop_request),
    .base_capture        (base_capture),
    .read_hold           (read_hold),
    .adc_running         (adc_running),
    .host_running        (host_running),
    .host_reset_busy     (host_reset_busy),
    .adc_stop_event      (adc_stop_event),
    .host_stop_event     (host_stop_event)
  );

  // ADC CAPTURE, CHANNELIZER AND ROUTER
  logic         word_lost;
  logic         bins_valid;
  logic [191:0] bins_i;
  logic [191:0] bins_q;
  logic         route_write;
  logic [3:0]   route_bin;
  logic [3:0]   route_data;
  logic [1:0]   adc_format;
  logic [15:0]  channel_word;
  logic [63:0]  route_shadow;
  logic [63:0]  route_active;
  logic         commit_request;
  logic         commit_pending;
  logic         commit_rejected;
  logic [3:0]   part_valid;
  logic [7:0]   part_context;
  logic [47:0]  part_i;
  logic [47:0]  part_q;
  logic [3:0]   part_lost;
  logic [63:0]  bin_of_slot;

  adc_capture u_adc_capture (
    .adc_clk    (adc_clk_tree),
    .adc_rst_n  (adc_rst_n),
    .adc_data   (adc_data_pad),
    .core_clk   (core_clk_pad),
    .core_rst_n (west_rst_n),
    .read_clear (read_clear),
    .read_arm   (read_arm),
    .word_valid (word_valid),
    .word       (word),
    .fifo_empty (fifo_empty),
    .adc_ready  (adc_ready),
    .word_lost  (word_lost)
  );

  adc_format u_adc_format (
    .clk      (core_clk_pad),
    .rst_n    (west_rst_n),
    .restart  (channelizer_restart),
    .format   (adc_format),
    .word_in  (word),
    .word_out (channel_word)
  );

  channelizer #(
    .TAPS (TAPS)
  ) u_channelizer (
    .clk        (core_clk_pad),
    .rst_n      (west_rst_n),
    .scan_en    (scan_en_pad),
    .restart    (channelizer_restart),
    .word_valid (word_valid),
    .word       (channel_word),
    .bins_valid (bins_valid),
    .bins_i     (bins_i),
    .bins_q     (bins_q)
  );

  bin_router u_bin_router (
    .clk             (core_clk_pad),
    .rst_n           (west_rst_n),
    .scan_en         (scan_en_pad),
    .bins_valid      (bins_valid),
    .bins_i          (bins_i),
    .bins_q          (bins_q),
    .route_write     (route_write),
    .route_bin       (route_bin),
    .route_data      (route_data),
    .route_shadow    (route_shadow),
    .route_active    (route_active),
    .commit_request  (commit_request),
    .commit_pending  (commit_pending),
    .commit_rejected (commit_rejected),
    .commit_flush    (commit_flush),
    .part_valid      (part_valid),
    .part_context    (part_context),
    .part_i          (part_i),
    .part_q          (part_q),
    .part_lost       (part_lost),
    .bin_of_slot     (bin_of_slot)
  );

  // PARTITION INPUT REGISTERS
  // Placed at each partition's west pins. The flush copies are kept apart so that each partition
  // has its own.
  logic [3:0]       in_valid;
  logic [3:0][1:0]  in_context;
  logic [3:0][11:0] in_i;
  logic [3:0][11:0] in_q;
  (* keep *) logic [3:0] in_flush;

  always_ff @(posedge core_clk_pad or negedge west_rst_n) begin
    if (!west_rst_n) begin
      in_valid <= '0;
      in_context <= '0;
      in_i <= '0;
      in_q <= '0;
      in_flush <= '0;
    end else begin
      in_valid <= part_valid;
      in_context <= part_context;
      in_i <= part_i;
      in_q <= part_q;
      in_flush <= {4{flush}};
    end
  end

  // REGISTERS AND SPI
  logic             spi_write_toggle;
  logic             spi_read_toggle;
  logic [6:0]       spi_address;
  logic [15:0]      spi_write_data;
  logic             read_done_toggle;
  logic [15:0]      read_data;
  logic [35:0]      fifo_level;
  logic [3:0]       fifo_drop;
  logic [15:0]      trigger_count;
  logic [3:0]       reg_write;
  logic [3:0]       reg_read;
  logic [3:0][7:0]  reg_address;
  logic [3:0][15:0] reg_wdata;
  logic [3:0][15:0] reg_rdata;

  spi_slave u_spi_slave (
    .spi_clk          (spi_clk_tree),
    .rst_n            (rst_n_pad),
    .test_mode        (test_mode_pad),
    .spi_cs_n         (spi_cs_n_pad),
    .spi_mosi         (spi_mosi_pad),
    .spi_miso         (spi_miso_core),
    .write_toggle     (spi_write_toggle),
    .read_toggle      (spi_read_toggle),
    .access_address   (spi_address),
    .write_data       (spi_write_data),
    .read_done_toggle (read_done_toggle),
    .read_data        (read_data)
  );

  registers u_registers (
    .clk                (core_clk_pad),
    .rst_n              (north_rst_n),
    .bus_rst_n          (west_rst_n),
    .scan_en            (scan_en_pad),
    .spi_write_toggle   (spi_write_toggle),
    .spi_read_toggle    (spi_read_toggle),
    .spi_address        (spi_address),
    .spi_write_data     (spi_write_data),
    .read_done_toggle   (read_done_toggle),
    .read_data          (read_data),
    .adc_reset_request  (adc_reset_request),
    .host_reset_request (host_reset_request),
    .commit_request     (commit_request),
    .route_write        (route_write),
    .route_bin          (route_bin),
    .route_data         (route_data),
    .adc_format         (adc_format),
    .adc_running        (adc_running),
    .host_running       (host_running),
    .adc_ready          (adc_ready),
    .host_ready         (host_ready),
    .commit_pending     (commit_pending),
    .commit_rejected    (commit_rejected),
    .host_reset_busy    (host_reset_busy),
    .route_shadow       (route_shadow),
    .route_active       (route_active),
    .adc_stop_event     (adc_stop_event),
    .host_stop_event    (host_stop_event),
    .adc_word_lost      (word_lost),
    .sample_delivered   (in_valid),
    .sample_lost        (part_lost),
    .fifo_level         (fifo_level),
    .fifo_drop          (fifo_drop),
    .trigger_count      (trigger_count),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata)
  );

  // PARTITIONS
  logic [3:0]       out_valid;
  logic [3:0][31:0] out_word;
  logic [3:0]       crc_pass;

  demod u_demod0 (
    .core_clk    (core_clk_pad),
    .core_rst_n  (partition_rst_n),
    .test_mode   (test_mode_pad),
    .scan_en     (scan_en_pad),
    .scan_in     (scan_in_pad[1:0]),
    .in_valid    (in_valid[0]),
    .in_context  (in_context[0]),
    .in_i        (in_i[0]),
    .in_q        (in_q[0]),
    .flush       (in_flush[0]),
    .reg_write   (reg_write[0]),
    .reg_read    (reg_read[0]),
    .reg_address (reg_address[0]),
    .reg_wdata   (reg_wdata[0]),
    .reg_rdata   (reg_rdata[0]),
    .out_valid   (out_valid[0]),
    .out_word    (out_word[0]),
    .crc_pass    (crc_pass[0]),
    .scan_out    (scan_out_core[1:0])
  );

  demod u_demod1 (
    .core_clk    (core_clk_pad),
    .core_rst_n  (partition_rst_n),
    .test_mode   (test_mode_pad),
    .scan_en     (scan_en_pad),
    .scan_in     (scan_in_pad[3:2]),
    .in_valid    (in_valid[1]),
    .in_context  (in_context[1]),
    .in_i        (in_i[1]),
    .in_q        (in_q[1]),
    .flush       (in_flush[1]),
    .reg_write   (reg_write[1]),
    .reg_read    (reg_read[1]),
    .reg_address (reg_address[1]),
    .reg_wdata   (reg_wdata[1]),
    .reg_rdata   (reg_rdata[1]),
    .out_valid   (out_valid[1]),
    .out_word    (out_word[1]),
    .crc_pass    (crc_pass[1]),
    .scan_out    (scan_out_core[3:2])
  );

  demod u_demod2 (
    .core_clk    (core_clk_pad),
    .core_rst_n  (partition_rst_n),
    .test_mode   (test_mode_pad),
    .scan_en     (scan_en_pad),
    .scan_in     (scan_in_pad[5:4]),
    .in_valid    (in_valid[2]),
    .in_context  (in_context[2]),
    .in_i        (in_i[2]),
    .in_q        (in_q[2]),
    .flush       (in_flush[2]),
    .reg_write   (reg_write[2]),
    .reg_read    (reg_read[2]),
    .reg_address (reg_address[2]),
    .reg_wdata   (reg_wdata[2]),
    .reg_rdata   (reg_rdata[2]),
    .out_valid   (out_valid[2]),
    .out_word    (out_word[2]),
    .crc_pass    (crc_pass[2]),
    .scan_out    (scan_out_core[5:4])
  );

  demod u_demod3 (
    .core_clk    (core_clk_pad),
    .core_rst_n  (partition_rst_n),
    .test_mode   (test_mode_pad),
    .scan_en     (scan_en_pad),
    .scan_in     (scan_in_pad[7:6]),
    .in_valid    (in_valid[3]),
    .in_context  (in_context[3]),
    .in_i        (in_i[3]),
    .in_q        (in_q[3]),
    .flush       (in_flush[3]),
    .reg_write   (reg_write[3]),
    .reg_read    (reg_read[3]),
    .reg_address (reg_address[3]),
    .reg_wdata   (reg_wdata[3]),
    .reg_rdata   (reg_rdata[3]),
    .out_valid   (out_valid[3]),
    .out_word    (out_word[3]),
    .crc_pass    (crc_pass[3]),
    .scan_out    (scan_out_core[7:6])
  );

  // Chains 8 and 9 run through the top's own registers once the layout stitches them.
  assign scan_out_core[9:8] = 2'b00;

  // RECORD FIFOS AND HOST OUTPUT
  host_path u_host_path (
    .core_clk          (core_clk_pad),
    .core_rst_n        (east_rst_n),
    .host_clk          (host_clk_tree),
    .host_rst_n        (host_rst_n),
    .host_output_rst_n (host_output_rst_n),
    .scan_en           (scan_en_pad),
    .chunk_valid       (out_valid),
    .chunk_word        (out_word),
    .bin_of_slot       (bin_of_slot),
    .host_stop_request (host_stop_request),
    .base_capture      (base_capture),
    .read_hold         (read_hold),
    .host_stop_ack     (host_stop_ack),
    .host_ready        (host_ready),
    .host_pause        (host_pause_pad),
    .host_data         (host_data_core),
    .host_valid        (host_valid_core),
    .host_last         (host_last_core),
    .fifo_level        (fifo_level),
    .fifo_drop         (fifo_drop)
  );

  // TRIGGER
  trigger u_trigger (
    .clk           (core_clk_pad),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en_pad),
    .crc_pass      (crc_pass),
    .trigger_out   (trigger_core),
    .trigger_count (trigger_count)
  );

endmodule
