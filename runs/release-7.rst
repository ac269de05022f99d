release-7: version 1.2.3
========================

Version 1.2.3 is version 1.2.2's layout from a flow that reaches it in one ``make signoff`` from a clean checkout. With version 1.2.2's commit, a clean build on another machine stopped in the ECO stage every time, in the extraction session after timing round 2 (4 of 4 runs):

::

   Signal 11 received
    3# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)
    4# sta::ArrivalVisitor::seedArrivals(sta::Vertex*)
   Error: eco.tcl, 48 child killed: segmentation violation

so ``make finish`` stopped there and ``make signoff`` ended with "the flow did not reach GDS". The same stop had struck builds here at random: once in release-5's ECO stage and three times in release-6's builds.

Cause
-----

The sessions of the ECO stage and of the macro clock stage loaded their database with ``5_1_grt.sdc`` and then sourced the flow's constraints again, since the port budgets count from a register nearest each clock's mean arrival on the session's own tree. ``5_1_grt.sdc`` already holds both budgets of ``scan_enable`` and ``test_mode``, the ``ring_clk`` one with a reference pin. ``ports.sdc`` sets their ``core_clk`` budget without ``-add_delay``, which in OpenSTA deletes the port's other input delays. OpenSTA takes a deleted delay out of its indexes by port and leaf pin and frees it, but leaves it in the index by reference pin, and the arrival search at that pin reads it. Whether that stops the session depends on how the freed memory has been reused.

``tests/test_flow_constraints.sh`` shows it on release-6's placed database under valgrind's memory check, on one thread: the earlier sessions' way read freed memory twice, in ``enqueueRefPinInputDelays`` and in ``dbNetwork::vertexId`` called from it, and then stopped on signal 11 under valgrind too (test document).

Change
------

``flow/flow_constraints.tcl`` holds the one way in which the sessions after the clock tree apply the constraints (specification, Repair on the routed database). ``::load_constrained`` loads a routed database with an SDC that holds no constraints and applies the flow's once, so no input delay is ever deleted; the ECO's extraction and repair sessions and the macro clock stage's session use it. ``::apply_flow_constraints`` refuses a loaded SDC with an input delay that has a reference pin; the clock tree stage, which ORFS loads with ``3_place.sdc``, uses it. Every budget stays as it was, the ``ring_clk`` budget of both ports included. Under valgrind ``::load_constrained`` ran with no memory error, and on release-6's ``5_4_eco_2.odb`` with eight threads ``flow/eco_extract.tcl`` read setup +0.052 ns and hold +0.050 ns, that round's figures in release-6.

The build
---------

A clean clone of commit a7f5582 with ``build/`` linked to an empty folder ran ``make signoff`` as one invocation, with eight threads (``FLOW_THREADS`` unset).

Synthesis to placement took 14 minutes. Placement's database was this time the second of release-6's two (``3_5_place_dp.odb`` ``4e1de118...``), and the renumber stage gave release-6's ``3_place.odb`` (``f81d13e5...``). Every later database was release-6's byte for byte: ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``, each ECO round's, ``5_5_clock.odb`` and ``6_final.odb``, and the SDC that the ECO stage wrote last (``5_route.sdc``) too, so the sessions timed the same constraints as before. The extracted parasitics differ from release-6's only in their date line. No session stopped. The ECO stage and the macro clock stage read, on their own extraction:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup / hold (ns)
   * - Routed, before the ECO
     - -0.129 / -0.045
   * - Slew and capacitance round
     - -2.921 / -0.079
   * - Timing round 1 (18 endpoints mended by the window)
     - -0.135 / +0.047
   * - Timing round 2 (the session that stopped elsewhere comes after it)
     - +0.052 / +0.050
   * - Closing slew and capacitance round
     - -0.180 / +0.046
   * - Last timing round
     - +0.057 / +0.050
   * - After antenna repair
     - +0.066 / +0.050
   * - Macro clock stage (bank 0's and bank 3's plane 0 macros moved up one level)
     - +0.066 / -0.011
   * - Its mending round, with antenna repair (2 endpoints mended)
     - +0.067 / +0.050

The flow reached GDS after 3 hours 1 minute (05:34 to 08:35), beside the test runs of the change and a sign-off run (below):

::

   6_final.gds  190f87c51d0e3aab974d6646e734f67a7a31c028d156b39508a6dc8410ec28f2   (release-6's)
   6_final.odb  4db1549a54b075b70523c56df1fade5fa641e146219c7c649bdf877a361079a9   (release-6's)

Since ``6_final.odb`` is release-6's, views-11 and release-6's layout picture stand for this layout.

Sign-off
--------

``make signoff`` then ran the own checks that need no sign-off results beside the sign-off command, and all passed: ``bench-source``, ``scan-shift-final`` (nine chains), ``reset-xcheck``, ``reset-crossings``, ``check-floorplan`` and ``check-bank-registers``.

signoff-24, ``signoff run signoff/fringe_engine.toml --release -j 5 --out build/signoff/release``, ran in the same clone beside ``make signoff``'s own run, on the same build with version 1.2.2's record, in about 30 minutes:

::

   figures: bench_loop_latency_cycles=5 bench_report_latency_cycles=4691 synth_cells=1.2838e+05 die_area_um2=4.1853e+06 core_area_um2=4.0953e+06 cell_area_um2=1.1699e+06 wire_length_um=3.1982e+06 power_mw=68.773 period_ns=8.533 setup_slack_ns=0.30568 hold_slack_ns=0.050383 timed_endpoints=46816 exceptions=11 excepted_endpoints=16020 max_delays_ns=107.8
   SIGNOFF PASS fringe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

These are signoff-22's figures. The own checks that read sign-off's results, run by hand on signoff-24's, passed with release-6's figures: the clock report (core 2.290 to 3.389 ns at the slow corner and 0.939 to 1.396 ns at the fast one; macro clock pins 0.024 to 0.195 ns ahead of their earliest read register at the fast corner), ``check-em`` (worst 18.1% of the limit, Metal1 of ``VDD``) and ``scan-enable-timing`` (setup at least 25.131 ns, hold 0.202 ns on ``core_clk`` and 0.301 ns on ``ring_clk``, ``test_mode`` removal and hold at least 0.387 ns).

signoff-23, the sign-off command that ``make signoff`` started (``signoff run signoff/fringe_engine.toml -j 8 --record --out build/signoff/fringe_engine``, at 08:36), had passed every group but the DRC at 09:40, and one deck of the kit's extra rules was still running at 11:27, 2 hours 44 minutes after the DRC began, when this record was written. Its verdict, the record it writes and the own checks after it are not in this record.

CI
--

``.ci/run`` ran whole in a clean clone of commit a853382 with ``build/`` linked to an empty folder and an empty ``HOME``, beside signoff-23: 22 steps passed, none failed, no listed miss, in 47 minutes. ``tests/test_flow_constraints.sh`` passed there on the clone's own placed database, with the results given in the test document.

Version 1.2.3 is commit 6205a61, which added this record with signoff-24's verdict.
