r19 to r26: frozen outline, scan enable tree, SRAM pin buffers, clock tree trials and the ECO stage
===================================================================================================

r19 is a full flow run from synthesis in ``build/flow_r19`` at 8 threads (flow files at commit 90d12ef, RTL at
41007f1). r21 is the whole sign-off and the own checks on r19's routed database. r22 is the first ECO stage on it
(``make eco``, commit d6f1a24) and r23 its sign-off. r24 is the ECO stage again on a copy of r19's work folder
(``build/flow_r24``, ECO files at commit 9781794, 6 threads), r25 the whole sign-off, the own checks and the
hand-off views on r24's database, and r26 the whole sign-off again with ``--record`` once the pending rows named
r25's misses. r20 is the function sign-off of the mutant work, recorded in its own file.

Changes from r15
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Frozen outline, die 2,116.80 x 1,323.00 um
     - The locked limits hold a die area goal of 2,780,000 to 2,820,000 um2. r15's floorplan held 53.58%, because
       the core sizing left out the 6,244 tie cells that the floorplan inserts (45,320 um2). The core is now a
       constant (specification, Floorplan), and ``core_area.tcl`` predicts the floorplan's utilization.
   * - Core clock mux control on scan_clk in test mode (RTL, commit 41007f1)
     - Shift needed fe_clk and ref_clk pulsed with scan_clk (design review finding). Reviewed as the design
       review describes, findings M1 to M3.
   * - A buffer under every SRAM data, address and enable input (400)
     - r17's slew misses at those pins (1.79 ns for 0.595 ns) and its B_DIN hold misses. The write value flop
       also feeds the bank's increment, so the pin hung on the logic's net across the 700 um pin edge.
   * - Balanced scan_en tree after global placement
     - On r15's tree database the repair step had built scan_en as a chain of 70 buffers (31 ns). Setup at the
       chain's end (+0.12 ns in shift) kept hold repair from delaying the FIFO flops near its start, which is
       why it stopped with RSZ-0064 at -1.2 ns.
   * - SRAM clock pins detached before the tree and hung on register leaves after it; leaf clusters of 60 um
     - r16's latest core_clk sinks were SRAM clock pins on a branch of their own.

scan_en, before and after
-------------------------

The path report on r15's tree database (flow SDC, slow corner) that found the chain::

    Startpoint: scan_en (input port clocked by scan_clk)
    Endpoint: u_bins.g_bank[4].u_bank.written_q[28]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk_scan)
       8    0.169    0.541    0.477   10.520 ^ input6557/X (sg13g2_buf_2)
       8    0.204    0.333    0.586   11.106 ^ place23796/X (sg13g2_buf_4)
      ...  (67 more single-strength buffers)
       8    0.059    0.379    0.479   40.971 ^ place23631/X (sg13g2_buf_1)
                                    40.974   data arrival time
                                     0.122   slack (MET)

The script removes the 751 buffers that global placement had put on the net and builds 605 leaf buffers, 76, 10
and 2 above them, each driving at most eight loads at their centre. Hold repair after the tree then inserted
2,028 delay cells (4,319 endpoints, most of them scan enables) and ended at +0.10 ns on the flow's estimate.

.. list-table::
   :header-rows: 1

   * - Shift hold from scan_en (sign-off, ns)
     - r17 (r15's database)
     - r21 (r19's database)
   * - slow corner
     - -1.248 (11 endpoints, FIFO scan enables)
     - met; the worst shift hold, -0.232, is a scan link in bank 4
   * - fast corner
     - -0.597 (51)
     - met; worst shift hold -0.340, the same scan link

Clock tree trials
-----------------

Trials of the tree builder on r15's placed database, with the SRAM clock pins detached and hung afterwards,
judged by the skew script on the flow's estimates, mode_b at the slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Buffer distance, leaf cluster diameter (um)
     - Register arrival
     - Skew (all sinks)
     - Insertion
   * - 300, 100
     - 2.236 to 2.753
     - 0.527
     - 2.763
   * - 300, 60
     - 2.220 to 2.696
     - 0.477
     - 2.696
   * - 200, 100
     - 2.563 to 3.090
     - 0.527
     - 3.090
   * - 150, 60
     - 2.952 to 3.287
     - 0.335
     - 3.287
   * - 100, 50
     - 3.188 to 3.832
     - 0.644
     - 3.832

With 300 and 100, SRAM pins behind a buffer of their own placed before the tree arrived at 2.74 to 2.96 ns,
later than every register, so they are hung on leaves after the builder instead. 300 and 60 went into r19. On
r19's tree database the skew script read 0.380 ns of skew and 2.505 ns of insertion (mode_b, slow, estimates),
every mode passing.

After routing, the extraction read 1.074 ns and 3.066 ns (r21). The late sinks are the bank 0 and 1 channel
(3.0 to 3.07 ns, SRAM clock pins there included) against 2.19 ns at the median. The path report shows why::

     2    0.343    0.127    0.162    1.624 ^ clkbuf_3_3_0_core_clk/X (sg13g2_buf_16)
     8    0.591    0.079    0.232    1.856 ^ clkbuf_4_7_0_core_clk/X (sg13g2_buf_16)
     4    0.149    0.116    1.013    2.869 ^ clkbuf_7_56_0_core_clk/X (sg13g2_buf_16)
     8    0.040    0.041    0.194    3.063 ^ clkbuf_leaf_96_core_clk/X (sg13g2_buf_16)

``clkbuf_4_7_0`` stands at (690, 765) um, at the SRAM stack's lower rows, and drives eight level-7 buffers in the
bank 0 and 1 channel around y = 1,100 um over 591 fF of wire. The builder places its branch points geometrically,
and those that fall inside the SRAM stack are legalized to the nearest rows outside it: 74 tree buffers (core_clk's and the source trees') stood
more than 150 um from the centre of their loads, up to 990 um for level-7 buffers at the stack's south edge whose
leaves are in a channel. The placement estimate does not see the detour around and over the SRAMs.

Two fixes were tried on r19's tree database and judged on global routes (all corners in one session, so the
figures are higher than single-corner ones, mode_b constraints):

.. list-table::
   :header-rows: 1

   * - Trial
     - Register arrival (ns)
     - Skew
   * - r19's tree as built
     - 2.438 to 3.643
     - 1.205
   * - 92 tree buffers moved to the centre of their loads, leaves first
     - 2.816 to 4.191
     - 1.376
   * - 58 long tree nets split by a repeater at the centre of their loads
     - 2.442 to 4.075
     - 1.633

Both made the late branch later, so neither went into a run. ``flow/scripts/clock_tree_trials.tcl`` runs the three
cases on a tree database (the first two ran without ``-allow_congestion``, which the third needed).

Flow against sign-off, r19 and r21
----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's estimate, both corners)
     - Setup worst (ns)
     - Hold worst (ns)
   * - floorplan
     - predicted utilization 52.11%, built 52.33%
     -
   * - placement, after repair
     - +0.010
     - 115 hold buffers
   * - tree, after repair
     - +0.02
     - +0.10 (margin 0.1), 2,028 hold buffers
   * - global route, after repair
     - -0.173 (1 endpoint, solver discrepancy)
     - within 0.1 of the margin, RSZ-0064
   * - detailed route
     - 0 violations after three antenna rounds
     -

.. list-table::
   :header-rows: 1

   * - r21 (sign-off, extracted)
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - mode_a
     - +0.169
     - +2.065
     - +2.660
     - -0.092
     - -0.069
     - -0.184
   * - mode_b
     - -0.088
     - +1.888
     - +2.467
     - -0.092
     - -0.069
     - -0.184
   * - shift
     - +17.062
     - +18.101
     - +18.700
     - -0.232
     - -0.314
     - -0.340

The mode_b setup miss is the SRAM read path (bank 1 A_DOUT[6] to its capture flop, 6 endpoints). The slow-corner hold misses are two B_DIN pins (bank 7
B_DIN[31], -0.092 ns); r17 had 3 at -0.127 ns. The fast-corner hold misses are 33 short paths in bank 4 (s1_word to
s0_match), and in shift 40 scan links.

r21's verdict was SIGNOFF FAIL on the record alone (the recorded figures were r17's), with slack, clocks and
electrical open: 19 slew pins over the slow-corner limit (worst 2.956 ns at a logic input for 2.507), 15 pins over
the capacitance limit (worst 771.7 fF for 600), and one clock pin at 180 ps at the typical corner (bank 3
read_enable_q). Passing: lock, design, size, structure, equiv, placement, bench, crossings, coverage,
parasitics, grid, corners, antenna, macros, gatesim, constrained, exceptions, power (82.2 mW), sdc, mutants,
routing, ir (0.26%), rtl, lvs (10 of 10), drc (0 markers), goals. The own checks passed utilization (52.33% at
the start, 57.56% routed), scan_shift (3 cases), four_state, switching (24 switches under traffic, shortest
core_clk pulses 3.666 and 3.606 ns, 2048 counters equal) and sram_timing, and failed clock_skew.

SRAM pin nets, before and after
-------------------------------

The pin lists below come from a scratch timing session on r19's database with sign-off's slow-corner
extraction and the mode_a constraints (``report_check_types -max_slew -max_capacitance -violators``), which gives
the same counts as r21's electrical items.

.. list-table::
   :header-rows: 1

   * - Item
     - r17 (r15's database)
     - r21 (r19's database)
   * - SRAM input pins over the 0.595 ns slew limit, slow corner
     - 12, worst bank 5 B_DIN[1] at 1.79 ns
     - 13, worst bank 1 B_ADDR[7] at 0.78 ns (banks 1 and 5 only)
   * - hold at B_DIN, slow corner
     - -0.127 ns, 3 endpoints
     - -0.092 ns, 2 endpoints
   * - hold at B_DIN, fast corner
     - -0.116 ns, 43 endpoints
     - met at B_DIN; the fast misses are short paths inside bank 4
   * - read capture flops over 300 fF
     - 3, worst 329.6 fF
     - 5, worst bank 5 read_capture_q[12] at 350 fF

The buffers shortened the pin nets: the worst SRAM pin slew fell from 1.79 to 0.78 ns. The 13 left are pins where
hold repair put a single-strength delay cell between the buffer and the pin, so the delay cell drives the pin.
The other slew misses are three logic inputs (worst 2.956 ns for 2.507) and the capacitance misses are three
placement repair buffers over 600 fF.

The ECO stage, r22 to r26
-------------------------

The stage reads an extraction of the routed database for each corner, delays the loads that miss hold where setup
leaves at least 1 ns, buffers the scan_out ports and every net over a slew or capacitance limit, repairs hold and
setup, legalizes only new and changed cells, and routes the changed nets again incrementally.

.. list-table::
   :header-rows: 1

   * - Run
     - What went wrong
     - Fix
   * - r22 (sign-off r23)
     - 9,779 minimum area violations in sign-off's routing check: the stage wrote its database after
       ``extract_parasitics``, which drops the router's patches. One Metal2 spacing marker (M2.b) at (1325.10,
       418.11) um and two nets over the antenna ratio came with the rerouted nets.
     - Database written before the extraction (commit 797822b).
   * - r24, first attempts
     - With sign-off's extraction gone (r23 had replaced it), the stage read the flow's own extraction from one
       file for both corners, and the timer stopped with an assertion in its edge table after the first repairs.
     - One copy per corner with sign-off's capacitance scale, 1.12 slow and 0.88 fast (commit 9781794). A copy
       of r21's extraction, run beside it up to the same point, gave the same figures to the last digit.
   * - r24, SRAM clock move
     - Moving the clock pins of an SRAM that arrives over 0.15 ns after its capture flops onto a buffer one level
       above their leaf took r22's setup miss to +0.19 ns in the repair's own timing. Made in the repair session,
       by database edits or by edits through the timer, it stopped the timer with the same assertion; made in a
       session of its own, the new buffers could not be legalized among the fillers, and time ran out.
     - Withdrawn; the read path miss stays open.

ECO figures, flow constraints, from each stage's own extraction (ns):

.. list-table::
   :header-rows: 1

   * - r24
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Slew / cap pins
   * - before (r19's database)
     - -0.088 (12)
     - -0.232 (8)
     - +2.467
     - -0.340 (112)
     - 19 / 15
   * - after repair, before routing
     - -0.082 (8)
     - -0.000 (3)
     - +2.467
     - -0.211 (49)
     - 0 / 0
   * - after routing
     - -0.089 (10)
     - +0.171
     - +2.468
     - -0.009 (1)
     - 0 / 2

r24 added 132 cells (94 hold delay cells, 27 drive buffers for 16 slew and 11 capacitance nets, 8 scan_out buffers
and the hold repair's own), touched 270 nets, rerouted about 1,100 more whose wires the router would misread, and
routed with 0 violations after one antenna round (1,276 s of detailed routing at 6 threads). Its "before" figures
equal r21's sign-off figures, so the per-corner copies read as sign-off's extraction does.

Sign-off of r24's database, r25
-------------------------------

The whole sign-off on r24's database (build/flow_r24, eco variant) ended in SIGNOFF FAIL on the antenna check
alone, with slack, clocks and electrical open. With the pending rows naming r25's figures, r26 ran it again on the
same files with ``--record`` and rewrote ``runs/signoff.csv``: SIGNOFF OPEN, 25 passed, open antenna, slack,
clocks and electrical, the same figures as r25.

.. list-table::
   :header-rows: 1

   * - r25 (ns)
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - mode_a
     - +0.167
     - +2.075
     - +2.665
     - +0.171
     - +0.153
     - +0.029
   * - mode_b
     - -0.089
     - +1.888
     - +2.467
     - +0.171
     - +0.153
     - +0.029
   * - shift
     - +17.083
     - +18.114
     - +18.707
     - +0.171
     - +0.153
     - -0.009

Against the ECO's own last figures (flow constraints, all clocks at once): setup slow -0.089 for -0.089, hold slow
+0.171 for +0.171, hold fast -0.009 for -0.009, so the ECO's timing and sign-off's agree to the picosecond.

Open after r25, each in ``signoff/pending``:

- slack: the bank 1 SRAM read path in mode_b (-0.089 ns, 5 endpoints) and one shift scan link at the fast corner
  (-0.009 ns).
- electrical: two capacitance pins, 307.6 fF for 300 at bank 2 write_value[19] and 66.4 fF for 64 at bank 1
  A_DOUT[6]. No slew miss is left (r21 had 19).
- clocks: one clock pin at 180.3 ps for 150 ps at the typical corner (bank 3 read_enable_q), the same pin as r21;
  the ECO holds clock pins to 0.2 ns at the slow corner, which this pin meets.
- antenna: two nets that the ECO rerouted (ratios 272.5 and 231.8 for 200). r21, on the database before the ECO,
  had none.

Passing in r25: lock, design, size, structure, placement, equiv, bench, crossings, grid, coverage, macros,
parasitics, corners, gatesim, mutants (90% and 90%), power (82.2 mW), constrained, exceptions, sdc, routing
(0 violations), ir (0.26%, 3.1 mV), rtl, lvs (10 of 10), drc (0 markers on the main decks), goals (die area
2,800,526 um2 inside 2,780,000 to 2,820,000). The own checks passed utilization (52.33% at the start, 57.8%
routed), scan_shift (3 cases, 4,833 flops in eight chains), four_state and sram_timing; clock_skew failed
(core_clk 1.078 ns skew, 3.065 ns insertion in mode_b at the slow corner; ref_clk 0.185 ns, 1.397 ns); the
switching check passed (24 switches under traffic, shortest core_clk pulses 3.666 and 3.606 ns, 2048 counters
equal). In shift the skew check prints -inf for the source trunks, because fe_clk and
ref_clk are held by case analysis there.

``make views`` wrote every hand-off view from r24's database (run name r25), and each Liberty model kept within
5.5 ps of the flat block at its corner (1,008 arcs in the functional modes, 1,038 in shift).

What was not run
----------------

The kit's extra DRC decks (as in every run since r12). The clock tree trials were judged on estimates and global
routes, not extracted. No second ECO round was run on r24's database, so its five remaining misses were not
attempted. ``make signoff`` was not run from a clean checkout this time: every stage ran by its own target in the
work folders named above, and the ECO stage's inputs are the committed files at 9781794.
