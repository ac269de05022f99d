synth-1: first synthesis of the full RTL
========================================

ORFS synthesis of the RTL before commit 4aeca7e, with ``LAGS`` = 28, the stock ABC script, on the slow corner.

::

   162382 2.88E+06 cells
    83154 6.03E+05   sg13g2_buf_1
     8227 4.03E+05   sg13g2_dfrbpq_1
   Chip area for module '\fringe_engine': 2883483.109401

Without the 83,154 buffers that ABC leaves, the netlist has about 79,200 cells against the estimate of 31,000. It is under the ceiling of 62,000 x 1.5 that sign-off allows, but the estimate is missed by a factor of 2.5, and the logic area (about 1.68 mm2) is over three times the 0.5 mm2 that the floorplan was drawn for. The owners' rough maps put the four FFT datapaths at about 18,000 cells. ``LAGS`` was not yet set, because even 24 lags cannot bring the count near 31,000. This run also predates the smaller FFT datapath in 4aeca7e. The count needs a fresh synthesis and RTL area work before the floorplan can be held to 52%.
