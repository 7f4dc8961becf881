// Trigger pulse from the partitions' header CRC passes, three registers after the decision.
module trigger (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,          // east column, also disables the assertions
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,        // opens the clock gate for shift
  input  logic [3:0]  crc_pass,       // from each partition's CRC decision register
  output logic        trigger_out,    // to the trigger pad
  output logic [15:0] trigger_count   // TRIGGERS
);

  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  logic [3:0] pass_pin;
  logic       pass_seen;
  logic       stretched;
  logic [1:0] hold_count;
  logic [2:0] pass_total;

  // STAGE 1, AT THE PARTITION PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pin <= '0;
    end else begin
      pass_pin <= crc_pass;
    end
  end

  // STAGE 2, MERGE AND STRETCH
  // A pass restarts the count, so a pass during a pulse extends it.
  assign pass_seen = |pass_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stretched <= 1'b0;
      hold_count <= '0;
    end else if (pass_seen) begin
      stretched <= 1'b1;
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end else begin
      stretched <= 1'b0;
    end
  end

  // STAGE 3, AT THE PAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_out <= 1'b0;
    end else begin
      trigger_out <= stretched;
    end
  end

  // PASS COUNT
  // Every partition's pass counts, also when several fall in one cycle.
  logic count_clk;

  assign pass_total = 3'(pass_pin[0]) + 3'(pass_pin[1]) + 3'(pass_pin[2]) + 3'(pass_pin[3]);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pass_seen || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_count <= '0;
    end else begin
      trigger_count <= trigger_count + 16'(pass_total);
    end
  end

  // PULSE TIMING
  // The pin is high exactly while a pass lies three to six cycles back. The history before
  // reset is unknown in a four-state run, so it only ever stands in an antecedent.
  a_rise_three_after_pass : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $rose(trigger_out) |-> $past(|crc_pass, 3)
  );

  a_high_four_cycles : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && ($past(|crc_pass, 3) || $past(|crc_pass, 4) || $past(|crc_pass, 5) || $past(|crc_pass, 6)) |-> trigger_out
  );

  a_low_without_pass : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && trigger_out |-> $past(|crc_pass, 3) || $past(|crc_pass, 4) || $past(|crc_pass, 5) || $past(|crc_pass, 6)
  );

endmodule
