// clock gate cell for the project's own simulations, from its Liberty function
// The latch is written with a non-blocking assignment, so that registers on
// the gated clock take the values from before the edge, as in silicon.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
