bench-1: first full bench pass on the RTL
=========================================

``signoff run signoff/fringe_engine.toml --only lock,design,bench,coverage,mutants -j 8`` on commit 4aeca7e.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 45 s
   ERROR mutants      0 of 1 items passed, 57 s
   figures: bench_loop_latency_cycles=5 bench_report_latency_cycles=5459

All ten runs pass. The workload run measures a loop latency of 5 cycles at the macro pins and a report latency of 5,459 cycles, both equal to the reference model's four-bank figures for 28 lags. The ten runs take about 14 s together in Verilator.

Two earlier misses decided RTL and specification changes. ``slip_valid`` gave a peak magnitude of 2,709 against the model's 2,707 because the rotator did not zero station A of an invalid word. ``edges`` differed because the fit set the flat flag only away from the grid's edge; the specification now sets it whenever the curvature is zero, since the tie-break makes a flat peak impossible anywhere else. ``restart`` failed on ``ring_out`` because the header of a broadcast restart leaves before its opcode arrives; the specification now describes the broadcast read that the first engine sends in its place.

Mutants could not be judged. With no mutant on, the design as Yosys reads it gives a different beat 1 (peak fields) in the workload run, at cycle 23341: expected ``2b9c2e00bdb907d0``, actual ``2e4001442a800000``. The cause was the staging write in ``ring_interface``: Yosys writes the variable part select ``staging[8*address +: 8]`` as a shift with a negative start in its Verilog output, which Verilator then simulates wrongly, so the staging registers took the wrong bytes. The write now goes through a decoder of the twelve staging bytes, which reads the same in every tool. With that change the mutant run judges every mutant:

::

   all      73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

The survivors sit in the lag products' magnitude and sign, the fit's step counter, the transfer-busy and snapshot flags, a reset synchroniser stage, the drain clock gate's enable, the valid-low comparison and two registers without reset. Each needs a better test; none is fixed by changing the design.
