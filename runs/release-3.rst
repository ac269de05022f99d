release-3: version 1.1 from a clean checkout
============================================

The release run of version 1.1. A clean clone of commit 95446c8 with ``build/`` linked to an empty folder ran ``make signoff`` with the flow's pinned eight threads. Version 1.1 changes the flow and nothing in the RTL or the constraints: the clock tree builder is given its buffers by level, and flops map to the Q-only flop and its scan twin (power-2).

How it ran
----------

- ``make signoff`` at 04:38 at commit 95446c8. Synthesis, floorplan, placement and the clock tree ran; global routing then stopped in the repair after it with DRT-9419, at the same point as in an earlier run of the same netlist (run q in power-2), and the first invocation was stopped there.
- Commit d61feae runs global routing without the detailed router's pin access (specification, Repair on the routed database). It changes only the global routing stage's script, so the clone moved to it and ``make signoff`` ran again at 05:12 on the same build folder: synthesis, floorplan, placement and the clock tree were up to date by their content hashes, and the flow ran from global routing to GDS (94 minutes). Synthesis to the clock tree had taken about 26 minutes in the first invocation, so the flow took about 120 minutes in all.
- A second build of d61feae's inputs beside it, from the same placement (run w, six threads in place of eight), reached the same global-route repair result (-0.550 ns at 368 endpoints), the same routed timing and the same figures through the ECO's slew and capacitance round and the edits of its first timing round (1,665 nets touched), and was then stopped.
- The whole sign-off run with ``--record`` (signoff-10) and the own checks followed. ``make views`` and ``make views-compare`` ran beside it (views-5).

Layout
------

Placement is the same database as run q's, byte for byte (``3_place.odb``). After routing, setup met before the ECO for the first time; hold did not.

.. list-table::
   :header-rows: 1

   * - ECO database
     - Setup / hold (ns)
   * - Routed, before the ECO
     - +0.019 / -0.135 (slow corner: a scan path from a result slot's gated branch into bank 1's lane, and two station inputs)
   * - Slew and capacitance round
     - -1.852 / -0.128 (the free ``scan_enable`` path of the flow's constraints, as in release-1 and release-2)
   * - Timing round 1 (no capture clock delayed, 5 hold buffers, 1 endpoint mended)
     - +0.022 / +0.036
   * - Closing slew and capacitance round
     - +0.035 / +0.025
   * - After antenna repair (final)
     - +0.049 / +0.036

GDS, SHA-256 with the write dates cleared: ``5c71d8194e39c3c3c3f2b715e408c888c7d8aea40d1f7eadf9847ec36e2198b0``. The final database's is ``ed5b7664f57990e9394e7d029c39717f38f4c7a4f7030bcc3b991a3e2f65700f``.

signoff-10
----------

``signoff run signoff/fringe_engine.toml -j 8 --record --out build/signoff/fringe_engine``, started by ``make signoff`` in the clone, every group in both modes at the slow, typical and fast corners. It took 156 minutes with the own checks, of which DRC took 9,137 s, and wrote ``runs/signoff.csv``.

::

   PASS  design, bench (16 of 16), size, structure, crossings (7 of 7), placement, parasitics, equiv,
         electrical (19 of 19), slack (39 of 39), antenna, corners (12 of 12), coverage, grid (7 of 7),
         constrained (19 of 19), clocks (16 of 16), exceptions, macros (7 of 7), sdc (21 of 21),
         gatesim (24 of 24), power, routing, mutants, rtl, ir, lvs (10 of 10), drc, goals (9 of 9)
   N/A   lock (no locked limits beside the clone), frozen, rebuilt, levels, faults,
         record (15 figures written)
   SIGNOFF PASS fringe_engine: 28 passed

Setup +0.049 ns (slow corner), hold +0.036 ns (fast corner), 46,878 timed endpoints of which 15,942 are under an exception, power 69.40 mW (internal 47.83, switching 21.55, leakage 0.02; clock 14.85, sequential 32.13, combinational 17.26, macros 5.17), worst clock-pin slew 117 ps, coverage 99.3% of lines and 98.4% of branches, mutants 29 of 30 and 17 of 20. The goal on ``power_mw`` (at most 71.4 mW) passed with the other eight goals. The IR check held the supply at the chip's 441 ``VDD`` and 392 ``VSS`` feed points: 0.75 mV (0.06%) on ``VDD`` and 0.82 mV (0.07%) on ``VSS``. Against signoff-8 (version 1.0.1): setup from +0.093 to +0.049 ns, hold from +0.045 to +0.036 ns, power from 89.21 to 69.40 mW, cell area from 1,258,711 to 1,175,650 um2.

Own checks, run by ``make signoff`` beside and after the sign-off command:

::

   PASS scan-shift-final       9 chains of the final netlist
   PASS reset-xcheck
   PASS check-floorplan        7,663 flops, all sg13g2_sdfrbpq_1 or sg13g2_sdfrbpq_2, on 9 chains
   PASS check-bank-registers   2052 registers in 4 banks, 0 violations
   PASS clock-report           slow: core_clk 2.455 to 3.525 ns (mean 2.858, skew 1.070), ring_clk 0.892 to 1.285 ns;
                               fast: core_clk 1.025 to 1.481 ns (mean 1.189, skew 0.457), ring_clk 0.365 to 0.581 ns;
                               16 macro clock pins 0.17 to 0.59 ns (slow), 0.05 to 0.21 ns (fast) ahead
   PASS check-em               worst 0.1823 of the limit (Metal1, VDD at a leaf clock buffer's supply pin)
   PASS scan-enable-timing     setup +25.176 ns, hold +0.506 ns (slow) and +0.199 ns (fast)
   signoff.sh: flow 92 min, checks 156 min
   signoff.sh: 0 of 8 steps failed

The flow time that ``signoff.sh`` prints counts only the second invocation. The power breakdown of this layout is power-3; the hand-off views are views-5.

signoff-11
----------

``signoff run signoff/fringe_engine.toml --release -j 8 -D results=CLONE/build/flow/results/ihp-sg13g2/fringe_engine/base --out build/signoff/release11``, from the working checkout at commit 11576c1 (whose ``runs/signoff.csv`` is signoff-10's), on the clone's final database and GDS. It took 18 minutes (DRC 1,045 s; the kit's extra rules, which ran in signoff-10 on the same GDS, are skipped here for a layout of more than 10,000 cells) and ended SIGNOFF PASS with 30 groups passed, lock and record (17 of 17 figures within 2% of ``runs/signoff.csv``) among them, and the goal on ``power_mw`` with the other eight. frozen, rebuilt, levels and faults had nothing to judge.

::

   SIGNOFF PASS fringe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

In both runs the DRC check notes that it did not check density and did not look inside the kit's macros.
