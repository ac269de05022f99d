rebuild-1: two clean builds side by side
========================================

A rebuild of commit 3f7f1cb on another machine of the same kind ended detailed routing at -0.367 / -0.014 ns and the ECO at +0.091 / +0.045 ns, where release-1 had -0.351 / -0.014 and +0.077 / +0.049 ns. We looked for the first stage whose result differs between two builds of the same inputs.

How it ran
----------

Two clean clones of commit f9b2881, whose flow inputs are those of 3f7f1cb, each with an empty build folder, were built at the same time on this machine with the flow's pinned eight threads. Clone A ran ``make signoff`` (it became the release run release-2), clone B ran ``make finish`` (117 minutes). ``make stage-hashes`` (``scripts/stage_hashes.py``) gives the SHA-256 of each stage's results, and for the databases that differed we also compared DEF files written from them.

.. list-table::
   :header-rows: 1

   * - Result
     - A and B
     - What differs
   * - ``1_2_yosys.v``
     - differ
     - only the ``src`` attributes, which name each cell's source file by a path relative to the flow's folder and so name the checkout; equal without them
   * - ``1_synth.odb``, ``2_floorplan.odb``
     - equal
     -
   * - ``3_3_place_gp.odb`` to ``3_place.odb``
     - differ
     - 52 bytes of the database, the order of freed object slots; the DEF files are equal
   * - ``4_cts.odb``, ``5_1_grt.odb``
     - differ
     - the DEF files list the supply pins of nine buffers that the tree's repair adds (``fanout26781`` to ``wire26789``) in a different order; placement, connectivity and the global route's guides are equal
   * - ``5_2_route.odb`` and later
     - differ
     - track assignment and detailed routing take other courses (38,451 against 38,383 vertical track wires), antenna repair adds other diodes, and the timing follows
   * - ``6_final.gds``
     - differ
     - the layout, and in any case the time of writing in every library and structure header

The timing of the two builds, in ns at the slow and fast corners on each stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Database
     - A (release-2)
     - B
     - release-1
     - the rebuild elsewhere
   * - Routed, before the ECO
     - -0.367 / -0.014
     - -0.351 / -0.014
     - -0.351 / -0.014
     - -0.367 / -0.014
   * - After the ECO
     - +0.091 / +0.045
     - +0.077 / +0.049 (closing round +0.076)
     - +0.077 / +0.049
     - +0.091 / +0.045

Cause
-----

Global placement runs timing-driven, and in each of its two timing rounds the resizer inserts buffers (4,421 in the first round of A) and removes those of the round before. The removed objects' slots go back on the database's free lists, in an order that is not always the same: the global placement step was run six times on the same input database on this machine, with eight threads each time (A, B, and four more from a copy of B's ``3_2_place_iop.odb``, two of them with address space randomisation turned off). Five gave A's database byte for byte and one, B, the other. The tree's repair then takes those slots for its new buffers, so the supply nets list their pins in another order. The placement is the same, but the detailed router reads the nets' pins in database order, so its track assignment and everything after it follow.

Detailed routing itself repeats exactly: run again from A's ``5_1_grt.odb`` in a folder of its own, it gave A's ``5_2_route.odb`` byte for byte (35 minutes). So the spread comes from that one choice in global placement. Two builds end at one of two layouts: A's, which the rebuild elsewhere also reached, and B's, which equals release-1 in every slack figure of the routed and ECO databases.

The GDS also carries the time at which it was written, so even equal layouts gave different files. The flow now clears those dates after the final stage (``flow/gds_dates.py``). Stage 6 was run again from A's ``5_route.odb`` to check this, and with the dates cleared both files had the same SHA-256. That check is described in the release record (release-2).

What was not done
-----------------

The free-slot order was not traced to its line in the placer, and the flow does not remove it. Writing the placed database out and reading it into a fresh one would give every object a slot in file order, and turning the placer's timing-driven mode off would remove the inserted buffers altogether. Either would change the layout, which would then have to be closed and signed off again, so both are left for a later release. Until then a rebuild reproduces synthesis, floorplan and the placement exactly, and the layout as one of the two builds above. The two layouts were not compared across machines beyond their slack figures.
