Runs
====

Each row is one run that decided something. Figures come from the run's own reports; a dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - bench-1
     - 4aeca7e
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench-1.rst``
   * - place-1
     - 4aeca7e
     - detailed placement
     - -0.32
     - -1.69
     - -0.65
     - -
     - -
     - 71.6% of 3.34 mm2
     - ``place-1.rst``
   * - synth-1
     - 3c091db
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2.88 mm2 with macros
     - ``synth-1.rst``
   * - synth-2
     - f004a4b
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 65,338 cells without ABC's buffers
     - ``synth-2.rst``
   * - place-2
     - 609d402
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - 57.3% of 4.20 mm2
     - ``place-2.rst``
   * - cts-1
     - f004a4b
     - clock tree and repair
     - -0.19
     - -0.7
     - 0.05
     - -
     - -
     - -
     - ``cts-1.rst``
   * - route-1
     - f004a4b
     - detailed route and ECO
     - -1.071 before ECO, +0.044 after (nominal RC)
     - -7.43 before ECO, 0 after
     - -0.143 before ECO, +0.035 after
     - 0
     - 0 (router)
     - 60% with repair cells
     - ``route-1.rst``
   * - signoff-1
     - 08c82d9
     - whole sign-off run
     - -0.629
     - -2.43
     - -0.0007
     - 0
     - 0 (router); DRC unfinished
     - 4.29 mm2 die
     - ``signoff-1.rst``
   * - eco-2
     - dff14a4
     - ECO on scaled RC, GDS
     - -0.492
     - -0.89
     - +0.018
     - 0
     - 0 (router)
     - 4.29 mm2 die
     - ``eco-2.rst``
   * - signoff-2
     - dff14a4
     - timing and layout groups
     - -0.492
     - -0.89
     - -0.0014
     - 0
     - not run
     - 4.29 mm2 die
     - ``signoff-2.rst``
   * - synth-3
     - faa50d6
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 62,382 cells without ABC's buffers, 925,197 um2
     - ``synth-3.rst``
   * - cts-3
     - ba90b90 (without gate_clocks.tcl)
     - clock tree and repair
     - -0.049
     - -
     - 0.05
     - -
     - -
     - 57.0% of 4.10 mm2 after placement
     - ``cts-4.rst``
   * - cts-4
     - ba90b90
     - clock tree and repair
     - -0.146
     - -0.3
     - 0.05
     - -
     - -
     - -
     - ``cts-4.rst``
   * - grt-4
     - ba90b90
     - global route and repair
     - -0.205
     - -1.3
     - +0.014
     - 0
     - -
     - -
     - ``cts-4.rst``
   * - route-4 and eco-4
     - ba90b90
     - detailed route and ECO (nominal estimates)
     - -0.749 routed, -0.663 after the ECO
     - -6.06 routed, -2.78 after
     - -0.190 routed, +0.048 after
     - 0
     - 0 (router)
     - -
     - ``route-4.rst``
   * - cts-5 and grt-5
     - ccb4c7f
     - clock tree and global route (scaled estimates)
     - -0.209 after the tree, -0.697 after global route (at 1.12)
     - -8.1
     - 0.05
     - 0
     - -
     - -
     - ``route-4.rst``
   * - route-5 and eco-5
     - ccb4c7f
     - detailed route, ECO, GDS
     - -0.358 routed, -0.027 after the ECO
     - -1.35 routed, -0.03 after
     - -0.040 routed, -0.039 after
     - 0
     - 0 (router)
     - 4.19 mm2 die
     - ``route-4.rst``, ``eco-5.rst``
   * - signoff-3
     - ccb4c7f (layout), e43205b (checks)
     - whole sign-off run on eco-5
     - -0.027
     - -0.03
     - -0.039
     - 0
     - 0 (DRC, 862 rules)
     - 4.19 mm2 die, 60.2% used
     - ``signoff-3.rst``
   * - views-2
     - b14b152
     - hand-off views of eco-5
     - -
     - -
     - -
     - -
     - -
     - -
     - ``views-2.rst``
   * - route-6, eco-6, signoff-4
     - 29fd2de
     - detailed route, ECO, GDS; timing and layout groups
     - -0.316 routed, -0.131 after the ECO
     - -0.90 routed, -0.13 after
     - -0.053 routed, met after
     - 0
     - 0 (router); DRC not run
     - 4.19 mm2 die
     - ``route-6.rst``
   * - eco-7
     - fc996e0
     - ECO only, on route-6's routed database
     - -0.316 routed, +0.092 after the ECO
     - -0.90 routed, 0 after
     - -0.053 routed, +0.048 after
     - 0
     - 0 (router)
     - 4.19 mm2 die
     - ``release-1.rst``
   * - release-1, signoff-5
     - 2ae7191 (to detailed route), fc996e0 (ECO, GDS)
     - clean checkout to GDS; timing and layout groups
     - -0.351 routed, +0.077 after the ECO
     - -1.02 routed, 0 after
     - -0.014 routed, +0.049 after
     - 0
     - 0 (router)
     - 4.19 mm2 die
     - ``release-1.rst``
   * - signoff-6
     - e9544e4
     - whole sign-off run on release-1
     - +0.077
     - 0
     - +0.049
     - 0
     - 0 (DRC, 862 rules)
     - 4.19 mm2 die
     - ``release-1.rst``
   * - views-3
     - e9544e4
     - hand-off views of release-1
     - -
     - -
     - -
     - -
     - -
     - -
     - ``views-3.rst``
   * - rebuild-1
     - f9b2881
     - two clean builds side by side, stage hashes compared
     - -0.351 routed, +0.077 after the ECO (build B)
     - -
     - -0.014 routed, +0.049 after
     - 0
     - -
     - 4.19 mm2 die
     - ``rebuild-1.rst``
   * - release-2, signoff-8
     - f9b2881 (flow), adfa6f5 (checks)
     - clean checkout to GDS; whole sign-off run
     - -0.367 routed, +0.093 at sign-off
     - 0 at sign-off
     - -0.014 routed, +0.045 at sign-off
     - 0
     - 0 (DRC, 862 rules)
     - 4.19 mm2 die
     - ``release-2.rst``
   * - power-2 (runs c1, c2, q)
     - 8fff3e7
     - clock tree builds and flop swaps judged by power estimate after the tree
     - -0.213 (c1, flow's estimate)
     - -
     - -
     - 0
     - -
     - -
     - ``power-2.rst``
   * - release-3, signoff-10
     - 95446c8, d61feae
     - version 1.1 from a clean checkout to GDS, the whole sign-off run
     - +0.049
     - 0
     - +0.036
     - 0
     - 0
     - 4.19 mm2 die
     - ``release-3.rst``
   * - power-3
     - 11576c1
     - power breakdown of signoff-10 against signoff-8
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power-3.rst``
   * - views-5, signoff-11
     - d61feae, 11576c1
     - hand-off views and the release bars on release-3
     - +0.049
     - 0
     - +0.036
     - 0
     - 0
     - 4.19 mm2 die
     - ``views-5.rst``, ``release-3.rst``
   * - em-1
     - adfa6f5
     - supply current density on signoff-8's currents
     - -
     - -
     - -
     - -
     - -
     - -
     - ``em-1.rst``
   * - power-1
     - 6aff86b
     - power breakdown of signoff-8
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power-1.rst``
   * - views-4, signoff-9
     - 2be62cd
     - hand-off views and the release bars on release-2
     - +0.093
     - 0
     - +0.045
     - 0
     - 0
     - 4.19 mm2 die
     - ``release-2.rst``
   * - release-4, signoff-12
     - f7b41a2, d9d3e91
     - version 1.1 rebuilt on a new machine (a second layout), released as 1.1.1 with the release bars
     - +0.129
     - 0
     - +0.039
     - 0
     - 0
     - 4.19 mm2 die
     - ``release-4.rst``
   * - views-6
     - d9d3e91
     - functional and shift-mode views of release-4, every port compared at three corners
     - +0.129
     - 0
     - +0.039
     - 0
     - 0
     - 4.19 mm2 die
     - ``views-6.rst``
   * - ir-1
     - d9d3e91
     - the flow's own drop analysis repeated with the workload's power and other sources
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ir-1.rst``
   * - eco-1, signoff-14 to signoff-16
     - 2ad1411, 9be7939
     - version 1.2: the functional ECO on release-4's routed database (0x18), signed off with the release bars
     - +0.132
     - 0
     - +0.039
     - 0
     - 0
     - 4.19 mm2 die
     - ``eco-1.rst``
   * - views-7
     - baa8824
     - functional and shift-mode views of eco-1, every port compared at three corners
     - +0.132
     - 0
     - +0.039
     - 0
     - 0
     - 4.19 mm2 die
     - ``views-7.rst``
   * - function-1
     - 9099e8a
     - version 1.2.1's RTL: bench, coverage and mutants with the settings reset bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-5.rst``
   * - release-5, signoff-17 to signoff-19
     - 9099e8a to 659803e
     - version 1.2.1: a new layout with the held set kept out of the ring reset, scan controls timed in both domains and the macro clock stage; signed off with the release bars
     - +0.420
     - 0
     - +0.050
     - 0
     - 0
     - 4.19 mm2 die
     - ``release-5.rst``
   * - views-11
     - c960489
     - functional and shift-mode views of release-6, every port compared at three corners, no miss, within 3.4 ps
     - +0.306
     - 0
     - +0.050
     - 0
     - 0
     - 4.19 mm2 die
     - ``release-6.rst``
   * - views-8, views-9
     - ffcc531, 659803e
     - functional and shift-mode views of release-5 before and after the macro clock stage, every port compared at three corners
     - +0.420
     - 0
     - +0.050
     - 0
     - 0
     - 4.19 mm2 die
     - ``release-5.rst``
   * - release-6, signoff-20 to signoff-22
     - 7375f47 to c960489
     - version 1.2.2: the renumber stage and the ECO's hold window; signoff-20 on a first layout failed (219 nets above Metal5), signoff-22 on the final layout ended SIGNOFF PASS with the release bars
     - +0.306
     - 0
     - +0.050
     - 0
     - 0
     - 4.19 mm2 die
     - ``release-6.rst``
   * - release-7, signoff-23, signoff-24
     - a7f5582
     - version 1.2.3: the sessions after the clock tree apply the flow's constraints once; one ``make signoff`` in a clean clone gave release-6's GDS byte for byte; signoff-23 (the whole run with ``--record``) had not ended when recorded, signoff-24 ended SIGNOFF PASS with the release bars
     - +0.306
     - 0
     - +0.050
     - 0
     - 0
     - 4.19 mm2 die
     - ``release-7.rst``

Status
------

- The RTL was frozen at f004a4b, then at faa50d6 (``LAGS`` = 24, the banks' registers kept apart), with the outline drawn again.
- route-5 and eco-5, with wire estimates at sign-off's scaling, reached setup -0.027 ns at 2 endpoints on extracted parasitics, against -0.492 ns before the second freeze.
- signoff-3 is the whole run on that layout. Its misses stood in ``signoff/pending`` until release-1. The fixes that followed it (leaf buffers for flops on trunk nets, macro clock buffers, ECO hold buffers, a closing slew round) were run on route-6 and eco-6.
- release-1 is the release run from a clean checkout, with two targeted ECO repairs (slew and capacitance on the extracted wires, a delayed capture clock for setup misses) and the macro clock climb of eight levels. signoff-6, the whole run on its layout, ended SIGNOFF PASS, and ``signoff/pending`` was removed.
- release-2 is the release run of version 1.0.1, from a clean checkout with the flow of version 1.0. It ended at the other of the two layouts that a rebuild can reach (rebuild-1), and signoff-8 on it ended SIGNOFF PASS with the chip's feed points as the IR check's sources.
- release-3 is the release run of version 1.1 (clock tree buffers by level, Q-only scan flops, global routing without pin access). signoff-10 on it ended SIGNOFF PASS at 69.40 mW against the 71.4 mW goal.
- release-4 rebuilt version 1.1 on a new machine and reached a second layout (detailed routing onwards). Version 1.1.1 (views, restart window, the flow's drop report) was released on it: signoff-12 ended SIGNOFF PASS.
- eco-1 made version 1.2 (ring register 0x18) as a functional ECO on release-4's routed database: 85 cells added, none of version 1.1's moved or removed, 689 fillers gave way, 213 nets rerouted. signoff-16 on it ended SIGNOFF PASS with the release bars (``eco-1.rst``), and signoff-13 signed version 1.1.1's layout off again at the same commit.
- release-5 is the release run of version 1.2.1, a new layout from a clean build folder (the held settings set kept out of the ring reset, ``scan_enable`` and ``test_mode`` timed against both clocks, register 0x18 in the RTL). A macro clock stage was added after its clock report failed at the fast corner. A clean rebuild in a second folder gave the same GDS. signoff-19 on its final layout ended SIGNOFF PASS with the release bars.
- release-6 follows a clean build of version 1.2.1's flow elsewhere that ended at the other layout of its placement and missed hold by 5.8 ps at sign-off. Its two placements on this machine differ only in the order of the database's free slots; the renumber stage reads the placed database again from DEF, and both give one database. The ECO now mends every endpoint within 20 ps of hold on the extracted wires. signoff-20 on the first complete layout failed, since the stage's first version lost the routing layer range. On the corrected stage's layout the macro clock stage's moves left a hold miss that its new mending round closed, and signoff-22 ended SIGNOFF PASS with the release bars (version 1.2.2).
- release-7 follows a clean build of version 1.2.2's commit elsewhere that stopped in the ECO stage every time: its sessions applied the flow's constraints over the SDC of global routing, and OpenSTA read a deleted input delay. The sessions after the clock tree now load their database with no constraints and apply the flow's once. One ``make signoff`` in a clean clone built release-6's GDS byte for byte, and signoff-24 ended SIGNOFF PASS with the release bars (version 1.2.3).
