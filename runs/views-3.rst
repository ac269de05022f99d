views-3: hand-off views of the release layout
=============================================

``make views`` and then ``make views-compare`` in the clean clone of the release run (release-1) at commit e9544e4, on the final database of its ECO, the layout that signoff-6 judged. They ran beside the sign-off command and took about five minutes in all. Every step's check passed:

::

   abstract: PASS 128 pins, 42 with gate area, 84 with diffusion area, obstructions on 6 layers
   liberty: PASS fringe_engine_slow_1p08V_125C.lib, 126 signal pins as in the abstract, 2 clocks, supplies VDD VSS
   liberty: PASS fringe_engine_typ_1p20V_25C.lib, 126 signal pins as in the abstract, 2 clocks, supplies VDD VSS
   liberty: PASS fringe_engine_fast_1p32V_m40C.lib, 126 signal pins as in the abstract, 2 clocks, supplies VDD VSS
   check_constraints: PASS fringe_engine_func_raw.sdc reads back with 2 clocks, slow corner setup 0.0771 ns, hold 0.0724 ns
   check_constraints: PASS fringe_engine_shift_raw.sdc reads back with 2 clocks, slow corner setup 17.6742 ns, hold 0.0724 ns
   check_withdrawn: PASS 31 files, none names RM_IHPSG13_2P_1024x32_c2_bm_bist

The build folder holds the GDS, the LEF abstract, the netlist with and without supply pins, a Liberty view and a SPEF for each corner, and a stand-alone SDC for each mode. The stand-alone functional SDC with the hand-off netlist and the slow SPEF gives the setup slack that signoff-5 read at the slow corner (+0.0771 ns). Each Liberty view against the block's own flat timing on four port paths (slack in ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Path
     - Port
     - Setup, flat
     - Setup, view
     - Difference
     - Hold, flat
     - Hold, view
     - Difference
   * - slow
     - station input to first register
     - ``station_sample[3]``
     - 3.533
     - 3.527
     - -0.005
     - -0.993
     - -0.987
     - +0.005
   * - slow
     - clock to result output
     - ``result_data[56]``
     - 1.620
     - 1.620
     - 0.000
     - 2.690
     - 2.690
     - 0.000
   * - slow
     - ring input to first register
     - ``ring_in[0]``
     - 16.424
     - 16.412
     - -0.012
     - 0.513
     - 0.524
     - +0.011
   * - slow
     - clock to ring output
     - ``ring_out[4]``
     - 20.721
     - 20.722
     - +0.001
     - 1.872
     - 1.871
     - -0.001
   * - typ
     - station input to first register
     - ``station_sample[3]``
     - 3.307
     - 3.304
     - -0.003
     - -0.714
     - -0.711
     - +0.003
   * - typ
     - clock to result output
     - ``result_data[31]``
     - 2.624
     - 2.625
     - +0.001
     - 1.705
     - 1.704
     - -0.001
   * - typ
     - ring input to first register
     - ``ring_in[0]``
     - 19.238
     - 19.230
     - -0.007
     - 0.225
     - 0.231
     - +0.006
   * - typ
     - clock to ring output
     - ``ring_out[4]``
     - 21.531
     - 21.532
     - +0.001
     - 1.102
     - 1.101
     - -0.001
   * - fast
     - station input to first register
     - ``station_sample[3]``
     - 3.192
     - 3.190
     - -0.002
     - -0.566
     - -0.563
     - +0.002
   * - fast
     - clock to result output
     - ``result_data[31]``
     - 3.184
     - 3.185
     - +0.001
     - 1.173
     - 1.172
     - -0.001
   * - fast
     - ring input to first register
     - ``ring_in[7]``
     - 20.736
     - 20.735
     - -0.002
     - 0.119
     - 0.120
     - +0.002
   * - fast
     - clock to ring output
     - ``ring_out[4]``
     - 21.991
     - 21.991
     - 0.000
     - 0.702
     - 0.702
     - 0.000


Every view is within 12 ps of the flat block. The station input's hold slack is negative on both sides only because the comparison takes a minimum input delay of 0 ns at the pin against the clock tree's insertion, as in views-1 and views-2. The views are of the functional mode only, carry no on-chip variation derate, and must be timed with propagated clocks at the chip. The abstract has not been used in a chip-level route.
