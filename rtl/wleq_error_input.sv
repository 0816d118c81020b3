// Error return stage: east error register, spine split and drop counters
//
// Returned errors enter at the east register and pass one spine register on
// the way to the Y partitions and two on the way to the X partitions, each
// partition taking its own 16-bit error. The partitions' err_dropped pulses
// are ORed per cluster, registered, and counted in the saturating DROP_X and
// DROP_Y counters.
module wleq_error_input
  import wleq_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset,

  input  logic                err_valid,
  input  logic [SEQ_BITS-1:0] err_tag,
  input  logic [127:0]        err_data,

  output logic                x_err_valid,
  output logic [SEQ_BITS-1:0] x_err_tag,
  output logic [63:0]         x_err_data,
  output logic                y_err_valid,
  output logic [SEQ_BITS-1:0] y_err_tag,
  output logic [63:0]         y_err_data,

  input  logic [3:0]          x_dropped,
  input  logic [3:0]          y_dropped,
  output logic [15:0]         drop_x_count,
  output logic [15:0]         drop_y_count
);

  // East error input register
  logic                east_valid;
  logic [SEQ_BITS-1:0] east_tag;
  logic [127:0]        east_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= err_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    east_tag <= err_tag;
    east_data <= err_data;
  end

  // Spine register, Y partitions take it
  logic                spine_valid;
  logic [SEQ_BITS-1:0] spine_tag;
  logic [127:0]        spine_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= east_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    spine_tag <= east_tag;
    spine_data <= east_data;
  end

  assign y_err_valid = spine_valid;
  assign y_err_tag = spine_tag;
  assign y_err_data = spine_data[127:64];

  // Spine register at the X cluster
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      x_err_valid <= 1'b0;
    end else begin
      x_err_valid <= spine_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    x_err_tag <= spine_tag;
    x_err_data <= spine_data[63:0];
  end

  // Drop counters, two edges after the pulse
  logic x_drop_seen;
  logic y_drop_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      x_drop_seen <= 1'b0;
      y_drop_seen <= 1'b0;
      drop_x_count <= '0;
      drop_y_count <= '0;
    end else begin
      x_drop_seen <= |x_dropped;
      y_drop_seen <= |y_dropped;
      if (x_drop_seen && !(&drop_x_count)) begin
        drop_x_count <= drop_x_count + 1'b1;
      end
      if (y_drop_seen && !(&drop_y_count)) begin
        drop_y_count <= drop_y_count + 1'b1;
      end
    end
  end

endmodule
