em-1: supply current density on the chip's feeds
================================================

``make check-em`` at commit adfa6f5, run by ``make signoff`` in the clone of release-2 after its sign-off run (signoff-8), on the final database and the currents of that run, whose IR check held the supply at the 441 ``VDD`` and 392 ``VSS`` crossings of the chip's TopMetal2 straps with the block's TopMetal1 stripes (``signoff/chip_feeds.toml``). It took 80 seconds and passed: 979,849 segments and vias, every one within the DC limit of its layer in the kit's technology LEF.

::

   check_em: worst 0.2425 of the limit, VDD Metal1 cell pin at (2112.620, 642.264)
   check_em: PASS 979849 segments and vias within their DC limit

The worst row of each layer, as a share of its limit (the limit is per um of drawn width for a wire and per cut for a via):

.. list-table::
   :header-rows: 1

   * - Layer
     - ``VDD``
     - ``VSS``
     - Worst place
   * - Metal1, in a cell's supply pin
     - 0.243 (0.063 mA, 0.26 um)
     - 0.207
     - ``VDD`` pin of the clock buffer ``clkbuf_7_86_0_core_clk_regs`` (2112.6, 642.3)
   * - Metal1 rail
     - 0.150
     - 0.180 (0.079 mA, 0.44 um)
     - (2041.3, 1024.4)
   * - Via1 to Via3 stacks (7 cuts)
     - 0.025 (0.070 mA)
     - 0.018
     - (1710.2, 642.6)
   * - Via4 over the macro pins, one cut assumed
     - 0.017
     - 0.013
     - bank 3, plane 0 macro
   * - Metal4 macro pins
     - 0.002
     - 0.002
     - bank 2 and 3 macros
   * - Metal5 straps
     - 0.002
     - 0.002
     - bank 2, plane 0 macro
   * - TopVia1 (3 cuts)
     - 0.017
     - 0.012
     - (1711.1, 642.6)
   * - TopMetal1 stripes
     - 0.008 (0.35 mA, 3 um)
     - 0.007
     - next to a feed point, (703.1, 848.2)

The Metal1 rows carry the current of the cells between two stripes of a net, 50.4 um apart, so the worst figures sit at the clock tree's large buffers. Even there the margin is four times. TopMetal1 and its vias carry under 2% of their limit, so the feed pattern could be much sparser before current density binds. The drop on the same feeds was 0.94 mV on ``VDD`` and 0.76 mV on ``VSS`` (signoff-8).

``tests/test_em.sh`` (CI) showed the check failing on a scaled-down Metal1 limit, a segment over its limit, an unparsed line, a missing current file, a missing via limit and a segment off its rail. The Via4 rows over the macro pins are judged as one cut each, which overstates them (the solver groups 4 to 36 cuts into a node that its current file does not show), and Metal1 rows inside a cell's pin are judged at the pin's drawn width. Nothing above the feed points (the chip's TopVia2 and straps) is judged here.
