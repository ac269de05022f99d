signoff-3: the whole sign-off run on route-5
============================================

``signoff run signoff/fringe_engine.toml -j 8 --record -D results=build/flow_rc/results/ihp-sg13g2/fringe_engine/base`` on the GDS and database of eco-5 (RTL faa50d6, flow of commit ccb4c7f), every group in both modes at the slow, typical and fast corners. It took 8,043 s, of which DRC took 8,031 s in parallel with the rest. It wrote ``runs/signoff.csv``.

::

   PASS  lock, design, size, bench (16 of 16), structure, antenna, placement,
         crossings (7 of 7), equiv, coverage, parasitics, corners (12 of 12),
         grid (7 of 7), constrained (19 of 19), exceptions, sdc (21 of 21),
         power, macros, gatesim (24 of 24), routing, ir, mutants, lvs (10 of 10),
         rtl, drc (3 of 3), goals (8 of 8)
   FAIL  electrical   11 of 22 items passed
   FAIL  slack        34 of 39 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF FAIL fringe_engine (not signed off): 26 passed; failed: slack, electrical; open: clocks

The run started with the pending list of signoff-2, so its stale rows failed too (port buffers and slew at the typical corner, which now pass). The misses:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``slack:setup/func/slow``
     - -0.0266 ns at 2 of 15,767 endpoints, from ``u_bank[3].u_bank.u_fft.difference_im[8]`` to ``write_data[14]``
     - An FFT stage of about 7.7 ns of logic at the slow corner; the ECO can only size (runs/route-4.rst)
   * - ``slack:hold/func/slow`` and ``hold/shift/slow``
     - -0.0391 ns at ``u_bank[3].u_bank.u_plane0.u_sram/B_DIN[28]``
     - The ECO's resizer believed it met (``RSZ-0064``)
   * - ``slack:hold/func/fast`` and ``hold/shift/fast``
     - -0.0029 ns at a scan input of the product array
     - The same
   * - ``clocks:slew/func/typ`` and ``slew/shift/typ``
     - 283.4 ps against 150 ps at 4 of 7,663 clock pins, worst ``u_bank[2].u_bank.read_enable[1]``
     - Flops on trunk nets of the tree
   * - ``electrical:slew`` at the slow corner, both modes
     - 25 pins over, worst ``_202951_/B`` 3.82 ns against 2.51 ns
     - Weak drivers on long wires of bank 3's lane and FFT
   * - ``electrical:capacitance``, every corner, both modes
     - 473 fF against 300 fF at ``fanout30686/X`` (slow)
     - A ``sg13g2_buf_1`` that the ECO's slew round put on the drain-clock enable net

Figures of the groups that passed: IR drop 0.078% on VDD (0.94 mV) and 0.060% on VSS (0.72 mV), static with ideal supplies on the 147 TopMetal1 pin shapes of each rail; 89.26 mW at the typical corner on the bench's workload run (65.6 mW internal, 23.7 mW switching, 0.02 mW leakage); coverage 99.3% of lines and 98.4% of branches; mutants 29 of 30 and 17 of 20 caught; 0 antenna nets; DRC with 862 KLayout rules and LVS clean. DRC left the macros as black boxes and did not check density.

The project's own checks on this layout: the scan shift through all nine chains of sign-off's final netlist, the four-state reset check, the floorplan check and the bank register check passed. The clock report on sign-off's parasitics failed: the two clock pins of ``u_bank[0].u_bank.u_plane1.u_sram`` arrive 9 ps after their earliest read register at the fast corner (1.002 against 0.993 ns). Its core insertion is 1.878 to 2.703 ns at the slow corner (skew 0.825 ns) and 0.816 to 1.264 ns at the fast one.

The clock-pin slew, hold and capacitance misses led to commit 29fd2de, which route-6 ran (runs/route-6.rst).
