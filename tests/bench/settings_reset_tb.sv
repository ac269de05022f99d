`timescale 1ns/1fs

// Ring reset against the core's capture of a settings transfer
module settings_reset_tb;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real RESET_LEAD_NS = 2.0;
  localparam real TRANSFER_LIMIT_NS = 320.0;
  localparam real WATCHDOG_NS = 3.0e6;
  localparam int PERIOD_CYCLES = 512;
  localparam int PLANE_CYCLES = 16384;
  localparam int REPORT_CYCLES = 4691;
  localparam int SWEEP_EDGES = 44;
  localparam int MAX_ERRORS = 30;

  // Core edges fall on odd multiples of 4.2665 ns and ring edges 3.10025 ns
  // after multiples of 20 ns, both from the run's origin. They differ by
  // 250 fs modulo 500 fs, so no two edges of the two clocks ever coincide.
  localparam real RING_PHASE_NS = 3.10025;

  // The acquiring strobe comes 12 cycles after the ring reset is asserted,
  // inside the six ring_clk edges that the reset lasts. The plane that it
  // starts is the only one that can take the set in flight, because the
  // forced transfer after the release brings the zero set.
  localparam int RING_RESET_EDGES = 6;
  localparam int ACQUIRE_AFTER_RESET = 12;

  // Settings sets as {count, valid threshold, peak threshold, step 1, step 0}.
  // Bits [95:0] are the staging registers 0x00 to 0x0B, byte i at address i.
  localparam logic [103:0] ZERO_SET = '0;
  localparam logic [103:0] OLD_SET = {8'd1, 16'h00C3, 16'h3C3C, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
  localparam logic [103:0] NEW_SET = {8'd2, 16'h4321, 16'hABCD, 32'h0002_0406, 32'h0001_0203};

  // Constant +1 samples on both stations give a peak at rate bin 0 with zero
  // steps (grid rate 32, rate 0 winning the tie). The new steps turn rate 0 by
  // about 1/32 and rate 1 by 2/32 of a turn per period, so the sector tables
  // put the peak at bin 30 of rate 1 (grid rate 29), at a magnitude of about
  // 1,310 against 1,267 for bin 31 of rate 0 and 1,024 with zero steps. All
  // 16,384 words are valid, so the new set's valid threshold of 17,185 sets
  // valid low, and its peak threshold of 43,981 clears detect.
  localparam int ZERO_PEAK_RATE = 32;
  localparam int NEW_PEAK_RATE = 29;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] station_sample = '0;
  logic station_valid = 1'b1;
  logic station_strobe = 1'b0;
  logic result_ready = 1'b1;
  logic [7:0] ring_in = '0;
  wire station_lock;
  wire station_slip;
  wire [63:0] result_data;
  wire result_valid;
  wire [7:0] ring_out;
  wire [7:0] scan_out;
  wire scan_ring_out;

  fringe_engine dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .station_sample (station_sample),
    .station_valid  (station_valid),
    .station_strobe (station_strobe),
    .station_lock   (station_lock),
    .station_slip   (station_slip),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_enable    (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  // Run state
  int errors = 0;
  int core_edges = 0;
  int ring_edges = 0;
  bit watch_active = 1'b0;
  int apply_edge = -1;
  string run_name = "start";
  real period_ns;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s, at edge %0d (%0t): %s", run_name, core_edges, $realtime, message);
  endfunction

  function automatic string set_name(logic [103:0] value);
    if (value === OLD_SET)
      return "old";
    if (value === NEW_SET)
      return "new";
    if (value === ZERO_SET)
      return "zero";
    return $sformatf("torn %h", value);
  endfunction

  function automatic string count_name(logic [7:0] count);
    if (count === OLD_SET[103:96])
      return "old";
    if (count === NEW_SET[103:96])
      return "new";
    if (count === ZERO_SET[103:96])
      return "zero";
    return $sformatf("count %0d", count);
  endfunction

  // Clocks
  // Every run restarts both clocks from one phase, so that the apply and the
  // capture fall on the same edges in every run.
  int clock_run = 0;

  task automatic core_clock(int run);
    forever begin
      #(period_ns / 2.0);
      if (run != clock_run)
        return;
      core_clk = ~core_clk;
    end
  endtask

  task automatic ring_clock(int run);
    #(RING_PHASE_NS);
    forever begin
      if (run != clock_run)
        return;
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  endtask

  always @(posedge core_clk)
    core_edges++;

  always @(posedge ring_clk)
    ring_edges++;

  // Station: every word valid, samples +1, a strobe on each boundary
  int acquire_edge = -1;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    station_strobe = acquire_edge > 0 && core_edges + 1 >= acquire_edge &&
                     (core_edges + 1 - acquire_edge) % PERIOD_CYCLES == 0;
  end

  // Strobes fall on boundaries only, so a slip means the bench lost its timing
  always @(negedge core_clk)
    if (watch_active && station_slip !== 1'b0)
      fail("station_slip is high");

  // Plane starts, each followed by a read of register 0x14
  int plane_starts [$];
  string plane_sets [$];

  function automatic string set_list();
    string text;
    text = "";
    foreach (plane_sets[i])
      text = {text, (i > 0) ? ", " : "", plane_sets[i]};
    return text;
  endfunction

`ifdef PROBE_CONFIG_SYNC
  // Sign-off's mutant runs flatten the design, so these probes are built only
  // on request. dut.u_config_sync.take enables the clock of the core's
  // pending set, so an edge that take is high before loads the held set. The
  // whole active set is compared at each plane start and must not change
  // inside a plane, where the ports give only its count until the report.
  localparam int LOAD_WINDOW_CYCLES = 2;
  localparam int PROBE_DELAY_CYCLES = 16;

  int capture_edge = -1;
  logic [103:0] probed_sets [$];
  logic [103:0] previous_set = '0;

  function automatic bit near_plane_start(int edge_index, int window_low, int window_high);
    foreach (plane_starts[i])
      if (edge_index - plane_starts[i] >= window_low && edge_index - plane_starts[i] <= window_high)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge core_clk)
    if (core_rst_n && dut.u_config_sync.take === 1'b1 && apply_edge >= 0 && capture_edge < 0)
      capture_edge = core_edges + 1;

  always @(negedge core_clk) begin
    if (watch_active && core_rst_n) begin
      if (dut.u_config_sync.active_set !== previous_set && !near_plane_start(core_edges, 1, LOAD_WINDOW_CYCLES))
        fail($sformatf("active set changed inside a plane, from %s to %s",
                       set_name(previous_set), set_name(dut.u_config_sync.active_set)));
      if (near_plane_start(core_edges, PROBE_DELAY_CYCLES, PROBE_DELAY_CYCLES))
        probed_sets.push_back(dut.u_config_sync.active_set);
    end
    previous_set = dut.u_config_sync.active_set;
  end
`endif

  // Reports
  logic [63:0] beats [$];

  always @(posedge core_clk)
    if (core_rst_n && result_valid && result_ready)
      beats.push_back(result_data);

  // Register ring
  int check_edge = -1;
  realtime check_time = 0.0;

  task automatic ring_packet(input logic [1:0] opcode, input logic [4:0] address, input logic [7:0] data,
                             input bit check_reply, output logic [7:0] value);
    logic [7:0] sent [5];
    logic [7:0] returned [5];
    sent[0] = 8'h80;
    sent[1] = {1'b0, opcode, address};
    sent[2] = {4'h0, data[7:4]};
    sent[3] = {4'h0, data[3:0]};
    sent[4] = (sent[0] ^ sent[1] ^ sent[2] ^ sent[3]) & 8'h7F;

    // A byte driven after one edge is sampled at the next and leaves after it
    for (int i = 0; i <= 5; i++) begin
      @(posedge ring_clk);
      if (i == 5 && opcode == 2'd2) begin
        check_edge = core_edges + 1;
        check_time = $realtime;
      end
      #(DRIVE_DELAY_NS);
      if (i > 0)
        returned[i - 1] = ring_out;
      ring_in = (i < 5) ? sent[i] : 8'h00;
    end

    value = {returned[2][3:0], returned[3][3:0]};
    if (check_reply && (returned[0] !== 8'hC0 || returned[1] !== sent[1] ||
                        returned[4] !== ((returned[0] ^ returned[1] ^ returned[2] ^ returned[3]) & 8'h7F)))
      fail($sformatf("packet %h %h %h %h %h came back as %h %h %h %h %h", sent[0], sent[1], sent[2], sent[3],
                     sent[4], returned[0], returned[1], returned[2], returned[3], returned[4]));
  endtask

  task automatic write_set(logic [103:0] value);
    logic [7:0] unused;
    for (int address = 0; address < 12; address++)
      ring_packet(2'd0, 5'(address), value[8 * address +: 8], 1'b1, unused);
  endtask

  task automatic apply(bit check_reply);
    logic [7:0] unused;
    ring_packet(2'd2, 5'h00, 8'h00, check_reply, unused);
  endtask

  task automatic read_register(logic [4:0] address, output logic [7:0] value);
    ring_packet(2'd1, address, 8'h00, 1'b1, value);
  endtask

  task automatic expect_register(logic [4:0] address, logic [7:0] expected, string what);
    logic [7:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %h (%s) read %0d, expected %0d", address, what, value, expected));
  endtask

  // Set of the plane that started last, from register 0x14 at least 0.5 us
  // into the plane and, in the probing build, from the active set
  task automatic read_plane_set();
    logic [7:0] count;
    logic [103:0] active;
    read_register(5'h14, count);
`ifdef PROBE_CONFIG_SYNC
    if (probed_sets.size() != plane_starts.size())
      fail($sformatf("%0d plane starts probed, %0d expected", probed_sets.size(), plane_starts.size()));
    else begin
      active = probed_sets[probed_sets.size() - 1];
      plane_sets.push_back(set_name(active));
      if (count !== active[103:96])
        fail($sformatf("register 0x14 read %0d while the %s set was active", count, set_name(active)));
    end
`else
    plane_sets.push_back(count_name(count));
`endif
  endtask

  task automatic wait_core_edge(int edge_index);
    if (core_edges >= edge_index)
      fail($sformatf("edge %0d already passed", edge_index));
    wait (core_edges >= edge_index);
  endtask

  // Ring reset RESET_LEAD_NS before a core_clk edge
  int ring_release_edge = -1;
  realtime reset_time = 0.0;

  task automatic pulse_ring_reset(int edge_index);
    if (core_edges >= edge_index - 1) begin
      fail($sformatf("ring reset for edge %0d placed too late", edge_index));
      return;
    end
    wait (core_edges == edge_index - 1);
    #(period_ns - RESET_LEAD_NS);
    ring_rst_n = 1'b0;
    reset_time = $realtime;
    repeat (RING_RESET_EDGES)
      @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edges;
  endtask

  // Both resets, clocks from the origin, an old set taken by the core and
  // the new set written
  task automatic start_run(string name);
    run_name = name;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    watch_active = 1'b0;
    clock_run++;
    #(100.0);

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_edges = 0;
    ring_edges = 0;
    acquire_edge = -1;
    apply_edge = -1;
    check_edge = -1;
    ring_release_edge = -1;
    plane_starts.delete();
    plane_sets.delete();
    beats.delete();
`ifdef PROBE_CONFIG_SYNC
    capture_edge = -1;
    probed_sets.delete();
`endif
    fork
      core_clock(clock_run);
      ring_clock(clock_run);
    join_none

    wait_core_edge(16);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_rst_n = 1'b1;
    repeat (16)
      @(posedge ring_clk);
    watch_active = 1'b1;

    write_set(OLD_SET);
    apply(1'b1);
    repeat (12)
      @(posedge ring_clk);
    expect_register(5'h15, OLD_SET[103:96], "held count");
    write_set(NEW_SET);
    apply_edge = core_edges;
  endtask

  // Calibration: the new set without a ring reset
  int calibrated_check = -1;
  int calibrated_capture = -1;

  task automatic calibration_run();
    start_run("calibration");
    apply(1'b1);
    calibrated_check = check_edge;
    acquire_edge = check_edge + SWEEP_EDGES;
    plane_starts.push_back(acquire_edge);
    wait_core_edge(acquire_edge + 64);
    read_plane_set();
    if (plane_sets[0] != "new")
      fail($sformatf("without a ring reset the plane took the %s set", plane_sets[0]));
`ifdef PROBE_CONFIG_SYNC
    calibrated_capture = capture_edge;
    if (capture_edge < 0)
      fail("the new set was never taken");
`endif
    $display("NOTE calibration: check byte of the apply before edge %0d, capture edge %0d (-1 without probes)",
             calibrated_check, calibrated_capture);
  endtask

  // One run with the ring reset before edge reset_edge. A long run lets two
  // planes close and checks their reports. The sweep runs in order of
  // reset_edge, so a set that one reset let through must get through every
  // later one too.
  int runs = 0;
  int taken_from = -1;
  int first_old = 0;
  int first_new = 0;
  int first_zero = 0;
  int first_other = 0;
  int new_required = 0;
  int new_required_met = 0;
  int later_planes = 0;
  int later_zero = 0;

  task automatic reset_run(int reset_edge, bit long_run);
    int errors_before;
    int restart_start;
    bit must_take;
    logic [7:0] unused;
    string first;
    string kind;
    string offset_text;

    kind = "sweep";
    if (long_run)
      kind = "directed";
    start_run($sformatf("%s, reset before edge %0d", kind, reset_edge));
    errors_before = errors;
    acquire_edge = reset_edge + ACQUIRE_AFTER_RESET;
    plane_starts.push_back(acquire_edge);
    fork
      pulse_ring_reset(reset_edge);
    join_none

    // The reset can cut the apply's own packet short
    apply(1'b0);
    if (check_edge != calibrated_check)
      fail($sformatf("check byte before edge %0d, %0d in calibration", check_edge, calibrated_check));
    wait (ring_release_edge > 0);
    if (acquire_edge >= core_edges)
      fail("the acquiring strobe did not fall inside the ring reset");

    // The ring's copy of the core status is valid from the eighth edge after release
    wait (ring_edges >= ring_release_edge + 9);
    expect_register(5'h15, 8'h00, "held count after the ring reset");
    if (core_edges < acquire_edge + 64)
      wait_core_edge(acquire_edge + 64);
    read_plane_set();

    if (long_run) begin
      plane_starts.push_back(acquire_edge + PLANE_CYCLES);
      wait_core_edge(acquire_edge + PLANE_CYCLES + 64);
      read_plane_set();
      plane_starts.push_back(acquire_edge + 2 * PLANE_CYCLES);
      wait_core_edge(acquire_edge + 2 * PLANE_CYCLES + REPORT_CYCLES + 8);
      check_reports();
    end else begin
      // A restart makes the next boundary start a plane
      restart_start = core_edges;
      ring_packet(2'd3, 5'h00, 8'h00, 1'b1, unused);
      if (core_edges + 16 >= acquire_edge + PERIOD_CYCLES)
        fail($sformatf("restart sent from edge %0d, too close to the boundary", restart_start));
      plane_starts.push_back(acquire_edge + PERIOD_CYCLES);
      wait_core_edge(acquire_edge + PERIOD_CYCLES + 64);
      read_plane_set();
    end

    // Judge the plane inside the reset
    runs++;
    first = plane_sets[0];
    must_take = reset_time - check_time > TRANSFER_LIMIT_NS;
`ifdef PROBE_CONFIG_SYNC
    must_take |= reset_edge >= calibrated_capture;
`endif
    if (first == "old")
      first_old++;
    else if (first == "new")
      first_new++;
    else if (first == "zero") begin
      first_zero++;
      fail("the plane started inside the ring reset took the zero set, which only the release gives");
    end else begin
      first_other++;
      fail($sformatf("the plane started inside the ring reset took a set that neither software nor a reset gave: %s",
                     first));
    end
    if (must_take) begin
      new_required++;
      if (first == "new")
        new_required_met++;
      else
        fail($sformatf("the plane took the %s set, expected the new set, taken before the reset", first));
    end
    if (!long_run) begin
      if (first == "new" && taken_from < 0)
        taken_from = reset_edge;
      else if (first != "new" && taken_from >= 0)
        fail($sformatf("the %s set, where a reset before edge %0d let the new set through", first, taken_from));
    end

    // Planes after the release
    for (int i = 1; i < plane_sets.size(); i++) begin
      later_planes++;
      if (plane_sets[i] == "zero")
        later_zero++;
      else
        fail($sformatf("plane start %0d after the release took the %s set, expected zero", i, plane_sets[i]));
    end

    offset_text = "";
    if (calibrated_capture >= 0)
      offset_text = $sformatf(", %0d from the capture edge", reset_edge - calibrated_capture);
    $display("NOTE %s (%0.3f ns after the check byte%s): plane sets %s, %s", run_name, reset_time - check_time,
             offset_text, set_list(), (errors == errors_before) ? "pass" : "FAIL");
  endtask

  // Reports of the new set's plane and of the zero set's plane that follows
  int reports_good = 0;

  task automatic check_reports();
    int reports;
    int errors_before;
    logic [63:0] report [4];
    logic [103:0] expected;
    int expected_rate;

    reports = 0;
    for (int i = 0; i + 3 < beats.size(); i += 4) begin
      report = '{beats[i], beats[i + 1], beats[i + 2], beats[i + 3]};
      if (report[0][63] !== 1'b1 || report[0][62:61] !== 2'd0 || report[3][62:61] !== 2'd3) begin
        fail($sformatf("report beats out of order from beat %0d: %h", i, report[0]));
        return;
      end
      expected = (report[0][60:45] == 16'd0) ? NEW_SET : ZERO_SET;
      expected_rate = (report[0][60:45] == 16'd0) ? NEW_PEAK_RATE : ZERO_PEAK_RATE;
      reports++;
      errors_before = errors;
      $display("NOTE report of plane %0d: settings count %0d, peak threshold %h, valid threshold %h, detect %b, valid low %b, peak rate %0d, magnitude %0d",
               report[0][60:45], report[0][44:37], report[1][15:0], report[2][28:13], report[0][28], report[0][21],
               report[1][55:50], report[1][49:34]);
      if (report[0][44:37] !== expected[103:96] || report[1][15:0] !== expected[79:64] ||
          report[2][28:13] !== expected[95:80])
        fail($sformatf("plane %0d reported with count %0d and thresholds %h %h, expected the %s set",
                       report[0][60:45], report[0][44:37], report[1][15:0], report[2][28:13], set_name(expected)));
      if (report[0][28] !== (report[1][49:34] >= expected[79:64]) || report[0][21] !== (report[0][20:6] < expected[95:80]))
        fail($sformatf("plane %0d detect %b and valid low %b do not follow the %s set's thresholds",
                       report[0][60:45], report[0][28], report[0][21], set_name(expected)));
      if (report[1][55:50] != expected_rate)
        fail($sformatf("plane %0d peak at rate %0d, the %s set's steps give %0d",
                       report[0][60:45], report[1][55:50], set_name(expected), expected_rate));
      if (errors == errors_before)
        reports_good++;
    end
    if (reports != 2)
      fail($sformatf("%0d reports taken, expected those of planes 0 and 1", reports));
  endtask

  // Main sequence
  initial begin : main
    int directed_edge;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.533;
    $timeformat(-9, 3, " ns", 0);
    $display("NOTE core period %0.3f ns, ring period %0.1f ns, ring phase %0.5f ns", period_ns, RING_PERIOD_NS,
             RING_PHASE_NS);

    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog: the runs did not end");
        finish_bench();
      end
    join_none

    calibration_run();
    if (errors == 0) begin
      for (int reset_edge = calibrated_check - 3; reset_edge <= calibrated_check + SWEEP_EDGES; reset_edge++)
        reset_run(reset_edge, 1'b0);

      // The directed run puts the reset in the capture cycle. Without probes
      // it takes the earliest reset that the new set got through.
      directed_edge = (calibrated_capture >= 0) ? calibrated_capture : taken_from;
      if (directed_edge < 0)
        fail("no reset let the new set through");
      else
        reset_run(directed_edge, 1'b1);
    end
    finish_bench();
  end

  task automatic finish_bench();
    $display("SUMMARY %s: %0d runs with a ring reset; the plane inside it took old %0d, new %0d, zero %0d, other %0d; new required %0d, taken %0d; new taken from the reset before edge %0d (capture edge %0d); later planes zero %0d of %0d; reports %0d of 2",
             errors == 0 ? "PASS" : "FAIL", runs, first_old, first_new, first_zero, first_other, new_required,
             new_required_met, taken_from, calibrated_capture, later_zero, later_planes, reports_good);
    if (errors > MAX_ERRORS)
      $display("NOTE %0d errors in all, first %0d shown", errors, MAX_ERRORS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
