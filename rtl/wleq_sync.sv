// Two-flop synchronizer for one bit
module wleq_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset and no scan: the first stage feeds only the second
  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
