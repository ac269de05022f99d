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

Before the macro clock stage below, the layout was:

::

   6_final.gds  40b09e6c6b967f06f1ee63acedd77f89b93eae7b12c59dc468ecda633ee614a3
   6_final.odb  2f83e77c6382e2e10ff9dbaba380a65f1fc2cd458e47dd219f55f709f275e8d3
   3_place.odb  03bd5063d77ec23fa9f6c8b882f55a4960c98d7bd04437cc218f06c825860fe3

A clean clone at commit 2984628, built with ``make finish`` and eight threads in a build folder of its own, computed the same stage hashes as the restamped ones, ran the ECO stage without a crash, and gave ``5_route.odb`` and ``6_final.gds`` byte for byte the same as this run before its macro clock stage. So the continued ECO stage gave what an uninterrupted one gives, and the moved constraints changed nothing in the layout.

Macro clock stage
-----------------

The clock report (below) failed on this layout at the fast corner: the clock pins of bank 0's plane 0 macro arrived 7 ps after the earliest register that captures their read data, and led it by only 9 ps at the slow corner, where the specification asks that the macro clocks arrive no later than the read registers'. Sign-off's timing passed on it (signoff-18 below), since the rule protects the slow corner's read path, which still had room.

Commit 659803e adds a flow stage between the ECO and the finish stage, ``flow/macro_clock_eco.tcl``. It reads the ECO's last database with the ECO's own extraction, measures each macro's lead, and moves the macro's clock buffer one level up the register tree where the lead is below 20 ps at either corner. On this layout it moved one buffer:

::

   macro_clock_eco: u_bank[0].u_bank.u_plane0.u_sram leads its read registers by slow 0.009 ns, fast -0.007 ns
   macro_clock_eco: u_bank[2].u_bank.u_plane0.u_sram leads its read registers by slow 0.144 ns, fast 0.033 ns
   macro_clock_eco: u_bank\[0\].u_bank.u_plane0.u_sram_clock_buffer moved from clknet_4_13_0_core_clk_regs to clknet_3_6_1_core_clk_regs (3 sinks before)
   macro_clock_eco: 1 macros moved, 2 nets routed again

Detailed routing of the two nets ended with no violation, and the finish stage gave the final layout of release-5:

::

   6_final.gds  5bec429d12c77e71d323a8e18ff1faed9228115378984f24bc072b41072a9ba2
   6_final.odb  4ed278322c2c96163c2006ff14e86cd616334a9fd59c544dc0042d6ed30792cf

The same clean clone, moved to commit 659803e, found every earlier stage up to date, ran the macro clock stage (with the same moves) and the finish stage, and gave this ``6_final.gds`` byte for byte.

Sign-off
--------

signoff-17, ``signoff run signoff/fringe_engine.toml --record --only bench,size,placement,routing,slack,exceptions,constrained,power,parasitics,corners,clocks -j 6`` at commit 2984628 on the layout before the macro clock stage, wrote the 15 figures of the configuration's row in ``runs/signoff.csv`` (SIGNOFF PARTIAL, 11 groups passed, as a run with ``--only`` is). The whole ``--record`` run was not made, because it runs the kit's extra DRC rules, which took over 50 minutes without ending on version 1.2.

signoff-18, ``signoff run signoff/fringe_engine.toml --release -j 6`` at commit ffcc531 on the same layout, ended SIGNOFF PASS with 30 groups passed (setup +0.346 ns, hold +0.050 ns, 68.83 mW). signoff-19, the same command at commit 659803e on the final layout, 1,960 s:

::

   SIGNOFF PASS fringe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

In both the lock, the record (17 of 17 figures within 2% of signoff-17) and the nine goals passed with the rest. DRC ran without the kit's extra rules, which ``--release`` skips above 10,000 cells, and did not check density.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-19 (version 1.2.1)
     - signoff-16 (version 1.2, ECO)
     - signoff-10 (version 1.1)
   * - Setup, slow corner
     - +0.420 ns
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
     - 3.199 m
     - 3.213 m
     - 3.192 m
   * - Power, typical, workload
     - 68.79 mW
     - 69.54 mW
     - 69.40 mW

The last two columns are the rows that signoff-15 and signoff-10 wrote to ``runs/signoff.csv``. In signoff-19 the static drop is 0.775 mV on ``VDD`` and 0.682 mV on ``VSS`` at the chip's feeds, the clock-pin slew at most 143 ps, and the core clock's skew 0.914 ns at the slow corner. The worst setup slack rose by 0.074 ns after the macro clock stage; the paths were not compared one by one. The flow's last figure, +0.084 ns, is the path from ``scan_enable`` to the drain clock gate of bank 1 at the functional period, which only the flow's constraints time (``scan_enable`` free). Sign-off holds ``scan_enable`` constant.

Own checks
----------

All passed on the final layout and signoff-19's results:

- Scan shift through the nine chains of ``6_final.v`` (``make scan-shift-final``): ``SCAN SHIFT PASS: 9 chains, longest 918, 1936 shift cycles``. The core chains hold 917 or 918 flops and the ring chain 346.
- The four-state reset check on the RTL (``make reset-xcheck``): six control outputs known on all 1,213 edges after both releases.
- The floorplan check on ``3_place.odb`` and the bank register check on the flow's synthesis (2,052 bank registers, 0 violations). Neither input changed in the macro clock stage.
- The clock report at both corners with sign-off's parasitics: core insertion 2.313 to 3.517 ns (skew 1.204 ns) slow and 0.947 to 1.425 ns (0.478 ns) fast, ring 0.994 to 1.462 ns slow. Every macro's clock pins lead their earliest read register, by 0.144 to 0.519 ns slow and 0.033 to 0.197 ns fast. Bank 0's plane 0 macro now leads by 0.314 and 0.085 ns. On the layout before the macro clock stage the same report failed at the fast corner (``FAIL u_bank[0].u_bank.u_plane0.u_sram/A_CLK 1.134 ns, earliest of 32 read registers 1.127 ns``, and ``B_CLK``).
- The supply current density check: 909,176 segments and vias, worst 0.1847 of the limit (Metal1 of ``VDD``).
- The timing of ``scan_enable`` and ``test_mode`` at the 50 ns shift clock (``make scan-enable-timing``), every ``SCE`` pin against its own clock:

::

   PASS slow scan_enable hold ring_clk: 346 scan flop SCE, 0 clock gate SCE, worst slack 0.875 ns at u_ring_reset.stage2$_DFF_PN0_/SCE
   PASS fast scan_enable hold core_clk: 7342 scan flop SCE, 13 clock gate SCE, worst slack 0.202 ns at u_bank[1].u_bank.twiddle_1[0]$_DFF_PN0_/SCE
   PASS fast scan_enable hold ring_clk: 346 scan flop SCE, 0 clock gate SCE, worst slack 0.306 ns at u_ring_reset.stage2$_DFF_PN0_/SCE
   PASS slow scan_enable setup ring_clk: 346 scan flop SCE, 0 clock gate SCE, worst slack 25.144 ns at u_ring.ring_out[0]$_SDFF_PN0_/SCE
   PASS fast test_mode removal and hold core_clk: 7273 flop RESET_B, 67 flop D, worst slack 0.381 ns at u_config_sync.restart_acknowledge$_DFF_PN0_/RESET_B

  Its first run on a final database stopped at an antenna diode on the ``test_mode`` net, which the check did not expect as a load. It now leaves the diodes out and counts them (5). ``make scan-enable-timing-test`` failed the copy of the constraints without the ``ring_clk`` budgets (346 ``SCE`` pins without a timed path on ``ring_clk``) and passed the project's.

The reset-domain crossing listing (``make reset-crossings``, 8,024 flop bits) passes on the RTL. On a copy with the held set's asynchronous clear restored (``tests/cases/reset_crossings/held_set_async_clear.patch``) it fails on the crossing that the change removed:

::

   before  data  u_config_sync.pending_set  104  core_rst_n  ring_rst_n  u_config_sync.held_count (8), u_config_sync.held_set (96)  NO
           RESET CROSSINGS FAIL: 2 data crossings not allowed, 0 allow entries unmatched, 0 flop bits not traced
   after   RESET CROSSINGS PASS: 8024 flop bits traced, 9 crossings into synchronisers, 2 data crossings from 3 sources, all allowed

The settings reset bench (``tests/test_settings_reset.sh``) passes on the RTL and fails on the same copy, where the plane started inside a ring reset in the capture cycle takes the zero set (``took old 4, new 42, zero 3``).

function-1, ``signoff run signoff/fringe_engine.toml --only lock,design,bench,coverage,mutants -j 4`` on the RTL of commit 9099e8a with the settings reset bench added, passed: lines 99.3% and branches 98.4% by the design's own bench, mutants 28 of 30 over all modules and 17 of 20 in control logic. The draw changed with the RTL. The new survivor, bit 0 of the rate fit's idle ``steps`` value stuck at 1, is equivalent at the ports (the test document gives the reasoning); the other four are those of version 1.1.

Views
-----

views-8 (``make views VIEWS_THREADS=3`` on the layout before the macro clock stage) and views-9 (the same on the final layout) passed every check: the abstract, six Liberty views, netlists, parasitics and constraints, and the comparison with the flat block in both modes at three corners, 2,976 checks at 122 ports, at most 3.4 ps optimistic and 3.4 ps pessimistic, 0 misses. Version 1.2's views were not on this machine, so the arcs were not compared with them one by one.

Not run
-------

- The kit's extra DRC rules, which ``--release`` skips above 10,000 cells.
- ``make signoff`` as one invocation; its steps ran one by one as above.
- The arcs of version 1.2's views against version 1.2.1's.
