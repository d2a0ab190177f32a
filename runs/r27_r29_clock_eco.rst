r27 to r29: the ECO's clock round
=================================

Runs r27, r28 and r29 each start from r19's routed database (``6_final.odb`` of the base variant, the same
database that r24's ECO started from; a clean checkout of 5ddfa5d rebuilt it with an identical extraction) and run
the ECO's clock round (``eco_clock.tcl``): the tree is restructured, the changed nets are routed again and the
block is extracted. Figures come from ``tests/clock_skew`` (``flow/scripts/clock_skew.tcl``) on the round's
database with its own extraction (``6_0_eco_clock_route.spef``), the same way the own check reads the final
database. Threads: 7 (r27), 6 (r28, r29).

Cause
-----

r25's own check read 1.078 ns of core_clk skew and 3.065 ns of insertion (mode B, slow corner), where the
global-route estimates of r19's tree had read 0.38 ns. A walk of the tree on r24's extraction (each buffer's input
arrival against its driver's output) found the time on wires, not in cells::

    clkbuf_4_7_0_core_clk (683,763) > clkbuf_7_56_0_core_clk (484,1088)  wire 0.638 ns
    clkbuf_7_106_0_core_clk (1149,517) > clkbuf_leaf_197_core_clk (1131,1081)  wire 0.650 ns
    clkbuf_4_6_0_core_clk (671,1077) > clkbuf_7_51_0_core_clk (775,759)  wire 0.343 ns

Each of these nets runs from one side of an SRAM row to the other. The rows block Metal1 to Metal4 and carry the
data wiring on Metal5, so the router took the nets round the rows through the west column or the central gap:
``clknet_4_7_0_core_clk`` had 2,959 um of wire for a 723 um box and ``clknet_7_105_0_core_clk`` 4,397 um for
669 um. The builder had also given two siblings each other's loads: clkbuf_4_7_0, in the middle channel, drove
eight buffers in the northern channel, while clkbuf_4_6_0, in the northern channel, drove buffers in the middle
one.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10 10 10

   * - Run
     - Clock round
     - Skew, mode B slow
     - Insertion, mode B slow
     - Skew, mode A fast
     - Setup slow (before repair)
   * - r24
     - none (r25's own check on the final database)
     - 1.078
     - 3.065
     - 0.842
     - -0.088
   * - r27
     - regroup sibling loads; move buffers of depth 3 and more to the load nearest their loads' centre; regroup
     - 0.757
     - 2.783
     - 0.558
     - +0.116
   * - r28
     - regroup; move only level 4 and 7 buffers, and only those with no load within 200 um; regroup
     - 0.630
     - 2.611
     - 0.429
     - +0.171
   * - r29
     - as r28, then registers hung on branch nets moved onto a leaf within 150 um
     - 0.523
     - 2.618
     - 0.399
     - +0.092

r27 moved 49 buffers, among them branch points whose two loads lay on both sides of a row: they went to one side
and sent the other side's branch back across (clkbuf_3_6_0 moved north while its load clkbuf_4_12_0 stayed
south). r28 moved 19 buffers and left branch points in place; its latest sinks were bank 0 and 1 pipeline
registers behind the one remaining crossing (2.611 ns), its earliest five registers that the builder had hung
directly on level 7 nets (1.98 to 2.00 ns, first percentile 2.11 ns). r29 moved 16 such registers onto leaves;
four of them found room only on a leaf of another branch.

r29's worst sink is ``u_bins.bus_stage[2]`` at 2.618 ns in mode B, its earliest at 2.095 ns. Both targets (0.6
and 2.7 ns) are met at the slow corner in both functional modes and in shift on this round's extraction; the
repair round and its routing still follow, and the release run judges the final database.

Repair round
------------

r28's repair round was run on to test the changed scripts:

- The first try stopped with an assertion in the timer's edge table (``std::vector<sta::TableBlock<sta::Edge>*>``,
  signal 6, in ``sta::Properties::getProperty(PathEnd*)``) while the hold delay round read path endpoints after
  setup slack queries. The round now reads all endpoints first.
- The second try ran through and left 8 pins over the capacitance limit in its own timing: nets whose names hold
  brackets were looked up by name and not found, since the database keeps the brackets escaped, so they were
  never buffered. The nets are now converted from the timer's objects (commit 3dd3ffb).
