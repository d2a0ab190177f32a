r50: a metal-only change on release 1.3's trial r48
====================================================

The specification's procedure for a metal-only change (Release 1.3 spare cells, A metal-only change) had not been
tried on a layout with spares. r50 makes one on r48's routed database (``6_final.odb`` of the trial, read only),
as a hold fix with a spare delay cell, the third step of the procedure. It ran ``make metal-eco
METAL_ECO_INPUT=<r48's 6_final.odb>`` and ``make metal-eco-check``, two threads, in a work folder of its own,
beside the release run r49, with the scripts of commit ffca1b0. Three small edits to ``flow/metal_eco.mk`` (the
order of the summary lines, old attempt logs removed at the start, a test that the SPEF was written) came after the
run and were only tried with ``make -n``.

Change
------

``metal_eco.tcl`` times the database in mode A, one corner a session, with the flow's extraction, and takes the flop
data pin with the least fast-corner hold slack among those with 1 ns of setup slack at the slow corner and a free
spare ``sg13g2_dlygate4sd3_1`` within 150 um. The first three candidates (``u_fifo.storage``) had no spare within
reach; the fourth did::

    Metal ECO: endpoint u_ahb.ahb_hrdata\[28\]$_DFF_PN0_/D, hold 0.0594 ns fast, setup 1.2794 ns slow,
               spare spare_upper_left_1_dlygate4sd3_1_36 139.0 um away
    Metal ECO: spare_upper_left_1_dlygate4sd3_1_36 A on _00434_, X and u_ahb.ahb_hrdata\[28\]$_DFF_PN0_/D on metal_eco_hold_net
    Metal ECO: touched nets _00434_ metal_eco_hold_net spare_upper_left_1_tie_11_net

The spare's and the tie net's do-not-touch marks were cleared for the change and the tie net's set again after it.
Only the three touched nets lost their wires. Global routing ran incrementally, detailed routing on two threads
took 1,944 s (32 violations after the first pass, 0 at the end), and no routed net broke the antenna rule. The
router also changed wires of 14 nets that it was not asked to route, 11 of them clock trunk nets
(``clknet_0_fe_clk_tree``, ``clknet_0_ref_clk_tree``, ``clknet_2_0_0_core_clk`` and others).

.. list-table::
   :header-rows: 1

   * - Mode A, flow's extraction
     - r48
     - r50
   * - Endpoint hold, fast corner
     - +0.0594 ns
     - +0.4377 ns
   * - Endpoint setup, slow corner
     - +1.2794 ns
     - +0.1647 ns, now the worst setup path
   * - Worst setup, slow corner
     - +0.4140 ns (``u_ahb.ahb_hrdata[15]``)
     - +0.1647 ns
   * - Worst hold, fast corner
     - +0.0332 ns (bank 7 SRAM ``B_DIN[27]``)
     - +0.0332 ns
   * - Cells
     - 331,156
     - 331,156
   * - core_clk skew, slow and fast (``tests/clock_skew``)
     - 0.405 and 0.239 ns
     - 0.405 and 0.239 ns
   * - core_clk insertion from fe_clk, ref_clk, scan_clk
     - 2.256, 2.257, 2.449 ns
     - 2.256, 2.257, 2.448 ns

The delay cell adds 0.90 ns at the slow corner and 0.31 ns at the fast one, so 1 ns of setup room left 0.165 ns.
The specification now says that an endpoint needs more than 0.9 ns of setup slack to take one.

The worst fast-corner hold that this timing reads on r48's ``6_final.odb``, +0.033 ns, is lower than the +0.054 ns
that r48's record gives for its database after the hold round (``6_1_fill.odb``, read by the script that matched
sign-off on r46). The two readings differ in the database (after and before the final stage) and in the script;
the cause was not traced. Sign-off's figure on release 1.3's database is r49's.

Base layers
-----------

``tests/metal_eco/run.sh`` compares the GDS before and after with KLayout: every layer that is not a metal or via
layer (the numbers of the metal and via layers come from the kit's layer table), XORed in 200 um tiles, and every
placement of the top cell, wiring cells aside::

    base layers: placements 331156 before, 331156 after, 0 missing, 0 added (wiring cells left out: 315423 before, 315438 after)
    base layers: Activ.drawing 1/0: 0 differences, 0.000 um2
    base layers: GatPoly.drawing 5/0: 0 differences, 0.000 um2
    base layers: Cont.drawing 6/0: 0 differences, 0.000 um2
    base layers: PASS

All ten base layers gave 0 differences (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT, Recog.diode,
prBoundary), in 144 s. ``run_bad_input.sh`` moves one delay cell of the new GDS by one site; the check then
failed, with one placement missing and one added, and differences on Activ (11), GatPoly (6), Cont (46) and pSD
(2). It also fails with a missing GDS.

Not run
-------

Sign-off, equivalence, DRC and LVS were not run on r50's database, and no change that takes a spare flop, splits a
clock or reset net, or splices a chain (design review M4, M5) was made. ``make metal-eco`` is not part of ``make
signoff`` or of CI.
