// Partition testbench: emulated bins in at the west pins, decoded packets checked at the east pins.
`timescale 1ns/1ps

module demod_tb;

  localparam real PERIOD_NS = 7.5;
  localparam int REPORT_LIMIT = 20;
  localparam int MAX_BLOCKS = 200000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_context = 2'd0;
  logic [11:0] in_i = 12'd0;
  logic [11:0] in_q = 12'd0;
  logic        flush = 1'b0;
  logic        reg_write = 1'b0;
  logic        reg_read = 1'b0;
  logic [7:0]  reg_address = 8'd0;
  logic [15:0] reg_wdata = 16'd0;
  logic [15:0] reg_rdata;
  logic        out_valid;
  logic [31:0] out_word;
  logic        crc_pass;
  logic [1:0]  scan_out;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  demod dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .in_valid    (in_valid),
    .in_context  (in_context),
    .in_i        (in_i),
    .in_q        (in_q),
    .flush       (flush),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .out_valid   (out_valid),
    .out_word    (out_word),
    .crc_pass    (crc_pass),
    .scan_out    (scan_out)
  );

  int errors = 0;
  bit running = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  // STIMULUS AND EXPECTED PACKETS

  logic [23:0] blocks [MAX_BLOCKS][4];
  int          block_count;
  int          flush_block;
  logic [31:0] expected [4][$];         // chunk words of the expected packets, in order
  int          expected_start [4][$];   // first word of each expected packet
  bit          expected_cut [4][$];     // a flush may cut the packet or let it through
  int          expected_packets [4];
  int          cut_packets [4];
  int          write_block [$];         // register writes, each before the samples of its block
  logic [3:0]  write_index [$];
  logic [15:0] write_value [$];
  bit          counted = 1'b0;          // HEADERS and CRC_FAILS are given by the case
  int          expected_headers;
  int          expected_fails;
  string       folder;

  task automatic load(input string path);
    int handle;
    int channel;
    int cut;
    int count;
    int block;
    logic [3:0] index;
    logic [15:0] value;
    logic [31:0] word;

    handle = $fopen({path, "/case.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/case.txt", path);
    end
    void'($fscanf(handle, "%d %d", block_count, flush_block));
    $fclose(handle);
    if (block_count > MAX_BLOCKS) begin
      $fatal(1, "case %s: %0d blocks, more than the testbench holds", path, block_count);
    end

    handle = $fopen({path, "/blocks.hex"}, "r");
    for (int block = 0; block < block_count; block++) begin
      void'($fscanf(handle, "%h %h %h %h", blocks[block][0], blocks[block][1], blocks[block][2],
                    blocks[block][3]));
    end
    $fclose(handle);

    handle = $fopen({path, "/expected.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/expected.txt", path);
    end
    while ($fscanf(handle, "%d %d %d", channel, cut, count) == 3) begin
      expected_packets[channel]++;
      cut_packets[channel] += cut;
      expected_cut[channel].push_back(cut != 0);
      expected_start[channel].push_back(expected[channel].size());
      for (int index = 0; index < count; index++) begin
        void'($fscanf(handle, "%h", word));
        expected[channel].push_back(word);
      end
    end
    $fclose(handle);

    handle = $fopen({path, "/writes.txt"}, "r");
    if (handle != 0) begin
      while ($fscanf(handle, "%d %d %h", block, index, value) == 3) begin
        write_block.push_back(block);
        write_index.push_back(index);
        write_value.push_back(value);
      end
      $fclose(handle);
    end

    handle = $fopen({path, "/counts.txt"}, "r");
    if (handle != 0) begin
      counted = $fscanf(handle, "%d %d", expected_headers, expected_fails) == 2;
      $fclose(handle);
    end
  endtask

  // REGISTER BUS

  // After a flush only a context that has had a symbol event since sets its valid flag again,
  // so a context that sent chunks after the flush must read valid, and the others may not. The
  // quiet contexts of a case that gives its counts may never set theirs.
  bit       flush_seen = 1'b0;
  bit [3:0] active_after_flush = 4'b0000;

  task automatic check_state_after_flush();
    @(negedge core_clk);
    reg_read = 1'b1;
    reg_address = {4'h4, 4'd5};
    @(negedge core_clk);
    reg_read = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    if (reg_rdata[15:8] !== 8'h00 || reg_rdata[3:0] !== 4'h0
        || (reg_rdata[7:4] & active_after_flush) !== active_after_flush) begin
      fail($sformatf("STATE reads %h, expected valid flags %b set and no packet open", reg_rdata,
                     active_after_flush));
    end
  endtask

  // reg_rdata is valid from the second rising edge after the pin register
  // takes reg_read.
  task automatic read_register(input logic [3:0] index, input logic [15:0] value, input string name);
    @(negedge core_clk);
    reg_read = 1'b1;
    reg_address = {4'h4, index};
    @(negedge core_clk);
    reg_read = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    if (reg_rdata !== value) begin
      fail($sformatf("%s reads %h, expected %h", name, reg_rdata, value));
    end
  endtask

  task automatic write_register(input logic [3:0] index, input logic [15:0] value);
    @(negedge core_clk);
    reg_write = 1'b1;
    reg_address = {4'h4, index};
    reg_wdata = value;
    @(negedge core_clk);
    reg_write = 1'b0;
  endtask

  // DRIVER

  int passes = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    load(folder);

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    running = 1'b1;
    repeat (4) @(negedge core_clk);
    read_register(4'd0, 16'h003F, "CONFIG");
    read_register(4'd1, 16'd12, "DETECT");
    read_register(4'd2, 16'd40, "AGC_TARGET");

    // A block every 50 ns, its four samples on consecutive cycles; the flush
    // comes with the first sample of its block
    for (int block = 0; block < block_count; block++) begin
      int cycles;
      cycles = (block % 3 == 2) ? 6 : 7;
      while (write_block.size() != 0 && write_block[0] == block) begin
        write_register(write_index.pop_front(), write_value.pop_front());
        void'(write_block.pop_front());
        cycles = cycles - 2;
      end
      for (int channel = 0; channel < 4; channel++) begin
        @(negedge core_clk);
        flush = block == flush_block && channel == 0;
        if (block > flush_block && flush_block >= 0) begin
          flush_seen = 1'b1;
        end
        in_valid = 1'b1;
        in_context = 2'(channel);
        in_i = blocks[block][channel][23:12];
        in_q = blocks[block][channel][11:0];
      end
      @(negedge core_clk);
      in_valid = 1'b0;
      repeat (cycles - 5) @(negedge core_clk);
    end
    repeat (200) @(negedge core_clk);

    if (counted) begin
      if (passes != expected_headers) begin
        fail($sformatf("%0d CRC passes, expected %0d", passes, expected_headers));
      end
      read_register(4'd3, 16'(expected_headers), "HEADERS");
      read_register(4'd4, 16'(expected_fails), "CRC_FAILS");
    end else begin
      read_register(4'd3, 16'(passes), "HEADERS");
      read_register(4'd4, 16'd0, "CRC_FAILS");
    end
    if (flush_block < 0 && !counted) begin
      read_register(4'd5, 16'h00F0, "STATE");
    end else begin
      check_state_after_flush();
    end
    read_register(4'd6, 16'd0, "EVENTS_DROPPED");
    finish_case();
  end

  // MONITOR

  logic [31:0] packet [4][$];
  int          received_packets [4];
  int          matched_packets [4];
  int          truncated_packets [4];
  int          extra_packets [4];

  always @(negedge core_clk) begin
    if (running) begin
      if ($isunknown({out_valid, crc_pass, reg_rdata, scan_out})) begin
        fail("unknown value on an output pin");
      end
      if (out_valid === 1'b1) begin
        if ($isunknown(out_word)) begin
          fail($sformatf("unknown bits in chunk %h", out_word));
        end else begin
          take_chunk(out_word);
        end
      end
      if (crc_pass === 1'b1) begin
        passes++;
      end
    end
  end

  // Chunks are gathered into packets. Each must be one of the expected
  // packets of its context, later than the last one found, or one that a
  // flush cut short; expected packets passed over count as missing.
  int next_expected [4];

  task automatic take_chunk(input logic [31:0] word);
    int channel;
    int length;
    int found;

    channel = int'(word[29:28]);
    if (flush_seen && !(word[27:26] == 2'd2 && word[17])) begin
      active_after_flush[channel] = 1'b1;
    end
    if (word[31:30] != 2'b00) begin
      fail($sformatf("chunk %h has bits 31:30 set", word));
    end
    packet[channel].push_back(word);
    if (word[27:26] != 2'd2) begin
      return;
    end

    received_packets[channel]++;
    length = packet[channel].size();
    if (word[17]) begin
      truncated_packets[channel]++;
      if (flush_block < 0) begin
        fail($sformatf("context %0d: truncated packet without a flush", channel));
      end
      packet[channel].delete();
      return;
    end
    found = -1;
    for (int candidate = next_expected[channel]; candidate < expected_packets[channel] && found < 0;
         candidate++) begin
      int first;
      int last;
      bit same;
      first = expected_start[channel][candidate];
      last = candidate + 1 < expected_packets[channel] ? expected_start[channel][candidate + 1]
                                                      : expected[channel].size();
      same = last - first == length;
      for (int index = 0; index < length && same; index++) begin
        same = expected[channel][first + index] == packet[channel][index];
      end
      if (same) begin
        found = candidate;
      end
    end
    if (found >= 0) begin
      matched_packets[channel]++;
      for (int skipped = next_expected[channel]; skipped < found; skipped++) begin
        if (!expected_cut[channel][skipped]) begin
          fail($sformatf("context %0d: packet %0d missing", channel, skipped));
        end
      end
      next_expected[channel] = found + 1;
    end else begin
      extra_packets[channel]++;
      fail($sformatf("context %0d: packet of %0d chunks from %h to %h not expected", channel, length,
                     packet[channel][0], word));
    end
    packet[channel].delete();
  endtask

  task automatic finish_case();
    for (int channel = 0; channel < 4; channel++) begin
      $display("context %0d: %0d packets received, %0d of %0d matched (%0d may be cut), %0d truncated, %0d others",
               channel, received_packets[channel], matched_packets[channel], expected_packets[channel],
               cut_packets[channel], truncated_packets[channel], extra_packets[channel]);
      for (int skipped = next_expected[channel]; skipped < expected_packets[channel]; skipped++) begin
        if (!expected_cut[channel][skipped]) begin
          fail($sformatf("context %0d: packet %0d missing", channel, skipped));
        end
      end
    end
    if (errors != 0) begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WATCHDOG

  initial begin
    #(PERIOD_NS * 3.0e6);
    $fatal(1, "watchdog: still running after 3,000,000 cycles");
  end

endmodule
