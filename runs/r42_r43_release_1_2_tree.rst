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
