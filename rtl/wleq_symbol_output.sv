// Symbol output stage: spine registers toward the east and the east port register
//
// X symbols pass two spine registers and Y symbols one, so both clusters reach
// the east register on the same edge. The tag comes from its own pipeline,
// fed by the window sequence number at the Y cluster spine register. Every
// output is zero in a cycle without symbols.
module wleq_symbol_output
  import wleq_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset,

  input  logic [3:0]          x_sym_valid,
  input  logic [63:0]         x_sym_data,
  input  logic [3:0]          y_sym_valid,
  input  logic [63:0]         y_sym_data,

  input  logic [SEQ_BITS-1:0] window_seq,

  output logic                sym_valid,
  output logic [127:0]        sym_data,
  output logic [SEQ_BITS-1:0] sym_tag
);

  // Six stages take the sequence number from the Y spine register (edge n+2)
  // to the east register (edge n+9).
  localparam int TAG_STAGES = 6;

  // Tag pipeline
  logic [TAG_STAGES-1:0][SEQ_BITS-1:0] tag_pipe;

  always_ff @(posedge core_clk) begin
    tag_pipe[0] <= window_seq;
    for (int s = 1; s < TAG_STAGES; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  // First X spine register
  logic        x_near_valid;
  logic [63:0] x_near_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      x_near_valid <= 1'b0;
    end else begin
      x_near_valid <= &x_sym_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    x_near_data <= x_sym_data;
  end

  // Spine register ahead of the east register
  logic         x_far_valid;
  logic         y_far_valid;
  logic [127:0] far_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      x_far_valid <= 1'b0;
      y_far_valid <= 1'b0;
    end else begin
      x_far_valid <= x_near_valid;
      y_far_valid <= &y_sym_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    far_data <= {y_sym_data, x_near_data};
  end

  // East port register
  logic symbols_ready;

  assign symbols_ready = x_far_valid & y_far_valid & ~core_reset;

  always_ff @(posedge core_clk) begin
    sym_valid <= symbols_ready;
    sym_data <= symbols_ready ? far_data : '0;
    sym_tag <= symbols_ready ? tag_pipe[TAG_STAGES-1] : '0;
  end

endmodule
