// The partition serves one symbol position and one output polarization with
// its filter row, error unit, gradient unit and history RAM. Every input and
// output is registered next to its pin, and the registered copy of core_rst_n
// is the synchronous reset of every register that needs one.
module wleq_partition
  import wleq_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     win_valid,
  input  logic [SEQ_BITS-1:0]      win_seq,
  input  logic [WINDOW_BITS-1:0]   win_data,
  input  logic                     tap_load,
  input  logic [TAP_BUS_BITS-1:0]  tap_data,
  input  logic                     err_valid,
  input  logic [SEQ_BITS-1:0]      err_tag,
  input  logic [15:0]              err_data,
  input  logic [1:0]               cfg_mode,
  input  logic                     cfg_update_en,
  input  logic [RADIUS_BITS-1:0]   cfg_radius0,
  input  logic [RADIUS_BITS-1:0]   cfg_radius1,
  input  logic [RADIUS_BITS-1:0]   cfg_radius2,
  output logic                     sym_valid,
  output logic [15:0]              sym_data,
  output logic                     grad_valid,
  output logic [GRAD_BUS_BITS-1:0] grad_data,
  output logic                     err_dropped,
  input  logic                     scan_en,
  // The partition has no reset synchronizer to bypass, so test_mode is
  // unused, and scan_in is connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]               scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset input register
  logic core_rst_n_q;
  logic reset;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  assign reset = !core_rst_n_q;

  // Window register (W)
  // The sequence number loads only with a window, so it always holds the
  // last window taken. Its reset value makes the next sequence number 0.
  logic                   win_valid_q;
  logic [SEQ_BITS-1:0]    win_seq_q;
  logic [WINDOW_BITS-1:0] win_data_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      win_valid_q <= 1'b0;
      win_seq_q <= '1;
    end else begin
      win_valid_q <= win_valid;
      if (win_valid) begin
        win_seq_q <= win_seq;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    win_data_q <= win_data;
  end

  // Tap register
  logic                    tap_clock;
  logic [TAP_BUS_BITS-1:0] tap_q;

  wleq_clock_gate u_tap_gate (
    .clock(core_clk),
    .enable(tap_load),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clock(tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    tap_q <= tap_data;
  end

  // Error register (DD edge 0)
  logic                err_valid_q;
  logic [SEQ_BITS-1:0] err_tag_q;
  logic [15:0]         err_data_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      err_valid_q <= 1'b0;
    end else begin
      err_valid_q <= err_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    err_tag_q <= err_tag;
    err_data_q <= err_data;
  end

  // Configuration register
  logic [1:0]             cfg_mode_q;
  logic                   cfg_update_en_q;
  logic [RADIUS_BITS-1:0] cfg_radius0_q;
  logic [RADIUS_BITS-1:0] cfg_radius1_q;
  logic [RADIUS_BITS-1:0] cfg_radius2_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cfg_mode_q <= MODE_CMA;
      cfg_update_en_q <= 1'b0;
    end else begin
      cfg_mode_q <= cfg_mode;
      cfg_update_en_q <= cfg_update_en;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_radius0_q <= cfg_radius0;
    cfg_radius1_q <= cfg_radius1;
    cfg_radius2_q <= cfg_radius2;
  end

  // Filter row (W+1 to W+3)
  logic                y_valid;
  logic [SEQ_BITS-1:0] y_seq;
  logic [15:0]         y_data;

  wleq_filter_row u_filter (
    .clock(core_clk),
    .reset(reset),
    .window_valid(win_valid_q),
    .window_seq(win_seq_q),
    .window_data(win_data_q),
    .taps(tap_q),
    .y_valid(y_valid),
    .y_seq(y_seq),
    .y_data(y_data)
  );

  // Symbol register (W+4)
  logic        sym_valid_q;
  logic [15:0] sym_data_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      sym_valid_q <= 1'b0;
    end else begin
      sym_valid_q <= y_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sym_data_q <= y_data;
  end

  assign sym_valid = sym_valid_q;
  assign sym_data = sym_data_q;

  // Error unit
  logic        update_start;
  logic [7:0]  update_address;
  logic        error_refused;
  logic [15:0] update_error;

  wleq_error_unit u_error (
    .clock(core_clk),
    .reset(reset),
    .mode(cfg_mode_q),
    .update_enable(cfg_update_en_q),
    .radius0(cfg_radius0_q),
    .radius1(cfg_radius1_q),
    .radius2(cfg_radius2_q),
    .y_valid(y_valid),
    .y_seq(y_seq),
    .y_data(y_data),
    .symbol_data(sym_data_q),
    .window_load(win_valid),
    .last_window_seq(win_seq_q),
    .error_valid(err_valid_q),
    .error_tag(err_tag_q),
    .error_data(err_data_q),
    .update_start(update_start),
    .update_address(update_address),
    .error_refused(error_refused),
    .update_error(update_error)
  );

  // Dropped update tag (DD edge 1)
  logic err_dropped_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      err_dropped_q <= 1'b0;
    end else begin
      err_dropped_q <= error_refused;
    end
  end

  assign err_dropped = err_dropped_q;

  // Gradient unit and history
  logic                   read_valid;
  logic [7:0]             read_address;
  logic [WINDOW_BITS-1:0] history_word;

  wleq_gradient_unit u_gradient (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .update_start(update_start),
    .update_address(update_address),
    .update_error(update_error),
    .history_word(history_word),
    .read_valid(read_valid),
    .read_address(read_address),
    .grad_valid(grad_valid),
    .grad_data(grad_data)
  );

  wleq_history_ram u_history (
    .clock(core_clk),
    .reset(reset),
    .test_enable(scan_en),
    .window_valid(win_valid_q),
    .window_seq(win_seq_q),
    .window_data(win_data_q),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(history_word)
  );

endmodule
