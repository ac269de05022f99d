Interface and behaviour
=======================

This document specifies everything that can be seen at the ports of ``fringe_engine``. The testbench and the reference model are written from it. Cycle numbers count ``core_clk`` rising edges. "Cycle *t*" is the clock period that ends with the edge at which the engine samples the inputs presented in it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     -
     - north
     - Core clock, 117.19 MHz (8.533 ns)
   * - ``ring_clk``
     - in
     -
     - north
     - Register ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - north
     - Core domain reset, active low
   * - ``ring_rst_n``
     - in
     - async
     - north
     - Ring domain reset, active low
   * - ``station_sample[15:0]``
     - in
     - core
     - west
     - Four samples of station A in [7:0], four of station B in [15:8]
   * - ``station_valid``
     - in
     - core
     - west
     - The word in ``station_sample`` is valid
   * - ``station_strobe``
     - in
     - core
     - west
     - The word in this cycle is the first of an accumulation period
   * - ``station_lock``
     - out
     - core
     - west
     - Period timing is acquired and the last expected strobe came on time
   * - ``station_slip``
     - out
     - core
     - west
     - One-cycle pulse for each strobe fault
   * - ``result_data[63:0]``
     - out
     - core
     - east
     - Report beat
   * - ``result_valid``
     - out
     - core
     - east
     - A beat is on ``result_data``
   * - ``result_ready``
     - in
     - core
     - east
     - The receiver takes the beat in this cycle
   * - ``ring_in[7:0]``
     - in
     - ring
     - north
     - Register ring input byte
   * - ``ring_out[7:0]``
     - out
     - ring
     - north
     - Register ring output byte
   * - ``scan_enable``
     - in
     - both
     - north
     - Scan shift; also opens every clock gate
   * - ``test_mode``
     - in
     - static
     - north
     - Bypasses the reset synchronisers for scan test
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - core
     - north
     - Core scan chains
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - ring
     - north
     - Ring scan chain

In functional use ``scan_enable`` and ``test_mode`` are 0. Every output is driven by a register. No output changes except on a rising edge of its own clock, also when a reset is asserted.

Samples
-------

A station byte holds four 2-bit samples. Sample *k* (0 to 3) sits in bits [2k+1:2k], and sample 0 is the earliest. Bit 2k+1 is the sign and bit 2k the magnitude:

.. list-table::
   :header-rows: 1

   * - Code
     - Value
   * - 00
     - +1
   * - 01
     - +4
   * - 10
     - -1
   * - 11
     - -4

A word presented with ``station_valid`` low counts as four zero samples for both stations, in the current products and in every later lag product that reaches back to it. The lag history is cleared to zeros by a core reset.

Period timing
-------------

After a core reset the engine is in acquisition. The first cycle *a* with ``station_strobe`` high starts period 0 of plane sequence 0. From then on the engine keeps its own period timing: boundary cycles are *a* + 512 *k*. Period *p* of a plane covers the 512 words from its boundary cycle, and a plane is 32 periods (16,384 cycles).

``station_lock`` is 0 in acquisition. It rises two cycles after the acquiring strobe. At each later boundary cycle *b* the engine expects a strobe. A strobe at *b* sets lock (from cycle *b* + 2). A boundary without a strobe, or a strobe in any other cycle, is a strobe fault: ``station_slip`` is high for exactly cycle *f* + 2 (where *f* is the boundary or the stray strobe's cycle), lock falls from *f* + 2, and the slip flag is set for the plane that is open in cycle *f*. The engine does not realign its period timing on a fault. Only a core reset does. Lock returns with the next strobe that falls on a boundary.

Correlation
-----------

Each of the two trial rates *r* has a 32-bit step word ``step[r]``. The phase of sample *k* of word *n* of a plane (*n* = 0 at the plane's boundary cycle) is ``phase = step[r] * (4n + k) mod 2**32``. The 3-level cosine and sine of a phase come from its sector ``s = ((phase + 2**28) >> 29) & 7``:

.. list-table::
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - +1
     - +1
     - 0
     - -1
     - -1
     - -1
     - 0
     - +1
   * - sin
     - 0
     - +1
     - +1
     - +1
     - 0
     - -1
     - -1
     - -1

Station A is counter-rotated. For lag *l* (0 to ``LAGS`` - 1) and rate *r*, the products of word *n* are summed over its four samples, with *m* = 4n + k counting samples across words:

``I += a[m] * b[m - l] * cos_r(m)`` and ``Q -= a[m] * b[m - l] * sin_r(m)``.

One word adds at most 64 to a component, and one frame of 32 words at most 2,048.

Frames and accumulation
~~~~~~~~~~~~~~~~~~~~~~~

A period is 16 frames of 32 words. Frame *f* of period *p* covers words 32f to 32f + 31 of the period. Each cell (*l*, *r*) keeps one 32-bit word per period in the accumulating plane, {Q[15:0], I[15:0]}, two's complement. The frame sum of (I, Q) is added to the period's word once per frame with saturation of each component to [-32768, 32767] at every addition. The first frame of a period overwrites the word instead of adding to it. A full-scale period with zero rotator phase (all samples +4 or all -4 on both stations, step 0) reaches 32,768 and saturates at 32,767. Any saturating addition sets the saturation flag of the plane whose word it writes.

Settings take effect per plane: the steps, thresholds and settings count of a plane are those of the active set, which is loaded from the pending set at the boundary cycle that starts the plane (the acquiring strobe, the close of the previous plane or a restart). A boundary cycle belongs to the plane it starts, so a missing closing strobe flags the new plane.

Memory organisation and frame schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lags are split into four groups of ``G = ceil(LAGS/4)`` lags. Lag *l* is in bank ``l / G`` with local lag ``l mod G``. Cell (*l*, *r*) of a bank has local index ``c = 2 (l mod G) + r`` and its period *p* word sits at address ``32 c + p``. A bank holds ``C = 2 G`` cells, 12 for ``LAGS`` = 24.

Each bank has a plane 0 and a plane 1 macro. After acquisition the plane 0 macros accumulate. Every plane that closes normally hands its macros to the drain and the other macros accumulate the next plane. A restart keeps the accumulating macros. The lanes run on lane frames of 32 slots that start ``F0 = 8`` cycles after each boundary-aligned frame start, so slot 0 of lane frame *j* of a period is cycle ``boundary + 32 j + 8``:

- Slots 0 to 15 are accumulate slots. In slot *s* of lane frame *j* the lane reads cell *s* of its bank, for the frame sum of frame *j* - 1 of the same period. Lane frame 0 flushes frame 15 of the previous period, so the final flush of a plane falls in lane frame 0 of the next plane and still targets the closing plane's macro. The lane writes the word five cycles after its read, in slot *s* + 5.
- Slots 16 to 31 are drain slots, used on the draining plane's macros.

A read in slot *s* presents the address to the macro in cycle *s*, and the write of the same word is presented in cycle *s* + 5. The read-modify-write loop latency is therefore five cycles (read address at the macro to written word at the macro), and this is ``FIGURE loop_latency_cycles 5``. In the reference model's four-bank organisation both planes share one 1024x32 macro with the plane as address bit 9, and every port carries at most one access per cycle.

No flush happens in lane frame 0 of the first period after an acquisition or a restart.

Drain
~~~~~

The closing strobe of plane *q* is the boundary cycle *B* that ends its period 31. The drain of plane *q* runs in the drain slots of drain frames *d* = 0, 1, ..., where drain frame *d* is lane frame ``d + 1`` counted from *B* (its slot 0 is cycle ``B + 32 (d + 1) + 8``). It never waits for the result stream and is never stopped by a strobe fault or a restart.

1. **FFT**, drain frames ``10 c`` to ``10 c + 9`` for cell *c* = 0 to *C* - 1, all four banks together. Each cell's 32 period words are transformed in place by a radix-2 decimation-in-frequency FFT of five stages. Stage *st* (0 to 4) takes two drain frames and has half-size ``h = 16 >> st``. Its 16 butterflies run in the order of ``i`` over ``g = 0 .. 2**st - 1`` and ``i_local = 0 .. h - 1`` with top index ``i = 2 h g + i_local`` and bottom index ``i + h``. Butterfly *u* (0 to 15) reads its top word in slot ``16 + 2 (u mod 8)`` and its bottom word in the next slot, in drain frame ``10 c + 2 st + u / 8``. With ``sh = 2`` for stage 0 and ``sh = 1`` after, and ``e = i_local * 2**st``, it writes

   - top: ``(x + y) >>> sh``, written 5 cycles after the top read,
   - bottom: ``((x - y) * W[e]) >>> (14 + sh)``, written 5 cycles after the bottom read,

   where products are complex, ``>>>`` is an arithmetic shift of each component (rounding towards minus infinity), and ``W[e]`` is the table below. The first stage is scaled by 1/4 and the others by 1/2, so no component of any stage exceeds 23,171 in magnitude and no word wraps. The output sits in bit-reversed order: bin *k* (natural order, 0 to 31) of cell *c* is at address ``32 c + bitrev5(k)``.

2. **Peak search**, drain frames ``10 C`` to ``12 C - 1``. Slot ``16 + z`` (*z* = 0 to 15) of drain frame ``10 C + w`` reads address ``16 w + z`` of every bank. The magnitude of a word is ``max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, 16 bits unsigned. The grid point of cell (*l*, *r*) and bin *k* is lag *l* and rate ``j = 2 ((k + 16) mod 32) + r`` (0 to 63), so rate 32 is bin 0 of trial rate 0. The peak is the grid point of greatest magnitude. Between equal magnitudes the smaller lag wins, then the smaller rate.

3. **Neighbours**, drain frame ``12 C``. The magnitudes at (*l* - 1, *j*), (*l* + 1, *j*), (*l*, *j* - 1) and (*l*, *j* + 1) are read in slots 16 to 19 of that frame, each from the bank that holds it. A neighbour outside the grid reads as 0 and sets the edge flag of its axis.

4. **Fit** on each axis from the peak magnitude *p* and the neighbours *m-* (lower index) and *m+* (upper index). With ``D = 2 p - m- - m+``: if ``D = 0`` (all three equal, which on an edge means all zero) the offset is 0 and the flat flag of that axis is set, also on an edge; otherwise on an edge the offset is 0; otherwise the offset is ``(m+ - m-) * 128 / D`` truncated towards zero, a 9-bit signed value in units of 1/256 grid step (-128 to 128).

5. **Report**. The report is complete in cycle ``T1 - 1`` and enters the sending or pending register at the edge that ends that cycle. If the result stream is idle, ``result_valid`` rises with beat 0 in cycle ``T1 = B + 32 (12 C + 2) + 16``. For ``LAGS`` = 24 that is *B* + 4,688, and with ``result_ready`` high the last beat is taken in *B* + 4,691. This is ``FIGURE report_latency_cycles 4691`` for ``LAGS`` = 24.

Twiddle factors ``W[e] = (round(16384 cos(2 pi e / 32)), round(-16384 sin(2 pi e / 32)))``:

.. list-table::
   :header-rows: 1

   * - e
     - W (re, im)
     - e
     - W (re, im)
   * - 0
     - 16384, 0
     - 8
     - 0, -16384
   * - 1
     - 16069, -3196
     - 9
     - -3196, -16069
   * - 2
     - 15137, -6270
     - 10
     - -6270, -15137
   * - 3
     - 13623, -9102
     - 11
     - -9102, -13623
   * - 4
     - 11585, -11585
     - 12
     - -11585, -11585
   * - 5
     - 9102, -13623
     - 13
     - -13623, -9102
   * - 6
     - 6270, -15137
     - 14
     - -15137, -6270
   * - 7
     - 3196, -16069
     - 15
     - -16069, -3196

Banks with fewer than *C* cells (when ``LAGS`` is not a multiple of 4) idle in the slots of their missing cells, so the drain length depends only on *C*.

Report
------

A report is four 64-bit beats. Bit 63 is set in beat 0 only, and bits [62:61] give the beat number, so a receiver that loses part of a report finds the start of the next one.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [60:45]
     - Plane sequence number
   * - 0
     - [44:37]
     - Settings count of the plane's set
   * - 0
     - [36:29]
     - Reports dropped before this one (saturates at 255)
   * - 0
     - [28:21]
     - Flags: detect [28], slip [27], saturated [26], lag edge [25], rate edge [24], lag flat [23], rate flat [22], valid low [21]
   * - 0
     - [20:6]
     - Valid words in the plane (0 to 16,384)
   * - 0
     - [5:0]
     - ``LAGS``
   * - 1
     - [60:56]
     - Peak lag
   * - 1
     - [55:50]
     - Peak rate
   * - 1
     - [49:34]
     - Peak magnitude
   * - 1
     - [33:25]
     - Lag offset
   * - 1
     - [24:16]
     - Rate offset
   * - 1
     - [15:0]
     - Peak threshold of the plane's set
   * - 2
     - [60:45]
     - Magnitude at lag - 1
   * - 2
     - [44:29]
     - Magnitude at lag + 1
   * - 2
     - [28:13]
     - Valid threshold of the plane's set
   * - 3
     - [60:45]
     - Magnitude at rate - 1
   * - 3
     - [44:29]
     - Magnitude at rate + 1

All other bits are 0. Detect is set when the peak magnitude is at least the peak threshold. Valid low is set when the valid count is below the valid threshold. Slip and saturated cover the plane's own 16,384 cycles and its own writes.

Result stream
~~~~~~~~~~~~~

A beat is taken in every cycle in which ``result_valid`` and ``result_ready`` are both high. ``result_valid`` stays high and ``result_data`` stays unchanged until the beat is taken, and the next beat of the report follows in the next cycle with no gap. The engine holds one report in a sending register and one in a pending register:

- A completed report goes to the sending register if it is empty, and its beat 0 is presented in ``T1``. Otherwise it goes to the pending register. If that already holds a report, the older one is dropped and the drop counter counts it.
- When the last beat of a report is taken in cycle *t*, a pending report moves to sending and its beat 0 is presented in *t* + 1. If both events fall in one cycle, the completed report enters pending first, then moves.
- The drop count of a report is the counter's value when the report enters the sending register, and the counter then restarts from 0.
- A report that has started always completes, unless a core reset intervenes.

Register ring
-------------

Packets
~~~~~~~

The ring carries fixed-length packets of five bytes through the six engines in series. The idle byte is 0x00. Only a header byte has bit 7 set.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0 (header)
     - [7]
     - 1
   * - 0
     - [6]
     - Served: the packet has been acted on and is on its way back
   * - 0
     - [5]
     - Broadcast
   * - 0
     - [4:2]
     - Hop count
   * - 0
     - [1]
     - Aligned (broadcast restart only)
   * - 0
     - [0]
     - 0
   * - 1
     - [6:5]
     - Opcode: 0 write, 1 read, 2 apply, 3 restart
   * - 1
     - [4:0]
     - Register address
   * - 2
     - [3:0]
     - Data [7:4]
   * - 3
     - [3:0]
     - Data [3:0]
   * - 4
     - [6:0]
     - Check: XOR of bytes 0 to 3, bits [6:0]

Bit 7 of bytes 1 to 4 and bits [6:4] of bytes 2 and 3 are 0. Each engine forwards every byte one ``ring_clk`` cycle after it arrives, changed only as follows:

- A packet with the served bit set is forwarded unchanged.
- A broadcast packet is acted on by every engine and forwarded unchanged (see restart below for the one exception). A broadcast read is forwarded unchanged and not acted on.
- Otherwise, an engine that receives hop count 0 serves the packet: it sets the served bit and, for a read, puts the register value in bytes 2 and 3. An engine that receives a hop count above 0 forwards it decreased by one.
- When a header or data byte is changed, the check byte is corrected so that a good packet stays good and a bad one stays bad, except the broadcast read that replaces a broadcast restart, whose check byte always matches.

A byte sampled from ``ring_in`` at a ``ring_clk`` rising edge appears on ``ring_out`` after that same edge. Idle bytes inside a packet count as packet bytes. An engine acts on a packet only after its check byte has arrived and matches, and every check mismatch counts in the framing error register, whatever the packet's hop count or served bit. A header that arrives in place of bytes 1 to 4 abandons the packet in progress and starts a new one. Abandoned packets and check mismatches count in the framing error register. After its own reset an engine forwards bytes unchanged, without acting on them, until the next header. ``ring_out`` is a register without asynchronous reset: while ``ring_rst_n`` is low it goes to idle at the next ``ring_clk`` edge, and bytes that arrive during the reset are lost.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Register
   * - 0x00 to 0x03
     - read, write
     - Step of rate 0, bytes 0 (bits [7:0]) to 3
   * - 0x04 to 0x07
     - read, write
     - Step of rate 1
   * - 0x08, 0x09
     - read, write
     - Peak threshold, low then high byte
   * - 0x0A, 0x0B
     - read, write
     - Valid threshold, low then high byte
   * - 0x10
     - read
     - Status: locked [0] (``station_lock``), acquired [1] (out of acquisition since the last core reset), transfer busy [2] (current, from the ring: from an apply, or the forced transfer after either reset, until the core's acknowledgement has fallen, including a remembered apply), restart waiting [3] (the core's flag)
   * - 0x11, 0x12
     - read
     - Sequence number of the open plane, low then high byte
   * - 0x13
     - read
     - Strobe faults since core reset (saturates at 255)
   * - 0x14
     - read
     - Settings count of the core's active set
   * - 0x15
     - read
     - Settings count of the held set
   * - 0x16
     - read
     - ``LAGS``
   * - 0x17
     - read
     - Framing errors since ring reset (saturates at 255)
   * - 0x18
     - read
     - Reports dropped since core reset (saturates at 255)

Other addresses read as 0 and ignore writes. Writes go to staging registers and change nothing in the core. An apply packet starts a transfer to the core, which copies the staging registers into the held set and increments the held settings count (modulo 256). Applies that arrive while a transfer is in progress merge into one remembered apply, which starts one further transfer when the current one ends, with the staging registers as they are then. The held settings count therefore advances by one per transfer that an apply starts, not per apply packet. The status fields in 0x10 to 0x14 other than transfer busy, and the count in 0x18, come from a snapshot of the core that is refreshed continuously and is at most 0.5 us old at the ``ring_clk`` edge that samples the read's opcode byte.

After reset every register, the held set and its count are 0.

Dropped report count
~~~~~~~~~~~~~~~~~~~~

Register 0x18 gives the number of reports that the result stream has dropped since the last core reset. Software otherwise learns of drops only from beat 0 of the next report that leaves, and while ``result_ready`` stays low no report leaves. The count goes up by one for every report that the drop counter counts (see Result stream), saturates at 255 and is cleared only by a core reset. A report leaving does not change it, unlike the drop count in beat 0, which restarts whenever a report enters the sending register, and a ring reset does not change it either. A drop in cycle *t* is counted at the edge that ends cycle *t*. The ring reads the count from the status snapshot, so a read can lag it by the snapshot's age (see Registers).

For example, if ``result_ready`` is held low from acquisition, the report of plane 0 waits in the sending register and that of plane 1 in the pending register. The reports of planes 2 and 3 then each replace the pending one, so the reports of planes 1 and 2 are dropped, and 0x18 reads 1 and then 2. When ``result_ready`` rises, the report of plane 0 leaves and then that of plane 3 with a drop count of 2 in beat 0, and 0x18 still reads 2.

Each reset acts on the count and on the ring's copy of the snapshot as follows. The engine leaves a ring reset at the second ``ring_clk`` edge after ``ring_rst_n`` rises, or at the third when the release misses the synchroniser's setup time, and a packet whose header arrives before then, or at that edge, is lost.

.. list-table::
   :header-rows: 1

   * - Time
     - Count in the core
     - Read of 0x18
   * - Core reset asserted
     - cleared at once
     - A read whose opcode byte arrives at the first ``ring_clk`` edge after the assertion can return the count from before the reset. From the second edge on, reads return 0, except when the assertion falls within the reset path's delay and the setup time before the first edge. The ring's copy is then cleared one edge later, and a read at the second edge can return the old count or the old count with some bits cleared (the same holds for 0x10 to 0x14).
   * - During a core reset
     - 0
     - 0
   * - First ``ring_clk`` cycles after a core reset
     - 0
     - 0, and 0 until a drop after the release
   * - During a ring reset
     - unchanged
     - No read is served, because bytes that arrive during the reset are lost.
   * - First ``ring_clk`` cycles after a ring reset
     - unchanged
     - 0 for a read whose header arrives at one of the first three edges after the engine leaves reset, because the ring reset clears the ring's copy and the first snapshot after it lands no earlier than the fourth edge. A read whose header arrives at the eighth edge after ``ring_rst_n`` rises, or later, returns the count.

A drop in the cycle in which a core reset is asserted is lost with the rest of the count. A drop never falls in the cycle in which a core reset is released. The reset empties both report registers, and a drop needs a pending report and a newly completed one, so the first drop after a core reset comes at least three planes after the engine acquires again.

Settings transfer
~~~~~~~~~~~~~~~~~

The held set crosses to the core by a four-phase handshake. The ring raises a request, and leaves the held set unchanged until the core's acknowledgement has risen and fallen again. The core copies the whole held set, with its count, into its pending register and raises the acknowledgement. A transfer ends at most 8 ``ring_clk`` cycles (320 ns) after the ``ring_clk`` edge that samples the check byte of the apply that starts it, while the core is out of reset, and a remembered apply starts its transfer one cycle after the current one ends. At the next boundary cycle that starts a plane the whole pending set becomes the active set, and every stage takes its values from the active set, so a plane is accumulated, searched and reported with exactly one set. The thresholds and count of a plane stay with it through its drain.

Releasing either reset forces one transfer of the held set without changing its count. A core reset requests its forced transfer within 5 ``ring_clk`` cycles of being asserted, and the transfer stays in progress until the core takes the held set again after release. Applies during the rest of the core reset are therefore remembered, so two or more of them give one transfer after the forced one. A forced transfer ends at most 9 ``ring_clk`` cycles (360 ns) after the engine leaves the reset that forced it, or 13 (520 ns) after a core reset shorter than 5 ``ring_clk`` cycles (200 ns). After a core reset that lasts at least 5 ``ring_clk`` cycles, a strobe in cycle *r* + 4 or later (see Resets) starts a plane with the held set (one cycle later when the release misses the synchroniser's setup time). A core that has not yet received a set since its reset uses the reset values (all zeros).

A ring reset leaves the held set unchanged while it is asserted, so a transfer in progress gives the core either the whole held set or none of it. The set and its count are cleared to 0 at the first ``ring_clk`` edge after the engine leaves the reset, the edge at which the forced transfer raises its request. A set that the core takes during the ring reset becomes active only if a plane starts before the zero set reaches the core.

Restart
~~~~~~~

A restart discards the open plane. The engine starts a new plane with sequence number 0 at the first boundary strobe (a strobe that falls on a boundary cycle) after the restart request reaches the core. Accumulation continues in the same macro from period 0, and no drain or report is made for the discarded plane, even when it had completed period 31. A drain that is running continues unchanged. The new plane takes the pending set as at any plane boundary. In acquisition the acquiring strobe clears a waiting restart request.

An addressed restart (broadcast bit 0) is served like any other packet. A broadcast restart must take effect at the same strobe in all six engines, although it passes them in series. The first engine to receive it finds the aligned bit 0. Its header has already left when the opcode arrives, so the engine forwards the header unchanged and replaces bytes 1 to 4 by a broadcast read of the same register address with zero data and a matching check byte, which the other engines ignore. It holds the restart until a strobe releases it (see below), then sends the whole packet with the aligned bit set in place of idle bytes and requests the restart. While it holds the restart, and while it sends it, it drops every arriving byte, so the ring carries no other traffic until the held packet has left or the engine's ring is reset. After sending the held packet the engine decodes from the next header. An engine that receives a broadcast restart with the aligned bit set forwards it at once and requests the restart. All engines therefore request within a few microseconds after one strobe and restart at the next, as long as the strobes of the six engines coincide. A broadcast restart with a bad check byte is not held: the first engine forwards it as the broadcast read above and does not act on it. A restart request that reaches the core in the cycle after a boundary strobe, or later, waits for the next boundary strobe.

The strobe that releases a held restart depends on the time *d* from the ``ring_clk`` edge at which the first engine samples the check byte to the ``core_clk`` edge that samples the strobe:

.. list-table::
   :header-rows: 1

   * - *d*
     - Released by
   * - more than 57.066 ns (one ``ring_clk`` cycle and two ``core_clk`` cycles)
     - this strobe
   * - 48.533 ns to 57.066 ns
     - this strobe or the next, either is correct
   * - less than 48.533 ns (one ``ring_clk`` cycle and one ``core_clk`` cycle), or negative
     - the next strobe

The held restart is therefore released by the first strobe with *d* above 57.066 ns, or by the strobe before it if that one had *d* of at least 48.533 ns, and the engines restart at the strobe after the releasing one. For example, a check byte that arrives 50 ns before a strobe edge restarts the engines one or two periods after that strobe, and one that arrives 45 ns before it restarts them two periods after.

The window comes from the clock crossing. One ``ring_clk`` cycle after the check byte the ring raises a watch request (``strobe_watch``), which reaches the core through a two-flop synchroniser. The core marks a strobe as seen (``strobe_seen``) only if the synchronised request was already high at the edge that sampled the strobe, so the synchroniser's first flop must take the request at least one ``core_clk`` cycle before that edge. With no wire delay that gives a single boundary at 48.533 ns. The request's path into the first flop may take up to one ``core_clk`` period (the crossing's maximum delay constraint), and a request that takes longer than the time left to the next edge is taken one edge later, so the boundary lies anywhere from 48.533 to 57.066 ns. A capture inside the flop's setup and hold window moves it only by that aperture. The mark returns to the ring through a second synchroniser. That only sets the time at which the packet leaves, and not which strobe releases it, because the mark stays set until the ring withdraws its request. The held packet's header leaves at most five ``ring_clk`` cycles after the ``core_clk`` edge that samples the releasing strobe.

An addressed restart, or a broadcast restart with the aligned bit set, passes only the two-flop synchroniser of the restart request and the core's waiting flag. It takes effect at a boundary strobe whose sampling ``core_clk`` edge comes more than 25.6 ns (three ``core_clk`` cycles) after the ``ring_clk`` edge that samples its check byte, and at the next boundary strobe when that edge comes less than 17.066 ns (two cycles) after it, or before it. In between, either is correct.

In both windows the edges count from the ``core_clk`` edge at the strobe register and assume that the synchroniser's first flop sees the same edge. The two flops can be clocked up to the core clock's skew apart (*Integration notes*, Clocks), so either edge can move outward by that much on silicon.

Any strobe that the core registers releases a held restart, including one that is not on a boundary. A stray strobe shortly before a boundary strobe can then release the packet so late that the first engines request before that boundary and the last ones after it, and the engines restart one period apart. The station must therefore give no strobe off the boundary while a broadcast restart is held.

The ring controller must send every broadcast restart with the aligned bit 0. An aligned packet is not held by any engine, so each engine requests the restart when the packet passes it, and a strobe that falls while the packet passes the six engines splits them. The six-engine testbench sends aligned packets only well clear of a strobe.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock through a reset synchroniser, unless ``test_mode`` is 1.

**Core reset alone.** Every core register returns to its reset value: the engine is in acquisition, ``station_lock``, ``station_slip`` and ``result_valid`` go to 0 at the next ``core_clk`` edge, the lag history is cleared, any report in progress or pending is lost, and the drop counter is cleared. No sample, strobe or ``result_ready`` is accepted while the reset is asserted. The core leaves reset at the second ``core_clk`` edge after the release: when ``core_rst_n`` is first high in cycle *r*, the inputs of cycles *r* and *r* + 1 are ignored as in reset, and cycle *r* + 2 is the first whose sample, strobe and ``result_ready`` are taken. A release that misses the synchroniser's setup time at the edge that ends cycle *r* can be taken one cycle later. After release the next strobe starts plane 0, and the held set is transferred again. A strobe in cycle *r* + 2 or *r* + 3 starts a plane with the reset values, because the transfer cannot reach the core before then (see Settings transfer). The ring keeps working, and reads of core status return the reset values.

**Ring reset alone.** Every ring register, the staging registers and the framing error count return to 0, and the held set is cleared after release (see Settings transfer). ``ring_out`` goes idle at the next ``ring_clk`` edge. After release the engine forwards bytes unchanged until the next header, and the zero held set is transferred to the core, where it becomes active when the next plane starts. The core keeps accumulating and reporting meanwhile.

A restart request that has not reached the core when either reset is asserted may be kept or lost.

Order of simultaneous events
----------------------------

- A transfer and a boundary in one cycle: the active set takes the old pending set, so the new set applies from the following plane.
- A restart request and a boundary strobe in one cycle: the restart waits for the next boundary strobe.
- A write to a staging register while a transfer is in progress does not reach the core until the next transfer that an apply starts. That can be the transfer of a remembered apply, which takes the staging registers when it starts.
- Lane and drain accesses use different macros and never meet. Within a bank the plane 0 and plane 1 macros each see at most one read on port A and one write on port B in a cycle.
- A completed report and the end of the sending report in one cycle: see the result stream rules above.
