// Partition registers: configuration, thresholds, header counters and context state.
module demod_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_wdata,
  output logic [15:0] read_data,         // held from one read to the next
  output logic [3:0]  context_enable,
  output logic        long_enable,
  output logic        short_enable,
  output logic [15:0] detect_threshold,
  output logic [15:0] agc_target,
  input  logic        header_pass,
  input  logic        header_fail,
  input  logic        event_dropped,
  input  logic [3:0]  packet_open,
  input  logic [3:0]  state_valid
);

  // Reset values of the front end's thresholds, as its reference model sets them
  localparam logic [15:0] DETECT_RESET = 16'd12;
  localparam logic [15:0] AGC_TARGET_RESET = 16'd40;

  localparam logic [3:0] CONFIG = 4'd0;
  localparam logic [3:0] DETECT = 4'd1;
  localparam logic [3:0] AGC_TARGET = 4'd2;
  localparam logic [3:0] HEADERS = 4'd3;
  localparam logic [3:0] CRC_FAILS = 4'd4;
  localparam logic [3:0] STATE = 4'd5;
  localparam logic [3:0] EVENTS_DROPPED = 4'd6;

  // The top decodes the partition from the upper bits and asserts reg_write
  // and reg_read only for this partition, so only the register index is used.
  logic [3:0] index;

  assign index = reg_address[3:0];

  // CONFIGURATION
  // Each gate also opens while rst_n is low. A simulation that starts with
  // rst_n already low sees no falling edge, so the reset reaches a gated
  // register only at a clock edge.

  logic [5:0] config_bits;
  logic       detect_clk;
  logic       agc_target_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_bits <= 6'h3F;
    end else if (reg_write && index == CONFIG) begin
      config_bits <= reg_wdata[5:0];
    end
  end

  clock_gate u_detect_gate (
    .clk         (clk),
    .enable      ((reg_write && index == DETECT) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_threshold <= DETECT_RESET;
    end else begin
      detect_threshold <= reg_wdata;
    end
  end

  clock_gate u_agc_target_gate (
    .clk         (clk),
    .enable      ((reg_write && index == AGC_TARGET) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (agc_target_clk)
  );

  always_ff @(posedge agc_target_clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_target <= AGC_TARGET_RESET;
    end else begin
      agc_target <= reg_wdata;
    end
  end

  assign context_enable = config_bits[3:0];
  assign long_enable = config_bits[4];
  assign short_enable = config_bits[5];

  // COUNTERS

  logic [15:0] headers;
  logic [15:0] crc_fails;
  logic [15:0] events_dropped;
  logic        headers_clk;
  logic        crc_fails_clk;
  logic        events_dropped_clk;

  clock_gate u_headers_gate (
    .clk         (clk),
    .enable      (header_pass || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (headers_clk)
  );

  always_ff @(posedge headers_clk or negedge rst_n) begin
    if (!rst_n) begin
      headers <= 16'd0;
    end else begin
      headers <= headers + 16'd1;
    end
  end

  clock_gate u_crc_fails_gate (
    .clk         (clk),
    .enable      (header_fail || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (crc_fails_clk)
  );

  always_ff @(posedge crc_fails_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_fails <= 16'd0;
    end else begin
      crc_fails <= crc_fails + 16'd1;
    end
  end

  clock_gate u_events_dropped_gate (
    .clk         (clk),
    .enable      ((event_dropped && events_dropped != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (events_dropped_clk)
  );

  always_ff @(posedge events_dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      events_dropped <= 16'd0;
    end else begin
      events_dropped <= events_dropped + 16'd1;
    end
  end

  // READ PORT

  logic [15:0] selected;

  always_comb begin
    case (index)
      CONFIG:         selected = {10'd0, config_bits};
      DETECT:         selected = detect_threshold;
      AGC_TARGET:     selected = agc_target;
      HEADERS:        selected = headers;
      CRC_FAILS:      selected = crc_fails;
      STATE:          selected = {8'd0, state_valid, packet_open};
      EVENTS_DROPPED: selected = events_dropped;
      default:        selected = 16'd0;
    endcase
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reg_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 16'd0;
    end else begin
      read_data <= selected;
    end
  end

endmodule
