// The gradient unit runs the second half of every update. It registers the
// history read address at loop edge 1, takes the stored window from the RAM
// at edge 3 and forms the 8 x TAPS products of the error and the stored
// samples, rounded and saturated to 10 bits, in the gradient register at
// edge 4. The wide registers are clock gated and load only for an update.
module wleq_gradient_unit
  import wleq_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic                     update_start,
  input  logic [7:0]               update_address,
  input  logic [15:0]              update_error,
  input  logic [WINDOW_BITS-1:0]   history_word,
  output logic                     read_valid,
  output logic [7:0]               read_address,
  output logic                     grad_valid,
  output logic [GRAD_BUS_BITS-1:0] grad_data
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + 8;
  localparam int ROUND_SHIFT = 3;
  localparam int SHIFTED_BITS = PRODUCT_BITS - ROUND_SHIFT;
  localparam logic signed [PRODUCT_BITS-1:0] ROUND_HALF = PRODUCT_BITS'(1 << (ROUND_SHIFT - 1));

  function automatic int sample_lsb(int c, int t);
    return 24 * t + 12 * (c / 2) + 6 * (1 - c % 2);
  endfunction

  function automatic int grad_lsb(int r, int c, int t);
    return GRAD_BITS * ((4 * r + c) * TAPS + t);
  endfunction

  function automatic logic [GRAD_BITS-1:0] saturate_gradient(logic [SHIFTED_BITS-1:0] value);
    if (value[SHIFTED_BITS-1:GRAD_BITS-1] == {(SHIFTED_BITS - GRAD_BITS + 1){value[GRAD_BITS-1]}}) begin
      return value[GRAD_BITS-1:0];
    end
    return {value[SHIFTED_BITS-1], {(GRAD_BITS - 1){~value[SHIFTED_BITS-1]}}};
  endfunction

  // Update valid by loop edge
  logic ram_valid;
  logic history_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      ram_valid <= 1'b0;
      history_valid <= 1'b0;
      grad_valid <= 1'b0;
    end else begin
      read_valid <= update_start;
      ram_valid <= read_valid;
      history_valid <= ram_valid;
      grad_valid <= history_valid;
    end
  end

  // History read address (loop edge 1)
  always_ff @(posedge clock) begin
    read_address <= update_address;
  end

  // History read data (loop edge 3)
  logic                   history_clock;
  logic [WINDOW_BITS-1:0] history_data;

  wleq_clock_gate u_history_gate (
    .clock(clock),
    .enable(ram_valid),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clock(history_clock)
  );

  always_ff @(posedge history_clock) begin
    history_data <= history_word;
  end

  // Gradient products (loop edge 4)
  logic                     grad_clock;
  logic [GRAD_BUS_BITS-1:0] gradient;

  wleq_clock_gate u_grad_gate (
    .clock(clock),
    .enable(history_valid),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clock(grad_clock)
  );

  for (genvar r = 0; r < 2; r++) begin : output_row
    for (genvar c = 0; c < 4; c++) begin : input_component
      for (genvar t = 0; t < TAPS; t++) begin : tap
        logic signed [PRODUCT_BITS-1:0] rounded;

        assign rounded = $signed(update_error[8 * (1 - r) +: 8]) * $signed(history_data[sample_lsb(c, t) +: SAMPLE_BITS]) + ROUND_HALF;
        assign gradient[grad_lsb(r, c, t) +: GRAD_BITS] = saturate_gradient(SHIFTED_BITS'(rounded >>> ROUND_SHIFT));
      end
    end
  end

  always_ff @(posedge grad_clock) begin
    grad_data <= gradient;
  end

endmodule
