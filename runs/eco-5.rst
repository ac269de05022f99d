eco-5: the ECO on route-5, the layout of signoff-3
==================================================

``make eco`` and ``make finish`` on route-5's routed database (``build/flow_rc``), with the ECO scripts of commit ccb4c7f: a slew and capacitance round, up to three timing rounds of sizing and pin swaps with hold buffers, and antenna repair. Each round extracts the routed database with the kit's rules at sign-off's scaling.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold (ns)
     - TNS (ns)
   * - routed
     - -0.358
     - -0.040
     - -1.348
   * - slew and capacitance round (20 slew, 21 capacitance misses at the 20% margins; 9 buffers, 7 cells resized)
     - -2.586
     - -0.039
     - -17.003
   * - timing round 1 (196 nets rerouted)
     - -0.066
     - -0.039
     - -0.100
   * - timing round 2
     - -0.027
     - -0.039
     - -0.032
   * - timing round 3 (nothing left to size, the round stopped), antenna repair
     - -0.027
     - -0.039
     - -0.032

As on route-4, the slew round's -2.586 ns is the flow constraints' ``scan_enable`` path to a clock gate, which the functional mode holds at 0 and the first timing round sized away. The hold figure is one macro data input at the slow corner:

::

   Startpoint: u_bank[3].u_bank.write_data[28]$_DFF_PN0_
   Endpoint: u_bank[3].u_bank.u_plane0.u_sram
      2.064 ^ u_bank[3].u_bank.u_plane0.u_sram/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
      0.796    2.861   library hold time
            -0.039   slack (VIOLATED)

The resizer reported it met after each round (``RSZ-0064``, final -0.004 ns elsewhere), while the extraction of the routed result read -0.039 ns again, so no buffer went in. Commit 29fd2de makes each timing round buffer such endpoints itself.

The pictures show the final layout of this run by unit without fill, the routing congestion and the worst setup path from ORFS's final report. The worst path runs from a difference register of bank 3's FFT through the twiddle multiplier into the write register, inside the bank's own channel.

.. image:: route-5-units.png
   :width: 600

.. image:: route-5-congestion.png
   :width: 600

.. image:: route-5-worst_path.png
   :width: 600
