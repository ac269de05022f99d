power-3: where the power of version 1.1 goes, against version 1.0.1
===================================================================

``make power-breakdown`` on the final database of release-3 and the per-instance power of signoff-10 (typical corner, the whole workload run of the bench, no window), beside power-1's figures for version 1.0.1 (release-2, signoff-8). Both are the sign-off command's ``power`` check, measured the same way; the workload is the locked bench's. The breakdown script and its caveats are those of power-1.

Version 1.1 changes two things in the flow and nothing in the RTL or the constraints (power-2): the clock tree builder is given ``sg13g2_buf_4`` for the leaves, ``sg13g2_buf_8`` for the trunk and ``sg13g2_buf_16`` for the root, and flops map to the Q-only ``sg13g2_dfrbpq_1`` and its scan twin ``sg13g2_sdfrbpq_1``. The total fell from 89.21 to 69.40 mW (22.2%), below the goal of 71.4 mW. power-2 estimated about 69 mW for the two together before routing.

.. table:: Power by part and group

   =============  ==================  ================  =======
   Part           Version 1.0.1 mW    Version 1.1 mW    Change
   =============  ==================  ================  =======
   Internal                  65.656            47.830   -17.826
   Switching                 23.535            21.554    -1.981
   Leakage                    0.020             0.018    -0.002

   Clock                     28.051            14.846   -13.205
   Sequential                38.871            32.127    -6.744
   Combinational             17.118            17.263    +0.145
   Macro                      5.171             5.167    -0.004
   Total                     89.211            69.403   -19.808
   =============  ==================  ================  =======

Version 1.0.1's groups are the sign-off report's; version 1.1's are summed from ``instances.tsv`` with the groups taken from the database, as the breakdown does without a report (their total equals the report's ``power_mw``).

.. table:: Power by cell class

   ====================  ===========  ======  ===========  ======
   Class                 1.0.1 cells  1.0.1   1.1 cells    1.1
   ====================  ===========  ======  ===========  ======
   Scan flops                   7663  38.871         7663  32.127
   Clock tree repeaters         2132  28.019         2176  14.815
   Clock gates                    13   0.032           13   0.031
   Data buffers                 9970   2.767         9445   2.735
   Hold delay cells             1515   0.525         1876   0.782
   Other logic                 56826  13.826        56515  13.746
   Macros                          8   5.171            8   5.167
   ====================  ===========  ======  ===========  ======

.. table:: Clock tree repeaters by cell, version 1.1

   =============  =====  ======  ==========  =======
   Cell           Cells      mW  Leaf cells  Leaf mW
   =============  =====  ======  ==========  =======
   sg13g2_buf_16    146   1.237          64    0.000
   sg13g2_buf_8     522   5.864          32    0.000
   sg13g2_buf_4    1085   7.414        1078    7.334
   sg13g2_buf_2      31   0.095           0    0.000
   inverters         392   0.205           0    0.000
   Total           2176  14.815        1174    7.334
   =============  =====  ======  ==========  =======

The leaf ``sg13g2_buf_16`` and ``sg13g2_buf_8`` with no power are on the branches of the configuration and result-slot clock gates, which the workload almost never opens. The tree builder still leaves dummy-load inverters (392, 0.2 mW); the three ``sg13g2_buf_16`` that drove only such inverters in version 1.0.1 are gone, and three ``sg13g2_buf_4`` do so now (0.014 mW).

Where the 19.8 mW went:

- Clock tree repeaters, 13.2 mW: the free-running ``core_clk`` tree from 25.37 to 13.44 mW, the gated branches from 2.24 to 1.17 mW, the ``ring_clk`` tree from 0.41 to 0.21 mW. The clock nets' own switching hardly changed; the buffers' internal power did.
- Scan flops, 6.7 mW: the free-running flops from 33.77 to 27.53 mW (the product array's 2,044 from 17.59 to 13.86 mW), the gated ones from 5.10 to 4.60 mW.
- The repair added 361 more hold delay cells than in version 1.0.1 (+0.26 mW); the wider spread of clock arrivals with the smaller buffers is the likely cause, which was not traced path by path.

Left as they were: the product array (27.4 mW with its logic, 39% of the block) takes new data every cycle; the trunk flops that hold their value through an enable still come to about 1.5 mW; no cell was sized down for power. These are the next candidates if the budget falls further.
