// Demodulator front end: bin samples of four contexts in, differentially decoded symbols out.
module demod_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [1:0]  sample_context,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        flush,
  input  logic [3:0]  context_enable,
  input  logic [15:0] detect_threshold,
  input  logic [15:0] agc_target,
  input  logic        mode_write,
  input  logic [1:0]  mode_context,
  input  logic [2:0]  mode_value,
  output logic        symbol_valid,
  output logic [1:0]  symbol_context,
  output logic [7:0]  symbol_bits,
  output logic [3:0]  symbol_bit_count,
  output logic        lock,               // a context gains a lock
  output logic [1:0]  lock_context
);

  // Reset values for the partition's DETECT and AGC_TARGET registers.
  // DETECT is the sign-correlation peak, 0 to 20, that a window must reach to
  // count towards a lock. Noise from the channelizer averages 4.4 and reaches
  // 12 in one sample in 1,000 and in one window in 50. Three such windows in
  // step, which a lock needs, come about once in 6 million windows, so a
  // context that hears only noise locks about every 6 s. A preamble at 20 dB
  // SNR peaks at 18.7 on average and 14 at the least, at any carrier phase.
  // The model tests measure these figures (tests/test_model.py).
  // AGC_TARGET is the mean |I| + |Q| of the scaled 8-bit samples:
  // 40 puts the rms near 25 a rail, within a factor of 1.4 either way (the
  // gain moves in 6 dB steps), so peaks of 3.6 times the rms still fit.
  localparam logic [15:0] DETECT_RESET = 16'd12;
  localparam logic [15:0] AGC_TARGET_RESET = 16'd40;

  // CONTROL

  logic [3:0]      locked;
  logic [3:0][2:0] modes;
  logic [3:0]      fresh;
  logic [3:0]      rerun;
  logic [3:0]      symbol_fresh;
  logic [6:0]      lock_read;
  logic [2:0]      lock_phase;
  logic            lost;
  logic            state_taken;
  logic [1:0]      state_context;
  logic            decided;
  logic [1:0]      decided_context;

  demod_front_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .context_enable  (context_enable),
    .lock            (lock),
    .lock_context    (lock_context),
    .mode_write      (mode_write),
    .mode_context    (mode_context),
    .mode_value      (mode_value),
    .lost            (lost),
    .lost_context    (decided_context),
    .state_taken     (state_taken),
    .state_context   (state_context),
    .decided         (decided),
    .decided_context (decided_context),
    .locked          (locked),
    .modes           (modes),
    .fresh           (fresh),
    .rerun           (rerun),
    .symbol_fresh    (symbol_fresh)
  );

  // INPUT STAGE AND SAMPLES RAM

  logic            take;
  logic [1:0]      take_context;
  logic [11:0]     take_i;
  logic [11:0]     take_q;
  logic [6:0]      take_index;
  logic [6:0]      take_fill;
  logic            ram_write;
  logic [7:0]      ram_write_address;
  logic [31:0]     ram_write_data;
  logic            ram_read;
  logic [7:0]      ram_read_address;
  logic [31:0]     ram_read_data;
  logic [3:0][6:0] write_pointers;
  logic [3:0][3:0] gains;

  demod_front_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_context (sample_context),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .flush          (flush),
    .context_enable (context_enable),
    .fresh          (fresh),
    .gains          (gains),
    .take           (take),
    .take_context   (take_context),
    .take_i         (take_i),
    .take_q         (take_q),
    .take_index     (take_index),
    .take_fill      (take_fill),
    .ram_write      (ram_write),
    .ram_address    (ram_write_address),
    .ram_data       (ram_write_data),
    .write_pointers (write_pointers)
  );

  sram_2p_256x32 u_samples (
    .write_clk     (clk),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (clk),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // AGC

  demod_front_agc u_agc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .take         (take),
    .take_context (take_context),
    .take_i       (take_i),
    .take_q       (take_q),
    .fresh        (fresh),
    .frozen       (locked),
    .agc_target   (agc_target),
    .gains        (gains)
  );

  // PREAMBLE DETECTOR

  demod_front_detector u_detector (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .take             (take),
    .take_context     (take_context),
    .take_i           (take_i),
    .take_q           (take_q),
    .take_index       (take_index),
    .take_fill        (take_fill),
    .fresh            (fresh),
    .rerun            (rerun),
    .locked           (locked),
    .detect_threshold (detect_threshold),
    .state_taken      (state_taken),
    .state_context    (state_context),
    .lock             (lock),
    .lock_context     (lock_context),
    .lock_read        (lock_read),
    .lock_phase       (lock_phase)
  );

  // TIMING INTERPOLATOR

  logic [1:0]  slot;
  logic        correct;
  logic [9:0]  correct_value;
  logic        chip_valid;
  logic [7:0]  chip_i;
  logic [7:0]  chip_q;
  logic [3:0]  chip_index;
  logic [3:0]  chip_index_ahead;
  logic        chip_end;
  logic [2:0]  chip_mode;

  demod_front_interpolator u_interpolator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .locked         (locked),
    .modes          (modes),
    .write_pointers (write_pointers),
    .lock           (lock),
    .lock_context   (lock_context),
    .lock_read      (lock_read),
    .lock_phase     (lock_phase),
    .correct        (correct),
    .correct_value  (correct_value),
    .slot           (slot),
    .ram_read       (ram_read),
    .ram_address    (ram_read_address),
    .ram_data       (ram_read_data),
    .chip_valid     (chip_valid),
    .chip_i         (chip_i),
    .chip_q         (chip_q),
    .chip_index     (chip_index),
    .chip_index_ahead (chip_index_ahead),
    .chip_end       (chip_end),
    .chip_mode      (chip_mode)
  );

  // CHIP STAGE

  logic             event_valid;
  logic [1:0]       event_context;
  logic             event_cck;
  logic [2:0]       event_mode;
  logic             event_half;
  logic [23:0]      event_total;
  logic [1:0]       select_context;
  logic             select_half;
  logic [7:0]       select_entry;
  logic [7:0][11:0] select_chips;
  logic             timing_write;
  logic [1:0]       timing_context;
  logic             timing_half;
  logic [7:0]       timing_error;

  demod_front_chip u_chip (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .slot           (slot),
    .locked         (locked),
    .lock           (lock),
    .lock_context   (lock_context),
    .chip_valid     (chip_valid),
    .chip_i         (chip_i),
    .chip_q         (chip_q),
    .chip_index     (chip_index),
    .chip_index_ahead (chip_index_ahead),
    .chip_end       (chip_end),
    .chip_mode      (chip_mode),
    .correct        (correct),
    .correct_value  (correct_value),
    .event_valid    (event_valid),
    .event_context  (event_context),
    .event_cck      (event_cck),
    .event_mode     (event_mode),
    .event_half     (event_half),
    .event_total    (event_total),
    .select_entry   (select_entry),
    .select_chips   (select_chips),
    .timing_write   (timing_write),
    .timing_context (timing_context),
    .timing_half    (timing_half),
    .timing_error   (timing_error)
  );

  // SYMBOL EVENTS

  logic        cck_ready;
  logic [1:0]  cck_context;
  logic [2:0]  cck_mode;
  logic        cck_half;
  logic        cck_take;
  logic        barker_ready;
  logic [1:0]  barker_context;
  logic [2:0]  barker_mode;
  logic [23:0] barker_total;
  logic        barker_take;

  demod_front_events u_events (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .locked         (locked),
    .event_valid    (event_valid),
    .event_context  (event_context),
    .event_cck      (event_cck),
    .event_mode     (event_mode),
    .event_half     (event_half),
    .event_total    (event_total),
    .cck_ready      (cck_ready),
    .cck_context    (cck_context),
    .cck_mode       (cck_mode),
    .cck_half       (cck_half),
    .cck_take       (cck_take),
    .barker_ready   (barker_ready),
    .barker_context (barker_context),
    .barker_mode    (barker_mode),
    .barker_total   (barker_total),
    .barker_take    (barker_take)
  );

  // CCK CORRELATOR AND ITS TIMING DETECTOR

  logic        correlation_valid;
  logic [1:0]  correlation_context;
  logic [2:0]  correlation_mode;
  logic [19:0] correlation_total;
  logic [5:0]  correlation_phases;
  logic        correlation_take;
  logic        timing_start;
  logic        timing_idle;

  demod_front_cck u_cck (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .ready          (cck_ready),
    .ready_context  (cck_context),
    .ready_mode     (cck_mode),
    .ready_half     (cck_half),
    .take           (cck_take),
    .select_context (select_context),
    .select_half    (select_half),
    .select_entry   (select_entry),
    .chips          (select_chips),
    .result_valid   (correlation_valid),
    .result_context (correlation_context),
    .result_mode    (correlation_mode),
    .result_total   (correlation_total),
    .result_phases  (correlation_phases),
    .result_take    (correlation_take),
    .timing_start   (timing_start),
    .timing_idle    (timing_idle)
  );

  demod_front_cck_timing u_cck_timing (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .start         (timing_start),
    .chips         (select_chips),
    .start_context (select_context),
    .start_half    (select_half),
    .start_signs   ({correlation_total[19], correlation_total[9]}),
    .start_phases  (correlation_phases),
    .idle          (timing_idle),
    .error_write   (timing_write),
    .error_context (timing_context),
    .error_half    (timing_half),
    .error         (timing_error)
  );

  // CORDIC

  logic        phase_valid;
  logic [1:0]  phase_context;
  logic [2:0]  phase_mode;
  logic        phase_cck;
  logic [5:0]  phase_phases;
  logic [11:0] phase_angle;
  logic [13:0] phase_magnitude;
  logic        phase_prepare;
  logic        phase_advance;

  demod_front_cordic u_cordic (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .barker_ready     (barker_ready),
    .barker_context   (barker_context),
    .barker_mode      (barker_mode),
    .barker_total     (barker_total),
    .barker_take      (barker_take),
    .cck_ready        (correlation_valid),
    .cck_context      (correlation_context),
    .cck_mode         (correlation_mode),
    .cck_total        (correlation_total),
    .cck_phases       (correlation_phases),
    .cck_take         (correlation_take),
    .result_valid     (phase_valid),
    .result_context   (phase_context),
    .result_mode      (phase_mode),
    .result_cck       (phase_cck),
    .result_phases    (phase_phases),
    .result_angle     (phase_angle),
    .result_magnitude (phase_magnitude),
    .prepare          (phase_prepare),
    .advance          (phase_advance)
  );

  // DECISIONS

  demod_front_decision u_decision (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .locked           (locked),
    .fresh            (symbol_fresh),
    .agc_target       (agc_target),
    .prepare          (phase_prepare),
    .advance          (phase_advance),
    .result_valid     (phase_valid),
    .result_context   (phase_context),
    .result_mode      (phase_mode),
    .result_cck       (phase_cck),
    .result_phases    (phase_phases),
    .result_angle     (phase_angle),
    .result_magnitude (phase_magnitude),
    .decided          (decided),
    .decided_context  (decided_context),
    .lost             (lost),
    .symbol_valid     (symbol_valid),
    .symbol_context   (symbol_context),
    .symbol_bits      (symbol_bits),
    .symbol_bit_count (symbol_bit_count)
  );

endmodule
