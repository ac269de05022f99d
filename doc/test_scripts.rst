Scan and reset test scripts
===========================

Our own scripts cover checks that the sign-off command does not make. One simulates shifting through every scan chain of a stitched netlist, one is a four-state simulation of the RTL after reset, and one lists the RTL's crossings between the two reset domains. Each prints one line per chain or output, ends with a PASS or FAIL line and exits non-zero on a failure. A tool that is missing, an input that can't be read, a compile error or a simulation that doesn't finish is a failure too.

Scan shift simulation
---------------------

The flow replaces every flop by ``sg13g2_sdfrbpq_1`` and stitches nine chains after placement:

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in
     - Scan out
     - Clock
   * - 8 core chains
     - ``scan_in[i]``
     - ``scan_out[i]``
     - ``core_clk``
   * - 1 ring chain
     - ``scan_ring_in``
     - ``scan_ring_out``
     - ``ring_clk``

The stitcher writes a chain file beside the netlist. It lists each chain's flops in shift order, the first one nearest the scan input:

.. code-block:: text

   chain <name> <scan in port> <scan out port> <clock port> <length>
   <flop instance 1>
   ...
   <flop instance length>
   end

Run the check on a stitched netlist with

.. code-block:: sh

   python3 scripts/scan_shift.py --netlist NETLIST.v --chains CHAINS.txt [--liberty LIB] [--build DIR]

First the script reads the netlist's connections and checks, for every chain:

- each flop's ``SCD`` is driven by the previous flop's ``Q``, and the first by the scan input port, directly or through buffers and inverters,
- the last flop's ``Q`` reaches the scan output port,
- each flop's ``SCE`` comes from ``scan_enable`` through buffers only, or through an even number of inverters,
- all flops of the chain are clocked by the rising edge of the chain's clock port, traced through buffers, inverters and clock gates,
- the listed length matches the listed flops.

Every scan flop of the netlist must be in exactly one chain, and a flop without a scan input fails. Inverters on the scan path, and links taken from ``Q_N``, are reported because they invert the shifted data.

Then the netlist is simulated in Verilator. The cell models come from the typical Liberty through yosys ``read_liberty``. The clock gates are modelled by hand in ``scripts/scan_shift/clock_gates.v``, because ``read_liberty`` drops cells whose latch is a state table. The macros use the testbench's SRAM model. Fill, decap and antenna cells and supply pins are left out. During the shift the inputs below are held, and every other input, including the functional ones, gets its own pseudo-random sequence:

.. list-table::
   :header-rows: 1

   * - Input
     - Value
     - Why
   * - ``test_mode``
     - 1
     - Bypasses the reset synchronisers
   * - ``scan_enable``
     - 1
     - Selects ``SCD`` and opens every clock gate
   * - ``core_rst_n``, ``ring_rst_n``
     - 1
     - With ``test_mode`` high the reset pins reach the flops directly

Each shift cycle presents new inputs, records the outputs, then pulses ``core_clk`` and ``ring_clk`` one after the other. The run lasts twice the longest chain plus 100 cycles. A chain passes when its scan output equals its scan input delayed by exactly the chain length, inverted when the path has an odd number of inversions. When it does not, the script searches all inputs and delays and says what the output does follow, so a wrong length or two exchanged chains show up as such. The Verilator build is kept in the build folder under a hash of its sources, and a run with the same netlist reuses it.

The test can run on a netlist of our own or on the flow's. Without arguments it builds its own. ``tests/scan_shift/make_netlist.sh`` synthesises the RTL with yosys, with the flow's flop mapping, and ``tests/scan_shift/stitch.py`` stands in for the flow's stitcher. It replaces the flops, splits them by clock root, orders each chain by instance name rather than by placement, and buffers ``scan_enable`` once per chain. ``tests/test_scan_shift.sh`` builds this netlist and runs the check on it and on altered copies made by ``tests/cases/scan_shift/alter_chain.py``. Given a netlist and a chain file as arguments, it uses those instead.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Finding
   * - Stitched test netlist
     - pass
     -
   * - One link through an inverter
     - pass
     - the inverter is reported and the output is compared inverted
   * - Chain file one flop short
     - fail
     - structure, and the output follows with a delay of 974 instead of 973
   * - Scan outputs of two chains exchanged in the chain file
     - fail
     - structure, and each output follows the other chain's input
   * - Two neighbouring flops swapped in the netlist
     - fail
     - structure only, since the shift itself is unchanged
   * - One ``SCD`` left open
     - fail
     - structure, and the output is stuck
   * - Unreadable chain file, missing netlist, no Verilator on PATH
     - fail
     - the input or the tool is named

Every case gave its expected result. The test netlist has 58,463 instances and 8,123 flops, in chains of 974 flops (four core chains), 973 (four) and 335 (ring), so the run is 2,048 shift cycles. With four build jobs the structure check takes 3 s, the Verilator build 51 s and the run under 0.1 s. The same netlist written out again by OpenROAD, with tie cells for its constants, also passes. The whole test takes about 5 minutes from an empty build folder, most of it in the synthesis and four Verilator builds.

The script does not check:

- timing, because the simulation has no delays (hold on the scan links and clock skew are left to static timing in the shift mode),
- capture with ``scan_enable`` low, or any test pattern,
- X states, because Verilator simulates two states,
- the chain order against placement, or the rule that no chain ends on a synchroniser's first stage (the floorplan check traces that rule on the placed database).

On the flow's placed netlist (``make scan-shift-placed``, which writes ``3_place.v`` and runs the test with the altered copies on chains ``core2`` and ``core5``) every case gave its expected result, in about 4 minutes. CI runs it there.

Four-state reset simulation
---------------------------

``scripts/reset_xcheck.py`` compiles the RTL of ``design.json`` (or of another design description given with ``--design``, such as ``eco/design.json`` for version 1.2's patched copy) with default parameters in Icarus Verilog 13 (``iverilog -g2012``). The testbench's SRAM model, the kit's Verilog models of the standard cells (for the clock gate that the RTL instantiates) and the small testbench in ``tests/reset_xcheck`` are compiled with it. Every input and every register starts at X. The clocks run at 8.533 ns and 40 ns. At 2 ns both resets are asserted and the other inputs take their idle values:

.. list-table::
   :header-rows: 1

   * - Input
     - Idle value
   * - ``station_sample``, ``station_valid``, ``station_strobe``
     - 0
   * - ``result_ready``
     - 1
   * - ``ring_in``
     - 0x00, the idle byte
   * - ``scan_enable``, ``test_mode``, ``scan_in``, ``scan_ring_in``
     - 0

Each reset is released at a falling edge of its own clock, the core reset after 8 ``core_clk`` cycles and the ring reset after 4 ``ring_clk`` cycles. From 163 ns, when both are released, the testbench samples the control outputs at every rising edge of either clock for 1,000 core cycles (1,213 edges). It reads them before the registers of that edge update, as a receiving register would.

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``station_lock``, ``station_slip``, ``result_valid``
     - 0 or 1 at every edge
   * - ``ring_out``, ``scan_out``, ``scan_ring_out``
     - every bit 0 or 1 at every edge
   * - ``result_data``
     - only at edges with ``result_valid`` high, because the data means nothing otherwise

The script reads the top's output ports from the RTL and fails when the testbench reports neither a check nor an exclusion for one of them. Run it and its test with

.. code-block:: sh

   python3 scripts/reset_xcheck.py [--design JSON] [--build DIR] [--files LIST] [--define NAME=VALUE]
   sh tests/test_reset_xcheck.sh

``--files`` adds a file list after the RTL and ``--define`` passes a macro to the compiler. The testbench instantiates the module named by ``DUT`` (``fringe_engine`` by default).

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Result
   * - The design
     - pass
     - all six control outputs known at all 1,213 edges, in 0.5 s
   * - ``tests/cases/reset_xcheck/unreset_slip.sv``, which drives ``station_slip`` from a register without reset
     - fail
     - ``station_slip`` is X at all 1,213 edges
   * - ``DUT`` naming a module that does not exist
     - fail
     - iverilog stops, and its message is printed
   * - No ``iverilog`` on PATH
     - fail
     - the missing tool is named

Icarus accepts the RTL but prints two kinds of notes, which the script counts. There are 710 about constant part selects in ``always_comb`` blocks (``accumulator_lane``, ``lag_product_array`` and others). Icarus then makes the block sensitive to the whole vector, which costs time but does not change a value. The other 68 are about ``ifnone`` paths in the specify blocks of the kit's cell models, and specify blocks are not simulated. Note also that Icarus 13 returns 1 for ``$isunknown`` of a function result whatever its value, so the testbench copies the value to a variable first.

The simulation does not check:

- outputs while samples, strobes, ring packets or reports are moving, because the inputs stay idle,
- each reset alone or in mid-traffic (the testbench's ``resets`` case covers those, in two states),
- unknowns that the RTL hides, because an ``if`` on X takes the ``else`` branch,
- the netlist, since only the RTL is simulated.

Reset-domain crossings
----------------------

Sign-off's crossing check judges crossings between the two clocks, not between the two resets. ``scripts/reset_crossings.py`` lists the places where one reset clears a register asynchronously while a register that this reset does not reach may sample it. It synthesises the RTL with yosys to word-level flops, traces each flop's clock to ``core_clk`` or ``ring_clk`` through the clock gates and its asynchronous reset to ``core_rst_n`` or ``ring_rst_n`` through ``reset_sync``, with ``test_mode`` and ``scan_enable`` at 0. A flop without an asynchronous reset belongs to the reset of its clock's domain. For every flop it then follows the combinational fan-in of its data and enable back to the source flops, and lists each pair whose source is cleared by a reset that is not the destination's own. A destination that is the first stage of a ``sync_cell`` or ``reset_sync`` is a synchroniser. Every other pair is a data crossing and fails the check unless ``scripts/reset_crossings_allowed.toml`` names it with a reason. An allow entry that matches nothing fails too, as do a yosys error, an unknown cell and a flop whose clock or reset can't be traced.

On the current RTL (``make reset-crossings``) the check traces 8,024 flop bits, finds 9 crossings into synchronisers and two data crossings from three sources, all allowed. The ring's copy of the status (``u_status_sync.status_ring``, 43 bits) takes the core's snapshot, which the core reset clears, and it is cleared itself under ``core_running_ring``, which the core reset lowers asynchronously. Both give the stated limit of status reads in the first ``ring_clk`` cycles of a core reset (*Interface and behaviour*, Dropped report count). ``u_status_sync.snapshot_request`` also depends on ``core_running_ring``. It can go metastable for one edge when the core reset is asserted, but its only reader in the core is held in reset by the same reset, and the ring leaves the request unchanged while ``core_running_ring`` is low, so either settled value is a legal start of the handshake after release.

``tests/test_reset_crossings.sh`` runs the check on the RTL (pass), on a copy in which ``tests/cases/reset_crossings/held_set_async_clear.patch`` restores the ring reset's asynchronous clear of the held settings set (fail), with a stale allow entry (fail) and without yosys (fail). On that copy the listing shows the crossing that the held set's synchronous clear removed::

   data  u_config_sync.pending_set  104  core_rst_n  ring_rst_n  u_config_sync.held_count (8), u_config_sync.held_set (96)  NO

The fan-in is structural, so a path that handshake logic blocks still counts. The check judges the assertion of a reset only, not its release, and does not analyse ``test_mode`` at 1. SRAM inputs and the clock gates' latches are not checked as destinations, because each gate's enable is counted as an input of the flops behind it.

Settings transfer against a ring reset
--------------------------------------

``tests/bench/settings_reset_tb.sv`` is an extra bench of its own that places a ring reset against the core's capture of a settings transfer. After both resets it applies an old set (count 1) and then a new set (count 2, both steps, both thresholds). In each of 48 runs it asserts ``ring_rst_n`` 2 ns before a different ``core_clk`` edge, from three edges before the apply's check byte to 44 after it, holds it for six ``ring_clk`` edges and gives the acquiring strobe inside the reset, so that the plane it starts is the only one that can take the set in flight. That plane must take the old or the new set whole, never the zero set (which only the release gives) and never a mix. Once one run has let the new set through, every later run must, and the new set is required from 320 ns after the check byte (the transfer bound of *Interface and behaviour*, Settings transfer). After the release a restart must start a plane with the zero set. A directed run then takes two planes to their reports and compares the settings count, both thresholds and the peak that the steps move (rate 29, magnitude 1,310, against rate 32 and 1,024 with the zero set). The bench sees the sets through register 0x14 and the reports only, so sign-off runs it as an extra bench in its coverage and mutant checks.

``tests/test_settings_reset.sh`` builds it twice more with ``+define+PROBE_CONFIG_SYNC``, which lets it find the capture edge from ``u_config_sync.take`` and compare ``active_set`` whole at every plane start, and runs both builds on the RTL and on a copy with ``tests/cases/reset_crossings/held_set_async_clear.patch``, which restores the asynchronous clear of the held set. On the RTL both pass. On the copy both fail, because the plane inside the reset takes the zero set when the reset comes in the capture cycle or the one before it::

   probes, held set cleared by the ring reset: SUMMARY FAIL: 49 runs with a ring reset; the plane inside it took old 4, new 42, zero 3, other 0; new required 44, taken 42; ...
   probes, rtl/: SUMMARY PASS: 49 runs with a ring reset; the plane inside it took old 4, new 45, zero 0, other 0; new required 44, taken 44; ...

Two-state simulation clears every bit at once, so the failure shows as the zero set, not as the torn set that silicon could take. The reset-domain crossing listing above shows the cause itself.

Mutant survivors
----------------

Two mutants of an earlier draw changed what is seen at the ports and survived the model's cases, so the testbench catches them with two cases of its own:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - What fails
   * - ``u_core_reset.stage1`` stuck at 1, so the core leaves reset one cycle early
     - ``reset_release``: a core reset in mid-plane, then strobes in cycles *r* + 1 and *r* + 2, where *r* is the first cycle with ``core_rst_n`` high. The first must be ignored and the second acquires with the reset values
     - the mutant acquires at the first strobe, so ``station_lock`` rises one cycle early and the second strobe is a fault
   * - bit 1 of a negated product inverted in lag 19, rate 1 (``g_group[3].g_lag[1]``, ``sum_i``)
     - ``product_signs``: station A carries station B inverted 19 samples later, so every product at lag 19 is negative. The first plane runs both rates at step 0 and the second rate 1 alone
     - the magnitude at lag 19, rate 33 (the rate + 1 neighbour, then the peak) and the rate offset

The sign-off allows twelve runs, so both cases are chained behind related ones (``+test=resets,reset_release`` and ``+test=lag_products,product_signs``). The testbench runs the cases of a list one after the other, with both resets asserted for 64 cycles between them, as at the start of a run.

The mutant draw depends on the RTL. On the current RTL five mutants survive, two of the 30 drawn over all modules and three of the 20 in control logic. None changes anything at the ports under an input that the specification allows, that is with ``scan_enable`` and ``test_mode`` at 0. The check could not prove them within its time limit, so they remain listed as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports cannot see it
   * - ``u_peak_search.u_drain_gate`` enable stuck at 1
     - The gate opens at a normal plane close and shuts after ``report_done``, so every drain, including the edge that hands the report to the result stream, runs on an open clock in the design and in the mutant. Outside a drain the search, neighbour and fit commands are 0, so the extra edges shift zeros through the delay lines and recompute the tree over the bank maxima, the neighbour targets and the threshold flags from registers that no longer change. Every register that a drain reads is written earlier in the same drain: the bank maxima by the search word at address 0, the neighbour magnitudes in the neighbour frame and both fits by their start. The gate only saves power.
   * - ``u_peak_search.u_rate_fit``: bit 0 of the idle value of ``steps`` stuck at 1
     - ``steps`` then rests at 1 instead of 0 between fits. It is read only as the divider's count while ``busy`` is 1 and by the ``steps == 8`` test when idle. ``start`` sets it to 0 before every division, the count reaches 8 only from 7 while busy, and an idle value of 1 never equals 8, so ``offset``, ``quotient`` and ``busy`` follow the same values as in the design.
   * - ``u_bank[2].u_bank.bottom_1`` without reset
     - It loads ``bottom_0``, which the reset holds at 0. The reset synchroniser keeps the core in reset for two ``core_clk`` edges after any release, so ``bottom_1`` is 0 before ``bottom_2`` leaves reset. With ``test_mode`` at 1 a reset pulse between two edges would leave it set, but that is not functional use.
   * - ``u_status_sync.u_snapshot_acknowledge_sync.stage2`` without reset
     - The same holds in the ring domain. Its ``stage1`` is held at 0 by the ring reset, whose synchroniser also holds the ring domain for two ``ring_clk`` edges after a release, and the only reader, the ring side of the snapshot handshake, is in that reset too.
   * - ``u_peak_search.u_lag_fit``: ``steps == 8`` stuck at 1 in the logic of ``offset``
     - The offset then takes the signed quotient in every idle cycle instead of only after the eighth divider step. It already holds that value in every idle cycle: reset and ``start`` clear the quotient and the offset together, the eighth step writes exactly that value, and the quotient and its sign change only on ``start`` or while the divider is busy, when this branch is not reached.

In the mutant group of the sign-off (``signoff run signoff/fringe_engine.toml --only lock,design,bench,coverage,mutants``, run function-1) the catch is 28 of 30 over all modules (survivors: the drain gate and the rate fit's idle count) and 17 of 20 in control logic (``bottom_1``, the acknowledge synchroniser and the lag fit's offset), against the requirements' 26 of 30 and 14 of 20.

Scan enable timing
------------------

Both sign-off modes hold ``scan_enable`` and ``test_mode`` by case analysis, so their own paths are timed by a script of our own. ``scripts/scan_enable_timing.tcl`` reads the final database and sign-off's extracted parasitics of one corner and applies the shift constraints (both clocks at 50 ns, the port budgets, resets and crossings, and ``scan_controls.sdc``) without the case values. ``scan_enable`` then has a budget on each clock, and only the paths into registers of the clock that a budget names are timed. The script finds every ``SCE`` pin of the scan flops and clock gates, reads each pin's clock from the cell, and reports setup and hold per clock and kind of cell. A pin with no timed path from its own clock's budget, or one reached only from the other clock's, fails, and so does a negative slack, a cell with an ``SCE`` pin of an unknown kind, or missing parasitics. A second section does the same for ``test_mode`` into the reset bypass: recovery and removal at the ``RESET_B`` pins behind it and setup and hold at the ``D`` pins of the flops that take a synchronised reset as data. Every other ``RESET_B`` pin must belong to a reset synchroniser or be tied high, and antenna diodes on those nets are counted and left out. ``make scan-enable-timing`` runs it at the slow and fast corners, and ``make signoff`` runs it after the sign-off command.

On release-6's final layout it found 7,342 scan flops and 13 clock gates on ``core_clk`` and 346 scan flops on ``ring_clk``, every ``SCE`` pin timed from its own clock's budget. The worst setup slack was 25.131 ns (slow, ``u_bank[1].u_bank.u_fft.w_negated_im[3]``), and the worst hold slack 0.202 ns on ``core_clk`` and 0.301 ns on ``ring_clk`` (fast). For ``test_mode`` it timed 7,273 ``RESET_B`` and 67 ``D`` pins on ``core_clk`` and 231 and 113 on ``ring_clk``, with removal and hold at least 0.387 ns (fast), and left out the 4 reset synchroniser stages and the 180 ``RESET_B`` pins tied high; that layout has no antenna diode on those nets, where release-5's had 5.

``tests/test_scan_enable_timing.sh`` (``make scan-enable-timing-test``) runs it with the project's constraints and with a copy in which ``ports.sdc`` lacks the two ``ring_clk`` budgets. The copy fails with the 346 ``ring_clk`` ``SCE`` pins, and 344 ``RESET_B`` and ``D`` pins behind the ring's bypass, without a timed path, and the project's constraints pass. CI runs the test on the placed database with ``ESTIMATE=1``, which estimates the parasitics from placement, marks every line and always exits with a failure, so that it is never taken for a pass. With ``SHIFT_PERIOD=2`` setup failed (-4.463 ns on ``ring_clk`` on the placed database), and a missing database or parasitics file stops it with an error.

Supply current density
----------------------

``scripts/check_em.py`` (``make check-em``) holds every segment and via of ``VDD`` and ``VSS`` to the DC limit of its layer in the kit's technology LEF (``DCCURRENTDENSITY AVERAGE``, in mA per um of drawn width for a wire and per cut for a via). The currents are those of sign-off's IR check (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), at the workload's power and with the chip's feed points as sources. ``scripts/em_shapes.tcl`` reads the grid's shapes and vias, the macros' supply pins and the cells' Metal1 rails from the database, and each current row must match one of them. The check fails on a missing file, an unparsed line, a layer without a limit, a row that matches no shape, or any segment or via over its limit.

The solver splits a via array wider than its node pitch (the 4.42 um Via4 arrays on the macro pins) into groups of cuts that its current file does not show, so such a row is judged as one cut, which overstates it. Metal1 rows inside a cell's supply pin are judged at the pin's drawn width (0.26 um), not at the thin strips into which the solver slices the rail and pin.

``tests/test_em.sh`` (in CI) builds four good rows from the placed database and requires them to pass, then requires the check to fail on a copy of the LEF with the Metal1 limit divided by 1,000, on a current file with one rail segment at twice its limit, on an unparsed line, on a missing current file, on a LEF without the Via1 limit and on a segment moved off its rail.

Constraints after the clock tree
--------------------------------

The sessions after the clock tree apply the flow's constraints themselves (``flow/flow_constraints.tcl``, specification, Repair on the routed database). ``tests/test_flow_constraints.sh`` (in CI, after ``make place``) tests that on the placed database, whose clocks it propagates so that the port budgets get reference pins as they do after the tree. Each session runs through ORFS's ``run`` target on one thread:

1. the clock tree stage's way, over ``3_place.sdc``, writes ``stage.sdc``, which must hold the two ``ring_clk`` budgets of ``scan_enable`` with a reference pin;
2. ``::apply_flow_constraints`` over ``stage.sdc`` must refuse it;
3. under valgrind's memory check, the way of the sessions before ``flow/flow_constraints.tcl`` existed (``stage.sdc`` loaded and the flow's constraints sourced over it) must show an invalid read in ``enqueueRefPinInputDelays``; this is the bad input that shows that the check sees the fault;
4. under valgrind, ``::load_constrained``, the routed sessions' way, must reach its slack report with no memory error.

The two valgrind sessions run side by side and take about 15 minutes. A missing database, a missing valgrind, a session that leaves no error summary or no slack line, and a stage SDC without the two budgets are failures. On release-6's placed database (``3_place.odb`` f81d13e5...) every step gave its expected result: the earlier way read freed memory twice in ``enqueueRefPinInputDelays`` and then stopped on signal 11 under valgrind too, and ``::load_constrained`` ran with 0 errors. The slack that the sessions print is that of a placed database with its clocks propagated through the unbuilt tree and no wire parasitics, and is no timing figure of the block.

The test does not show that a session stops without valgrind, since whether the freed memory has been reused by then is chance. It runs on the placed database only, not on the routed ones of the ECO stage.
