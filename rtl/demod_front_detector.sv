// Preamble detector: sign correlation with the Barker waveform and a peak that repeats every 20 samples.
module demod_front_detector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            flush,
  input  logic            take,
  input  logic [1:0]      take_context,
  input  logic [11:0]     take_i,
  input  logic [11:0]     take_q,
  input  logic [6:0]      take_index,
  input  logic [6:0]      take_fill,
  input  logic [3:0]      fresh,
  input  logic [3:0]      rerun,           // a lock was dropped: the run of peaks starts again
  input  logic [3:0]      locked,
  input  logic [15:0]     detect_threshold,
  output logic            state_taken,     // the window state of a context was read and written
  output logic [1:0]      state_context,
  output logic            lock,
  output logic [1:0]      lock_context,
  output logic [6:0]      lock_read,       // first sample to read
  output logic [2:0]      lock_phase       // first chip time after it, in 1/8 samples
);

  // Template bit j is set where the Barker waveform is negative at sample j of
  // the window, sampled at the middle of each 50 ns sample.
  localparam logic [19:0] TEMPLATE = 20'hF818C;
  localparam logic [4:0]  WINDOW_LAST = 5'd19;
  localparam logic [1:0]  RUN_LOCK = 2'd3;
  localparam logic [5:0] SKEW_LOW = 6'd15;              // a centred channel scores 20 of 40
  localparam logic [5:0] SKEW_HIGH = 6'd25;
  localparam int         PEAK_BACK = 39;                // samples from the window start
  localparam logic [2:0] PEAK_PHASE = 3'd5;             // and eighths of a sample

  // SIGN HISTORY
  // The signs of I + Q and I - Q are scored beside those of I and Q. A carrier
  // near a multiple of 90 degrees leaves one of I and Q with noise alone, and
  // one near an odd multiple of 45 degrees does the same to I + Q or I - Q,
  // but never to both pairs at once. Where I and Q have the same sign, I + Q
  // has it too, and where they differ, I - Q has the sign of I, so each sample
  // keeps only one more sign: that of I - Q or of I + Q, whichever the signs of
  // I and Q leave open.

  logic [3:0][56:0] histories;
  logic [56:0]      history;
  logic [12:0]      sum;
  logic [12:0]      difference;
  logic             open_sign;
  logic [19:0]      window_i;
  logic [19:0]      window_q;
  logic [19:0]      window_open;
  logic [19:0]      window_differ;
  logic [19:0]      window_sum;
  logic [19:0]      window_difference;

  assign sum = {take_i[11], take_i} + {take_q[11], take_q};
  assign difference = {take_i[11], take_i} - {take_q[11], take_q};
  assign open_sign = (take_i[11] != take_q[11]) ? sum[12] : difference[12];
  assign history = fresh[take_context] ? 57'd0 : histories[take_context];
  assign window_i = {take_i[11], history[56:38]};
  assign window_q = {take_q[11], history[37:19]};
  assign window_open = {open_sign, history[18:0]};
  assign window_differ = window_i ^ window_q;
  assign window_sum = (window_i & ~window_differ) | (window_open & window_differ);
  assign window_difference = (window_i & window_differ) | (window_open & ~window_differ);

  demod_front_bank #(.WIDTH(57)) u_histories (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      ({3'd0, take} << take_context),
    .write_data ({4{{window_i[19:1], window_q[19:1], window_open[19:1]}}}),
    .entries    (histories)
  );

  logic [19:0] differ_i;
  logic [19:0] differ_q;
  logic [19:0] differ_sum;
  logic [19:0] differ_difference;
  logic [4:0]  count_i;
  logic [4:0]  count_q;
  logic [4:0]  count_sum;
  logic [4:0]  count_difference;
  logic [1:0]  turn;

  assign differ_i = window_i ^ TEMPLATE;
  assign differ_q = window_q ^ TEMPLATE;
  assign differ_sum = window_sum ^ TEMPLATE;
  assign differ_difference = window_difference ^ TEMPLATE;

  // A channel 5 MHz off the bin's centre turns about 90 degrees a sample,
  // which shows in the signs of this sample against the one before.
  assign turn = 2'(window_q[19] == window_i[18]) + 2'(window_i[19] != window_q[18]);

  always_comb begin
    count_i = 5'd0;
    count_q = 5'd0;
    count_sum = 5'd0;
    count_difference = 5'd0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      count_i = count_i + 5'(differ_i[bit_index]);
      count_q = count_q + 5'(differ_q[bit_index]);
      count_sum = count_sum + 5'(differ_sum[bit_index]);
      count_difference = count_difference + 5'(differ_difference[bit_index]);
    end
  end

  logic       count_valid;
  logic [1:0] count_context;
  logic [4:0] count_taken_i;
  logic [4:0] count_taken_q;
  logic [4:0] count_taken_sum;
  logic [4:0] count_taken_difference;
  logic [1:0] count_turn;
  logic [6:0] count_index;
  logic [6:0] count_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_context <= 2'd0;
      count_taken_i <= 5'd0;
      count_taken_q <= 5'd0;
      count_taken_sum <= 5'd0;
      count_taken_difference <= 5'd0;
      count_turn <= 2'd0;
      count_index <= 7'd0;
      count_fill <= 7'd0;
    end else begin
      count_valid <= take && !flush;
      count_context <= take_context;
      count_taken_i <= count_i;
      count_taken_q <= count_q;
      count_taken_sum <= count_sum;
      count_taken_difference <= count_difference;
      count_turn <= turn;
      count_index <= take_index;
      count_fill <= take_fill;
    end
  end

  // METRIC
  // Each pair scores |count - 10| summed over its two signals, and the
  // better pair gives the metric.

  logic [4:0] distance_i;
  logic [4:0] distance_q;
  logic [4:0] distance_sum;
  logic [4:0] distance_difference;
  logic [4:0] score_rails;
  logic [4:0] score_diagonals;

  assign distance_i = (count_taken_i > 5'd10) ? count_taken_i - 5'd10 : 5'd10 - count_taken_i;
  assign distance_q = (count_taken_q > 5'd10) ? count_taken_q - 5'd10 : 5'd10 - count_taken_q;
  assign distance_sum = (count_taken_sum > 5'd10) ? count_taken_sum - 5'd10 : 5'd10 - count_taken_sum;
  assign distance_difference = (count_taken_difference > 5'd10) ? count_taken_difference - 5'd10
                                                                : 5'd10 - count_taken_difference;
  assign score_rails = distance_i + distance_q;
  assign score_diagonals = distance_sum + distance_difference;

  logic       metric_valid;
  logic [1:0] metric_context;
  logic [4:0] metric;
  logic [1:0] metric_turn;
  logic [6:0] metric_index;
  logic [6:0] metric_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric_context <= 2'd0;
      metric <= 5'd0;
      metric_turn <= 2'd0;
      metric_index <= 7'd0;
      metric_fill <= 7'd0;
    end else begin
      metric_valid <= count_valid && !flush;
      metric_context <= count_context;
      metric <= (score_diagonals > score_rails) ? score_diagonals : score_rails;
      metric_turn <= count_turn;
      metric_index <= count_index;
      metric_fill <= count_fill;
    end
  end

  // WINDOW STATE

  typedef struct packed {
    logic [4:0] phase;
    logic       started;
    logic [4:0] peak;
    logic [4:0] position;
    logic [4:0] previous_position;
    logic [5:0] skew;
    logic [1:0] run;
  } window_t;

  logic [3:0][$bits(window_t)-1:0] windows;
  window_t window;
  window_t window_next;
  logic    found;

  always_comb begin
    window = window_t'(windows[metric_context]);
    if (fresh[metric_context]) begin
      window = '0;
    end
    if (rerun[metric_context]) begin
      window.run = 2'd0;
    end
  end

  logic tall;
  logic steady;
  logic [4:0] moved;
  logic [1:0] run_next;

  assign tall = ({11'd0, window.peak} >= detect_threshold) && window.skew >= SKEW_LOW
                && window.skew <= SKEW_HIGH;
  assign moved = (window.position >= window.previous_position)
                 ? window.position - window.previous_position
                 : window.position + 5'd20 - window.previous_position;
  assign steady = (moved == 5'd0) || (moved == 5'd1) || (moved == WINDOW_LAST);

  always_comb begin
    if (!tall) begin
      run_next = 2'd0;
    end else if (steady) begin
      run_next = (window.run == RUN_LOCK) ? RUN_LOCK : window.run + 2'd1;
    end else begin
      run_next = 2'd1;
    end
  end

  always_comb begin
    window_next = window;
    found = 1'b0;
    if (window.phase == 5'd0) begin
      if (window.started) begin
        window_next.run = run_next;
        window_next.previous_position = window.position;
        found = (run_next == RUN_LOCK);
      end
      window_next.started = 1'b1;
      window_next.peak = metric;
      window_next.position = 5'd0;
      window_next.skew = {4'd0, metric_turn};
    end else begin
      window_next.skew = window.skew + {4'd0, metric_turn};
      if (metric > window.peak) begin
        window_next.peak = metric;
        window_next.position = window.phase;
      end
    end
    window_next.phase = (window.phase == WINDOW_LAST) ? 5'd0 : window.phase + 5'd1;
  end

  demod_front_bank #(.WIDTH($bits(window_t))) u_windows (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      ({3'd0, metric_valid && !flush} << metric_context),
    .write_data ({4{window_next}}),
    .entries    (windows)
  );

  assign state_taken = metric_valid && !flush;
  assign state_context = metric_context;

  // RESTART POINT
  // The first chip centre is 18.4 samples before the peak sample, 5/8 of a
  // sample after sample n + position - 39 for the window closed by sample n.
  // The read starts no earlier than the oldest sample written since the last
  // flush.

  logic [4:0] lock_position;
  logic [6:0] lock_index;
  logic [6:0] lock_fill;
  logic       early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
      lock_context <= 2'd0;
      lock_position <= 5'd0;
      lock_index <= 7'd0;
      lock_fill <= 7'd0;
    end else begin
      lock <= metric_valid && !flush && found && !locked[metric_context];
      lock_context <= metric_context;
      lock_position <= window.position;
      lock_index <= metric_index;
      lock_fill <= metric_fill;
    end
  end

  assign early = {2'd0, lock_position} + lock_fill < 7'(PEAK_BACK + 1);
  assign lock_read = early ? lock_index + 7'd1 - lock_fill : lock_index + {2'd0, lock_position} - 7'(PEAK_BACK);
  assign lock_phase = PEAK_PHASE;

endmodule
