r51 to r54: release 1.4 built on release 1.3's released database
==================================================================

Release 1.4 adds STATUS.UNCORRECTABLE to release 1.3 as a metal-only change (specification, Release 1.4 metal-only
change). Both runs take r49's final database, the release run of release 1.3 at commit 7213408, read only, and build
the change on it with ``make uncorrectable-eco`` in a clone of their commit whose ``build/spares`` points at r49's.
Release 1.3 was not built again in them, so they are trials, not the release run. Each then ran release 1.4's
sign-off, its run with ``--release`` and its own checks.

r51 ran commit 5045faf and found five faults, which the design review lists as U4 to U8 and which were mended
before r52. r52 ran a clone of commit 5bd8767 with ``eco/uncorrectable`` as committed at a22278c, so its build is
a22278c's (the commits between change only documents). Both ran on four threads a step, beside other work.

The change
----------

``eco_uncorrectable.tcl`` finds the nets by function and takes 15 spares, all from two clusters:

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Place (um)
   * - ``low01_n``, ``low23_n``, ``head``, ``flag_next`` (NOR2)
     - ``spare_lower_left_1_nor2_1_7``, ``_8``, ``_9``, ``_10``
     - 257 to 269, 716
   * - ``low_any`` (NAND2), ``low_none`` (INV), ``keep_n`` (A21OI)
     - ``spare_lower_left_1_nand2_1_1``, ``spare_lower_left_1_inv_1_13``, ``spare_lower_left_1_a21oi_1_17``
     - 237 to 280, 713 to 716
   * - ``u_bins.uncorrectable`` (flop)
     - ``spare_lower_left_1_sdfrbp_1_38``
     - 256, 709
   * - flag arrival (BUF8)
     - ``spare_ahb_1_buf_8_33``
     - 169, 1144
   * - ``u_ahb.u_uncorrectable_sync.sync_stage[0]``, ``[1]`` (flops)
     - ``spare_ahb_1_sdfrbp_1_38``, ``spare_ahb_1_sdfrbp_1_39``
     - 154 and 176, 1132
   * - ``seen_n`` (delay cell), ``seen_term`` (NOR2), ``status_term_n`` (NAND2), ``data4`` (O21AI)
     - ``spare_ahb_1_dlygate4sd3_1_35``, ``spare_ahb_1_nor2_1_7``, ``spare_ahb_1_nand2_1_1``,
       ``spare_ahb_1_o21ai_1_21``
     - 135 to 183, 1136 to 1144

The flag flop hangs on ``clknet_leaf_77_core_clk`` (5 loads before) and reset net ``net17765`` (7 loads before), the
synchronizer on ``clknet_5_25__leaf_hclk_tree`` (5) and ``net19381`` (6), so no net goes over 8 loads. The change
touches 42 nets: 17 new ones, 13 release nets that gain a load, the old inverter's output (removed) and 11 tie
nets. The router left one spacing violation against the held Metal2 wire of ``u_ahb.cw_binary_q[3]`` at the second
synchronizer flop's Q_N pin after 12 iterations, so the second attempt freed that net and routed it too (0
violations, 0 nets over the antenna rule). The picture shows the taken spares (magenta) and the routed wires of the
change and of the freed net (cyan) over the dimmed layout:

.. image:: ../doc/change_uncorrectable_r52.png
   :width: 500

Faults found by r51 and the builds between
------------------------------------------

- Routed from the database with every other wire held as special wires, the router crashed writing its pin
  access points back (signal 11 in ``dbITerm::setAccessPoint``). The route moved to a session of its own on DEF,
  with the routed nets spliced back (U4).
- Sign-off of r51: routing (a Metal2 short and five spacing violations), drc (five M2.b) and lvs (the same short)
  failed, because the held wires lacked the router's RECT patches (U5); ``tests/spare_cells`` failed, because
  LOCKED cells came back FIRM from DEF (U6); the bench failed on ``scan_clk``'s period (U7); the four-state run could
  not compile the merged netlist, which declares copied nets after their use, so it takes the patched synthesis.
- Two builds before r52 stopped in the route step on OpenROAD's antenna check: ``u_bins.upd_counter[4]``'s
  release net, routed again whole, at 204.7 against 200 on Metal4 (U8), and then the 520 um flag net at the
  synchronizer's D pin at 397 against 200. Jumpers from ``repair_antennas -jumper_only`` at global routing (with
  and without a 30% margin) and after detailed routing mended neither. The change now takes ``upd_counter[4]``
  from its flop's Q_N and ends the flag net on a spare ``sg13g2_buf_8``.

r51's goals already passed (12 of 12, 43 nets rerouted, no cell added, removed, resized or moved, 67.42 mW).

r52 sign-off
------------

``signoff run signoff/cuesta_jta_uncorrectable.toml --record``: **SIGNOFF PASS**, 30 passed (rebuilt, levels,
faults and record not applicable; the record's 18 figures were written to ``runs/signoff.csv``). The frozen check
passed 9 of 9 items: base layers, ports, pins, pin order, outline, and TopMetal1, TopVia1, TopMetal2 and TopVia2 with
0 changes. Equivalence proved 4,862 registers, the three taken flops among them under their spare names, against
the merged netlist. Mutants 90% and coverage as release 1.3's groups require.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r49)
     - Release 1.4 (r52)
   * - cells added, removed, resized, moved (goal 0 each)
     - (new layout)
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 80, estimate 40)
     - (new layout)
     - 43
   * - power over the workload, mode A (goal 70 mW)
     - 67.41 mW
     - 67.42 mW
   * - clock network power (goal 20 mW)
     - 19.05 mW
     - 19.06 mW
   * - setup slack, slow corner, mode A / mode B / shift
     - +0.582 / +0.497 / +17.253 ns
     - +0.521 / +0.497 / +17.305 ns
   * - setup slack, typical corner, mode A / mode B / shift
     - +1.980 / +1.723 / +18.256 ns
     - +1.980 / +1.723 / +18.256 ns
   * - setup slack, fast corner, mode A / mode B / shift
     - +2.610 / +2.353 / +18.812 ns
     - +2.610 / +2.353 / +18.812 ns
   * - hold slack, slow / typical / fast corner, every mode
     - +0.234 / +0.120 / +0.037 ns
     - +0.234 / +0.120 / +0.037 ns
   * - static IR drop
     - 0.18%
     - 0.18%
   * - placed cells, cell area
     - 43,162, 782,099 um2
     - 43,162, 782,099 um2
   * - router and DRC violations
     - 0, 0
     - 0, 0

Mode A's worst setup path, from ``ahb_haddr[2]`` to ``u_ahb.ahb_hrdata[13]``, lost 61 ps: it passes
``read_block`` (``net21933``), which the change taps for bit 4 and which was routed again whole with its new
branch. The block's worst setup is still mode B's +0.497 ns.

The change's own paths, from sign-off's extraction of r52 (``make change-paths-uncorrectable``, one mode and corner
a session):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow, mode A / B / shift
     - Hold, fast, mode A / B / shift
   * - flag flop D
     - +4.828 / +4.571 / +37.298 ns
     - +0.356 / +0.356 / +0.356 ns
   * - synchronizer stage 0 D (crossing, 20 ns bound)
     - +18.504 / +18.504 / +37.636 ns
     - not timed (false hold path) / same / +0.494 ns
   * - synchronizer stage 1 D
     - +18.733 / +18.733 / +39.113 ns
     - +0.158 / +0.158 / +0.158 ns
   * - ``u_ahb.ahb_hrdata[4]`` D
     - +1.199 / +1.199 / +21.278 ns
     - +0.243 / +0.243 / +0.269 ns

Both aims of the change's own paths are met: at least 0.3 ns of setup (+1.199 ns) and 50 ps of hold (+0.158 ns).
The worst core_clk path of the change, as OpenSTA prints it (mode B, slow corner)::

    u_decoder.u_burst_tracker.upd_counter[0]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)   0.796    3.041
    spare_lower_left_1_nor2_1_7/Y (sg13g2_nor2_1)                            0.271    3.311
    spare_lower_left_1_nand2_1_1/Y (sg13g2_nand2_1)                          0.140    3.452
    spare_lower_left_1_inv_1_13/Y (sg13g2_inv_1)                             0.121    3.573
    spare_lower_left_1_a21oi_1_17/Y (sg13g2_a21oi_1)                         0.227    3.800
    spare_lower_left_1_nor2_1_10/Y (sg13g2_nor2_1)                           0.181    3.981
    spare_lower_left_1_sdfrbp_1_38/D                                         data arrival 3.981
                                                                             data required 8.552
                                                                             4.571   slack (MET)

and the worst hold path, the synchronizer's two stages (mode A, fast corner)::

    spare_ahb_1_sdfrbp_1_38/CLK   clock network delay 0.280
    spare_ahb_1_sdfrbp_1_38/Q     0.117    0.397
    spare_ahb_1_sdfrbp_1_39/D     data arrival 0.397, data required 0.239
                                  0.158   slack (MET)

The new sinks arrive with their leaf neighbours within 1 ps: the flag flop at 1.999 ns (mode A, slow) as the bank 3
registers on ``clknet_leaf_77_core_clk``, the synchronizer at 0.773 and 0.774 ns as the hclk registers on its leaf.

``signoff run signoff/cuesta_jta_uncorrectable.toml --release``, with those rows in place: **SIGNOFF PASS**, 31
passed, record 20 of 20. ``make signoff-verdict SIGNOFF_RELEASES=1.4`` on the two logs and the own checks' results:
"releases 1.4: pass", with ``check_floorplan`` and ``wire_hold`` OPEN on their rows.

r53 judged r52's database once more through ``make signoff-run-1.4`` after the plain run and the run at the
release bars were made to start side by side (commit f2c2e40): both SIGNOFF PASS, 31 passed, record judged, in 28
minutes together.

r52 own checks
--------------

Run by ``make signoff-own-1.4`` (every own check of release 1.4, the constraint and floorplan checks beside them):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/clock_skew``
     - PASS: core_clk skew 0.401 ns (0.236 fast), insertion 2.254 ns from fe_clk (mode A), 2.257 ns from ref_clk
       (mode B), 2.445 ns in shift, 3,296 sinks (r49: 3,295), every figure equal to r49's
   * - ``tests/clock_gates``, ``tests/utilization``, ``tests/sram_timing``
     - PASS
   * - ``tests/scan_shift``
     - PASS, the taken flops off the chains with their scan pins tied
   * - ``tests/four_state``
     - PASS, on the patched synthesis
   * - ``tests/spare_cells``
     - PASS: 15 used (8 in ``lower_left_1``, 7 in ``ahb_1``), 34 and 35 free there, 42 free in each other cluster
   * - ``tests/wire_hold``
     - FAIL, listed (``wire_hold_uncorrectable``): 41,987 nets compared, 42 in the change, 1 outside it differs,
       the freed ``u_ahb.cw_binary_q[3]``; no other net's wiring or pins moved, no clock net among them
   * - ``tests/release_base``
     - PASS: r49's final DEF has the SHA-256 that ``eco/uncorrectable/release_1_3_final_def.sha256`` gives (the
       rebuild itself is the release run's)
   * - constraint check on release 1.3's placement
     - PASS
   * - floorplan check on release 1.3's placement
     - FAIL, listed (``check_floorplan_uncorrectable``): the pass-through stage flop 71.0 um from the west edge
   * - ``tests/switching``
     - PASS from zero start values and from seeds 11 and 12: 24 switches under traffic, shortest core_clk pulses
       3.676 ns high and 3.596 ns low, 0 of 2048 counters differ in each (wall time 32 min 46 s)

Mutants, views and paths
------------------------

Sign-off's mutants drew 50 mutants of the patched RTL in r52, none on the new lines, and the five that survived
are release 1.3's (r49: the same mutants, numbered 11, 15, 21, 90 and 92 there), with their reasons in the release
history. The testbench's own seven mutants of the new lines were each caught by the ``uncorrectable`` run.
``make views-uncorrectable pin-table-uncorrectable UNC_VIEWS_RUN=r52`` wrote release 1.4's hand-off views and
the pin and timing sheet: the six Liberty models are within 5.6 ps of flat timing (tolerance 10 ps), and the
sheet differs from r49's only at the pass-through: shift's clock insertion to the ``pt_in`` stage is up to 5 ps
earlier and the stage's hold slack up to 10 ps larger (1.274 against 1.264 ns, slow). The pass-through's west
column lies beside the change's wires; the cause was not traced further.

Bad inputs of the new and changed checks
----------------------------------------

- ``tests/wire_hold``: r49's DEF against itself passes (41,970 nets, 0 differ); copies with one signal wire moved by
  5 database units, one via removed from a clock net and one VDD stripe end moved each fail with exactly that net
  (``run_bad_input.sh``).
- ``tests/release_base``: r49's DEF passes; a copy with one component moved fails (``run_bad_input.sh``).
- ``tests/spare_cells`` with ``SPARE_USED``: on r49's database, a roles file naming a free spare as taken fails with
  "taken for flag_next, drives nothing".
- The chain trace with ``SPARE_USED``: r52's netlist passes (the three taken flops off the chains, 73 free spare
  flops); a copy with the first synchronizer flop's scan enable moved from its tie net to ``scan_en`` fails ("SCE
  not tied").

Masks reused
------------

The frozen check of sign-off judges the base layers. ``tests/metal_eco/run.sh`` gives the mask-level view of the same
fact: it compared r52's GDS with r49's on every layer that is not a metal or via layer and on the cell placements,
and found all ten such layers equal (0 differences in each) and 331,146 placements before and after, none missing or
added. Only the metal and via masks change.

Release 1.3 rebuilt (r54)
-------------------------

r54 is ``make signoff-build-1.3 NUM_CORES=8`` in a fresh clone of commit 5045faf, whose release 1.3 inputs have
the content of 7213408's: release 1.3 built from nothing on its own four threads a stage, beside r51 to r53 and two
CI runs, in 4 h 31 min to the final DEF (r49: 4 h 27 min). ``tests/release_base`` on its final DEF: SHA-256
6ca0f9fb...6e867989, equal to r49's, and the file equals r49's byte for byte.

Not run in r51 to r54
---------------------

The whole chain in one ``make signoff`` from a fresh clone of a release commit, release 1.3 built from nothing and
release 1.4 changed on it and judged, is the release run's, and has not run. ``make metal-eco-check``, the GDS
comparison, ran on r52's GDS through ``tests/metal_eco/run.sh`` as above; its bad input was not run again.
