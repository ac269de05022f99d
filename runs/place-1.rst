place-1: first placement of the full RTL on the designed floorplan
==================================================================

``make place`` with ``LAGS`` = 28 on the RTL of commit 4aeca7e: synthesis with ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``, the bank-sandwich floorplan of 2,245 x 1,489 um, scan replacement, Metal1/Metal5/TopMetal1 grid, global and detailed placement on eight threads.

.. image:: place-1.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells after synthesis, without ABC's buffers
     - 66,329 (136,849 with 70,520 buffers)
   * - Standard-cell area after synthesis
     - 979,571 um2 (plan: about 500,000)
   * - Flops
     - 8,123, all replaced by ``sg13g2_sdfrbp_1``
   * - Utilisation after placement
     - 71.6% (1,188,372 um2 cells and 1,205,201 um2 macros over 3,344,179 um2)
   * - Worst setup slack, slow corner, ideal clocks
     - -0.32 ns, bank 0 FFT twiddle register ``w_re`` to the macro write data
   * - Total negative setup slack
     - -1.69 ns
   * - Worst hold slack (not yet repaired)
     - -0.65 ns
   * - Global placement time
     - 6 min 50 s

Setup is within the 5% of the period (about -0.43 ns) that the trial netlist aims at, with the scan flops, clock gates, 5% derates and 0.26 ns uncertainty in. The worst paths are the FFT's second product pass into the write data register. Hold is not repaired at this stage.

The size decides the rest. At 66,000 cells the core would need about 2,630 x 1,750 um to sit at 52%, and even 24 lags cannot close a factor of two. The floorplan check therefore fails on utilisation, and the flow gate fails on the 16,246 scan inputs of the unstitched chains. Both are run in CI as listed misses (``tests/misses``).

``signoff run --early`` on this database passes lock, sdc, constrained and exceptions in both modes, once the shift mode names the functional ports' budgets.
