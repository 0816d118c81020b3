// AHB-Lite register slave, fabric side of the core register handshake
//
// ID and unmapped addresses are answered here without wait states. For a core
// register we load the write data at the end of the first data-phase cycle,
// raise the request three edges later once the synchronized acknowledge is low,
// and complete when the acknowledge comes back. If the synchronized core reset
// shows the core in reset, the access ends with the two-cycle ERROR instead.
// hreadyout is low while the slave is in reset, and a transfer that the bus
// accepted meanwhile gets the ERROR response once the reset has gone.
module wleq_ahb_slave
  import wleq_pkg::*;
(
  input  logic                fabric_clk,
  input  logic                fabric_rst_sync_n,
  input  logic                scan_en,

  // Word addresses, and no register is wider than 20 bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [31:0]         hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,

  output logic                request,
  output logic [9:0]          bundle_address,
  output logic                bundle_write,
  output logic [ACC_BITS-1:0] bundle_write_data,
  input  logic                acknowledge,
  input  logic [31:0]         read_data,
  input  logic                core_reset_n
);

  // Fabric reset pipeline
  // The reset synchronizer's clear acts at any point of the cycle, so its
  // output passes two registers before any logic or clock-gate enable here
  // uses it, and the whole fabric side enters reset on one timed edge.
  logic fabric_rst_early_n;
  logic slave_rst_n;
  logic fabric_reset;

  always_ff @(posedge fabric_clk) begin
    fabric_rst_early_n <= fabric_rst_sync_n;
    slave_rst_n <= fabric_rst_early_n;
  end

  assign fabric_reset = ~slave_rst_n;

  // Synchronizers from the core domain
  logic acknowledge_seen;
  logic core_running;

  wleq_sync u_acknowledge_sync (
    .clk(fabric_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  wleq_sync u_core_reset_sync (
    .clk(fabric_clk),
    .d(core_reset_n),
    .q(core_running)
  );

  // Transfer state
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   pending;

  // Address phase decode
  logic [9:0] word;
  logic       taken;
  logic       hit_id;
  logic       hit_core;
  logic       tap_in_range;

  // In IDLE, hreadyout is low only in the first cycle out of reset
  assign word = haddr[11:2];
  assign taken = hsel & htrans[1] & hready & (hreadyout | (state == IDLE & ~pending));
  assign hit_id = word == ADDR_ID[11:2];
  assign tap_in_range = word[5:0] < 6'(TAPS_PER_ROW);
  assign hit_core = (word >= ADDR_CTRL[11:2] && word <= ADDR_DROP_Y[11:2])
                 || (word[9:6] == ADDR_TAP_X[11:8] && tap_in_range)
                 || (word[9:6] == ADDR_TAP_Y[11:8] && tap_in_range);

  // Core access control
  // The master shares fabric_rst_n and clears hwdata when it falls. The data
  // loaded at the first data-phase edge is therefore sent only if the reset
  // pipeline, which samples the pin again one edge later, still shows no
  // reset when the request would rise, three edges after the data edge.
  logic       start_core;
  logic       load_data;
  logic       raise;
  logic [1:0] wait_edges;

  // All three load the bundle, which must hold still during a fabric reset
  assign start_core = taken & hit_core & ~fabric_reset;
  assign load_data = (state == WAIT) & (wait_edges == 2'd0) & ~fabric_reset;
  assign raise = (state == WAIT) & (wait_edges == 2'd3) & core_running & ~request & ~acknowledge_seen & ~fabric_reset;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset || start_core) begin
      wait_edges <= 2'd0;
    end else if (state == WAIT && wait_edges != 2'd3) begin
      wait_edges <= wait_edges + 2'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      state <= IDLE;
      request <= 1'b0;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (!hreadyout && pending) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (start_core) begin
            state <= WAIT;
            hreadyout <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            if (taken && hit_id && !hwrite) begin
              hrdata <= ID_VALUE;
            end
          end
        end
        WAIT: begin
          if (!core_running) begin
            state <= ERROR;
            request <= 1'b0;
            hresp <= 1'b1;
          end else if (raise) begin
            request <= 1'b1;
          end else if (request && acknowledge_seen) begin
            state <= IDLE;
            request <= 1'b0;
            hreadyout <= 1'b1;
            if (!bundle_write) begin
              hrdata <= read_data;
            end
          end
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Transfer accepted in reset
  // The bus master leaves reset on the pin, four edges before this slave, so
  // an address phase taken in that gap is kept here and ended with ERROR.
  // The flip-flop has no reset because the reset is still active when it
  // loads. It is cleared once hready has been low at five edges in a row in
  // reset. That drops a data phase left open by the reset, and the power-up
  // value, but never a transfer taken in the last five edges of the reset.
  logic       stalled;
  logic [3:0] stall_history;

  assign stalled = fabric_reset & ~hready;

  always_ff @(posedge fabric_clk) begin
    stall_history <= {stall_history[2:0], stalled};
    pending <= (hsel & htrans[1] & hready) | (pending & ~hready & ~(stalled & (&stall_history)));
  end

  // Bundle registers. They have no reset, so a fabric reset cannot change
  // them while the core side may still be reading them.
  logic address_clock;
  logic data_clock;

  wleq_clock_gate u_address_gate (
    .clock(fabric_clk),
    .enable(start_core),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clock(address_clock)
  );

  always_ff @(posedge address_clock) begin
    bundle_address <= word;
    bundle_write <= hwrite;
  end

  wleq_clock_gate u_data_gate (
    .clock(fabric_clk),
    .enable(load_data),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    bundle_write_data <= hwdata[ACC_BITS-1:0];
  end

endmodule
