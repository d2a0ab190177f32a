CUESTA-JTA integration
======================

CUESTA-JTA is one hardened block with eight SRAMs inside. It sits north of the capture block, in the row that
it shares with it, with its long side west-east. The symbol bus comes up from the capture block at the centre of
the south edge, the pattern generator's bus crosses it from west to east, and the AHB-Lite port faces north. This
page tells you how to place it, feed it and connect it. The pin timing is in the pin and timing sheet
(CUESTA-JTA pin and timing sheet), and the ports and registers are in the interface document.

Views
-----

``make views`` writes the hand-off views from the routed database into ``WORK_HOME/views``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``cuesta_jta.gds``
     - the final stream
   * - ``cuesta_jta.lef``
     - abstract: outline, signal pins, VDD and VSS pins on TopMetal1, obstructions
   * - ``cuesta_jta.v``, ``cuesta_jta_pg.v``
     - final netlist without supplies, and with VDD and VSS on every cell
   * - ``cuesta_jta_nominal.spef``
     - parasitics from the platform's OpenRCX rules, read at both corners
   * - ``cuesta_jta_MODE.sdc``
     - the constraints of ``mode_a``, ``mode_b`` and ``shift`` as signed off, self-contained
   * - ``cuesta_jta_MODE_CORNER.lib``
     - timing model of each mode at the slow and fast corner
   * - ``README.txt``, ``reports/``
     - notes, the pin list and the check of each model against the flat block

Each model is written in an OpenROAD session of its own with one corner loaded, because with two corners loaded
the fast model gets the slow clock-to-output. The models are written from the mode SDC without its input driving
cell, which would otherwise be counted into every arc from a clock pin. ``make views`` then times each model as
an instance and compares every input and output arc with the flat block at the same corner, within 10 ps
(``reports/check_MODE_CORNER.rpt``). ``make views-check-fails`` shows the check failing on a damaged model.

The models leave out what a top must add itself:

* OCV derates and clock uncertainty. Apply the chip's own at the top.
* The earliest clock-to-output. A model gives one value, the latest, for both setup and hold, so a hold check
  at the top on the block's outputs is optimistic by the gap that the check report states.
* The bounds of ``set_max_delay``. The block bounds ``rst_n`` and ``ahb_hresetn`` to its synchronizers without
  clock latency, and the models give setup arcs in their place, which count the latency. Time the resets at the
  top as asynchronous inputs with their own bound.
* Paths that end on core_clk, which has no port. Only their bounds above reach a model.
* Register-to-register paths inside the block, and the input slew, since every check arc is one value.

Estimates
~~~~~~~~~

Treat these views as estimates:

* Every fast model (``*_fast.lib``). The SRAM has no view at -40 C, so its fast_1p32V_m55C view stands in
  beside the cells' fast_1p32V_m40C view.
* The parasitics. The platform's rules have one extraction corner, so the slow and fast models read the same
  SPEF. The kit's min and max rules for LibreLane gave a mode A setup slack of -7.39 ns at the slow corner on an earlier run (r15)
  against +0.48 ns with the platform's rules, so they are not used.

Placement
---------

The frozen outline is 2116.80 x 1323.00 um (flow configuration), with the core inset 10.08 um west and east and
11.34 um south and north. That is 21 sites of 0.48 um and 3 rows of 3.78 um, so when you place the block's origin
on the chip's site and row grid, its rows continue the chip's rows, and the shared row with the capture block
lines up. Place the block in R0 only. A mirror in x would put the symbol bus on the north edge, and a mirror in y
would swap the pass-through's input and output edges.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Edge
     - Ports
     - Layer
     - Placement
   * - south
     - ``sym_*``, ``fe_clk``
     - Metal2
     - 51 pins at the centre of the edge, 3.84 um apart, ``fe_clk`` in their middle
   * - south
     - ``rst_n``, ``ahb_hresetn``, ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
     - Metal2
     - west end, from 10 um east of the core edge, 4.8 um apart
   * - west
     - ``pt_in[256:0]``
     - Metal3
     - bit 0 lowest, across the southern band that holds no SRAM
   * - east
     - ``pt_out[256:0]``
     - Metal3
     - bit 0 lowest, at the same heights as ``pt_in``
   * - north
     - AHB-Lite ports, ``hclk``
     - Metal2
     - west strip, ``hclk`` in their middle
   * - north
     - ``ref_clk``
     - Metal2
     - over the channel between the two SRAM columns

The pin positions are in the pin list of the pin and timing sheet, written from the routed database. Pins sit on
the routing tracks (0.48 um on Metal2, 0.42 um on Metal3), so route to them straight from the matching edge.
Because ``pt_in`` and ``pt_out`` are at the same heights, the pattern generator's bus can run straight across the
block's west and east neighbours.

Routing above the block
~~~~~~~~~~~~~~~~~~~~~~~

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid. The abstract blocks every
layer from Metal1 to TopMetal1 over the whole outline, so the chip routes no signal across the block below
TopMetal2. TopMetal2 belongs to the chip: the block holds no TopMetal2 shape, and the chip's supply grid and
signals may cross it there.

Power
-----

VDD and VSS are pins on the block's TopMetal1 straps. The straps run south to north, 3.0 um wide, in VSS and VDD
pairs 3.0 um apart, one pair every 75.6 um, 28 pairs in r30, each strap spanning the core height. Inside, Metal5 straps join the SRAMs' VDD!,
VDDARRAY! and VSS! pins, and Metal1 rails feed the rows.

Feed the block from the chip's TopMetal2 grid with a macro grid that only connects: ``add_pdn_connect -layers
{TopMetal1 TopMetal2}`` on the block instance, with horizontal TopMetal2 straps that cross every TopMetal1 pair.
Every crossing of a TopMetal2 strap with a block strap of the same net then takes a TopVia2 array. Note that the
kit's TM2.bR rule applies to the chip's straps over the block: where a TopMetal2 line is wider than 5 um and runs
beside another for over 50 um, they must be at least 5 um apart. So space wide VDD and VSS straps at least 5 um,
or keep them 5 um wide or narrower.

The static IR drop target is 3% of the supply on each rail, shared between the levels because their drops add.
The block uses 0.17% (2.0 mV) at 81.0 mW, measured from its TopMetal1 pins with ideal supplies on them, in the
sign-off of run r30. Budgeting 1% to the block (10.8 mV at 1.08 V) leaves 2% to the chip's grid down to those pins;
that split is a proposal for the chip team, not a figure of the specification.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Use
   * - ``fe_clk``
     - 132.8125 MHz (A), any rate up to 137.5 MHz (B)
     - forwarded with the symbol bus, asynchronous to every other clock
   * - ``ref_clk``
     - 137.5 MHz
     - synthesizer clock, asynchronous; the pass-through, and the core in mode B
   * - ``hclk``
     - 50 MHz
     - AHB-Lite, asynchronous
   * - ``scan_clk``
     - 25 MHz
     - scan shift and capture only

The core clock is a glitch-free mux of fe_clk (mode A) and ref_clk (mode B), chosen by the MODE register, so a
mode is a register setting and not a pin. Run fe_clk, ref_clk and hclk whenever the block is in use, resets
included. Each clock pin drives the block's own tree, so the insertion from your pin to the port flops is in
the block's arcs and in the figures of the pin and timing sheet.

Resets
------

Both resets are active low and asynchronous, and each is released through a synchronizer in each clock domain.
The AHB slave takes ``rst_n`` at the first hclk rising edge after it falls (interface document, Resets). No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - the longest of 100 ns, three fe_clk cycles plus three ref_clk cycles, and two hclk cycles
     - decoder, FIFO, bins, clock mux control, MODE and CODE; starts a clear of the bins on release
   * - ``ahb_hresetn``
     - 2 hclk cycles
     - AHB bus state only
   * - both
     - the longest of 100 ns, three fe_clk cycles plus three ref_clk cycles, and two hclk cycles
     - as the two together

The pass-through has no reset, so neither reset touches ``pt_out``.

Test mode
---------

Hold ``test_mode`` high for the whole scan test. ``scan_clk`` then clocks every scan flop, the reset
synchronizers pass the resets through, and ``scan_en`` selects shift. fe_clk and ref_clk may run free or stand
still, and hclk must be held low. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced in
length, and include the pass-through flops. In r30 they hold 4,833 flops with five lockup latches. Keep
``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` low in functional operation, and note that
``scan_out`` is then low.

SRAMs
-----

Each of the eight RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs has its A_DLY and B_DLY pins tied high inside the block,
as the SRAM's datasheet asks. The SRAM's timing model ignores these pins and sign-off does not judge them, so
nothing at the top depends on them, and you need not connect anything. The SRAMs' BIST inputs are held inactive
inside the block.

Release 1.1
-----------

Release 1.1 adds STATUS.SATURATED (see the interface document) as an ECO on the routed release 1.0 database. Its
ports, pin shapes, pin order and outline are those of release 1.0, and no release 1.0 cell has moved, so the
release 1.0 LEF and floorplan slot take it unchanged. The new flops are not on a scan chain, so the release 1.0
chains and test program apply as they are, and in test mode STATUS bit 3 reads 0 as before.

A metal-only ECO is not possible on release 1.0, because its database holds no spare cells: every change adds
cells, as release 1.1 does. A later derivative can place spare cells after global placement, and later changes
can then keep the base layers.

Release 1.2
-----------

Release 1.2 has release 1.1's function with clock gates, and is laid out again from synthesis in release 1.1's
outline, with its ports, pin shapes and pin order, so it takes release 1.1's place in the floorplan unchanged. The
LEF, netlist, SPEF and timing models are new, so use release 1.2's views throughout.

The gates are ``sg13g2_slgcp_1`` cells. Each one's test enable is on ``scan_en``, so every gate is open while the
chains shift, and in capture each gate follows its functional enable. The chains are new: eight chains of 607 and
608 registers (4,857 in all, against release 1.1's 4,833) with five lockup latches, so the test program must be
generated again from release 1.2's netlist. Test mode is otherwise as described above.

Each of ``ref_clk`` and ``fe_clk`` now drives two buffers inside the block rather than one: its tree's root, and
a ``sg13g2_buf_16`` beside the pin that feeds the core clock mux (specification, Clock tree). The pin's load is in
release 1.2's timing models and pin sheet.

The block takes less power on the workload's sustained RS(544,514) stream in mode A: 67.2 mW against release
1.1's 81.4 mW, 18.9 mW of it in the clock network against 28.3 mW (release run r45).

Release 1.3
-----------

Release 1.3 has release 1.2's function and is laid out again with spare cells, in release 1.2's outline and with
its ports, pin shapes and pin order, so it takes release 1.2's place in the floorplan unchanged. The LEF, netlist,
SPEF and timing models are new, so use release 1.3's views throughout.

The block carries 798 spare cells in 19 clusters (specification, Release 1.3 spare cells), so that a later fix to
the block can be made in its metal layers alone and the chip's base masks stay. Ask for such a fix as a
metal-only change of the block: you then receive a new GDS, netlist, SPEF and timing models with the same LEF. The
spares are cells with tied inputs and open outputs. They appear in the netlist, so an equivalence or a gate-level
run at the top sees them, and they drive nothing.

Placement is new, so the scan chains are stitched again by location and the test program must be generated again
from release 1.3's netlist. The spare flops are not on the chains. ``ref_clk`` now drives two buffers beside the
pin, the trunk to the core clock mux and a feed to its own tree, so its pin load is in release 1.3's timing models
and pin sheet.

Release 1.4
-----------

Release 1.4 adds STATUS.UNCORRECTABLE (see the interface document) to release 1.3 as a metal-only change. Every
cell of release 1.3 stays where it was, so its base masks, LEF, pin shapes, pin order and outline are those of
release 1.3, and only the metal and via masks change. Take release 1.4's GDS, netlist, SPEF and timing models
with release 1.3's LEF.

The change takes 15 spare cells, three of them flops, which stay off the scan chains. The chains and their lengths
are release 1.3's, so release 1.3's test program still applies. In test mode STATUS bit 4 reads 0, as bit 3 does,
so a STATUS read captured by a scan pattern is unchanged. The flag's gates cannot be tested by scan.

Software that polls STATUS.UNCORRECTABLE after each phase step should clear the bins at the step's start, wait for
CLEARING to read 0, and read the flag once the step's last codeword has passed, with the delay that the interface
document gives. Release 1.3 and earlier read 0 in bit 4.

Release 1.5
-----------

Release 1.5 mends three faults of release 1.4 as a metal-only change (specification, Release 1.5 metal-only
change). Every cell of release 1.3 stays where it was, so take release 1.5's GDS, netlist, SPEF and timing models
with release 1.3's LEF.

At the ports: a clear that meets a partly transferred codeword ends, and the next first beat abandons that codeword
(interface document, Clear). ``rst_n`` alone reaches the AHB slave at the first hclk rising edge after it falls
(interface document, Resets), so the minimum low time of ``rst_n`` includes two hclk cycles. An ``ahb_hresetn``
that falls at the edge that passes a bin operation passes it whole or not at all, and a register write lands whole
on the register that it addressed or not at all.

The change takes 16 spare cells, none of them a flop, so the chains and their lengths are release 1.3's. The reset
pins of 48 flops are now tied high: the second stage of the hclk copy of ``rst_n``, the slave's register index,
bin write flag and bin address, and the core's read value. Patterns of release 1.3's test program that pulse a reset
in capture expect these flops to clear, so generate the test program again, or simulate it again on release 1.5's
netlist and drop the patterns that fail. The change's gates cannot be tested by scan.
