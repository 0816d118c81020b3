// Window input stage: west port register, sequence counter and window spine
//
// The west register takes a window in every cycle with win_valid high and
// numbers it from the sequence counter, which restarts at zero with the core
// reset. One spine register carries the window to the X partitions and on to
// a second spine register at the Y cluster. We keep only samples that some
// filter row uses, with the X and Y sample of each index side by side, so
// every partition window is a contiguous slice of the spine word.
module wleq_window_input
  import wleq_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset,

  input  logic                       win_valid,
  // Sample 0 of each polarization feeds no filter row
  // verilator lint_off UNUSEDSIGNAL
  input  logic [287:0]               win_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic                       x_win_valid,
  output logic [SEQ_BITS-1:0]        x_win_seq,
  output logic [4*WINDOW_BITS-1:0]   x_win_data,

  output logic                       y_win_valid,
  output logic [SEQ_BITS-1:0]        y_win_seq,
  output logic [4*WINDOW_BITS-1:0]   y_win_data
);

  localparam int FIRST_SAMPLE = 1 + (5 - TAPS) / 2;
  localparam int SAMPLES_USED = 6 + TAPS;
  localparam int SPINE_BITS = 24 * SAMPLES_USED;

  // Sample selection
  logic [SPINE_BITS-1:0] window_in;

  for (genvar s = 0; s < SAMPLES_USED; s++) begin : g_sample
    assign window_in[24*s +: 12] = win_data[12*(FIRST_SAMPLE+s) +: 12];
    assign window_in[24*s+12 +: 12] = win_data[144 + 12*(FIRST_SAMPLE+s) +: 12];
  end

  // West port register and sequence counter
  logic                  west_valid;
  logic [SEQ_BITS-1:0]   west_seq;
  logic [SPINE_BITS-1:0] west_window;
  logic [SEQ_BITS-1:0]   next_seq;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      west_valid <= 1'b0;
      next_seq <= '0;
    end else begin
      west_valid <= win_valid;
      if (win_valid) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    west_seq <= next_seq;
    west_window <= window_in;
  end

  // Spine register, shared by both clusters
  logic                  spine_valid;
  logic [SEQ_BITS-1:0]   spine_seq;
  logic [SPINE_BITS-1:0] spine_window;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= west_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    spine_seq <= west_seq;
    spine_window <= west_window;
  end

  // Spine register at the Y cluster
  logic                  y_spine_valid;
  logic [SEQ_BITS-1:0]   y_spine_seq;
  logic [SPINE_BITS-1:0] y_spine_window;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      y_spine_valid <= 1'b0;
    end else begin
      y_spine_valid <= spine_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    y_spine_seq <= spine_seq;
    y_spine_window <= spine_window;
  end

  // Partition windows
  assign x_win_valid = spine_valid;
  assign x_win_seq = spine_seq;
  assign y_win_valid = y_spine_valid;
  assign y_win_seq = y_spine_seq;

  for (genvar k = 0; k < 4; k++) begin : g_position
    assign x_win_data[WINDOW_BITS*k +: WINDOW_BITS] = spine_window[48*k +: WINDOW_BITS];
    assign y_win_data[WINDOW_BITS*k +: WINDOW_BITS] = y_spine_window[48*k +: WINDOW_BITS];
  end

endmodule
