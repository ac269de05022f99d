views-2: hand-off views of the signoff-3 layout
===============================================

``make views VIEWS_RESULTS=build/flow_rc/results/ihp-sg13g2/fringe_engine/base FLOW_THREADS=4`` and ``make views-compare`` on the final database of eco-5, the layout that signoff-3 judged, with the view scripts of commit b14b152. The steps took 307 s in all, and every step's check passed:

::

   abstract: PASS 128 pins, 42 with gate area, 84 with diffusion area, obstructions on 6 layers
   liberty: PASS fringe_engine_slow_1p08V_125C.lib, 126 signal pins as in the abstract, 2 clocks, supplies VDD VSS
   check_constraints: PASS fringe_engine_func_raw.sdc reads back with 2 clocks, slow corner setup -0.0266 ns, hold -0.0391 ns
   check_withdrawn: PASS 31 files, none names RM_IHPSG13_2P_1024x32_c2_bm_bist

The stand-alone functional SDC with the hand-off netlist and slow SPEF gives the slack that signoff-3 read (setup -0.0266 ns, hold -0.0391 ns at the slow corner). Each Liberty view against the block's own flat timing on four port paths (slack in ns, flat and view):

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Setup, flat
     - Setup, view
     - Hold, flat
     - Hold, view
   * - slow
     - ``station_sample[3]``
     - 3.526
     - 3.521
     - -0.986
     - -0.980
   * - slow
     - ``result_data[50]``
     - 1.603
     - 1.604
     - 2.702
     - 2.702
   * - slow
     - ``ring_in[0]``
     - 15.961
     - 15.951
     - 0.461
     - 0.470
   * - slow
     - ``ring_out[4]``
     - 20.704
     - 20.705
     - 1.888
     - 1.887
   * - typical
     - ``station_sample[3]``
     - 3.301
     - 3.298
     - -0.708
     - -0.705
   * - typical
     - ``ring_in[0]``
     - 18.981
     - 18.975
     - 0.192
     - 0.197
   * - fast
     - ``station_sample[3]``
     - 3.186
     - 3.184
     - -0.560
     - -0.558
   * - fast
     - ``ring_in[0]``
     - 20.634
     - 20.630
     - 0.052
     - 0.055

Every view is within 10 ps of the flat block. The station input's hold slack is negative on both sides only because the comparison takes a minimum input delay of 0 ns at the pin against the clock tree's insertion, as in views-1. The views are of the functional mode only, carry no on-chip variation derate, and must be timed with propagated clocks at the chip. The abstract has not been used in a chip-level route.
