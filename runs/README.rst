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

Status
------

- The RTL is frozen at f004a4b. It passes twelve bench runs with 99% line and 98% branch coverage, and the mutant bars (27 of 30, 17 of 20).
- The flow reaches GDS: 52% outline, nine scan chains stitched by location, macro clock pins ahead of their read registers, a two-round timing ECO on extracted parasitics, no routing violations.
- signoff-1 failed on setup, hold, antennas, electrical limits, clock-pin slew, one crossing and the scan ports' budgets. signoff-2, on the layout of the corrected ECO, clears the antennas, the crossing and the budgets; setup (-0.492 ns), slew and capacitance remain, from registers that synthesis merged across the banks.
