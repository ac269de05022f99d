power-2: power estimates of the clock buffers and flop type, before routing
=========================================================================

Estimates that chose the two flow changes of version 1.1. All use the per-pin activity that sign-off's power check recorded for the layout of release-2 (signoff-8, the bench's whole workload run) and the typical corner's Liberty, and sum ``sta::instance_power`` by class as that check does (``scripts/power_estimate.tcl``, ``make power-estimate``). Pins that the activity file does not name take OpenSTA's propagated activity.

Swaps on the final layout of version 1.0.1
------------------------------------------

The final database of release-2 with sign-off's typical parasitics, cells swapped in place and nothing else changed (no timing, no placement). The script that made these swaps was a one-off and is not in the repository; the unswapped row repeats the sign-off figure.

.. list-table::
   :header-rows: 1

   * - Swap
     - mW
   * - none (sign-off's power check: 89.211)
     - 89.211
   * - every clock ``sg13g2_buf_16`` to ``sg13g2_buf_8``
     - 78.735
   * - every clock ``sg13g2_buf_16`` to ``sg13g2_buf_4``
     - 73.179
   * - 7,527 ``sg13g2_sdfrbp_1`` with ``Q_N`` unconnected to ``sg13g2_sdfrbpq_1``
     - 82.734
   * - both of the last two
     - 66.706

``scripts/power_estimate.tcl`` on the same database and parasitics gives 89.036 mW (flops 38.79, clock repeaters 27.84, buffers 4.43, other logic 12.81, macros 5.13), 0.2% under the sign-off figure; it reads the kit's macro Liberty where the check reads its own copy (macros 5.129 against 5.171 mW).

Why the flop swap saves: the Liberty of ``sg13g2_sdfrbp_1`` gives each change of Q internal power on both Q and ``Q_N`` (about 0.029 and 0.030 pJ at the smallest slew and load, typical corner); ``sg13g2_sdfrbpq_1`` gives 0.010 pJ with the scan enable low. In the first row of the slow corner's rising clock-to-Q table the two differ by 6 to 7 ps, and by 22 ps in the Q-only flop's favour at the smallest load; the other rows were not compared.

Clock tree builds from the placement of release-2
-------------------------------------------------

``make cts`` from release-2's ``3_place.odb`` with the tree builder given its buffers, then ``make power-estimate`` on ``4_cts.odb`` (placement estimate of the wires). Setup is the flow's own figure after the post-tree repair (slow corner, the flow's scaled wire estimate).

.. list-table::
   :header-rows: 1

   * - Run
     - Root / trunk / leaf
     - Clock repeaters mW
     - Total mW
     - Trunk mean arrival, slow
     - Setup after repair
   * - release-2 (no list)
     - buf_16 throughout
     - 27.745
     - 89.463
     - (not printed)
     - -0.205 ns, 13 endpoints left
   * - c1
     - buf_16 / buf_8 / buf_4
     - 14.410
     - 76.042
     - 3.115 ns
     - -0.213 ns, 14 endpoints left
   * - c2
     - buf_8 / buf_4 / buf_4
     - 12.383
     - 74.113
     - 3.796 ns
     - -0.442 ns, 513 endpoints left

c1's tree has 146 ``sg13g2_buf_16`` (the root and the tree builder's balancing buffers), 546 ``sg13g2_buf_8``, 1,085 ``sg13g2_buf_4`` and 23 ``sg13g2_buf_2`` (gate balancing). Its leaf nets carry 40 to 43 fF with 0.086 to 0.090 ns of slew at the slow corner. c1 was taken.

Both changes from synthesis
---------------------------

Run q: the flow from synthesis with the Q-only flops and c1's tree. After the tree: flops 32.29 mW (38.92 in c1), clock repeaters 14.49 mW. A new synthesis renames most logic cells, so only 116,562 of 246,788 pins had recorded activity, and the propagated activity put the other logic at 24.35 mW against 13.22 in c1; the total of 80.40 mW is therefore not comparable. With c1's logic and buffer figures in place of those, the estimate is 69.2 mW. The flow's setup after repair was -0.361 ns at 350 endpoints (bank 3 FFT to write data, as in version 1.0). The sign-off figure of this run is in power-3.
