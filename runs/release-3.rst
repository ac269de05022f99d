release-3: version 1.1 from a clean checkout
============================================

The release run of version 1.1. A clean clone of commit 95446c8 with ``build/`` linked to an empty folder ran ``make signoff`` with the flow's pinned eight threads. Version 1.1 changes the flow and nothing in the RTL or the constraints: the clock tree builder is given its buffers by level, and flops map to the Q-only flop and its scan twin (power-2).

How it ran
----------

- ``make signoff`` at 04:38 at commit 95446c8. Synthesis, floorplan, placement and the clock tree ran; global routing then stopped in the repair after it with DRT-9419, at the same point as in an earlier run of the same netlist (run q in power-2), and the first invocation was stopped there.
- Commit d61feae runs global routing without the detailed router's pin access (specification, Repair on the routed database). It changes only the global routing stage's script, so the clone moved to it and ``make signoff`` ran again at 05:12 on the same build folder: synthesis, floorplan, placement and the clock tree were up to date by their content hashes, and the flow ran from global routing to GDS (94 minutes). Synthesis to the clock tree had taken about 26 minutes in the first invocation, so the flow took about 120 minutes in all.
- A second build of d61feae's inputs beside it, from the same placement (run w, six threads in place of eight), reached the same global-route repair result (-0.550 ns at 368 endpoints), the same routed timing and the same figures through the ECO's slew and capacitance round and the edits of its first timing round (1,665 nets touched), and was then stopped.
- The whole sign-off run with ``--record`` (signoff-10) and the own checks followed. ``make views`` and ``make views-compare`` ran beside it (views-5).

Layout
------

Placement is the same database as run q's, byte for byte (``3_place.odb``). After routing, setup met before the ECO for the first time; hold did not.

.. list-table::
   :header-rows: 1

   * - ECO database
     - Setup / hold (ns)
   * - Routed, before the ECO
     - +0.019 / -0.135 (slow corner: a scan path from a result slot's gated branch into bank 1's lane, and two station inputs)
   * - Slew and capacitance round
     - -1.852 / -0.128 (the free ``scan_enable`` path of the flow's constraints, as in release-1 and release-2)
   * - Timing round 1 (no capture clock delayed, 5 hold buffers, 1 endpoint mended)
     - +0.022 / +0.036
   * - Closing slew and capacitance round
     - +0.035 / +0.025
   * - After antenna repair (final)
     - +0.049 / +0.036

GDS, SHA-256 with the write dates cleared: ``5c71d8194e39c3c3c3f2b715e408c888c7d8aea40d1f7eadf9847ec36e2198b0``. The final database's is ``ed5b7664f57990e9394e7d029c39717f38f4c7a4f7030bcc3b991a3e2f65700f``.
