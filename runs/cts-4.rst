cts-3 and cts-4: placement by unit and the gated clock branches
===============================================================

Both runs start from the same placement of commit ba90b90's scripts (place-3, RTL faa50d6: 57.0% utilisation, 0 cells in the macro keep-outs, chains of 915 or 916 and 337 flops with a port buffer at every scan pin). The picture shows that placement with the cells coloured by unit (``make picture-units PICTURE_STAGE=3_place``).

.. image:: place-3-units.png
   :width: 600

The product array, rotators and lag line fill the west. Each bank's registers at the macro pins sit in its own channel, but the east banks' lanes and FFTs (banks 1 and 3) spread through the west column's channels too, so banks 0 and 2 keep much of their logic west of their macros. The channels were planned for about half of the logic that a bank has (7,300 cells at 24 lags), so a bank cannot fit its channel. Setup after the tree was -0.05 ns, so the placement was kept.

cts-3 built the tree with level balancing (``-balance_levels``) only. The clock report at the slow corner with the placement estimate still showed the branches behind the clock gates early:

::

   core_clk flops 7326 insertion min 2.088 mean 2.584 max 2.958 ns skew 0.869 ns

The drain clocks of the four banks and of the peak search, and the result stream's two slot clocks, arrived 0.12 to 0.29 ns before the trunk's mean of 2.77 ns. cts-4 adds ``flow/gate_clocks.tcl``, which puts ``sg13g2_buf_2`` cells ahead of each gate's clock input until its flops' mean arrival is within half a buffer of the trunk's. It added 20 buffers over 9 gates:

::

   gate_clocks: u_bank\[1\].u_bank.u_drain_gate.u_gate, 211 flops, mean 2.479 ns against the core_clk trunk's 2.770 ns, 3 buffers, now 2.788 ns
   gate_clocks: u_peak_search.u_drain_gate.u_gate, 485 flops, mean 2.542 ns against the core_clk trunk's 2.770 ns, 2 buffers, now 2.750 ns
   gate_clocks: u_result_stream.g_slot\[0\].u_slot_gate.u_gate, 189 flops, mean 2.493 ns against the core_clk trunk's 2.770 ns, 3 buffers, now 2.797 ns

.. list-table::
   :header-rows: 1

   * - Slow corner, placement estimate
     - cts-1 (f004a4b)
     - cts-3
     - cts-4
   * - core_clk insertion, min to max
     - 2.150 to 3.042 ns
     - 2.088 to 2.958 ns
     - 2.338 to 3.063 ns
   * - core_clk skew
     - 0.893 ns
     - 0.869 ns
     - 0.725 ns
   * - Flops within 2.7 to 2.9 ns
     - -
     - 5,112 of 7,326
     - 6,933 of 7,326
   * - ring_clk skew
     - 0.460 ns
     - 0.346 ns
     - 0.346 ns
   * - Setup after the post-tree repair
     - -0.19 ns
     - -0.049 ns
     - -0.146 ns, 5 endpoints

The remaining spread comes from the read registers at the macro pins (latest, about 3.0 ns) and the overshoot of a few gated branches by up to half a buffer. All sixteen macro clock pins still arrive before their earliest read register at both corners. Setup after the tree is 0.1 ns worse than cts-3, since the early FFT clocks had given the FFT-to-write-register paths time that they now lose, while the paths into the FFT gain it. Every clock pin's slew stays under 120 ps at the typical corner with the placement estimate, and the widest ring_clk net that reaches a flop spans 203 x 257 um (the net that failed the clock slew check in signoff-1 spanned 148 x 310 um with eight flops).
