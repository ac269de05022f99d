views-5: hand-off views of version 1.1
======================================

``make views`` and then ``make views-compare`` in the clean clone of the release run (release-3) at commit d61feae, on the final database that signoff-10 judged. They ran beside the sign-off command. Every step's check passed:

::

   abstract: PASS 128 pins, 42 with gate area, 84 with diffusion area, obstructions on 6 layers
   check_constraints: PASS fringe_engine_func_raw.sdc reads back with 2 clocks, slow corner setup 0.0488 ns, hold 0.0975 ns
   check_constraints: PASS fringe_engine_shift_raw.sdc reads back with 2 clocks, slow corner setup 16.3794 ns, hold 0.0975 ns
   check_withdrawn: PASS 31 files, none names RM_IHPSG13_2P_1024x32_c2_bm_bist
   liberty: PASS fringe_engine_fast_1p32V_m40C.lib, 126 signal pins as in the abstract, 2 clocks, supplies VDD VSS
   liberty: PASS fringe_engine_slow_1p08V_125C.lib, 126 signal pins as in the abstract, 2 clocks, supplies VDD VSS
   liberty: PASS fringe_engine_typ_1p20V_25C.lib, 126 signal pins as in the abstract, 2 clocks, supplies VDD VSS

The stand-alone functional SDC with the hand-off netlist and the slow SPEF gives signoff-10's setup slack at the slow corner (+0.0488 ns). Each Liberty view against the block's own flat timing on four port paths (slack in ns; the table is written by ``scripts/compare_views.py``, which reports and sets no bar):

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
     - ``station_strobe``
     - 4.155
     - 4.147
     - -0.009
     - -1.592
     - -1.582
     - +0.010
   * - slow
     - clock to result output
     - ``result_data[47]``
     - 0.259
     - 0.261
     - +0.002
     - 4.083
     - 4.081
     - -0.002
   * - slow
     - ring input to first register
     - ``ring_in[7]``
     - 17.396
     - 17.267
     - -0.130
     - 0.111
     - 0.240
     - +0.130
   * - slow
     - clock to ring output
     - ``ring_out[5]``
     - 20.801
     - 20.802
     - 0.000
     - 1.933
     - 1.932
     - 0.000
   * - typ
     - station input to first register
     - ``station_sample[1]``
     - 3.647
     - 3.634
     - -0.013
     - -1.042
     - -1.027
     - +0.015
   * - typ
     - clock to result output
     - ``result_data[47]``
     - 1.834
     - 1.836
     - +0.002
     - 2.511
     - 2.509
     - -0.002
   * - typ
     - ring input to first register
     - ``ring_in[7]``
     - 19.615
     - 19.543
     - -0.073
     - 0.027
     - 0.100
     - +0.073
   * - typ
     - clock to ring output
     - ``ring_out[5]``
     - 21.552
     - 21.552
     - 0.000
     - 1.191
     - 1.190
     - 0.000
   * - fast
     - station input to first register
     - ``station_sample[7]``
     - 3.385
     - 3.383
     - -0.002
     - -0.750
     - -0.748
     - +0.002
   * - fast
     - clock to result output
     - ``result_data[47]``
     - 2.695
     - 2.697
     - +0.002
     - 1.669
     - 1.668
     - -0.002
   * - fast
     - ring input to first register
     - ``ring_in[7]``
     - 20.801
     - 20.757
     - -0.044
     - -0.021
     - 0.023
     - +0.044
   * - fast
     - clock to ring output
     - ``ring_out[5]``
     - 21.966
     - 21.966
     - +0.001
     - 0.782
     - 0.782
     - -0.001

Unlike views-3 and views-4, where every view was within 12 ps of the flat block, the ring input path is not: at the slow corner the view gives 0.129 ns less setup and 0.129 ns more hold slack at ``ring_in[7]`` than the flat block, at the typical corner 0.072 and 0.073 ns, at the fast corner 0.044 ns each. The view is optimistic for hold on that port by that much. The cause was not looked into in this run. The other three paths are within 15 ps. A chip that times the ring hop with these views must keep 0.13 ns of extra hold margin at ``ring_in``, or time it with the netlist and SPEF.
