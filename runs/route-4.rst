route-4 and route-5: routing with nominal and with scaled wire estimates
========================================================================

Both runs take RTL faa50d6 to a routed and repaired database with the scripts of commit ba90b90. route-4 (``build/flow``) ran placement, the tree and global routing with the platform's nominal wire estimate. route-5 (``build/flow_rc``) ran them again from the same floorplan with ``LAYER_PARASITICS_FILE`` set to ``flow/set_rc.tcl``, which commit ccb4c7f then made the flow's setting. Detailed routing ended with no violations in both, and global routing had no overflow (Metal2 44%, Metal3 42% of capacity).

The ECO extracts each database with the kit's rules and scales the capacitance as sign-off does (1.12 slow, 0.88 fast):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 (nominal estimates)
     - route-5 (scaled estimates)
   * - Setup after global-route repair, estimate
     - -0.205 ns, 11 endpoints
     - -0.697 ns, 37 endpoints (at 1.12)
   * - Setup of the routed database, extracted
     - -0.749 ns
     - -0.358 ns, 7 endpoints
   * - Hold of the routed database, extracted
     - -0.190 ns
     - -0.040 ns
   * - Global routing stage
     - 31 min
     - 42 min
   * - Detailed routing stage
     - 30 min
     - 20 min

With nominal estimates, repair at global routing believed -0.205 ns and the extraction found -0.749 ns. The worst path ran from ``u_bank[1].u_bank.plane_2`` through the plane select, whose net carried 0.417 pF with a 1.3 ns slew on a ``sg13g2_sdfrbp_2``, into the FFT's difference register:

::

   6    0.417    1.320    1.121    3.793 ^ u_bank[1].u_bank.plane_2$_DFF_PN0_/Q (sg13g2_sdfrbp_2)
   2    0.098    1.275    1.084    6.266 ^ _180508_/Y (sg13g2_a21oi_1)
   ...
                                    -0.749   slack (VIOLATED)

The nominal estimate let that net look short enough. With the capacitance that sign-off will extract, repair at global routing buffered it and the routed layout extracted 0.39 ns better. The paths that remain in route-5 are all in bank 3, from ``plane_2`` into the FFT's difference registers and from a difference register through the twiddle multiplier into the write register.

ECO on route-4
--------------

The ECO of commit ba90b90 ran one slew and capacitance round, then three timing rounds of sizing and pin swaps with hold buffers:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - routed
     - -0.749
     - -0.190
   * - slew and capacitance round (33 slew and 22 capacitance misses at the 20% margins)
     - -1.756
     - -0.191
   * - timing round 1
     - -0.671
     - -0.006
   * - timing round 2
     - -0.623
     - +0.012
   * - timing round 3 and antenna repair
     - -0.663
     - +0.048

The -1.756 ns after the slew round is a path of the flow's own constraints, from ``scan_enable`` to a clock gate's ``SCE`` through two new ``sg13g2_buf_1`` cells. The flow leaves ``scan_enable`` free so that shift paths get hold repair, and sign-off holds it at 0 in the functional mode. The first timing round sized it away. Sizing alone stalls near -0.6 ns on this database.

Fences and buffering in the ECO, tried and dropped
--------------------------------------------------

Two further fixes were tried on scratch copies and did not work:

- An inclusive region over each bank's channel with the bank's named registers as members, made by a hook before global placement, so that the east banks' FFTs would stay out of the west channels. Timing-driven global placement stopped with ``[CRITICAL RSZ-2008] buffering pin _234818_/Y: wire step options empty``, and without timing-driven placement detailed placement failed on 54 repair buffers (``DPL-0036``).
- Setup repair with buffering in the ECO. With the incremental global route open, the resizer stops with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout26875/X' and net 'net26872' ... found route to 1 pins, expected 8``. It stopped the same way after ``estimate_parasitics -placement`` and after a fresh full global route. Repair before opening the incremental route crashed in the global router's database callback (``grt::GlobalRouter::addDirtyNet``, signal 11). The ECO stays with sizing and pin swaps.
