// Column pair sum of the north and south partition gradients
module wleq_pair_sum
  import wleq_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_reset,

  input  logic                                 north_valid,
  input  logic [GRAD_BUS_BITS-1:0]             north_grad,
  input  logic                                 south_valid,
  input  logic [GRAD_BUS_BITS-1:0]             south_grad,

  output logic                                 sum_valid,
  output logic [(GRAD_BITS+1)*TAPS_PER_ROW-1:0] sum_data
);

  localparam int SUM_BITS = GRAD_BITS + 1;

  logic [SUM_BITS*TAPS_PER_ROW-1:0] sum_next;

  for (genvar i = 0; i < TAPS_PER_ROW; i++) begin : g_tap
    logic signed [SUM_BITS-1:0] north;
    logic signed [SUM_BITS-1:0] south;

    assign north = SUM_BITS'($signed(north_grad[GRAD_BITS*i +: GRAD_BITS]));
    assign south = SUM_BITS'($signed(south_grad[GRAD_BITS*i +: GRAD_BITS]));
    assign sum_next[SUM_BITS*i +: SUM_BITS] = north + south;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= north_valid & south_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sum_data <= sum_next;
  end

endmodule
