// Whirligig-WLEQ slice top level
//
// The top distributes each window to the eight partitions, sums their
// gradients per column and per cluster, keeps the taps in one engine per
// polarization and collects the symbols at the east edge. The register slave
// runs on fabric_clk and reaches the core registers through a four-phase
// handshake. Partition rows: X0, X1, Y0, Y1 north and X2, X3, Y2, Y3 south.
module wleq_slice
  import wleq_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         win_valid,
  input  logic [287:0] win_data,

  output logic         sym_valid,
  output logic [127:0] sym_data,
  output logic [10:0]  sym_tag,

  input  logic         err_valid,
  input  logic [10:0]  err_tag,
  input  logic [127:0] err_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  // Every access is a word, so hsize is not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains (32 to 44) are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [44:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [44:0]  scan_out
);

  // Core reset pipeline
  logic core_rst_sync_n;
  logic core_rst_early_n;
  logic partition_rst_n;
  logic top_rst_n;
  logic core_reset;

  wleq_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  // The partitions register partition_rst_n once more, so top_rst_n loads
  // beside their input register and both levels leave reset on one edge.
  always_ff @(posedge core_clk) begin
    core_rst_early_n <= core_rst_sync_n;
    partition_rst_n <= core_rst_early_n;
    top_rst_n <= partition_rst_n;
  end

  assign core_reset = ~top_rst_n;

  // Fabric reset, retimed in the slave before its logic uses it
  logic fabric_rst_sync_n;

  wleq_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(fabric_rst_sync_n)
  );

  // Window distribution
  logic                     x_win_valid;
  logic [SEQ_BITS-1:0]      x_win_seq;
  logic [4*WINDOW_BITS-1:0] x_win_data;
  logic                     y_win_valid;
  logic [SEQ_BITS-1:0]      y_win_seq;
  logic [4*WINDOW_BITS-1:0] y_win_data;

  wleq_window_input u_window_input (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .win_valid(win_valid),
    .win_data(win_data),
    .x_win_valid(x_win_valid),
    .x_win_seq(x_win_seq),
    .x_win_data(x_win_data),
    .y_win_valid(y_win_valid),
    .y_win_seq(y_win_seq),
    .y_win_data(y_win_data)
  );

  // Error return
  logic                x_err_valid;
  logic [SEQ_BITS-1:0] x_err_tag;
  logic [63:0]         x_err_data;
  logic                y_err_valid;
  logic [SEQ_BITS-1:0] y_err_tag;
  logic [63:0]         y_err_data;
  logic [3:0]          x_dropped;
  logic [3:0]          y_dropped;
  logic [15:0]         drop_x_count;
  logic [15:0]         drop_y_count;

  wleq_error_input u_error_input (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .err_valid(err_valid),
    .err_tag(err_tag),
    .err_data(err_data),
    .x_err_valid(x_err_valid),
    .x_err_tag(x_err_tag),
    .x_err_data(x_err_data),
    .y_err_valid(y_err_valid),
    .y_err_tag(y_err_tag),
    .y_err_data(y_err_data),
    .x_dropped(x_dropped),
    .y_dropped(y_dropped),
    .drop_x_count(drop_x_count),
    .drop_y_count(drop_y_count)
  );

  // Partitions
  logic                       x_tap_load;
  logic [TAP_BUS_BITS-1:0]    x_tap_data;
  logic                       y_tap_load;
  logic [TAP_BUS_BITS-1:0]    y_tap_data;
  logic [3:0]                 x_sym_valid;
  logic [63:0]                x_sym_data;
  logic [3:0]                 y_sym_valid;
  logic [63:0]                y_sym_data;
  logic [3:0]                 x_grad_valid;
  logic [4*GRAD_BUS_BITS-1:0] x_grad_data;
  logic [3:0]                 y_grad_valid;
  logic [4*GRAD_BUS_BITS-1:0] y_grad_data;
  logic [1:0]                 cfg_mode;
  logic                       cfg_update_en;
  logic [3:0]                 ctrl_mu_x;
  logic [3:0]                 ctrl_mu_y;
  logic [RADIUS_BITS-1:0]     cfg_radius0;
  logic [RADIUS_BITS-1:0]     cfg_radius1;
  logic [RADIUS_BITS-1:0]     cfg_radius2;

  wleq_partition u_part_x0 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n),
    .win_valid(x_win_valid),
    .win_seq(x_win_seq),
    .win_data(x_win_data[WINDOW_BITS*0 +: WINDOW_BITS]),
    .tap_load(x_tap_load),
    .tap_data(x_tap_data),
    .err_valid(x_err_valid),
    .err_tag(x_err_tag),
    .err_data(x_err_data[16*0 +: 16]),
    .cfg_mode(cfg_mode),
    .cfg_update_en(cfg_update_en),
    .cfg_radius0(cfg_radius0),
    .cfg_radius1(cfg_radius1),
    .cfg_radius2(cfg_radius2),
    .sym_valid(x_sym_valid[0]),
    .sym_data(x_sym_data[16*0 +: 16]),
    .grad_valid(x_grad_valid[0]),
    .grad_data(x_grad_data[GRAD_BUS_BITS*0 +: GRAD_BUS_BITS]),
    .err_dropped(x_dropped[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  wleq_partition u_part_x1 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n),
    .win_valid(x_win_valid),
    .win_seq(x_win_seq),
    .win_data(x_win_data[WINDOW_BITS*1 +: WINDOW_BITS]),
    .tap_load(x_tap_load),
    .tap_data(x_tap_data),
    .err_valid(x_err_valid),
    .err_tag(x_err_tag),
    .err_data(x_err_data[16*1 +: 16]),
    .cfg_mode(cfg_mode),
    .cfg_update_en(cfg_update_en),
    .cfg_radius0(cfg_radius0),
    .cfg_radius1(cfg_radius1),
    .cfg_radius2(cfg_radius2),
    .sym_valid(x_sym_valid[1]),
    .sym_data(x_sym_data[16*1 +: 16]),
    .grad_valid(x_grad_valid[1]),
    .grad_data(x_grad_data[GRAD_BUS_BITS*1 +: GRAD_BUS_BITS]),
    .err_dropped(x_dropped[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  wleq_partition u_part_x2 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n),
    .win_valid(x_win_valid),
    .win_seq(x_win_seq),
    .win_data(x_win_data[WINDOW_BITS*2 +: WINDOW_BITS]),
    .tap_load(x_tap_load),
    .tap_data(x_tap_data),
    .err_valid(x_err_valid),
    .err_tag(x_err_tag),
    .err_data(x_err_data[16*2 +: 16]),
    .cfg_mode(cfg_mode),
    .cfg_update_en(cfg_update_en),
    .cfg_radius0(cfg_radius0),
    .cfg_radius1(cfg_radius1),
    .cfg_radius2(cfg_radius2),
    .sym_valid(x_sym_valid[2]),
    .sym_data(x_sym_data[16*2 +: 16]),
    .grad_valid(x_grad_valid[2]),
    .grad_data(x_grad_data[GRAD_BUS_BITS*2 +: GRAD_BUS_BITS]),
    .err_dropped(x_dropped[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  wleq_partition u_part_x3 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n),
    .win_valid(x_win_valid),
    .win_seq(x_win_seq),
    .win_data(x_win_data[WINDOW_BITS*3 +: WINDOW_BITS]),
    .tap_load(x_tap_load),
    .tap_data(x_tap_data),
    .err_valid(x_err_valid),
    .err_tag(x_err_tag),
    .err_data(x_err_data[16*3 +: 16]),
    .cfg_mode(cfg_mode),
    .cfg_update_en(cfg_update_en),
    .cfg_radius0(cfg_radius0),
    .cfg_radius1(cfg_radius1),
    .cfg_radius2(cfg_radius2),
    .sym_valid(x_sym_valid[3]),
    .sym_data(x_sym_data[16*3 +: 16]),
    .grad_valid(x_grad_valid[3]),
    .grad_data(x_grad_data[GRAD_BUS_BITS*3 +: GRAD_BUS_BITS]),
    .err_dropped(x_dropped[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  wleq_partition u_part_y0 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n),
    .win_valid(y_win_valid),
    .win_seq(y_win_seq),
    .win_data(y_win_data[WINDOW_BITS*0 +: WINDOW_BITS]),
    .tap_load(y_tap_load),
    .tap_data(y_tap_data),
    .err_valid(y_err_valid),
    .err_tag(y_err_tag),
    .err_data(y_err_data[16*0 +: 16]),
    .cfg_mode(cfg_mode),
    .cfg_update_en(cfg_update_en),
    .cfg_radius0(cfg_radius0),
    .cfg_radius1(cfg_radius1),
    .cfg_radius2(cfg_radius2),
    .sym_valid(y_sym_valid[0]),
    .sym_data(y_sym_data[16*0 +: 16]),
    .grad_valid(y_grad_valid[0]),
    .grad_data(y_grad_data[GRAD_BUS_BITS*0 +: GRAD_BUS_BITS]),
    .err_dropped(y_dropped[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  wleq_partition u_part_y1 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n),
    .win_valid(y_win_valid),
    .win_seq(y_win_seq),
    .win_data(y_win_data[WINDOW_BITS*1 +: WINDOW_BITS]),
    .tap_load(y_tap_load),
    .tap_data(y_tap_data),
    .err_valid(y_err_valid),
    .err_tag(y_err_tag),
    .err_data(y_err_data[16*1 +: 16]),
    .cfg_mode(cfg_mode),
    .cfg_update_en(cfg_update_en),
    .cfg_radius0(cfg_radius0),
    .cfg_radius1(cfg_radius1),
    .cfg_radius2(cfg_radius2),
    .sym_valid(y_sym_valid[1]),
    .sym_data(y_sym_data[16*1 +: 16]),
    .grad_valid(y_grad_valid[1]),
    .grad_data(y_grad_data[GRAD_BUS_BITS*1 +: GRAD_BUS_BITS]),
    .err_dropped(y_dropped[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  wleq_partition u_part_y2 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n),
    .win_valid(y_win_valid),
    .win_seq(y_win_seq),
    .win_data(y_win_data[WINDOW_BITS*2 +: WINDOW_BITS]),
    .tap_load(y_tap_load),
    .tap_data(y_tap_data),
    .err_valid(y_err_valid),
    .err_tag(y_err_tag),
    .err_data(y_err_data[16*2 +: 16]),
    .cfg_mode(cfg_mode),
    .cfg_update_en(cfg_update_en),
    .cfg_radius0(cfg_radius0),
    .cfg_radius1(cfg_radius1),
    .cfg_radius2(cfg_radius2),
    .sym_valid(y_sym_valid[2]),
    .sym_data(y_sym_data[16*2 +: 16]),
    .grad_valid(y_grad_valid[2]),
    .grad_data(y_grad_data[GRAD_BUS_BITS*2 +: GRAD_BUS_BITS]),
    .err_dropped(y_dropped[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  wleq_partition u_part_y3 (
    .core_clk(core_clk),
    .core_rst_n(partition_rst_n),
    .win_valid(y_win_valid),
    .win_seq(y_win_seq),
    .win_data(y_win_data[WINDOW_BITS*3 +: WINDOW_BITS]),
    .tap_load(y_tap_load),
    .tap_data(y_tap_data),
    .err_valid(y_err_valid),
    .err_tag(y_err_tag),
    .err_data(y_err_data[16*3 +: 16]),
    .cfg_mode(cfg_mode),
    .cfg_update_en(cfg_update_en),
    .cfg_radius0(cfg_radius0),
    .cfg_radius1(cfg_radius1),
    .cfg_radius2(cfg_radius2),
    .sym_valid(y_sym_valid[3]),
    .sym_data(y_sym_data[16*3 +: 16]),
    .grad_valid(y_grad_valid[3]),
    .grad_data(y_grad_data[GRAD_BUS_BITS*3 +: GRAD_BUS_BITS]),
    .err_dropped(y_dropped[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // Column pair sums
  localparam int PAIR_BUS_BITS = (GRAD_BITS + 1) * TAPS_PER_ROW;

  logic [1:0]                    x_pair_valid;
  logic [1:0][PAIR_BUS_BITS-1:0] x_pair_data;
  logic [1:0]                    y_pair_valid;
  logic [1:0][PAIR_BUS_BITS-1:0] y_pair_data;

  for (genvar c = 0; c < 2; c++) begin : g_column
    wleq_pair_sum u_pair_x (
      .core_clk(core_clk),
      .core_reset(core_reset),
      .north_valid(x_grad_valid[c]),
      .north_grad(x_grad_data[GRAD_BUS_BITS*c +: GRAD_BUS_BITS]),
      .south_valid(x_grad_valid[c+2]),
      .south_grad(x_grad_data[GRAD_BUS_BITS*(c+2) +: GRAD_BUS_BITS]),
      .sum_valid(x_pair_valid[c]),
      .sum_data(x_pair_data[c])
    );

    wleq_pair_sum u_pair_y (
      .core_clk(core_clk),
      .core_reset(core_reset),
      .north_valid(y_grad_valid[c]),
      .north_grad(y_grad_data[GRAD_BUS_BITS*c +: GRAD_BUS_BITS]),
      .south_valid(y_grad_valid[c+2]),
      .south_grad(y_grad_data[GRAD_BUS_BITS*(c+2) +: GRAD_BUS_BITS]),
      .sum_valid(y_pair_valid[c]),
      .sum_data(y_pair_data[c])
    );
  end

  // Tap engines
  logic [5:0]          tap_index;
  logic                tap_write_x;
  logic                tap_write_y;
  logic [ACC_BITS-1:0] tap_write_data;
  logic [ACC_BITS-1:0] tap_read_data_x;
  logic [ACC_BITS-1:0] tap_read_data_y;

  wleq_tap_engine #(
    .POLARIZATION(0)
  ) u_tap_engine_x (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .mu(ctrl_mu_x),
    .pair_a_valid(x_pair_valid[0]),
    .pair_a_data(x_pair_data[0]),
    .pair_b_valid(x_pair_valid[1]),
    .pair_b_data(x_pair_data[1]),
    .tap_index(tap_index),
    .tap_write(tap_write_x),
    .tap_write_data(tap_write_data),
    .tap_read_data(tap_read_data_x),
    .tap_load(x_tap_load),
    .tap_data(x_tap_data)
  );

  wleq_tap_engine #(
    .POLARIZATION(1)
  ) u_tap_engine_y (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .mu(ctrl_mu_y),
    .pair_a_valid(y_pair_valid[0]),
    .pair_a_data(y_pair_data[0]),
    .pair_b_valid(y_pair_valid[1]),
    .pair_b_data(y_pair_data[1]),
    .tap_index(tap_index),
    .tap_write(tap_write_y),
    .tap_write_data(tap_write_data),
    .tap_read_data(tap_read_data_y),
    .tap_load(y_tap_load),
    .tap_data(y_tap_data)
  );

  // Symbol output
  wleq_symbol_output u_symbol_output (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .x_sym_valid(x_sym_valid),
    .x_sym_data(x_sym_data),
    .y_sym_valid(y_sym_valid),
    .y_sym_data(y_sym_data),
    .window_seq(y_win_seq),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_tag(sym_tag)
  );

  // Register access
  logic                request;
  logic [9:0]          bundle_address;
  logic                bundle_write;
  logic [ACC_BITS-1:0] bundle_write_data;
  logic                acknowledge;
  logic [31:0]         read_data;

  wleq_ahb_slave u_ahb_slave (
    .fabric_clk(fabric_clk),
    .fabric_rst_sync_n(fabric_rst_sync_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .request(request),
    .bundle_address(bundle_address),
    .bundle_write(bundle_write),
    .bundle_write_data(bundle_write_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .core_reset_n(top_rst_n)
  );

  wleq_core_regs u_core_regs (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .request(request),
    .bundle_address(bundle_address),
    .bundle_write(bundle_write),
    .bundle_write_data(bundle_write_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .drop_x_count(drop_x_count),
    .drop_y_count(drop_y_count),
    .tap_index(tap_index),
    .tap_write_x(tap_write_x),
    .tap_write_y(tap_write_y),
    .tap_write_data(tap_write_data),
    .tap_read_data_x(tap_read_data_x),
    .tap_read_data_y(tap_read_data_y),
    .cfg_mode(cfg_mode),
    .cfg_update_en(cfg_update_en),
    .ctrl_mu_x(ctrl_mu_x),
    .ctrl_mu_y(ctrl_mu_y),
    .cfg_radius0(cfg_radius0),
    .cfg_radius1(cfg_radius1),
    .cfg_radius2(cfg_radius2)
  );

  // Top scan chains, stitched after synthesis
  assign scan_out[44:32] = '0;

endmodule
