// Preamble detector unit testbench: lock timing and the window rules on short synthetic streams.
module detector_tb;

  localparam int          CLOCK_PS = 7500;
  localparam int          SLOT_CYCLES = 4;       // every context takes one sample a slot
  localparam int          SAMPLES = 200;         // ten windows a context
  localparam logic [19:0] TEMPLATE = 20'hF818C;
  localparam int          AMPLITUDE = 100;
  localparam int          PATTERN_OFFSET = 10;   // aligned sample at window position 9
  localparam int          THIRD_WINDOW = 59;     // last sample of the third window
  localparam int          FOURTH_WINDOW = 79;
  localparam int          LOCK_LATENCY = 7;      // one slot and three cycles after the take of that sample
  localparam int          NONE = -1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        take = 1'b0;
  logic [1:0]  take_context = 2'd0;
  logic [11:0] take_i = 12'd0;
  logic [11:0] take_q = 12'd0;
  logic [6:0]  take_index = 7'd0;
  logic [6:0]  take_fill = 7'd0;
  logic [3:0]  fresh;
  logic [3:0]  locked;
  logic [15:0] detect_threshold = 16'd12;
  logic        state_taken;
  logic [1:0]  state_context;
  logic        lock;
  logic [1:0]  lock_context;
  logic [6:0]  lock_read;
  logic [2:0]  lock_phase;

  always #(CLOCK_PS / 2 * 1ps) clk = !clk;

  demod_front_detector u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .flush            (flush),
    .take             (take),
    .take_context     (take_context),
    .take_i           (take_i),
    .take_q           (take_q),
    .take_index       (take_index),
    .take_fill        (take_fill),
    .fresh            (fresh),
    .rerun            (4'd0),
    .locked           (locked),
    .detect_threshold (detect_threshold),
    .state_taken      (state_taken),
    .state_context    (state_context),
    .lock             (lock),
    .lock_context     (lock_context),
    .lock_read        (lock_read),
    .lock_phase       (lock_phase)
  );

  // CONTEXT FLAGS
  // Kept as the partition's control keeps them: a flush marks every context
  // fresh until the detector has taken its state, and a lock holds until the
  // next flush.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 4'd0;
      locked <= 4'd0;
    end else if (flush) begin
      fresh <= 4'hF;
      locked <= 4'd0;
    end else begin
      if (state_taken) fresh[state_context] <= 1'b0;
      if (lock) locked[lock_context] <= 1'b1;
    end
  end

  // MONITOR

  longint cycle = 0;
  longint take_cycle [4][SAMPLES];
  int     taken [4];
  int     lock_contexts [$];
  longint lock_cycles [$];
  int     lock_samples [$];

  always @(posedge clk) begin
    if (take && !flush) begin
      if (taken[take_context] < SAMPLES) take_cycle[take_context][taken[take_context]] = cycle;
      taken[take_context]++;
    end
    if (lock) begin
      lock_contexts.push_back(lock_context);
      lock_cycles.push_back(cycle);
      lock_samples.push_back(taken[lock_context] - 1);
    end
    cycle++;
  end

  // STREAMS

  int streams;
  int stream_context [2];
  int stream_i [2][SAMPLES];
  int stream_q [2][SAMPLES];

  function automatic int template_sign(int position);
    return TEMPLATE[position % 20] ? -1 : 1;
  endfunction

  task automatic clean_stream(int index, real phase_degrees);
    real radians;
    radians = phase_degrees * 3.14159265358979 / 180.0;
    for (int n = 0; n < SAMPLES; n++) begin
      stream_i[index][n] = int'(AMPLITUDE * $cos(radians)) * template_sign(n + PATTERN_OFFSET);
      stream_q[index][n] = int'(AMPLITUDE * $sin(radians)) * template_sign(n + PATTERN_OFFSET);
    end
  endtask

  // Three zeros lead, so the first counting windows peak at positions 2, 9
  // and 16, each of them at the full score of 20.
  task automatic moving_stream(int index);
    int level;
    level = int'(AMPLITUDE * $cos(3.14159265358979 / 4.0));
    for (int n = 0; n < SAMPLES; n++) begin
      automatic int place = (n - 3) % 27;
      if (n < 3 || place >= 20) begin
        stream_i[index][n] = 0;
        stream_q[index][n] = 0;
      end else begin
        stream_i[index][n] = level * template_sign(place);
        stream_q[index][n] = level * template_sign(place);
      end
    end
  endtask

  task automatic turning_stream(int index);
    for (int n = 0; n < SAMPLES; n++) begin
      stream_i[index][n] = AMPLITUDE * template_sign(n + PATTERN_OFFSET);
      stream_q[index][n] = (n == 0) ? 0 : AMPLITUDE * template_sign(n - 1 + PATTERN_OFFSET);
    end
  endtask

  // Uniform 8-bit I and Q from a 32-bit xorshift generator.
  task automatic noise_stream(int index, int unsigned seed);
    int unsigned state;
    state = seed;
    for (int n = 0; n < SAMPLES; n++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      stream_i[index][n] = int'($signed(state[15:8]));
      stream_q[index][n] = int'($signed(state[23:16]));
    end
  endtask

  // CASE RUN
  // Each context takes one sample a slot of four cycles, and a second
  // context takes its sample in the cycle after the first. Inputs change at
  // the falling edge because the detector's banks are clocked through clock
  // gates, which the simulator may evaluate after the bench's own updates at
  // the rising edge.

  int failures = 0;

  task automatic check(string name, bit good, string detail);
    if (good) begin
      $display("%-16s pass  %s", name, detail);
    end else begin
      $display("%-16s FAIL  %s", name, detail);
      failures++;
    end
  endtask

  task automatic run_case(string name, int threshold, int lock_expected, bit restart, int lock_sample = FOURTH_WINDOW);
    string locks;
    if (restart) begin
      flush <= 1'b1;
      @(negedge clk);
      flush <= 1'b0;
    end
    taken = '{default: 0};
    lock_contexts.delete();
    lock_cycles.delete();
    lock_samples.delete();
    detect_threshold <= 16'(threshold);
    repeat (2) @(negedge clk);

    for (int n = 0; n < SAMPLES; n++) begin
      for (int slot = 0; slot < SLOT_CYCLES; slot++) begin
        if (slot < streams) begin
          take <= 1'b1;
          take_context <= 2'(stream_context[slot]);
          take_i <= 12'(stream_i[slot][n]);
          take_q <= 12'(stream_q[slot][n]);
          take_index <= 7'(n);
          take_fill <= (n < 64) ? 7'(n) : 7'd64;
        end else begin
          take <= 1'b0;
        end
        @(negedge clk);
      end
    end
    take <= 1'b0;
    repeat (4 * SLOT_CYCLES) @(negedge clk);

    locks = "";
    foreach (lock_contexts[index]) begin
      locks = {locks, $sformatf(" context %0d after sample %0d", lock_contexts[index], lock_samples[index])};
    end
    if (lock_expected == NONE) begin
      check(name, lock_contexts.size() == 0, $sformatf("%0d locks, none expected%s", lock_contexts.size(),
                                                       (lock_contexts.size() == 0) ? "" : {":", locks}));
    end else if (lock_contexts.size() != 1) begin
      check(name, 1'b0, $sformatf("%0d locks, one expected on context %0d:%s", lock_contexts.size(), lock_expected,
                                  locks));
    end else begin
      automatic longint delay = lock_cycles[0] - take_cycle[lock_expected][lock_sample];
      check(name, lock_contexts[0] == lock_expected && delay == LOCK_LATENCY,
            $sformatf("lock on context %0d after sample %0d, %0d cycles from the take of sample %0d (expected context %0d, %0d cycles)",
                      lock_contexts[0], lock_samples[0], delay, lock_sample, lock_expected, LOCK_LATENCY));
    end
  endtask

  // CASES

  initial begin
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Clean Barker signs at four carrier phases, the first straight after reset. The first window
    // takes the signs before the context's first sample as positive: at 0 and 45 degrees these
    // agree with the template well enough to lift its peak to 12, and the lock comes at the third
    // window, while at 90 and 135 degrees the first window misses and the lock comes at the fourth.
    streams = 1;
    stream_context[0] = 0;
    clean_stream(0, 0.0);
    run_case("phase_0", 12, 0, 1'b0, THIRD_WINDOW);
    clean_stream(0, 45.0);
    run_case("phase_45", 12, 0, 1'b1, THIRD_WINDOW);
    clean_stream(0, 90.0);
    run_case("phase_90", 12, 0, 1'b1);
    clean_stream(0, 135.0);
    run_case("phase_135", 12, 0, 1'b1);

    // Peaks that move by 7 samples a window
    moving_stream(0);
    run_case("moving_peak", 12, NONE, 1'b1);

    // Q from the previous I: peaks of 14 and a turn count of 32
    turning_stream(0);
    run_case("turn_count", 12, NONE, 1'b1);

    // Threshold at and above the highest peak
    clean_stream(0, 45.0);
    run_case("detect_21", 21, NONE, 1'b1);
    run_case("detect_20", 20, 0, 1'b1);

    // Noise on context 1 beside the pattern on context 2
    streams = 2;
    stream_context[0] = 1;
    stream_context[1] = 2;
    noise_stream(0, 32'h01234567);
    clean_stream(1, 45.0);
    run_case("two_contexts", 12, 2, 1'b1, THIRD_WINDOW);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
      $fatal(1, "detector bench failed");
    end
    $finish;
  end

endmodule
