`timescale 1ns/1fs

// Self-checking top-level testbench of fringe_engine
module fringe_engine_tb;

  import sram_probe_pkg::*;

  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_PACKETS = 1 << 12;
  localparam int MAX_STATUS = 1 << 16;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_CYCLES = 64;
  localparam int WATCHDOG_MARGIN_CYCLES = 2000;
  localparam int PLANE_CYCLES = 16384;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real RING_PERIOD_NS = 40.0;

  // Core edges fall on multiples of 4.2665 ns and ring edges on 3.10025 ns
  // plus multiples of 20 ns. Both are whole femtoseconds and differ by 250 fs
  // modulo 500 fs, so the two clocks never share an edge in any run length.
  // +ring_phase_ns moves the ring clock, and keeps that property when it is
  // changed in steps of 0.5 ns.
  localparam real RING_PHASE_NS = 3.10025;

  // A ring reset is released through a synchroniser, so for a few edges after
  // ring_rst_n rises the engine can still be held in reset.
  localparam int RING_RESET_GUARD_EDGES = 3;

  // A byte sampled at one ring_clk edge leaves on ring_out at the edge
  // RING_FORWARD_EDGES - 1 later
  localparam int RING_FORWARD_EDGES = 1;

  // Status registers can lag the core by about 1 us, and the held count may
  // lag an apply by one transfer.
  localparam int HOLD_RELEASE_LIMIT_CYCLES = 200;
  localparam int APPLY_SETTLE_EDGES = 100;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] station_sample = '0;
  logic station_valid = 1'b0;
  logic station_strobe = 1'b0;
  logic result_ready = 1'b0;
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

  // Case data
  string test_name;
  string case_folder;
  real period_ns;
  real ring_phase_ns;
  int run_length;

  logic [23:0] stim [MAX_CYCLES];
  logic [95:0] beats_main [MAX_BEATS];
  logic [95:0] beats_alt [MAX_BEATS];
  logic [71:0] packets [MAX_PACKETS];
  logic [33:0] status_changes [MAX_STATUS];
  logic [31:0] length_words [2];
  logic [31:0] figure_words [3];
  int beat_count [2] = '{0, 0};
  int packet_count = 0;
  int status_count = 0;
  bit alt_present = 1'b0;

  // Run state
  int errors = 0;
  int cycle = -1;
  realtime strobe_times [$];
  int core_edges = 0;
  bit run_started = 1'b0;
  bit run_done = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int begun_cycle();
    return core_edges - RESET_CYCLES;
  endfunction

  function automatic bit core_reset_row(int t);
    if (t < 0 || t >= run_length)
      return 1'b0;
    return stim[t][19];
  endfunction

  // Case files
  // +test= may name several cases separated by commas. They run one after
  // the other, each behind RESET_CYCLES rows with both resets asserted, as
  // at the start of a run.
  task automatic load_case();
    string names [$];
    int first;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.533;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns))
      ring_phase_ns = RING_PHASE_NS;
    $display("NOTE test %s from %s, core period %0.3f ns, ring phase %0.5f ns", test_name, case_folder, period_ns, ring_phase_ns);

    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end

    foreach (stim[i])
      stim[i] = '1;
    foreach (beats_main[i]) begin
      beats_main[i] = '1;
      beats_alt[i] = '1;
    end
    foreach (packets[i])
      packets[i] = '1;
    foreach (status_changes[i])
      status_changes[i] = '1;
    figure_words = '{default: '1};
    run_length = 0;
    beat_count = '{0, 0};
    packet_count = 0;
    status_count = 0;
    alt_present = 1'b0;

    foreach (names[k]) begin
      if (k > 0)
        separate_cases();
      if (errors == 0)
        load_segment(names[k]);
      if (errors != 0)
        finish_run();
    end

    check_order();
    $display("NOTE %0d cycles, %0d beats%s, %0d ring packets, %0d status changes",
             run_length, beat_count[0], alt_present ? $sformatf(" (or %0d)", beat_count[1]) : "",
             packet_count, status_count);
    if (errors != 0)
      finish_run();
  endtask

  // Both resets between two chained cases. Lock and slip fall at the first
  // edge of the reset.
  function automatic void separate_cases();
    if (run_length + RESET_CYCLES >= MAX_CYCLES || status_count >= MAX_STATUS) begin
      fail("chained cases do not fit the testbench arrays");
      return;
    end
    for (int t = run_length; t < run_length + RESET_CYCLES; t++)
      stim[t] = 24'h18_0000;
    status_changes[status_count] = {32'(run_length + 1), 2'b00};
    status_count++;
    run_length += RESET_CYCLES;
  endfunction

  // One case folder, appended from row run_length with its cycles moved there
  task automatic load_segment(string name);
    string folder;
    string alt_path;
    bit segment_alt;
    int first;
    int length;
    int beats_from [2];
    int packets_from;
    int status_from;
    logic [31:0] segment_figures [3];

    folder = {case_folder, "/", name};
    require_file(folder, "stim.memh");
    require_file(folder, "beats.memh");
    require_file(folder, "ring.memh");
    require_file(folder, "status.memh");
    require_file(folder, "length.memh");
    require_file(folder, "figures.memh");
    if (errors != 0)
      return;

    length_words = '{default: '1};
    segment_figures = '{default: '1};
    $readmemh({folder, "/length.memh"}, length_words);
    $readmemh({folder, "/figures.memh"}, segment_figures);
    first = run_length;
    length = int'(length_words[0]);
    if (length_words[0] == '1 || length_words[1] != '1 || length <= 0 || first + length > MAX_CYCLES) begin
      fail($sformatf("%s/length.memh must hold one run length from 1 to %0d", folder, MAX_CYCLES - first));
      return;
    end
    if (segment_figures[0] == '1 || segment_figures[1] == '1 || segment_figures[2] != '1)
      fail($sformatf("%s/figures.memh must hold exactly two words", folder));
    if (first == 0)
      figure_words = segment_figures;

    $readmemh({folder, "/stim.memh"}, stim, first);
    if (stim[first + length - 1][23:21] != 3'b000 || (first + length < MAX_CYCLES && stim[first + length] != '1))
      fail($sformatf("%s/stim.memh does not hold exactly %0d rows of 21 bits", folder, length));
    run_length = first + length;

    // Another case's beats stand in both lists, so that each list is one legal outcome
    alt_path = {folder, "/beats_alt.memh"};
    segment_alt = file_exists(alt_path);
    if (segment_alt && alt_present)
      fail("only one of the chained cases may have beats_alt.memh");
    alt_present |= segment_alt;
    beats_from = beat_count;
    $readmemh({folder, "/beats.memh"}, beats_main, beats_from[0]);
    $readmemh(segment_alt ? alt_path : {folder, "/beats.memh"}, beats_alt, beats_from[1]);
    while (beat_count[0] < MAX_BEATS && beats_main[beat_count[0]] != '1) begin
      beats_main[beat_count[0]][95:64] += 32'(first);
      beat_count[0]++;
    end
    while (beat_count[1] < MAX_BEATS && beats_alt[beat_count[1]] != '1) begin
      beats_alt[beat_count[1]][95:64] += 32'(first);
      beat_count[1]++;
    end

    packets_from = packet_count;
    $readmemh({folder, "/ring.memh"}, packets, packets_from);
    while (packet_count < MAX_PACKETS && packets[packet_count] != '1) begin
      packets[packet_count][71:40] += 32'(first);
      packet_count++;
    end

    status_from = status_count;
    $readmemh({folder, "/status.memh"}, status_changes, status_from);
    while (status_count < MAX_STATUS && status_changes[status_count] != '1) begin
      status_changes[status_count][33:2] += 32'(first);
      status_count++;
    end
  endtask

  task automatic require_file(string folder, string name);
    if (!file_exists({folder, "/", name}))
      fail($sformatf("missing case file %s/%s", folder, name));
  endtask

  function automatic void check_order();
    for (int i = 1; i < beat_count[0]; i++)
      if (beats_main[i][95:64] <= beats_main[i - 1][95:64])
        fail($sformatf("beats.memh line %0d is not in cycle order", i));
    for (int i = 1; i < beat_count[1]; i++)
      if (beats_alt[i][95:64] <= beats_alt[i - 1][95:64])
        fail($sformatf("beats_alt.memh line %0d is not in cycle order", i));
    for (int i = 1; i < packet_count; i++)
      if (packets[i][71:40] <= packets[i - 1][71:40])
        fail($sformatf("ring.memh line %0d is not in cycle order", i));
    for (int i = 1; i < status_count; i++)
      if (status_changes[i][33:2] <= status_changes[i - 1][33:2])
        fail($sformatf("status.memh line %0d is not in cycle order", i));
  endfunction

  // Clocks
  realtime last_core_edge = -1.0;
  realtime last_ring_edge = -1.0;
  realtime last_core_rise = 0.0;
  realtime last_ring_rise = 0.0;

  always @(posedge core_clk or negedge core_clk) begin
    last_core_edge = $realtime;
    if (last_core_edge == last_ring_edge)
      fail("core_clk and ring_clk edges coincide");
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    last_ring_edge = $realtime;
    if (last_core_edge == last_ring_edge)
      fail("core_clk and ring_clk edges coincide");
  end

  // Main sequence
  initial begin : main
    load_case();
    sram_probe_pkg::core_period_ns = period_ns;

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
      begin
        #((RESET_CYCLES + run_length + WATCHDOG_MARGIN_CYCLES) * period_ns);
        $display("ERROR watchdog: run did not end within %0d cycles", run_length + WATCHDOG_MARGIN_CYCLES);
        errors++;
        finish_run();
      end
    join_none

    repeat (RESET_CYCLES)
      @(posedge core_clk);
    run_started = 1'b1;
    sram_probe_pkg::recording = 1'b1;

    for (int t = 0; t < run_length; t++) begin
      #(DRIVE_DELAY_NS);
      cycle = t;
      apply_row(stim[t]);
      @(posedge core_clk);
      if (station_strobe && core_rst_n)
        strobe_times.push_back($realtime);
      if (errors >= MAX_ERRORS)
        finish_run();
    end

    #(DRIVE_DELAY_NS);
    cycle = run_length;
    run_done = 1'b1;
    end_of_run_checks();
    finish_run();
  end

  task automatic apply_row(logic [23:0] row);
    core_rst_n = !row[19];
    ring_rst_n = !row[20];
    result_ready = row[18];
    station_strobe = row[17];
    station_valid = row[16];
    station_sample = row[15:0];
  endtask

  always @(posedge core_clk)
    core_edges++;

  // Outputs move only on their own clock
  realtime last_core_output_change = 0.0;
  realtime last_ring_output_change = 0.0;

  always @(station_lock or station_slip or result_valid or result_data)
    last_core_output_change = $realtime;

  always @(ring_out)
    last_ring_output_change = $realtime;

  always @(posedge core_clk) begin
    if (run_started && last_core_output_change > last_core_rise && last_core_output_change < $realtime)
      fail($sformatf("a core output changed at %0t, away from a core_clk rising edge", last_core_output_change));
    last_core_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    if (run_started && last_ring_output_change > last_ring_rise && last_ring_output_change < $realtime)
      fail($sformatf("ring_out changed at %0t, away from a ring_clk rising edge", last_ring_output_change));
    last_ring_rise = $realtime;
  end

  // Core side checks, in the middle of every cycle
  logic [1:0] expected_status = 2'b00;
  int status_index = 0;

  bit hold_expected = 1'b0;
  logic [63:0] held_data = '0;
  int next_beat_number = 0;
  bit gap_forbidden = 1'b0;

  int beat_index [2] = '{0, 0};
  bit candidate_live [2] = '{1'b1, 1'b1};
  string candidate_fault [2];
  bit beats_failed = 1'b0;

  int lags_seen = -1;
  int acquire_cycle = -1;
  int report_latency = -1;
  int reports_taken = 0;
  logic [15:0] report_sequence = '0;

  always @(negedge core_clk)
    if (run_started && !run_done && cycle >= 0 && cycle < run_length)
      check_core_cycle(cycle);

  function automatic void check_core_cycle(int t);
    bit in_reset;
    bit taken;
    int beat_number;

    in_reset = core_reset_row(t);

    if ($isunknown({station_lock, station_slip, result_valid}))
      fail($sformatf("unknown core output: lock %b slip %b valid %b", station_lock, station_slip, result_valid));
    if (result_valid === 1'b1 && $isunknown(result_data))
      fail($sformatf("unknown result_data %h while result_valid", result_data));

    // Status
    while (status_index < status_count && status_changes[status_index][33:2] <= t) begin
      expected_status = status_changes[status_index][1:0];
      status_index++;
    end
    if ({station_lock, station_slip} !== expected_status)
      fail($sformatf("station lock, slip expected %b %b, actual %b %b",
                     expected_status[1], expected_status[0], station_lock, station_slip));

    // Stream rules
    if (core_reset_row(t - 1) && result_valid)
      fail("result_valid high one edge after core reset assertion");
    if (hold_expected) begin
      if (!result_valid)
        fail($sformatf("result_valid dropped without a take, data was %h", held_data));
      else if (result_data !== held_data)
        fail($sformatf("result_data changed while waiting for ready: expected %h, actual %h", held_data, result_data));
    end
    if (core_reset_row(t - 1))
      next_beat_number = 0;
    else if (gap_forbidden && !result_valid)
      fail($sformatf("gap before beat %0d of a report", next_beat_number));

    taken = result_valid && result_ready && !in_reset;
    hold_expected = result_valid && !result_ready && !in_reset;
    held_data = result_data;
    gap_forbidden = 1'b0;

    if (taken) begin
      if (beat_trace)
        $display("BEAT %08h%016h", t, result_data);
      beat_number = int'(result_data[62:61]);
      if (beat_number != next_beat_number || result_data[63] != (beat_number == 0))
        fail($sformatf("beat number %0d (first-beat bit %b) taken where beat %0d was due, data %h",
                       beat_number, result_data[63], next_beat_number, result_data));
      check_reserved_bits(beat_number, result_data);
      next_beat_number = (beat_number + 1) % 4;
      gap_forbidden = next_beat_number != 0;
      note_report(t, beat_number, result_data);
    end
    compare_beats(t, taken, result_data);

    // Acquisition, for the report latency
    if (in_reset)
      acquire_cycle = -1;
    else if (acquire_cycle < 0 && stim[t][17] && !core_reset_row(t - 1) && !core_reset_row(t - 2))
      acquire_cycle = t;

    update_core_status(t, in_reset);
  endfunction

  // Expected core status, registers 0x10 to 0x14 as bytes 0 to 4. The ring
  // reads a snapshot that can be a few microseconds old, so a read is compared
  // only in the bits that kept one value over the last STATUS_AGE_NS. A
  // transfer is taken to end within TRANSFER_LIMIT_NS, twice the "about 1 us"
  // that the interface gives.
  localparam real STATUS_AGE_NS = 3000.0;
  localparam real TRANSFER_LIMIT_NS = 2000.0;
  localparam real RESTART_CROSSING_NS = 500.0;
  localparam int PERIOD_CYCLES = 512;

  typedef struct {
    realtime since;
    logic [39:0] value;
    logic [39:0] known;
  } status_entry_t;

  status_entry_t status_history [$];

  int plane_origin = -1;
  int plane_sequence = 0;
  int fault_count = 0;
  bit status_lost = 1'b0;
  logic [7:0] active_count = 8'h00;
  logic [7:0] active_count_known = 8'hFF;

  // Pending set count, with the bits that an unfinished transfer may still change
  logic [7:0] pending_count = 8'h00;
  logic [7:0] pending_unsettled_known = 8'hFF;
  realtime pending_settle_time = 0.0;

  bit restart_pending = 1'b0;
  realtime restart_time = 0.0;
  realtime busy_unknown_until = 0.0;
  realtime last_ring_reset_time = -1.0e9;

  function automatic void pending_change(logic [7:0] count, realtime settle_time);
    if ($realtime < pending_settle_time)
      pending_unsettled_known &= ~(pending_count ^ count);
    else
      pending_unsettled_known = ~(pending_count ^ count);
    pending_count = count;
    if (settle_time > pending_settle_time)
      pending_settle_time = settle_time;
  endfunction

  function automatic logic [7:0] pending_known();
    return ($realtime < pending_settle_time) ? pending_unsettled_known : 8'hFF;
  endfunction

  // An apply during a transfer waits for it to end
  function automatic void note_apply();
    busy_unknown_until = (($realtime > busy_unknown_until) ? $realtime : busy_unknown_until) + TRANSFER_LIMIT_NS;
    pending_change(held_count[7:0], busy_unknown_until);
  endfunction

  // Releasing either reset forces a transfer
  function automatic void note_forced_transfer();
    if (busy_unknown_until < $realtime + TRANSFER_LIMIT_NS)
      busy_unknown_until = $realtime + TRANSFER_LIMIT_NS;
  endfunction

  function automatic void note_restart();
    restart_pending = 1'b1;
    restart_time = $realtime;
  endfunction

  function automatic void start_plane(int t, int sequence_number);
    plane_origin = t;
    plane_sequence = sequence_number;
    active_count = pending_count;
    active_count_known = pending_known();
  endfunction

  // A restart request that may or may not have reached the core before a
  // strobe leaves the plane timing open until the next core reset
  function automatic bit restart_reached();
    if ($realtime > restart_time + RESTART_CROSSING_NS)
      return 1'b1;
    status_lost = 1'b1;
    return 1'b0;
  endfunction

  function automatic void update_core_status(int t, bit in_reset);
    status_entry_t entry;
    bit boundary_strobe;

    if (in_reset) begin
      plane_origin = -1;
      plane_sequence = 0;
      fault_count = 0;
      status_lost = 1'b0;
      active_count = 8'h00;
      active_count_known = 8'hFF;
      pending_count = 8'h00;
      pending_settle_time = 0.0;
      note_forced_transfer();
      if (restart_pending && restart_time < $realtime)
        restart_time = $realtime;
    end else begin
      if (core_reset_row(t - 1))
        pending_change(held_count[7:0], $realtime + TRANSFER_LIMIT_NS);
      if (expected_status[0] && fault_count < 255)
        fault_count++;

      boundary_strobe = acquire_cycle >= 0 && t > acquire_cycle && stim[t][17] &&
                        (t - acquire_cycle) % PERIOD_CYCLES == 0;
      if (t == acquire_cycle) begin
        start_plane(t, 0);
        if (restart_pending && restart_reached())
          restart_pending = 1'b0;
      end else if (boundary_strobe && restart_pending && restart_reached()) begin
        start_plane(t, 0);
        restart_pending = 1'b0;
      end else if (plane_origin >= 0 && t - plane_origin == PLANE_CYCLES) begin
        start_plane(t, (plane_sequence + 1) % 65536);
      end
    end

    entry.since = $realtime;
    entry.value = {active_count, 8'(fault_count), 16'(plane_sequence), 4'h0, 1'b0, 1'b0,
                   acquire_cycle >= 0, expected_status[1]};
    entry.known = {active_count_known, 8'hFF, 16'hFFFF, 4'hF, !restart_pending || in_reset, 1'b0, 2'b11};
    if (status_lost)
      entry.known = {8'h00, 8'hFF, 16'h0000, 4'hF, 1'b0, 1'b0, 2'b11};
    if (status_history.size() == 0 || status_history[$].value !== entry.value ||
        status_history[$].known !== entry.known)
      status_history.push_back(entry);
    while (status_history.size() > 1 && status_history[1].since < $realtime - 2.0 * STATUS_AGE_NS)
      void'(status_history.pop_front());
  endfunction

  // Bits of one status byte that a read must match
  function automatic void status_read(int index, output logic [7:0] value, output logic [7:0] mask);
    logic [39:0] known;
    logic [39:0] latest;
    realtime oldest;
    if (status_history.size() == 0) begin
      value = 8'h00;
      mask = 8'h00;
      return;
    end
    latest = status_history[$].value;
    known = status_history[$].known;
    oldest = $realtime - STATUS_AGE_NS;
    for (int i = status_history.size() - 2; i >= 0 && status_history[i + 1].since > oldest; i--)
      known &= status_history[i].known & ~(status_history[i].value ^ latest);

    // The ring's own copy restarts from zero after a ring reset
    if (last_ring_reset_time > oldest)
      known &= ~latest;

    value = latest[8 * index +: 8];
    mask = known[8 * index +: 8];
    if (index == 0 && $realtime - RING_PERIOD_NS >= busy_unknown_until)
      mask[2] = 1'b1;
    if (ring_trace)
      $display("STATUS cycle %0d register %h expected %h mask %h", cycle, 16 + index, value, mask);
  endfunction

  function automatic void check_reserved_bits(int beat_number, logic [63:0] data);
    logic [63:0] unused;
    case (beat_number)
      2: unused = 64'h0000_0000_0000_1FFF;
      3: unused = 64'h0000_0000_1FFF_FFFF;
      default: unused = '0;
    endcase
    if ((data & unused) != 0)
      fail($sformatf("beat %0d has bits set outside its fields: %h", beat_number, data));
    if (beat_number == 0) begin
      if (data[20:6] > 16384)
        fail($sformatf("valid word count %0d above 16384", data[20:6]));
      if (data[5:0] < 24 || data[5:0] > 32)
        fail($sformatf("LAGS field %0d outside 24 to 32", data[5:0]));
      lags_seen = int'(data[5:0]);
    end
    if (beat_number == 1) begin
      if (lags_seen > 0 && data[60:56] >= lags_seen)
        fail($sformatf("peak lag %0d outside the grid", data[60:56]));
      if ($signed(data[33:25]) > 128 || $signed(data[33:25]) < -128 ||
          $signed(data[24:16]) > 128 || $signed(data[24:16]) < -128)
        fail($sformatf("fit offset outside -128 to 128: %h", data));
    end
  endfunction

  function automatic void note_report(int t, int beat_number, logic [63:0] data);
    int closing;
    if (beat_number == 0)
      report_sequence = data[60:45];
    if (beat_number != 3)
      return;
    reports_taken++;
    if (report_latency >= 0 || acquire_cycle < 0)
      return;
    closing = acquire_cycle + PLANE_CYCLES * (int'(report_sequence) + 1);
    if (closing < run_length && stim[closing][17] && closing < t)
      report_latency = t - closing;
  endfunction

  function automatic void compare_beats(int t, bit taken, logic [63:0] data);
    logic [95:0] expected;
    for (int k = 0; k < 2; k++) begin
      if (!candidate_live[k] || (k == 1 && !alt_present))
        continue;
      expected = (k == 0) ? beats_main[beat_index[k]] : beats_alt[beat_index[k]];
      if (beat_index[k] < beat_count[k] && int'(expected[95:64]) < t) begin
        drop_candidate(k, $sformatf("beat %0d expected in cycle %0d with data %h, not taken",
                                    beat_index[k], expected[95:64], expected[63:0]));
        continue;
      end
      if (!taken)
        continue;
      if (beat_index[k] >= beat_count[k])
        drop_candidate(k, $sformatf("extra beat %h taken in cycle %0d", data, t));
      else if (int'(expected[95:64]) != t || expected[63:0] !== data)
        drop_candidate(k, $sformatf("beat %0d expected in cycle %0d data %h, actual cycle %0d data %h",
                                    beat_index[k], expected[95:64], expected[63:0], t, data));
      else
        beat_index[k]++;
    end
    settle_candidates();
  endfunction

  function automatic void drop_candidate(int k, string fault);
    candidate_live[k] = 1'b0;
    candidate_fault[k] = fault;
  endfunction

  function automatic void settle_candidates();
    if (beats_failed)
      return;
    if (candidate_live[0] || (alt_present && candidate_live[1]))
      return;
    beats_failed = 1'b1;
    fail({"beats.memh: ", candidate_fault[0]});
    if (alt_present)
      fail({"beats_alt.memh: ", candidate_fault[1]});
  endfunction

  // Ring stimulus
  int packet_index = 0;
  int packet_byte = -1;

  initial begin : ring_driver
    logic [7:0] next_byte;
    wait (run_started);
    forever begin
      @(posedge ring_clk);
      if (run_done)
        break;
      if (packet_byte < 0 && packet_index < packet_count && begun_cycle() >= int'(packets[packet_index][71:40]))
        packet_byte = 0;
      next_byte = 8'h00;
      if (packet_byte >= 0) begin
        next_byte = packets[packet_index][39 - 8 * packet_byte -: 8];
        packet_byte++;
        if (packet_byte == 5) begin
          packet_byte = -1;
          packet_index++;
          if (packet_index < packet_count && begun_cycle() >= int'(packets[packet_index][71:40]))
            fail($sformatf("ring.memh packet %0d starts before packet %0d has been sent", packet_index, packet_index - 1));
        end
      end
      #(DRIVE_DELAY_NS);
      ring_in = next_byte;
    end
  end

  // Ring checks. The engine samples a byte at one ring_clk edge and sends it
  // on at the next, by which time it has also sampled the following byte.
  typedef enum int {PASS, SERVE, FORWARD, HOLD} packet_kind_e;

  int ring_edges = 0;
  int last_reset_edge = -100;
  bit ring_reset_pulse = 1'b0;
  bit ring_ignoring = 1'b1;
  bit ring_known = 1'b1;
  logic [7:0] previous_in = 8'h00;

  int packet_position = 0;
  packet_kind_e packet_kind = PASS;
  logic [7:0] in_bytes [4];
  logic [7:0] out_bytes [4];
  logic [7:0] read_value;
  logic [7:0] read_mask;
  logic [7:0] read_alt;
  bit check_due = 1'b0;
  bit header_open = 1'b0;
  logic [7:0] check_in = 8'h00;

  logic [7:0] staging [12] = '{default: 8'h00};
  int held_count = 0;
  int framing_count = 0;
  int last_apply_edge = -1000;

  // A core reset holds its forced transfer in progress, so every apply that
  // arrives during it waits, and later ones merge with it. Its count is taken
  // at the release, and the busy window allows the old count until the
  // transfer has started.
  localparam real CORE_RESET_FORCE_NS = 400.0;
  bit apply_remembered = 1'b0;
  realtime core_reset_time = -1.0e9;
  realtime remembered_release_time = -1.0e9;

  always @(negedge core_rst_n)
    core_reset_time = $realtime;

  always @(posedge core_rst_n)
    if (apply_remembered) begin
      held_count = (held_count + 1) % 256;
      apply_remembered = 1'b0;
      remembered_release_time = $realtime;
    end

  bit hold_waiting = 1'b0;
  int hold_sending = 0;
  logic [7:0] held_packet [5];
  realtime hold_arrival = 0.0;
  bit hold_overdue = 1'b0;

  logic [7:0] expect_value = 8'h00;
  logic [7:0] expect_mask = 8'hFF;
  logic [7:0] expect_alt = 8'h00;
  bit expect_alt_valid = 1'b0;
  bit expect_any = 1'b0;

  bit ring_trace = 1'b0;
  bit beat_trace = 1'b0;

  initial begin
    ring_trace = $test$plusargs("ring_trace");
    beat_trace = $test$plusargs("beat_trace");
  end

  always @(negedge ring_rst_n)
    ring_reset_pulse = 1'b1;

  always @(posedge ring_clk)
    if (!run_done)
      ring_step(ring_in, !ring_rst_n || ring_reset_pulse);

  always @(negedge ring_clk)
    if (run_started && !run_done)
      ring_compare();

  function automatic void expect_byte(logic [7:0] value, logic [7:0] mask = 8'hFF);
    expect_value = value;
    expect_mask = mask;
    expect_alt_valid = 1'b0;
    expect_any = 1'b0;
  endfunction

  function automatic void expect_either(logic [7:0] value, logic [7:0] alt);
    expect_byte(value);
    expect_alt = alt;
    expect_alt_valid = 1'b1;
  endfunction

  function automatic void ring_reset_state();
    packet_position = 0;
    check_due = 1'b0;
    header_open = 1'b0;
    ring_ignoring = 1'b1;
    ring_known = 1'b1;
    hold_waiting = 1'b0;
    hold_sending = 0;
    hold_overdue = 1'b0;
    foreach (staging[i])
      staging[i] = 8'h00;
    held_count = 0;
    framing_count = 0;
    last_apply_edge = -1000;
    apply_remembered = 1'b0;
    last_ring_reset_time = $realtime;
    note_forced_transfer();
    pending_change(8'h00, $realtime + TRANSFER_LIMIT_NS);

    // A restart request still crossing is lost with the ring's registers
    if (restart_pending && $realtime < restart_time + RESTART_CROSSING_NS)
      status_lost = 1'b1;
  endfunction

  function automatic void count_framing_error();
    if (framing_count < 255)
      framing_count++;
  endfunction

  function automatic void ring_step(logic [7:0] incoming, bit reset_now);
    logic [7:0] current;
    bit lookahead;
    if (RING_FORWARD_EDGES == 2) begin
      current = previous_in;
      lookahead = 1'b1;
    end else begin
      current = incoming;
      lookahead = 1'b0;
    end
    previous_in = incoming;
    ring_edges++;
    ring_reset_pulse = 1'b0;
    check_due = 1'b0;

    if (reset_now) begin
      ring_reset_state();
      last_reset_edge = ring_edges;
      expect_byte(8'h00);
      return;
    end

    // Leaving reset, a header may still be lost in the synchroniser
    if (ring_edges - last_reset_edge <= RING_RESET_GUARD_EDGES && packet_position == 0) begin
      if (current[7]) begin
        decode_header(current, incoming, lookahead);
        expect_either(out_bytes[0], 8'h00);
        header_open = 1'b1;
      end else begin
        expect_either(8'h00, current);
      end
      return;
    end

    // Broadcast restart held back
    if (hold_waiting || hold_sending != 0) begin
      if (current != 8'h00 && ring_known) begin
        $display("NOTE cycle %0d: ring byte %h dropped behind a held restart, register checks stop until the next ring reset", cycle, current);
        ring_known = 1'b0;
      end
      expect_any = 1'b1;
      return;
    end

    if (current[7]) begin
      decode_header(current, incoming, lookahead);
      return;
    end

    if (packet_position == 0) begin
      if (ring_ignoring)
        expect_either(8'h00, current);
      else
        expect_byte(current);
      return;
    end

    if (packet_position < 4)
      in_bytes[packet_position] = current;
    case (packet_position)
      1: begin
        if (!lookahead && in_bytes[0][6:5] == 2'b01 && !in_bytes[0][1] && current[6:5] == 2'd3)
          packet_kind = HOLD;
        out_bytes[1] = (packet_kind == HOLD) ? 8'h20 : current;
        expect_byte(out_bytes[1]);
        packet_position = 2;
      end
      2: begin
        out_bytes[2] = current;
        if (packet_kind == SERVE && in_bytes[1][6:5] == 2'd1) begin
          register_read(in_bytes[1][4:0]);
          out_bytes[2] = {4'h0, read_value[7:4]};
          expect_byte(out_bytes[2], {4'hF, read_mask[7:4]});
          if (read_has_alternative())
            expect_either(out_bytes[2], {4'h0, read_alt[7:4]});
        end else begin
          if (packet_kind == HOLD)
            out_bytes[2] = 8'h00;
          expect_byte(out_bytes[2]);
        end
        packet_position = 3;
      end
      3: begin
        out_bytes[3] = current;
        if (packet_kind == SERVE && in_bytes[1][6:5] == 2'd1) begin
          out_bytes[3] = {4'h0, read_value[3:0]};
          expect_byte(out_bytes[3], {4'hF, read_mask[3:0]});
          if (read_has_alternative())
            expect_either(out_bytes[3], {4'h0, read_alt[3:0]});
        end else begin
          if (packet_kind == HOLD)
            out_bytes[3] = 8'h00;
          expect_byte(out_bytes[3]);
        end
        packet_position = 4;
      end
      default: begin
        finish_packet(current);
        packet_position = 0;
      end
    endcase
  endfunction

  function automatic bit read_has_alternative();
    return read_alt != read_value;
  endfunction

  function automatic void decode_header(logic [7:0] header, logic [7:0] next, bit lookahead);
    if (packet_position != 0)
      count_framing_error();
    ring_ignoring = 1'b0;
    in_bytes[0] = header;
    if (header[6])
      packet_kind = PASS;
    else if (header[5]) begin
      if (lookahead && next[7])
        fail("ring.memh sends a broadcast header followed by a header, where the outcome is open");
      packet_kind = (lookahead && next[6:5] == 2'd3 && !header[1]) ? HOLD : PASS;
    end else if (header[4:2] == 3'd0)
      packet_kind = SERVE;
    else
      packet_kind = FORWARD;
    case (packet_kind)
      PASS, HOLD: out_bytes[0] = header;
      SERVE: out_bytes[0] = header | 8'h40;
      FORWARD: out_bytes[0] = header - 8'h04;
      default: out_bytes[0] = header;
    endcase
    expect_byte(out_bytes[0]);
    packet_position = 1;
  endfunction

  function automatic void finish_packet(logic [7:0] check);
    logic [7:0] sum;
    bit good;
    logic [7:0] data;
    sum = in_bytes[0] ^ in_bytes[1] ^ in_bytes[2] ^ in_bytes[3];
    good = check[6:0] == sum[6:0];
    data = {in_bytes[2][3:0], in_bytes[3][3:0]};
    if (!good)
      count_framing_error();

    // The header has left before the opcode arrives, so the first engine
    // turns the rest of an unaligned broadcast restart into a broadcast read
    if (packet_kind == HOLD) begin
      expect_byte((in_bytes[0] ^ 8'h20) & 8'h7f);
      if (good) begin
        held_packet[0] = in_bytes[0] | 8'h02;
        held_packet[1] = in_bytes[1];
        held_packet[2] = in_bytes[2];
        held_packet[3] = in_bytes[3];
        held_packet[4] = check ^ 8'h02;
        hold_waiting = 1'b1;
        hold_arrival = $realtime - RING_PERIOD_NS;
      end
      return;
    end

    // The check byte is compared against the bytes actually sent
    check_in = check;
    check_due = 1'b1;
    expect_byte(8'h00, 8'h00);

    if (!good || packet_kind == FORWARD || in_bytes[0][6])
      return;
    if (packet_kind == PASS && !in_bytes[0][5])
      return;
    case (in_bytes[1][6:5])
      2'd0:
        if (in_bytes[1][4:0] < 5'h0C)
          staging[in_bytes[1][4:0]] = data;
      2'd2: begin
        if (!core_rst_n && $realtime - core_reset_time < CORE_RESET_FORCE_NS)
          fail("ring.memh applies just after a core reset is asserted, where the held count is open");
        else if ($realtime - remembered_release_time < TRANSFER_LIMIT_NS)
          fail("ring.memh applies while a remembered apply may still wait, where the held count is open");
        if (!core_rst_n)
          apply_remembered = 1'b1;
        else
          held_count = (held_count + 1) % 256;
        last_apply_edge = ring_edges;
        note_apply();
      end
      2'd3:
        note_restart();
      default: ;
    endcase
  endfunction

  function automatic void register_read(logic [4:0] address);
    read_value = 8'h00;
    read_mask = 8'hFF;
    if (address < 5'h0C)
      read_value = staging[address];
    else if (address == 5'h15)
      read_value = held_count[7:0];
    else if (address == 5'h16 && lags_seen > 0)
      read_value = lags_seen[7:0];
    else if (address == 5'h17)
      read_value = framing_count[7:0];
    else if (address >= 5'h10 && address <= 5'h14)
      status_read(int'(address) - 16, read_value, read_mask);
    else if (address == 5'h16)
      read_mask = 8'h00;
    read_alt = read_value;
    // A remembered apply counts when its transfer starts, which a core reset can hold off
    if (address == 5'h15 && (ring_edges - last_apply_edge < APPLY_SETTLE_EDGES || $realtime < busy_unknown_until))
      read_alt = 8'(held_count - 1);
    if (!ring_known)
      read_mask = 8'h00;
  endfunction

  function automatic void ring_compare();
    logic [7:0] actual;
    logic [7:0] expected_check;
    actual = ring_out;
    if (ring_trace && (ring_in != 8'h00 || actual != 8'h00 || previous_in != 8'h00))
      $display("RING cycle %0d edge %0d in %h out %h", cycle, ring_edges, previous_in, actual);

    if ($isunknown(actual)) begin
      fail($sformatf("unknown ring_out %h", actual));
      return;
    end

    if (hold_waiting) begin
      check_hold_deadline();
      if (actual == held_packet[0]) begin
        if (!strobe_between(hold_arrival - 200.0, $realtime))
          fail("held broadcast restart sent on before any strobe reached the core");
        hold_waiting = 1'b0;
        hold_sending = 1;
        note_restart();
      end else if (actual != 8'h00)
        fail($sformatf("ring_out %h while a broadcast restart is held, expected idle or %h", actual, held_packet[0]));
      return;
    end
    if (hold_sending != 0) begin
      if (actual != held_packet[hold_sending])
        fail($sformatf("held broadcast restart byte %0d: expected %h, actual %h", hold_sending, held_packet[hold_sending], actual));
      hold_sending = (hold_sending == 4) ? 0 : hold_sending + 1;
      return;
    end
    if (expect_any)
      return;

    if (check_due) begin
      expected_check = check_in ^ ((in_bytes[0] ^ out_bytes[0] ^ in_bytes[1] ^ out_bytes[1] ^
                                    in_bytes[2] ^ out_bytes[2] ^ in_bytes[3] ^ out_bytes[3]) & 8'h7F);
      if (actual != expected_check)
        fail($sformatf("ring check byte: expected %h, actual %h (packet in %h %h %h %h %h)", expected_check, actual,
                       in_bytes[0], in_bytes[1], in_bytes[2], in_bytes[3], check_in));
      return;
    end

    if (header_open) begin
      header_open = 1'b0;
      if (actual == 8'h00 && expect_value != 8'h00) begin
        packet_position = 0;
        ring_ignoring = 1'b1;
        return;
      end
    end

    if ((actual & expect_mask) == (expect_value & expect_mask))
      record_sent(actual);
    else if (expect_alt_valid && actual == expect_alt)
      record_sent(actual);
    else if (expect_alt_valid)
      fail($sformatf("ring_out expected %h or %h, actual %h", expect_value, expect_alt, actual));
    else
      fail($sformatf("ring_out expected %h (mask %h), actual %h", expect_value, expect_mask, actual));
  endfunction

  // Read data that the bench cannot predict is taken as sent, so that the
  // check byte is judged against it
  function automatic void record_sent(logic [7:0] actual);
    if (packet_position == 3 || packet_position == 4)
      out_bytes[packet_position - 1] = actual;
  endfunction

  function automatic bit strobe_between(realtime from_time, realtime to_time);
    foreach (strobe_times[i])
      if (strobe_times[i] > from_time && strobe_times[i] < to_time)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_hold_deadline();
    foreach (strobe_times[i])
      if (strobe_times[i] > hold_arrival + 200.0 &&
          $realtime > strobe_times[i] + HOLD_RELEASE_LIMIT_CYCLES * period_ns && !hold_overdue) begin
        hold_overdue = 1'b1;
        fail($sformatf("held broadcast restart not sent on within %0d cycles of the strobe at %0t",
                       HOLD_RELEASE_LIMIT_CYCLES, strobe_times[i]));
      end
  endfunction

  // End of run
  task automatic end_of_run_checks();
    for (int k = 0; k < 2; k++)
      if (candidate_live[k] && beat_index[k] < beat_count[k])
        drop_candidate(k, $sformatf("beat %0d and later not taken by the end of the run", beat_index[k]));
    settle_candidates();
    if (hold_waiting)
      check_hold_deadline();
    if (test_name == "workload")
      report_figures();
  endtask

  task automatic report_figures();
    int loop_low;
    int loop_high;
    longint pairs;
    longint lone;
    loop_low = 2 ** 30;
    loop_high = -1;
    pairs = 0;
    lone = 0;
    for (int i = 0; i < sram_probe_pkg::instances; i++) begin
      pairs += sram_probe_pkg::loop_pairs[i];
      lone += sram_probe_pkg::lone_writes[i];
      if (sram_probe_pkg::loop_pairs[i] > 0) begin
        loop_low = (sram_probe_pkg::loop_min[i] < loop_low) ? sram_probe_pkg::loop_min[i] : loop_low;
        loop_high = (sram_probe_pkg::loop_max[i] > loop_high) ? sram_probe_pkg::loop_max[i] : loop_high;
      end
    end
    $display("NOTE %0d macro models, %0d read-modify-write loops from %0d to %0d cycles, %0d writes without a read",
             sram_probe_pkg::instances, pairs, loop_low, loop_high, lone);
    if (sram_probe_pkg::instances != 8)
      fail($sformatf("expected 8 macro models, found %0d", sram_probe_pkg::instances));
    if (pairs == 0)
      fail("no read-modify-write loop seen at the macro pins");
    else begin
      $display("FIGURE loop_latency_cycles %0d", loop_high);
      if (loop_low != loop_high)
        fail($sformatf("loop latency varies from %0d to %0d cycles", loop_low, loop_high));
      if (loop_high != int'(figure_words[0]))
        fail($sformatf("loop latency %0d cycles, model %0d", loop_high, figure_words[0]));
    end

    $display("NOTE %0d reports taken, acquiring strobe in cycle %0d", reports_taken, acquire_cycle);
    if (report_latency < 0)
      fail("no complete report after a closing strobe to measure");
    else begin
      $display("FIGURE report_latency_cycles %0d", report_latency);
      if (report_latency != int'(figure_words[1]))
        fail($sformatf("report latency %0d cycles, model %0d", report_latency, figure_words[1]));
    end
  endtask

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      wait (1'b0);
    finished = 1'b1;
    if (errors > MAX_ERRORS)
      $display("NOTE %0d errors in all, first %0d shown", errors, MAX_ERRORS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

endmodule
