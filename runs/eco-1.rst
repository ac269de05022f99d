eco-1: version 1.2 as a functional ECO on version 1.1's routed database
=====================================================================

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

Each new flop takes the nearest leaf of its sibling's tree (``clknet_leaf_*_core_clk_regs`` or ``clknet_leaf_*_ring_clk``) that has fewer than 8 sinks, chosen after placement. Nine leaves took them and now drive 6 to 8 sinks. The clock report (below) lists each new register with its leaf, latency and slew.

Placement
---------

Every cell of version 1.1 was LOCKED while the new cells were legalised, and only fillers gave way. 4,670 fillers within 50 um of the new cells' targets were taken out, the 85 new cells legalised (largest move 130.4 um, since a scan flop needs 35 free sites in a row), and the 4,000 fillers that no new cell overlapped were put back under their own names and places. 670 fillers gave way, and 43 new fill cells took the sites that the new cells left within them. The script stops if any cell of the start database moved; none did.

Routing and antennas
--------------------

143 nets changed pins (the new nets, the read data nets of ``read_value``, the stitched scan nets and the three nets that lost a load); the 58 of them that had wires lost them, and incremental global routing and detailed routing routed them (0 violations after the fifth pass). The router's antenna check then found 2 nets, ``drops_since_reset[1]`` and ``[4]``, whose Metal3 runs to scan inputs broke the cumulative ratio (up to 880 against 200). ``eco/antenna.tcl`` let 19 fillers near those pins give way, kept every other cell LOCKED, and ``repair_antennas`` placed 10 diodes; 5 new fill cells took the rest of the sites. After one more detailed route the check was clean. In all 689 fillers of version 1.1 gave way (``eco/fillers_given_way.txt``).

Sign-off's frozen check counts no filler cells and failed a first ``--release`` run, which named the 689 fillers under ``[frozen]`` ``except``, with "names that match no change"; that run was stopped during DRC, the list moved to ``eco/fillers_given_way.txt``, and signoff-13 was run again.

Before and after
----------------

SIGNOFF_TABLE

Own checks on the edited layout
-------------------------------

OWN_CHECKS

Results
-------

::

   6_final.gds  953548d366d9483af3a95d8175aa2c6b80ac3d8413ef94931bb043a652d83ec8
   6_final.odb  83dde23129bd50e975869065265b5e76893ed1e7787db852b2fcc6c0ff634a7b

``runs/eco-1-units.png`` is the edited layout with the cells coloured by unit; the 85 new cells are too small to see at that scale, beside the result stream and the status synchroniser.

The layout stage ran twice on the same start database, a first time before the antenna stage existed. Both runs gave the same figures up to detailed routing (4,670 fillers taken out, 670 given way, 43 new fill, 143 nets touched); the two databases were not compared byte for byte, since the second run's fill names differ by design.
