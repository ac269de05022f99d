route-6 and eco-6: the clock and ECO fixes after signoff-3
==========================================================

The flow of commit 29fd2de from the same placement as route-5 (``build/flow_mc``): the clock tree with a buffer at each macro's clock pins and leaf buffers for the flops that the tree builder leaves on trunk nets, then global and detailed routing, and the ECO with hold buffers at the endpoints that its resizer leaves and a closing slew and capacitance round.

cts-6 put leaf buffers on 29 flops, among them the read-enable registers of banks 2 and 3 and two ring outputs, on trunk nets 131 to 736 um across. The macro clock pins now climb three or four levels above their earliest read register. With the placement estimate at the typical corner, the worst clock-pin slew fell from 0.34 ns (cts-5) to 0.14 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 and eco-5
     - route-6 and eco-6
   * - Setup after the tree (estimate at 1.12)
     - -0.209 ns
     - -0.177 ns
   * - Setup after global-route repair (estimate at 1.12)
     - -0.697 ns
     - -0.586 ns
   * - Routed, extracted: setup / hold
     - -0.358 / -0.040 ns
     - -0.316 / -0.053 ns
   * - After the ECO's timing rounds: setup / hold
     - -0.027 / -0.039 ns
     - -0.106 / +0.043 ns
   * - After the closing slew round and antenna repair
     - -
     - -0.131 / +0.043 ns
   * - Global and detailed routing stages
     - 42 and 20 min
     - 24 and 32 min

The ECO's hold buffer went in at one endpoint in the first timing round, and hold then stayed met through the remaining rounds. Setup after the ECO is 0.1 ns worse than eco-5 at one endpoint. 

signoff-4 ran the timing and layout groups on eco-6's GDS (``signoff run ... --only slack,clocks,electrical,antenna,routing,placement,crossings,sdc,parasitics,corners,constrained,exceptions -D results=build/flow_mc/...``, 302 s). Crossings, placement, parasitics, corners, antenna, constrained, sdc, exceptions and routing passed. Against signoff-3:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-3 (route-5)
     - signoff-4 (route-6)
   * - Setup, slow
     - -0.027 ns, 2 endpoints
     - -0.131 ns, 1 endpoint
   * - Hold, slow and fast
     - -0.039 and -0.003 ns
     - met
   * - Clock-pin slew, typical
     - 283 ps at 4 pins
     - met (under 150 ps)
   * - Slew over the limit, slow
     - 25 pins, worst 3.82 ns
     - 13 pins, worst 3.28 ns
   * - Capacitance over the limit
     - 1 pin at every corner, 473 fF
     - 1 pin at the slow corner, 314 fF

The leaf buffers, macro clock buffers and ECO hold buffers did what they were for. The clock report on signoff-4's parasitics gives core insertion 1.995 to 2.745 ns at the slow corner (skew 0.750 ns) and 0.861 to 1.257 ns at the fast one (skew 0.396 ns), and it still fails on the clock pins of ``u_bank[0].u_bank.u_plane1.u_sram``, 1 ps late at the slow corner and 18 ps at the fast one. DRC, LVS and the function groups were not run on this layout.
