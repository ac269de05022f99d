release-6: version 1.2.2
========================

Version 1.2.2 is version 1.2.1's RTL, constraints and outline on a new layout, made by a flow that reaches one layout from one commit. A clean build of commit 5492ed7 on another machine ended at a layout on which sign-off read a hold miss at the fast corner, in both modes:

::

   fringe_engine:slack:hold/func/fast_1p32V_m40C: -0.005762 ns (at least 0), u_bank[3].u_bank.write_data[25]$_DFF_PN0_/Q to u_bank[3].u_bank.u_plane0.u_sram/B_DIN[25]; 1 of 15702 endpoints miss
   fringe_engine:slack:hold/shift/fast_1p32V_m40C: -0.005749 ns (at least 0), the same path; 1 of 15701 endpoints miss

Release-5's layout met hold there with +0.050 ns (signoff-19). This record gives what was found and changed, and the run that made version 1.2.2.

Two placements from one set of inputs
-------------------------------------

Two clean builds of the same flow inputs ran on this machine with eight threads each, one in a checkout of commit 5492ed7 and one in a checkout of the change below. Synthesis, floorplan and the placement stamps were equal. Placement's database was not:

::

   3_5_place_dp.odb  03bd5063d77ec23fa9f6c8b882f55a4960c98d7bd04437cc218f06c825860fe3   (first build; release-5's 3_place.odb)
   3_5_place_dp.odb  4e1de11856ce72e0a454da8bf4bbcfe0177235e0ad19d88a8514b23de9987706   (second build)

The two files differ in 891 bytes, and the DEF files written from them are equal byte for byte: the placement is the same, and the database's free slots stand in another order, as rebuild-1 found for version 1.0. The first build is the course that release-5 took.

The flow of commit 5492ed7 was then run on the second placement (the first build's folder, with that database as its ``3_place.odb`` and the later stages cleared). Its ECO stage read, on its own extraction at sign-off's scaling:

.. list-table::
   :header-rows: 1

   * - ECO database
     - Setup / hold (ns)
   * - Routed, before the ECO
     - +0.021 / -0.039
   * - Slew and capacitance round
     - -3.292 / -0.044 (the free ``scan_enable`` path of the flow's constraints)
   * - Timing round 1
     - +0.118 / -0.003, the worst hold at ``u_bank[3].u_bank.write_data[25]`` into ``u_plane0.u_sram/B_DIN[25]`` (fast corner)
   * - Timing round 2
     - the resizer found 5 hold endpoints under its 0.05 ns margin, inserted 2 buffers and read +0.050 ns at the end; no endpoint was within the 20 ps window after it, so that input got no buffer

The extraction session after round 2 then stopped in OpenSTA's arrival search (signal 11 in ``enqueueRefPinInputDelays``), as release-5's ECO stage did once, so this course was not followed to the end here. It is the path of the miss above, at -0.003 ns after a round that took it as met.

The renumber stage
------------------

``make place`` now ends with a stage of its own, ``flow/renumber.tcl``. It writes placement's database as DEF and reads that into a new database, in which every object takes the next slot in the file's order, and writes it as ``3_place.odb``. DEF holds no supply connection rules, no routing layer range and none of the block's properties (the resizer's two sizing limits and the bit order of the six port buses), so they are carried over as commands, and the new database reads the Liberty before the DEF, as the flow's sessions do. The first version of the stage carried the rules and properties only (see the builds below). The stage fails unless the new database gives back the same DEF and the same summary of what DEF does not show (``flow/block_summary.tcl``).

With that first version, both placement databases above renumbered to the same file:

::

   3_place.odb  11a3ccea56daddc892913a2fa64369840f477f182cbd6d0611ff0c1571b3c30f   (from either 3_5_place_dp.odb)

``tests/test_renumber.sh`` repeats this on two copies of the floorplan's database whose free slots were made in opposite orders: the copies differ, their renumbered databases are equal, and a database read without the carried commands fails the comparison. CI runs it after ``make place``.

The hold window of the ECO
--------------------------

The first build of the renumbered flow (c1 below), with the ECO of commit 5492ed7, read on its extraction:

.. list-table::
   :header-rows: 1

   * - ECO database
     - Setup / hold (ns)
   * - Routed, before the ECO
     - +0.279 / -0.011
   * - Slew and capacitance round
     - +0.374 / -0.016
   * - Timing round 1 (12 hold buffers by the resizer, none by the window)
     - +0.374 / +0.011, at ``u_bank[3].u_bank.write_data[25]`` into ``u_plane0.u_sram/B_DIN[25]``
   * - Closing slew and capacitance round
     - +0.375 / +0.011
   * - After antenna repair
     - +0.375 / +0.011

The same input again. Before round 1 its extracted hold slack was +0.014 ns and its setup slack 7.864 ns (slow corner). ``write_data[25]`` drives both planes' ``B_DIN[25]`` and a scan input directly, and the macro's hold time at the fast corner is 0.304 ns. The resizer reported every endpoint at +0.050 ns or more at the end of the round, and the ECO ended there, since the slack was not negative.

c1 was routed without the layer limit (see c3 below), but the path is a flop that drives the macro pin beside it, and the old flow's second placement met the same input at -0.003 ns. So the ECO now takes the endpoints within the window on the extracted wires before the resizer changes any net, as well as after it (``::eco_mend_window`` in ``flow/eco_fixes.tcl``), and its rounds go on while the extracted hold slack lies within the window (``ECO_HOLD_WINDOW``, 0.02 ns, and ``::eco_misses`` in ``flow/eco_procs.tcl``). The ECO stage after antenna repair and the macro clock stage after its moves extract and time their last database and run timing rounds, each with antenna repair, while it misses or lies within the window, three at most (``::eco_mend``). Before, the first stage printed its last slack and the second timed nothing after moving a clock buffer.

The first run of the window loop inserted a buffer while it went through the paths that it had found, and the next path it read crashed the session (signal 11 in ``sta::Path::vertex``). The pins are now listed before the first buffer goes in.

Builds of the renumbered flow
-----------------------------

All with eight threads, from the second placement above.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - Result
   * - c1
     - renumber stage, ECO of commit 5492ed7 (commit 7375f47)
     - ECO at +0.375 / +0.011 ns (table above); stopped before the macro clock stage when its make was ended, and cleared when the stage's inputs changed
   * - c2
     - with the hold window (commit 9fe8fc3)
     - the first timing round crashed in the window loop, and with it the rounds after it (OpenSTA signal 11 in ``Path::vertex``, then signal 6 in ``enqueueRefPinInputDelays`` in the closing round); stopped
   * - c3
     - with the pins listed first (commit 1ed0468)
     - GDS; sign-off failed (signoff-20, below)
   * - c4
     - the renumber stage with the Liberty and the routing layer range (commit c15359d)
     - ECO at +0.066 / +0.050 ns and macro clock stage at +0.067 / +0.050 ns (below); GDS

c3's ECO read, on its own extraction:

.. list-table::
   :header-rows: 1

   * - ECO database
     - Setup / hold (ns)
   * - Routed, before the ECO
     - +0.279 / -0.011
   * - Slew and capacitance round
     - +0.374 / -0.016
   * - Timing round 1 (11 endpoints mended by the window)
     - +0.374 / +0.051
   * - Closing slew and capacitance round
     - +0.374 / +0.051
   * - After antenna repair
     - +0.369 / +0.051
   * - Macro clock stage (no macro moved; every lead at least 85 ps at the fast corner)
     - +0.369 / +0.051

signoff-20, ``signoff run signoff/fringe_engine.toml --release -j 6`` at commit 1ed0468 on c3's layout, ended SIGNOFF FAIL: 28 groups passed, routing and record failed. Hold was +0.051 ns and setup +0.432 ns, power 68.03 mW. The routing check found 219 signal nets on TopMetal1 and TopMetal2. The block's maximum routing layer, which the floorplan sets, was not carried through the DEF, and from the clock tree on the router used every layer: the routed database of c3 already had 218 such nets, against none in the routed database of the old flow on the same placement. The record failed on the wire length (3.112 m against 3.200 m, the wire on the top metals being shorter) and on the endpoints under an exception (16,054 against 16,030).

The same renumbered database also had no sequential masters, since the new database had read no Liberty, and the floorplan check (``make check-floorplan``) failed on it with no flop found. The renumber stage now reads the Liberty first, as the flow's sessions do, and carries the routing layer range; the block summary holds both, and ``tests/test_renumber.sh`` shows the comparison fail on a database read without them. With the Liberty alone, the clock tree stage from the new ``3_place.odb`` gave c3's ``4_cts.odb`` byte for byte. With the layer range as well, both placement databases above renumber to one file:

::

   3_place.odb  f81d13e5f68f6ab3dfa3b5b2951aa62469d8edafbb1828421ec8a7f27b2bd9a1   (from either 3_5_place_dp.odb)

Build c4 runs from that database. Its routed database has no net above Metal5, and its ECO read:

.. list-table::
   :header-rows: 1

   * - ECO database
     - Setup / hold (ns)
   * - Routed, before the ECO
     - -0.129 / -0.045
   * - Slew and capacitance round
     - -2.921 / -0.079 (the free ``scan_enable`` path of the flow's constraints)
   * - Timing round 1 (18 endpoints mended by the window)
     - -0.135 / +0.047
   * - Timing round 2
     - +0.052 / +0.050
   * - Closing slew and capacitance round
     - -0.180 / +0.046
   * - Last timing round
     - +0.057 / +0.050
   * - After antenna repair
     - +0.066 / +0.050

The macro clock stage then moved the clock buffers of bank 0's plane 0 macro and bank 3's plane 0 macro one level up, whose clock pins led their earliest read register by less than 20 ps (bank 0's plane 0 trailed it by 23 ps at the slow corner and 5 ps at the fast one, bank 3's plane 0 led by 14 ps at the fast corner), routed the four nets again, and stopped in OpenSTA's arrival search while it extracted the result, as the ECO stage of release-5 did once. The stage was run again from its start, made the same two moves, and its extraction then read:

::

   eco: 5_5_clock setup 0.066 ns, hold -0.011 ns    (bank 3's write_data[24] into u_plane1.u_sram, fast corner)
   eco: 5_5_clock_mend_1_antenna setup 0.067 ns, hold 0.050 ns

The moves put a hold miss on a macro that did not move, and the macro clock stage of version 1.2.1 would have passed it on without timing it. One mending round with its antenna repair closed it.

The final layout of version 1.2.2:

::

   6_final.gds  190f87c51d0e3aab974d6646e734f67a7a31c028d156b39508a6dc8410ec28f2
   6_final.odb  4db1549a54b075b70523c56df1fade5fa641e146219c7c649bdf877a361079a9
   3_place.odb  f81d13e5f68f6ab3dfa3b5b2951aa62469d8edafbb1828421ec8a7f27b2bd9a1

Sign-off
--------

signoff-21, ``signoff run signoff/fringe_engine.toml --record --only bench,size,placement,routing,slack,exceptions,constrained,power,parasitics,corners,clocks -j 6`` on c4's final layout, wrote the 15 figures of the configuration's row in ``runs/signoff.csv`` (SIGNOFF PARTIAL, 11 groups passed; commit c960489). signoff-22, ``signoff run signoff/fringe_engine.toml --release -j 6`` on the same layout with the flow inputs of commit be44846 and that record, 1,600 s:

::

   SIGNOFF PASS fringe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-22 (version 1.2.2)
     - signoff-19 (version 1.2.1)
   * - Setup, slow corner
     - +0.306 ns
     - +0.420 ns
   * - Hold, fast corner
     - +0.050 ns
     - +0.050 ns
   * - Timed endpoints (under an exception)
     - 46,816 (16,020)
     - 46,821 (16,030)
   * - Cell area
     - 1,169,890 um2
     - 1,169,502 um2
   * - Wire
     - 3.198 m
     - 3.199 m
   * - Power, typical, workload
     - 68.77 mW
     - 68.79 mW
   * - Static drop at the chip's feeds, ``VDD`` / ``VSS``
     - 0.775 / 0.691 mV
     - 0.775 / 0.682 mV
   * - Worst clock-pin slew
     - 124 ps
     - 143 ps

DRC ran without the kit's extra rules, which ``--release`` skips above 10,000 cells, and did not check density.

Own checks
----------

On the final layout and signoff-22's results:

- ``make scan-shift-final``: ``SCAN SHIFT PASS: 9 chains, longest 918, 1936 shift cycles``.
- ``make reset-xcheck``, ``make reset-crossings``, ``make check-floorplan`` (core chains of 917 and 918 flops, ring chain of 346) and ``make check-bank-registers``: pass.
- ``make clock-report``: core insertion 2.290 to 3.389 ns (skew 1.099 ns) slow and 0.939 to 1.396 ns (0.458 ns) fast, ring 0.990 to 1.458 ns slow; every macro's clock pins lead their earliest read register, by 0.134 to 0.512 ns slow and 0.024 to 0.195 ns fast.
- ``make check-em``: 909,335 segments and vias, worst 0.1811 of the limit (Metal1 of ``VDD``).
- ``make scan-enable-timing``: every ``SCE`` pin timed against its own clock, setup at least 25.131 ns (slow), hold at least 0.202 ns on ``core_clk`` and 0.301 ns on ``ring_clk`` (fast); ``test_mode`` removal and hold at least 0.387 ns (fast). No antenna diode on the bypass nets this time.
- ``make views`` (views-11): every signal port edge of the functional and shift-mode views within 3.4 ps of the flat block at three corners, 2,976 checks, no miss.

What was not done
-----------------

- The second placement's course was not followed to GDS with the old flow, since its ECO stage stopped in OpenSTA, so the miss above was not reproduced at sign-off here.
- The renumbered flow was run on one machine. Earlier releases' rebuilds from one placement database repeated byte for byte (rebuild-1, release-5), which is the ground for expecting one layout from one commit elsewhere; a build on a second machine was not made.
- The kit's extra DRC rules were not run on any layout of this record.
