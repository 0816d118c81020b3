// Reset synchronizer: asynchronous assertion, synchronous release
module wleq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // The tester drives the reset pin directly in test mode
  assign rst_sync_n = test_mode ? rst_n : stable;

endmodule
