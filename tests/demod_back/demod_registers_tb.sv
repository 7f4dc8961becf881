// Partition register testbench: reset values, access, read timing and counters.
`timescale 1ns/1ps

module demod_registers_tb;

  localparam real PERIOD_NS = 7.5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_write = 1'b0;
  logic        reg_read = 1'b0;
  logic [7:0]  reg_address = 8'd0;
  logic [15:0] reg_wdata = 16'd0;
  logic [15:0] read_data;
  logic [3:0]  context_enable;
  logic        long_enable;
  logic        short_enable;
  logic [15:0] detect_threshold;
  logic [15:0] agc_target;
  logic        header_pass = 1'b0;
  logic        header_fail = 1'b0;
  logic        event_dropped = 1'b0;
  logic [3:0]  packet_open = 4'd0;
  logic [3:0]  state_valid = 4'd0;

  always #(PERIOD_NS / 2) clk = ~clk;

  demod_registers dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_address      (reg_address),
    .reg_wdata        (reg_wdata),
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

  int errors = 0;

  task automatic check(input string what, input logic [15:0] seen, input logic [15:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("%s: %h, expected %h", what, seen, expected);
    end
  endtask

  // ACCESS

  // The bus is driven between edges, as the pin registers drive it
  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    @(negedge clk);
    reg_write = 1'b1;
    reg_address = address;
    reg_wdata = data;
    @(negedge clk);
    reg_write = 1'b0;
  endtask

  // Read data is taken on the edge that ends the read cycle and held until
  // the next read, whatever the bus does meanwhile.
  task automatic read_register(input logic [7:0] address, input logic [15:0] expected);
    @(negedge clk);
    reg_read = 1'b1;
    reg_address = address;
    @(negedge clk);
    reg_read = 1'b0;
    reg_address = 8'hFF;
    check($sformatf("read of %h", address), read_data, expected);
    repeat (3) @(negedge clk);
    check($sformatf("read of %h, held", address), read_data, expected);
  endtask

  task automatic pulse(ref logic line, input int count);
    repeat (count) begin
      @(negedge clk);
      line = 1'b1;
    end
    @(negedge clk);
    line = 1'b0;
  endtask

  // SEQUENCE

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset values
    read_register(8'h00, 16'h003F);
    read_register(8'h01, 16'd12);
    read_register(8'h02, 16'd40);
    for (int index = 3; index < 16; index++) begin
      read_register(8'(index), 16'h0000);
    end
    check("enables", {10'd0, short_enable, long_enable, context_enable}, 16'h003F);

    // read and write registers, with the partition's offset in the upper bits
    write_register(8'h70, 16'hFFE5);
    read_register(8'h70, 16'h0025);
    check("enables", {10'd0, short_enable, long_enable, context_enable}, 16'h0025);
    write_register(8'h41, 16'hBEEF);
    write_register(8'h52, 16'h1234);
    check("DETECT", detect_threshold, 16'hBEEF);
    check("AGC_TARGET", agc_target, 16'h1234);
    read_register(8'h01, 16'hBEEF);
    read_register(8'h02, 16'h1234);

    // read-only and unused addresses ignore writes
    for (int index = 3; index < 16; index++) begin
      write_register(8'(index), 16'hFFFF);
      read_register(8'(index), 16'h0000);
    end

    // status
    packet_open = 4'b1010;
    state_valid = 4'b0110;
    read_register(8'h05, 16'h006A);

    // counters: HEADERS and CRC_FAILS wrap, EVENTS_DROPPED saturates
    pulse(header_pass, 3);
    pulse(header_fail, 5);
    pulse(event_dropped, 7);
    read_register(8'h03, 16'd3);
    read_register(8'h04, 16'd5);
    read_register(8'h06, 16'd7);
    pulse(header_pass, 65535);
    pulse(event_dropped, 65535);
    read_register(8'h03, 16'd2);
    read_register(8'h06, 16'hFFFF);
    pulse(header_fail, 65531);
    read_register(8'h04, 16'd0);

    if (errors != 0) begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG

  initial begin
    #(PERIOD_NS * 1.0e6);
    $fatal(1, "watchdog: still running after 1,000,000 cycles");
  end

endmodule
