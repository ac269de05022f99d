Design review of the plan
=========================

The plan was reviewed by reading, before design work, against the requirements. A second reading of the plan added S1 to S5. Each row gives the failing case, how serious it is, what changed, and the test or run that covers it. Bench runs are the runs of ``tb/fringe_engine_tb.sv`` (``+test=NAME``), whose inputs and expected outputs come from the reference model's cases in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 32-bit step written as several packets with a plane boundary between them runs a whole plane on a mixed word, or one rotator on the new step and one on the old.
     - serious
     - Staging registers, an apply that copies them into a held set, a four-phase handshake into the core's pending set, and one active set loaded whole at the boundary.
     - Bench run ``settings``: steps written byte by byte across boundaries and one apply in the boundary cycle, with both legal outcomes in the model's case.
   * - R2
     - A reset of one domain alone leaves the request toggle and its copy at different parities, so the core runs on defaults while the ring reads back programmed steps.
     - serious
     - Level handshake instead of a toggle, and releasing either reset forces one transfer of the held set.
     - Bench run ``resets,reset_release``: each reset alone in mid-traffic, with a sample and a ring packet in the first cycle after release, and strobes in the first cycles that the engine takes after a core reset.
   * - R3
     - Plane *n* is drained after plane *n* + 1 has taken new thresholds, so it is judged and reported with the wrong set.
     - serious
     - The thresholds and settings count of a plane travel with it into the drain, and each report carries the count and the thresholds used.
     - Bench run ``settings``: thresholds changed at every plane, report fields compared with the model.
   * - R4
     - ``result_ready`` low for more than a plane either stalls the drain, so the lanes overwrite its macros, or lets the next report overwrite the one being sent.
     - serious
     - The drain never waits. A sending and a pending report register, a started report always completes, and a newer report replaces an unsent pending one with the drop counted.
     - Bench run ``backpressure``: ready low for two planes, ready toggling every cycle, ready low on the last beat.
   * - R5
     - After one engine's ring reset a data byte is taken as a header, and an asynchronous clear of ``ring_out`` glitches into the next engine.
     - serious
     - Only headers have bit 7 set, fixed-length packets with a check byte, decoding restarts at the next header, and ``ring_out`` goes idle on a clock edge.
     - Bench run ``ring_framing``: ring reset in a passing packet, a bad check byte, a truncated packet.
   * - R6
     - Samples of plane *n* still in the input pipeline are rotated with plane *n* + 1's step.
     - minor
     - The strobe travels with the samples, and each stage switches on its own delayed copy.
     - Bench run ``settings``, with distinct steps on consecutive planes.
   * - R7
     - A report clock gate that closes when the drain ends freezes the output with a beat pending, and the beat repeats.
     - minor
     - The report registers' gate stays open while any beat is pending.
     - Bench run ``backpressure``.
   * - R8
     - One more butterfly stage moves drain writes into slot 5, where they meet the lane's first write on port B in the four-bank organisation.
     - minor
     - Decimation in frequency with the sum written first, and no further stage.
     - The model's one-access-per-port assertion over whole planes and drains, in ``tests/test_model.py``.
   * - R9
     - Macro input hold binds at the slow corner (about 1.0 ns on DIN), so delay sized at the fast corner misses there.
     - minor
     - Hold repaired at both corners, including the enables, with about two delay cells budgeted per macro input.
     - Hold at both corners in the sign-off runs. In signoff-1 every macro input met hold at the slow and fast corners and the one miss (0.7 ps) was a scan input port path; signoff-3 missed by 39 ps at one macro data input at the slow corner, which led to the ECO's hold buffers; in signoff-6, on the release layout, hold is met at every corner in both modes (+0.049 ns).
   * - R10
     - The plan's pin table gives 40 north pins, and the top macros leave only the west part of the north edge for them.
     - minor
     - 40 north pins, confined to the west region.
     - The floorplan check in CI (``scripts/check_floorplan.py``).
   * - R11
     - With sample weights 1 and 3 a word never exceeds 18,432, so saturation and its mutants are never exercised.
     - minor
     - Weights 1 and 4: a full-scale period reaches 32,768.
     - Bench run ``saturation``.
   * - R12
     - After a core reset alone an engine restarts its planes at its first strobe, up to 31 periods from the others, and nothing shows it.
     - minor
     - Reports carry the plane sequence number, and a restart command restarts the plane count at the next strobe.
     - Bench runs ``resets`` and ``restart``.
   * - R13
     - The cell ceiling of 62,000 lets a netlist far above the 31,000-cell estimate pass.
     - minor
     - None to the limit. The requirements plan 28 lags and accept 24 to 32, and ``LAGS`` is set to the value whose count comes nearest 31,000 cells. Synthesis gives 65,338 cells without ABC's buffers at 28 lags and 61,507 at 24, so ``LAGS`` is 24. The planned size is corrected to the measured count (62,382 with the banks' registers kept apart) in the specification, which gives the reason the estimate was about half of it.
     - Cell count in the README, ``runs/synth-2.rst`` and ``runs/synth-3.rst``.
   * - S1
     - A broadcast restart passes the six engines in series, about 200 ns apart, so a strobe can fall between the first and the last engine and their planes stay one period apart. The first engine learns of strobes through a clock crossing, so a rule that releases its hold at the first strobe after the check byte cannot be met by a check byte that arrives just before a strobe.
     - serious
     - The first engine holds the packet until a strobe, then sends it on marked aligned, and all engines restart at the next strobe. The interface gives the release as a window, which comes from one ``ring_clk`` cycle to the watch request and a two-flop synchroniser into the core whose input path may take up to one ``core_clk`` cycle. A check byte more than 57.066 ns before the core edge that samples a strobe is released by that strobe, one less than 48.533 ns before it by the next, and one in between by either. The integration notes tell the chip to allow a broadcast restart one strobe late. After the independent reading below, the section gives the crossing's maximum delay as the cause of the window's width, allows the core skew (1.07 ns) at each edge, and states two rules that the RTL leaves to the chip: the station gives no strobe off the boundary while a broadcast restart is held, because any registered strobe releases it, and the ring controller sends every broadcast restart with the aligned bit 0. The RTL is unchanged.
     - Bench run ``restart`` (a single engine holding the packet until a strobe), and the six-engine ring testbench (``make ring6``, in CI). It joins six RTL engines in series on one ring with one station stream and asynchronous core and ring clocks, and sends one broadcast restart a run. Its 27 phases place the check byte at engine 0 from 4.3 us before to 2 us after a strobe, with the aligned bit clear (20 phases, including 2 ns either side of each window edge) and set (7). The test script works out each phase's allowed strobes again from the window and refuses a phase inside the window that expects only the earlier strobe. Every report of every engine must equal the reference model's for an allowed strobe, and all six must restart at one strobe. In test_ring6.sh at this commit all 27 phases pass, the three phases inside the window restart at the earlier strobe, and ``ring6_hold`` is no longer a listed miss. Independent reading: the Restart section with its table and derivation, the added paragraph in the integration notes, the RTL on the path (``ring_interface.sv``, ``status_sync.sv``, ``station_interface.sv``, ``sync_cell.sv``, ``config_sync.sv``, ``fringe_engine.sv``) and the testbench with ``make_phases.py`` and ``test_ring6.sh`` were read, and the edges of 48.533 ns and 57.066 ns, the strobe's return path and the bench's checks agree with the RTL. The derivation names the wrong cause of the window's width, because a late capture after a setup or hold miss moves the boundary only by the flop's aperture, while the watch request's delay across the crossing (at most one ``core_clk`` period by the crossing constraint) is what can move it up to 57.066 ns, and the edges also assume one ``core_clk`` arrival at the first flop of ``u_watch_sync`` and at the strobe pin register, so the core skew of up to 1.07 ns (slow corner, signoff-10) can widen the window by that much, which the paragraph and the integration notes' pin figures should state. The section leaves two cases open, as every registered strobe releases the hold, so a stray strobe about 0.1 to 0.55 us before a boundary strobe can split the engines unless only boundary and acquiring strobes release it, and an aligned restart has no stated timing (by the RTL an engine restarts at a strobe whose edge comes more than 25.6 ns after its check byte and at the next one below 17.07 ns) and the ring controller is not told to send the aligned bit 0, although an aligned packet whose check byte reaches engine 0 about 17 to 226 ns before a strobe can split the engines. The section and the integration notes were then corrected on all four points, the RTL unchanged (fix column). In test_ring6.sh at this commit all 27 phases pass, the window check refuses ``clear_before_55.066`` expecting only the earlier strobe, a changed report field fails, and a build with ``LATE_ENGINE=3`` fails all 27 phases.
   * - S2
     - Halving each FFT stage lets a twiddled difference reach 46,340, which wraps in 16 bits and can give a false peak.
     - serious
     - The first stage is scaled by 1/4 and the others by 1/2, in RTL and model.
     - Bench run ``fft_overflow``, and the model's comparison against a floating-point transform.
   * - S3
     - A restart during a drain is either taken as a plane boundary, so the lanes overwrite the draining plane, or leaves no defined report.
     - serious
     - A restart discards the open plane, keeps the accumulating macros, and starts no drain. A running drain continues.
     - Bench run ``restart``.
   * - S4
     - A core reset in mid-report leaves the receiver misaligned by beats, and an asynchronous fall of ``result_valid`` can meet the receiver's sampling edge.
     - serious
     - A first-beat bit and a beat number in every beat, and ``result_valid`` cleared on a ``core_clk`` edge.
     - Bench run ``resets``.
   * - S5
     - A settings transfer a few cycles after the boundary loads a new set that later pipeline stages take for the plane that the rotators began with the old one.
     - serious
     - The whole pending set is copied into one active set at the boundary, and every stage reads only the active set.
     - Bench run ``settings``.
   * - E1
     - Version 1.2 adds the count of dropped reports at ring address 0x18. The count is made in the core domain, and eight bits sampled straight from the counter by ``ring_clk`` can be caught while they change and read as a value that the counter never held (0x7F to 0x80 read as 0xFF).
     - serious
     - The count joins the status snapshot as bits [42:35]. The core captures it with the other status fields when it raises the acknowledgement and holds it until the ring's request falls, and the ring takes it on the synchronised acknowledgement, so it crosses by the existing qualified scheme (``u_status_sync.snapshot`` to ``u_status_sync.status_ring``) and no new crossing is added.
     - Bench run ``backpressure,drops`` of the patched copy (``make eco-bench``): reads of 0x18 while reports are dropped with ``result_ready`` low, and two reads while the waiting reports leave at one beat in 16 cycles. On the edited layout (eco-1), sign-off's crossings check of signoff-16 passed with ``u_status_sync.snapshot`` to ``u_status_sync.status_ring`` under the qualified scheme, bits [42:35] included, and its equiv check proved the edited netlist against the patched RTL's synthesis.
   * - E2
     - A ring reset alone clears the ring's copy of the snapshot, so for a few ``ring_clk`` cycles 0x18 reads 0 although the core has dropped reports, and software that reads just after its own ring reset takes that for no drops.
     - minor
     - None to the RTL. The count stays in the core, and the interface gives the window. A header at one of the first three edges after the engine leaves reset reads 0, and one from the eighth edge after ``ring_rst_n`` rises reads the count.
     - Bench run ``backpressure,drops``: a ring reset alone while two reports wait, a read whose header is the first that the engine decodes (third edge after the rise, 0 expected exactly), a second ring reset with a read whose header arrives at the eighth edge or later (the count expected exactly), and a read 800 cycles later.
   * - E3
     - A core reset clears the count at once, but the ring's copy is cleared only at the next ``ring_clk`` edge, so a read whose opcode arrives at that edge returns the count from before the reset.
     - minor
     - None to the RTL. The interface states it. From the second ``ring_clk`` edge of a core reset, reads return 0 until a drop after the release, and no drop can fall in the release cycle because the reset empties both report registers.
     - Bench run ``backpressure,drops``: a core reset alone while a report waits in the sending register, with reads 400 cycles before it (2), 500 cycles into it, in the first ``ring_clk`` cycles after the core leaves reset and after the engine acquires again (0 expected exactly), then a new drop that reads as 1.
   * - E4
     - An 8-bit count that wraps reads as few drops after 256 of them, about 36 ms of ``result_ready`` held low.
     - minor
     - The count saturates at 255, as the drop count in beat 0 and the fault and framing error counts do.
     - Run ``drop_saturation`` of the patched copy, an extra bench in its coverage and mutant checks and not in CI: 258 reports with ``result_ready`` low throughout and reads after the 1st, 254th, 255th and 256th drop (1, 254, 255, 255). Independent reading: the 0x18 row, the snapshot sentence and the Dropped report count section of the interface specification were read against the patched ``result_stream.sv``, ``status_sync.sv``, ``ring_interface.sv`` and ``fringe_engine.sv`` and the crossing entries of both sign-off configurations. The count steps on the same ``dropping`` term as the drop count in beat 0 (also in a cycle that takes the last beat), only the synchronised core reset clears it, and the eight bits use the existing snapshot handshake, so a read is never torn in normal operation and the ring reset windows in the table hold. Two points of doc/interface.rst are wrong: "From the second edge on, reads return 0" (line 464) fails when ``core_rst_n`` falls within the reset path's delay and setup time before the first ``ring_clk`` edge, because ``u_core_running_sync`` falls asynchronously into the synchronous clear of ``status_ring`` (rtl/status_sync.sv lines 30 to 44), so a read at the second edge can return the old count or the old count with some bits cleared, and at line 454 a header that arrives at the edge at which the engine leaves a ring reset is lost too, not only one that arrives before it. Both points were then corrected in the interface specification. The ECO configuration's lock, design and bench checks were run on the patched copy with two jobs (16 of 16 items passed, and every read of 0x18 in run ``backpressure,drops`` matched), and run ``drop_saturation`` was run alone on the same bench build (BENCH PASS, reads 1, 254, 255 and 255).
   * - F1
     - A ring reset asserted in the cycle in which the core takes the held settings set clears ``held_set`` and ``held_count`` asynchronously while ``pending_set``, which only the core reset reaches, samples them. Each of the 104 bits can take the old or the new value, or go metastable, so the core can take a set that neither software nor a reset gave, with a settings count that belongs to neither.
     - serious
     - The held set and its count have no asynchronous reset. They keep their value while the ring reset is asserted and are cleared at the first ``ring_clk`` edge after its release, the edge at which the forced transfer raises its request, so a transfer in progress gives the core the whole held set or none of it.
     - Extra bench ``settings_reset`` (ring reset in the capture cycle, then over several core cycles around it); the reset-domain crossing listing (``make reset-crossings``) before and after the change.
   * - F2
     - ``scan_enable`` had its input delay on ``core_clk`` only, and the hold waiver between the two clocks covered its paths into the ``SCE`` pins of the ring chain, so a hold miss there would show only on the tester.
     - serious
     - ``scan_enable`` and ``test_mode`` have a second input delay on ``ring_clk`` with the same 40% budget. The paths that start on one clock's delay and end at the other clock's registers are cut, so every ``SCE`` pin is timed for setup and hold against its own clock, and neither the crossing bound nor its hold waiver applies to these paths.
     - ``make scan-enable-timing``: setup and hold at every ``SCE`` pin and clock gate of both domains, at both corners, on sign-off's parasitics.
