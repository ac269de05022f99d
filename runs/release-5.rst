release-5: version 1.2.1
========================

Version 1.2.1 mends two faults of version 1.2 and lays the block out again. A ring reset asserted in the cycle in which the core took the held settings set cleared ``held_set`` and ``held_count`` under the core's capture, so the core could take a set that neither software nor a reset gave. The held set now has no asynchronous reset: it keeps its value through a ring reset and is cleared at the first ``ring_clk`` edge after release, the edge at which the forced transfer raises its request. ``scan_enable`` had its input budget on ``core_clk`` only, so hold at the ``SCE`` pins of the ring chain was never timed. ``scan_enable`` and ``test_mode`` now have a budget on both clocks, and where a mode leaves them free (the flow and the own check) the paths from one clock's budget to the other clock's registers are cut.

The change replaces the reset of 104 scan flops by a tie cell and puts a clear term into each of their data inputs, so it was made as a new run rather than an ECO on version 1.2's database, which this machine no longer held. Register 0x18, version 1.2's ECO, is now part of the RTL.

The flow
--------

``make finish`` with eight threads in an empty build folder, from the flow inputs of commit 9099e8a, 10:10 to 12:24. Synthesis to placement took 5 minutes, the clock tree 12, global routing 14, detailed routing 27 and the ECO stage 54.

.. list-table::
   :header-rows: 1

   * - ECO database
     - Setup / hold (ns)
   * - Routed, before the ECO
     - -0.004 / -0.039
   * - Slew and capacitance round
     - -2.934 / -0.029 (the free ``scan_enable`` path, as in every release)
   * - Timing round 1
     - -0.120 / +0.045
   * - Timing round 2
     - +0.032 / +0.050
   * - Closing slew and capacitance round
     - -0.152 / +0.051 (one endpoint)
   * - Last timing round
     - +0.073 / +0.050
   * - After antenna repair (final)
     - +0.084 / +0.050

The ECO stage stopped once. The extraction session after the closing round crashed in OpenSTA's arrival search (``sta::ArrivalVisitor::enqueueRefPinInputDelays``, signal 11, in a worker thread), while the same script had run four times before on the same constraints. The rest of ``flow/eco.tcl`` from that point (the extraction of the closing round, the last timing round, antenna repair and the copy to ``5_route.odb``) was run by a copy of its last lines through ORFS's ``run`` target in the same build folder with the same thread count. Each of those steps is a session of its own that reads the previous database, so the result is the one that an uninterrupted stage gives.

While the ECO stage ran, commit 2984628 moved the two cuts from ``ports.sdc`` to ``scan_controls.sdc``, because sign-off's exceptions check failed them in the func and shift modes, where they match no path. The flow's constraints are unchanged command for command: ``write_sdc`` of ``fringe_engine_flow.sdc`` on ``4_cts.odb`` gave the same 429 lines before and after, and the func and shift modes lose only the two cuts. The stages were then recorded as up to date for the new inputs (``make eco STAGE_RESTAMP=1``) and the finish stage ran normally.

::

   6_final.gds  40b09e6c6b967f06f1ee63acedd77f89b93eae7b12c59dc468ecda633ee614a3
   6_final.odb  2f83e77c6382e2e10ff9dbaba380a65f1fc2cd458e47dd219f55f709f275e8d3
   3_place.odb  03bd5063d77ec23fa9f6c8b882f55a4960c98d7bd04437cc218f06c825860fe3

REBUILD_RESULT

Sign-off
--------

signoff-17, ``signoff run signoff/fringe_engine.toml --record --only bench,size,placement,routing,slack,exceptions,constrained,power,parasitics,corners,clocks -j 6`` at commit 2984628, wrote the 15 figures of the configuration's row in ``runs/signoff.csv`` (SIGNOFF PARTIAL, 11 groups passed, as a run with ``--only`` is). The whole ``--record`` run was not made, because it runs the kit's extra DRC rules, which took over 50 minutes without ending on version 1.2.

signoff-18, ``signoff run signoff/fringe_engine.toml --release -j 6`` at commit ffcc531 on release-5's layout, 1,930 s:

::

   SIGNOFF PASS fringe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock, the record (17 of 17 figures within 2% of signoff-17) and the nine goals passed with the rest. DRC ran without the kit's extra rules, which ``--release`` skips above 10,000 cells, and did not check density.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-18 (version 1.2.1)
     - signoff-16 (version 1.2, ECO)
     - signoff-10 (version 1.1)
   * - Setup, slow corner
     - +0.346 ns
     - +0.132 ns
     - +0.049 ns
   * - Hold, fast corner
     - +0.050 ns
     - +0.039 ns
     - +0.036 ns
   * - Timed endpoints
     - 46,821
     - 47,022
     - 46,878
   * - Synthesis cells
     - 128,380
     - 128,303
     - 127,927
   * - Cell area
     - 1,169,502 um2
     - 1,177,450 um2
     - 1,175,650 um2
   * - Wire
     - 3.200 m
     - 3.213 m
     - 3.192 m
   * - Power, typical, workload
     - 68.83 mW
     - 69.54 mW
     - 69.40 mW

The last two columns are the rows that signoff-15 and signoff-10 wrote to ``runs/signoff.csv``. The static drop is 0.775 mV on ``VDD`` and 0.682 mV on ``VSS`` at the chip's feeds, the clock-pin slew at most 143 ps, and the core clock's skew 0.934 ns at the slow corner (sign-off's figures). Setup is 0.21 ns better than version 1.2's. The flow's last figure, +0.084 ns, is the path from ``scan_enable`` to the drain clock gate of bank 1 at the functional period, which only the flow's constraints time (``scan_enable`` free). Sign-off holds ``scan_enable`` constant, and its worst path has 0.346 ns.

Own checks
----------

All passed on release-5's layout and signoff-18's results:

- Scan shift through the nine chains of ``6_final.v`` (``make scan-shift-final``): ``SCAN SHIFT PASS: 9 chains, longest 918, 1936 shift cycles``. The core chains hold 917 or 918 flops and the ring chain 346.
- The four-state reset check on the RTL (``make reset-xcheck``): six control outputs known on all 1,213 edges after both releases.
- The floorplan check on ``3_place.odb`` and the bank register check on the flow's synthesis (2,052 bank registers, 0 violations).
- The clock report at both corners with sign-off's parasitics: core insertion 2.313 to 3.537 ns (skew 1.224 ns) slow and 0.947 to 1.473 ns (0.525 ns) fast, ring 0.994 to 1.462 ns slow, every macro clock pin before the earliest of its read registers.
- The supply current density check: 909,176 segments and vias, worst 0.1847 of the limit (Metal1 of ``VDD``).
- The timing of ``scan_enable`` and ``test_mode`` at the 50 ns shift clock (``make scan-enable-timing``), every ``SCE`` pin against its own clock:

::

   PASS slow scan_enable hold ring_clk: 346 scan flop SCE, 0 clock gate SCE, worst slack 0.875 ns at u_ring_reset.stage2$_DFF_PN0_/SCE
   PASS fast scan_enable hold core_clk: 7342 scan flop SCE, 13 clock gate SCE, worst slack 0.136 ns at u_bank[1].u_bank.twiddle_1[0]$_DFF_PN0_/SCE
   PASS fast scan_enable hold ring_clk: 346 scan flop SCE, 0 clock gate SCE, worst slack 0.306 ns at u_ring_reset.stage2$_DFF_PN0_/SCE
   PASS slow scan_enable setup ring_clk: 346 scan flop SCE, 0 clock gate SCE, worst slack 25.143 ns at u_ring.ring_out[0]$_SDFF_PN0_/SCE
   PASS fast test_mode removal and hold core_clk: 7273 flop RESET_B, 67 flop D, worst slack 0.315 ns at u_config_sync.restart_acknowledge$_DFF_PN0_/RESET_B

  Its first run on the final database stopped at an antenna diode on the ``test_mode`` net, which the check did not expect as a load; it now leaves the diodes out and counts them (5). ``make scan-enable-timing-test`` then failed the copy of the constraints without the ``ring_clk`` budgets (346 ``SCE`` pins without a timed path on ``ring_clk``) and passed the project's.

The reset-domain crossing listing (``make reset-crossings``, 8,024 flop bits) passes on the RTL. On a copy with the held set's asynchronous clear restored (``tests/cases/reset_crossings/held_set_async_clear.patch``) it fails on the crossing that the change removed:

::

   before  data  u_config_sync.pending_set  104  core_rst_n  ring_rst_n  u_config_sync.held_count (8), u_config_sync.held_set (96)  NO
           RESET CROSSINGS FAIL: 2 data crossings not allowed, 0 allow entries unmatched, 0 flop bits not traced
   after   RESET CROSSINGS PASS: 8024 flop bits traced, 9 crossings into synchronisers, 2 data crossings from 3 sources, all allowed

The settings reset bench (``tests/test_settings_reset.sh``) passes on the RTL and fails on the same copy, where the plane started inside a ring reset in the capture cycle takes the zero set (``took old 4, new 42, zero 3``).

function-1, ``signoff run signoff/fringe_engine.toml --only lock,design,bench,coverage,mutants -j 4`` on the RTL of commit 9099e8a with the settings reset bench added, passed: lines 99.3% and branches 98.4% by the design's own bench, mutants 28 of 30 over all modules and 17 of 20 in control logic. The draw changed with the RTL. The new survivor, bit 0 of the rate fit's idle ``steps`` value stuck at 1, is equivalent at the ports (the test document gives the reasoning); the other four are those of version 1.1.

Views
-----

views-8, ``make views VIEWS_THREADS=3`` on release-5's layout: the abstract, six Liberty views, netlists, parasitics and constraints passed their checks, and the comparison with the flat block passed in both modes at three corners, 2,976 checks at 122 ports, at most 3.4 ps optimistic and 3.4 ps pessimistic, 0 misses. Version 1.2's views were not on this machine, so the arcs were not compared with them one by one.

Not run
-------

- The kit's extra DRC rules, which ``--release`` skips above 10,000 cells.
- ``make signoff`` as one invocation; its steps ran one by one as above.
