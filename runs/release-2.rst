release-2: version 1.0.1 from a clean checkout
==============================================

The release run of version 1.0.1. A clean clone of commit f9b2881 with ``build/`` linked to an empty folder ran ``make signoff`` once, with the flow's pinned eight threads, beside a second clean build (rebuild-1). The flow inputs are those of version 1.0 (commit 3f7f1cb): the RTL, constraints and flow scripts are unchanged.

How it ran
----------

- ``make signoff`` at 22:43. The flow took 134 minutes to GDS, the whole sign-off run with ``--record`` (signoff-8) 138 minutes, of which DRC took 8,115 s, and the own checks ran beside and after it. In all 273 minutes.
- While the flow ran, the clone was moved forward to commit adfa6f5. It adds the chip's feed points to the sign-off configuration, the own checks after the sign-off command (current density, ``scan_enable`` timing), records and documents, and changes no input of any flow stage. The sign-off command and the own checks after it therefore ran from adfa6f5's files. The shell script of ``make signoff`` itself was the one it started with, and takes its lists of own checks from the Makefile.
- After signoff-8 the clone moved to commit 2be62cd. ``make finish`` found every stage up to date and cleared the GDS's write dates (243 headers). ``make views`` and ``make views-compare`` ran there (views-4), and ``signoff run signoff/fringe_engine.toml --release`` ran from the working checkout on the clone's results, so that the lock is compared (signoff-9).

Layout
------

The flow ended at the first of the two layouts of rebuild-1: routed -0.367 / -0.014 ns, after the ECO +0.091 / +0.045 ns. The ECO took three timing rounds where release-1 took one, and delayed the capture clocks of five bank 3 registers (``difference_im[15]``, ``difference_im[16]``, ``write_data[12]``, ``write_data[15]`` and ``write_data[13]``).

.. list-table::
   :header-rows: 1

   * - ECO database
     - Setup / hold (ns)
   * - Routed, before the ECO
     - -0.367 / -0.014
   * - Slew and capacitance round
     - -2.803 / -0.012 (the free ``scan_enable`` path of the flow's constraints, as in release-1)
   * - Timing round 1 (3 registers' clocks delayed)
     - -0.004 / +0.049
   * - Timing round 2 (1 more)
     - -0.012 / +0.049
   * - Timing round 3 (1 more)
     - +0.090 / +0.047
   * - Closing slew and capacitance round
     - +0.094 / +0.044
   * - After antenna repair (final)
     - +0.091 / +0.045

GDS, SHA-256 after the write dates were cleared: ``e02f7e6294ee64aa486febb98bb9cdcc555f43aeaf8ebc3553e86c9905fe2e3a``. The final database's is ``f6018c2f782d835b1ac38afc2967f679ba88dee2b7a034e5914ab7349dcaa653``. Stage 6 run again from this run's ``5_route.odb`` in a folder of its own gave the same final database and netlist byte for byte, and the same GDS once its dates were cleared.

signoff-8
---------

``signoff run signoff/fringe_engine.toml -j 8 --record --out build/signoff/fringe_engine``, started by ``make signoff`` in the clone, every group in both modes at the slow, typical and fast corners. It took 138 minutes, of which DRC took 8,115 s, and wrote ``runs/signoff.csv``.

::

   PASS  design, bench (16 of 16), size, structure, crossings (7 of 7), placement, coverage,
         equiv, antenna, grid (7 of 7), electrical (19 of 19), parasitics, slack (39 of 39),
         corners (12 of 12), clocks (16 of 16), constrained (19 of 19), exceptions, sdc (21 of 21),
         macros (7 of 7), gatesim (24 of 24), power, routing, mutants, ir, rtl, lvs (10 of 10),
         drc (862 rules), goals (8 of 8)
   N/A   lock (no locked limits beside the clone), frozen, rebuilt, levels, faults,
         record (15 figures written)
   SIGNOFF PASS fringe_engine: 28 passed

Setup +0.093 ns (bank 3's FFT ``difference_re[5]`` into ``write_data[14]``), hold +0.045 ns at the fast corner, 46,876 timed endpoints of which 15,938 are under an exception, 89.21 mW, coverage 99.3% of lines and 98.4% of branches, mutants 29 of 30 and 17 of 20. Against ``runs/signoff.csv`` of signoff-6, setup moved from +0.077 to +0.093 ns and hold from +0.049 to +0.045 ns, and every other figure by less than 0.1%.

The IR check held the supply at the chip's 441 ``VDD`` and 392 ``VSS`` feed points: 0.94 mV (0.08%) on ``VDD`` and 0.76 mV (0.06%) on ``VSS``. The current density check on its currents passed (em-1). Own checks:

::

   PASS scan-shift-final       9 chains of the final netlist
   PASS reset-xcheck
   PASS check-floorplan
   PASS check-bank-registers   2052 registers in 4 banks, 0 violations
   PASS clock-report           slow: core_clk 2.007 to 2.938 ns (skew 0.931), ring_clk 0.850 to 1.202 ns;
                               fast: core_clk 0.866 to 1.301 ns (skew 0.435), ring_clk 0.364 to 0.596 ns;
                               16 macro clock pins 0.06 to 0.59 ns (slow), 0.03 to 0.24 ns (fast) ahead
   PASS check-em               worst 0.2425 of the limit (em-1)
   PASS scan-enable-timing     setup +24.970 ns, hold +0.504 ns (slow) and +0.134 ns (fast)
   signoff.sh: flow 134 min, checks 138 min
   signoff.sh: 0 of 8 steps failed

signoff-9
---------

``signoff run signoff/fringe_engine.toml --release -j 8 -D results=CLONE/build/flow/results/ihp-sg13g2/fringe_engine/base --out build/signoff/release``, from the working checkout at commit 2be62cd (whose ``runs/signoff.csv`` is signoff-8's), on the clone's final database and the GDS with its dates cleared. It took 19 minutes (DRC 1,108 s) and ended SIGNOFF PASS with 30 groups passed, lock (3 of 3) and record (17 of 17 figures within 2% of ``runs/signoff.csv``) among them. frozen, rebuilt, levels and faults had nothing to judge.

::

   PASS  lock (3 of 3), design, bench (16 of 16), size, structure, crossings (7 of 7), antenna,
         placement, equiv, coverage, parasitics, electrical (19 of 19), grid (7 of 7), slack (39 of 39),
         corners (12 of 12), macros (7 of 7), clocks (16 of 16), constrained (19 of 19), exceptions,
         sdc (21 of 21), power, routing, gatesim (24 of 24), ir, mutants, lvs (10 of 10), rtl, drc,
         goals (8 of 8), record (17 of 17)
   SIGNOFF PASS fringe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC notes that the kit's extra rules are not run for a release of over 10,000 cells, so the extra rule decks ran only in signoff-8, on the same layout with the GDS's dates still in it.

views-4
-------

``make views`` and ``make views-compare`` in the clone at commit 2be62cd, after ``make finish`` had cleared the GDS's dates, in about five minutes. Every step's check passed:

::

   abstract: PASS 128 pins, 42 with gate area, 84 with diffusion area, obstructions on 6 layers
   liberty: PASS fringe_engine_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib, 126 signal pins, 2 clocks
   check_constraints: PASS fringe_engine_func_raw.sdc reads back with 2 clocks, slow corner setup 0.0928 ns, hold 0.0696 ns
   check_constraints: PASS fringe_engine_shift_raw.sdc reads back with 2 clocks, slow corner setup 17.6935 ns, hold 0.0696 ns
   check_withdrawn: PASS 31 files, none names RM_IHPSG13_2P_1024x32_c2_bm_bist

Each Liberty view against the block's flat timing on four port paths at each corner differed by 12 ps at most (``ring_in[0]`` at the slow corner: setup 16.568 ns flat, 16.556 ns in the view). The views' GDS is the release GDS, ``e02f7e62``.
