// Back end testbench: symbol events from a case file, chunks and mode writes checked per context.
`timescale 1ns/1ps

module demod_back_tb;

  localparam real PERIOD_NS = 7.5;
  localparam int MODE_DEADLINE = 16;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        symbol_valid = 1'b0;
  logic [1:0]  symbol_context = 2'd0;
  logic [7:0]  symbol_bits = 8'd0;
  logic [3:0]  symbol_bit_count = 4'd0;
  logic        flush = 1'b0;
  logic [3:0]  context_enable = 4'hF;
  logic        long_enable = 1'b1;
  logic        short_enable = 1'b1;
  logic        mode_write;
  logic [1:0]  mode_context;
  logic [2:0]  mode_value;
  logic        chunk_valid;
  logic [31:0] chunk_word;
  logic        crc_decision;
  logic [3:0]  packet_open;
  logic [3:0]  state_valid;
  logic        header_pass;
  logic        header_fail;
  logic        event_dropped;

  always #(PERIOD_NS / 2) clk = ~clk;

  demod_back dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .symbol_valid     (symbol_valid),
    .symbol_context   (symbol_context),
    .symbol_bits      (symbol_bits),
    .symbol_bit_count (symbol_bit_count),
    .flush            (flush),
    .context_enable   (context_enable),
    .long_enable      (long_enable),
    .short_enable     (short_enable),
    .mode_write       (mode_write),
    .mode_context     (mode_context),
    .mode_value       (mode_value),
    .chunk_valid      (chunk_valid),
    .chunk_word       (chunk_word),
    .crc_decision     (crc_decision),
    .packet_open      (packet_open),
    .state_valid      (state_valid),
    .header_pass      (header_pass),
    .header_fail      (header_fail),
    .event_dropped    (event_dropped)
  );

  // CYCLE COUNT

  // Inputs driven and outputs seen after edge N belong to cycle N + 1
  int cycle = 0;
  int errors = 0;
  bit running = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle + 1, message);
    end
  endtask

  // EXPECTED RESULTS

  logic [31:0] expected_chunks [4][$];
  int          chunk_deadlines [4][$];
  int          expected_modes [4][$];
  int          mode_cycles [4][$];
  int          expected_passes;
  int          expected_fails;
  int          expected_drops;
  int          end_cycle;
  string       folder;
  string       case_name;

  task automatic load_expectations(input string path);
    int    handle;
    string line;
    int    channel;
    int    number;
    int    deadline;
    logic [31:0] word;
    byte   kind;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, handle) > 0) begin
      kind = line[0];
      case (kind)
        "K": begin
          void'($sscanf(line, "K %d %h %d", channel, word, deadline));
          expected_chunks[channel].push_back(word);
          chunk_deadlines[channel].push_back(deadline);
        end
        "M": begin
          void'($sscanf(line, "M %d %d %d", channel, number, deadline));
          expected_modes[channel].push_back(number);
          mode_cycles[channel].push_back(deadline);
        end
        "P": void'($sscanf(line, "P %d", expected_passes));
        "F": void'($sscanf(line, "F %d", expected_fails));
        "D": void'($sscanf(line, "D %d", expected_drops));
        default: $fatal(1, "unknown line in %s: %s", path, line);
      endcase
    end
    $fclose(handle);
  endtask

  // DRIVER

  initial begin
    int    handle;
    string line;
    int    event_cycle;
    byte   kind;
    int    channel;
    int    bits;
    int    count;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/demod_back/vectors";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case=NAME given");
    end
    load_expectations({folder, "/", case_name, ".expect"});
    handle = $fopen({folder, "/", case_name, ".events"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open the events of %s", case_name);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;

    while ($fgets(line, handle) > 0) begin
      void'($sscanf(line, "%d %c", event_cycle, kind));
      while (cycle + 1 < event_cycle) begin
        @(negedge clk);
        symbol_valid = 1'b0;
        flush = 1'b0;
      end
      if (cycle + 1 > event_cycle) begin
        $fatal(1, "events out of order at %0d", event_cycle);
      end
      case (kind)
        "E": begin
          void'($sscanf(line, "%d E %d %h %d", event_cycle, channel, bits, count));
          symbol_valid = 1'b1;
          symbol_context = 2'(channel);
          symbol_bits = 8'(bits);
          symbol_bit_count = 4'(count);
        end
        "F": flush = 1'b1;
        "C": begin
          void'($sscanf(line, "%d C %h", event_cycle, bits));
          context_enable = 4'(bits);
          long_enable = bits[4];
          short_enable = bits[5];
        end
        "X": end_cycle = event_cycle;
        default: $fatal(1, "unknown event line: %s", line);
      endcase
    end
    $fclose(handle);
    @(negedge clk);
    symbol_valid = 1'b0;
    flush = 1'b0;
    finish_case();
  end

  // MONITOR

  int  passes = 0;
  int  fails = 0;
  int  drops = 0;
  int  chunks_seen = 0;
  int  modes_seen = 0;
  int  packet_step [4] = '{0, 0, 0, 0};   // 0 closed, 1 first header seen, 2 second header seen
  bit  decision_last = 1'b0;

  always @(negedge clk) begin
    if (running) begin
      check_known();
      if (chunk_valid === 1'b1) begin
        check_chunk();
      end
      if (mode_write === 1'b1) begin
        check_mode();
      end
      if (crc_decision === 1'b1) begin
        passes++;
        if (decision_last) begin
          fail("crc_decision high on two cycles in a row");
        end
      end
      decision_last = crc_decision === 1'b1;
      if (header_pass !== crc_decision) begin
        fail("header_pass differs from the decision register");
      end
      if (header_fail === 1'b1) begin
        fails++;
      end
      if (event_dropped === 1'b1) begin
        drops++;
      end
    end
  end

  // No unknown value may reach a control output, even while the state RAM
  // still holds its power-up contents.
  task automatic check_known();
    if ($isunknown({chunk_valid, crc_decision, header_pass, header_fail, event_dropped,
                    mode_write, packet_open, state_valid})) begin
      fail("unknown value on a control output");
    end
    if (chunk_valid === 1'b1 && $isunknown(chunk_word)) begin
      fail($sformatf("unknown bits in chunk %h", chunk_word));
    end
    if (mode_write === 1'b1 && $isunknown({mode_context, mode_value})) begin
      fail("unknown mode write");
    end
  endtask

  task automatic check_chunk();
    int channel;
    int kind;
    int count;

    chunks_seen++;
    channel = int'(chunk_word[29:28]);
    kind = int'(chunk_word[27:26]);
    count = int'(chunk_word[25:24]);
    if (chunk_word[31:30] != 2'b00) begin
      fail($sformatf("chunk %h has bits 31:30 set", chunk_word));
    end

    // packet framing, whatever the expected stream says
    if (kind == 0 && count == 3) begin
      if (packet_step[channel] != 0) begin
        fail($sformatf("context %0d: first header chunk inside a packet", channel));
      end
      packet_step[channel] = 1;
    end else if (packet_step[channel] == 0) begin
      fail($sformatf("context %0d: chunk %h outside a packet", channel, chunk_word));
    end else if (kind == 2) begin
      packet_step[channel] = 0;
    end else if (kind == 0) begin
      packet_step[channel] = 2;
    end

    if (expected_chunks[channel].size() == 0) begin
      fail($sformatf("context %0d: chunk %h not expected", channel, chunk_word));
    end else begin
      logic [31:0] expected;
      int deadline;
      expected = expected_chunks[channel].pop_front();
      deadline = chunk_deadlines[channel].pop_front();
      if (chunk_word != expected) begin
        fail($sformatf("context %0d: chunk %h, expected %h", channel, chunk_word, expected));
      end
      if (deadline >= 0 && cycle + 1 > deadline) begin
        fail($sformatf("context %0d: end chunk %0d cycles late", channel, cycle + 1 - deadline));
      end
    end
  endtask

  task automatic check_mode();
    int channel;

    modes_seen++;
    channel = int'(mode_context);
    if (expected_modes[channel].size() == 0) begin
      fail($sformatf("context %0d: mode %0d written, none expected", channel, mode_value));
    end else begin
      int expected;
      int symbol_cycle;
      expected = expected_modes[channel].pop_front();
      symbol_cycle = mode_cycles[channel].pop_front();
      if (int'(mode_value) != expected) begin
        fail($sformatf("context %0d: mode %0d written, expected %0d", channel, mode_value, expected));
      end
      if (cycle + 1 - symbol_cycle > MODE_DEADLINE) begin
        fail($sformatf("context %0d: mode written %0d cycles after its symbol", channel,
                       cycle + 1 - symbol_cycle));
      end
    end
  endtask

  // END OF CASE

  task automatic finish_case();
    while (cycle + 1 < end_cycle) begin
      @(negedge clk);
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (expected_chunks[channel].size() != 0) begin
        fail($sformatf("context %0d: %0d chunks missing, next %h", channel,
                       expected_chunks[channel].size(), expected_chunks[channel][0]));
      end
      if (expected_modes[channel].size() != 0) begin
        fail($sformatf("context %0d: %0d mode writes missing", channel,
                       expected_modes[channel].size()));
      end
    end
    if (passes != expected_passes || fails != expected_fails || drops != expected_drops) begin
      fail($sformatf("passes %0d fails %0d drops %0d, expected %0d %0d %0d", passes, fails, drops,
                     expected_passes, expected_fails, expected_drops));
    end
    $display("%s: %0d cycles, %0d chunks, %0d mode writes, %0d passes, %0d fails, %0d drops",
             case_name, cycle, chunks_seen, modes_seen, passes, fails, drops);
    if (errors != 0) begin
      $error("%s: %0d errors", case_name, errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WATCHDOG

  initial begin
    #(PERIOD_NS * 5.0e6);
    $fatal(1, "watchdog: case still running after 5,000,000 cycles");
  end

endmodule
