r06 and r07: first clock trees, stopped in global routing
==========================================================

r06 took r04's placement on through the tree and into global routing (``make gds``, eight threads). r07
repeated the whole flow (four threads, its own work folder) with the NAND clock mux and a lighter Metal3
derate. Both were stopped in global routing because the overflow did not clear.

Clock tree
----------

The first tree of r06 put 22 delay buffers between the fe_clk pin and the core clock mux and 33 to 46 on
ref_clk. The tree builder balances each source net's own sinks against the core tree behind the mux, and
pads the short side. Its post-tree repair then ran for 950 rounds on 3,921 hold endpoints without moving the
worst one. A probe on the placed database read with the project's skew script::

    core_clk   insertion 4.51 to 5.11 ns   skew 0.61 ns   (slow corner, estimated parasitics)

The tree builder's ``-no_insertion_delay`` turns the padding off. Buffer spacing of 300 um and leaf
clusters of 100 um were chosen from four probes on the same placement:

.. list-table::
   :header-rows: 1

   * - Probe
     - Settings
     - core_clk insertion, mode A (ns)
     - Skew (ns)
   * - 1
     - 100 um spacing, padding on
     - 7.46 to 8.96 (report_clock_latency)
     - 1.50
   * - 4
     - 300 um spacing, 60 um clusters, no padding
     - 2.42 to 3.01
     - 0.60
   * - 5
     - 300 um spacing, 100 um clusters, no padding
     - 2.41 to 2.88
     - 0.47
   * - 6
     - 400 um spacing, 60 um clusters, no padding
     - 2.35 to 2.87
     - 0.52

Moving the mux's named cells alone left its enable logic at the old place, 800 um away, and gave a 4.2 ns
slew on fe_enable's input. The placement script now takes along every gate whose loads all lie in the mux.

The and2 and or2 of the mux cost 0.44 ns of the core insertion (slow corner). r07 builds the AND-OR from
three sg13g2_nand2_2 with the same names and pins. Skew script on each tree, slow corner, estimated
parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Trunk to mux (ns)
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - ref_clk insertion (ns)
     - ref_clk skew (ns)
   * - r06
     - mode_a
     - fe 0.711
     - 2.41 to 2.88
     - 0.47
     - 1.61 to 1.76
     - 0.15
   * - r06
     - mode_b
     - ref 0.756
     - 2.46 to 2.93
     - 0.47
     - 1.61 to 1.76
     - 0.15
   * - r07
     - mode_a
     - fe 0.721
     - 2.23 to 2.73
     - 0.50
     - 1.60 to 1.75
     - 0.15
   * - r07
     - mode_b
     - ref 0.757
     - 2.35 to 2.85
     - 0.50
     - 1.60 to 1.75
     - 0.15

The 2.7 ns insertion limit is still missed by up to 0.15 ns on these estimates. The routed figures decide.

Global routing
--------------

r06 started with Metal2 derated by 0.65 and Metal3 by 0.5. After three rounds of 30 congestion iterations,
the router still had 54 gcells one to three tracks over, every one horizontal, at x = 295 to 331 um and
1685 um: the west and east mouths of the bank channels. r07, with Metal3 derated by 0.35, still had 21
gcells over after its first round, all in the one gcell column at x = 331 um across both channels.

The nets through those gcells belong to the banks. Placement had packed the channel logic to a density of
0.71 to 0.82 (0.56 in the southern band) and spilled the rest into the side strip west of the SRAMs, where,
for example, bank 2's read enable flop sat at x = 163 um with loads at x = 935 um. Every such net crosses
the channel mouth. r08 widens the two bank channels from 90 to 110 um.

Not done
--------

Neither run reached detailed routing, so nothing here was extracted, and no sign-off check ran on them.
The post-tree hold repair of r07 ended at -0.49 ns on u_fifo.beat_word (shift-mode capture from the FIFO
storage on the fe_clk tree), to be read again after global routing.
