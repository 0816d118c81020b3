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

  localparam int ERROR_BITS = 8;
  localparam int PRODUCT_BITS = SAMPLE_BITS + ERROR_BITS;
  localparam int ROUND_SHIFT = 3;
  localparam logic [PRODUCT_BITS-1:0] ROUND_HALF = PRODUCT_BITS'(1 << (ROUND_SHIFT - 1));

  function automatic int sample_lsb(int c, int t);
    return 24 * t + 12 * (c / 2) + 6 * (1 - c % 2);
  endfunction

  function automatic int grad_lsb(int r, int c, int t);
    return GRAD_BITS * ((4 * r + c) * TAPS + t);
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

  // History read data in radix-4 Booth digits (loop edge 3)
  // The RAM output arrives early in its cycle, so we recode the samples
  // before the register and keep the recoding out of the gradient stage.
  localparam int SAMPLES = 4 * TAPS;

  logic                    history_clock;
  logic [SAMPLES-1:0][2:0] digit_negative;
  logic [SAMPLES-1:0][2:0] digit_double;
  logic [SAMPLES-1:0][2:0] digit_single;

  wleq_clock_gate u_history_gate (
    .clock(clock),
    .enable(ram_valid),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clock(history_clock)
  );

  for (genvar c = 0; c < 4; c++) begin : history_component
    for (genvar t = 0; t < TAPS; t++) begin : history_tap
      logic [SAMPLE_BITS:0] padded;

      assign padded = {history_word[sample_lsb(c, t) +: SAMPLE_BITS], 1'b0};

      for (genvar k = 0; k < 3; k++) begin : digit
        logic [2:0] triplet;

        assign triplet = padded[2 * k +: 3];

        always_ff @(posedge history_clock) begin
          digit_negative[c * TAPS + t][k] <= triplet[2];
          digit_double[c * TAPS + t][k] <= (triplet == 3'b011) || (triplet == 3'b100);
          digit_single[c * TAPS + t][k] <= triplet[1] ^ triplet[0];
        end
      end
    end
  end

  // Gradient products (loop edge 4)
  // The only product that overflows 10 bits after rounding is -128 x -32,
  // so we decode that case from the operands beside the adder.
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
    logic [ERROR_BITS-1:0] error;
    logic       error_min;

    assign error = update_error[ERROR_BITS * (1 - r) +: ERROR_BITS];
    assign error_min = (error == 8'h80);

    for (genvar c = 0; c < 4; c++) begin : input_component
      for (genvar t = 0; t < TAPS; t++) begin : tap
        localparam int SAMPLE = c * TAPS + t;

        logic [2:0][PRODUCT_BITS-1:0] term;
        logic [PRODUCT_BITS-1:0]      correction;
        logic [PRODUCT_BITS-1:0]      rounded;
        logic                         sample_min;

        for (genvar k = 0; k < 3; k++) begin : partial
          logic [ERROR_BITS:0] magnitude;
          logic [ERROR_BITS:0] selected;

          assign magnitude = ({(ERROR_BITS + 1){digit_single[SAMPLE][k]}} & {error[ERROR_BITS-1], error}) | ({(ERROR_BITS + 1){digit_double[SAMPLE][k]}} & {error, 1'b0});
          assign selected = magnitude ^ {(ERROR_BITS + 1){digit_negative[SAMPLE][k]}};
          assign term[k] = PRODUCT_BITS'($signed(selected)) << (2 * k);
        end

        assign correction = PRODUCT_BITS'({digit_negative[SAMPLE][2], 1'b0, digit_negative[SAMPLE][1], 1'b0, digit_negative[SAMPLE][0]});
        assign rounded = term[0] + term[1] + term[2] + correction + ROUND_HALF;
        assign sample_min = digit_negative[SAMPLE][2] && digit_double[SAMPLE][2] && !(|digit_single[SAMPLE][1:0]) && !(|digit_double[SAMPLE][1:0]);
        assign gradient[grad_lsb(r, c, t) +: GRAD_BITS] = (error_min && sample_min) ? {1'b0, {(GRAD_BITS - 1){1'b1}}} : GRAD_BITS'(rounded >> ROUND_SHIFT);
      end
    end
  end

  always_ff @(posedge grad_clock) begin
    grad_data <= gradient;
  end

endmodule
