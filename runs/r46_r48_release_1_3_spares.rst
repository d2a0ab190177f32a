r46 to r48: release 1.3, spare cells and clock margin
=====================================================

Release 1.3 lays out release 1.2's function again with spare cells for later metal-only changes (specification,
Release 1.3 spare cells). These runs are its first three layouts. All ran in work folders of their own on four
threads, from release 1.2's synthesis and floorplan of the release run r45 (the spares flow builds the same netlist
and floorplan, since the spares come after global placement).

Spare plan
----------

The first plan, 13 clusters of 39 spares in FIRM status, was read against the requirements and the specification
before any layout was kept, and changed by rows M1 to M3 and M6 of the design review: 27 flops in release 1.1's
change rather than 13, bank channels needing a cluster a bank, FIRM spares freed by the hook before global routing,
clock pins left floating by the first script, and a pass-through cluster pushing the stage column. The plan that
r46 to r48 carry is 19 clusters of 42 spares (798 spares, 76 flops, 76 buffers) with 266 tie cells, LOCKED and
do-not-touch, 70 um or more from the core's edges.

The insertion log of r46 (``3_3_place_gp.log``), cluster boxes after global placement::

    Spare cells: cluster spare_engine_1         centre   206.7  1060.9, 42 spares and 14 ties in  180.5 to  231.4 x 1050.8 to 1066.0 um,   3.3 um off
    Spare cells: cluster spare_solver_2         centre  1286.2   281.0, 42 spares and 14 ties in 1260.0 to 1310.9 x  272.2 to  287.3 um,   2.1 um off
    Spare cells: cluster spare_pass_through_1   centre    34.4   266.2, 42 spares and 14 ties in   79.7 to  130.6 x  257.0 to  272.2 um,  72.3 um off
    Spare cells: cluster spare_lower_right_2    centre  1723.9   734.9, 42 spares and 14 ties in 1697.8 to 1748.6 x  725.8 to  740.9 um,   2.3 um off
    Spare cells: 798 spares and 266 tie cells in 19 clusters

The two pass-through clusters sit 72 um in from their k-means centres, on the stage columns, as the edge margin
asks. Detailed placement moved the logic round the clusters by 3.1 um on average (release 1.2: 3.0 um).

r46: spares with release 1.2's clock settings
---------------------------------------------

``make spares-eco`` with release 1.2's tree settings and ECO rounds. The spares changed the placement enough that
the tree came out differently: 0.645 ns of core_clk skew in mode B at the slow corner before the ECO, and 0.615 ns
after it, over the 0.6 ns limit in every mode (``tests/clock_skew``)::

    SKEW mode_b slow core_clk sinks=3295 unclocked=0 insertion_min=2.031 insertion_max=2.646 skew=0.615 ...
    SKEW FAIL mode_b slow core_clk skew 0.615 ns over 0.6 ns

The netlist of r46 could not be read by Yosys or Icarus: each tie net had the name of its tie cell, which a Verilog
netlist cannot hold (``Cannot add cell `\spare_ahb_1_tie_1' because a signal with the same name was already
created``), and the flow's SPEF reader took the nets' nodes for the cells' pins (STA-1652). The script now names
the nets with a ``_net`` suffix. For the checks below, r46's tie nets were renamed on its ECO database by a scratch
script and the final report and GDS written again; nothing else changed.

Sign-off of r46 (``signoff run signoff/cuesta_jta_spares.toml``): 30 passed, the lock judged, structure, equiv,
rtl, gatesim, frozen (4 of 4 against release 1.2), drc and lvs among them, power 67.18 mW. It failed only
``record``, since ``runs/signoff.csv`` had no release 1.3 row yet. Run again with ``--record``: SIGNOFF PASS, 30
passed, and the 18 figures written as release 1.3's rows (setup +0.349 ns, hold +0.035 ns, 67.18 mW, cell area
782,470 um2, wire length 3.254 m). Own checks: clock_gates, utilization (51.58%,
spares counted), scan_shift (76 spare flops off the chains with tied pins), sram_timing, spare_cells and
four_state passed; clock_skew failed as above.

The spares, then, do not upset sign-off, but release 1.2's tree settings leave no skew margin on the new placement.

r47: clock margin in the tree
-----------------------------

The probes of release 1.2's routed database (r45) located the margin:

- The latest sinks hung below one level 5 net, ``clknet_4_13_0``, whose driver sat in the channel between the
  bank 3/7 and bank 2/6 rows while both of its loads lay two rows up. The router took it round the end of the rows:
  1,764 um, 333 fF, about 0.37 ns more than a level usually takes. The row plan had covered only the lowest three
  levels, and 14 loads at depths 2 to 5 still crossed a row.
- Mode B paid 0.18 ns more than mode A before the core clock mux. The ref_clk port drove both the trunk to the
  mux and 1,001 um to ref_clk's own tree root, which slowed the trunk's input slew to 0.24 ns.
- The root buffer stood 234 um from the mux, so the mux's ``sg13g2_mux2_2`` drove that wire (0.19 ns).
- The worst hold path at the fast corner, +0.048 ns, was bank 2's ``write_value[23]`` into its SRAM's
  ``B_DIN[23]``. The repair round mended it to its 0.05 ns margin on placement estimates, and routing took the rest.
  The repair round reports two corners in one session, so it did not see the loss.
- The 17 ps by which r44's earliest sink came earlier after the repair round was traced to coupling: the route of
  ``clknet_3_3_0`` stayed, but its capacitance fell from 290 to 257 fF when neighbouring nets were routed again.

Routed trials on copies of r45 (not kept) gave 2.669 to 2.602 ns of insertion in mode B and 0.582 to 0.509 ns of
skew for moving ``clkbuf_4_13_0`` to its loads, and 2.370 ns with the root beside the mux and the ref_clk port
split as well.

r47 takes r46's placement (``3_place.odb``) and builds the tree with three changes, all in release 1.3's own
settings (``flow/spares.mk``): the row plan on every level below the root's nets (``CLOCK_PLAN_LEVELS=7``), the
root buffer beside the mux and a ``sg13g2_buf_16`` feeding ref_clk's tree beside its port
(``post_cts_spares.tcl``), and a hold round after the repair round with a margin of 0.08 ns on the routed
extraction (``eco_hold.tcl``). Log of the tree stage::

    Clock root: clkbuf_0_core_clk moved from 1035.8 688.0 to beside the core clock mux
    Clock feed: 1 loads of port ref_clk moved onto clock_feed_ref_clk
    Clock plan of core_clk: 11 loads moved to a driver on their side of the SRAM rows, 17 drivers copied, ...
    Clock plan after the plan, loads across an SRAM row from their driver: depth 0: 0 loads on 0 nets; ... depth 8: 0 loads on 0 nets

Global routing had no overflow, and detailed routing ended with no violation. Before the ECO rounds, in mode B at
the slow corner, the insertion delay was 2.379 ns (r46: 2.666 ns), but the skew was still 0.644 ns: the whole tree
came earlier, and ten sinks on two leaf buffers stood 0.55 to 0.64 ns before the latest.

r48: the earliest sinks a stage later
-------------------------------------

With 0.27 ns of insertion to spare, the early end can be delayed without cost. The ECO clock round of release 1.3
(``eco_clock_spares.tcl``) runs release 1.2's round on the latest sinks, then moves every sink that a tree buffer
drives directly and that lies within 0.15 ns of the tree's earliest behind a new ``sg13g2_buf_4`` beside that
buffer. r48 is r47's routed database (its tie nets renamed, as for r46) through the full ECO of release 1.3: this
clock round, the repair round and the hold round, each routed again.

The round gave 127 sinks on 19 tree nets a stage, from 1.010 ns after the mux (three bank 7 registers on
``clkbuf_leaf_291``) up to 1.160 ns::

    ECO: moved clkbuf_5_13__f_core_clk (depth 5, sinks 1.646 to 1.702 ns), a detour of 609 um, to clkload216 at 1039.7 759.8
    ECO: 3 sinks of clkbuf_leaf_291_core_clk (1.010 to 1.010 ns) moved behind clock_early_stage_1223846
    ECO: 19 clock nets gave their earliest sinks a stage more

On r48's database after the clock round, routed and extracted (``6_0_eco_clock.odb`` with its SPEF,
``tests/clock_skew``), every mode and corner passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - r45 (release 1.2)
     - r46
     - r47, before the ECO
     - r48, after the clock round
   * - core_clk skew, slow
     - 0.582
     - 0.615
     - 0.644
     - 0.404
   * - core_clk skew, fast
     - 0.450
     - 0.415
     -
     - 0.240
   * - insertion from fe_clk (A), slow
     - 2.486
     - 2.447
     - 2.359
     - 2.255
   * - insertion from ref_clk (B), slow
     - 2.669
     - 2.646
     - 2.379
     - 2.269
   * - insertion from scan_clk (shift), slow
     - 2.678
     - 2.638
     -
     - 2.448
   * - ref_clk skew, slow
     - 0.148
     - 0.141
     - 0.140
     - 0.140

All in ns. The repair round of r48 then added 156 hold delay cells (r47's, without the early stage: 142) and
buffered 41 nets for slew and capacitance. On its routed database (``6_0_eco_repair_routed.odb`` with the round's
fast extraction, one mode and the fast libraries a session, as sign-off times; the same script gives 0.0352 ns on
r46's final database, as sign-off did) the worst hold slack was +0.042 ns in every mode, under the 50 ps aim. The
hold round then read 212 endpoints under its 0.08 ns margin, added 39 cells and stopped with RSZ-0064 (some
endpoints not repaired within the margin), and left its own estimate at +0.065 ns::

    ECO start fast hold worst -0.0162 tns -0.0162 failing 1 at u_bins.u_clear_req_sync.sync_stage[0]$_ALDFF_PN_/RESET_B
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ECO held fast hold worst 0.0652 tns 0.0000 failing 0 at u_bins.g_bank[7].u_bank.read_address_q[3]$_DFF_P_/SCD

(The start figure is the ECO's two-corner report, whose removal miss on a synchronizer reset sign-off does not
see.) After the hold round's routing (``6_1_fill.odb`` with its extraction), timed the same way, the worst hold
slack at the fast corner was +0.054 ns in every mode, and ``tests/clock_skew`` gave 6 of 6: skew 0.405 ns slow and
0.239 ns fast, insertion 2.256 ns (A), 2.257 ns (B) and 2.449 ns (shift). All three aims are met on r48. Its
sign-off, power, switching and other own checks were not run in this session.

What failed or went unchecked
-----------------------------

- r46's own switching runs failed on 1,444 unannotated SDF entries, all of spare cells: their inputs share one tie
  net, and Icarus matches no path from the second of two ports on one net. The conversion now leaves out the
  delays of cells with every output open (commit 44c95d6); the zero run on r46 then passed (0 of 2048 differ,
  shortest pulses 3.686 and 3.586 ns). The seeded runs were not repeated with the fix.
- r47's ECO was stopped in its repair round's routing in favour of r48; its figures above are from before the ECO.
- The constraint and floorplan checks, the hand-off views and a metal-only change on the spares were not run.
- CI: 15 of 15 in 17 min 2 s on commit 61da5de and in 17 min 52 s on commit 44c95d6, each in a fresh clone with an
  empty HOME.
