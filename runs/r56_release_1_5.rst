r56: release 1.5, the mends on release 1.4
==========================================

r56 rebuilt release 1.3 from synthesis (``spares-eco``, on four threads, the count that r49 used) and the release 1.4
change on it in the work tree, built the release 1.5 change on release 1.4's database (``mends-eco``) and judged
release 1.5 with the steps of ``make signoff``: ``signoff run signoff/cuesta_jta_mends.toml`` and the run with
``--release`` side by side, every own check of release 1.5, and the constraint and floorplan checks on the placement
that release 1.5 keeps (release 1.3's). Other work shared the machine: a CI run, trials and the unit benches of the
patched copy.

Times, from the logs' dates:

========================================  ============  ========
Step                                      Took          Ended
========================================  ============  ========
release 1.3 built from synthesis, to GDS  4 h 7 min     20:54:40
release 1.4 change, routed, to GDS        8 min         21:02:28
release 1.5 change, first build           19 min        21:21:54
first judging (two attempts, see below)   about 55 min  22:15
release 1.5 change, final build           22 min        22:40:46
final judging, both sign-off runs         26 min        23:06:51
final judging, own checks (switching)     33 min        23:13:32
========================================  ============  ========

Releases 1.3 and 1.4 rebuilt
----------------------------

``sha256sum`` on the rebuilt final DEFs::

    6ca0f9fb8c38cdcb738457cf1e21f8bbf0520d8d1a57e8496efd83826e867989  build/spares/.../eco/6_final.def
    efd6cae1bafe08056a80d59df42f9582e202d2ff4a093ad6591024e43ae214fd  build/uncorrectable/.../uncorrectable/6_final.def

These are the SHA-256 sums of r49's release 1.3 and r52's (and r55's) release 1.4, so release 1.5 starts from the
released database. The release 1.3 closure ECO's hold round ended at ``ECO routed fast hold worst 0.0369`` at bank
4's SRAM ``B_DIN[8]``, as in r49.

The change
----------

``eco_mends.tcl`` found 783 free spares, the one clock gate of the 45 field flops (enable ``u_ahb.op_launch``) and
the decoder's idle NOR4 ``_24790_`` (pin A on ``net18729``) as the one load of ``open``'s net whose cone reaches the
clear sequence. It took 16 spares and touched 41 nets::

    Mends ECO: 783 free spares in 19 clusters
    Mends ECO: constant mends_reset_off_0 from spare_engine_1_inv_1_13 in engine_1, 8 reset pins
    Mends ECO: constant mends_reset_off_1 from spare_engine_1_inv_1_14 in engine_1, 1 reset pins
    Mends ECO: constant mends_reset_off_2 from spare_ahb_1_inv_1_13 in ahb_1, 8 reset pins
    Mends ECO: constant mends_reset_off_3 from spare_ahb_1_inv_1_14 in ahb_1, 8 reset pins
    Mends ECO: constant mends_reset_off_4 from spare_ahb_1_inv_1_15 in ahb_1, 8 reset pins
    Mends ECO: constant mends_reset_off_5 from spare_ahb_1_inv_1_16 in ahb_1, 8 reset pins
    Mends ECO: constant mends_reset_off_6 from spare_upper_left_1_inv_1_13 in upper_left_1, 7 reset pins
    Mends ECO: 1 clock gates of the 45 field flops, enable u_ahb.op_launch
    Mends ECO: toggle's old next-state cell _23949_ (sg13g2_inv_1) disconnected
    Mends ECO: idle term: _24790_ (sg13g2_nor4_1) pin A on net18729
    Mends ECO: cluster solver_1, at most 514 um from {u_decoder.u_syndrome.open$_ALDFF_PN_} {u_fifo.beat_valid$_ALDFF_PN_} {u_bins.hold$_ALDFF_PN_} {u_fifo.beat_first$_DFF_P_}
    Mends ECO: cluster lower_left_2, at most 75 um from _24790_
    Mends ECO: net net19411 left without a load, removed
    Mends ECO: 16 spares taken, 41 nets touched

These are the final build's lines. The first build differed only in the constants: three of the seven came from
the spare tie-high cells of ``engine_1``, ``ahb_1`` and ``upper_left_1``.

The route step held 41,945 nets as special shapes and routed the change in three attempts, as a trial on release
1.3's routed database before its closure ECO had (scratch folder, same day)::

    attempt 1: 7 routing violations, 0 antenna nets; freed _12680_ net18677 scan_en_tree_0_208_out scan_en_tree_0_214_out
    attempt 2: 1 routing violation, 0 antenna nets; freed _10903_
    attempt 3: 0 routing violations, 0 nets over the antenna rule

Both builds took this course, and both freed the same five nets. Sign-off counts 46 nets rerouted: the 41 that
the change touches and the five freed.

First judging
-------------

The first build took the spare tie-high cells of ``engine_1``, ``ahb_1`` and ``upper_left_1`` as three of its seven
constants. Its first sign-off runs failed equiv (66 of 4,862 registers' next states differ, ``u_bins.clear_state[0]``
first) and gatesim on ``files.synth`` (bench run ``clear`` hangs from every start), while rtl passed. The proof
netlist's patched synthesis had been made from the copy before the RTL patch moved from the open flop to the
syndrome's busy (design review F8): the copy was an order-only prerequisite, and the flow's own synthesis rule
follows the project's sources. Rebuilt from nothing, the proof netlist reads ``u_bins.hold``, ``u_fifo.beat_valid``
and ``u_fifo.beat_first`` in ``clear_state[0]``'s cone, and the next two runs passed equiv (6 of 6) and gatesim (24
of 24). Both then failed only the goal ``cells_added: 3 (at most 0)``::

    SIGNOFF FAIL cuesta_jta_mends (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL cuesta_jta_mends (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The frozen check passed 9 of 9 with 0 changes on every kept layer, and the start and final cell lists of its own
folder hold the same 331,146 cells in the same places: the three are the spare tie-high cells, which have no pin
connected in release 1.4's database. The script now takes spare inverters alone, whose inputs stay on their tie-low
nets. That run (with ``--record``) wrote release 1.5's rows of ``runs/signoff.csv``. Its figures: nets rerouted 46,
power 67.748 mW, clock power 19.156 mW, setup +0.527 (A), +0.480 (B), +17.308 ns (shift), hold +0.037 ns at the fast
corner, IR drop 0.18%.

The first attempt at the final judging ran ``make signoff`` itself. ``tests/release_base`` had been changed a
minute before (its messages no longer name release 1.3), and ``flow/gated.mk`` makes the saturation copy wait for
every file under ``tests/``, so the copy was made again, its constraints with it, and release 1.3's synthesis was out
of date: ``make signoff`` began release 1.3 again from synthesis and was stopped. Its synthesis step had removed
release 1.3's synthesis results (the routed databases stayed). The final build and judging therefore ran the same
steps one at a time from a shell script outside the repository, which is not committed, with make holding release
1.4's outputs as they were (``-o``): ``make mends-eco``; then side by side the plain sign-off run, the run with
``--release``, the constraint and floorplan checks (``tests/run_own_checks.sh check_setup check_floorplan``) and
``make own-checks-mends`` with the switching check from zero and seeded start values; then ``make signoff-verdict
SIGNOFF_RELEASES=1.5``.

Final judging
-------------

``sha256sum`` on the final build's DEF::

    f62bf6f4ff72a7a2d835fe00498189f4abea864518f4da5173313c8820e4233d  build/mends/.../mends/6_final.def

The verdict (``make signoff-verdict SIGNOFF_RELEASES=1.5``)::

    cuesta_jta_mends: SIGNOFF PASS cuesta_jta_mends: 31 passed; not applicable: rebuilt, levels, faults
    cuesta_jta_mends_release: SIGNOFF PASS cuesta_jta_mends: 31 passed; not applicable: rebuilt, levels, faults
    OWN CHECKS OPEN mends: 10 passed; open: check_floorplan, wire_hold
    releases 1.5: pass

Both sign-off runs: frozen 9 of 9 with 0 changes (base layers, ports, pins, pin order, outline, TopMetal1/2 and
TopVia1/2), goals 12 of 12, equiv 6 of 6, gatesim 24 of 24, and in the run with ``--release`` the record 20 of 20
against the first judging run's rows. The figures of ``report.json``:

=====================================  =======================================
Figure                                 Release 1.5, final build
=====================================  =======================================
cells added, removed, resized, moved   0, 0, 0, 0
nets rerouted                          46 (goal 90)
synthesized cells, proof netlist       28,094 (4,862 registers)
placed cells, cell area                43,162, 782,099 um2
setup, slow corner                     +0.520 (A), +0.480 (B), +17.307 ns (shift)
hold, fast corner, every mode          +0.037 ns
power over the workload, clock power   67.75 mW, 19.16 mW
static IR drop                         0.18% (2.21 mV)
router and DRC violations              0, 0
timed endpoints                        29,815 (release 1.4: 29,959)
=====================================  =======================================

Release 1.4's figures in r55 were setup +0.521 (A) and +0.497 ns (B), power 67.42 mW and clock power 19.06 mW. The
timed endpoints fall by 144, three times the 48 flops whose reset pins are now tied high; the two endpoint lists
were not compared.

``make change-paths-mends`` on the final database, one session per mode and corner on sign-off's extraction:

============  ===================  ==================================================
Mode          Slow, worst setup    Fast, worst hold
============  ===================  ==================================================
mode_a        +0.707 ns            +0.111 ns (``mends_toggle_next``)
mode_b        +0.450 ns            +0.111 ns (``mends_toggle_next``)
shift         +24.960 ns           +0.111 ns (``mends_toggle_next``)
============  ===================  ==================================================

The worst setup path runs from ``u_bins.hold`` through ``mends_hold_arrived``, the NOR, both muxes and
``mends_busy_arrived`` into the idle NOR4 and on through the bin engine's grant to ``clock_gate_4``'s enable. Its
slowest stage is the mux that drives the 500 um net ``mends_busy_masked`` (0.168 pF, 0.87 ns slew). Sign-off's own
timing of the same endpoint in mode B at the slow corner gives +0.556 ns. The change path report reads the kit's
standard cell models (Liberty revision 0.1.4), sign-off the flow platform's (0.1.3): with the flow's models the
same report gives +0.556 ns of setup (mode B) and +0.132 ns of hold (mode A), in a scratch copy of the script. Both
meet the change's aims of 0.3 ns and 50 ps.

Standard cell models side by side
---------------------------------

``make liberty-probe-mends`` on the final database, after the judging: the worst slack of each path group with the
flow's models and with the kit's, one session per mode and corner, on sign-off's extraction and in sign-off's
order of reading. The flow's give sign-off's figures. The worst of each:

======  =====================  =====================  =====================  =====================
Mode    Setup, flow 0.1.3      Setup, kit 0.1.4       Hold fast, flow 0.1.3  Hold fast, kit 0.1.4
======  =====================  =====================  =====================  =====================
mode_a  +0.520 (ahb_hrdata)    +0.372 (ahb_hrdata)    +0.037 (B_DIN[8])      +0.002 (B_DIN[8])
mode_b  +0.480 (beat_data)     +0.315 (beat_data)     +0.037 (B_DIN[8])      +0.002 (B_DIN[8])
shift   +17.307                +17.281                +0.037 (B_DIN[8])      +0.002 (B_DIN[8])
======  =====================  =====================  =====================  =====================

The next hold paths with the kit's models are ``u_ahb.ahb_hrdata[5]`` at +0.031 ns and ``u_fifo.storage[15][2]``
at +0.041 ns (+0.052 and +0.060 ns with the flow's).

Own checks
----------

``make own-checks-mends`` and the constraint and floorplan checks on the final database:

=====================  ======  ======================================================================
Check                  Result  Figures
=====================  ======  ======================================================================
clock_skew             PASS    6 of 6; core_clk skew 0.401 ns slow, 0.236 ns fast, as release 1.4
clock_gates            PASS    384 gates
utilization            PASS    51.58%, spares counted
scan_shift             PASS    3 of 3
sram_timing            PASS    decoder latency 158 to 165 cycles at the wrappers
four_state             PASS    113 register reads known after reset
switching              PASS    0 of 2048 differ from zero and from seeds 11 and 12; pulses 3.676 and
                               3.596 ns
check_setup            PASS    10 of 10
check_floorplan        OPEN    39 of 40; the pass-through stage flop 71.0 um from its edge, listed
spare_cells            PASS    798 spares, 31 used (15 by release 1.4, 16 by release 1.5), 767 free
wire_hold              OPEN    42,008 nets compared, 41 in the change, 5 outside it changed, listed
release_base           PASS    release 1.4's rebuilt final DEF has r52's SHA-256
=====================  ======  ======================================================================

Not run in r56
--------------

``make signoff`` to its end, and a release run in a fresh clone; the release run is r57. Release 1.4's own
sign-off (its release run is r55). ``tests/metal_eco``.
