eco-1: version 1.2 as a functional ECO on version 1.1's routed database
=======================================================================

Version 1.2 adds ring register 0x18, the number of reports dropped since core reset, saturating at 255 (*Interface and behaviour*, Dropped report count). The RTL, bench, model and cases of version 1.1 stay frozen; the change lives as patches in ``eco/``, which ``make eco-source`` applies to a copy in ``build/eco/source``. This run made the change on version 1.1's routed database without resynthesising the block, and signed the result off.

Inputs and commands
-------------------

- Start database: ``build/flow/results/ihp-sg13g2/fringe_engine/base/6_final.odb`` of release-4 (version 1.1's second layout, on which 1.1.1 was signed off as signoff-12; SHA-256 ``d3e1c8e4...``), with its ``6_final.sdc`` and ``3_scan_chains.txt``. ``make finish`` found every stage of that build up to date by content (the finish stage was restamped, since its only new input, the switch-off of the flow's drop report, was shown in ir-1 to give the same GDS byte for byte).
- ``make eco-synth``: the flow's own synthesis step on the patched RTL, in ``build/eco/flow`` (variant ``base``), 7 minutes. Its ``1_2_yosys.v`` is the ECO's ``files.synth`` and gives the new registers' names: ``u_result_stream.drops_since_reset[i]$_DFFE_PN0P_``, ``u_status_sync.snapshot[35..42]$_DFFE_PN0P_`` and ``u_status_sync.status_ring[35..42]$_DFFE_PN0P_``.
- ``make eco-layout``: ``eco/layout.tcl`` then ``eco/antenna.tcl`` by ORFS's ``run`` target in variant ``layout``, eight threads, about 30 and 19 minutes.
- ``make eco-finish``: ORFS's final report and GDS on the result, with the finish stage's settings of version 1.1, then the GDS's dates cleared, 6 minutes.

The netlist edits
-----------------

``eco/layout.tcl`` finds every cell and net that the change joins by register or port name, never by a synthesised gate or net name, and writes the logic by hand:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Joins
     - Placed near
   * - Dropped report count
     - 8 scan flops, 2 ``nand4``, 1 ``or2``, 1 ``and3``, 7 ``and2``, 8 ``xor2``
     - ``u_plane_control.report_done`` and ``u_result_stream.pending`` (a drop), core reset as ``drop_count``
     - ``u_result_stream.drop_count``
   * - Snapshot bits [42:35]
     - 8 scan flops, 1 ``nand2b``, 8 ``mux2``
     - the synchronised request and ``snapshot_acknowledge`` (the capture enable of the other 35 bits)
     - ``u_status_sync.snapshot[34:27]``
   * - Ring-side status bits [42:35]
     - 8 scan flops, 1 ``and2`` (take), 8 ``mux2``, 8 ``and2`` (clear)
     - ``snapshot_request``, the synchronised acknowledge, ``core_running_ring``
     - ``u_status_sync.status_ring[34:27]``
   * - Read of 0x18
     - 2 ``nor4``, 1 ``and3``, 1 ``and4``, 8 ``a21o``
     - ``ring_in[7,4:0]`` behind their input buffers, ``in_packet``, ``position``, ``holding``, ``sending``; each ``a21o`` ORs its bit into the next state of ``u_ring.read_value[i]``, which is 0 at address 0x18 before the change
     - ``u_ring.read_value[i]``

That is 81 cells of the change's own logic. Four ``sg13g2_buf_2`` were added for the fanout limit of 8: one drives the eight ``and2`` clears from ``core_running_ring`` (7 loads), and three stand on nets that had no room (``ring_in[1]``'s buffered net, ``u_ring.position[2]`` and one net of the scan enable tree). Each of those three took one old load, the one nearest the new cells, and drives it with the new ones (the record's ``rehomed`` list). Reset and scan enable come from the sibling register's tree, from the nearest net with room.

Scan and clocks
---------------

Each group's flops go into the chain of the register that they follow, right after it:

.. list-table::
   :header-rows: 1

   * - Chain
     - After
     - Flops added
     - Length, version 1.1 to 1.2
   * - core3
     - ``u_result_stream.drop_count[7]``
     - 8
     - 916 to 924
   * - core5
     - ``u_status_sync.snapshot[34]``
     - 8
     - 916 to 924
   * - ring
     - ``u_status_sync.status_ring[34]``
     - 8
     - 337 to 345

Each new flop takes the nearest leaf of its sibling's tree (``clknet_leaf_*_core_clk_regs`` or ``clknet_leaf_*_ring_clk``) that has fewer than 8 sinks, chosen after placement. Nine leaves took them and now drive 6 to 8 sinks. The clock report (below) lists each new register with its leaf, latency and slew. ``eco-1-record.toml`` and ``eco-1-antenna.toml`` are copies of the stage's records: new cells, chains with their new lengths, each register's leaf, the loads moved behind new buffers, the diodes and the fillers that gave way.

Placement
---------

Every cell of version 1.1 was LOCKED while the new cells were legalised, and only fillers gave way. 4,670 fillers within 50 um of the new cells' targets were taken out, the 85 new cells legalised (largest move 130.4 um, since a scan flop needs 35 free sites in a row), and the 4,000 fillers that no new cell overlapped were put back under their own names and places. 670 fillers gave way, and 43 new fill cells took the sites that the new cells left within them. The script stops if any cell of the start database moved; none did.

Routing and antennas
--------------------

143 nets changed pins (the new nets, the read data nets of ``read_value``, the stitched scan nets and the three nets that lost a load); the 58 of them that had wires lost them, and incremental global routing and detailed routing routed them (0 violations after the fifth pass). The router's antenna check then found 2 nets, ``drops_since_reset[1]`` and ``[4]``, whose Metal3 runs to scan inputs broke the cumulative ratio (up to 880 against 200). ``eco/antenna.tcl`` let 19 fillers near those pins give way, kept every other cell LOCKED, and ``repair_antennas`` placed 10 diodes; 5 new fill cells took the rest of the sites. After one more detailed route the check was clean. In all 689 fillers of version 1.1 gave way (``eco/fillers_given_way.txt``).

Sign-off runs
-------------

- A first ``signoff run signoff/fringe_engine_eco.toml --release``, at commit baa8824, failed ``frozen``: it named the 689 fillers under ``[frozen]`` ``except``, and the check, which counts no filler cells, failed them as names that match no change. It was stopped during DRC. The list moved to ``eco/fillers_given_way.txt`` (commit 2ad1411), and ``signoff --only frozen,goals`` then passed ``frozen`` with cells_added 85, cells_removed 0, cells_moved 0, cells_resized 0 and nets_rerouted 213.
- A second ``--release`` run at commit 2ad1411 passed 30 groups and failed ``record`` only, since ``runs/signoff.csv`` had no row for ``fringe_engine_eco`` (1,866 s to LVS, DRC after it).
- signoff-13 is version 1.1.1's sign-off repeated at commit 9be7939, on the same build's layout (``signoff run signoff/fringe_engine.toml --release``): SIGNOFF PASS, 30 groups, the same figures as signoff-12 (setup +0.12861 ns, hold +0.039191 ns, 69.411 mW). So the commit that carries version 1.2 still signs off version 1.1.1.
- signoff-14: the whole run of the ECO's configuration with ``--record`` at commit 9be7939, beside signoff-13. Every group that it reached passed (28, among them equiv, rtl, frozen, crossings, gatesim, lvs, ir and power), but without ``--release`` the DRC includes the kit's extra rules, which took 2.5 hours on version 1.1's layout in release-3, and the run was stopped after 53 minutes in them, before it wrote its figures. The kit's extra DRC rules have therefore not been run to the end on version 1.2's GDS.
- signoff-15: ``--record --only bench,size,placement,routing,slack,exceptions,constrained,power,parasitics,corners,clocks``, which wrote the ECO's row of ``runs/signoff.csv`` (15 figures; commit e403f73). SIGNOFF PARTIAL, 11 groups passed, as a run with ``--only`` is.
- signoff-16: ``signoff run signoff/fringe_engine_eco.toml --release`` with that row committed, at commit e403f73: SIGNOFF PASS, 31 groups passed (rebuilt, levels and faults not applicable), the lock compared and the record within 2%, 2,060 s. equiv and rtl proved the edited netlist against the patched RTL's synthesis and the patched RTL, frozen found no cell of version 1.1 moved, removed or resized, and the goals held (cells_added 85 of at most 162, cells_moved 0, power 69.54 of at most 71.4 mW).

Before and after
----------------

Sign-off figures of signoff-12 (version 1.1.1, release-4's layout) and signoff-16 (version 1.2, this layout); IR drop is the worse rail at the chip's feeds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Version 1.1.1 (signoff-12)
     - Version 1.2

   * - Cells added
     - -
     - 85
   * - Cells removed
     - -
     - 0
   * - Cells moved
     - -
     - 0
   * - Nets rerouted
     - -
     - 213
   * - Registers
     - 7663
     - 7687
   * - Placed cells
     - 77786
     - 77881
   * - Cell area (um2)
     - 1175083
     - 1177453
   * - Wire length (um)
     - 3190712
     - 3212992
   * - Setup slack (ns)
     - +0.129
     - +0.132
   * - Hold slack (ns)
     - +0.039
     - +0.039
   * - Setup, shift, slow (ns)
     - +16.294
     - +16.265
   * - Hold, shift, fast (ns)
     - +0.039
     - +0.039
   * - Timed endpoints
     - 46878
     - 47022
   * - Power (mW)
     - 69.41
     - 69.54
   * - IR drop, worst rail (mV)
     - 0.808
     - 0.808
   * - Clock slew (ps)
     - 118
     - 120
   * - Core clock mean insertion, slow (ns)
     - 2.859
     - 2.864
   * - DRC violations
     - 0
     - 0

Besides the 85 cells that sign-off counts, 10 antenna diodes and 48 fill cells were added and 689 fillers of version 1.1 gave way; the frozen check counts neither fill nor diodes. The nets rerouted (213) are more than the 143 whose pins changed, since the detailed router also moved wires beside them.

Own checks on the edited layout
-------------------------------

The same make targets as version 1.1's, pointed at the ECO's results by ``make list-eco-values``, at commit 2ad1411, the last three on the parasitics and supply currents of the ECO's second ``--release`` run (below), which passed every group but ``record``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-final``
     - SCAN SHIFT PASS: 9 chains, longest 924, 1,948 shift cycles, on the edited ``6_final.v`` and the new chain list
   * - ``reset-xcheck``
     - RESET XCHECK PASS on the patched RTL (``eco/design.json``): 6 control outputs known on all 1,213 edges after both resets release
   * - ``check-floorplan``
     - PASS on the edited ``6_final.odb``: 7,687 flops, all scan flops, all on a chain; core chains 915 916 916 924 915 924 916 916, ring 345
   * - ``check-bank-registers``
     - PASS on the patched RTL's synthesis, 2,052 registers in 4 banks, 0 violations. On the edited ``6_final.v`` it reported 90 cross-bank paths, all through scan inputs (``SCD``), which the check follows; version 1.1's check runs on its synthesis netlist as well
   * - ``clock-report``
     - PASS at both corners. Slow: ``core_clk`` 7,342 flops, insertion 2.461 / 2.864 / 3.540 ns (min / mean / max), skew 1.079 ns (1.066 before); ``ring_clk`` 345 flops, 0.892 / 1.073 / 1.284 ns. Fast: ``core_clk`` 1.030 / 1.191 / 1.482 ns, ``ring_clk`` 0.365 / 0.456 / 0.580 ns. Every macro clock ahead of its read registers. The 24 new registers are listed (``eco/new_registers.txt``, excerpt in ``eco-1-clock.txt``) on leaves of 6 to 8 sinks: at the slow corner ``core_clk`` latency 2.788 to 3.368 ns and ``ring_clk`` 1.075 to 1.199 ns, clock pin slew 95 to 114 ps; at the fast corner 1.162 to 1.358 ns and 0.460 to 0.517 ns, 41 to 49 ps. A list with a register that does not exist fails the report (seen once)
   * - ``check-em``
     - PASS, 914,232 segments and vias, worst 0.1811 of the limit (0.1807 before)
   * - ``scan-enable-timing``
     - PASS: setup +25.147 ns (slow), hold +0.483 ns (slow) and +0.192 ns (fast)


Results
-------

::

   6_final.gds  953548d366d9483af3a95d8175aa2c6b80ac3d8413ef94931bb043a652d83ec8
   6_final.odb  83dde23129bd50e975869065265b5e76893ed1e7787db852b2fcc6c0ff634a7b

``runs/eco-1-units.png`` is the edited layout with the cells coloured by unit; the 85 new cells are too small to see at that scale, beside the result stream and the status synchroniser.

The layout stage ran twice on the same start database, a first time before the antenna stage existed. Both runs gave the same figures up to detailed routing (4,670 fillers taken out, 670 given way, 43 new fill, 143 nets touched); the two databases were not compared byte for byte, since the second run's fill names differ by design.
