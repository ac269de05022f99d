views-1: hand-off views of the eco-2 layout
===========================================

``make views VIEWS_RESULTS=build/flow2/results/ihp-sg13g2/fringe_engine/base VIEWS_OUT=build/views_dev FLOW_THREADS=4`` on the final database of eco-2 (``6_final.odb`` and ``6_final.gds`` in ``build/flow2``, the layout that signoff-2 judged), with ``flow/views.mk`` and the scripts in ``flow/views/`` as first written. From an empty folder the target took 5 min 18 s, then ``make views-compare`` took 1 min 3 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - What it does
   * - GDS
     - under 1
     - copies ``6_final.gds``
   * - abstract
     - 11
     - ``write_abstract_lef -bloat_occupied_layers``, then ``abstract.py``
   * - netlists
     - 4
     - ``write_verilog`` with and without supply pins, fill cells left out
   * - parasitics
     - 31
     - one extraction with the kit's rules, written at three scalings
   * - timing models
     - 36, 31, 36
     - ``write_timing_model``, one corner a session, then ``liberty.py``
   * - constraints
     - 64, 65
     - ``write_sdc`` for func and shift
   * - SDC read-back
     - 21, 18
     - the stand-alone SDC in a fresh ``sta`` with the hand-off netlist

The abstract script reads the database and the cells' LEFs. For every input port it sums the gate area (``ANTENNAGATEAREA``) of each cell or macro pin that the port's net reaches, and for every output port it takes the diffusion area (``ANTENNADIFFAREA``) of the one pin that drives it. Antenna diodes on an input net add nothing. It replaces OpenROAD's obstruction, which covers the pins, with rectangles over the whole block on Metal1 to TopMetal1 that leave each pin free at its layer's spacing. It then checks the pin count against the database, the layers (signals on Metal2 and Metal3, VDD and VSS on TopMetal1), the sides (station west, result east, the rest north), that nothing is drawn on TopMetal2 and that the obstructions cover all six layers, and it reads the LEF back beside the technology LEF to see every value again. It writes nothing when a check fails::

   abstract: PASS 128 pins, 42 with gate area, 84 with diffusion area, obstructions on 6 layers

The parasitics follow sign-off's: nominal extraction for the typical corner, and 1.12 and 0.88 times the capacitance for the slow and fast corners. ``adjust_rc`` scales the extracted values, not the last adjusted ones, so the fast corner is written with 0.88 directly. The timing models read the functional SDC from the project's root after ``set ::clock_tree_built 1``, with propagated clocks and only that corner's cell and SRAM Liberty loaded. The clock ports get no driving cell, because ``write_timing_model`` would count it into every arc. ``liberty.py`` turns VDD and VSS, which the model lists as inputs, into ``pg_pin`` groups and checks the pins against the abstract. The SDC session loads all three corners with their parasitics, so that the port delays refer to the register nearest the mean arrival at every corner.

Stand-alone SDC against sign-off
--------------------------------

The stand-alone SDC, the hand-off netlist and the hand-off SPEF together give sign-off's slack to within 4 ps. The read-back in ``make views`` prints the slow corner. The typical and fast rows come from the same ``sta`` script with that corner's Liberty and SPEF, run by hand.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - signoff-2
     - Views
   * - Setup, func, slow
     - -0.4917
     - -0.4917
   * - Hold, func, slow
     - 0.1036
     - 0.1000
   * - Setup, func, typical
     - 1.7863
     - 1.7823
   * - Hold, func, typical
     - 0.0451
     - 0.0487
   * - Setup, func, fast
     - 2.1122
     - 2.1160
   * - Hold, func, fast
     - -0.0014
     - -0.0048
   * - Setup, shift, slow
     - 17.2224
     - 17.2263

The small differences in hold are in the port paths, whose delays count from the reference register. Sign-off picks it with one corner loaded, while the views pick it on all three.

Liberty views against the flat block
------------------------------------

``scripts/compare_views.py`` times the worst port of each group twice at each corner: flat, from the hand-off netlist and SPEF, and through the view, with the block as one cell in a wrapper. Both sides use the functional port budgets counted from the clock edge at the block's pin, no derate (``write_timing_model`` sets derates aside) and propagated clocks. The hold slack of the station inputs is negative on both sides only because a minimum input delay of 0 ns at the pin meets the clock tree (2.2 ns at the slow corner). Slack in ns, flat / view:

.. list-table::
   :header-rows: 1

   * - Corner
     - Path
     - Port
     - Setup
     - Hold
   * - slow
     - station input to first register
     - ``station_strobe``
     - 3.674 / 3.669
     - -1.133 / -1.128
   * - slow
     - clock to result output
     - ``result_data[22]``
     - 1.356 / 1.357
     - 2.956 / 2.956
   * - slow
     - ring input to first register
     - ``ring_in[7]``
     - 16.261 / 16.097
     - 0.240 / 0.404
   * - slow
     - clock to ring output
     - ``ring_out[1]``
     - 20.211 / 20.211
     - 2.324 / 2.324
   * - typical
     - station input to first register
     - ``station_strobe``
     - 3.404 / 3.401
     - -0.811 / -0.808
   * - typical
     - clock to result output
     - ``result_data[22]``
     - 2.451 / 2.451
     - 1.879 / 1.879
   * - typical
     - ring input to first register
     - ``ring_in[7]``
     - 19.007 / 18.916
     - 0.038 / 0.129
   * - typical
     - clock to ring output
     - ``ring_out[1]``
     - 21.186 / 21.186
     - 1.408 / 1.408
   * - fast
     - station input to first register
     - ``station_strobe``
     - 3.259 / 3.258
     - -0.633 / -0.631
   * - fast
     - clock to result output
     - ``result_data[22]``
     - 3.062 / 3.063
     - 1.295 / 1.294
   * - fast
     - ring input to first register
     - ``ring_in[7]``
     - 20.509 / 20.454
     - -0.074 / -0.010
   * - fast
     - clock to ring output
     - ``ring_out[1]``
     - 21.745 / 21.745
     - 0.929 / 0.929

Outputs agree to 1 ps and the station inputs to 5 ps. The ring input is 164 ps pessimistic for setup and as much optimistic for hold at the slow corner. Its net is long (157 fF), and the functional SDC's ``sg13g2_buf_4`` drives it twice: once inside the view's arcs and again at the wrapper, into the pin capacitance that the view states::

   0.157    0.216    0.180   16.180 v ring_in[7] (in)             flat
   0.156    0.213    0.163   16.163 v ring_in[7] (in)             through the view

A slow-corner model written in a scratch session with no driving cell on any input read 16.314 / 0.187 on the same port, 53 ps off the other way. The views keep the driving cell on the data inputs as the functional SDC has it. Which of the two a top level wants is still open.

With an ideal clock, the wrapper read 2.026 ns of setup slack at ``station_valid`` where the flat block reads 3.768. OpenSTA then takes the view's registers as clocked at the ideal edge and subtracts the clock tree path that the model states on ``core_clk``::

   8.273 ^ u_block/core_clk (fringe_engine)
  -1.728    6.545   macro clock tree delay
   1.045    7.590   library setup time

Both sides are therefore timed with propagated clocks, and a top level must time the views that way too.

Withdrawn macro
---------------

``scripts/check_withdrawn.py`` passes on the views folder and on the eco-2 build, and fails on a scratch copy of the views folder whose ``fringe_engine_pg.v`` names the withdrawn macro in place of one SRAM, and on a GDS with a cell of that name::

   check_withdrawn: PASS 31 files, none names RM_IHPSG13_2P_1024x32_c2_bm_bist
   check_withdrawn: PASS 148 files, none names RM_IHPSG13_2P_1024x32_c2_bm_bist
   check_withdrawn: RM_IHPSG13_2P_1024x32_c2_bm_bist in /tmp/views_scratch/planted/fringe_engine_pg.v
   check_withdrawn: FAIL 1 of 44 files name the withdrawn macro

The script already scans every file of a folder byte for byte, GDS included, so it needed no change.

Checks seen to fail
-------------------

Each check of the views was run once on a bad input in a scratch folder. The abstract script failed on a raw LEF with a TopMetal2 shape in a supply pin (``shapes on TopMetal2``) and on a run without the SRAM's LEF (``RM_IHPSG13_2P_512x32_c2_bm_bist: in the layout but in none of the cell LEFs``), and wrote no LEF either time. ``liberty.py`` failed without ``--untimed`` (``scan_enable: no setup arc``). The SDC read-back failed on a copy with one reference pin renamed and a ``source`` line added::

   check_constraints: bad_func.sdc: line 405: source is no SDC command
   check_constraints: bad_func.sdc: sta: Warning 363: bad_func.sdc line 16, pin 'u_product_array...hold_i[5]_missing/CLK' not found.
   check_constraints: FAIL bad_func.sdc, 5 faults

Not checked
-----------

The abstract has not been placed or routed in a top level, and no top-level antenna check has read its values. The pin antenna areas carry no partial metal area. The netlist with supply pins has not been through LVS, and the GDS copy was not checked again. There is no timing model of the shift mode, and ``scan_enable`` and ``test_mode`` have no arcs in the functional one. The views carry no on-chip variation derate. This run is on the eco-2 layout, which is not signed off, and the final database will need ``make views`` again.
