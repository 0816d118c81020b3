// The error unit starts each update and delivers its error e at loop edge 3.
// In constant-modulus and radius-directed modes it squares the symbol, picks
// the ring, forms the distance d and scales d by the symbol. In
// decision-directed mode the returned error is delayed to the same edge, and
// the return check decides which tags start an update.
module wleq_error_unit
  import wleq_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic [1:0]             mode,
  input  logic                   update_enable,
  input  logic [RADIUS_BITS-1:0] radius0,
  input  logic [RADIUS_BITS-1:0] radius1,
  input  logic [RADIUS_BITS-1:0] radius2,
  input  logic                   y_valid,
  input  logic [SEQ_BITS-1:0]    y_seq,
  input  logic [15:0]            y_data,
  input  logic [15:0]            symbol_data,
  input  logic                   window_load,
  input  logic [SEQ_BITS-1:0]    last_window_seq,
  input  logic                   error_valid,
  input  logic [SEQ_BITS-1:0]    error_tag,
  input  logic [15:0]            error_data,
  output logic                   update_start,
  output logic [7:0]             update_address,
  output logic                   error_refused,
  output logic [15:0]            update_error
);

  localparam int SQUARE_BITS = 15;
  localparam int DISTANCE_BITS = 18;
  localparam int SCALED_BITS = 26;
  localparam int ERROR_SHIFT = 12;
  localparam int SHIFTED_BITS = SCALED_BITS - ERROR_SHIFT;
  localparam int TEST_BITS = DISTANCE_BITS + 1;
  localparam logic [SCALED_BITS-1:0] ERROR_HALF = SCALED_BITS'(1 << (ERROR_SHIFT - 1));

  function automatic logic [7:0] saturate_error(logic [SHIFTED_BITS-1:0] value);
    if (value[SHIFTED_BITS-1:7] == {(SHIFTED_BITS - 7){value[7]}}) begin
      return value[7:0];
    end
    return {value[SHIFTED_BITS-1], {7{~value[SHIFTED_BITS-1]}}};
  endfunction

  logic mode_dd;
  logic mode_rde;

  assign mode_dd = (mode >= MODE_DD);
  assign mode_rde = (mode == MODE_RDE);

  // Update start (registered at loop edge 1 by the gradient unit)
  logic cma_start;
  logic dd_accept;

  wleq_error_return_check u_return_check (
    .clock(clock),
    .reset(reset),
    .mode_dd(mode_dd),
    .update_enable(update_enable),
    .window_load(window_load),
    .last_window_seq(last_window_seq),
    .error_valid(error_valid),
    .error_tag(error_tag),
    .accept(dd_accept),
    .refuse(error_refused)
  );

  assign cma_start = y_valid && (y_seq[2:0] == 3'd0) && !mode_dd && update_enable;
  assign update_start = cma_start || dd_accept;
  assign update_address = mode_dd ? error_tag[SEQ_BITS-1:3] : y_seq[SEQ_BITS-1:3];

  // Ring boundaries
  // The radii change only while the slice is idle, so this extra register
  // stage costs no latency that anyone can see.
  logic [RADIUS_BITS:0] boundary01;
  logic [RADIUS_BITS:0] boundary12;

  always_ff @(posedge clock) begin
    boundary01 <= radius0 + radius1;
    boundary12 <= radius1 + radius2;
  end

  // Squares (loop edge 1)
  logic [SQUARE_BITS-1:0] square_i;
  logic [SQUARE_BITS-1:0] square_q;

  always_ff @(posedge clock) begin
    square_i <= SQUARE_BITS'($signed(y_data[15:8]) * $signed(y_data[15:8]));
    square_q <= SQUARE_BITS'($signed(y_data[7:0]) * $signed(y_data[7:0]));
  end

  // Ring choice and distance (loop edge 2)
  // Every candidate distance and both ring tests are three-input sums of the
  // squares, so they run in parallel rather than after the modulus add. We
  // pick with AND-OR gates rather than a mux, because Yosys would share the
  // subtractors of a mux and put the ring test in front of one subtraction.
  logic signed [DISTANCE_BITS-1:0] distance0;
  logic signed [DISTANCE_BITS-1:0] distance1;
  logic signed [DISTANCE_BITS-1:0] distance2;
  logic [TEST_BITS-1:0]            inner_test;
  logic [TEST_BITS-1:0]            middle_test;
  logic                            pick0;
  logic                            pick1;
  logic                            pick2;
  logic signed [DISTANCE_BITS-1:0] distance;

  assign distance0 = DISTANCE_BITS'(radius0) - DISTANCE_BITS'(square_i) - DISTANCE_BITS'(square_q);
  assign distance1 = DISTANCE_BITS'(radius1) - DISTANCE_BITS'(square_i) - DISTANCE_BITS'(square_q);
  assign distance2 = DISTANCE_BITS'(radius2) - DISTANCE_BITS'(square_i) - DISTANCE_BITS'(square_q);
  assign inner_test = TEST_BITS'({square_i, 1'b0}) + TEST_BITS'({square_q, 1'b0}) - TEST_BITS'(boundary01);
  assign middle_test = TEST_BITS'({square_i, 1'b0}) + TEST_BITS'({square_q, 1'b0}) - TEST_BITS'(boundary12);
  assign pick0 = !mode_rde || inner_test[TEST_BITS-1];
  assign pick1 = !pick0 && middle_test[TEST_BITS-1];
  assign pick2 = !pick0 && !middle_test[TEST_BITS-1];

  always_ff @(posedge clock) begin
    distance <= ({DISTANCE_BITS{pick0}} & distance0) | ({DISTANCE_BITS{pick1}} & distance1) | ({DISTANCE_BITS{pick2}} & distance2);
  end

  // Symbol in radix-4 Booth digits (loop edge 2)
  // The symbol register of the partition holds y from loop edge 1.
  logic [1:0][3:0] digit_negative;
  logic [1:0][3:0] digit_double;
  logic [1:0][3:0] digit_single;

  for (genvar r = 0; r < 2; r++) begin : symbol_digits
    logic [8:0] padded;

    assign padded = {symbol_data[8 * (1 - r) +: 8], 1'b0};

    for (genvar k = 0; k < 4; k++) begin : digit
      logic [2:0] triplet;

      assign triplet = padded[2 * k +: 3];

      always_ff @(posedge clock) begin
        digit_negative[r][k] <= triplet[2];
        digit_double[r][k] <= (triplet == 3'b011) || (triplet == 3'b100);
        digit_single[r][k] <= triplet[1] ^ triplet[0];
      end
    end
  end

  // Returned error, delayed to loop edge 2
  logic [15:0] returned_error_1;
  logic [15:0] returned_error_2;

  always_ff @(posedge clock) begin
    returned_error_1 <= error_data;
    returned_error_2 <= returned_error_1;
  end

  // Error e (loop edge 3)
  // Four Booth partial products of d, inverted for negative digits. The +1
  // of every inversion and the rounding half go in one correction word.
  logic [1:0][SCALED_BITS-1:0] scaled;

  for (genvar r = 0; r < 2; r++) begin : scale
    logic [3:0][SCALED_BITS-1:0] term;
    logic [SCALED_BITS-1:0]      correction;

    for (genvar k = 0; k < 4; k++) begin : partial
      logic [DISTANCE_BITS:0] magnitude;
      logic [DISTANCE_BITS:0] selected;

      assign magnitude = ({(DISTANCE_BITS + 1){digit_single[r][k]}} & {distance[DISTANCE_BITS-1], distance}) | ({(DISTANCE_BITS + 1){digit_double[r][k]}} & {distance, 1'b0});
      assign selected = magnitude ^ {(DISTANCE_BITS + 1){digit_negative[r][k]}};
      assign term[k] = SCALED_BITS'($signed(selected)) << (2 * k);
    end

    assign correction = ERROR_HALF | SCALED_BITS'({digit_negative[r][3], 1'b0, digit_negative[r][2], 1'b0, digit_negative[r][1], 1'b0, digit_negative[r][0]});
    assign scaled[r] = term[0] + term[1] + term[2] + term[3] + correction;
  end

  always_ff @(posedge clock) begin
    if (mode_dd) begin
      update_error <= returned_error_2;
    end else begin
      update_error[15:8] <= saturate_error(SHIFTED_BITS'($signed(scaled[0]) >>> ERROR_SHIFT));
      update_error[7:0] <= saturate_error(SHIFTED_BITS'($signed(scaled[1]) >>> ERROR_SHIFT));
    end
  end

endmodule
