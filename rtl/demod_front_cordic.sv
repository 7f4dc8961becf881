// Vectoring CORDIC shared by the four contexts: phase and magnitude of a symbol's correlation.
module demod_front_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        barker_ready,     // Barker sums go first: the back end's mode write waits on them
  input  logic [1:0]  barker_context,
  input  logic [2:0]  barker_mode,
  input  logic [23:0] barker_total,
  output logic        barker_take,
  input  logic        cck_ready,
  input  logic [1:0]  cck_context,
  input  logic [2:0]  cck_mode,
  input  logic [19:0] cck_total,
  input  logic [5:0]  cck_phases,
  output logic        cck_take,
  output logic        result_valid,
  output logic [1:0]  result_context,
  output logic [2:0]  result_mode,
  output logic        result_cck,
  output logic [5:0]  result_phases,
  output logic [11:0] result_angle,     // 2^-12 turns
  output logic [13:0] result_magnitude, // 1.647 times the magnitude
  output logic        prepare,          // the running symbol's state may be read now
  output logic        advance           // and its NCO advanced now
);

  logic        busy;
  logic [3:0]  step;
  logic signed [13:0] x;
  logic signed [13:0] y;
  logic [11:0] angle;
  logic [1:0]  context_held;
  logic [2:0]  mode_held;
  logic        cck_held;
  logic [5:0]  phases_held;

  assign barker_take = barker_ready && !busy && !flush;
  assign cck_take = cck_ready && !barker_ready && !busy && !flush;

  // LOAD
  // The left half-plane is turned by half a turn first, with ones complements.

  logic signed [13:0] load_x;
  logic signed [13:0] load_y;

  assign load_x = barker_ready ? 14'($signed(barker_total[23:12])) : 14'($signed(cck_total[19:10]));
  assign load_y = barker_ready ? 14'($signed(barker_total[11:0])) : 14'($signed(cck_total[9:0]));

  // ITERATIONS
  // Angles of atan(2^-step) in 2^-12 turns.

  logic [11:0] arc;

  always_comb begin
    case (step)
      4'd0:    arc = 12'd512;
      4'd1:    arc = 12'd302;
      4'd2:    arc = 12'd160;
      4'd3:    arc = 12'd81;
      4'd4:    arc = 12'd41;
      4'd5:    arc = 12'd20;
      4'd6:    arc = 12'd10;
      4'd7:    arc = 12'd5;
      4'd8:    arc = 12'd3;
      default: arc = 12'd1;
    endcase
  end

  logic signed [13:0] shifted_x;
  logic signed [13:0] shifted_y;
  logic               upper;

  assign shifted_x = x >>> step;
  assign shifted_y = y >>> step;
  assign upper = !y[13];

  // CONTROL

  logic take;

  assign take = barker_take || cck_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      result_valid <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= busy && step == 4'd9;
      if (take) begin
        busy <= 1'b1;
      end else if (busy && step == 4'd9) begin
        busy <= 1'b0;
      end
    end
  end

  // HELD FIELDS AND ROTATION
  // Each bank is clocked only when it loads. Its gate also opens while rst_n
  // is low, so that a simulation that starts in reset resets it at a clock
  // edge.

  logic held_clk;
  logic rotation_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_held <= 2'd0;
      mode_held <= 3'd0;
      cck_held <= 1'b0;
      phases_held <= 6'd0;
    end else begin
      context_held <= barker_take ? barker_context : cck_context;
      mode_held <= barker_take ? barker_mode : cck_mode;
      cck_held <= cck_take;
      phases_held <= cck_phases;
    end
  end

  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      ((!flush && (take || busy)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      x <= 14'sd0;
      y <= 14'sd0;
      angle <= 12'd0;
    end else if (take) begin
      step <= 4'd0;
      x <= load_x[13] ? ~load_x : load_x;
      y <= load_x[13] ? ~load_y : load_y;
      angle <= load_x[13] ? 12'd2048 : 12'd0;
    end else begin
      if (upper) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        angle <= angle + arc;
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        angle <= angle - arc;
      end
      step <= step + 4'd1;
    end
  end

  // Three cycles after a take, the write-back of the symbol before, which
  // may be of the same context, has landed.
  assign prepare = busy && step == 4'd2;
  assign advance = busy && step == 4'd4;
  assign result_context = context_held;
  assign result_mode = mode_held;
  assign result_cck = cck_held;
  assign result_phases = phases_held;
  assign result_angle = angle;
  assign result_magnitude = x;

endmodule
