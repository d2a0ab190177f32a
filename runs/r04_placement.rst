r04: first placement inside the 5% slack target
===============================================

The flow ran from synthesis through detailed placement and placement repair (``make place`` in its own work
folder, eight threads) on the RTL with MULTIPLIERS = 24. Earlier placements of the same floorplan (r03, the
flow's own default work folder, at the RTL before the fixes below) ended 6.2 to 6.6 ns short at the slow corner.

Cause
-----

The worst paths of r03 after repair, read with ``report_checks`` on its 3_6 database::

    u_decoder.u_key_solver.running/Q  ... 6 levels of sg13g2_buf_1 fanout ...  window[11]/D   -6.20
    u_decoder.u_key_solver.g_two_cycle.lengthen_held/D                                        -0.53
    u_bins.g_bank[3].u_bank.write_value[6]/D                                                  -0.46

The solver's step enable (running and half) and its length decision drove about a thousand coefficient flops
through logic, and the bank's saturating increment was a ripple carry inside the one-cycle forwarding loop.

Fix
---

The step commit is now a flop set in the first half of each two-cycle step, the length comparison is
registered there too, and the discrepancy is tested from its register in the second half. The bank increment
uses a five-level prefix AND. The unit benches and the top-level bench pass on the changed RTL.

Result
------

Slack at placement, slow corner, estimated parasitics, ideal clocks, each mode's own constraints (5% derates,
0.22 ns setup uncertainty), read with OpenSTA on the 3_6 database:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - mode_a (7.529 ns)
     - +0.146
     - 0
     - +0.004
   * - mode_b (7.273 ns)
     - -0.111
     - -1.175
     - +0.004

The target for this stage is WNS no worse than -0.36 ns (5% of 7.273 ns). The flow's own report at the fast
corner shows +3.27 ns setup and +0.010 ns hold on core_clk. Placement repair took the slow-corner WNS from
-7.12 ns (unbuffered) to -0.016 ns against the flow's constraints.

The floorplan and scan check passed 39 of 39 items on this database: the SRAM stack as planned, halos, pin
sides, pass-through stages within 60 um of their edges, grid layers, and eight scan chains of 568 to 569 flops
with five lockup latches. ``signoff run --early`` on 3_place.odb passed lock, sdc (32 of 32), constrained
(26 of 26) and exceptions (3 of 3).

Die 2044.2 x 1277.6 um, core utilization 51.8% at the floorplan and 54% after repair.

Not checked: routing congestion, clock tree, and any slack with real clock latency.
