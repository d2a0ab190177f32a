r13 to r18: own bank flops, correlated estimates, speed mapping, second sign-off
================================================================================

r13, r14 and r15 are the second pass through the flow, after the r11 sign-off report, each in its own work
folder (``build/flow_r13`` and so on) at 8 threads (r15 at 7). r13 started from synthesis and stopped at global
routing. r14 started from synthesis and was routed to GDS; only sign-off's timing checks ran on it. r15 took
r14's synthesis and floorplan and ran again from placement with the scan stitching fixed (flow files at commit
fb4ce7b). r16 is ``make signoff`` on r15, r17 the whole sign-off again after its configuration fixes, and r18 the
switching check alone.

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
   * - Scan stitching takes every drive strength (r15)
     - Timing-driven placement upsized 288 scan flops to sg13g2_sdfrbp_2 before stitching, and r14 left them off
       the chains.

Flow figures
------------

The flow's own figures use the estimates above at the slow and fast corners together, so they are a guide
only; sign-off's are in the next section.

.. list-table::
   :header-rows: 1

   * - Stage
     - r13
     - r14
     - r15
   * - Synthesis
     - 38,780 cells, area script
     - 34,173 cells (27,534 without buffers, ties and SRAMs), speed script
     - as r14
   * - Die, core (um)
     - 2080.51 x 1300.32, 2060.16 x 1277.64
     - 2086.56 x 1304.10, 2066.40 x 1281.42
     - as r14
   * - Placement repair, worst setup (ideal clocks)
     - -0.315 ns, 151 endpoints (repair limited to a tenth)
     - +0.010 ns
     - -0.002 ns, 1 endpoint
   * - After the tree, setup and hold
     - -0.36 ns, +0.10 ns; 1,148 hold buffers (r09: 3,808)
     - 0.00 ns, +0.10 ns
     - +0.05 ns, -1.16 ns (scan_en to FIFO scan enables)
   * - Global route, before repair
     - 0 overflow after 19 extra rounds; -2.225 ns, 829 endpoints
     - 0 overflow; -3.384 ns, 320 endpoints
     - 0 overflow; -3.014 ns, 310 endpoints
   * - Global route, after repair
     -
     - +0.005 ns, hold +0.100 ns
     - +0.009 ns, hold -1.256 ns (the same FIFO scan enables, RSZ-0064)
   * - Detailed routing
     -
     - 1,302 s, 0 violations; one antenna round, 0 nets left
     - 1,242 s, 0 violations; two antenna rounds, 0 nets left

Metal use after global routing in r15 (resource, demand, usage, overflow)::

    Metal2 171676 72463 42.21%   0 / 0 / 0
    Metal3 401332 178602 44.50%   0 / 0 / 0
    Metal4 415936 46619 11.21%   0 / 0 / 0
    Metal5 535891 143019 26.69%   0 / 0 / 0

Sign-off
--------

r14's timing checks (``--only slack,clocks,electrical``, ``build/so_r14_timing``) gave the first view of the new
flow: setup -0.248 ns (mode_a, 2 endpoints) and -0.505 ns (mode_b, 13), from one bank's write value net of
818 fF; hold -0.048 ns at SRAM data pins and -0.089 ns in shift at the core clock mux's synchronizers; 482 ps of
clock slew on those synchronizers, whose leaf net also clocked a lockup latch left at the west edge.

r16, ``make signoff`` on r15 (``build/make_signoff_r15.log``), ran end to end: 24 checks passed; antenna, drc and
record failed, slack, clocks and electrical were open, and the own checks passed four of six. antenna and drc had
passed their items and failed only on pending rows left from r11; record failed on r11's figures; and the one
setup miss, -1.996 ns in mode_a, was a scan link into an upsized flop that the functional SDC did not exempt.
The own checks also ran once beside it (``build/own_checks_r16``) with the same results; in both, the switching
check was stopped once its stale SDF was found (it would have failed on the annotation errors), and r18 ran it
again.

r17 is the whole sign-off on the same files after those fixes, with ``--record`` (``build/so_r17``): SIGNOFF OPEN,
26 passed, open slack (hold only), clocks and electrical.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - mode_a
     - +0.422
     - +2.052
     - +2.621
     - -0.127
     - -0.017
     - -0.116
   * - mode_b
     - +0.165
     - +1.841
     - +2.401
     - -0.127
     - -0.017
     - -0.116
   * - shift
     - +6.183
     - +14.897
     - +18.483
     - -1.248
     - -0.832
     - -0.597

Against r11: setup at the slow corner from -3.022 / -3.279 ns to +0.422 / +0.165 ns; slew pins over the limit at
the slow corner from 200 to 12; power from 80.1 to 77.9 mW; IR drop from 0.36% to 0.19% (2.2 mV); antenna from
one net to none; DRC 0 markers on the main decks (the extra decks left out, see the sign-off configuration); LVS
10 of 10; cell area 786,880 um2, utilization 58.8%; die 2,721,083 um2, core 2,647,926 um2.

What is open
------------

The hold misses in the functional modes are all write value flops to SRAM B_DIN pins (43 at the fast corner). The
flow repaired them to its 0.1 ns margin on its own estimates, and the same nets carry the slew misses, so the
SRAM's hold requirement at a slow input edge is the likely cause; it was not yet checked path by path. The shift
hold miss from scan_en to the FIFO storage flops' scan enables (11 endpoints at the slow corner, 51 at the fast) is the one that the flow's hold repair reported it could not
close at every stage (RSZ-0064), and its cause is not found. The six clock pins over 150 ps are bank capture
flops (262 ps worst).

Own checks (r16, r18)
---------------------

clock_skew fails: core_clk skew 0.769 ns at the slow corner in every mode, insertion 1.879 to 2.648 ns from fe_clk
and 1.965 to 2.733 ns from ref_clk, the latest sinks SRAM B_CLK pins; ref_clk 1.259 to 1.395 ns (0.136 ns) in the
functional modes; the fast corner passes. Routing the clocks on Metal4 and Metal5 brought the insertion from
2.870 to 2.733 ns, but the skew grew from 0.627 ns. utilization, scan_shift (4,833 flops, eight chains, five
lockup latches), four_state and sram_timing pass. The switching check in r16 read r09's SDF from its build folder
and failed on its annotation errors; r18 ran it alone after the fix: PASS: 24 switches, all under traffic, shortest core_clk pulses 3.666 ns high and 3.606 ns low, no short or unknown pulse, 2048 counters equal to the model, 20 codewords none lost.
