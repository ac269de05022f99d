views-7: hand-off views of version 1.2
======================================

``make views VIEWS_RESULTS=build/eco/flow/results/ihp-sg13g2/fringe_engine/layout VIEWS_OUT=build/eco/views VIEWS_THREADS=4`` at commit baa8824, on eco-1's ``6_final.odb`` and ``6_final.gds``. The view build and its checks are version 1.1.1's (views-6); nothing in them changed.

The comparison of every signal port edge between the views and the flat layout passed in both modes at the three corners: 2,976 checks, 122 ports, at most 3.2 ps optimistic and 3.2 ps pessimistic (slow corner), 0 misses, ``flow/views/pessimism.toml`` empty. The abstract, netlists, parasitics, constraints and the withdrawn-macro check passed as in views-6.

What moved at the ports, version 1.2 against version 1.1.1's views (views-6), functional mode, slow corner, from a comparison of the two sets of Liberty files:

.. list-table::
   :header-rows: 1

   * - Ports
     - Version 1.1.1
     - Version 1.2
     - Cause
   * - ``ring_in[7,4:0]`` setup arcs
     - 4.37 to 5.12 ns
     - 4.75 to 5.90 ns (``ring_in[1]`` +0.78 ns)
     - the new read decode of 0x18 on these inputs, and a buffer on ``ring_in[1]``'s net
   * - ``ring_in[7,4:0]`` hold arcs
     - -0.32 to +0.03 ns
     - -0.57 to -0.19 ns (less hold needed outside)
     - the same
   * - ``result_data`` clock to output
     - 3.14 to 3.85 ns
     - up to +0.077 ns (``result_data[1]``, 3.852 ns)
     - wires that the detailed router moved beside the rerouted nets
   * - ``result_data[56]`` pin capacitance
     - 0.069 pF
     - 0.109 pF (``result_data[43]`` +0.012, ``[59]`` +0.010 pF)
     - the same
   * - ``core_clk`` insertion (maximum clock tree path)
     - 3.166 ns
     - 3.177 ns
     - the new sinks on nine leaves

The setup arcs of ``ring_in[6]`` and ``ring_in[5]`` grew by 0.087 and 0.080 ns, and every other arc moved by less than 0.05 ns. Sign-off's port budgets hold in version 1.2 (signoff-16), but a chip that was timed with version 1.1.1's views must be timed again with version 1.2's.
