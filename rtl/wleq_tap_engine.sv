// Tap engine of one polarization: cluster sum, step, accumulators, broadcast
//
// When both column pair sums are valid we add them, scale the sum by the step
// shift and accumulate it into the saturating 20-bit taps. Each accumulator is
// rounded to an 8-bit tap in the broadcast register, and tap_load is high in
// the cycle after any accumulator load and all through reset. A register write
// to an accumulator wins over that tap's update on the same edge.
module wleq_tap_engine
  import wleq_pkg::*;
#(
  // 0 for X, 1 for Y; selects the direct centre taps
  parameter int POLARIZATION = 0
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  input  logic [3:0]                            mu,

  input  logic                                  pair_a_valid,
  input  logic [(GRAD_BITS+1)*TAPS_PER_ROW-1:0] pair_a_data,
  input  logic                                  pair_b_valid,
  input  logic [(GRAD_BITS+1)*TAPS_PER_ROW-1:0] pair_b_data,

  input  logic [5:0]                            tap_index,
  input  logic                                  tap_write,
  input  logic [ACC_BITS-1:0]                   tap_write_data,
  output logic [ACC_BITS-1:0]                   tap_read_data,

  output logic                                  tap_load,
  output logic [TAP_BUS_BITS-1:0]               tap_data
);

  localparam int PAIR_BITS = GRAD_BITS + 1;
  localparam int CLUSTER_BITS = GRAD_BITS + 2;

  // Update qualifiers
  logic step_valid;
  logic accumulator_loaded;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step_valid <= 1'b0;
      accumulator_loaded <= 1'b0;
    end else begin
      step_valid <= pair_a_valid & pair_b_valid;
      accumulator_loaded <= step_valid | tap_write;
    end
  end

  always_ff @(posedge core_clk) begin
    tap_load <= core_reset | accumulator_loaded;
  end

  // Each engine keeps its own copy of the step shift beside the shifters it
  // drives, so the long wire from CTRL gets a cycle of its own.
  logic [3:0] step_shift;

  always_ff @(posedge core_clk) begin
    step_shift <= mu;
  end

  // Accumulator clock
  logic accumulator_clock;

  wleq_clock_gate u_accumulator_gate (
    .clock(core_clk),
    .enable(step_valid | tap_write),
    .reset(core_reset),
    .test_enable(scan_en),
    .gated_clock(accumulator_clock)
  );

  // One slice per tap
  logic [TAPS_PER_ROW-1:0][ACC_BITS-1:0] accumulator_words;

  for (genvar i = 0; i < TAPS_PER_ROW; i++) begin : g_tap
    localparam bit DIRECT_TAP = (i == (2*POLARIZATION)*TAPS + CENTRE_TAP)
                             || (i == (5 + 2*POLARIZATION)*TAPS + CENTRE_TAP);
    localparam logic [ACC_BITS-1:0] RESET_VALUE = DIRECT_TAP ? ACC_UNITY : '0;

    // Cluster sum and step shift
    logic signed [CLUSTER_BITS-1:0] cluster_sum;
    logic signed [ACC_BITS-1:0]     scaled;
    logic signed [ACC_BITS-1:0]     step;

    assign cluster_sum = CLUSTER_BITS'($signed(pair_a_data[PAIR_BITS*i +: PAIR_BITS]))
                       + CLUSTER_BITS'($signed(pair_b_data[PAIR_BITS*i +: PAIR_BITS]));
    assign scaled = {cluster_sum, 8'b0};

    always_ff @(posedge core_clk) begin
      step <= scaled >>> step_shift;
    end

    // Saturating accumulate, a register write wins
    logic [ACC_BITS-1:0]      accumulator;
    logic signed [ACC_BITS:0] total;
    logic [ACC_BITS-1:0]      saturated;
    logic                     write_here;

    assign total = $signed({accumulator[ACC_BITS-1], accumulator}) + (ACC_BITS+1)'(step);

    assign saturated = (total[ACC_BITS] == total[ACC_BITS-1]) ? total[ACC_BITS-1:0]
                                                              : {total[ACC_BITS], {(ACC_BITS-1){~total[ACC_BITS]}}};

    assign write_here = tap_write && (tap_index == 6'(i));

    always_ff @(posedge accumulator_clock) begin
      if (core_reset) begin
        accumulator <= RESET_VALUE;
      end else if (write_here) begin
        accumulator <= tap_write_data;
      end else if (step_valid) begin
        accumulator <= saturated;
      end
    end

    assign accumulator_words[i] = accumulator;

    // Round to the tap in use
    // verilator lint_off UNUSEDSIGNAL
    logic signed [ACC_BITS:0]    biased;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [ACC_BITS-12:0] rounded;
    logic [TAP_BITS-1:0]         tap;
    logic [TAP_BITS-1:0]         broadcast;

    assign biased = $signed({accumulator[ACC_BITS-1], accumulator}) + (ACC_BITS+1)'(2048);
    assign rounded = biased[ACC_BITS:12];

    assign tap = (rounded[ACC_BITS-12] == rounded[TAP_BITS-1]) ? rounded[TAP_BITS-1:0]
                                                               : {rounded[ACC_BITS-12], {(TAP_BITS-1){~rounded[ACC_BITS-12]}}};

    always_ff @(posedge core_clk) begin
      broadcast <= tap;
    end

    assign tap_data[TAP_BITS*i +: TAP_BITS] = broadcast;
  end

  // Register read
  assign tap_read_data = (tap_index < 6'(TAPS_PER_ROW)) ? accumulator_words[tap_index] : '0;

endmodule
