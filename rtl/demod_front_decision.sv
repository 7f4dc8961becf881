// Derotation by the per-context NCO, differential decisions, frequency loop and lock loss.
module demod_front_decision (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            flush,
  input  logic [3:0]      locked,
  input  logic [3:0]      fresh,             // state reads as zero after a lock
  input  logic [15:0]     agc_target,
  input  logic            prepare,           // read the running symbol's state
  input  logic            advance,           // advance its NCO
  input  logic            result_valid,
  input  logic [1:0]      result_context,
  input  logic [2:0]      result_mode,
  input  logic            result_cck,
  input  logic [5:0]      result_phases,
  input  logic [11:0]     result_angle,
  input  logic [13:0]     result_magnitude,
  output logic            decided,           // a context's state is written
  output logic [1:0]      decided_context,
  output logic            lost,              // four faint symbols in search
  output logic            symbol_valid,
  output logic [1:0]      symbol_context,
  output logic [7:0]      symbol_bits,
  output logic [3:0]      symbol_bit_count
);

  localparam logic [2:0]  SEARCH = 3'd0;
  localparam logic [2:0]  DBPSK = 3'd1;
  localparam logic [2:0]  DQPSK = 3'd2;
  localparam logic [2:0]  CCK55 = 3'd3;
  localparam logic [4:0]  FAST_SYMBOLS = 5'd16;
  localparam logic [3:0]  LOSS_SYMBOLS = 4'd4;
  localparam logic signed [12:0] FREQUENCY_LIMIT = 13'sd2047;

  typedef struct packed {
    logic [15:0] nco;             // 2^-16 turns
    logic [11:0] frequency;       // 2^-16 turns a chip
    logic [11:0] previous;        // derotated phase of the symbol before
    logic        odd;
    logic [4:0]  count;
    logic [3:0]  faint;
    logic        referenced;
  } state_t;

  logic [3:0][$bits(state_t)-1:0] states;

  // NCO
  // The state of the symbol in the CORDIC is read and its NCO advanced, by
  // the frequency word for each chip, while the CORDIC runs.

  state_t             state;
  state_t             early;
  state_t             early_rest;       // every field but the NCO
  logic [15:0]        early_nco;
  logic signed [15:0] frequency_wide;
  logic [15:0]        advanced;
  logic               early_clk;
  logic               early_nco_clk;

  always_comb begin
    state = state_t'(states[result_context]);
    if (fresh[result_context]) begin
      state = '0;
    end
  end

  assign frequency_wide = 16'($signed(early.frequency));
  assign advanced = early.nco + (result_cck ? frequency_wide <<< 3
                                            : (frequency_wide <<< 3) + (frequency_wide <<< 1) + frequency_wide);

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  clock_gate u_early_nco_gate (
    .clk         (clk),
    .enable      (prepare || advance),
    .test_enable (scan_en),
    .gated_clk   (early_nco_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_rest <= '0;
    end else begin
      early_rest <= state;
    end
  end

  always_ff @(posedge early_nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_nco <= 16'd0;
    end else begin
      early_nco <= prepare ? state.nco : advanced;
    end
  end

  always_comb begin
    early = early_rest;
    early.nco = early_nco;
  end

  // DEROTATION
  // A symbol is faint below 8 x AGC_TARGET. A preamble in its own bin
  // despreads to about 14 x whatever the SNR, one 5 MHz away to about 3.5 x
  // (its chips turn 164 degrees apiece), and four faint symbols in search
  // drop the lock before a neighbour's packet is decoded a second time.

  logic [11:0] derotated;
  logic [11:0] change;

  assign derotated = result_angle - early.nco[15:4];
  assign change = derotated - early.previous;

  logic        stage2_valid;
  logic [1:0]  stage2_context;
  logic [2:0]  stage2_mode;
  logic        stage2_cck;
  logic [5:0]  stage2_phases;
  logic [11:0] stage2_derotated;
  logic [11:0] stage2_change;
  logic        stage2_faint;
  state_t      stage2_state;
  logic        result_faint;
  logic        stage2_clk;

  assign result_faint = (result_mode == SEARCH) && ({5'd0, result_magnitude} < {agc_target, 3'b000});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= result_valid && !flush;
    end
  end

  // The stage follows the CORDIC's outputs but is clocked only when they
  // change. The state's previous phase is never read here, since the
  // derotated phase replaces it, so a change in it alone leaves the stage
  // closed. The gate also opens while rst_n is low, so that a simulation that
  // starts in reset resets the stage at a clock edge.
  logic stage2_change_due;

  assign stage2_change_due = {result_context, result_mode, result_cck, result_phases, derotated, change, result_faint,
                              early.nco, early.frequency, early.odd, early.count, early.faint, early.referenced}
                             != {stage2_context, stage2_mode, stage2_cck, stage2_phases, stage2_derotated,
                                 stage2_change, stage2_faint, stage2_state.nco, stage2_state.frequency,
                                 stage2_state.odd, stage2_state.count, stage2_state.faint, stage2_state.referenced};

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_change_due || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_context <= 2'd0;
      stage2_mode <= 3'd0;
      stage2_cck <= 1'b0;
      stage2_phases <= 6'd0;
      stage2_derotated <= 12'd0;
      stage2_change <= 12'd0;
      stage2_faint <= 1'b0;
      stage2_state <= '0;
    end else begin
      stage2_context <= result_context;
      stage2_mode <= result_mode;
      stage2_cck <= result_cck;
      stage2_phases <= result_phases;
      stage2_derotated <= derotated;
      stage2_change <= change;
      stage2_faint <= result_faint;
      stage2_state <= early;
    end
  end

  // DECISIONS
  // CCK symbols turn by a further half turn on odd symbols; the first symbol
  // after a lock only sets the reference.

  logic [11:0] step;
  logic [1:0]  quarters;
  logic [1:0]  dibit;
  logic [7:0]  bits;
  logic [3:0]  count;
  logic [3:0]  faint_next;
  logic        fading;
  logic        emit;
  logic signed [11:0] error;
  logic signed [11:0] error_shifted;
  logic signed [12:0] frequency_sum;
  logic [11:0] frequency_next;
  logic [1:0]  phi2;
  logic [1:0]  phi3;
  logic [1:0]  phi4;

  assign step = {stage2_change[11] ^ (stage2_cck && stage2_state.odd), stage2_change[10:0]};
  assign {phi2, phi3, phi4} = stage2_phases;

  always_comb begin
    if (stage2_mode == SEARCH || stage2_mode == DBPSK) begin
      quarters = {step[11] ^ step[10], 1'b0};
    end else begin
      quarters = step[11:10] + {1'b0, step[9]};
    end
  end

  assign dibit = {quarters[1] ^ quarters[0], quarters[1]};    // d1, d0

  always_comb begin
    case (stage2_mode)
      SEARCH, DBPSK: begin
        bits = {7'd0, quarters[1]};
        count = 4'd1;
      end
      DQPSK: begin
        bits = {6'd0, dibit};
        count = 4'd2;
      end
      CCK55: begin
        bits = {4'd0, phi4[1], phi2[1], dibit};
        count = 4'd4;
      end
      default: begin
        bits = {phi4[0], phi4[1], phi3[0], phi3[1], phi2[0], phi2[1], dibit};
        count = 4'd8;
      end
    endcase
  end

  assign error = $signed({step[11:10] - quarters, step[9:0]});
  assign error_shifted = (stage2_state.count < FAST_SYMBOLS) ? error : error >>> 2;
  assign frequency_sum = 13'($signed(stage2_state.frequency)) + 13'(error_shifted);
  assign frequency_next = (frequency_sum > FREQUENCY_LIMIT) ? 12'(FREQUENCY_LIMIT)
                          : (frequency_sum < -FREQUENCY_LIMIT) ? 12'(-FREQUENCY_LIMIT)
                          : frequency_sum[11:0];

  assign faint_next = stage2_faint ? stage2_state.faint + 4'd1 : 4'd0;
  assign fading = (faint_next >= LOSS_SYMBOLS);
  assign emit = stage2_state.referenced && !fading;

  state_t state_next;

  always_comb begin
    state_next = stage2_state;
    state_next.previous = stage2_derotated;
    state_next.faint = faint_next;
    state_next.referenced = 1'b1;
    if (emit) begin
      state_next.odd = stage2_cck && !stage2_state.odd;
      state_next.frequency = frequency_next;
      state_next.count = (stage2_state.count == FAST_SYMBOLS) ? FAST_SYMBOLS : stage2_state.count + 5'd1;
    end
  end

  demod_front_bank #(.WIDTH($bits(state_t))) u_states (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      ({3'd0, stage2_valid && !flush} << stage2_context),
    .write_data ({4{state_next}}),
    .entries    (states)
  );

  assign decided = stage2_valid && !flush;
  assign decided_context = stage2_context;
  assign lost = stage2_valid && !flush && fading && locked[stage2_context];

  // OUTPUT

  logic output_valid;
  logic output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= stage2_valid && !flush && emit && locked[stage2_context];
    end
  end

  // Bit 0 of the count is never read, since the back end codes a count of
  // one as zero, so a change in it alone leaves the register closed.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      ({stage2_context, bits, count[3:1]} != {symbol_context, symbol_bits, symbol_bit_count[3:1]}
                  || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_context <= 2'd0;
      symbol_bits <= 8'd0;
      symbol_bit_count <= 4'd0;
    end else begin
      symbol_context <= stage2_context;
      symbol_bits <= bits;
      symbol_bit_count <= count;
    end
  end

  // A symbol in the output register during a flush is dropped with the rest.
  assign symbol_valid = output_valid && !flush && locked[symbol_context];

endmodule
