// The history RAM keeps the window of every update window at seq[10:3] for
// the gradient unit to read back. A write waits in a holding register for a
// free cycle, because a read on the same edge wins. Accepted reads are at
// least four cycles apart, so a write never waits more than one cycle.
module wleq_history_ram
  import wleq_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   window_valid,
  input  logic [SEQ_BITS-1:0]    window_seq,
  input  logic [WINDOW_BITS-1:0] window_data,
  input  logic                   read_valid,
  input  logic [7:0]             read_address,
  output logic [WINDOW_BITS-1:0] read_data
);

  localparam int WORD_BITS = 128;

  // Write holding register (window edge +1)
  logic                   hold_load;
  logic                   hold_clock;
  logic [WINDOW_BITS-1:0] hold_data;
  logic [7:0]             hold_address;
  logic                   write_pending;

  assign hold_load = window_valid && (window_seq[2:0] == 3'd0);

  wleq_clock_gate u_hold_gate (
    .clock(clock),
    .enable(hold_load),
    .reset(reset),
    .test_enable(test_enable),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= window_data;
    hold_address <= window_seq[SEQ_BITS-1:3];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (hold_load) begin
      write_pending <= 1'b1;
    end else if (!read_valid) begin
      write_pending <= 1'b0;
    end
  end

  // RAM port
  logic                 ram_enable;
  logic                 ram_write;
  logic [7:0]           ram_address;
  logic [WORD_BITS-1:0] ram_write_data;
  logic [WORD_BITS-1:0] ram_read_data;

  assign ram_enable = read_valid || write_pending;
  assign ram_write = write_pending && !read_valid;
  assign ram_address = read_valid ? read_address : hold_address;
  assign ram_write_data = WORD_BITS'(hold_data);

  fakeram_256x128 u_ram (
    .rd_out(ram_read_data),
    .addr_in(ram_address),
    .we_in(ram_write),
    .wd_in(ram_write_data),
    .clk(clock),
    .ce_in(ram_enable)
  );

  // Bits above the window are written as zeros and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] ram_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_word = ram_read_data;
  assign read_data = ram_word[WINDOW_BITS-1:0];

endmodule
