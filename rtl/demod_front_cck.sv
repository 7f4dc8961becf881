// CCK correlator shared by the four contexts: best of 64 (11 Mb/s) or 4 (5.5 Mb/s) codewords.
module demod_front_cck (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             ready,             // a CCK symbol waits
  input  logic [1:0]       ready_context,
  input  logic [2:0]       ready_mode,
  input  logic             ready_half,
  output logic             take,
  output logic [1:0]       select_context,    // the buffer half being correlated
  output logic             select_half,
  output logic [7:0]       select_entry,      // the same half, one-hot by 4 x half + context
  input  logic [7:0][11:0] chips,             // 6-bit I then Q, chip 0 first
  output logic             result_valid,      // best codeword, for the CORDIC
  output logic [1:0]       result_context,
  output logic [2:0]       result_mode,
  output logic [19:0]      result_total,      // correlation, 10-bit I then Q
  output logic [5:0]       result_phases,     // phi2, phi3, phi4 in quarter turns
  input  logic             result_take,
  output logic             timing_start,      // the timing detector copies the chips now
  input  logic             timing_idle
);

  localparam logic [2:0] CCK55 = 3'd3;

  // base + x j^-quarters, as one add or subtract a part.
  function automatic logic [19:0] turn_add(input logic [9:0] base_i, input logic [9:0] base_q,
                                            input logic [9:0] x_i, input logic [9:0] x_q,
                                            input logic [1:0] quarters);
    logic [9:0] along_i;
    logic [9:0] along_q;
    logic [9:0] sum_i;
    logic [9:0] sum_q;
    along_i = quarters[0] ? x_q : x_i;
    along_q = quarters[0] ? x_i : x_q;
    sum_i = quarters[1] ? base_i - along_i : base_i + along_i;
    sum_q = (quarters[1] ^ quarters[0]) ? base_q - along_q : base_q + along_q;
    return {sum_i, sum_q};
  endfunction

  // A sum of four chips of 6 bits needs 8 bits and one of eight chips 9, so the registers keep
  // those and the bits above them are the sign again.
  function automatic logic [17:0] kept_outcome(input logic [19:0] outcome);
    return {outcome[18:10], outcome[8:0]};
  endfunction

  function automatic logic [19:0] full_outcome(input logic [17:0] outcome);
    return {outcome[17], outcome[17:9], outcome[8], outcome[8:0]};
  endfunction

  // CANDIDATES
  // phi2 runs outside phi3. At 5.5 Mb/s only phi2 = 1 and 3 with phi3 = 0.

  logic       running;
  logic       owed;                // result not yet taken by the CORDIC
  logic       copy_owed;           // chips not yet copied by the timing detector
  logic [1:0] context_held;
  logic       half_held;
  logic [2:0] mode_held;
  logic [7:0] entry_held;
  logic [3:0] candidate;
  logic       issuing;
  logic       last_issue;
  logic [1:0] phi2;
  logic [1:0] phi3;
  logic       narrow;

  assign narrow = (mode_held == CCK55);
  assign take = ready && !running && !owed && !copy_owed && !flush;
  assign select_context = context_held;
  assign select_half = half_held;
  assign select_entry = entry_held;
  assign last_issue = narrow ? (candidate == 4'd1) : (candidate == 4'd15);
  assign phi2 = narrow ? {candidate[0], 1'b1} : candidate[3:2];
  assign phi3 = narrow ? 2'd0 : candidate[1:0];

  // BUTTERFLY
  // c = (p2+p3+p4, p3+p4, p2+p4, p4+2, p2+p3, p3, p2+2, 0) with phi1 = 0, so
  // the correlation is B + A j^-phi4. The first level pairs the chips, and A
  // is formed negated so that every step is one add or subtract.

  logic [7:0][9:0] chip_i;
  logic [7:0][9:0] chip_q;

  always_comb begin
    for (int chip = 0; chip < 8; chip++) begin
      chip_i[chip] = 10'($signed(chips[chip][11:6]));
      chip_q[chip] = 10'($signed(chips[chip][5:0]));
    end
  end

  logic [19:0] u01;
  logic [19:0] v23;
  logic [19:0] u45;
  logic [19:0] u67;
  logic [19:0] a_negated;
  logic [19:0] b;

  assign u01 = turn_add(chip_i[1], chip_q[1], chip_i[0], chip_q[0], phi2);
  assign v23 = turn_add(chip_i[3], chip_q[3], chip_i[2], chip_q[2], phi2 + 2'd2);
  assign u45 = turn_add(chip_i[5], chip_q[5], chip_i[4], chip_q[4], phi2);
  assign u67 = turn_add(chip_i[7], chip_q[7], chip_i[6], chip_q[6], phi2 + 2'd2);
  assign a_negated = turn_add(10'($signed(v23[17:10])), 10'($signed(v23[7:0])),
                              10'($signed(u01[17:10])), 10'($signed(u01[7:0])), phi3 + 2'd2);
  assign b = turn_add(10'($signed(u67[17:10])), 10'($signed(u67[7:0])),
                      10'($signed(u45[17:10])), 10'($signed(u45[7:0])), phi3);

  logic       level1_valid;
  logic       level1_first;
  logic       level1_last;
  logic [3:0] level1_phases;
  logic [7:0] level1_a_i, level1_a_q, level1_b_i, level1_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
      level1_first <= 1'b0;
      level1_last <= 1'b0;
      level1_phases <= 4'd0;
      level1_a_i <= 8'd0;
      level1_a_q <= 8'd0;
      level1_b_i <= 8'd0;
      level1_b_q <= 8'd0;
    end else begin
      level1_valid <= running && issuing && !flush;
      level1_first <= candidate == 4'd0;
      level1_last <= last_issue;
      level1_phases <= {phi2, phi3};
      level1_a_i <= a_negated[17:10];
      level1_a_q <= a_negated[7:0];
      level1_b_i <= b[17:10];
      level1_b_q <= b[7:0];
    end
  end

  // FOUR PHI4 OUTCOMES

  logic [3:0][19:0] outcomes;
  logic [3:0][17:0] outcomes_kept;

  always_comb begin
    for (int phi4 = 0; phi4 < 4; phi4++) begin
      outcomes[phi4] = turn_add(10'($signed(level1_b_i)), 10'($signed(level1_b_q)),
                                10'($signed(level1_a_i)), 10'($signed(level1_a_q)), 2'(phi4 + 2));
      outcomes_kept[phi4] = kept_outcome(outcomes[phi4]);
    end
  end

  // The later levels and the running best are clocked only when they load a
  // new value. Each gate also opens while rst_n is low, so that a simulation
  // that starts in reset resets them at a clock edge.
  logic             level2_valid;
  logic             level2_first;
  logic             level2_last;
  logic [3:0]       level2_phases;
  logic [3:0][17:0] level2_outcomes;
  logic             level2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_valid <= 1'b0;
    end else begin
      level2_valid <= level1_valid && !flush;
    end
  end

  clock_gate u_level2_gate (
    .clk         (clk),
    .enable      ({level1_first, level1_last, level1_phases, outcomes_kept}
                  != {level2_first, level2_last, level2_phases, level2_outcomes} || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (level2_clk)
  );

  always_ff @(posedge level2_clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_first <= 1'b0;
      level2_last <= 1'b0;
      level2_phases <= 4'd0;
      level2_outcomes <= '0;
    end else begin
      level2_first <= level1_first;
      level2_last <= level1_last;
      level2_phases <= level1_phases;
      level2_outcomes <= outcomes_kept;
    end
  end

  // MAGNITUDE ESTIMATES
  // max(|I|, |Q|) + min(|I|, |Q|) / 2, with ones complement magnitudes. At
  // 5.5 Mb/s the odd phi4 read zero and so never win.

  logic [3:0][8:0] metrics;

  always_comb begin
    for (int phi4 = 0; phi4 < 4; phi4++) begin
      logic [8:0] size_i;
      logic [8:0] size_q;
      size_i = level2_outcomes[phi4][17] ? ~level2_outcomes[phi4][17:9] : level2_outcomes[phi4][17:9];
      size_q = level2_outcomes[phi4][8] ? ~level2_outcomes[phi4][8:0] : level2_outcomes[phi4][8:0];
      if (size_i >= size_q) begin
        metrics[phi4] = size_i + {1'b0, size_q[8:1]};
      end else begin
        metrics[phi4] = size_q + {1'b0, size_i[8:1]};
      end
      if (narrow && phi4[0]) begin
        metrics[phi4] = 9'd0;
      end
    end
  end

  logic             level3_valid;
  logic             level3_first;
  logic             level3_last;
  logic [3:0]       level3_phases;
  logic [3:0][17:0] level3_outcomes;
  logic [3:0][8:0]  level3_metrics;
  logic             level3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level3_valid <= 1'b0;
    end else begin
      level3_valid <= level2_valid && !flush;
    end
  end

  clock_gate u_level3_gate (
    .clk         (clk),
    .enable      ({level2_first, level2_last, level2_phases, level2_outcomes, metrics}
                  != {level3_first, level3_last, level3_phases, level3_outcomes, level3_metrics} || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (level3_clk)
  );

  always_ff @(posedge level3_clk or negedge rst_n) begin
    if (!rst_n) begin
      level3_first <= 1'b0;
      level3_last <= 1'b0;
      level3_phases <= 4'd0;
      level3_outcomes <= '0;
      level3_metrics <= '0;
    end else begin
      level3_first <= level2_first;
      level3_last <= level2_last;
      level3_phases <= level2_phases;
      level3_outcomes <= level2_outcomes;
      level3_metrics <= metrics;
    end
  end

  // BEST OF FOUR, FIRST LARGEST
  // Every pair is compared at once, and every outcome against the running
  // best, so that the pick and the update each take one comparator's depth
  // instead of three in a row. A later outcome wins only when it is larger.

  logic above_10;
  logic above_20;
  logic above_30;
  logic above_21;
  logic above_31;
  logic above_32;
  logic [3:0] wins;                // one-hot pick
  logic [3:0] beats_best;
  logic [1:0] pick;

  assign above_10 = level3_metrics[1] > level3_metrics[0];
  assign above_20 = level3_metrics[2] > level3_metrics[0];
  assign above_30 = level3_metrics[3] > level3_metrics[0];
  assign above_21 = level3_metrics[2] > level3_metrics[1];
  assign above_31 = level3_metrics[3] > level3_metrics[1];
  assign above_32 = level3_metrics[3] > level3_metrics[2];

  assign wins[0] = !above_10 && !above_20 && !above_30;
  assign wins[1] = above_10 && !above_21 && !above_31;
  assign wins[2] = above_20 && above_21 && !above_32;
  assign wins[3] = above_30 && above_31 && above_32;
  assign pick = {wins[3] | wins[2], wins[3] | wins[1]};

  // RUNNING BEST

  logic [8:0]  best_metric;
  logic        better;
  logic [17:0] result_kept;

  assign result_total = full_outcome(result_kept);

  always_comb begin
    for (int phi4 = 0; phi4 < 4; phi4++) begin
      beats_best[phi4] = level3_metrics[phi4] > best_metric;
    end
  end

  assign better = level3_first || (wins & beats_best) != 4'd0;

  logic best_clk;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((level3_valid && better) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= 9'd0;
      result_kept <= 18'd0;
      result_phases <= 6'd0;
    end else begin
      best_metric <= level3_metrics[pick];
      result_kept <= level3_outcomes[pick];
      result_phases <= {level3_phases, pick};
    end
  end

  // CONTROL
  // The buffer half is also held one-hot, so that the chip select at the
  // buffer needs no decoder on the issue path.

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_held <= 2'd0;
      half_held <= 1'b0;
      mode_held <= 3'd0;
      entry_held <= 8'd1;
    end else begin
      context_held <= ready_context;
      half_held <= ready_half;
      mode_held <= ready_mode;
      entry_held <= 8'd1 << {ready_half, ready_context};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      owed <= 1'b0;
      copy_owed <= 1'b0;
      candidate <= 4'd0;
    end else if (flush) begin
      running <= 1'b0;
      issuing <= 1'b0;
      owed <= 1'b0;
      copy_owed <= 1'b0;
      candidate <= 4'd0;
    end else begin
      if (take) begin
        running <= 1'b1;
        issuing <= 1'b1;
        candidate <= 4'd0;
      end else if (running && issuing) begin
        candidate <= candidate + 4'd1;
        if (last_issue) begin
          issuing <= 1'b0;
        end
      end
      if (level3_valid && level3_last) begin
        running <= 1'b0;
        owed <= 1'b1;
        copy_owed <= 1'b1;
      end
      if (result_take) begin
        owed <= 1'b0;
      end
      if (timing_start) begin
        copy_owed <= 1'b0;
      end
    end
  end

  assign result_valid = owed;
  assign result_context = context_held;
  assign result_mode = mode_held;
  assign timing_start = copy_owed && timing_idle && !flush;

  // ASSERTIONS
  // Checked at the falling edge, once the reset has reached every register: from a random
  // start, a register whose reset pin is already low changes only at the first rising edge.
  always @(negedge clk) begin
    if (rst_n) begin
      a_entry_matches_half : assert (entry_held == 8'd1 << {half_held, context_held});
    end
  end

endmodule
