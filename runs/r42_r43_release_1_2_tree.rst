r42 and r43: release 1.2's clock tree planned, and its release run
==================================================================

r37 to r41 left release 1.2 with a tree that the builder balanced on straight distances, whose nets crossed the
SRAM rows and detoured after routing (r41, routed: core_clk skew 0.736 ns, insertion 2.856 ns in mode B), and with
a committed layout that overflowed global routing. These runs plan the tree's lowest levels round the SRAM rows,
feed the core clock mux straight from the clock ports, move fe_clk's gates to its leaves, and build release 1.2
from nothing. Estimates are ``tests/clock_skew`` on the placement parasitics (slow corner, mode B unless marked);
routed figures are the same script on the flow's extraction, or sign-off.

r42: trials on the tree
-----------------------

Where the tree crosses the rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs' obstructions reach Metal4 and clock nets keep to Metal4 and Metal5, so no clock wire runs upright over
an SRAM: a net whose driver and load lie on opposite sides of a row crosses through the column gap or a side
column. ``clock_plan_report`` (``flow/scripts/clock_tree_plan.tcl``) counts, by depth below the root, the loads
that lie across a row from their driver. On the builder's tree of r40's placement: 12 loads on 3 nets at depth 5
and 73 loads on 26 nets at depth 6, the nets into the leaf-driving buffers and the leaf buffers. r41's worst sink,
routed and extracted::

     8    0.473    0.099    0.250    8.933 ^ clkbuf_4_6_0_core_clk/X (sg13g2_buf_16)
     5    0.289    0.139    0.534    9.467 ^ clkbuf_7_50_0_core_clk/X (sg13g2_buf_16)
     8    0.033    0.054    0.268    9.735 ^ clkbuf_leaf_100_core_clk/X (sg13g2_buf_8)
                   0.054    0.001    9.737 ^ u_bins.g_bank[1].u_bank.s1_last$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)

CTS options (probes on r40's placement, builder only, before the gates go to the leaves, arrival spread of the
core_clk registers in mode B):

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Builder options
     - Spread
     - Latest
     - Loads across a row
   * - release 1.2 so far (-distance_between_buffers 300)
     - 0.464
     - 2.735
     - 22 at depth 5, 84 at depth 6
   * - -distance_between_buffers 100 or 150 (with or without -balance_levels)
     - 0.564 to 0.577
     - 3.605 to 3.837
     - under 5
   * - -sink_clustering_levels 1 to 4 (all alike)
     - 0.289
     - 2.651
     - 5 at depth 4, 52 at depth 6
   * - the same, with -distance_between_buffers 200
     - 0.296
     - 3.000
     -
   * - -sink_clustering_levels 2 and ports feeding the clock mux (below)
     - 0.289
     - 2.466
     -

The plan
~~~~~~~~

``clock_plan_rows_apply`` takes the lowest three levels of each gated tree, deepest first: a load across a row
from its driver moves to a driver of the same level on its own side with room within 150 um, or else its group
gets a copy of its driver beside it, fed from the net one level up with room whose driver is nearest by route
(``clock_plan_feed``, which adds a buffer there in turn where that level is full). The gate copies' taps are
chosen by the same route distance. On estimates the plan widens the spread (0.289 to 0.429 ns on the probe),
since the builder balanced the tree it had built; after routing it narrows it. Trial pC repeated r41 (gated2's
placement, the same tree settings) with the plan:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - core_clk, routed and extracted, slow
     - r41 (no plan)
     - r42 pC (plan)
     - Limit
   * - skew
     - 0.736
     - 0.541
     - 0.6
   * - insertion A, B
     - 2.632, 2.856
     - 2.451, 2.685
     - 2.7

Release 1.0's clock round run at this stage instead (trial pD: regroup siblings, move far buffers, before the gates
go to the leaves) gave an estimated spread of 0.970 ns and was dropped.

Ports to the clock mux
~~~~~~~~~~~~~~~~~~~~~~

The builder hung the core clock mux's inputs on the ref_clk and fe_clk trees, two buffer stages down. ref_clk
enters at the top edge above the column gap and its tree's root sits below the SRAMs, so in r41 the mux's ref_clk
input was 0.47 ns from the port, over the whole gap down, sideways and back up round the lowest row.
``clock_source_trunks`` gives each mux input a sg13g2_buf_16 beside its port that drives one wire down (ref_clk)
or up (fe_clk) the column gap to the mux; the trees of ref_clk and fe_clk are not changed. On the probe the latest
core_clk register came 0.185 ns earlier.

Gates on fe_clk, copies of four
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r39 failed sign-off's port check on fe_clk: the 50 symbol bus registers came 0.574 ns before the mean of fe_clk's
registers, whose 768 FIFO registers sat behind 16 gates with trees of their own. fe_clk's gates now go to its
leaves as core_clk's do (CLOCK_GATE_LEAF_CLOCKS = core_clk fe_clk_tree). r39 also failed the typical-corner clock
slew (161 ps, at most 150) behind copies of six registers; in r41 every copy over 140 ps drove five or six
registers (141 to 164 ps, kit Liberty at typical on the flow's extraction), so a copy now takes four.

Global routing
~~~~~~~~~~~~~~

Every gated layout of r40's synthesis overflowed global routing at the bank channels' mouths, where the SRAMs'
pins sit and the channels' horizontal wires leave for the side columns: r40 (101 and 91), trial pA (43, Metal5
31), and on the four-thread placement x1 (no plan) and x2 (plan), 48 each, with 29% of the resources used
overall. Release 1.0's derates leave Metal3 65% and Metal5 85% of their tracks; with 75% and 95%
(``GATED_GRT_HORIZONTAL``) x2 routed globally without overflow, and x1, whose clock nets still cross the rows and
detour through the mouths, still overflowed.

Every gated stage now runs on four threads, so that a build repeats: the placer and the detailed router give
results that depend on the thread count (r40's placement was made on eight).

Trial x2: the committed settings, routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

x2 is the committed flow of commit 0ee5583 from the four-thread placement (variant g4) on: 776 gate copies (367 on
core_clk over 1,331 registers, 409 on fe_clk over 768), 45 leaf-driving buffers added beside clusters, 14 tree
buffers copied and 10 loads moved by the plan, two port buffers, 315 enable buffers. After the tree the flow's
estimate read setup +0.01 ns and hold +0.10 ns. Global routing: no overflow (17 extra iterations); detailed
routing: no violation after two antenna rounds. Routed and extracted, before the closure ECO
(``tests/clock_skew`` on the flow's SPEF):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - core_clk
     - r41
     - r42 x2, slow
     - r42 x2, fast
     - Limit
   * - skew
     - 0.736
     - 0.572
     - 0.382
     - 0.6
   * - insertion A (from fe_clk)
     - 2.632
     - 2.484
     - 1.247
     - 2.7
   * - insertion B (from ref_clk)
     - 2.856
     - 2.653
     - 1.318
     - 2.7

ref_clk's tree: skew 0.146 ns (slow), 0.091 ns (fast). The latest core_clk sink is ``u_bins.op_rdata[0]`` at the
slow corner and a bank's ``write_value[13]`` at the fast one.

Sign-off's clock and electrical checks on x2 as routed, before the closure ECO (``signoff run --only
clocks,electrical`` on a scratch copy of release 1.2's configuration pointed at x2): clocks passed, 27 of 27
items, with fe_clk's port registers 0.152 ns from its mean arrival (r39: 0.574, at most 0.5) and the clock slew at
the typical corner 145.7 ps on ``u_fifo.storage[12][47]`` (r39: 161.3, at most 150). Electrical failed on what the
closure ECO repairs: 39 pins over the slew limit (worst an SRAM ``B_DIN`` pin, 0.796 ns against 0.595, and one
gate enable buffer's input) and 10 outputs over 300 fF.

Trial x3: fe_clk's gates whole, hung higher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

x2's power (below, r43) missed both goals. ``clock_gates_raise`` (``CLOCK_GATE_RAISE = fe_clk_tree 2``) leaves
fe_clk's 16 gates whole and moves each gate's clock pin two levels up its tree, to the net nearest by route with
room or to one of two buffers added there, so that each gate still cuts its whole tree; core_clk is as in x2 (the
command line: ``make gated-cts gated-route gated-final GATED_VARIANT=x3 CLOCK_GATE_LEAF_CLOCKS=core_clk
CLOCK_GATE_RAISE="fe_clk_tree 2"`` from g4's placement). Routed, before the closure ECO:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - x2 (r43's tree)
     - x3
     - Limit or goal
   * - power_mw, clock_power_mw (sign-off, workload)
     - 71.28, 22.30
     - 67.23, 18.95
     - 70, 20
   * - fe_clk port registers from the mean (sign-off)
     - 0.152
     - 0.250
     - 0.5
   * - clock slew at typical (sign-off)
     - 145.7 ps
     - 129.1 ps
     - 150 ps
   * - core_clk skew, insertion A, B (flow's SPEF, slow)
     - 0.572, 2.484, 2.653
     - 0.583, 2.520, 2.706
     - 0.6, 2.7, 2.7

x3 meets both goals and sign-off's clock checks, and misses the own insertion limit from ref_clk by 6 ps before
the ECO; its latest sink is ``u_bins.op_rdata[0]``, as in x2, 53 ps later after a different routing of the same
core_clk tree. After release 1.0's repair round on x3 (``make gated-eco`` with x3's settings: 76 cells added, ECO
setup +0.405 ns at the slow corner), ``tests/clock_skew`` on the ECO's extraction read core_clk skew 0.584 ns and
insertion 2.519 (A) and 2.709 ns (B), 9 ps over the limit. x3 is not the committed default.

r43: the release run of commit 0ee5583
--------------------------------------

A fresh clone of commit 0ee5583 (the x2 settings as defaults), ``make signoff NUM_CORES=8`` from nothing, with
``signoff run signoff/cuesta_jta_gated.toml --release`` started beside it once the gated GDS existed (3 h 3 min to
the release bars' end). The release 1.1 build (release 1.0's flow and ECO, then the saturation ECO, on eight
threads) gave a database with every cell where r33's has it. The release 1.2 build (four threads a stage) gave a
placement equal to g4's and a routed database equal to x2's, cell for cell. The closure ECO (release 1.0's repair
round) added 116 cells: 62 delay cells, 25 nets buffered for slew and 20 for capacitance, none left over either
limit. Its own two-corner timing read 314 fast-corner removal misses on reset pins (-0.338 ns); one corner at a
time, kit Liberty on x2's extraction, the worst of them, ``u_bins.g_bank[4].u_bank.s1_valid`` RESET_B, has
+0.934 ns, and sign-off passed every slack item.

Sign-off of release 1.2 (``cuesta_jta_gated``): SIGNOFF FAIL, 27 passed: lock, design, size, structure, equiv,
crossings (13 of 13), antenna, placement, bench (17 of 17), coverage, grid, parasitics, slack (75 of 75), corners,
frozen (4 of 4), macros, gatesim (22 of 22), power, mutants, routing, constrained, exceptions, sdc, rtl, ir, lvs
(10 of 10), drc. Failed: goals (power_mw 71.249 against 70, clock_power_mw 22.263 against 20), and clocks and
electrical only on the pending rows ``cuesta_jta_gated:clocks`` and ``:electrical``, under which nothing failed
("remove the row"); record open. ``--release`` gave the same verdict. Figures: setup +0.349 (A), +0.092 (B),
+17.547 ns (shift) at the slow corner; hold +0.178 (slow), +0.134 (typical), +0.049 ns (fast); clock slew
145.8 ps at typical; fe_clk port registers 0.152 ns from the mean (slow), hclk's 0.331 ns; IR drop 0.16%;
sequential, combinational, macro and clock power 31.62, 16.25, 1.11 and 22.26 mW.

Own checks on the database (``make own-checks-gated`` inside ``make signoff``): clock_skew passed (core_clk skew
0.541 ns slow and 0.346 ns fast, insertion 2.447 ns from fe_clk and 2.622 ns from ref_clk, ref_clk skew 0.146 ns;
the trunks from the ports to the clock mux 0.318 ns from fe_clk and 0.416 ns from ref_clk); clock_gates passed
(779 gates); scan_shift passed (8 chains, 0 mismatches); four_state and sram_timing passed. utilization failed
(51.04%, listed). The switching simulation failed: 24 switches under traffic, shortest core_clk pulses 3.686 ns
high and 3.586 ns low (limit 3.3 ns), no codeword lost, bins 0 to 47 equal to the model, and every counter of bins
56 to 63 read X (256 of 2048). r39's database passed the same bench. Sign-off's gate simulation and equivalence
passed on r43's netlist, so the X comes from the delayed simulation; which cell or pin starts it was not found.

The same bench without delays (``SDF=none``, flops given 1 ns outputs, on r43's routed netlist) read the same 256
counters as X, so the X is in the routed netlist's function in simulation rather than in its timing; x2's routed
netlist before the closure ECO, without delays, read X from bin 56 on as well, so the ECO did not bring it. Sign-off's
gate simulation runs the bench on the synthesized netlist; no clock pin of r43's database is unconnected or
undriven (odb scan of every clock pin); the cause is not found.

The hand-off views were started in the clone (``make views-gated``) and stopped in release 1.0's
``views_timing.tcl``: ``VIEWS ERROR pass-through stages not found``, since it looks for
``u_pass_through.pt_out*`` and this synthesis names the pass-through's output registers ``east_stage``. With that
name as a parameter (commit 447566c), ``make views-gated pin-table-gated GATED_VIEWS_RUN=r43`` on r43's database
wrote the views: every timing model within 5.7 ps of flat timing (1,008 arcs in modes A and B, 1,038 in shift,
tolerance 10 ps), and ``doc/pin_timing.rst``'s tables.

.. image:: ../doc/clock_tree_gated_r43.png

r43's core_clk tree (``make image-clock-gated``): tree buffers in black, connections coloured by depth, gate
copies in purple with their connection to the net that clocks them.

.. image:: ../doc/layout_routed_gated_r43.png

r43's routed layout after the closure ECO.
