// Timing error of a decided CCK symbol: Mueller and Muller detector over its eight chips.
module demod_front_cck_timing (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             start,            // copy the chips and the decision now
  input  logic [7:0][11:0] chips,
  input  logic [1:0]       start_context,
  input  logic             start_half,
  input  logic [1:0]       start_signs,      // signs of the correlation, I then Q
  input  logic [5:0]       start_phases,     // phi2, phi3, phi4
  output logic             idle,
  output logic             error_write,
  output logic [1:0]       error_context,
  output logic             error_half,
  output logic [7:0]       error              // clamped to 8 bits
);

  // Multiply (I, Q) by j^-quarters.
  function automatic logic [15:0] turn_back(input logic [7:0] i, input logic [7:0] q,
                                             input logic [1:0] quarters);
    case (quarters)
      2'd0:    return {i, q};
      2'd1:    return {q, 8'(-i)};
      2'd2:    return {8'(-i), 8'(-q)};
      default: return {8'(-q), i};
    endcase
  endfunction

  // CODEWORD
  // Quarter phases of the eight chips with phi1 = 0.

  logic [1:0]      phi2;
  logic [1:0]      phi3;
  logic [1:0]      phi4;
  logic [7:0][1:0] quarters;

  assign {phi2, phi3, phi4} = start_phases;
  assign quarters[0] = phi2 + phi3 + phi4;
  assign quarters[1] = phi3 + phi4;
  assign quarters[2] = phi2 + phi4;
  assign quarters[3] = phi4 + 2'd2;
  assign quarters[4] = phi2 + phi3;
  assign quarters[5] = phi3;
  assign quarters[6] = phi2 + 2'd2;
  assign quarters[7] = 2'd0;

  // SHIFT AND SUM
  // Seven steps, each with the two chips at the head of the copy.

  logic [7:0][11:0] held_chips;
  logic [7:0][1:0]  held_quarters;
  logic             negative_i;
  logic             negative_q;
  logic [1:0]       held_context;
  logic             held_half;
  logic [2:0]       steps;
  logic             busy;
  logic [9:0]       sum_i;
  logic [9:0]       sum_q;
  logic [15:0]      late;
  logic [15:0]      early;

  assign late = turn_back(8'($signed(held_chips[1][11:6])), 8'($signed(held_chips[1][5:0])),
                          held_quarters[0]);
  assign early = turn_back(8'($signed(held_chips[0][11:6])), 8'($signed(held_chips[0][5:0])),
                           held_quarters[1]);
  assign idle = !busy;

  // The copy is clocked only while it loads or shifts.
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_chips <= '0;
      held_quarters <= '0;
    end else if (start) begin
      held_chips <= chips;
      held_quarters <= quarters;
    end else begin
      held_chips <= {12'd0, held_chips[7:1]};
      held_quarters <= {2'd0, held_quarters[7:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && steps == 3'd6) begin
      busy <= 1'b0;
    end
  end

  // The sums and the decision's fields are clocked only while they load or
  // sum. The gate also opens while rst_n is low, so that a simulation that
  // starts in reset resets them at a clock edge.
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((!flush && (start || busy)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      negative_i <= 1'b0;
      negative_q <= 1'b0;
      held_context <= 2'd0;
      held_half <= 1'b0;
      steps <= 3'd0;
      sum_i <= 10'd0;
      sum_q <= 10'd0;
    end else if (start) begin
      negative_i <= start_signs[1];
      negative_q <= start_signs[0];
      held_context <= start_context;
      held_half <= start_half;
      steps <= 3'd0;
      sum_i <= 10'd0;
      sum_q <= 10'd0;
    end else begin
      sum_i <= sum_i + 10'($signed(late[15:8])) - 10'($signed(early[15:8]));
      sum_q <= sum_q + 10'($signed(late[7:0])) - 10'($signed(early[7:0]));
      steps <= steps + 3'd1;
    end
  end

  // ERROR

  logic               done;
  logic signed [10:0] combined;

  assign combined = (negative_i ? -11'($signed(sum_i)) : 11'($signed(sum_i)))
                    + (negative_q ? -11'($signed(sum_q)) : 11'($signed(sum_q)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && steps == 3'd6 && !flush;
    end
  end

  assign error_write = done && !flush;
  assign error_context = held_context;
  assign error_half = held_half;
  assign error = (combined > 11'sd127) ? 8'sd127 : (combined < -11'sd128) ? -8'sd128 : combined[7:0];

endmodule
