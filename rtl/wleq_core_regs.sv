// Core side of the register slave: handshake, configuration and read-back
//
// On each rising synchronized request we carry out the access held in the
// fabric bundle registers and raise the acknowledge on the same edge. The
// acknowledge falls once the synchronized request is low. The bundle holds
// still while the request is high, so we use it without a synchronizer.
module wleq_core_regs
  import wleq_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic                   request,
  input  logic [9:0]             bundle_address,
  input  logic                   bundle_write,
  input  logic [ACC_BITS-1:0]    bundle_write_data,
  output logic                   acknowledge,
  output logic [31:0]            read_data,

  input  logic [15:0]            drop_x_count,
  input  logic [15:0]            drop_y_count,

  output logic [5:0]             tap_index,
  output logic                   tap_write_x,
  output logic                   tap_write_y,
  output logic [ACC_BITS-1:0]    tap_write_data,
  input  logic [ACC_BITS-1:0]    tap_read_data_x,
  input  logic [ACC_BITS-1:0]    tap_read_data_y,

  output logic [1:0]             cfg_mode,
  output logic                   cfg_update_en,
  output logic [3:0]             ctrl_mu_x,
  output logic [3:0]             ctrl_mu_y,
  output logic [RADIUS_BITS-1:0] cfg_radius0,
  output logic [RADIUS_BITS-1:0] cfg_radius1,
  output logic [RADIUS_BITS-1:0] cfg_radius2
);

  // Handshake
  logic request_seen;
  logic access;

  wleq_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  assign access = request_seen & ~acknowledge & ~core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Address decode
  logic hit_ctrl;
  logic hit_radius0;
  logic hit_radius1;
  logic hit_radius2;
  logic hit_drop_x;
  logic hit_drop_y;
  logic hit_tap_x;
  logic hit_tap_y;
  logic tap_in_range;

  assign hit_ctrl = bundle_address == ADDR_CTRL[11:2];
  assign hit_radius0 = bundle_address == ADDR_RADIUS0[11:2];
  assign hit_radius1 = bundle_address == ADDR_RADIUS1[11:2];
  assign hit_radius2 = bundle_address == ADDR_RADIUS2[11:2];
  assign hit_drop_x = bundle_address == ADDR_DROP_X[11:2];
  assign hit_drop_y = bundle_address == ADDR_DROP_Y[11:2];
  assign tap_in_range = bundle_address[5:0] < 6'(TAPS_PER_ROW);
  assign hit_tap_x = (bundle_address[9:6] == ADDR_TAP_X[11:8]) && tap_in_range;
  assign hit_tap_y = (bundle_address[9:6] == ADDR_TAP_Y[11:8]) && tap_in_range;

  // Tap accumulator access
  assign tap_index = bundle_address[5:0];
  assign tap_write_data = bundle_write_data;
  assign tap_write_x = access & bundle_write & hit_tap_x;
  assign tap_write_y = access & bundle_write & hit_tap_y;

  // Configuration registers
  logic                   config_clock;
  logic                   config_write;
  logic [1:0]             mode;
  logic                   update_en;
  logic [3:0]             mu_x;
  logic [3:0]             mu_y;
  logic [RADIUS_BITS-1:0] radius0;
  logic [RADIUS_BITS-1:0] radius1;
  logic [RADIUS_BITS-1:0] radius2;

  assign config_write = access & bundle_write & (hit_ctrl | hit_radius0 | hit_radius1 | hit_radius2);

  wleq_clock_gate u_config_gate (
    .clock(core_clk),
    .enable(config_write),
    .reset(core_reset),
    .test_enable(scan_en),
    .gated_clock(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (core_reset) begin
      mode <= CTRL_RESET[1:0];
      update_en <= CTRL_RESET[4];
      mu_x <= CTRL_RESET[11:8];
      mu_y <= CTRL_RESET[15:12];
      radius0 <= RADIUS0_RESET;
      radius1 <= RADIUS1_RESET;
      radius2 <= RADIUS2_RESET;
    end else begin
      if (hit_ctrl) begin
        mode <= bundle_write_data[1:0];
        update_en <= bundle_write_data[4];
        mu_x <= bundle_write_data[11:8];
        mu_y <= bundle_write_data[15:12];
      end
      if (hit_radius0) begin
        radius0 <= bundle_write_data[15:0];
      end
      if (hit_radius1) begin
        radius1 <= bundle_write_data[15:0];
      end
      if (hit_radius2) begin
        radius2 <= bundle_write_data[15:0];
      end
    end
  end

  // The tap engines keep their own copy of the step shifts
  assign ctrl_mu_x = mu_x;
  assign ctrl_mu_y = mu_y;

  // Configuration spine register toward the partitions
  always_ff @(posedge core_clk) begin
    cfg_mode <= mode;
    cfg_update_en <= update_en;
    cfg_radius0 <= radius0;
    cfg_radius1 <= radius1;
    cfg_radius2 <= radius2;
  end

  // Read data, taken from the values held just before the access edge
  logic        read_clock;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[1:0] = mode;
      read_value[4] = update_en;
      read_value[11:8] = mu_x;
      read_value[15:12] = mu_y;
    end
    if (hit_radius0) begin
      read_value[15:0] = radius0;
    end
    if (hit_radius1) begin
      read_value[15:0] = radius1;
    end
    if (hit_radius2) begin
      read_value[15:0] = radius2;
    end
    if (hit_drop_x) begin
      read_value[15:0] = drop_x_count;
    end
    if (hit_drop_y) begin
      read_value[15:0] = drop_y_count;
    end
    if (hit_tap_x) begin
      read_value = 32'($signed(tap_read_data_x));
    end
    if (hit_tap_y) begin
      read_value = 32'($signed(tap_read_data_y));
    end
  end

  // The read data register has no reset, so it loads only on an access.
  wleq_clock_gate u_read_gate (
    .clock(core_clk),
    .enable(access),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

endmodule
