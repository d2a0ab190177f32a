r13 and r14: own bank flops, correlated estimates, speed mapping
================================================================

r13 and r14 are the second pass through the flow, after the r11 sign-off report. Both start from synthesis in
their own work folders (``build/flow_r13``, ``build/flow_r14``) at 8 threads. r13 stopped at global routing and
is kept only for the findings below. r14 is the run that is routed and signed.

Changes from r09
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Banks kept as modules through mapping, netlist flattened afterwards
     - r11's worst path (-3.022 ns) started at the one ``s2_op`` flop left after synthesis merged the eight
       banks' copies. Flops rise from 4,553 to 4,835, each bank holding 184.
   * - Solver half flag copied per coefficient (RTL, after freeze)
     - r11: half flag to discrepancy -1.723 ns at the slow corner.
   * - Wire estimates from ``set_rc.tcl``
     - On r09, nets over 50 fF had 1.58 times the capacitance in sign-off's extraction that the global-route
       estimate gave them (2,230 nets; 1.17 over all nets). The post-tree clock estimate was 1.33 ns at a core
       flop at the fast corner against 1.00 ns extracted, so r09's hold repair padded the port paths: pt_in[76]
       kept 0.92 ns of hold slack at sign-off and missed setup by 0.36 ns. Signal capacitance is scaled by 1.5,
       clock wires take 1 ohm/um (1.03 ns at the same flop) and vias the extraction's resistance per cut.
   * - Hold margin 0.1 ns
     - The scaled capacitance slows short hold paths in the estimate. r09 at 0.05 ns kept 0.015 ns.
   * - Timing-driven global placement
     - r11's misses outside the banks ran through 0.3 pF wires on single-strength drivers.
   * - Core clock mux gates fixed after their placement
     - r09 ended with the test mux 181 um from its gates (94 fF on the merged clock).
   * - ABC speed script (r14)
     - r13's post-tree path from a bank's write value to itself crossed a ten-level NAND4/NOR3 ripple that the
       area script made of the increment's prefix tree (4.61 ns before wires at the slow corner; 2.29 ns with
       the speed script, for 34,173 cells instead of 38,780 and the same area).
   * - Clock nets on Metal4 and Metal5 at global routing
     - On r13's tree database, a scratch global route with the clocks on Metal2 and Metal3 put 0.70 ns on a
       level-3 buffer and 3.79 ns of insertion on a bank flop, worst slack -2.59 ns. With Metal4 and Metal5:
       2.67 ns and -1.56 ns.
   * - Every failing endpoint repaired at global routing
     - r14's first global route, limited to a tenth, left 288 of 320 endpoints and -112 ns untouched.

Flow figures
------------

The flow's own figures use the estimates above at the slow and fast corners together, so they are a guide
only; sign-off's are in the next section.

.. list-table::
   :header-rows: 1

   * - Stage
     - r13
     - r14
   * - Synthesis
     - 38,780 cells, area script
     - 34,173 cells (27,534 without buffers, ties and SRAMs), speed script
   * - Die, core (um)
     - 2080.51 x 1300.32, 2060.16 x 1277.64
     - 2086.56 x 1304.10, 2066.40 x 1281.42
   * - Placement repair, worst setup (ideal clocks)
     - -0.315 ns, 151 endpoints (repair limited to a tenth)
     - +0.010 ns
   * - After the tree, setup and hold
     - -0.36 ns, +0.10 ns; 1,148 hold buffers (r09: 3,808)
     - 0.00 ns, +0.10 ns
   * - Global route, before repair
     - 0 overflow after 19 extra rounds; -2.225 ns, 829 endpoints
     - 0 overflow; -3.384 ns, 320 endpoints
