// Unit testbench of the record path, the clock monitors and the domain resets.
`timescale 1ps / 1ps

module record_path_tb;

  // CLOCKS
  // The host and adc periods are a few ps off their nominal values, so that their
  // edges walk across the core_clk edges.
  localparam int CORE_HALF = 3750;
  localparam int ADC_HIGH = 6254;
  localparam int ADC_LOW = 6253;
  localparam int HOST_HIGH = 9997;
  localparam int HOST_LOW = 9996;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic host_clk = 1'b0;
  bit   adc_clock_on = 1'b1;
  bit   host_clock_on = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    forever begin
      if (adc_clock_on) begin
        #(ADC_LOW);
        adc_clk = 1'b1;
        #(ADC_HIGH);
        adc_clk = 1'b0;
      end else begin
        @(adc_clock_on);
      end
    end
  end

  initial begin
    forever begin
      if (host_clock_on) begin
        #(HOST_LOW);
        host_clk = 1'b1;
        #(HOST_HIGH);
        host_clk = 1'b0;
      end else begin
        @(host_clock_on);
      end
    end
  end

  // RESETS
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic core_rst_first;
  logic test_mode = 1'b0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_first <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      core_rst_first <= 1'b1;
      core_rst_n <= core_rst_first;
    end
  end

  // DESIGN
  logic         adc_reset_request = 1'b0;
  logic         host_reset_request = 1'b0;
  logic         commit_flush = 1'b0;
  logic         adc_rst_n;
  logic         host_rst_n;
  logic         host_output_rst_n;
  logic         adc_ready;
  logic         fifo_empty;
  logic         word_valid;
  logic [15:0]  word;
  logic         read_clear;
  logic         read_arm;
  logic         channelizer_restart;
  logic         flush;
  logic         host_ready;
  logic         host_stop_ack;
  logic         host_stop_request;
  logic         base_capture;
  logic         read_hold;
  logic         adc_running;
  logic         host_running;
  logic         host_reset_busy;
  logic         adc_stop_event;
  logic         host_stop_event;
  logic [3:0]   chunk_valid;
  logic [127:0] chunk_word;
  logic [63:0]  bin_of_slot;
  logic         host_pause = 1'b0;
  logic [7:0]   host_data;
  logic         host_valid;
  logic         host_last;
  logic [35:0]  fifo_level;
  logic [3:0]   fifo_drop;

  reset_control u_reset_control (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .adc_clk             (adc_clk),
    .host_clk            (host_clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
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

  host_path u_host_path (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .host_clk          (host_clk),
    .host_rst_n        (host_rst_n),
    .host_output_rst_n (host_output_rst_n),
    .scan_en           (1'b0),
    .chunk_valid       (chunk_valid),
    .chunk_word        (chunk_word),
    .bin_of_slot       (bin_of_slot),
    .host_stop_request (host_stop_request),
    .base_capture      (base_capture),
    .read_hold         (read_hold),
    .host_stop_ack     (host_stop_ack),
    .host_ready        (host_ready),
    .host_pause        (host_pause),
    .host_data         (host_data),
    .host_valid        (host_valid),
    .host_last         (host_last),
    .fifo_level        (fifo_level),
    .fifo_drop         (fifo_drop)
  );

  adc_capture_model u_adc_capture (
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .read_clear (read_clear),
    .read_arm   (read_arm),
    .word_valid (word_valid),
    .word       (word),
    .fifo_empty (fifo_empty),
    .adc_ready  (adc_ready)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  // ROUTE TABLE
  // A reversed table, so that the bin of every chunk is replaced at the FIFO.
  int slot_of_bin[16];

  initial begin
    for (int slot = 0; slot < 16; slot++) begin
      bin_of_slot[4 * slot +: 4] = 4'(15 - slot);
      slot_of_bin[15 - slot] = slot;
    end
  end

  // PARTITION STAND-INS
  // Each context runs packets of a first header, a second header, zero to six
  // payload chunks and an end chunk. A flush ends every open packet with a
  // truncated end chunk before any other chunk of that partition.
  localparam int IDLE = 0;
  localparam int SECOND_HEADER = 1;
  localparam int PAYLOAD = 2;
  localparam int END = 3;

  int  traffic_percent[4] = '{0, 0, 0, 0};
  int  context_mask[4] = '{15, 15, 15, 15};
  int  phase[4][4];
  int  payload_left[4][4];
  int  serial[4][4];
  int  packet_count[4][4];
  bit  flush_end[4][4];
  int  chunks_emitted = 0;
  bit  closing = 1'b0;

  function automatic logic [31:0] make_chunk(int p, int c, int kind, int count, logic [7:0] first);
    logic [7:0] second;
    logic [7:0] third;
    second = (count >= 2) ? 8'(serial[p][c] ^ 8'h55) : 8'd0;
    third = (count >= 3) ? 8'(packet_count[p][c]) : 8'd0;
    return {2'b00, 2'(c), 2'(kind), 2'(count), first, second, third};
  endfunction

  function automatic logic [31:0] next_chunk(int p, int c);
    logic [31:0] chunk;
    int count;
    serial[p][c]++;
    case (phase[p][c])
      IDLE: begin
        chunk = make_chunk(p, c, 0, 3, 8'(serial[p][c]));
        phase[p][c] = SECOND_HEADER;
      end
      SECOND_HEADER: begin
        chunk = make_chunk(p, c, 0, 1, 8'(serial[p][c]));
        payload_left[p][c] = $urandom_range(0, 6);
        phase[p][c] = (payload_left[p][c] == 0) ? END : PAYLOAD;
      end
      PAYLOAD: begin
        count = $urandom_range(1, 3);
        chunk = make_chunk(p, c, 1, count, 8'(serial[p][c]));
        payload_left[p][c]--;
        if (payload_left[p][c] == 0) begin
          phase[p][c] = END;
        end
      end
      default: begin
        // status: CRC good, 11 Mb/s
        chunk = make_chunk(p, c, 2, 1, 8'h0D);
        phase[p][c] = IDLE;
        packet_count[p][c]++;
      end
    endcase
    return chunk;
  endfunction

  initial begin
    chunk_valid = 4'd0;
    chunk_word = '0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        phase[p][c] = IDLE;
        serial[p][c] = 0;
        packet_count[p][c] = 0;
        flush_end[p][c] = 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    bit emitted;
    int c;
    for (int p = 0; p < 4; p++) begin
      emitted = 1'b0;
      if (flush) begin
        for (int k = 0; k < 4; k++) begin
          if (phase[p][k] != IDLE) begin
            flush_end[p][k] = 1'b1;
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (!emitted && flush_end[p][k]) begin
          serial[p][k]++;
          chunk_word[32 * p +: 32] <= make_chunk(p, k, 2, 1, 8'h0F);
          phase[p][k] = IDLE;
          packet_count[p][k]++;
          flush_end[p][k] = 1'b0;
          emitted = 1'b1;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (!emitted && closing && phase[p][k] != IDLE) begin
          chunk_word[32 * p +: 32] <= next_chunk(p, k);
          emitted = 1'b1;
        end
      end
      if (!emitted && core_rst_n && $urandom_range(0, 999) < 10 * traffic_percent[p]) begin
        c = $urandom_range(0, 3);
        if (context_mask[p][c]) begin
          chunk_word[32 * p +: 32] <= next_chunk(p, c);
          emitted = 1'b1;
        end
      end
      chunk_valid[p] <= emitted;
      if (emitted) begin
        chunks_emitted++;
      end
    end
  end

  // ADMISSION MODEL
  // The rules of the record FIFO, applied with the level that the design holds
  // in the same cycle. The level itself is bounded against the words written
  // and read.
  logic [31:0] expected[4][$];
  bit          model_valid[4];
  logic [31:0] model_word[4];
  bit          discarding[4][4];
  bit          truncating[4][4];
  int          accepted[4];
  int          refused[4];
  int          refused_seen[4];
  int          transferred[4];
  int          max_level[4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      model_valid[p] = 1'b0;
      accepted[p] = 0;
      refused[p] = 0;
      refused_seen[p] = 0;
      transferred[p] = 0;
      max_level[p] = 0;
      for (int c = 0; c < 4; c++) begin
        discarding[p][c] = 1'b0;
        truncating[p][c] = 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    int level;
    int c;
    int kind;
    int count;
    bit accept;
    bit mark;
    logic [31:0] stored;
    for (int p = 0; p < 4; p++) begin
      level = int'(fifo_level[9 * p +: 9]);
      if (core_rst_n) begin
        if (level > 256) begin
          fail($sformatf("FIFO %0d level %0d above 256", p, level));
        end
        if (level < accepted[p] - transferred[p]) begin
          fail($sformatf("FIFO %0d level %0d below the %0d words stored", p, level, accepted[p] - transferred[p]));
        end
        if (level > max_level[p]) begin
          max_level[p] = level;
        end
      end
      if (fifo_drop[p]) begin
        refused_seen[p]++;
      end
      if (model_valid[p]) begin
        c = int'(model_word[p][29:28]);
        kind = int'(model_word[p][27:26]);
        count = int'(model_word[p][25:24]);
        accept = 1'b0;
        mark = 1'b0;
        if (kind == 0 && count == 3) begin
          accept = (level < 252);
          discarding[p][c] = !accept;
          truncating[p][c] = 1'b0;
        end else if (kind == 2) begin
          accept = !discarding[p][c] && level < 256;
          mark = truncating[p][c];
          if (!discarding[p][c] && !accept) begin
            fail($sformatf("FIFO %0d refused the end chunk of context %0d", p, c));
          end
          discarding[p][c] = 1'b0;
          truncating[p][c] = 1'b0;
        end else begin
          accept = !discarding[p][c] && !truncating[p][c] && level < 252;
          if (!discarding[p][c] && level >= 252) begin
            truncating[p][c] = 1'b1;
          end
        end
        if (accept) begin
          stored = {4'(15 - (4 * p + c)), model_word[p][27:0]};
          stored[17] = stored[17] | mark;
          expected[p].push_back(stored);
          accepted[p]++;
        end else begin
          refused[p]++;
        end
      end
      model_valid[p] = chunk_valid[p];
      model_word[p] = chunk_word[32 * p +: 32];
    end
  end

  // HOST BUS MONITOR
  logic [7:0] bus_bytes[$];
  bit         header_sent[16];
  int         partial_chunks = 0;
  int         chunks_received = 0;
  int         fifo_order[$];
  int         host_edges = 0;
  bit         pause_history[3] = '{0, 0, 0};
  int         bytes_after_pause = 0;
  int         max_bytes_after_pause = 0;
  int         pauses_seen = 0;
  bit         repeat_check = 1'b1;
  bit         stale_check = 1'b1;

  task automatic receive_chunk();
    logic [31:0] got;
    logic [31:0] want;
    int bin;
    int p;
    got = {bus_bytes[0], 24'd0};
    for (int i = 1; i < bus_bytes.size(); i++) begin
      got[31 - 8 * i -: 8] = bus_bytes[i];
    end
    bin = int'(got[31:28]);
    p = slot_of_bin[bin] / 4;
    chunks_received++;
    fifo_order.push_back(p);
    if (expected[p].size() == 0) begin
      fail($sformatf("chunk %08h from FIFO %0d was never written or was sent twice", got, p));
    end else begin
      want = expected[p].pop_front();
      if (want[27:26] == 2'd2 && !header_sent[bin]) begin
        want[17] = 1'b1;
      end
      if (got != want) begin
        fail($sformatf("FIFO %0d sent %08h where %08h was next", p, got, want));
      end
      transferred[p]++;
    end
    if (got[27:26] == 2'd0 && got[25:24] == 2'd3) begin
      header_sent[bin] = 1'b1;
    end
  endtask

  always @(posedge host_clk) begin
    host_edges++;
    if (host_valid) begin
      if (!host_rst_n || !host_output_rst_n || !u_host_path.ready) begin
        fail("host_valid high while the host side is in reset or not ready");
      end
      if (pause_history[0] && pause_history[1] && pause_history[2]) begin
        fail("byte sent more than two edges after host_pause was taken high");
      end
      if (pause_history[0] || pause_history[1]) begin
        bytes_after_pause++;
        if (bytes_after_pause > max_bytes_after_pause) begin
          max_bytes_after_pause = bytes_after_pause;
        end
      end
      bus_bytes.push_back(host_data);
      if (bus_bytes.size() > 4 || bus_bytes.size() > int'(bus_bytes[0][1:0]) + 1) begin
        fail("chunk longer than its byte count");
        bus_bytes.delete();
      end else if (host_last != (bus_bytes.size() == int'(bus_bytes[0][1:0]) + 1)) begin
        fail("host_last not on the final byte of a chunk");
      end else if (host_last) begin
        receive_chunk();
        bus_bytes.delete();
      end
    end
    if (host_pause && !pause_history[0]) begin
      pauses_seen++;
      bytes_after_pause = 0;
    end
    pause_history[2] = pause_history[1];
    pause_history[1] = pause_history[0];
    pause_history[0] = host_pause;
  end

  always @(negedge host_output_rst_n) begin
    if (bus_bytes.size() != 0) begin
      partial_chunks++;
      bus_bytes.delete();
    end
    for (int bin = 0; bin < 16; bin++) begin
      header_sent[bin] = 1'b0;
    end
  end

  // KNOWN CONTROL OUTPUTS
  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown({read_clear, read_arm, channelizer_restart, flush, host_stop_request, base_capture,
                                  read_hold, adc_running, host_running, host_reset_busy, adc_stop_event,
                                  host_stop_event, host_ready, host_stop_ack, fifo_level, fifo_drop,
                                  adc_rst_n, host_rst_n, host_output_rst_n})) begin
      fail("unknown control output in core_clk");
    end
  end

  always @(posedge host_clk) begin
    if (rst_n && ($isunknown({host_valid, host_last}) || (host_valid && $isunknown(host_data)))) begin
      fail("unknown host bus output");
    end
  end

  // EVENT COUNTS
  int host_resets = 0;
  int host_output_resets = 0;
  int adc_resets = 0;
  int adc_stops = 0;
  int host_stops = 0;
  int flushes = 0;

  always @(negedge host_rst_n) host_resets++;
  always @(negedge host_output_rst_n) host_output_resets++;
  always @(negedge adc_rst_n) adc_resets++;

  always @(posedge core_clk) begin
    if (adc_stop_event) adc_stops++;
    if (host_stop_event) host_stops++;
    if (flush) flushes++;
  end

  // COMMON TASKS
  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic pulse_host_reset();
    @(posedge core_clk);
    host_reset_request <= 1'b1;
    @(posedge core_clk);
    host_reset_request <= 1'b0;
  endtask

  task automatic pulse_adc_reset();
    @(posedge core_clk);
    adc_reset_request <= 1'b1;
    @(posedge core_clk);
    adc_reset_request <= 1'b0;
  endtask

  task automatic set_pause(bit value);
    if (host_clock_on) begin
      @(posedge host_clk);
    end
    #2000;
    host_pause = value;
  endtask

  task automatic set_traffic(int percent);
    for (int p = 0; p < 4; p++) begin
      traffic_percent[p] = percent;
    end
  endtask

  task automatic wait_host_idle_reset();
    int guard = 0;
    core_cycles(2);
    while ((host_reset_busy || !host_ready) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("host reset did not complete");
    end
  endtask

  // The clock generators finish the period in progress.
  task automatic stop_host_clock();
    host_clock_on = 1'b0;
    wait (host_clk == 1'b0);
  endtask

  task automatic stop_adc_clock();
    adc_clock_on = 1'b0;
    #(ADC_HIGH + ADC_LOW);
  endtask

  task automatic wait_tag_on_bus();
    do begin
      @(posedge host_clk);
      #1;
    end while (!(host_valid && bus_bytes.size() == 0));
  endtask

  // Pauses the bus with the second payload byte of a chunk held back.
  task automatic pause_mid_chunk();
    do begin
      @(posedge host_clk);
      #1;
    end while (!(host_valid && bus_bytes.size() == 0 && host_data[1:0] >= 2'd2));
    host_pause = 1'b1;
  endtask

  // Lets the partitions close their packets, then waits until every FIFO is empty.
  task automatic drain();
    int guard = 0;
    bit busy;
    set_traffic(0);
    closing = 1'b1;
    core_cycles(200);
    closing = 1'b0;
    host_pause = 1'b0;
    do begin
      core_cycles(10);
      guard++;
      busy = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (expected[p].size() != 0 || fifo_level[9 * p +: 9] != 9'd0) begin
          busy = 1'b1;
        end
      end
    end while (busy && guard < 20000);
    if (busy) begin
      for (int p = 0; p < 4; p++) begin
        fail($sformatf("FIFO %0d not drained: %0d chunks expected, level %0d", p, expected[p].size(), fifo_level[9 * p +: 9]));
      end
    end
    core_cycles(200);
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #50000;
    rst_n = 1'b1;
  endtask

  // TESTS
  // Random traffic on every partition, checked chunk by chunk at the host bus.
  task automatic test_traffic();
    set_traffic(2);
    #100us;
    drain();
    $display("traffic: %0d chunks emitted, %0d received, %0d refused", chunks_emitted, chunks_received, refused[0] + refused[1] + refused[2] + refused[3]);
    if (chunks_received < 1000) begin
      fail("too few chunks for a traffic run");
    end
  endtask

  // Every FIFO holds chunks when the pause ends, so the order is 0, 1, 2, 3 from
  // reset on.
  task automatic test_round_robin();
    host_pause = 1'b1;
    set_traffic(3);
    #8us;
    set_traffic(0);
    core_cycles(20);
    for (int p = 0; p < 4; p++) begin
      if (expected[p].size() < 8) begin
        fail($sformatf("FIFO %0d holds only %0d chunks before the round robin check", p, expected[p].size()));
      end
    end
    set_pause(1'b0);
    #4us;
    for (int i = 0; i < 32; i++) begin
      if (i >= fifo_order.size()) begin
        fail("too few chunks for the round robin check");
        break;
      end
      if (fifo_order[i] != i % 4) begin
        fail($sformatf("chunk %0d came from FIFO %0d, not %0d", i, fifo_order[i], i % 4));
      end
    end
    drain();
  endtask

  // Requested host resets at every core cycle of a chunk, in mid-traffic. None
  // may cut a chunk, lose one or repeat one.
  task automatic test_host_reset_phases();
    int requested = 0;
    int first_byte_edges;
    int worst_first_byte = 0;
    set_traffic(3);
    #5us;
    for (int offset = 0; offset < 24; offset++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        wait_tag_on_bus();
        core_cycles(offset);
        pulse_host_reset();
        requested++;
        if (offset % 4 == 0) begin
          core_cycles(3);
          pulse_host_reset();
        end
        wait (!host_ready);
        @(posedge host_ready);
        first_byte_edges = 0;
        @(posedge host_clk);
        while (!u_host_path.ready) @(posedge host_clk);
        while (!host_valid && first_byte_edges < 50) begin
          @(posedge host_clk);
          first_byte_edges++;
        end
        if (first_byte_edges > worst_first_byte) begin
          worst_first_byte = first_byte_edges;
        end
        wait_host_idle_reset();
        #($urandom_range(0, 20000));
      end
    end
    drain();
    if (host_resets != requested || host_output_resets != requested) begin
      fail($sformatf("%0d host resets for %0d requests", host_resets, requested));
    end
    if (partial_chunks != 0) begin
      fail($sformatf("%0d chunks cut by a requested host reset", partial_chunks));
    end
    $display("host_reset_phases: %0d requests, %0d host resets, %0d chunks, first byte within %0d host edges of ready",
             requested, host_resets, chunks_received, worst_first_byte);
  endtask

  // host_clk stops for 10 us at varying phases of a chunk, in mid-traffic.
  task automatic test_host_stop();
    int stops = 0;
    set_traffic(3);
    #5us;
    for (int k = 0; k < 8; k++) begin
      wait_tag_on_bus();
      repeat (k % 5) @(posedge host_clk);
      #($urandom_range(0, 9000));
      stop_host_clock();
      stops++;
      fork
        begin
          @(posedge host_stop_event);
        end
        begin
          #300ns;
        end
      join_any
      disable fork;
      if (host_running) begin
        fail("host_clk stop not declared within 300 ns");
      end
      #10us;
      if (host_rst_n || host_output_rst_n) begin
        fail("host side not held in reset while host_clk is stopped");
      end
      host_clock_on = 1'b1;
      wait_host_idle_reset();
      #3us;
    end
    drain();
    if (host_stops != stops) begin
      fail($sformatf("%0d host stops counted for %0d", host_stops, stops));
    end
    $display("host_stop: %0d stops, %0d counted, %0d cut chunks sent again, %0d chunks", stops, host_stops, partial_chunks, chunks_received);
  endtask

  // The clock stops with the final byte of a chunk on the bus and gives one more
  // edge just before the host output reset is asserted. That edge transfers the
  // byte, so the chunk must not be sent again.
  task automatic test_host_stop_race();
    int edge_lead[14] = '{7000, 6000, 5000, 4000, 3000, 2000, 1500, 1000, 500, 200, -2000, -9000, -20000, -30000};
    int received;
    set_traffic(3);
    #5us;
    for (int k = 0; k < 14; k++) begin
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        do begin
          @(posedge host_clk);
          #1;
        end while (!(host_valid && host_last));
        stop_host_clock();
        @(posedge host_stop_event);
        received = chunks_received;
        #(CORE_HALF * 2 - edge_lead[k]);
        host_clk = 1'b1;
        #(HOST_HIGH);
        host_clk = 1'b0;
        if ((chunks_received == received + 1) != (edge_lead[k] > 0)) begin
          fail($sformatf("edge %0d ps ahead of the output reset: %0d chunks completed", edge_lead[k], chunks_received - received));
        end
        // The second pass lets the clock run again at once, during the sequence.
        if (repeat_index == 0) begin
          #3us;
        end
        host_clock_on = 1'b1;
        wait_host_idle_reset();
        #2us;
      end
    end
    drain();
    $display("host_stop_race: %0d chunks, %0d cut chunks sent again", chunks_received, partial_chunks);
  endtask

  // One FIFO carries 100 chunks, all read, then the host side is reset by a
  // request and by a stop. Nothing may be sent until new chunks are written.
  task automatic test_stale_after_reset();
    context_mask = '{15, 0, 0, 0};
    traffic_percent = '{4, 0, 0, 0};
    wait (accepted[0] >= 100);
    traffic_percent = '{0, 0, 0, 0};
    drain();
    $display("stale_after_reset: %0d chunks carried by FIFO 0", transferred[0]);
    pulse_host_reset();
    wait_host_idle_reset();
    #5us;
    stop_host_clock();
    #2us;
    host_clock_on = 1'b1;
    wait_host_idle_reset();
    #5us;
    if (chunks_received != transferred[0]) begin
      fail("chunks sent after the resets with none written");
    end
    traffic_percent = '{4, 0, 0, 0};
    #10us;
    drain();
  endtask

  // A requested host reset while host_pause holds the bus: mid-chunk it waits for
  // the end of the pause, between chunks it completes at once, and a host_clk
  // stop during the wait turns it into a stop. Both reset bits are also written
  // at once.
  task automatic test_host_reset_pause();
    int resets;
    set_traffic(3);
    #5us;

    // mid-chunk
    pause_mid_chunk();
    resets = host_resets;
    pulse_host_reset();
    #3us;
    if (host_resets != resets || !host_reset_busy) begin
      fail("requested host reset made while a paused chunk was open");
    end
    set_pause(1'b0);
    wait_host_idle_reset();
    if (host_resets != resets + 1) begin
      fail("requested host reset not made after the pause ended");
    end
    #2us;

    // between chunks
    do begin
      @(posedge host_clk);
      #1;
    end while (!(host_valid && bus_bytes.size() == int'(bus_bytes.size() == 0 ? host_data[1:0] : bus_bytes[0][1:0]) - 1));
    host_pause = 1'b1;
    @(posedge host_clk);
    @(posedge host_clk);
    #2000;
    if (host_valid || bus_bytes.size() != 0) begin
      fail("pause not between chunks");
    end
    resets = host_resets;
    pulse_host_reset();
    #2us;
    if (host_resets != resets + 1) begin
      fail("requested host reset between paused chunks not made at once");
    end
    wait (host_ready);
    #1us;
    set_pause(1'b0);
    wait_host_idle_reset();
    #2us;

    // stop during the wait
    pause_mid_chunk();
    resets = host_stops;
    pulse_host_reset();
    #1us;
    stop_host_clock();
    #3us;
    if (host_stops != resets + 1 || host_rst_n || host_output_rst_n) begin
      fail("host_clk stop during the handshake not handled as a stop");
    end
    host_pause = 1'b0;
    host_clock_on = 1'b1;
    wait_host_idle_reset();
    #2us;

    // both reset bits
    resets = host_resets;
    @(posedge core_clk);
    adc_reset_request <= 1'b1;
    host_reset_request <= 1'b1;
    @(posedge core_clk);
    adc_reset_request <= 1'b0;
    host_reset_request <= 1'b0;
    core_cycles(2);
    wait_host_idle_reset();
    wait (read_arm);
    if (host_resets != resets + 1 || adc_resets != 1) begin
      fail($sformatf("a write of both reset bits made %0d host and %0d adc resets", host_resets - resets, adc_resets));
    end
    #3us;
    drain();
    $display("host_reset_pause: %0d host resets, %0d adc resets, %0d cut chunks sent again", host_resets, adc_resets, partial_chunks);
  endtask

  // host_pause at every phase of a chunk.
  task automatic test_pause_latency();
    set_traffic(3);
    #5us;
    for (int k = 0; k < 200; k++) begin
      @(posedge host_clk);
      repeat ($urandom_range(0, 5)) @(posedge host_clk);
      #2000;
      host_pause = 1'b1;
      repeat ($urandom_range(1, 12)) @(posedge host_clk);
      #2000;
      host_pause = 1'b0;
    end
    drain();
    $display("pause_latency: %0d pauses, at most %0d bytes after the edge that took host_pause high", pauses_seen, max_bytes_after_pause);
    if (pauses_seen < 150) begin
      fail("too few pauses seen");
    end
  endtask

  // host_pause holds until the FIFOs overflow, and adc_clk stops during the pause.
  // The flush then ends every open packet in the reserved words. The host side
  // is then stopped and reset with the FIFOs full.
  task automatic test_overflow();
    int total_refused;
    host_pause = 1'b1;
    set_traffic(6);
    wait (fifo_level[8:0] >= 9'd252 && fifo_level[17:9] >= 9'd252);
    #20us;
    stop_adc_clock();
    @(posedge flush);
    #5us;
    adc_clock_on = 1'b1;
    #5us;

    // host_clk stop and a requested host reset with the FIFOs full, after some
    // reads so that the read pointers are not at their reset value
    set_pause(1'b0);
    #2us;
    set_pause(1'b1);
    wait (fifo_level[8:0] >= 9'd252 && fifo_level[17:9] >= 9'd252);
    stop_host_clock();
    #5us;
    host_clock_on = 1'b1;
    wait_host_idle_reset();
    pulse_host_reset();
    #5us;
    set_traffic(0);
    core_cycles(50);
    for (int p = 0; p < 4; p++) begin
      $display("overflow: FIFO %0d level %0d, highest %0d, %0d refused", p, fifo_level[9 * p +: 9], max_level[p], refused[p]);
      if (max_level[p] < 252) begin
        fail($sformatf("FIFO %0d did not reach the reserved words", p));
      end
    end
    drain();
    total_refused = refused[0] + refused[1] + refused[2] + refused[3];
    if (total_refused == 0) begin
      fail("no chunk refused in the overflow run");
    end
  endtask

  // The adc stop sequence against the capture FIFO stand-in, then a requested
  // adc reset, a request while one is in progress and a router commit flush.
  int words_read = 0;
  int words_since_arm = 0;
  int restart_pulses = 0;
  bit empty_before_restart = 1'b0;

  always @(posedge core_clk) begin
    if (word_valid) begin
      words_read++;
      words_since_arm++;
    end
    if (read_clear) begin
      restart_pulses++;
      if (!flush || !channelizer_restart) begin
        fail("read_clear without flush and channelizer restart");
      end
      if (adc_rst_n && !test_mode) begin
        fail("read_clear without the adc reset");
      end
      if (!empty_before_restart) begin
        fail("adc reset with words in the capture FIFO");
      end
      if (!adc_running && u_adc_capture.read_count != u_adc_capture.written_core) begin
        fail("adc reset before the visible words were taken");
      end
    end
    if (read_arm && !adc_ready) begin
      fail("read_arm high without adc_ready");
    end
    empty_before_restart = fifo_empty;
  end

  task automatic test_adc_stop();
    int written_at_stop;
    int restarts;
    set_traffic(2);
    wait (read_arm);
    #5us;

    // stop and return
    stop_adc_clock();
    written_at_stop = u_adc_capture.written;
    @(posedge adc_stop_event);
    if (adc_running) begin
      fail("adc_running high after the stop was declared");
    end
    @(posedge read_clear);
    #1;
    if (words_read != written_at_stop) begin
      fail($sformatf("%0d words read for %0d written before the stop", words_read, written_at_stop));
    end
    #10us;
    if (adc_rst_n || read_arm) begin
      fail("adc side not held in reset while adc_clk is stopped");
    end
    words_read = 0;
    adc_clock_on = 1'b1;
    @(posedge adc_clk);
    #1;
    if (!adc_rst_n) begin
      @(posedge adc_clk);
      #1;
    end
    if (!adc_rst_n) begin
      fail("adc reset not released by the second adc_clk edge");
    end
    @(posedge read_arm);
    @(posedge word_valid);
    #1;
    if (word != 16'd0) begin
      fail($sformatf("first word after the return is %0d, not 0", word));
    end
    #5us;

    // requested reset
    restarts = restart_pulses;
    pulse_adc_reset();
    pulse_adc_reset();
    core_cycles(40);
    if (restart_pulses != restarts + 1) begin
      fail($sformatf("%0d restarts for one adc reset request", restart_pulses - restarts));
    end
    wait (read_arm);
    #2us;

    // router commit flush
    @(posedge core_clk);
    commit_flush <= 1'b1;
    #1;
    if (!flush) begin
      fail("router commit flush not passed on in its cycle");
    end
    @(posedge core_clk);
    commit_flush <= 1'b0;
    #5us;
    drain();
    if (adc_stops != 1) begin
      fail($sformatf("%0d adc stops counted for one", adc_stops));
    end
    if (adc_resets != 2) begin
      fail($sformatf("%0d adc resets for one stop and one request", adc_resets));
    end
    $display("adc_stop: %0d flushes, %0d adc resets, %0d adc stops", flushes, adc_resets, adc_stops);
  endtask

  // In test mode every domain reset follows rst_n.
  task automatic test_test_mode();
    test_mode = 1'b1;
    pulse_host_reset();
    pulse_adc_reset();
    core_cycles(100);
    if (!adc_rst_n || !host_rst_n || !host_output_rst_n) begin
      fail("a domain reset asserted in test mode with rst_n high");
    end
    rst_n = 1'b0;
    #1;
    if (adc_rst_n || host_rst_n || host_output_rst_n) begin
      fail("a domain reset not following rst_n in test mode");
    end
    rst_n = 1'b1;
    #1;
    if (!adc_rst_n || !host_rst_n || !host_output_rst_n) begin
      fail("a domain reset not released with rst_n in test mode");
    end
    test_mode = 1'b0;
    #10us;
  endtask

  // MAIN
  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name)) begin
      name = "traffic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    chip_reset();
    wait (host_ready && read_arm);
    core_cycles(20);
    host_resets = 0;
    host_output_resets = 0;
    adc_resets = 0;
    if (host_reset_busy || !adc_running || !host_running) begin
      fail("status after reset is not running and idle");
    end
    case (name)
      "traffic": test_traffic();
      "round_robin": test_round_robin();
      "host_reset_phases": test_host_reset_phases();
      "host_stop": test_host_stop();
      "host_stop_race": test_host_stop_race();
      "stale_after_reset": test_stale_after_reset();
      "pause_latency": test_pause_latency();
      "host_reset_pause": test_host_reset_pause();
      "overflow": test_overflow();
      "adc_stop": test_adc_stop();
      "test_mode": test_test_mode();
      default: fail($sformatf("no test named %s", name));
    endcase
    for (int p = 0; p < 4; p++) begin
      if (refused_seen[p] != refused[p]) begin
        fail($sformatf("FIFO %0d reported %0d refused chunks, %0d expected", p, refused_seen[p], refused[p]));
      end
    end
    if (errors == 0) begin
      $display("PASS %s", name);
      $finish;
    end else begin
      $fatal(1, "FAIL %s with %0d errors", name, errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL time-out");
  end

endmodule
