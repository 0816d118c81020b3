// Top-level testbench of wleq_slice: plays one generated case from tests/cases
`timescale 1ns/1ps

module wleq_slice_tb;

  localparam int MAX_CORE_ROWS = 65536;
  localparam int MAX_FABRIC_ROWS = 32768;
  localparam int MAX_RESET_ROWS = 1024;
  localparam longint CORE_PERIOD_PS = 1203;
  localparam longint CORE_HIGH_PS = 601;
  localparam longint FABRIC_PERIOD_PS = 2500;
  localparam longint FABRIC_HIGH_PS = 1250;
  localparam longint WATCHDOG_MARGIN_PS = 1000000;
  localparam int REPORT_LIMIT = 10;
  localparam int STOP_LIMIT = 40;

  // Longest run of hreadyout low with both resets high. A core access taken at
  // fabric edge a raises its request at a+4. The acknowledge of an access that
  // completed at a-1 falls within three core edges (3609 ps) and the fabric acts
  // on it at its third edge after that, a+3 at the latest, so it never delays the
  // request. The same round trip for the new request completes it at a+8, so
  // hreadyout is low for eight cycles.
  localparam int MAX_WAIT_CYCLES = 8;

  // Case rows, packed as the generator writes them
  typedef struct packed {
    logic [1:0] pad;
    logic check;
    logic exp_sym_valid;
    logic [10:0] exp_sym_tag;
    logic [127:0] exp_sym_data;
    logic win_valid;
    logic [287:0] win_data;
    logic err_valid;
    logic [10:0] err_tag;
    logic [127:0] err_data;
  } core_row_t;

  typedef struct packed {
    logic pad;
    logic check;
    logic [31:0] exp_hrdata;
    logic exp_hreadyout;
    logic exp_hresp;
    logic hsel;
    logic [11:0] haddr;
    logic [1:0] htrans;
    logic hwrite;
    logic [2:0] hsize;
    logic [31:0] hwdata;
    logic hready;
  } fabric_row_t;

  typedef struct packed {
    logic [1:0] pad;
    logic [31:0] time_ps;
    logic core_rst_n;
    logic fabric_rst_n;
  } reset_row_t;

  // Each array has one spare entry and is filled with ones before loading.
  // Every real row has zero padding on top, so a row count that disagrees
  // with params.hex shows up as a padded row inside or a filled row outside.
  logic [32:0] params [0:8];
  logic [571:0] core_rows [0:MAX_CORE_ROWS];
  logic [87:0] fabric_rows [0:MAX_FABRIC_ROWS];
  logic [35:0] reset_rows [0:MAX_RESET_ROWS];

  // DUT ports
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic win_valid;
  logic [287:0] win_data;
  logic sym_valid;
  logic [127:0] sym_data;
  logic [10:0] sym_tag;
  logic err_valid;
  logic [10:0] err_tag;
  logic [127:0] err_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en;
  logic test_mode;
  logic [44:0] scan_in;
  logic [44:0] scan_out;

  wleq_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .win_valid(win_valid),
    .win_data(win_data),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_tag(sym_tag),
    .err_valid(err_valid),
    .err_tag(err_tag),
    .err_data(err_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case parameters
  string test_name;
  string case_dir;
  longint core_start_ps;
  longint fabric_start_ps;
  int core_count;
  int fabric_count;
  int reset_count;
  int figure_first_row;
  int figure_last_row;
  int figure_update_row;
  longint run_end_ps;
  bit measure_figures;

  // Results
  int failures;
  int core_checked;
  int fabric_checked;

  // Failure reporting
  // $finish ends the run only after the current time step, so the verdict
  // is printed once and nothing is reported after it.
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
    end
    $finish;
  endtask

  task automatic report(string text);
    if (finished)
      return;
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("%s", text);
    if (failures >= STOP_LIMIT) begin
      $display("stopping after %0d failures", failures);
      finish_run();
    end
  endtask

  // Time keeping
  // Every process keeps its own absolute time in picoseconds and only waits
  // by differences, so edges stay exact however long the run is.
  task automatic wait_until(inout longint now, input longint target);
    if (target > now)
      #((target - now) * 1ps);
    now = target;
  endtask

  // Case loading
  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_file_check(string name, output bit ok);
    ok = file_exists({case_dir, name});
    if (!ok)
      report($sformatf("CASE ERROR: %s%s is missing", case_dir, name));
  endtask

  task automatic load_case(output bit ok);
    real period_ns;
    bit present;
    reset_row_t reset_row;
    reset_row_t previous_reset;
    longint core_end_ps;
    longint fabric_end_ps;

    ok = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      report("CASE ERROR: no +test=NAME given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      report("CASE ERROR: no +period_ns given");
      return;
    end
    if (period_ns < 1.2029999 || period_ns > 1.2030001) begin
      report($sformatf("CASE ERROR: +period_ns=%f, the cases are written for 1.203", period_ns));
      return;
    end
    case_dir = {"tests/cases/", test_name, "/"};

    // Sentinel fill
    foreach (params[i])
      params[i] = '1;
    foreach (core_rows[i])
      core_rows[i] = '1;
    foreach (fabric_rows[i])
      fabric_rows[i] = '1;
    foreach (reset_rows[i])
      reset_rows[i] = '1;

    load_file_check("params.hex", present);
    if (!present)
      return;
    load_file_check("core.hex", present);
    if (!present)
      return;
    load_file_check("fabric.hex", present);
    if (!present)
      return;
    load_file_check("resets.hex", present);
    if (!present)
      return;
    $readmemh({case_dir, "params.hex"}, params);
    $readmemh({case_dir, "core.hex"}, core_rows);
    $readmemh({case_dir, "fabric.hex"}, fabric_rows);
    $readmemh({case_dir, "resets.hex"}, reset_rows);

    // Parameters
    for (int i = 0; i < 8; i++) begin
      if (params[i][32]) begin
        report($sformatf("CASE ERROR: params.hex has %0d words, 8 expected", i));
        return;
      end
    end
    if (params[8] !== '1) begin
      report("CASE ERROR: params.hex has more than 8 words");
      return;
    end
    core_start_ps = longint'(params[0][31:0]);
    fabric_start_ps = longint'(params[1][31:0]);
    core_count = int'(params[2][31:0]);
    fabric_count = int'(params[3][31:0]);
    reset_count = int'(params[4][31:0]);
    figure_first_row = int'(params[5][31:0]);
    figure_last_row = int'(params[6][31:0]);
    figure_update_row = int'(params[7][31:0]);
    if (core_count < 1 || core_count > MAX_CORE_ROWS
        || fabric_count < 1 || fabric_count > MAX_FABRIC_ROWS
        || reset_count < 1 || reset_count > MAX_RESET_ROWS) begin
      report($sformatf("CASE ERROR: row counts %0d, %0d, %0d outside 1 to %0d, %0d, %0d",
                       core_count, fabric_count, reset_count,
                       MAX_CORE_ROWS, MAX_FABRIC_ROWS, MAX_RESET_ROWS));
      return;
    end

    // Row counts and padding
    for (int k = 0; k < core_count; k++) begin
      if (core_rows[k][571:570] != 2'b00) begin
        report($sformatf("CASE ERROR: core.hex row %0d missing or malformed (%0d rows expected)", k, core_count));
        return;
      end
    end
    if (core_rows[core_count] !== '1) begin
      report($sformatf("CASE ERROR: core.hex has more than %0d rows", core_count));
      return;
    end
    for (int m = 0; m < fabric_count; m++) begin
      if (fabric_rows[m][87] != 1'b0) begin
        report($sformatf("CASE ERROR: fabric.hex row %0d missing or malformed (%0d rows expected)", m, fabric_count));
        return;
      end
    end
    if (fabric_rows[fabric_count] !== '1) begin
      report($sformatf("CASE ERROR: fabric.hex has more than %0d rows", fabric_count));
      return;
    end
    for (int r = 0; r < reset_count; r++) begin
      if (reset_rows[r][35:34] != 2'b00) begin
        report($sformatf("CASE ERROR: resets.hex row %0d missing or malformed (%0d rows expected)", r, reset_count));
        return;
      end
    end
    if (reset_rows[reset_count] !== '1) begin
      report($sformatf("CASE ERROR: resets.hex has more than %0d rows", reset_count));
      return;
    end

    // Reset sequence
    reset_row = reset_row_t'(reset_rows[0]);
    if (reset_row.time_ps != 0 || reset_row.core_rst_n || reset_row.fabric_rst_n) begin
      report("CASE ERROR: resets.hex row 0 must hold both resets low at time 0");
      return;
    end
    for (int r = 1; r < reset_count; r++) begin
      previous_reset = reset_row_t'(reset_rows[r - 1]);
      reset_row = reset_row_t'(reset_rows[r]);
      if (reset_row.time_ps < previous_reset.time_ps) begin
        report($sformatf("CASE ERROR: resets.hex row %0d is earlier than row %0d", r, r - 1));
        return;
      end
    end

    // Figure rows
    measure_figures = (test_name == "workload");
    if (measure_figures) begin
      if (figure_last_row == 0 || figure_first_row >= figure_last_row
          || figure_last_row >= core_count || figure_update_row == 0
          || figure_update_row >= core_count) begin
        report($sformatf("CASE ERROR: figure rows %0d, %0d, %0d unusable with %0d core rows",
                         figure_first_row, figure_last_row, figure_update_row, core_count));
        return;
      end
    end

    core_end_ps = core_start_ps + CORE_PERIOD_PS * core_count;
    fabric_end_ps = fabric_start_ps + FABRIC_PERIOD_PS * fabric_count;
    run_end_ps = (core_end_ps > fabric_end_ps) ? core_end_ps : fabric_end_ps;
    reset_row = reset_row_t'(reset_rows[reset_count - 1]);
    if (longint'(reset_row.time_ps) > run_end_ps)
      run_end_ps = longint'(reset_row.time_ps);

    $display("case %s: %0d core rows from %0d ps, %0d fabric rows from %0d ps, %0d reset rows, ends at %0d ps",
             test_name, core_count, core_start_ps, fabric_count, fabric_start_ps, reset_count, run_end_ps);
    ok = 1;
  endtask

  // Clocks
  task automatic drive_core_clock();
    longint now = 0;
    wait_until(now, core_start_ps);
    forever begin
      core_clk = 1'b1;
      wait_until(now, now + CORE_HIGH_PS);
      core_clk = 1'b0;
      wait_until(now, now + CORE_PERIOD_PS - CORE_HIGH_PS);
    end
  endtask

  task automatic drive_fabric_clock();
    longint now = 0;
    wait_until(now, fabric_start_ps);
    forever begin
      fabric_clk = 1'b1;
      wait_until(now, now + FABRIC_HIGH_PS);
      fabric_clk = 1'b0;
      wait_until(now, now + FABRIC_PERIOD_PS - FABRIC_HIGH_PS);
    end
  endtask

  task automatic watchdog();
    longint now = 0;
    wait_until(now, run_end_ps + WATCHDOG_MARGIN_PS);
    report($sformatf("WATCHDOG: run %s still going at %0d ps", test_name, now));
    finish_run();
  endtask

  // Resets
  // Rows that share a time are applied as one change, with the levels of the
  // last of them, to avoid a zero-width pulse on either pin.
  task automatic play_resets();
    longint now = 0;
    reset_row_t row;
    reset_row_t next_row;
    for (int r = 0; r < reset_count; r++) begin
      row = reset_row_t'(reset_rows[r]);
      next_row = reset_row_t'(reset_rows[r + 1]);
      if (r + 1 < reset_count && next_row.time_ps == row.time_ps)
        continue;
      wait_until(now, longint'(row.time_ps));
      core_rst_n = row.core_rst_n;
      fabric_rst_n = row.fabric_rst_n;
    end
  endtask

  // Core side state seen from the pins
  // The bench counts windows itself: in reset from the 4th core edge after
  // core_rst_n falls, out of reset at the 6th edge after it rises.
  int core_edge;
  int core_low_edges;
  int core_high_edges;
  bit core_in_reset;
  bit core_reset_fell;
  int window_seq;
  int window_row [0:2047];
  logic [287:0] window_data [0:2047];
  int update_seq;

  always @(negedge core_rst_n)
    core_reset_fell = 1'b1;

  always @(posedge core_clk) begin
    core_edge++;
    if (!core_rst_n || core_reset_fell) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges >= 4)
        core_in_reset = 1'b1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges >= 6)
        core_in_reset = 1'b0;
    end
    core_reset_fell = 1'b0;

    if (core_in_reset) begin
      window_seq = 0;
    end else if (win_valid) begin
      window_row[window_seq] = core_edge - 1;
      window_data[window_seq] = win_data;
      if (core_edge - 1 == figure_update_row)
        update_seq = window_seq;
      window_seq = (window_seq + 1) % 2048;
    end
  end

  // Figure measurement
  int latency_min;
  int latency_max;
  int throughput_symbols;
  int loop_reference_row;
  int loop_change_row [8];
  bit loop_ended;
  logic [287:0] loop_window;
  logic [127:0] loop_previous_symbols;

  task automatic observe_symbols(int k);
    int source_row;
    if (!sym_valid)
      return;

    source_row = window_row[sym_tag];
    if (source_row >= 0) begin
      if (k - source_row < latency_min)
        latency_min = k - source_row;
      if (k - source_row > latency_max)
        latency_max = k - source_row;
    end

    if (k >= figure_first_row && k <= figure_last_row)
      throughput_symbols++;

    // Adaptation loop against the update window's symbols
    // Repeats of the update window follow it until another window comes. Each
    // partition has its own 16-bit lane, and the loop ends where the last lane
    // changes for the last time, which is when every partition uses every part.
    if (update_seq < 0 || loop_ended)
      return;
    if (loop_reference_row < 0) begin
      if (sym_tag == update_seq[10:0]) begin
        loop_reference_row = k;
        loop_window = window_data[sym_tag];
        loop_previous_symbols = sym_data;
      end
    end else if (window_data[sym_tag] !== loop_window) begin
      loop_ended = 1'b1;
    end else begin
      for (int lane = 0; lane < 8; lane++)
        if (sym_data[16 * lane +: 16] !== loop_previous_symbols[16 * lane +: 16])
          loop_change_row[lane] = k;
      loop_previous_symbols = sym_data;
    end
  endtask

  task automatic report_figures();
    int span;
    int loop_last_row;
    string loop_text;
    if (!measure_figures)
      return;
    span = figure_last_row - figure_first_row + 1;

    $display("FIGURE symbols_per_pol_cycle %0.3f", 4.0 * throughput_symbols / span);

    if (latency_max < 0)
      report("FIGURE ERROR: no symbols matched a window");
    else
      $display("FIGURE sample_to_symbol_cycles %0d", latency_max);
    if (latency_min != latency_max)
      $display("note: sample to symbol latency varied from %0d to %0d cycles", latency_min, latency_max);

    if (loop_reference_row < 0) begin
      report($sformatf("FIGURE ERROR: no symbols of the update window in row %0d", figure_update_row));
      return;
    end
    loop_last_row = -1;
    loop_text = "";
    for (int lane = 0; lane < 8; lane++) begin
      if (loop_change_row[lane] < 0)
        report($sformatf("FIGURE ERROR: lane %0d of the symbols never changed after the update window", lane));
      else
        loop_text = {loop_text, $sformatf(" %0d", loop_change_row[lane] - loop_reference_row - 2)};
      if (loop_change_row[lane] > loop_last_row)
        loop_last_row = loop_change_row[lane];
    end
    if (loop_last_row >= 0) begin
      $display("note: adaptation loop by lane, X0 to Y3:%s", loop_text);
      $display("FIGURE adapt_loop_cycles %0d", loop_last_row - loop_reference_row - 2);
    end
  endtask

  // Core rows
  task automatic play_core();
    longint now = 0;
    longint edge_ps;
    core_row_t row;
    for (int k = 0; k < core_count; k++) begin
      edge_ps = core_start_ps + CORE_PERIOD_PS * k;
      row = core_row_t'(core_rows[k]);

      wait_until(now, edge_ps + 100);
      if (row.check) begin
        core_checked++;
        if (sym_valid !== row.exp_sym_valid)
          report($sformatf("MISMATCH core row %0d at %0d ps: sym_valid expected %0d, got %0d",
                           k, now, row.exp_sym_valid, sym_valid));
        if (sym_tag !== row.exp_sym_tag)
          report($sformatf("MISMATCH core row %0d at %0d ps: sym_tag expected 0x%03h, got 0x%03h",
                           k, now, row.exp_sym_tag, sym_tag));
        if (sym_data !== row.exp_sym_data)
          report($sformatf("MISMATCH core row %0d at %0d ps: sym_data expected 0x%032h, got 0x%032h",
                           k, now, row.exp_sym_data, sym_data));
        if (measure_figures)
          observe_symbols(k);
      end

      wait_until(now, edge_ps + 200);
      win_valid = row.win_valid;
      win_data = row.win_data;
      err_valid = row.err_valid;
      err_tag = row.err_tag;
      err_data = row.err_data;
    end
  endtask

  // Fabric rows
  task automatic play_fabric();
    longint now = 0;
    longint edge_ps;
    fabric_row_t row;
    for (int m = 0; m < fabric_count; m++) begin
      edge_ps = fabric_start_ps + FABRIC_PERIOD_PS * m;
      row = fabric_row_t'(fabric_rows[m]);

      wait_until(now, edge_ps + 100);
      if (row.check) begin
        fabric_checked++;
        if (hreadyout !== row.exp_hreadyout)
          report($sformatf("MISMATCH fabric row %0d at %0d ps: hreadyout expected %0d, got %0d",
                           m, now, row.exp_hreadyout, hreadyout));
        if (hresp !== row.exp_hresp)
          report($sformatf("MISMATCH fabric row %0d at %0d ps: hresp expected %0d, got %0d",
                           m, now, row.exp_hresp, hresp));
        if (hrdata !== row.exp_hrdata)
          report($sformatf("MISMATCH fabric row %0d at %0d ps: hrdata expected 0x%08h, got 0x%08h",
                           m, now, row.exp_hrdata, hrdata));
      end else if (data_phase && !data_write && hreadyout === 1'b1 && hresp === 1'b0
                   && row.exp_hreadyout && !row.exp_hresp && hrdata !== row.exp_hrdata) begin
        // The model leaves a read unchecked when a core reset follows its access, but an
        // OKAY must still carry the value the register held at the access.
        report($sformatf("MISMATCH fabric row %0d at %0d ps: read answered OKAY with 0x%08h, the register held 0x%08h",
                         m, now, hrdata, row.exp_hrdata));
      end

      wait_until(now, edge_ps + 300);
      hsel = row.hsel;
      haddr = row.haddr;
      htrans = row.htrans;
      hwrite = row.hwrite;
      hsize = row.hsize;
      hwdata = row.hwdata;
      hready = row.hready;
    end
  endtask

  // AHB-Lite protocol checks
  // Outputs and inputs are sampled on the falling edge of fabric_clk, in the
  // middle of the cycle, and the transfer state advances on the rising edge.
  // Checks start once the fabric reset has been seen on five edges, because a
  // random start state only settles after the synchronizer and the slave's
  // two reset registers have cleared.
  int fabric_low_edges;
  int fabric_high_edges;
  bit fabric_reset_fell;
  bit fabric_edge_in_reset;
  bit fabric_edge_pin_low;
  bit ahb_armed;
  bit sample_valid;
  logic sample_ready;
  logic sample_resp;
  logic [31:0] sample_rdata;
  logic sample_sel;
  logic sample_trans;
  logic sample_ready_in;
  logic sample_write;
  bit previous_valid;
  logic previous_ready;
  logic previous_resp;
  bit data_phase;
  bit data_write;
  bit data_in_release;
  int wait_cycles;
  bit wait_excused;
  bit wait_reported;
  int longest_wait;
  int transfers;

  longint fabric_edges;

  function automatic string fabric_cycle_text();
    return $sformatf("fabric cycle after edge %0d (%0d ps)", fabric_edges - 1,
                     fabric_start_ps + FABRIC_PERIOD_PS * (fabric_edges - 1));
  endfunction

  always @(negedge fabric_rst_n)
    fabric_reset_fell = 1'b1;

  always @(negedge fabric_clk) begin
    sample_ready = hreadyout;
    sample_resp = hresp;
    sample_rdata = hrdata;
    sample_sel = hsel;
    sample_trans = htrans[1];
    sample_ready_in = hready;
    sample_write = hwrite;
    sample_valid = ahb_armed;

    if (ahb_armed) begin
      // The slave holds hreadyout low until it has left reset
      if (fabric_edge_in_reset && (sample_ready !== 1'b0 || sample_resp !== 1'b0))
        report($sformatf("AHB CHECK: hreadyout %b hresp %b in reset or while the slave leaves it, %s",
                         sample_ready, sample_resp, fabric_cycle_text()));

      if (previous_valid && previous_resp === 1'b1 && previous_ready === 1'b0 && !fabric_edge_in_reset
          && (sample_resp !== 1'b1 || sample_ready !== 1'b1))
        report($sformatf("AHB CHECK: first ERROR cycle not followed by hresp and hreadyout high, %s",
                         fabric_cycle_text()));

      if (sample_resp === 1'b1 && sample_ready === 1'b1
          && !(previous_valid && previous_resp === 1'b1 && previous_ready === 1'b0 && !fabric_edge_in_reset))
        report($sformatf("AHB CHECK: hresp high with hreadyout high outside the second ERROR cycle, %s",
                         fabric_cycle_text()));

      if ((sample_ready !== 1'b1 || sample_resp !== 1'b0) && !data_phase && !fabric_edge_in_reset)
        report($sformatf("AHB CHECK: hreadyout %b hresp %b outside a data phase, %s",
                         sample_ready, sample_resp, fabric_cycle_text()));

      if (sample_rdata !== 32'h0 && !(data_phase && !data_write && sample_ready === 1'b1 && sample_resp === 1'b0))
        report($sformatf("AHB CHECK: hrdata 0x%08h outside the completing cycle of a read, %s",
                         sample_rdata, fabric_cycle_text()));

      // Waits that see either reset pin low are left out of the bound
      if (!core_rst_n || !fabric_rst_n)
        wait_excused = 1'b1;
      if (sample_ready !== 1'b1) begin
        wait_cycles++;
        if (!wait_excused && wait_cycles > longest_wait)
          longest_wait = wait_cycles;
        if (!wait_excused && !wait_reported && wait_cycles > MAX_WAIT_CYCLES) begin
          wait_reported = 1'b1;
          report($sformatf("AHB CHECK: hreadyout low for more than %0d cycles, %s",
                           MAX_WAIT_CYCLES, fabric_cycle_text()));
        end
      end else begin
        wait_cycles = 0;
        wait_excused = 1'b0;
        wait_reported = 1'b0;
      end

      previous_valid = 1'b1;
      previous_ready = sample_ready;
      previous_resp = sample_resp;
    end
  end

  // The fabric side is in reset from the 3rd edge after fabric_rst_n falls
  // and leaves it at the 5th edge after it rises.
  always @(posedge fabric_clk) begin
    fabric_edges++;
    if (!fabric_rst_n || fabric_reset_fell) begin
      fabric_high_edges = 0;
      fabric_low_edges++;
      fabric_edge_pin_low = 1'b1;
      if (fabric_low_edges >= 3)
        fabric_edge_in_reset = 1'b1;
      if (fabric_low_edges >= 5)
        ahb_armed = 1'b1;
    end else begin
      fabric_low_edges = 0;
      fabric_high_edges++;
      fabric_edge_pin_low = 1'b0;
      if (fabric_high_edges >= 5)
        fabric_edge_in_reset = 1'b0;
    end
    fabric_reset_fell = 1'b0;

    if (!core_rst_n || !fabric_rst_n)
      wait_excused = 1'b1;

    // A transfer taken on the first four edges after fabric_rst_n rises meets the slave still
    // in reset, so it cannot be carried out and must end with ERROR.
    if (data_phase && data_in_release && !fabric_edge_pin_low && sample_valid
        && sample_ready === 1'b1 && sample_resp === 1'b0)
      report($sformatf("AHB CHECK: transfer taken while the slave left reset answered OKAY, %s",
                       fabric_cycle_text()));

    // Only the pin and the slave's reset together end a data phase. A transfer taken before the
    // reset acts on the slave is followed, and so is one taken at the last edge of the pin's low
    // time or while the slave leaves reset, which the slave must end with ERROR.
    if (fabric_edge_pin_low && fabric_edge_in_reset)
      data_phase = 1'b0;
    if (!sample_valid) begin
      data_phase = 1'b0;
    end else if (!data_phase || sample_ready === 1'b1) begin
      data_phase = 1'b0;
      if (sample_sel === 1'b1 && sample_trans === 1'b1 && sample_ready_in === 1'b1) begin
        data_phase = 1'b1;
        data_write = sample_write;
        data_in_release = fabric_edge_in_reset;
        transfers++;
      end
    end
  end

  // Players, started once the case is loaded
  // These are separate processes rather than a fork, because a fork in the
  // main process does not compile with split C++ functions in Verilator 5.046.
  // Both flags have initial values, so a random start state cannot set them.
  bit case_loaded = 1'b0;
  int players_done = 0;

  initial begin
    wait (case_loaded);
    drive_core_clock();
  end

  initial begin
    wait (case_loaded);
    drive_fabric_clock();
  end

  initial begin
    wait (case_loaded);
    watchdog();
  end

  initial begin
    wait (case_loaded);
    play_resets();
    players_done++;
  end

  initial begin
    wait (case_loaded);
    play_core();
    players_done++;
  end

  initial begin
    wait (case_loaded);
    play_fabric();
    players_done++;
  end

  // Run
  initial begin
    bit ok;

    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    win_valid = 1'b0;
    win_data = '0;
    err_valid = 1'b0;
    err_tag = '0;
    err_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = '0;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    failures = 0;
    core_checked = 0;
    fabric_checked = 0;
    core_edge = -1;
    core_low_edges = 0;
    core_high_edges = 0;
    core_in_reset = 1'b1;
    core_reset_fell = 1'b0;
    window_seq = 0;
    foreach (window_row[i])
      window_row[i] = -1;
    update_seq = -1;
    latency_min = 1 << 30;
    latency_max = -1;
    throughput_symbols = 0;
    loop_reference_row = -1;
    foreach (loop_change_row[lane])
      loop_change_row[lane] = -1;
    loop_ended = 1'b0;
    fabric_edges = 0;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    fabric_reset_fell = 1'b0;
    fabric_edge_in_reset = 1'b1;
    fabric_edge_pin_low = 1'b1;
    ahb_armed = 1'b0;
    sample_valid = 1'b0;
    previous_valid = 1'b0;
    data_phase = 1'b0;
    data_write = 1'b0;
    data_in_release = 1'b0;
    wait_cycles = 0;
    wait_excused = 1'b0;
    wait_reported = 1'b0;
    longest_wait = 0;
    transfers = 0;
    figure_update_row = -1;

    load_case(ok);
    if (!ok) begin
      finish_run();
      wait (1'b0);
    end

    case_loaded = 1'b1;
    wait (players_done == 3);

    report_figures();

    if (core_checked == 0)
      report("CASE ERROR: no core row is checked");
    if (fabric_checked == 0)
      report("CASE ERROR: no fabric row is checked");
    if (!ahb_armed)
      report("AHB CHECK: the fabric reset never acted, so no protocol check ran");
    $display("run %s: %0d core rows and %0d fabric rows checked, %0d AHB transfers, longest wait %0d cycles",
             test_name, core_checked, fabric_checked, transfers, longest_wait);
    finish_run();
  end

endmodule
