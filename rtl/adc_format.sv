// ADC word format correction, taken from ADC_FORMAT at each channelizer restart.
module adc_format (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,           // pulse: the channelizer refills its delay line
  input  logic [1:0]  format,            // bit 0 offset binary, bit 1 I and Q swapped
  input  logic [15:0] word_in,
  output logic [15:0] word_out           // I in 15:8 and Q in 7:0, two's complement
);

  // ACTIVE FORMAT
  // A new format acts only from a restart, because the blocks discarded after it refill the
  // whole delay line and no bin then mixes two formats.
  logic [1:0] active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (restart) begin
      active <= format;
    end
  end

  // CORRECTION
  logic [15:0] ordered;

  assign ordered = active[1] ? {word_in[7:0], word_in[15:8]} : word_in;
  assign word_out = ordered ^ {active[0], 7'd0, active[0], 7'd0};

endmodule
