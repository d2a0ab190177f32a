r49: release run of releases 1.2 and 1.3
========================================

r49 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 7213408, with nothing built and no record brought
in. It built release 1.0 and the release 1.1 ECO (``eco-saturation``, eight threads), release 1.2 (``gated-eco``)
and release 1.3 (``spares-eco``, four threads each) side by side, then judged releases 1.2 and 1.3, each with
``signoff run`` on its configuration, a run with ``--release`` and all its own checks, the switching simulation
from zero and from seeds 11 and 12 included. The builds took 3 h 19 min (releases 1.0 and 1.1), 3 h 23 min
(release 1.2) and 4 h 27 min (release 1.3) from the clone.

Release 1.2
-----------

The final DEFs of releases 1.0, 1.1 and 1.2 equal r45's line for line (``cmp``), so r49 rebuilt release 1.2's
database exactly, from the one commit.

- ``signoff run signoff/cuesta_jta_gated.toml``: **SIGNOFF PASS**, 31 passed (lock, frozen against release 1.1 and
  record against r44's rows included), rebuilt, levels and faults not applicable. Figures equal r45's: power
  67.207 mW, clock network 18.93 mW, setup +0.405 ns (mode B, slow), hold +0.048 ns (fast), cell area 767,987
  um2, wire length 3.230 m, IR drop 0.16%.
- ``signoff run signoff/cuesta_jta_gated.toml --release``: **SIGNOFF PASS**, 31 passed.
- Own checks (``make own-checks-gated``): clock_skew PASS (core_clk skew 0.582 ns slow and 0.450 ns fast,
  insertion 2.486 ns from fe_clk, 2.669 ns from ref_clk, 2.678 ns from scan_clk; ref_clk skew 0.148 ns),
  clock_gates PASS (386 gates), scan_shift PASS (3 of 3), sram_timing PASS, four_state PASS, switching PASS,
  utilization FAIL (51.04% at the start, 56.26% routed), the listed miss ``utilization_gated``.
- Switching from three start states, 27 min 2 s:

  ========  ======  ================  ====================  ===================  ================
  Start     Result  Counters differ   Shortest high (ns)    Shortest low (ns)    core_clk unknown
  ========  ======  ================  ====================  ===================  ================
  zero      PASS    0 of 2048         3.676                 3.596                0
  seed 11   PASS    0 of 2048         3.676                 3.596                0
  seed 12   PASS    0 of 2048         3.676                 3.596                0
  ========  ======  ================  ====================  ===================  ================

Release 1.3
-----------

Release 1.3's build is the committed spares flow from synthesis, with no scratch step: spares inserted after global
placement by ``spare_cells_gated.tcl`` with their tie nets named ``<cluster>_tie_N_net`` from the start, release
1.3's tree (row plan on every level, root beside the core clock mux, ref_clk feed buffer), and the ECO's clock round
with the early-sink stage, the repair round and the hold round at 0.08 ns. The spare insertion log equals r46's line
for line (same clusters, centres and boxes), so the placement up to the spares is r46's.

The ECO rounds as the ECO's own timing read them (flow's extraction, both corners in one session, which reads some
fast-corner hold pessimistically)::

    ECO routed fast hold worst -0.0132 tns -0.0132 failing 1 at u_bins.u_clear_req_sync.sync_stage[0]$_ALDFF_PN_/RESET_B
    [INFO RSZ-0046] Found 318 endpoints with hold violations.
        final |       0 |       4 |            0 |    +0.0% |   0.080 |   0.000 | u_bins.g_bank[4].u_bank.u_sram.u_macro/B_DIN[22]
    ECO: 41 cells added, 0 removed, 87 nets touched, 5 wires destroyed
    ECO routed fast hold worst 0.0369 tns 0.0000 failing 0 at u_bins.g_bank[4].u_bank.u_sram.u_macro/B_DIN[8]

The hold round brought every endpoint to 0.080 ns in its own view before routing, and routing took 43 ps of it
back at bank 4's ``B_DIN[8]``. r48's hold round, on r47's routing, ended at +0.050 ns in the same view.

- ``signoff run signoff/cuesta_jta_spares.toml``: **SIGNOFF PASS**, 31 passed (lock; frozen against release 1.2's
  database, 4 of 4: ports, pins, pin order and outline kept; record within its bounds of r46's rows), rebuilt,
  levels and faults not applicable. Power 67.406 mW, clock network 19.05 mW (goals 70 and 20), setup +0.497 ns
  (mode B, slow), hold +0.037 ns (fast, every mode), cell area 782,099 um2, wire length 3.233 m, IR drop 0.18%,
  clock slew 135.8 ps at the typical corner, 43,162 placed cells.
- ``signoff run signoff/cuesta_jta_spares.toml --release``: **SIGNOFF PASS**, 31 passed.

Own checks (``make own-checks-spares``): clock_skew PASS, clock_gates PASS, utilization PASS (51.58% at the start
with the spares counted, 56.78% routed), scan_shift PASS (3 of 3, 76 spare flops off the chains with every pin tied),
sram_timing PASS, spare_cells PASS, four_state PASS, switching PASS from all three start states (32 min 23 s):

  ========  ======  ================  ====================  ===================  ================
  Start     Result  Counters differ   Shortest high (ns)    Shortest low (ns)    core_clk unknown
  ========  ======  ================  ====================  ===================  ================
  zero      PASS    0 of 2048         3.676                 3.596                0
  seed 11   PASS    0 of 2048         3.676                 3.596                0
  seed 12   PASS    0 of 2048         3.676                 3.596                0
  ========  ======  ================  ====================  ===================  ================

.. list-table::
   :header-rows: 1

   * - Clock, slow corner (``tests/clock_skew``)
     - Aim
     - Release 1.2 (r45, r49)
     - Release 1.3 (r49)
   * - core_clk skew, every mode
     - 0.55 ns
     - 0.582 ns (0.450 fast)
     - 0.401 ns (0.236 fast)
   * - core_clk insertion from fe_clk (mode A)
     - 2.65 ns
     - 2.486 ns
     - 2.254 ns
   * - core_clk insertion from ref_clk (mode B)
     - 2.65 ns
     - 2.669 ns
     - 2.257 ns
   * - core_clk insertion from scan_clk (shift)
     -
     - 2.678 ns
     - 2.445 ns
   * - Hold, fast corner, worst mode (sign-off)
     - +0.050 ns
     - +0.048 ns
     - +0.037 ns, missed

Worst paths
-----------

From sign-off's reports (extracted, one corner a session):

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup, slow corner
     - Worst hold, fast corner
     - Worst gating check into a clock gate (slow setup / fast hold)
   * - mode_a
     - +0.582 ns, ``ahb_haddr[2]`` to ``u_ahb.ahb_hrdata[13]``
     - +0.037 ns, bank 4 ``write_value[8]`` to its SRAM's ``B_DIN[8]``
     - +1.697 / +0.309 ns (core_clk), +3.896 / +0.481 ns (fe_clk), +3.112 / +0.222 ns (hclk)
   * - mode_b
     - +0.497 ns, ``u_fifo.read_pointer[0]`` to ``u_fifo.beat_data[14]``
     - +0.037 ns, the same path
     - +1.440 / +0.309 ns (core_clk), +3.639 / +0.481 ns (fe_clk), +3.112 / +0.222 ns (hclk)
   * - shift
     - +17.253 ns, ``scan_lockup_3`` to the fe_clk run synchronizer
     - +0.037 ns, the same path
     - +24.083 / +0.222 ns (hclk's gates, clocked by scan_clk)

The gating checks of the 384 ``sg13g2_slgcp_1`` cells come from ``flow/scripts/report_gating.tcl`` (commit
802fb30, run on r49's database with the flow's extraction and the kit's Liberty, one mode and corner a session,
no derates), since sign-off's reports give only the worst path of each group. The worst in mode B::

    Startpoint: u_bins.g_bank[4].u_bank.s3_valid$_ALDFF_PN_
    Endpoint: clock_gate_4 (rising clock gating-check end-point clocked by core_clk)
       0.136    2.027 ^ clkbuf_leaf_200_core_clk/X (sg13g2_buf_8)
       0.665    2.693 v u_bins.g_bank[4].u_bank.s3_valid$_ALDFF_PN_/Q (sg13g2_sdfrbp_1)
       0.007    7.094 v clock_gate_4/GATE (sg13g2_slgcp_1)
       0.195    8.818 ^ clkbuf_leaf2_34_core_clk/X (sg13g2_buf_8)
      -0.252    8.534   library setup time
                1.440   slack (MET)

The worst hold path, from sign-off's report, with the clock paths cut to their ends::

    0.8248 ^ clkbuf_leaf_225_core_clk/X (sg13g2_buf_8)
    1.0560 v u_bins.g_bank[4].u_bank.write_value[8]$_SDFFCE_PN0P_/Q (sg13g2_sdfrbp_1)
    1.2461 v place19140/X (sg13g2_buf_1)
    1.3438 v sram_pin_buffer_4_B_DIN8/X (sg13g2_buf_4)
    1.3444 v u_bins.g_bank[4].u_bank.u_sram.u_macro/B_DIN[8] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    0.9411 ^ u_bins.g_bank[4].u_bank.u_sram.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    0.3546    1.3075   library hold time
              0.0369   slack (MET)

The SRAM's clock comes 116 ps after its data flop's at the fast corner, and its hold time at its -55 C view is
0.355 ns, so its data pins bind the hold margin, as in release 1.2. The hold round read this pin at 0.080 ns
before routing; after routing and extraction sign-off reads 0.037 ns.

Verdict
-------

``make signoff`` printed each log and its verdict and exited 0 after 19,002 s (5 h 17 min)::

    OWN CHECKS OPEN gated: 6 passed; open: utilization
    === verdict of release 1.3
    cuesta_jta_spares: SIGNOFF PASS cuesta_jta_spares: 31 passed; not applicable: rebuilt, levels, faults
    cuesta_jta_spares_release: SIGNOFF PASS cuesta_jta_spares: 31 passed; not applicable: rebuilt, levels, faults
    OWN CHECKS PASS spares: 8 passed
    releases 1.2 1.3: pass

Release 1.3's rows of ``runs/signoff.csv`` were then written from r49's database by ``signoff run
signoff/cuesta_jta_spares.toml --record`` in a worktree of the same commit (SIGNOFF PASS, 30 passed, record not
compared), in place of r46's rows: setup +0.497 ns, hold +0.037 ns, power 67.41 mW, cell area 782,099 um2, wire
length 3.233 m.

Release 1.2's utilization was printed as OPEN with the reason from ``signoff/pending``. That an own-check failure
without a pending row exits non-zero was shown on r45's results before this run (exit 2), not again here.

Hand-off views and pictures
---------------------------

``make views-spares pin-table-spares SPARES_VIEWS_RUN=r49`` in r49's clone, beside the sign-off: six Liberty models,
every arc within 5.5 ps of flat timing (1,008 arcs in modes A and B, 1,038 in shift, tolerance 10 ps), and
``doc/pin_timing.rst`` is r49's. ``make image-spares`` and ``make image-clock-spares`` drew the pictures below.

.. image:: ../doc/layout_routed_spares_r49.png

.. image:: ../doc/clock_tree_spares_r49.png
