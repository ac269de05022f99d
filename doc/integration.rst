Integration notes
=================

The array calibration processor carries six fringe search engines, one per baseline of the four-antenna array. All six are copies of one hard block, ``fringe_engine``, hardened flat on IHP SG13G2 with its own power grid, clock trees and scan chains, so they share one GDS, one abstract and one set of timing models. Samples come in on the west edge from the delay-model formatter, reports leave on the east edge towards the solution block, and the register ring, clocks, resets and scan sit on the north edge. The specification (*Fringe search engine*) describes the inside of the block, and *Interface and behaviour* gives the behaviour at its ports. Figures measured on a layout are given in tables, or in a sentence of their own, with the run that measured them. The runs named here measured the layout of version 1.2.2, the final layout of release-6 that signoff-22 signed off, with the current density check and the clock report on signoff-22's parasitics, except where a sentence names an older run. views-11 built its views.

Abstract
--------

The outline is a rectangle of 1.5 to 1, drawn from the synthesized area of run synth-3 (*Fringe search engine*, Floorplan). The die is 2,499.36 x 1,674.54 um and the core 2,479.20 x 1,651.86 um, so the margin without cells is 10.08 um on the east and west edges and 11.34 um on the north and south edges. The eight macros fill the east part of the core. Signal pins sit on the die edge, and the LEF abstract gives the exact position of each.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position
   * - West
     - 20: ``station_sample[15:0]``, ``station_valid``, ``station_strobe``, ``station_lock``, ``station_slip``
     - Metal3
     - within 60 um of the core's mid-height
   * - East
     - 66: ``result_data[63:0]``, ``result_valid``, ``result_ready``, in order
     - Metal3
     - in the channel between the two rows of banks, near mid-height
   * - North
     - 40: both clocks and resets, ``ring_in[7:0]``, ``ring_out[7:0]``, and the scan ports
     - Metal2
     - over the west part only, between 20 um from the core's west edge and 20 um short of the west macro column
   * - South
     - none
     -
     -
   * - Whole width
     - ``VDD``, ``VSS``
     - TopMetal1
     - vertical stripes over the full height (see Power)

The block can be placed in four orientations. Each keeps the pins on layers that run across their edge and the TopMetal1 stripes vertical.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Station interface
     - Result stream
     - Ring, clocks and scan
     - Data flow
   * - R0 (N)
     - west
     - east
     - north
     - west to east
   * - MX (FS)
     - west
     - east
     - south
     - west to east
   * - MY (FN)
     - east
     - west
     - north
     - east to west
   * - R180 (S)
     - east
     - west
     - south
     - east to west

Rotations by 90 degrees are not allowed. They would turn the block's TopMetal1 supply pins parallel to TopMetal2, whose straps run horizontally, and would leave the signal pins on layers that run along their edge. As an example, a row of engines in R0 with a row in MX above it puts the north pins of both rows on one shared channel, which keeps the ring hops short.

Power
-----

The block's grid has Metal1 rails, Metal5 straps over the macros and vertical TopMetal1 stripes that carry the supply into the block. The TopMetal1 stripes are the block's supply pins. They are 3.0 um wide and alternate between ``VSS`` and ``VDD`` every 25.2 um, so each net has a stripe every 50.4 um. The first ``VSS`` stripe is centred 12.6 um from the core's west edge, the first ``VDD`` stripe 25.2 um further east, and every stripe runs from the south to the north die edge. The chip's grid lands on them from TopMetal2, which runs horizontally over the block, and every crossing of a chip strap with a stripe of its net can take a via.

The chip must feed the block from TopMetal2 straps that run horizontally over it and cross every TopMetal1 stripe, with a TopVia2 array at each crossing of a strap with a stripe of its own net. The block assumes straps 10 um wide, one ``VDD`` and one ``VSS`` strap in every 200 um of the block's height, and was signed off with exactly those feed points. ``signoff/chip_feeds.toml`` lists them for sign-off's IR check (441 crossings on ``VDD`` and 392 on ``VSS``, with the first ``VDD`` strap 50 um and the first ``VSS`` strap 150 um above the die's south edge), and ``make chip-feeds`` writes it from the floorplan's grid. A denser chip grid only lowers the block's drop.

The static drop was measured with the supply held at those crossings, at the typical corner, with the activity of the bench's workload run. The limit is 3% of 1.20 V (36 mV) on each rail, and the drops of the block and of the chip's grid up to the crossings add, so the chip's grid has what the block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop
     - Left for the chip's grid
     - Run
   * - ``VDD``
     - 0.775 mV (0.065%)
     - 35.225 mV (2.935%)
     - signoff-22
   * - ``VSS``
     - 0.691 mV (0.058%)
     - 35.309 mV (2.942%)
     - signoff-22
   * - Power of one engine, typical corner, bench workload
     - 68.8 mW
     -
     - signoff-22

Fed over the full length of its stripes instead, the block dropped 0.94 mV on ``VDD`` and 0.70 mV on ``VSS`` (signoff-6, on the layout of version 1.0). The TopMetal1 stripes are wide and thick enough that the feed pattern hardly matters: the drop comes from the Metal1 rails between stripes. No TopMetal1 segment carries more than 0.27 mA, so each crossing takes less than 1 mA, well within one TopVia2 cut (10 mA).

The block's DC current density was checked on the same currents against the technology LEF's limits, for every segment and via of both nets, the macros' supply pins included (``make check-em`` on signoff-22's currents, release-6). The worst figures are 18.1% of the limit on Metal1 (``VDD``), 2.1% on the via stacks from Metal1 to TopMetal1, 0.6% on TopMetal1, 0.2% on the Metal5 straps and 0.14% on the macros' Metal4 pins.

Six engines draw about 0.41 W at the typical corner on that workload (six times the figure of signoff-22).

Clocks
------

``core_clk`` (117.19 MHz, 8.533 ns) and ``ring_clk`` (25 MHz, 40 ns) are asynchronous to each other, and every crossing between them is inside the block. Each has its own tree inside the block. The insertion delay runs from the clock pin to the flops' clock pins, and was measured by the clock report on signoff-22's parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - Run
   * - ``core_clk``
     - slow (1.08 V, 125 C)
     - 2.290 / 2.729 / 3.389
     - 1.099
     - signoff-22
   * - ``ring_clk``
     - slow (1.08 V, 125 C)
     - 0.990 / 1.177 / 1.458
     - 0.468
     - signoff-22
   * - ``core_clk``
     - fast (1.32 V, -40 C)
     - 0.939 / 1.126 / 1.396
     - 0.458
     - signoff-22
   * - ``ring_clk``
     - fast (1.32 V, -40 C)
     - 0.408 / 0.500 / 0.651
     - 0.243
     - signoff-22

Version 1.2.2's mean ``core_clk`` insertion at the slow corner is 2.729 ns, against 2.739 ns in version 1.2.1 (signoff-19) and 2.858 ns in version 1.1 (signoff-10), so a chip balanced to older views must be balanced again.

The block's port budgets count from the mean arrival of the clock at its flops, not from the clock pin. The chip must therefore balance the clock at each engine's pin plus the engine's mean insertion against the clock at the neighbours' registers: the formatter for ``station_*``, the solution block for ``result_*``, and the adjacent engines and the ring controller for ``ring_*``. The Liberty views carry the insertion delay in their clock arcs, so the chip's timing with those views sees it without further setup.

The clock report does not cover the typical corner, where sign-off counted the budgets from a mean arrival of 1.697 ns on ``core_clk`` and 0.742 ns on ``ring_clk`` (signoff-22). At the slow corner the port registers lie at most 0.308 ns (``core_clk``) and 0.211 ns (``ring_clk``) from the mean (signoff-22).

Port budgets
------------

Each budget below is the share of the period that the block leaves outside, for the neighbour's logic and the wire, counted from the block's mean clock arrival. The block uses the rest, less the clock's setup uncertainty (0.26 ns on ``core_clk`` and 1.2 ns on ``ring_clk``). Minimum delays are 0 ns outside on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, in and out
     - Inside
   * - Station interface
     - ``station_*``
     - ``core_clk``
     - 5.55 ns (65%)
     - 2.72 ns
   * - Result stream
     - ``result_*``
     - ``core_clk``
     - 3.84 ns
     - 4.43 ns
   * - Register ring
     - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 16 ns
     - 22.8 ns
   * - Core scan
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40% of the period: 3.41 ns in function, 20 ns in shift
     - the rest
   * - Scan controls
     - ``scan_enable``, ``test_mode``
     - ``core_clk`` and ``ring_clk``
     - 40% of each clock's period
     - the rest
   * - Ring scan
     - ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - 40% of the period: 16 ns in function, 20 ns in shift
     - the rest

The station interface leaves the formatter most of the period because its alignment logic sits on the far side of the die. The station inputs are captured by pin registers, and every output is driven by a register. The block was timed with an ``sg13g2_buf_4`` driving each input and 20 fF on each output, so a longer chip wire needs a buffer near the pin.

Register ring
-------------

The ring is a daisy chain through the six engines on ``ring_clk``. The ring controller drives ``ring_in[7:0]`` of the first engine, each engine's ``ring_out[7:0]`` drives ``ring_in[7:0]`` of the next, and ``ring_out[7:0]`` of the sixth returns to the controller. Each engine forwards every byte one ``ring_clk`` cycle after it arrives, so a byte passes the chain in six cycles.

An engine's address is its place in the chain. Counting the first engine after the controller as 0, a packet with hop count *k* (0 to 5) is served by engine *k*, since every engine that receives a hop count above 0 decreases it and passes the packet on. The served packet comes back to the controller with the served bit set, and a packet whose hop count exceeds the chain comes back unserved. The chip team must therefore fix which baseline sits at which place in the chain and tell the controller's software. A read of register 0x16 (``LAGS``) at each hop count is a quick check that all six places answer.

Each hop is an ordinary ``ring_clk`` path from one engine's ``ring_out`` register to the next engine's registers. Of the 40 ns period, 1.2 ns goes to uncertainty, and if each engine keeps within the 16 ns port budget that its neighbour assumes, 40 - 16 - 16 - 1.2 = 6.8 ns remain for the wire between two engines. The block's own constraints only bound each side at 22.8 ns, so the chip must time every hop with the Liberty views. Hold on a hop is the chip's to check as well. The blocks were closed with 0 ns outside, so the ``ring_clk`` skew between two adjacent engines must stay below the hop's own minimum delay.

A broadcast packet is acted on by every engine, and a broadcast restart must start the new plane at the same strobe in all six (*Interface and behaviour*, Restart). The first engine to receive it holds it until its core sees the next strobe, and forwards a harmless broadcast read in its place meanwhile. It then sends the packet with the aligned bit set and requests its own restart, and every later engine forwards the aligned packet at once and requests its restart. The sixth engine has the check byte nine ``ring_clk`` cycles (360 ns) after the first sends the header, well inside the 4.37 us between strobes, so all six restart at the following boundary strobe. This works only if the six engines receive ``station_strobe`` in the same ``core_clk`` cycle, so the chip must deliver the strobes aligned. Note that the ring carries no other traffic while the first engine holds a restart, so a broadcast restart sent while the station strobes are stopped blocks the ring until that engine's ring is reset.

The first engine learns of strobes through a clock crossing, so the strobe that releases a held restart is not always the first one after the check byte. A check byte that reaches the first engine between 48.533 ns and 57.066 ns before the ``core_clk`` edge that samples a strobe can be released by that strobe or by the next one (*Interface and behaviour*, Restart). In the second case all six engines still restart together, but one period (4.37 us) later. The ring controller cannot see the strobe phase, so its software must accept a broadcast restart that takes effect one strobe late, and must not infer the restart strobe from the time at which it sent the packet. The window counts from the clock edges at the block's registers. At the clock pins both edges lie closer to the strobe edge by the difference of the mean insertion delays, 1.55 ns at the slow corner and 0.63 ns at the fast one (signoff-22). The synchroniser's first flop and the strobe register can also be clocked up to the core skew apart (Clocks), so each edge can move outward by that much. The ring controller must send broadcast restarts with the aligned bit 0, and the station must give no strobe off the boundary while a broadcast restart is held, since either can restart the six engines one period apart.

Register 0x18 gives the number of reports dropped since the last core reset, saturating at 255 (*Interface and behaviour*, Registers and Dropped report count). It comes from the status snapshot like 0x10 to 0x14, so a read can lag the count by the snapshot's age (*Interface and behaviour*, Registers), and only a core reset clears it. Software that polls it while ``result_ready`` is held low learns of drops that no report carries, since beat 0's drop count leaves only with the next report.

Version 1.2.2 is a new layout of version 1.2.1's design (release-6), made by a flow that reaches one layout from one commit. Its pins, their order and the outline are those of version 1.2.1, but the routing and the ECO's repairs are new, so a chip timed with version 1.2.1's views must take version 1.2.2's (views-11). Version 1.2.3 is the same layout, its GDS version 1.2.2's byte for byte, from a flow whose clean build reaches it (release-7), so version 1.2.2's views are its views. *Interface and behaviour*, Settings transfer, gives the sets that the core can take when the ring is reset during a transfer.

Scan
----

Every flop is a mux-D scan flop, and every scan pin has a buffer of its own at the pin. Each engine has eight ``core_clk`` chains from ``scan_in[i]`` to ``scan_out[i]`` and one ``ring_clk`` chain from ``scan_ring_in`` to ``scan_ring_out``. No chain crosses a clock domain, and the chains have no lockup latches.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - One load at 20 MHz
     - Run
   * - ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 7
     - ``core_clk``
     - 917 or 918 (7,342 in all)
     - 45.9 us
     - release-6
   * - ``scan_ring_in`` to ``scan_ring_out``
     - ``ring_clk``
     - 346
     - 17.3 us
     - release-6

The chain list ``3_scan_chains.txt`` of the flow's results gives the order of each chain, which the own check ``scan-shift-final`` shifts through on the final netlist.

The chip's test access drives ``scan_enable`` and ``test_mode`` to all six engines and shifts both clocks at 20 MHz (50 ns). ``scan_enable`` serves both domains and opens every clock gate, so it must meet its budget against each clock, and its hold at the ``ring_clk`` flops is timed against ``ring_clk``, not waived as a crossing. ``test_mode`` is static for the whole test and bypasses the reset synchronisers, so ``core_rst_n`` and ``ring_rst_n`` reach the flops directly and must be held high while shifting. The chip can bring out all 54 chains or join chains of the same domain across engines. A joined chain needs a lockup latch where it passes from one engine to another whose clock is not balanced with it, and wherever it passes between ``ring_clk`` and ``core_clk``.

Resets and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_enable``
     - ``test_mode``
     - ``core_clk``
     - ``ring_clk``
     - Constraints
   * - Functional
     - 0
     - 0
     - 8.533 ns
     - 40 ns
     - ``func``
   * - Scan shift
     - 1
     - 1
     - 50 ns
     - 50 ns
     - ``shift``

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released inside the block through a synchroniser in their own domain, so the chip needs no timing relation between a reset and its clock. Either reset can be used alone, and *Interface and behaviour* (Resets) gives what each does. Two effects matter to the chip:

- A core reset stops the engine's result stream and clears any report in progress. After release the next strobe starts plane 0, and the engine takes its settings from the ring again without any packet.
- A ring reset clears the engine's settings, and the zero set reaches the core at the next boundary. While it is asserted the engine's ``ring_out`` is idle and bytes passing through are lost, so a ring reset of one engine breaks the chain for the others. We recommend resetting the rings of all six together and writing and applying the settings again afterwards.

Antennas and keep-outs
----------------------

The block's own nets pass the antenna check up to its pins (0 nets over the ratio in signoff-22). The chip's wire to a pin is the chip's to check. The LEF abstract carries ``ANTENNAGATEAREA`` on each input pin (the gate area that the pin reaches inside the block) and ``ANTENNADIFFAREA`` on each output pin (the driver's diffusion), which the chip's router and antenna check use for the wires they add. A long chip wire to an input may need a diode on the chip's side.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid. The abstract obstructs Metal1 to TopMetal1 over the whole block, except the pins, so the chip may cross the block only on TopMetal2, which is left to the chip for its straps and wide routes. The chip places no cells inside the outline, and must leave room outside each pin edge to reach the pins on Metal2 (north) and Metal3 (east and west).

Hand-off views
--------------

``make views`` builds every view from the final database into ``build/views``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the final layout, the one that sign-off judged, with the macros
   * - LEF
     - abstract with size, pins, supply pins on TopMetal1, obstructions and antenna areas
   * - Liberty
     - one timing model for each mode and corner (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), written with that corner's parasitics and propagated clocks
   * - Netlist
     - Verilog with and without supply pins
   * - SPEF
     - parasitics for each corner, extracted with sign-off's rules
   * - SDC
     - one file for each mode (``func``, ``shift``) with every value resolved, readable without this repository

The memory list comes from ``flow/memory_list.py``, which the flow runs first (``make memories``). It reads the SRAM folder of the installed kit, leaves out the withdrawn two-port 1024x32 shape, and stops if a shape that the design uses is withdrawn or missing a view. It writes the macro's LEF, GDS and Liberty files for each corner as a make include, and the chip's own flow can run it the same way:

.. code-block:: sh

   python3 flow/memory_list.py --output build/memories.mk

Timing models
~~~~~~~~~~~~~

Each model holds one cell, ``fringe_engine``, with the arcs of one mode at one corner. The chip loads the functional models when it times the functional mode and the shift models when it times scan shift, so the ring hops, the scan chains joined across engines and every other path between engines are timed with the chip's own wires and clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_enable``, ``test_mode``
     - ``core_clk``, ``ring_clk``
     - Models
   * - Functional
     - 0
     - 8.533 ns, 40 ns
     - ``fringe_engine_slow_1p08V_125C.lib``, ``fringe_engine_typ_1p20V_25C.lib``, ``fringe_engine_fast_1p32V_m40C.lib``
   * - Scan shift
     - 1
     - 50 ns, 50 ns
     - ``fringe_engine_shift_slow_1p08V_125C.lib``, ``fringe_engine_shift_typ_1p20V_25C.lib``, ``fringe_engine_shift_fast_1p32V_m40C.lib``

The models must be timed with propagated clocks. Every arc counts from the block's pins. Each model was written with the ``sg13g2_buf_4`` of the block's constraints driving every input, clock pins included, and the delay that a top level adds itself for that driver into the pin's capacitance was then taken back out. The chip therefore counts the driver that it really has, while the block's own wire behind each pin stays in the arc. The models carry no derate, so the chip applies its own on-chip variation. ``scan_enable`` and ``test_mode`` are held by case analysis in both modes and have no arcs.

The setup arcs of ``core_rst_n`` and ``ring_rst_n`` carry the block's bound on its reset wires (half the clock's period, with clock latency ignored), not a recovery check, because both resets are released through synchronisers. The chip should time them with ``set_max_delay -ignore_clock_latency`` from the reset's source, as the block's own constraints do. Read as a recovery check against the clock, they are pessimistic by the clock's insertion delay.

``make views`` fails unless every model agrees with the flat netlist and its SPEF. For each mode and corner it runs one sta session on the flat netlist and one on the model held in a one-cell top, both with the mode's stand-alone SDC. The port delays count from the clock edge at the block's clock pin, because the one-cell top has no register to refer to, and the derates are left out on both sides. Every signal port is compared on both edges, inputs on the setup and hold slack of their paths into registers and outputs on their late and early slack. A model may be at most 10 ps optimistic (its slack above the flat slack) and at most 50 ps pessimistic, unless ``flow/views/pessimism.toml`` gives a reason for that port. A port that is timed on one side only is a miss as well. The table and the full list are written to ``build/views/work/compare``.

The comparison of views-11 on the final layout of release-6 (its ``6_final.odb``) found no miss in 2,976 checks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Ports timed
     - Checks
     - Most optimistic
     - Most pessimistic
     - Misses
   * - Functional
     - slow
     - 122
     - 482
     - 3.4 ps
     - 3.4 ps
     - 0
   * - Functional
     - typical
     - 122
     - 482
     - 3.2 ps
     - 3.2 ps
     - 0
   * - Functional
     - fast
     - 122
     - 482
     - 3.2 ps
     - 3.2 ps
     - 0
   * - Scan shift
     - slow
     - 122
     - 484
     - 3.4 ps
     - 3.4 ps
     - 0
   * - Scan shift
     - typical
     - 122
     - 484
     - 3.2 ps
     - 3.2 ps
     - 0
   * - Scan shift
     - fast
     - 122
     - 484
     - 3.2 ps
     - 3.2 ps
     - 0

On release-5's layout (views-9) the input arcs agreed with the flat block within 0.1 ps, and the few picoseconds that remained were in the clock-to-output arcs of the result stream and ``ring_out``, where the model's delay is slightly shorter than the flat path's; views-11's list was not read port by port. Of the 124 signal ports, ``scan_enable`` and ``test_mode`` have no path on either side. The clock pins are not compared on their own, since their insertion is inside every arc. The bounds from ``core_rst_n`` and ``ring_rst_n`` that end at a pin no clock captures have no Liberty arc and are not compared either. These are the reset bypass gates, where ``test_mode`` stops the path in the functional mode, and two antenna diodes on the ``core_rst_n`` tree in the shift mode.
