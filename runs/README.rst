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

Status
------

- The RTL passes all ten bench runs under ``signoff run --only lock,design,bench`` and reaches 90% line and branch coverage.
- Mutants are open: 22 of 30 caught over all modules (bar 85%), 17 of 20 in control logic (bar 70%).
- The flow places the full RTL on the designed floorplan at -0.32 ns worst setup slack, but at 71.6% utilisation with unstitched scan chains. Clock trees, routing and everything after them are open.
- RTL freeze is not declared.
