// The error unit starts each update and delivers its error e at loop edge 3.
// In constant-modulus and radius-directed modes it squares the update symbol,
// picks the ring and forms the distance d, and scales d by the symbol with
// rounding and saturation. In decision-directed mode the returned error is
// delayed to the same edge instead, and the return check decides which tags
// start an update.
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
  localparam logic signed [SCALED_BITS-1:0] ERROR_HALF = SCALED_BITS'(1 << (ERROR_SHIFT - 1));

  function automatic logic [7:0] saturate_error(logic [SHIFTED_BITS-1:0] value);
    if (value[SHIFTED_BITS-1:7] == {(SHIFTED_BITS - 7){value[7]}}) begin
      return value[7:0];
    end
    return {value[SHIFTED_BITS-1], {7{~value[SHIFTED_BITS-1]}}};
  endfunction

  logic mode_dd;
  logic mode_rde;

  assign mode_dd = mode[1];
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

  // Ring boundaries, recomputed every cycle from the static radii
  logic [RADIUS_BITS:0] boundary01;
  logic [RADIUS_BITS:0] boundary12;

  always_ff @(posedge clock) begin
    boundary01 <= radius0 + radius1;
    boundary12 <= radius1 + radius2;
  end

  // Squares (loop edge 1)
  logic [SQUARE_BITS-1:0] square_i;
  logic [SQUARE_BITS-1:0] square_q;
  logic [15:0]            y_squared_stage;

  always_ff @(posedge clock) begin
    square_i <= SQUARE_BITS'($signed(y_data[15:8]) * $signed(y_data[15:8]));
    square_q <= SQUARE_BITS'($signed(y_data[7:0]) * $signed(y_data[7:0]));
    y_squared_stage <= y_data;
  end

  // Ring choice and distance (loop edge 2)
  // Every candidate distance and both ring tests are three-input sums of the
  // squares, so they run in parallel rather than after the modulus add.
  logic signed [DISTANCE_BITS-1:0] distance0;
  logic signed [DISTANCE_BITS-1:0] distance1;
  logic signed [DISTANCE_BITS-1:0] distance2;
  logic [TEST_BITS-1:0]            inner_test;
  logic [TEST_BITS-1:0]            middle_test;
  logic                            inside01;
  logic                            inside12;
  logic signed [DISTANCE_BITS-1:0] distance;
  logic [15:0]                     y_distance_stage;

  assign distance0 = DISTANCE_BITS'(radius0) - DISTANCE_BITS'(square_i) - DISTANCE_BITS'(square_q);
  assign distance1 = DISTANCE_BITS'(radius1) - DISTANCE_BITS'(square_i) - DISTANCE_BITS'(square_q);
  assign distance2 = DISTANCE_BITS'(radius2) - DISTANCE_BITS'(square_i) - DISTANCE_BITS'(square_q);
  assign inner_test = TEST_BITS'({square_i, 1'b0}) + TEST_BITS'({square_q, 1'b0}) - TEST_BITS'(boundary01);
  assign middle_test = TEST_BITS'({square_i, 1'b0}) + TEST_BITS'({square_q, 1'b0}) - TEST_BITS'(boundary12);
  assign inside01 = inner_test[TEST_BITS-1];
  assign inside12 = middle_test[TEST_BITS-1];

  always_ff @(posedge clock) begin
    if (!mode_rde || inside01) begin
      distance <= distance0;
    end else if (inside12) begin
      distance <= distance1;
    end else begin
      distance <= distance2;
    end
    y_distance_stage <= y_squared_stage;
  end

  // Returned error, delayed to loop edge 2
  logic [15:0] returned_error_1;
  logic [15:0] returned_error_2;

  always_ff @(posedge clock) begin
    returned_error_1 <= error_data;
    returned_error_2 <= returned_error_1;
  end

  // Error e (loop edge 3)
  logic signed [SCALED_BITS-1:0] scaled_i;
  logic signed [SCALED_BITS-1:0] scaled_q;

  assign scaled_i = $signed(y_distance_stage[15:8]) * distance + ERROR_HALF;
  assign scaled_q = $signed(y_distance_stage[7:0]) * distance + ERROR_HALF;

  always_ff @(posedge clock) begin
    if (mode_dd) begin
      update_error <= returned_error_2;
    end else begin
      update_error[15:8] <= saturate_error(SHIFTED_BITS'(scaled_i >>> ERROR_SHIFT));
      update_error[7:0] <= saturate_error(SHIFTED_BITS'(scaled_q >>> ERROR_SHIFT));
    end
  end

endmodule
