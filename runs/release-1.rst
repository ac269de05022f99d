release-1: make signoff from a clean checkout
==============================================

The release run of version 1.0. A clean clone of the repository was made outside the working folder, with its ``build/`` linked to an empty folder, and ``make signoff`` was run there with the flow's pinned eight threads.

How it ran
----------

- The clone was made at commit 2ae7191. ``make signoff`` built synthesis, floorplan, placement, the clock trees, global and detailed routing there from the empty folder (about 85 minutes).
- While detailed routing ran, the ECO scripts were changed and tested on eco-6's database (below). The run was stopped at the start of its ECO stage, the clone was moved forward to commit fc996e0, which changes only the ECO's scripts, and ``make signoff`` was started again. Each stage hashes the content of its inputs, so synthesis to detailed routing were found up to date and the ECO and final stages ran with the new scripts (ECO 30 minutes, final stage about 20 minutes).
- The sign-off command's timing, clock, electrical and layout groups were run once on the resulting layout (signoff-5, below) and found only the pending rows of signoff-4 failing, under which nothing failed any more. The clone was moved forward to commit e9544e4, which removes ``signoff/pending`` and changes the specification only, and ``make signoff`` was started once more: every flow stage was up to date, and the whole sign-off run with ``--record`` and the project's own checks ran (signoff-6).
- ``make views`` and ``make views-compare`` ran in the same clone beside the sign-off command (views-3).

The layout is therefore the one that a clean checkout of e9544e4 builds: no input of any flow stage differs between 2ae7191 and e9544e4 except the ECO scripts, and the ECO and final stages ran from fc996e0's scripts, which e9544e4 carries unchanged.

ECO
---

The ECO of commit fc996e0 (``flow/eco_fixes.tcl``) adds two targeted repairs to the resizer's own:

- Slew and capacitance. On the routed database ``repair_design`` judges the wires that it changes by wire-load models (``EST-0027``), and it counted five ``sg13g2_o21ai_1`` drivers on wires of 300 um and more as repaired while they stayed at up to 3.28 ns against 2.51 ns (signoff-4). Each net over 85% of the slew or capacitance limit on its extracted wire now gets the next larger drive of its driver's cell, or a ``sg13g2_buf_8`` beside a driver that has none.
- Setup. In eco-6 the timing rounds' pin swaps read +0.05 ns in the session and lost it once the nets were routed again, so the same endpoint came back at -0.106 ns in every round. A register that misses setup by at most 0.3 ns, and has 0.5 ns of setup slack on its own launch paths and 0.4 ns of hold slack at its inputs, now gets three ``sg13g2_buf_1`` at its clock pin before the sizing. One such buffer, tried alone on eco-6's database, moved its worst endpoint from -0.106 to -0.030 ns.

The macro clock climb of commit 2ae7191 goes up to eight levels, until each macro's clock pins lead every read register by 40 ps on the placement estimate.

Each ECO round's slack on its own extraction (setup and hold at the slow and fast corners, ns):

.. list-table::
   :header-rows: 1

   * - Database
     - eco-7 (eco-6's placement and routing, scripts fc996e0)
     - release-1
   * - Routed, before the ECO
     - -0.316 / -0.053
     - -0.351 / -0.014
   * - Slew and capacitance round
     - 23 drivers sized, 31 nets buffered
     - 20 drivers sized, 26 nets buffered
   * - Timing round 1
     - 3 registers' clocks delayed; +0.100 / +0.049
     - 3 registers' clocks delayed; +0.072 / +0.049
   * - Closing slew and capacitance round
     - 4 sized, 2 buffered; +0.090 / +0.047
     - 5 sized, 2 buffered; +0.076 / +0.049
   * - After antenna repair (final)
     - +0.092 / +0.048
     - +0.077 / +0.049

The first slew round reads -2.7 to -3.1 ns at one path group because its buffers make the flow constraints' free ``scan_enable`` path to a clock gate look late; the functional mode holds that pin, and the timing round sizes it away, as in eco-5 and eco-6. The registers whose clocks were delayed in release-1 are bank 3's FFT registers ``difference_im[15]`` and ``difference_im[16]`` (-0.296 and -0.282 ns) and its write register ``write_data[12]`` (-0.076 ns); their own launch paths had 0.85, 0.86 and 6.8 ns of setup slack and their inputs 1.5 to 1.7 ns of hold slack.

Flow figures of release-1 (slow corner, estimates at sign-off's 1.12 capacitance scaling before routing): setup -0.205 ns after the clock tree's repair, -0.571 ns after the global route's repair, no global-route overflow; clock tree 11.6 minutes, global route 13.5, detailed route 34.0.

The pictures show the final layout by unit without fill, the routing congestion and the worst setup path from ORFS's final report. The worst setup path of signoff-5 (+0.077 ns) still runs inside bank 3's FFT, from a twiddle register (``w_negated_im[5]``) through the multiplier into the write register ``write_data[15]``; the picture is ORFS's own choice of worst path.

.. image:: release-1-units.png
   :width: 600

.. image:: release-1-congestion.png
   :width: 600

.. image:: release-1-worst_path.png
   :width: 600

signoff-5
---------

``signoff run signoff/fringe_engine.toml --only slack,clocks,electrical,antenna,routing,placement,crossings,sdc,parasitics,corners,constrained,exceptions --out build/signoff/quick`` in the clone at fc996e0 (about 300 s). Every item of the layout passed: setup +0.077 ns and hold +0.049 ns over both modes and three corners, no pin over slew or capacitance, clock-pin slew within 150 ps. The groups failed only on the five rows of ``signoff/pending`` under which nothing failed any more. The own clock report on these parasitics passed: at the slow corner core insertion 2.011 to 2.940 ns (skew 0.929 ns, of which about 0.23 ns is the three delayed registers) and every macro clock pin 0.05 to 0.59 ns ahead of its earliest read register; at the fast corner 0.867 to 1.300 ns (skew 0.434 ns) and every macro pin 0.02 to 0.24 ns ahead.

signoff-6
---------

``signoff run signoff/fringe_engine.toml -j 8 --record --out build/signoff/fringe_engine``, started by ``make signoff`` in the clone at commit e9544e4 on the layout above, every group in both modes at the slow, typical and fast corners. It took 2 hours 13 minutes, of which DRC took 7,930 s in parallel with the rest, and wrote ``runs/signoff.csv``.

::

   PASS  design, bench (16 of 16), size, structure, crossings (7 of 7), placement,
         equiv, antenna, coverage, parasitics, electrical (19 of 19), slack (39 of 39),
         corners (12 of 12), grid (7 of 7), clocks (16 of 16), exceptions,
         constrained (19 of 19), sdc (21 of 21), macros (7 of 7), gatesim (24 of 24),
         power, routing, ir, mutants, rtl, lvs (10 of 10), drc (3 of 3), goals (8 of 8)
   N/A   rebuilt, frozen, levels, faults, record (written, not compared)
   N/A   lock         (nothing to compare outside the project's folder)
   SIGNOFF PASS fringe_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lies outside the project's folder, so the lock check had nothing to compare there; ``signoff run signoff/fringe_engine.toml --only lock`` in the working checkout passed (2 of 2 items). Figures: setup +0.077 ns and hold +0.049 ns over 46,876 timed endpoints; IR drop 0.078% on VDD (0.94 mV) and 0.059% on VSS (0.70 mV); 89.21 mW at the typical corner on the bench's workload run; coverage 99.3% of lines and 98.4% of branches; mutants 29 of 30 and 17 of 20 caught; 0 antenna nets; DRC with 862 KLayout rules and LVS clean. DRC left the macros as black boxes and did not check density.

The project's own checks beside it (``scripts/signoff.sh``) passed: the scan shift through all nine chains of the final netlist, the four-state reset check, the floorplan check, the bank register check, and the clock report on signoff-6's parasitics, with the figures of signoff-5. ``make check-withdrawn`` in the clone passed on the build (141 files).

signoff-7
---------

``signoff run signoff/fringe_engine.toml --release -j 8 --out build/signoff/release -D results=<the clone's build>/flow/results/ihp-sg13g2/fringe_engine/base`` in the working checkout at commit 73ad331, on the same layout, after signoff-6 had written ``runs/signoff.csv``. It ended ``SIGNOFF PASS fringe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the lock check (2 of 2) and the record check (17 of 17 figures within 2% of the record) passing, in about 48 minutes; DRC took 1,010 s here against 7,930 s in signoff-6, which ran beside the own checks and the views.
