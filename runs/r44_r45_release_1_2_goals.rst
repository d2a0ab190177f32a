r44 and r45: release 1.2 within the power goals, and its release run
====================================================================

r43, the release run of commit 0ee5583, missed both power goals (71.25 mW over the workload against 70, 22.26 mW
of clock network against 20), because fe_clk's 16 FIFO gates were copied to the leaves (409 copies) and kept the
levels above them running in every cycle. Trial x3 of r42 kept those gates whole, hung two levels higher, and met
both goals and sign-off's clock checks, but its core_clk insertion delay from ref_clk came out 6 ps over the 2.7 ns
limit after routing (2.706 ns) and 9 ps over after release 1.0's repair round (2.709 ns). Its switching simulation
had not been looked at, and r43's had read bins 56 to 63 as X. These runs close both.

r44: the latest sinks of trial x3
---------------------------------

Cause
~~~~~

The latest sink of x3 after its repair round (``tests/clock_skew``, mode B, slow corner) is
``u_bins.op_rdata[0]``. Its clock path, from OpenSTA on the flow's extraction (late arrivals, derated)::

     2    0.147    0.245    0.176    0.176 ^ ref_clk (in)
     1    0.110    0.067    0.218    0.395 ^ clock_trunk_ref_clk/X (sg13g2_buf_16)
     1    0.045    0.168    0.299    0.966 ^ u_clock_reset.u_core_mux.u_test_mux.u_mux/X (sg13g2_mux2_2)
     2    0.064    0.051    0.184    1.159 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
     2    0.087    0.051    0.126    1.293 ^ clkbuf_1_0_0_core_clk/X (sg13g2_buf_16)
     2    0.102    0.047    0.131    1.448 ^ clkbuf_2_1_0_core_clk/X (sg13g2_buf_16)
     2    0.304    0.096    0.168    1.666 ^ clkbuf_3_2_0_core_clk/X (sg13g2_buf_16)
                   0.335    0.167    1.833 ^ clkbuf_4_5_0_core_clk/A (sg13g2_buf_16)

The tree's upper levels zigzag across the column gap: ``clkbuf_1_0_0`` at (1038, 764) um, ``clkbuf_2_1_0`` at
(963, 1108), both of its loads ``clkbuf_3_2_0`` and ``clkbuf_3_3_0`` back at (887, 764), and
``clkbuf_4_5_0`` up again at (708, 1077). ``clkbuf_2_1_0`` lies 684 um off the way from its driver to its loads,
and 135 of the 323 sinks later than 2.64 ns hang below it. Moving it onto its loads took 78 ps off
``u_bins.op_rdata[0]`` on placement estimates (the whole design estimated, kit Liberty), and moving
``clkbuf_3_2_0`` instead 45 ps. The sinks below ``clkbuf_2_3_0``, the tree's other detour (336 um), include the
tree's earliest (``clkbuf_4_12_0``'s, 2.125 ns), so a move there would widen the skew, which stood at 0.583 ns.

Fix
~~~

An ECO clock round, ``flow/scripts/eco_clock_late.tcl``, reads the routed extraction, takes every core_clk sink's
late arrival from the core clock mux output, and from the top down moves a tree buffer onto the load nearest its
loads' centre when it lies more than 200 um off the way from its driver to its loads, its latest sink is within
40 ps of the tree's latest, and its earliest sink is at least 0.1 ns after the tree's earliest. ``flow/eco.mk``
takes the round's script as a parameter (``ECO_CLOCK_SCRIPT``, release 1.0's ``eco_clock.tcl`` by default, so
releases 1.0 and 1.1 build as before), and the gated flow names the new one. The x3 settings become the defaults
(``CLOCK_GATE_LEAF_CLOCKS = core_clk``, ``CLOCK_GATE_RAISE = fe_clk_tree 2``): commit 45297d3.

A first version moved every buffer far from its nearest load, deepest first. On x3 it moved four buffers, among
them two level 5 buffers onto their leaves, which put a 963 um wire under ``clkbuf_3_2_0``; it was stopped before
routing. A second, with the earliest sink 0.15 ns clear of the tree's earliest, kept ``clkbuf_2_1_0`` (its
earliest sink is 0.115 ns after the tree's) and moved ``clkbuf_3_2_0``; it was stopped in routing in favour of the
larger move.

Run
~~~

``make gated-eco GATED_VARIANT=x3`` with x3's routed database held (``-o``), in the main work folder::

    ECO: 3295 core_clk sinks from 1.174 to 1.792 ns after the core clock mux
    ECO: kept clkbuf_2_3_0_core_clk (depth 2, sinks 1.176 to 1.779 ns), a detour of 336 um, above early sinks
    ECO: moved clkbuf_2_1_0_core_clk (depth 2, sinks 1.289 to 1.792 ns), a detour of 684 um, to clkbuf_3_3_0_core_clk at 886.6 759.8
    ECO: 0 cells added, 0 removed, 2 nets touched, 2 wires destroyed

The clock round's routing took 13 minutes and left no violation. The repair round then added 69 cells (18 hold
delay cells, 21 nets buffered for slew and 19 for capacitance, none left over either limit), against 76 on x3
without the clock round. Its own two-corner timing after routing: setup +0.405 ns (slow), hold +0.183 (slow) and
+0.033 ns (fast). Three antenna rounds were routed, the last with no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``tests/clock_skew`` (flow's extraction)
     - x3, routed
     - after the clock round
     - r44, after the repair round
     - Limit
   * - core_clk insertion from ref_clk (B), slow
     - 2.706
     - 2.677
     - 2.669
     - 2.7
   * - core_clk insertion from fe_clk (A), slow
     - 2.520
     - 2.493
     - 2.486
     - 2.7
   * - core_clk skew, slow
     - 0.583
     - 0.573
     - 0.582
     - 0.6
   * - core_clk skew, fast
     -
     -
     - 0.450
     - 0.6
   * - latest sink (B)
     - ``u_bins.op_rdata[0]``
     - bank 4 SRAM ``A_CLK``
     - bank 4 SRAM ``A_CLK``
     -

ref_clk's skew is 0.148 ns (slow) and 0.084 ns (fast). After the repair round's routing the earliest core_clk sink
came 17 ps earlier (2.104 to 2.087 ns), so the skew rose again by 9 ps; which change moved it was not traced.

Sign-off of r44 (``signoff run signoff/cuesta_jta_gated.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained,clocks,goals --record``): every check that ran
passed, goals included; goals and record failed only on their pending rows, which had nothing under them, and
``--record`` wrote release 1.2's 18 rows of ``runs/signoff.csv``. Figures: power 67.21 mW (clock network 18.93,
sequential 31.45, combinational 15.72, macro 1.11); setup +0.662 (A), +0.405 (B), +16.831 ns (shift) at the slow
corner; hold +0.183 (slow), +0.135 (typical), +0.048 ns (fast) in every mode; clock slew 129.1 ps at typical;
fe_clk's port registers 0.250 ns from its mean arrival (at most 0.5), hclk's 0.335 ns (at most 0.6); 767,987 um2
of cells, 3.23 m of wire. The worst setup path in modes A and B runs from ``u_fifo.read_pointer[0]`` to
``u_fifo.beat_data[18]``; the worst hold path, at the fast corner, from bank 2's ``write_value[23]`` to its SRAM's
``B_DIN[23]``. Not run on r44: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings,
frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, electrical, sdc (r45 runs them all).

Switching simulation: X pessimism
---------------------------------

r43's switching simulation read every counter of bins 56 to 63 (SRAM bank 7) as X, with delays and without. It
was traced on r43's netlist without delays. During the clear after reset, bank 7's SRAM took ``B_DIN`` bits 24,
21 and 9 as X, so every word held ``0XX00X00``. Each comes from a bit of the bank's write value register
(``write_data_q``), a flop without a reset (its ``RESET_B`` tied high), whose own output reaches its input on two
paths that meet again. For bit 24:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Cell
     - Inputs during the clear
     - Output
   * - ``_0895_`` (o21ai)
     - A1 = 1, A2 = 0, B1 = Q
     - not Q
   * - ``_0899_`` (a21o)
     - A1 = 0, A2 = 0, B1 = Q
     - Q
   * - ``_0900_`` (o21ai)
     - A1 = 0, A2 = not Q, B1 = Q
     - 1 for Q = 0 or 1
   * - ``_0911_`` (nand3b)
     - A_N = 0, B = 1, C = 1
     - D = 0

For Q at 0 or 1 the input is 0, as the RTL gives for a clear, but four-state simulation keeps X through it. Q
starts as X, and returns to X whenever the bank idles, since it then loads the increment of the read capture
register, which holds X until the bank's first read (bin 60, at 25.2 us). The same cells are in the synthesized
netlist; r39's synthesis mapped bank 7 otherwise and passed. No net has two drivers, no SRAM input is undriven,
and holding three output nets of that register at 0 over the clear and the bank's first update made the bench
pass, 0 of 2048 counters differing. Sign-off's equivalence check proves the netlist against the RTL.

A register without a reset starts from 0 in the RTL run (Verilator) and from X in Icarus. ``flop_init.pl`` now
writes an include for the bench that asserts the reset inside every cell model whose ``RESET_B`` is tied high
(4,184 flops and 5 lockup latches) from 20 to 120 ns, while both resets are still asserted, and clears the SRAM
models' output registers at 120 ns. Forcing the flops' outputs instead did not last: core_clk is stopped from
13.8 to 212 ns during reset, so no edge loads a known value, and on release the cells drove their X again. On r43's
netlist without delays, the bench with the include passed (0 of 2048 differ, 24 switches under traffic), and with
``FLOP_INIT=0`` it failed as before (256 differ). The include also starts from 0 a flop that should have had a
reset and lost it; the switching run no longer catches that, and sign-off's equivalence check does.

r45: the release run
--------------------

A fresh clone of commit 45297d3 (x3's settings and the late clock round as defaults), ``make signoff
NUM_CORES=8`` from nothing, with ``signoff run signoff/cuesta_jta_gated.toml --release`` started beside it once
the gated GDS existed. While the build ran, the clone was fast-forwarded by hand to commit 05c8e16, which changes
only ``runs/signoff.csv`` (release 1.2's rows from r44), ``signoff/pending`` (the goals and record rows removed)
and the specification, none of them read by the build. The whole run took 3 h 23 min, on a machine shared with r44
and CI.

Releases 1.0 and 1.1 came out with final DEFs equal to r43's line for line. Release 1.2's synthesis equals r43's
but for source paths, and its routed netlist and DEF after the ECO equal r44's line for line: the clock round made
the same single move (``clkbuf_2_1_0_core_clk``, sinks 1.289 to 1.792 ns after the mux) and the repair round the
same 69 cells.

Sign-off of release 1.2: **SIGNOFF PASS**, 31 passed (lock, design, bench 17 of 17, coverage, mutants, gatesim
22 of 22, size, equiv, rtl, structure, crossings 13 of 13, frozen 4 of 4, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack 75 of 75, clocks 27 of 27, electrical 28 of 28, sdc,
constrained, exceptions, goals, record 20 of 20); rebuilt, levels and faults not applicable. ``--release``: SIGNOFF
PASS, 31 passed, with the kit's extra DRC rules left out, as for every release of over 10,000 cells. Every figure
equals r44's: 67.21 mW (clock network 18.93, sequential 31.45, combinational 15.72, macro 1.11), IR drop 0.16%
(1.97 mV), no DRC marker, no router violation.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup, slow corner
     - Hold, fast corner
     - Clock gate enable, slow setup / fast hold
   * - mode_a
     - +0.662, ``u_fifo.read_pointer[0]`` to ``u_fifo.beat_data[18]``
     - +0.048, bank 2's ``write_value[23]`` to its SRAM's ``B_DIN[23]``
     - +1.339 (``clock_gate_1``, from bank 5's ``s3_valid``) / +0.303 (``clock_gate_349``, from
       ``u_fifo.beat_valid``)
   * - mode_b
     - +0.405, the same path
     - +0.048, the same path
     - +1.082 (``clock_gate_1``) / +0.303 (``clock_gate_349``)
   * - shift
     - +16.831, ``scan_lockup_3`` to the fe_clk run synchronizer
     - +0.048, the same path as in mode_a
     - gates held open by ``scan_en``

Setup and hold are sign-off's (extracted, 5% OCV, one corner a session). The gating checks of the 386
``sg13g2_slgcp_1`` cells are not listed by sign-off's reports, which give the worst path of each group (there the
clock mux's own gates, +2.437 ns in mode A and +1.368 ns in mode B); they were timed by OpenSTA on r45's database
with the flow's extraction and kit Liberty, one corner a session (``report_checks -to`` every gate's ``GATE``
pin). The worst in mode B, excerpted::

    Startpoint: u_bins.g_bank[5].u_bank.s3_valid$_ALDFF_PN_
    Endpoint: clock_gate_1 (rising clock gating-check end-point clocked by core_clk)
       0.135    2.656 ^ clkbuf_leaf_201_core_clk/X (sg13g2_buf_8)
       0.616    3.274 v u_bins.g_bank[5].u_bank.s3_valid$_ALDFF_PN_/Q (sg13g2_sdfrbp_1)
       0.009    7.886 v clock_gate_1/GATE (sg13g2_slgcp_1)
       0.237    9.258 ^ clkbuf_leaf2_38_core_clk/X (sg13g2_buf_8)
       0.003    9.261 ^ clock_gate_1/CLK (sg13g2_slgcp_1)
      -0.263    8.969   library setup time
                1.082   slack (MET)

The worst hold path at the fast corner, from sign-off's report::

    0.1545    0.9201 v u_bins.g_bank[2].u_bank.write_value[23]$_SDFFCE_PN0P_/Q (sg13g2_sdfrbp_1)
    0.2625    1.1826 v hold24188/X (sg13g2_dlygate4sd3_1)
    0.0665    1.3741 v sram_pin_buffer_2_B_DIN23/X (sg13g2_buf_4)
    0.0039    0.9644 ^ u_bins.g_bank[2].u_bank.u_sram.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    0.3607    1.3268   library hold time
              0.0478   slack (MET)

Own checks inside ``make signoff`` (commit 45297d3's tests): clock_skew passed in every mode and corner (core_clk
skew 0.582 ns slow and 0.450 ns fast, insertion 2.486 ns from fe_clk, 2.669 ns from ref_clk and 2.678 ns from
scan_clk in shift; ref_clk skew 0.148 ns); clock_gates passed (386 gates: 367 on core_clk over 1,331 registers, 16
on fe_clk over 768, 3 on hclk over 89); scan_shift passed (3 of 3); four_state and sram_timing passed; utilization
failed (51.04% at the start, 56.26% routed, listed); switching failed, the shortest core_clk pulses 3.676 ns high
and 3.596 ns low (limit 3.3 ns) and 256 of 2048 counters X, as in r43. ``make signoff`` therefore exited with an
error. The switching bench of commit a07fbdb, with the start values of r44, on r45's database with its
slow-corner SDF: PASS, 24 switches under traffic, the shortest
core_clk pulses 3.676 ns high and 3.596 ns low, 0 short and 0 unknown pulses, 0 of 2048 counters differ (23 min
51 s). The same bench's bad inputs were run again with the start values: 2 caught, 0 missed.

Hand-off views, written in r45's clone from its database (``make views-gated pin-table-gated
GATED_VIEWS_RUN=r45``): every timing model within 5.5 ps of flat timing (1,008 arcs in modes A and B, 1,038 in
shift, tolerance 10 ps); ``doc/pin_timing.rst`` is r45's.

Tree of release 1.2 (``clock_plan_report`` and the gating steps in the tree stage's log): 1,331 registers of
core_clk's 18 gates handed to the builder; 10 loads moved to a driver on their side of the SRAM rows and 14
drivers copied; 367 gate copies at the leaves, 105 leaf buffers removed and one leaf-driving buffer added; fe_clk's
16 gates raised from depth 3 to depth 1 of its tree, six onto ``clknet_0_fe_clk_tree`` and ten onto two
feeding buffers added there; 8 registers on branch nets given leaf buffers; 157 buffers on 25 enable and test
enable nets; one net over the fanout limit split. From the mux output, core_clk's tree has eight buffer levels to
an ungated register; a gate copy stands in for the eighth.

.. image:: ../doc/clock_tree_gated_r45.png

r45's core_clk tree (``make image-clock-gated``): tree buffers in black, connections coloured by depth, gate
copies in purple with their connection to the net that clocks them.

.. image:: ../doc/layout_routed_gated_r45.png

r45's routed layout after the ECO.

Not run: the own switching check of commit a07fbdb inside a ``make signoff`` of its own; the switching run with
fast-corner delays; mode B and shift power.
