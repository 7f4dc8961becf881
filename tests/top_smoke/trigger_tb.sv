`timescale 1ns/1ps

module trigger_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  crc_pass = 4'h0;
  logic        trigger_out;
  logic [15:0] trigger_count;

  trigger dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .crc_pass      (crc_pass),
    .trigger_out   (trigger_out),
    .trigger_count (trigger_count)
  );

  always #3.75 clk = ~clk;

  // REFERENCE
  // The pin is high in cycle n when some partition passed in cycles n-6 to n-3.
  logic [6:1] pass_history = '0;
  int         expected_count = 0;
  int         expected_count_late = 0;
  int         errors = 0;
  int         rises = 0;
  logic       trigger_previous = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (trigger_out !== |pass_history[6:3]) begin
        $display("ERROR trigger: %b at %0t, expected %b", trigger_out, $time, |pass_history[6:3]);
        errors++;
      end
      if (trigger_count !== 16'(expected_count_late)) begin
        $display("ERROR TRIGGERS: %0d at %0t, expected %0d", trigger_count, $time, expected_count_late);
        errors++;
      end
      rises += int'(trigger_out && !trigger_previous);
      trigger_previous <= trigger_out;
    end
  end

  // The count follows the pin registers, one edge after them.
  always @(posedge clk) begin
    pass_history <= {pass_history[5:1], |crc_pass};
    expected_count <= expected_count + $countones(crc_pass);
    expected_count_late <= expected_count;
  end

  task automatic pass(input logic [3:0] partitions, input int gap);
    @(negedge clk);
    crc_pass = partitions;
    @(negedge clk);
    crc_pass = 4'h0;
    repeat (gap) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    pass(4'b0001, 12);
    pass(4'b0100, 1);
    pass(4'b1000, 12);
    pass(4'b1111, 12);
    pass(4'b0010, 3);
    pass(4'b0010, 12);
    pass(4'b0001, 0);
    pass(4'b0001, 0);
    pass(4'b0001, 12);

    if (rises != 6) begin
      $display("ERROR trigger: %0d pulses, expected 6", rises);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
