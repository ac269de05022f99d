Fringe search engine
====================

The fringe search engine correlates the 2-bit sample streams of two stations over ``LAGS`` lags and two trial fringe rates. It accumulates the complex products of each lag and rate into a plane of 32 accumulation periods, transforms each lag's period series to fringe rate with a 32-point FFT, and reports the delay-rate peak with a parabolic fit on both axes. One engine is hardened flat as ``fringe_engine`` on IHP SG13G2, with eight RM_IHPSG13_2P_512x32_c2_bm_bist macros, and the processor places it six times. What is seen at the ports is specified in the interface document. This document describes how the engine is built.

Data flow
---------

Samples enter on the west edge and reports leave on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``station_interface``
     - Registers the station pins, acquires the period timing, drives lock and slip, counts valid words and rebroadcasts samples towards the four lag groups
   * - ``lag_delay_line``
     - Station B history of ``LAGS + 3`` samples with their valid bits
   * - ``fringe_rotator`` (2)
     - Phase accumulator of one trial rate, four phases a cycle, 3-level cosine and sine
   * - ``lag_product_array``
     - ``LAGS`` x 2 complex products of four sample pairs, 13-bit pre-accumulators over a frame of 32 words, hold registers
   * - ``plane_control``
     - Period, frame and slot counters, plane sequence, which macro of each bank accumulates, and the drain sequence
   * - ``bank`` (4)
     - Two ``sram_2p_512x32`` wrappers, the ``accumulator_lane`` and the ``fft_engine`` of one lag group
   * - ``peak_search``, ``parabolic_fit``
     - Maximum over the ``LAGS`` x 64 grid, neighbours, three-point fit with a sequential divider, report beats
   * - ``result_stream``
     - Sending and pending report registers, valid/ready stream
   * - ``ring_interface``, ``config_sync``, ``status_sync``
     - Register ring in ``ring_clk``, settings handshake into the core, status snapshot back
   * - ``reset_sync``, ``sync_cell``, ``clock_gate``
     - Wrappers for the reset synchronisers, two-flop synchronisers and the kit's clock gate

Each cycle carries four samples per station. For every lag and rate the product array sums the four products of the word, adds the sum into a pre-accumulator, and copies the pre-accumulator to a hold register every 32 words. In the next frame the bank's lane reads each cell's word for the current period, adds the hold value with saturation and writes it back five cycles after the read. A plane is 32 periods of 512 cycles. When a plane closes its macros drain: the FFT engines transform each cell's 32 period words in place, the peak search reads every magnitude, the fit interpolates, and the report leaves 4,691 cycles after the closing strobe at 24 lags, well within the 16,384 allowed.

Size
----

``LAGS`` is 24. The requirements plan 28 lags and accept 24 to 32, and the value is chosen once from the first synthesis to bring the cell count nearest the estimate of 31,000 cells, counted without the buffers that ABC leaves. Synthesis counted 65,338 cells at 28 lags and 61,507 at 24 (runs synth-1 and synth-2), so 24 is the value. With each bank's pipeline registers kept apart, the count at 24 lags is 62,382 (run synth-3).

The estimate was about half of what this microarchitecture needs. It left out most of the four FFT datapaths with their twiddle multipliers, the read and write registers of the eight macros, and full scan, which makes every one of the 7,700 flops a mux-D scan flop. The planned size is therefore the measured count at 24 lags, about 62,000 cells and 0.93 mm2 of standard cells. The design is neither padded nor cut to meet the first figure.

Memories
--------

The former design held both planes of a bank in one two-port 1024x32 macro, which the current memory release withdraws. Each bank now has two 512x32 macros, one per plane, and the plane travels with every operation to select the macro on the address side and the read register on the data side. The schedule of the four-bank design is kept exactly, so every latency is the same. A bank holds ``C = 2 ceil(LAGS/4)`` cells of 32 words, 384 words at the 24 lags built, 448 at 28 and 512 at 32.

The schedule in numbers, for ``LAGS`` = 24:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Lane accesses per frame
     - 12 reads, 12 writes
     - one per cell of the bank
   * - FFT per cell
     - 80 butterflies in 10 frames
     - 5 stages x 16 butterflies, 8 per frame of 16 drain slots
   * - FFT per plane
     - 120 frames
     - 12 cells
   * - Peak search
     - 24 frames
     - 384 words at 16 a frame
   * - Neighbours and fit
     - 1 frame, then 40 cycles
     - four reads, divider of 9 steps per axis
   * - Report latency
     - 4,691 cycles
     - B + 32 x 146 + 16 + 3

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - 8.533 ns
     - 50 ns
     - 0.26 ns, 0.05 ns
   * - ``ring_clk``
     - 40 ns, asynchronous to ``core_clk``
     - 50 ns
     - 1.2 ns, 0.05 ns

Every clock-domain crossing goes through ``sync_cell``: the settings request and acknowledgement, the core's request for a set after its reset, the status snapshot handshake, the restart request and the strobe indication for the broadcast restart. Held data (the settings set and the status snapshot) is sampled only while its handshake holds it still. The ring reset does not clear the held settings set, which is cleared at the first ``ring_clk`` edge after release. A core reset can clear the snapshot while the ring samples it, which limits status reads in the first ``ring_clk`` cycles of a core reset (*Interface and behaviour*, Dropped report count). Each reset is asserted asynchronously and released through ``reset_sync`` in its own domain; ``test_mode`` bypasses the synchronisers for scan.

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) stop the FFT engines, peak search and fit while no drain runs, the report registers while no beat is pending, and the core's configuration registers between updates. ``scan_enable`` opens every gate.

Timing exceptions
-----------------

Apart from clocks and port budgets, the constraints hold three kinds of exception: case values on ``scan_enable`` and ``test_mode`` that set the mode, a bound and a hold waiver on the two reset pins, and a bound and a hold waiver in each direction between ``core_clk`` and ``ring_clk``. Where ``scan_enable`` and ``test_mode`` are left free, two false paths also cut their paths from one clock's input delay to the other clock's registers. There is no multicycle path, clock group or disabled arc, so every other path is timed at its clock's period. The sign-off modes are ``func`` and ``shift``. The flow's own constraints (``flow`` below) are those of ``func`` with ``scan_enable`` left free and the two cuts added.

The endpoints were counted by ``scripts/count_exceptions.tcl`` on the final database of run release-5 (``make exceptions``), with the slow-corner Liberty of the cells and macros. For each exception the script gives the timer the exception's own ``-from``, ``-through`` and ``-to`` objects and counts the distinct ends of the paths they select. A false path is lifted while its paths are counted, and so is a case value, whose count is every endpoint reached from its port. Where two exceptions select the same path, both count it. The script fails when a pattern in the constraints matches nothing or an exception covers no endpoint.

.. list-table::
   :header-rows: 1

   * - Mode
     - Timing endpoints
     - With a timed path
   * - ``func``
     - 24,120
     - 23,409
   * - ``shift``
     - 24,120
     - 23,412
   * - ``flow``
     - 31,848
     - 31,110

The endpoints without a timed path are open outputs and the inputs of cells that drive nothing: ``B_DOUT`` of the macros' write ports (256), ``Y`` of the 357 dummy loads that the tree builder hangs on clock nets to balance them (``clkload*``, inverters with an open output) and ``A`` of the antenna diodes, of which the layout holds 125. The reports give these pins by name pattern only, and a query of the same database matched them to the cells. Every diode ends untimed in ``flow``. The other modes hold ``scan_enable`` constant, so neither the ``SCE`` pins nor the 27 diodes on its nets are endpoints there, which leaves 98 untimed diodes in ``func``. In ``shift`` the core reset bound ends at the diodes on the core reset tree, which leaves 93, and the two synchroniser outputs (``u_core_reset.stage2``, ``u_ring_reset.stage2``) also end untimed at the bypass gates, which ``test_mode`` = 1 switches to the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 8 20 28 14 18

   * - Exception
     - Modes
     - SDC line
     - Endpoints covered
     - Reason
     - Proof or check
   * - Scan enable off
     - ``func``
     - ``fringe_engine_func.sdc`` line 10: ``set_case_analysis 0 [get_ports scan_enable]``
     - 7,701 ``*/SCE``, every scan flop and clock gate: ``u_product_array.*`` 3,296, ``u_bank[*].*`` 2,044, ``u_peak_search.*`` 486, ``u_result_stream.*`` 466 and 1,409 in ten other units
     - Scan enable is low in functional operation.
     - Not in sign-off, since both sign-off modes hold ``scan_enable`` constant. The own check ``make scan-enable-timing`` times its paths to every ``SCE`` pin against the pin's own clock at the 50 ns shift clock on sign-off's parasitics, at the slow and fast corners, and ``make signoff`` runs it. The flow's constraints also time them at the functional periods during implementation. The shift paths into ``SCD`` stay timed here.
   * - Scan enable on
     - ``shift``
     - ``fringe_engine_shift.sdc`` line 10: ``set_case_analysis 1 [get_ports scan_enable]``
     - The same 7,701 ``*/SCE``
     - Shift holds scan enable high for the whole test.
     - As for scan enable off. The functional ``D`` paths stay timed here.
   * - Reset bypass off
     - ``func``, ``flow``
     - ``fringe_engine_func.sdc`` line 11 and ``fringe_engine_flow.sdc`` line 13: ``set_case_analysis 0 [get_ports test_mode]``
     - 7,684: ``*/RESET_B`` of 7,504 flops, and 180 ``D`` pins that take a synchronised reset as data (``u_config_sync.*`` 105, ``u_result_stream.*`` 65, ``u_ring.*`` 8, ``u_station.*`` 2)
     - The resets come from their synchronisers in functional operation.
     - ``test_mode`` is static for a whole test (Integration notes, Scan). The own check ``make scan-enable-timing`` times its paths into these pins at the shift clock, and the bypass from the reset pins is timed in ``shift``.
   * - Reset bypass on
     - ``shift``
     - ``fringe_engine_shift.sdc`` line 11: ``set_case_analysis 1 [get_ports test_mode]``
     - The same 7,684
     - Scan test drives the resets straight from the pins.
     - Static port, as above. The synchronised resets are timed in ``func``.
   * - Core reset bound
     - all
     - ``resets.sdc`` line 8: ``set_max_delay -ignore_clock_latency -from [get_ports core_rst_n]``, half the core period
     - ``func``, ``flow``: 3, ``u_core_reset.stage1/RESET_B``, ``u_core_reset.stage2/RESET_B`` and the bypass gate input ``_*_/A_N``, where ``test_mode`` = 0 stops the path. ``shift``: 7,349, ``*/RESET_B`` of 7,277 flops, 67 ``D`` pins and the inputs of 5 antenna diodes on the core reset tree
     - The reset is asserted asynchronously, so only the wire to the reset pins is bounded.
     - A bound below the period (4.27 ns, 25 ns in ``shift``) hides no path.
   * - Ring reset bound
     - all
     - ``resets.sdc`` line 9: as line 8 for ``ring_rst_n``
     - ``func``, ``flow``: 3, ``u_ring_reset.stage1/RESET_B``, ``u_ring_reset.stage2/RESET_B`` and the bypass gate input. ``shift``: 344, ``*/RESET_B`` of 231 flops and 113 ``D`` pins (``u_config_sync.*``, ``u_ring.*``)
     - As for the core reset.
     - A bound below the period (20 ns, 25 ns in ``shift``).
   * - Reset hold waiver
     - all
     - ``resets.sdc`` line 12: ``set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]``
     - ``func``, ``flow``: 4, ``RESET_B`` of ``u_core_reset.stage1`` and ``stage2`` (inside ``core_clk``) and of ``u_ring_reset.stage1`` and ``stage2`` (inside ``ring_clk``). ``shift``: 7,686, ``*/RESET_B`` of 7,506 flops and the 180 ``D`` pins
     - Release is synchronised inside, so the pin has no hold relation to the clock.
     - ``func``, ``flow``: the proof below, and the testbench's beat and status checks in the ``reset_release`` and ``resets`` cases. ``shift``: both resets are held high while shifting (Integration notes, Scan), as in the scan shift simulation. No check covers the chip's test program.
   * - Crossing bound, core to ring
     - all
     - ``crossings.sdc`` line 7: ``set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]``, the faster period
     - 50 in every mode: ``stage1/D`` of ``u_config_sync.u_acknowledge_sync``, ``u_restart_acknowledge_sync``, ``u_want_sync``, ``u_status_sync.u_snapshot_acknowledge_sync`` and ``u_strobe_seen_sync``, ``u_status_sync.status_ring[*]/D`` (43), and ``RESET_B`` of ``u_status_sync.u_core_running_sync.stage1`` and ``.q``. No ``SCE`` pin is among them in ``flow``, because the scan control cuts below take precedence over the bound.
     - The clocks are asynchronous. The bound keeps the skew between held bits within one cycle of the faster clock.
     - Between clocks. Sign-off's crossing check judges each one against its scheme (synchroniser, qualified word, reset).
   * - Crossing bound, ring to core
     - all
     - ``crossings.sdc`` line 8: as line 7 from ``ring_clk`` to ``core_clk``
     - 108 in every mode: ``u_config_sync.pending_set[*]/D`` (104) and ``stage1/D`` of ``u_config_sync.u_request_sync``, ``u_restart_request_sync``, ``u_status_sync.u_snapshot_request_sync`` and ``u_watch_sync``
     - As line 7.
     - Between clocks, as line 7.
   * - Crossing hold waiver, core to ring
     - all
     - ``crossings.sdc`` line 11: ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]``
     - The endpoints of line 7 in ``func`` and ``flow``. 48 in ``shift``, where the two reset pins of ``u_core_running_sync`` are reached from ``core_rst_n`` and fall under the reset hold waiver
     - The clocks have no phase relation.
     - Between clocks, as line 7.
   * - Crossing hold waiver, ring to core
     - all
     - ``crossings.sdc`` line 12: as line 11 from ``ring_clk`` to ``core_clk``
     - The endpoints of line 8, in every mode
     - As line 11.
     - Between clocks, as line 7.
   * - Scan control cuts
     - ``flow``
     - ``scan_controls.sdc`` line 9: ``set_false_path -from [get_clocks core_clk] -through [get_ports {scan_enable test_mode}] -to [get_clocks ring_clk]``, and line 10 from ``ring_clk`` to ``core_clk``
     - Line 9: 346, the ``SCE`` pins of every ``ring_clk`` flop (``u_ring.*`` 176, ``u_config_sync.*`` 118, ``u_status_sync.*`` 50, ``u_ring_reset.*`` 2). Line 10: 7,355, the ``SCE`` pins of every ``core_clk`` flop and clock gate. ``test_mode`` is held at 0 here, so only the paths of ``scan_enable`` are cut.
     - A path from one clock's budget to the other clock's registers is not a crossing between the clocks.
     - Between clocks. The own check ``make scan-enable-timing``, which reads the same file with both ports free, and the flow's hold repair time each ``SCE`` pin against its own clock's budget.

The reset hold waiver is the only false path inside one clock, because each reset pin is timed against its own domain's clock. In functional operation it covers the four synchroniser flops alone. Both stages are cleared by the pin, and after release ``stage1`` loads 1 and ``stage2`` loads ``stage1``. A release that misses the removal time of ``stage1`` leaves it low, or metastable, for one cycle, which ``stage2`` resolves as in any two-flop synchroniser. ``stage2`` samples the value that ``stage1`` held before the release, which is 0, so its own removal time cannot change its output. At worst the block therefore leaves reset one cycle later, which the interface document allows (Interface and behaviour, Resets). The ``reset_release`` and ``resets`` cases place strobes and valid words in the first cycles after a release, and the testbench compares every taken beat with the reference model in cycle and data, and the status outputs in every cycle.

Timing budgets
--------------

- A macro read at the slow corner takes 6.56 to 6.70 ns from clock to data, about 6.95 ns with the 5% derate. Of 8.533 ns less 0.26 ns uncertainty about 1.3 ns remains for the wire to the read register and its setup, so the read register sits at the macro pins with no logic in front, and the macro clocks must arrive no later than the read registers' clocks.
- Station inputs have 8.533 - 5.55 - 0.26 = 2.72 ns from pin to register, and the status outputs the same from register to pin. Only pin registers stand there, and the samples are rebroadcast through replicated registers over the next cycles.
- ``result_ready`` has 8.533 - 3.84 - 0.26 = 4.43 ns to its register at the east edge.
- The ring pins have 40 - 16 - 1.2 = 22.8 ns, ample for the decode between ``ring_in`` and ``ring_out``.
- No stage of the lane, butterfly, magnitude or comparator exceeds about 6.5 ns of logic at the slow corner, counting the scan mux of about 0.18 ns.
- Macro input hold binds at the slow corner: about 1.0 ns on DIN and ADDR and 0.5 ns on the enables, against a clock-to-output of 0.36 ns. Hold is repaired at both corners, with about two delay cells budgeted for each of the roughly 430 timed macro inputs (about 14,000 um2 over the four channels).

Floorplan
---------

The outline is a rectangle 1.5 wide to 1 tall at 52% starting utilisation, counting standard cells and macros over the core. The plan assumed about 0.5 mm2 of cells, which gave a core near 2,240 x 1,490 um. Synthesis at 24 lags gives 925,197 um2 of cells without ABC's buffers (run synth-3), so with the 1,205,201 um2 of macros the core needs 4.10 mm2. It is drawn at 2,479.20 x 1,651.86 um (5,165 sites by 437 rows), with margins of 10.08 and 11.34 um, so the die is 2,499.36 x 1,674.54 um. The outline was first fixed at 2,510.40 x 1,674.54 um (die 2,530.56 x 1,697.22 um) from the 28-lag synthesis, and was drawn again when ``LAGS`` moved to 24.

The eight macros (685.49 x 219.77 um, pins on one long edge, Metal1 to Metal4 blocked) fill the east 1,410 um as a 2 x 2 array of bank sandwiches. In each bank the plane 0 macro (R0, pins down) sits above the plane 1 macro (MX, pins up), so both face one horizontal channel of about 180 um that holds the bank's read registers, lane, FFT engine and write registers. Bit *i* of both planes lines up, so the plane select is short. Banks 0 and 2 form the west column and banks 1 and 3 the east column, with channels in line, so the east column's lanes are fed through the west column's channel. The channel between the bank rows holds the peak search, fit and result stream and reaches the east edge, where the result pins sit at mid height.

The west 1,100 um holds the station interface at mid height on the west edge, the rotators and lag line next to it, and the four product-array groups, each level with its bank's channel. The ring interface, configuration registers and synchronisers sit in the north-west corner under the north pins. The north edge carries 40 pins, all over the west region, because only Metal5 is open over the top macros.

Power grid
----------

The grid uses Metal1 rails and TopMetal1 vertical stripes, with Metal5 horizontal stripes over the macros, and the block's supply pins on TopMetal1. Over each macro the Metal5 stripes cross its upright Metal4 VDD!, VDDARRAY! and VSS! pins. TopMetal2 is left to the chip, and signals route on Metal1 to Metal5. The static drop must stay within 3% on each rail, with the DC current density of every segment and via within the technology LEF's limits.

We assume the chip feeds the block from horizontal TopMetal2 straps 10 um wide, one of each net in every 200 um of height, with vias at each crossing with a TopMetal1 stripe of the same net. Sign-off holds the supply at exactly those crossings. Each net's TopMetal1 stripes stand 50.4 um apart, so the current of a Metal1 rail flows at most 25.2 um to a via stack, and the drop is mostly in the rails. With the chip's feeds the drop was 0.94 mV on ``VDD`` and 0.76 mV on ``VSS``, against 0.94 and 0.70 mV with every stripe fed along its length (signoff-8 and signoff-6). The worst current density is 24% of the limit, on Metal1 at the supply pin of a clock buffer (em-1).

The drop figure for the chip is sign-off's. From version 1.1.1 the flow's final report runs no drop analysis of its own (``FINISH_VALUES`` in ``flow/flow.mk``). That analysis fed the grid over every TopMetal1 stripe and took its power from the slow corner with OpenSTA's default switching activity, 358 mW in the rebuild of version 1.1 against the workload's 69 mW, so it printed 2.26% on ``VDD`` and 1.90% on ``VSS``, where sign-off gave 0.06% and 0.07% (signoff-12). Repeated with the workload's activity at the typical corner, the same analysis gives 0.19% and 0.15% (run ir-1). ``scripts/flow_ir.tcl`` repeats it with other power and sources.

Where the power goes
--------------------

One engine draws 69.4 mW at the typical corner over the bench's workload run in version 1.1 (signoff-10), against 89.2 mW in version 1.0.1 (signoff-8). The tables come from sign-off's per-instance power, summed by ``make power-breakdown`` (runs power-1 and power-3).

.. list-table::
   :header-rows: 1

   * - Part
     - Version 1.0.1 mW
     - Version 1.1 mW
   * - Scan flops (7,663); on the free-running trunk 4,500
     - 38.9; trunk 33.8
     - 32.1; trunk 27.5
   * - Clock tree repeaters
     - 28.0 (2,132, of them 1,724 ``sg13g2_buf_16``)
     - 14.8 (2,176, of them 146 ``sg13g2_buf_16``)
   * - Other logic, buffers and hold cells
     - 17.1
     - 17.3
   * - Macros (eight)
     - 5.2
     - 5.2
   * - Total
     - 89.2
     - 69.4

Version 1.1 took the clock tree's repeaters down by giving the tree builder smaller buffers for the leaves and the trunk, and the flops' internal power down by the Q-only flop (power-2, power-3). The product array holds 2,044 of the free-running flops (13.9 mW in version 1.1), and they take new data in every cycle. The free-running flops that hold their value through an enable draw only about 1.5 mW, so gating more of the trunk would save little. The internal power of the flops was not split by pin.

Placed database
---------------

Global placement's timing-driven repair inserts buffers and removes those of its round before, and the database's freed slots can come back in one of two orders. The placement is the same either way, but later stages take those slots for their new cells, and the detailed router reads pins in database order, so a build of one commit could end at one of two layouts (rebuild-1, release-6). Placement therefore ends with the renumber stage (``flow/renumber.tcl``): its database is written as DEF and read, after the Liberty, into a new database, in which every object takes its slot in the file's order, with the supply connection rules, the routing layer range (Metal2 to Metal5) and the block's properties carried over as commands. The stage fails unless the new database gives back the same DEF and the same summary of what DEF does not hold. The two placement databases of release-6, which differ in 891 bytes, renumbered to the same ``3_place.odb``.

Clock tree and scan
-------------------

The clock tree holds the Liberty fanout limit of 8, with leaf clusters of at most eight sinks within 60 um and trunk buffers every 100 um. From version 1.1 the tree builder is given its buffers by level: ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` on the trunk and ``sg13g2_buf_16`` at the root and for its balancing buffers. Version 1.0 gave it no list, and it took ``sg13g2_buf_16`` throughout, whose own internal power was two thirds of the tree's 27.6 mW (power-1, power-2). The tree builder gives the sixteen macro clock pins a tree of their own and balances it coarsely, which left them up to 0.5 ns later than the registers that capture their read data. After the tree is built, each macro's two clock pins are therefore put on a buffer of their own (``sg13g2_buf_8`` at the pins), whose input is moved up the register tree from the leaf buffer of the macro's earliest read register until the pins lead every read register by 40 ps at both corners on the placement estimate, eight levels at most. The buffer keeps the long wire to the macro off the tree net. With four levels at most (run cts-6), bank 0's plane 0 macro stopped 35 ps after its earliest read register at the fast corner, and its plane 1 macro, 14 ps ahead on the estimate, was 18 ps late once routed. In release-1 the pins climbed three to eight levels and led their read registers by 0.07 to 0.33 ns at the slow corner and 0.05 to 0.07 ns at the fast one on the placement estimate. Routing can still take that lead away, so after the ECO stage a stage of its own (``flow/clock.tcl`` with ``flow/macro_clock_eco.tcl``) measures each macro's lead on the extracted database and moves the buffer's input one more level up where the lead is below 20 ps at either corner, then routes only the two nets whose pins changed, extracts the result and runs the ECO's timing rounds on it while it misses (below). In release-5 it moved the buffer of bank 0's plane 0 macro, which led by 9 ps at the slow corner and trailed by 7 ps at the fast one. The tree builder also leaves a few flops, mostly lone registers at the macro pins and the ring outputs, directly on trunk nets 300 to 700 um across, where their clock pins saw up to 0.28 ns of slew at the typical corner against the 0.15 ns limit (signoff-3), so each of them gets a leaf buffer of its own (29 in cts-6). The tree builder also balances the branch behind each clock gate apart from the trunk, and the drain clocks of the banks, the peak search's drain clock and the result slots' clocks arrived 0.12 to 0.29 ns before the trunk at the slow corner. Buffers therefore go in ahead of each gate's clock input until the mean arrival of its flops is within half a buffer of the trunk's mean, one to three buffers a gate (run cts-4). The port budgets count from the register nearest the clock's mean arrival (their reference pin), so the constraints are applied again once the tree exists, and timing is then repaired.

Synthesis maps every flop to the Q-only ``sg13g2_dfrbpq_1``, and every flop becomes its mux-D scan twin ``sg13g2_sdfrbpq_1`` (version 1.0 used ``sg13g2_dfrbp_1`` and ``sg13g2_sdfrbp_1``, whose second output ``Q_N`` was unconnected at 7,610 of 7,663 flops and still charged for at each change of Q, power-2). After global placement each domain's flops are ordered along a snake through 40 um strips of the core, and the core snake is cut into eight chains of 917 or 918 flops; the ring chain holds the 346 ``ring_clk`` flops (release-6). Global placement buffers the ports before the chains exist, so the stitcher puts a buffer of its own at each scan input and output pin. No chain crosses a domain, and a chain that would end on a synchroniser's first stage ends one flop earlier. The stitcher writes the chain order beside the placed database, and the scan shift simulation reads it. Chains have no lockup latches, because each stays in one domain, and hold on the shift paths is repaired at the functional period since the flow's constraints leave ``scan_enable`` free.

Repair on the routed database
-----------------------------

Global routing derates Metal2 to 0.65, Metal3 to 0.5 and Metal4 and Metal5 to 0.15, and from version 1.1 runs without the detailed router's pin access: with it, the timing repair after global routing stopped at the same point in two runs of version 1.1's netlist (DRT-9419, the incremental pin access looking for a cell that the repair's own legalisation had moved). Global routing then reaches each pin from the cell's LEF, and the detailed router computes its own pin access as before.

Timing and the electrical limits are judged once more after detailed routing, on parasitics extracted with the sign-off rules and scaled as sign-off scales them, and the last misses are repaired there in rounds, each in a session of its own and each followed by routing of the nets it touched. A first round repairs slew and capacitance, timing rounds repair setup and hold until setup is met and the extracted hold slack is 20 ps or more (the hold window), a closing round repairs slew and capacitance once more, and a last timing round follows where that left a miss or a hold slack within the window. Diodes then go on the nets that break the antenna rule, the result is extracted again, and timing rounds, each with its own antenna repair, follow while it misses or lies within the window, three at most.

Each of these sessions, and the macro clock stage's, measures the reference pins of the port budgets on its own database, so each applies the flow's constraints itself (``flow/flow_constraints.tcl``): it loads the database with an SDC that holds no constraints and applies the flow's once. An SDC written after the tree holds every budget with its reference pin, and the flow's constraints set the ``core_clk`` budget of ``scan_enable`` and ``test_mode`` without ``-add_delay``, which deletes the ports' ``ring_clk`` budget. OpenSTA, as built into the flow's OpenROAD, keeps a deleted input delay in its index by reference pin, and its arrival search then reads the delay from freed memory, so applying the constraints over such an SDC stopped sessions at random. The clock tree stage, which ORFS loads with the placement's SDC, applies them over that SDC, which is written before the tree and has no reference pin, and stops if it has one. ``tests/test_flow_constraints.sh`` shows the freed read under valgrind and the flow's way without it (test document).

- The resizer's buffering stops on the routed database (RSZ-0074), so setup is repaired by sizing and pin swaps. A register that still misses setup by 0.3 ns at most, and has 0.5 ns of setup slack on its own launch paths and 0.4 ns of hold slack at its inputs, gets a chain of three ``sg13g2_buf_1`` at its clock pin first, which delays its capture clock by about 0.23 ns at the slow corner. In release-1 this took three registers of bank 3's FFT and write data from -0.30 ns to met, and in release-2 five, over three rounds.
- The resizer judges the wires that it changes by wire-load models on the routed database, and left weak drivers on wires of 300 um and more over the slew limit. Each net over 85% of the slew or capacitance limit on its extracted wire therefore gets the next larger drive of its driver's cell, or a ``sg13g2_buf_8`` beside a driver that has no larger drive.
- Hold misses that the resizer leaves get a buffer at the endpoint where setup has 1 ns to spare, and so does every endpoint within the hold window on the extracted wires before the resizer changes a net. The resizer judges the nets it changes by estimates, and in release-6's first build of the renumbered flow it took bank 3's ``write_data[25]`` into its plane 0 macro as met while the extraction read +0.014 ns before its round and +0.011 ns after it; on the other placement of release-6 the same input read -0.003 ns after the round.
