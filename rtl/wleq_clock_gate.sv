// Clock gate around the kit ICG cell
module wleq_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clock
);

  // The gated registers reset synchronously, so they need edges while the
  // domain is in reset. The reset is therefore ORed into the enable.
  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clock),
    .ENA(cell_enable),
    .SE(test_enable),
    .GCLK(gated_clock)
  );

endmodule
