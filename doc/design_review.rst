CUESTA-JTA design review
========================

The plan was reviewed against the requirements before design work, and again by reading the plan for cases that
it missed. Each row gives the failing case, its severity, the fix that the design carries, and the test or run that
covers it with its current state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - R1
     - Bank ports collide: a bin read or preload meets port B writing the same word, and the kit's model hides it by
       returning the old word. Updates to counters 17, 18, 17 read word 17 again before it is written.
     - serious
     - Every bank access is an operation of the bank's one read-change-write pipeline, with forwarding to later
       reads of the same word.
     - SRAM wrapper assertion; bench run ``race``. State: see the test record.
   * - R2
     - A Chien search one cycle too slow passes a 20-codeword throughput test, because buffers absorb the slip
       for about 390 codewords.
     - serious
     - Throughput is measured over at least 200 codewords, and ``sym_ready`` must stay high in mode A once the
       FIFO has filled.
     - bench runs ``workload_544`` and ``workload_528``; the SRAM wrapper timing simulation (``tests/sram_timing``),
       which requires a spacing of exactly 136 and 132 cycles over 210 codewords and fails a Chien search one
       cycle slower.
   * - R3
     - ``ahb_hresetn`` alone returns CODE and MODE to their reset values under traffic.
     - serious
     - MODE and CODE are reset by ``rst_n`` only.
     - bench run ``resets``.
   * - R4
     - An AHB access waits forever on a core in reset, and a transfer is accepted while the logic behind it is in
       reset.
     - serious
     - A synchronized core-in-reset flag answers every access that needs the core with ERROR at once and drops a
       pending request.
     - bench run ``resets``.
   * - R5
     - ``rst_n`` blanks the pass-through and breaks its fixed latency.
     - serious
     - The pass-through flops have no reset.
     - ``pt_out`` check in every cycle of every bench run.
   * - R6
     - ``rst_n`` during a codeword's updates leaves part of it in the bins, and an asynchronous reset can move an
       SRAM address within its hold time.
     - minor
     - The release of ``rst_n`` starts a clear, and the SRAM pins come from flops with no asynchronous reset.
     - bench run ``resets``.
   * - R7
     - bin_latency read over the AHB bin window counts the bus, not the design.
     - minor
     - The codeword counter is mirrored into hclk and polled with no wait state.
     - bench runs ``workload_544`` and ``workload_528``.
   * - R8
     - The SRAM stack (737.9 um with 90 um channels, 777.9 um with 110 um) does not fit the northern 55% of a core
       sized at 52% utilization.
     - serious
     - The southern band is derived from the stack height, and the solver cluster is checked against it at the
       first placement.
     - floorplan check and the first placement's picture.
   * - R9
     - The kit has no SRAM view at fast_1p32V_m40C, so SRAM hold goes unchecked at the fast corner.
     - minor
     - The fast corner pairs the SRAM's fast_1p32V_m55C view with the cells' fast_1p32V_m40C view. The 15 C gap is
       a caveat on SRAM hold.
     - flow fast-corner libraries and sign-off timing at the fast corner.
   * - C1
     - The SRAM pins come from flops, so a value read at k is written at k + 3, not k + 2. Bursts of length 1, 2, 3,
       1 read counter 17 again at the edge where it is written.
     - serious
     - The write edge is k + 3, forwarding covers reads at k + 1 to k + 3, newest first, and port A is not enabled
       at k + 3 for that word.
     - SRAM wrapper assertion; bench runs ``race`` and ``errors`` with equal updates at distances 1 to 4.
   * - C2
     - A RS(528,514) codeword straight after a RS(544,514) one finishes its solver about 20 cycles before the
       Chien search is free, so a new start would cut the search short or lose the locator.
     - serious
     - The solver holds its result until the Chien search takes it.
     - bench run ``code_change``.
   * - C3
     - An error pattern g(x)/(x - 1) gives a constant locator with no root, which the degree rule counts as
       error-free.
     - serious
     - The locator degree is the solver's length L. A codeword is uncorrectable if L > t or the root count differs
       from L.
     - bench run ``errors``.
   * - C4
     - A clear resets the Gray-coded codeword counter from any value, and the hclk mirror can catch a mix of old
       and new bits (1023 from 600).
     - serious
     - The hclk value is forced to zero from the clear request until the clear's acknowledge returns, and
       throughout ``rst_n``.
     - bench run ``clear``.
   * - C5
     - CODE sampled behind the FIFO decodes an accepted codeword with a code written after its first beat, in a
       way that depends on FIFO occupancy.
     - serious
     - CODE is synchronized into fe_clk, sampled when the first beat transfers at the pins and carried through
       the FIFO.
     - bench run ``code_change``.
   * - D1
     - The plain cross-coupled glitch-free mux leaves both enables high when MODE is written twice within one
       change-over, which AHB allows 20 ns apart. A zero-delay run of that mux with MODE reversed within 1 to 4 hclk
       cycles gave both enables high and core_clk low pulses of 0.49 to 2.4 ns.
     - serious
     - The hand-over is a four-phase handshake: the fe_clk side grants only after its enable has fallen, and
       re-enables only after the ref_clk side has dropped its acknowledge, which it does only after its own enable.
     - clock unit testbench (rapid MODE reversals, pulse widths); bench run ``switch``; switching simulation on
       the final netlist.
   * - D2
     - The 90 um bank channels each hold four banks' pipelines. Placement packed them to a density of 0.7 to 0.8
       and spilled bank logic into the side strips, and global routing overflowed at the channel mouths.
     - serious
     - The channels are 110 um.
     - runs r06 and r07 (overflow), r08 (no overflow after global routing); floorplan check.
   * - D3
     - The core clock mux's and2 and or2 in series, with the trunk and a six-level tree, put the core_clk
       insertion at 2.88 to 2.93 ns at the slow corner, over the 2.7 ns limit.
     - serious
     - The AND-OR is two levels of NAND gates with the same instance names.
     - skew and insertion script (``tests/clock_skew``) on the routed database in each mode and corner; it
       passes on r30's database (insertion 2.619 ns, skew 0.530 ns, mode B, slow corner) after the ECO's clock
       round.
   * - D4
     - A bank's read-change-write loop ran from the forwarding select through its fanout buffers into the
       increment, 1.25 ns short at global routing.
     - serious
     - Each forwarding candidate is a flop and is incremented ahead of the select.
     - sign-off timing at the slow corner; bins unit bench and bench runs ``race`` and ``saturate``.

Core clock mux control on scan_clk
----------------------------------

The control flops and synchronizers of the core clock mux used to run on the fe_clk and ref_clk pins, so shift
needed both pins pulsed with scan_clk. They now run from two test muxes of their own (``u_fe_ctl_mux`` and
``u_ref_ctl_mux``, selected by ``test_mode``), while the NAND gates keep the raw pins. The shift constraints declare
fe_clk and ref_clk as free-running clocks asynchronous to scan_clk (case analysis since, see M3), and
``related_clocks`` is gone from the sign-off configuration. This change was reviewed on its RTL, the mode, flow and shift constraints, the crossing entries of
the sign-off configuration, the scan replacement, stitching and mux placement scripts, and the Clocking, Resets and
Test sections of the specification and the interface document.

The clock unit testbench (``tb/unit/run_clocks_unit.sh 1``) gives 21 passed, 0 failed, and gives the same with the
previous mux, so it does not tell the two apart (M2). Verilator lint of ``cuesta_clock_reset`` with ``-Wall``
reports only SYNCASYNCNET on ``rst_n``, as before the change, which is intended because the mux takes ``rst_n`` as
data. The figures below come from scratch runs that are not kept in the repository: ``cuesta_clock_reset`` alone,
mapped by Yosys to the kit's cells and timed by OpenSTA with the mode periods, uncertainties and 5% derates, with
no wires and no tree, and two small Icarus benches on the RTL. The flow, sign-off, and the gate-level scan shift and
switching simulations were not run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - M1
     - Leaving test mode is not specified. A scan load can leave both enables high, and the control flops change
       clock source at the edge of ``test_mode``. With both enables loaded high and ``rst_n`` high, the RTL bench
       gave a core_clk low phase of 1.676 ns, 1.676 ns after ``test_mode`` fell, while ``core_rst_n`` was high.
       With ``rst_n`` held low for 100 ns across the exit, phases of 0 to 1.54 ns appeared only while
       ``core_rst_n`` was low, and core_clk then settled on fe_clk. The change did not bring in the hazard, because
       the enables held scan state before it too.
     - minor
     - The specification (Test) states that ``test_mode`` changes only while ``rst_n`` is low, and that ``rst_n``
       stays low for at least 100 ns after ``test_mode`` falls, with fe_clk and ref_clk running.
     - Clock unit testbench item ``test_mode_exit``: 16 exits with both enables loaded high, no short core_clk
       phase after release (25 passed at commit 3a4380e). State: closed.
   * - M2
     - No bench checks the change at RTL. The test mode case of the clock unit testbench compares the tree clocks
       and core_clk with scan_clk, but fe_clk and ref_clk keep running and the control clocks are not looked at.
       With both sources stopped low in test mode, the mux synchronizers followed ``rst_n`` and MODE on scan_clk in
       all 16 steps with the new RTL and in none with the previous one.
     - minor
     - The clock unit testbench gained the case with the sources stopped low, stopped high and free.
     - Items ``test_mode_control_sources_low``, ``_high`` and ``_free`` (pass on this RTL, fail on the previous
       mux), and the three source cases of ``tests/scan_shift`` on r19's placed netlist (3 passed; r15's design
       fails both stopped cases). State: closed.
   * - M3
     - The asynchronous group in the shift constraints does something that its comment does not say. fe_clk and
       ref_clk reach no register in shift, and the group removes exactly two paths, the inferred clock gating checks
       at ``u_gate_fe/B`` and ``u_gate_ref/B``, where the enables leave on the falling edge of scan_clk and the gates
       are clocked by the free sources. Without the group these checks fail (fe gate setup -0.621 ns and hold
       -2.993 ns, ref gate hold -1.282 ns, slow corner), with no common period found. Removing them is right,
       because ``u_test_mux`` deselects the gates in test mode. It is the project's first asynchronous clock group,
       however, and the sign-off timing rules count a clock group as removing a crossing's bound.
     - minor
     - The shift constraints hold fe_clk and ref_clk by case analysis 0, as they hold hclk, and the comment says
       that this also drops the two gating checks. The asynchronous group is gone.
     - sign-off timing in shift (slack, clocks, sdc and constrained items) on r19. State: fixed, sign-off
       pending.

No fault was found in the following areas.

Glitch-freedom in the functional modes holds. The control mux adds 0.229 to 0.268 ns at the slow corner between
the shared fe_clk or ref_clk net and the enable flop, so each enable now changes later after the gate's clock pin
has fallen and still well before it rises. OpenSTA infers the clock gating checks on both gates by default, so
sign-off times them. Because mode_b holds ``u_gate_fe/B`` at 0, sign-off checks the fe_clk gate at 7.5294 ns only,
and its 7.2727 ns figure below, which covers a change to fe_clk while fe_clk still runs at the mode B rate, comes
from the scratch run alone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Gating check slack (ns), clock module alone, no tree
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - ``u_gate_fe`` setup at 7.5294 ns
     - 3.179
     - 2.896
     - 3.389
     - 3.271
   * - ``u_gate_fe`` setup at 7.2727 ns
     - 3.050
     - 2.768
     - 3.261
     - 3.142
   * - ``u_gate_ref`` setup at 7.2727 ns
     - 3.054
     - 2.768
     - 3.262
     - 3.143
   * - Hold on either gate
     - 0.246
     - 0.496
     - 0.074
     - 0.178

``core_mux_placement.tcl`` moves every ``u_clock_reset.u_core_mux`` cell to the core_clk centroid, the control
muxes included, so the clock path that each gate shares with its enable flop ends beside the gate. A tree on a
control clock net would take from the setup slack and add to the hold slack, and 2.768 ns of setup slack leaves
room for it.

Reset and synchronizer behaviour in the functional modes is unchanged. ``rst_n`` still reaches the enables through
a two-flop synchronizer on the source's own clock, the crossing entries and their ``set_max_delay`` bounds name the
same cells, and the unit testbench's 100 ns reset while on ref_clk passed.

The scan chains keep their structure. The two enable flops are clocked through an inverter, so ``scan_replace.tcl``
still leaves them out of the chains. In test mode they run on the falling edge of scan_clk, and their paths to the
grant and acknowledge flops and to ``u_ahb.u_source_sync`` are half-cycle paths of 20 ns. Each control mux output is
a clock root of its own for ``scan_stitch.tcl``, as each source pin was before, so there are as many roots as before
and a lockup latch at every chain boundary. The synchronizer pairs are still found, because the clock roots on
either side of each pair differ.

Some paths are now timed differently. In mode_a and mode_b only the gating checks above change slack, because the
crossing bounds leave clock latency out and the flops of each control domain share the added delay. In shift, every
path into and out of the control flops is timed on scan_clk, including ``rst_n`` into the run synchronizers and the
chain links, and the flow constraints now carry scan_clk to these flops, so placement and routing repair their shift
hold. Before the change the flow timed them on fe_clk and ref_clk alone, and r14's sign-off timing gave -0.089 ns of
shift hold at these synchronizers. The next routed run will show whether that is repaired. The mode, functional and
flow constraints need no change, and dropping ``related_clocks`` is right, because no register in any mode is
clocked by fe_clk or ref_clk in step with scan_clk.

Release 1.1: saturation flag
----------------------------

The change that adds STATUS.SATURATED was read against the requirements, the specification and the release 1.0
RTL before its RTL patch was written, by working the cases below through the planned pipeline cycle by cycle. The
table keeps what was found and what covers it. Rows S1 to S7 come from that reading, S8 from the request for the
change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - S1
     - A lost update is written at the fe_clk edge where a MODE change starts. core_clk stops for the change-over
       before the flag's last two pipeline edges, so a STATUS read at the fifth hclk edge after the write can
       still return 0 (up to about 60 ns late going from mode B to mode A).
     - medium
     - The interface document gives the eighth hclk edge as the bound when a MODE change-over falls in it, and
       265 core_clk cycles plus 8 hclk cycles at the ports.
     - ``+test=switch``: a counter at 2^32 - 1 loses an update and MODE is written 240 ns before to 20 ns after
       the measured rise, in 5 ns steps, 53 times in each direction. Every STATUS read is held to the port bound
       (265 cycles of the slower source plus 8 hclk cycles), the flag must stay high on the new source and fall
       with a clear. ``+test=saturate`` runs its saturation round in mode B too. Both pass. The eighth hclk edge
       itself is not checked, since the write of the lost update is not seen at the ports. A probe of internal
       signals in a scratch copy (not kept) saw four attempts in each direction stop core_clk inside the flag's
       window; two from B to A read 0 at the fifth edge and 1 at the sixth.
   * - S2
     - The slot's operation field reads BIN_UPDATE in every idle bank. After a preload of 2^32 - 1 and a read of
       it, an idle bank would flag a lost update every cycle.
     - medium
     - An update is ``s2_valid`` with BIN_UPDATE, and the specification says so.
     - ``+test=saturate``: preload 2^32 - 1, read it back, idle, flag must read 0. Unit bench: the engine flag
       must stay 0 unless the model has lost an update. Both pass.
   * - S3
     - The new core_clk to hclk synchronizer is in no exception, and core_clk and hclk are in no asynchronous
       group, so the crossing would be timed as a synchronous path across the die.
     - medium
     - The constraints patch adds ``u_ahb.u_saturated_sync*`` to the results group (``set_max_delay`` of the hclk
       period, no hold), and the sign-off configuration lists ``u_bins.saturated`` as a synchronized crossing.
     - Sign-off on the release 1.1 configuration, run r33: crossings 13 of 13, exceptions and slack pass.
   * - S4
     - The last update before a clear is lost in the cycle before the zeroing starts. Whether the sticky flop's
       set or clear wins was open, and a set of one cycle could be missed by the synchronizer.
     - low
     - The zeroing clears the flag and wins over a set. The interface document lets SATURATED read 0 or 1 while
       CLEARING reads 1, and requires 0 once CLEARING has fallen.
     - Unit bench: a CLEAR write 0 to 23 cycles after a lost update, flag 0 after every clear. ``+test=saturate``:
       a clear under traffic. Both pass.
   * - S5
     - In test mode a capture of a STATUS read loads the non-scan synchronizer's state into HRDATA bit 3, which a
       release 1.0 test program does not expect and cannot set.
     - medium
     - STATUS bit 3 is ANDed with the inverse of ``test_mode``.
     - Unit bench: STATUS read with ``test_mode`` high returns 0, passes. Sign-off's equivalence holds scan off and
       does not judge this.
   * - S6
     - The per-bank flag flops, if left without reset, come out of a reset with a random value, and the sticky
       flop can take it during the clear after reset.
     - low
     - Every new flop has an asynchronous reset on the core reset, the synchronizer on the hclk side of it.
     - ``+test=saturate``: the flag reads 0 during ``rst_n`` and after the clear that follows it, passes. The
       four-state own check on the patched synthesis passes (run r33).
   * - S7
     - The bounds counted from an internal edge, and a preload racing an update, could not be checked from the
       ports.
     - low
     - The interface document gives the bound at the ports and says that the flag follows the order in which the
       bank took a preload and an update.
     - Reference model: a codeword that may land on either side of a preload is accepted either way.
   * - S8
     - Two banks find full counters in one cycle.
     - none
     - The engine takes one update a cycle for all banks, so two bank terms can never meet in one cycle. The OR of
       the eight terms takes them anyway.
     - Unit bench: the last update of one codeword and the first of the next lost in two banks in consecutive
       cycles, both seen. Passes.

Release 1.2: clock gates
------------------------

The gating plan of the specification (Release 1.2 clock gates) was read against the requirements, the
specification, the interface document, the release 1.1 RTL and constraints and the first gated synthesis, before
the layout was built, by working the cases below through it. Rows G1 to G8 come from that reading; G9 to G13 from runs r39 to r44.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - G1
     - Each gate is a sink of the core tree with a tree of its own below it, so a gated register comes a gate and
       at least one buffer after an ungated one at the same leaf (0.36 ns at the slow corner for eight registers,
       0.66 ns for a bank's 31). Release 1.1 has 77 ps of insertion and 71 ps of skew to spare.
     - high
     - The core_clk gates are copied to the tree's leaves after it is built, each copy standing in for a leaf
       buffer, and leaf buffers are ``sg13g2_buf_4`` (specification, Clock tree).
     - ``tests/clock_skew``, which walks through the gates, on the gated database in each mode and corner.
       Estimates after the tree: 3.13 ns and 1.07 ns with the gates as synthesized (run r37), 2.46 ns and
       0.45 ns with copies at the leaves (run r38). Routed and repaired (run r39): skew 0.771 ns and insertion
       2.947 ns (mode B), over the limits, with ungated bank registers behind detoured leaf nets as the latest
       sinks. With the planned tree (G2) and the ports feeding the clock mux, routed before the ECO (run r42,
       trial x2): skew 0.572 ns, insertion 2.484 (A) and 2.653 ns (B). Release run r45 (fe_clk's gates raised,
       the ECO's clock round): skew 0.582 ns (slow) and 0.450 ns (fast), insertion 2.486 (A) and 2.669 ns (B).
   * - G2
     - Release 1.0 met skew only after the ECO's clock round mended the routed tree (1.08 ns before it), and the
       gated flow has no such round.
     - high
     - The gated tree is measured after routing first. A mending round, if needed, runs the release 1.0 ECO
       scripts on the gated work folder, and the run record says why.
     - ``tests/clock_skew`` on the routed gated database, with extracted parasitics. Run r39: release 1.0's clock
       round moved 259 gate copies a level down and was dropped; the tree crossed the SRAM rows and missed skew
       and insertion after routing. Run r42: the tree's lowest three levels are planned round the rows in the
       tree stage (``clock_tree_plan.tcl``), so no mending round runs; on gated2's placement the plan took the
       routed skew from 0.736 to 0.541 ns and the insertion from 2.856 to 2.685 ns (mode B).
   * - G3
     - The first gating step flattened the design before the flow did, which renamed 46 register families
       (``u_fifo.beat_word``, ``u_ahb.ahb_hrdata``, the Gray sources), so crossing constraints and sign-off's
       crossing entries matched nothing and two crossings lost their bounds.
     - high
     - Gating runs in each module and the flow flattens after it, as in release 1.1, so register names are
       release 1.1's.
     - No STA-0349 warning in the gated flow's logs (run r38); sign-off's sdc, constrained and crossings checks.
   * - G4
     - Bits 1 to 31 of each bank's write value register were gated by an enable that closes only on a
       forwarding read or an all-ones update, so it never closes while updates stream, and its 32-input test was
       timed to the gate's earlier clock on the forwarding loop, with the B_DIN hold path split across two trees.
     - medium
     - The banks are not gated (``CLOCK_GATE_SKIP_MODULES``).
     - The gated synthesis of run r38 has no gate in a bank; ``tests/clock_gates`` lists the gates.
   * - G5
     - The gates remove the enable multiplexers, so the gated netlist fills 50.9% of the frozen core, outside
       the specification's 52% within half a point, and the flow's tolerance was widened without saying so.
     - medium
     - The outline stays release 1.1's, as the chip needs. The miss is written down in the specification,
       listed as open and measured by the own check, which keeps the half point.
     - ``tests/utilization`` on the gated floorplan: 50.89% (run r38), fails, listed.
   * - G6
     - With the gates in place the stitcher put a lockup latch wherever a chain passed from one gate's
       registers to another's (50 latches against 5), so the chains' contents changed for the test program.
     - low
     - The gates are bypassed while the chains are ordered.
     - Run r38: eight chains of 607 and 608 registers with 5 lockup latches; ``tests/scan_shift`` on the gated
       database. The chains hold 4,857 registers against release 1.1's 4,833, so a test program is generated
       again (integration notes).
   * - G7
     - The power goals rest on no estimate of what the gates save, and some gated groups are enabled in every
       cycle of the stream.
     - low
     - A census of every gate's enabled share over the workload came before the layout (run r36).
     - ``power/census`` (run r36, and again on the final netlist); sign-off's power check on the gated database.
   * - G8
     - The sign-off configuration read the gated results through a hand-made link.
     - low
     - It reads ``build/gated``, where make writes them.
     - ``make signoff`` in a fresh clone.
   * - G9
     - fe_clk's 16 FIFO gates kept trees of their own, so the FIFO's 768 registers set fe_clk's mean arrival
       0.57 ns after the 50 symbol bus registers, which sign-off holds within 0.5 ns of it (run r39).
     - high
     - fe_clk's gates stay whole and hang two levels higher in its tree (``CLOCK_GATE_RAISE``), so their
       registers come about when the free ones do. Copying them to the leaves as core_clk's (run r42, trial x2,
       and run r43) met this too, but cost power (G11).
     - Sign-off's clocks check: 0.152 ns with the copies (run r43); 0.250 ns with the raised gates (runs r44 and
       r45, the release run).
   * - G10
     - A copy of ``sg13g2_slgcp_1`` driving six registers gave 141 to 164 ps of clock slew at the typical corner,
       over sign-off's 150 ps (runs r39, r41).
     - medium
     - Copies take four registers.
     - Sign-off's clocks check: 145.7 ps on trial x2 before the ECO (run r42), 145.8 ps in run r43, 129.1 ps in
       the release run r45 (fe_clk's gates whole).
   * - G11
     - Copies at the leaves keep the tree above them running in every cycle: with fe_clk's gates at the leaves and
       four registers a copy, 776 copies and 45 added leaf-driving buffers took the workload's clock network power
       from 16.60 mW (run r39) to 22.30 mW, over the 20 mW goal, and the total from 64.78 to 71.28 mW, over 70.
     - high
     - fe_clk's gates stay whole, hung higher in their tree (G9), so they keep cutting their trees; core_clk's
       stay at the leaves.
     - Sign-off's power check and goals: 71.25 and 22.26 mW with fe_clk's copies (run r43), 67.21 and 18.93 mW
       with its raised gates (runs r44 and r45), both goals met.
   * - G12
     - Trial x3's core_clk insertion delay from ref_clk was 2.706 ns routed and 2.709 ns after the repair round,
       over the 2.7 ns limit. The builder had left ``clkbuf_2_1_0_core_clk`` 344 um above its driver and both of
       its loads, and the latest sinks hang below it.
     - medium
     - An ECO clock round (``eco_clock_late.tcl``) moves a tree buffer that lies more than 200 um off the way from
       its driver to its loads onto its loads, where its sinks include the tree's latest and none of its
       earliest. It moved that one buffer.
     - ``tests/clock_skew`` after the round and the repair round: insertion 2.669 ns in mode B, skew 0.582 ns
       (runs r44 and r45).
   * - G13
     - The switching simulation on r43's routed netlist read bins 56 to 63 as X. Bank 7's write value register has
       no reset, and its own output reaches its input on two paths that meet again, so an X there stays X in
       four-state simulation where 0 and 1 give the same input, and the clear wrote X into the SRAM.
     - low (simulation only; the chip resolves it, and equivalence proves the netlist)
     - The bench asserts the reset inside every cell model whose reset is tied high while the design is in reset,
       and clears the SRAM models' output registers, so the run starts where the RTL run does. This also starts
       from 0 a flop that lost a reset it should have, which the switching run then no longer sees.
     - Switching simulation with delays on r44's netlist: 0 of 2048 counters differ; without the start values
       on r43's: 256 differ. Sign-off's equiv check for a lost reset, and since release 1.3 the runs from seeded
       random start values (``run_start_values.sh``): seeds 11 and 12 on r45's netlist give 0 differing, and a
       reset of the CODE register tied off is caught by seed 2 (63 counters) and missed by the zero run.

Release 1.3: spare cells
------------------------

The spare plan of the specification (Release 1.3 spare cells) was read against the requirements, the
specification, release 1.1's ECO scripts and record and release 1.2's flow and databases before release 1.3's
layout was made final, with probes on copies of release 1.2's placement and routed database. Rows M1 to M11 come
from that reading. The first plan (13 clusters of 39 spares, FIRM status) was changed by M1, M2, M3 and M6 before
the trial layout t1 started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - M1
     - The first kit was sized from 13 flops, but release 1.1's flag added 27 (three a bank, the sticky flop and two
       synchronizer flops), and one bank's part of it is about 38 gates in 2-input form. A channel cluster served
       two banks with 36 gates and 3 flops.
     - high
     - 42 spares a cluster with 4 flops, 2 clusters in each bank channel, 19 clusters: 798 spares, 76 flops.
     - ``tests/spare_cells`` counts the kit in every cluster and reports the spares and flops within 500 um of
       each group: PASS on r46's routed database, 798 spares; within 500 um, 126 (fifo) to 405 (solver) spares.
   * - M2
     - The hook before global routing frees every FIRM sequential cell, and the ECO rounds' legalization frees the
       PLACED ones, so FIRM spare flops would move after the tree.
     - high
     - Spares and tie cells are LOCKED (FIXED in the DEF), which no hook of the flow frees.
     - ``tests/spare_cells`` fails a spare that is not LOCKED or FIXED (bad input not_fixed, caught); every spare
       still LOCKED on r46's routed database after the ECO rounds.
   * - M3
     - The first insertion script tied only SIGNAL pins, so the spare flops' clock pins floated.
     - high
     - Every input other than a supply is tied.
     - ``tests/spare_cells`` fails a floating input (bad input input_floating, caught); the scan trace fails a
       spare flop whose clock is not tied (``tests/scan_shift/run_bad_input.sh``, case clocked_spare).
   * - M4
     - A fix that takes a spare flop needs a clock leaf, a reset net and for a splice a scan_en net with room
       under the fanout limit of 8. On release 1.2's database 605 of 681 scan_en nets drive eight loads, the
       decoder's clusters have no reset net with room within 150 um, and no cluster has a constant 1.
     - medium
     - The kit holds two ``sg13g2_buf_8`` that can start a new leaf or split a reset net, and a ``sg13g2_tiehi``
       for the reset of a register without one. The specification's procedure says so.
     - ``tests/spare_cells`` reports the nets with room within 150 um of each cluster, by clock, reset domain and
       scan enable.
   * - M5
     - Splicing a spare flop into a chain breaks the one-flop balance of the chains, needs a neighbour on the
       same clock tree (the kit has no lockup latch) and a new shift hop that meets hold.
     - medium
     - A new register stays off the chains unless the test program may change, as release 1.1's did; the
       specification lists what a splice needs.
     - Specification, A metal-only change. No splice was made.
   * - M6
     - The first pass-through cluster sat on the west stage column, and pushed the farthest stage flop to 58.1 um
       from the edge, against the 60 um of the floorplan check.
     - medium
     - Clusters keep 70 um from the core's edges.
     - Insertion log of r46: both pass-through clusters 72 um in from their centres, at x 79.7 to 130.6 and
       1984.3 to 2035.2 um. ``make check-floorplan-spares`` on r46: every stage flop within 60 um on the global
       placement with the spares; on the legalized placement ``u_pass_through.west_stage[6]`` lies 71.0 um from
       its edge, exactly as on release 1.2's r45 placement without spares, so the detailed placement of release
       1.2's flow moves it, not a cluster. Open: the sign-off timing of the pass-through passes with it.
   * - M7
     - The constraint check (unclocked registers) and the floorplan check's scan items would flag every spare flop.
     - low
     - Both checks leave out a flop that matches SCAN_SPARE_PATTERN only while its clock and every other input
       sit on a tie cell's net, as the scan trace does. The floorplan check's chain item follows the clock through
       the clock gates, which releases 1.2 and 1.3 need.
     - ``make check-setup-spares check-floorplan-spares`` on r46's placements: constraint check 10 of 10 and 9 of
       9 (76 spare flops left out), floorplan check 40 of 40 on the global placement and 39 of 40 on the
       legalized one (row M6). ``make check-spares-fails``: 5 of 5 bad inputs caught (floating clock, floating
       reset, clock on a clock net, a lockup latch removed behind a gate). Release 1.0's logs unchanged.
   * - M8
     - A fix must clear the do-not-touch mark of the spare and its tie net, or the database refuses the change.
     - low
     - Step 1 of the specification's procedure.
     - Seen in the spare check's bad inputs, which clear and set the mark around each edit.
   * - M9
     - Sign-off's structure, equivalence and rtl checks meet cells with tied inputs and open outputs, and flops held
       in reset with tied clocks.
     - medium
     - None planned: the cells drive nothing.
     - Sign-off of r46: structure, equiv, rtl, gatesim, crossings and lvs pass with the spares present, once the
       tie nets were named apart from their cells (a Verilog netlist cannot hold both names).
   * - M10
     - The spares add leakage, and the switching simulation forces start values into flops whose reset is tied
       high. Spare flops have their reset tied low.
     - low
     - None: leakage is about 0.5 uW at the slow corner for the first plan.
     - Sign-off's power check and the switching runs on release 1.3's database.
   * - M11
     - The release 1.3 aims (skew 0.55 ns, insertion 2.65 ns, hold 50 ps) are below release 1.2's figures (0.582
       ns, 2.669 ns, +0.048 ns) and nothing in the first plan gains margin. The own skew check judges at the
       requirements' limits.
     - medium
     - The row plan on every tree level, the root buffer beside the core clock mux, a feed buffer for ref_clk's
       own tree, a buffer stage for the earliest sinks in the ECO clock round and a hold round at 0.08 ns
       (``flow/spares.mk``). The aims are reported beside the limits.
     - ``tests/clock_skew``: with release 1.2's settings 0.615 ns of skew on the spares' placement (r46); with
       release 1.3's, 0.404 ns and 2.269 ns of insertion from ref_clk after the clock round (r48). Hold on r48:
       +0.042 ns after the repair round, +0.054 ns after the hold round's routing, in every mode; skew 0.405 ns
       and insertion 2.257 ns there. Release run r49 (sign-off and ``tests/clock_skew``): skew 0.401 ns and
       insertion 2.257 ns met; hold +0.037 ns at bank 4's SRAM ``B_DIN[8]``, under the 50 ps aim. Open.
   * - U1
     - Release 1.4 patches the RTL and constraints but not the testbench. Release 1.3's bench reads whole STATUS
       words in places (``STATUS after ahb_hresetn`` must read exactly SOURCE, ``STATUS after a write`` 0), so it
       fails as soon as such a read follows an uncorrectable codeword with no clear between. Nothing checks the
       flag itself: its rise within four hclk edges, its fall at a clear and in ``rst_n``, that ``ahb_hresetn``
       leaves it, and that it reads 0 in test mode. Mutants of the new RTL lines then survive.
     - high
     - A testbench patch in ``eco/uncorrectable``, written from the interface section by someone other than the
       RTL's author. It gives bit 4 a due value (1, 0 or either) as SATURATED has, and adds an uncorrectable
       codeword whose counter 16 was preloaded to 2^32 - 1, correctable codewords with 15 single-symbol runs and
       with one 15-symbol burst, a RS(528,514) codeword with L = 8 and eight roots, a clear and an ``rst_n`` reset
       after the flag is set, ``ahb_hresetn`` alone, and a MODE change between the codeword and the read.
     - Bench run ``uncorrectable`` of the release 1.4 copy (codes and modes, 20 MODE changes, test mode; written
       from the interface document before the RTL patch was read; seven hand-made RTL faults each failed it).
       Trial r52: sign-off bench 18 of 18, mutants and coverage pass on release 1.4's configuration. Closed on r52.
   * - U2
     - The new STATUS path misses hold at the fast corner. The synchronizer's second flop
       (``spare_ahb_1_sdfrbp_1_39``) hangs on the ungated leaf ``clknet_5_25__leaf_hclk_tree`` (clock at
       0.283 ns), while ``u_ahb.ahb_hrdata[4]`` sits behind the hclk gate ``_32992_`` (clock at 0.566 ns). Through
       Q_N, the NOR2, the NAND2 and the O21AI the data arrives at 0.445 ns against 0.505 ns required, a slack
       of -0.060 ns in mode A and in mode B. This was timed on the changed database of r49 with r49's
       fast-corner extraction and no wire on the new nets. Their routed wires (about 180 um) add some tens of
       picoseconds, which does not reach the 50 ps aim. Bit 3's gate of the same form carries ``hold21935``
       (0.248 ns) for this reason.
     - medium
     - Take one of the three ``sg13g2_dlygate4sd3_1`` of cluster ``ahb_1`` onto ``uncorrectable_seen_n``, between
       the second flop's Q_N and the NOR2. That delays only the new path, which has a whole hclk period of setup,
       and leaves the release paths into ``ahb_hrdata[4]`` as they are. The specification's gate table, the spare
       count and the touched-net count grow by one.
     - Trial r52 (``make change-paths-uncorrectable``, sign-off's extraction): hold at ``ahb_hrdata[4]`` +0.243 ns
       in modes A and B at the fast corner, +0.269 ns in shift; sign-off slack 75 of 75. Closed on r52.
   * - U3
     - The flag net runs about 520 um from ``spare_lower_left_1_sdfrbp_1_38`` to the D pin of
       ``spare_ahb_1_sdfrbp_1_38``, whose gate area is 0.2262 um2. At the kit's cumulative ratio of 200 on Metal2
       to Metal5, a wire that reaches that pin before it joins the driver may hold only 45 um2, about 226 um at
       0.2 um width. If the router lays the long run on a layer below the one that joins the driver, the net is
       over the rule. The route script then stops, and the plan has no repair, although a jumper is the
       specification's own fix.
     - medium
     - Run ``repair_antennas -jumper_only`` between ``global_route`` and ``detailed_route`` in
       ``eco_uncorrectable_route.tcl``. Only the touched nets have guides, and a jumper adds wires and vias
       alone. Then keep the check as it is.
     - The fault was real: routed to the D pin on a trial build before r52, the flag net was at 397 against 200 on
       Metal4, and the jumper repair found nothing to mend at global routing. The net now ends on a spare
       ``sg13g2_buf_8`` (U8 for the other net). Trial r52: the route step's antenna check 0 nets, sign-off antenna
       pass. Closed on r52.
   * - U4
     - Routed from the database with every other wire held as special wires, the detailed router crashed while it
       wrote its pin access points back (signal 11 in ``dbITerm::setAccessPoint``), after a clean route.
     - high
     - The route runs in a session of its own on a DEF of the held layout, and the routed nets are spliced into the
       DEF of the changed layout, which is read back with its do-not-touch marks (``splice_routes.py``).
     - ``make uncorrectable-eco`` in r52; ``tests/wire_hold`` on r52's DEF: 1 of 41,987 nets outside the change
       moved (U9). Closed on r52.
   * - U5
     - The held wires were taken from the wire path iterator, which gives segments and vias but not the router's
       RECT patches. The router did not see the patches, and sign-off found a Metal2 short and five Metal2 spacing
       violations between the change and held nets (r51; LVS reported the short too).
     - high
     - The hold step reads each held net's patches from the DEF and adds them to its special wires.
     - Trial r52: 65,371 patches held; sign-off routing 6 of 6, drc and lvs pass. Closed on r52.
   * - U6
     - Read back from DEF, every LOCKED cell of release 1.3 came back FIRM, so the spares lost their protection
       against later placement steps (``tests/spare_cells`` failed on r51).
     - medium
     - The change step writes the locked cells with the do-not-touch marks, and the last route step locks them
       again.
     - ``tests/spare_cells`` on r52: pass, 1,064 cells locked again. Closed on r52.
   * - U7
     - Three bench runs for the flag took the bench to 14 runs, over sign-off's 12, and the test-mode sequence
       toggled ``scan_clk`` while the design description gave it no period (sign-off bench, r51).
     - medium
     - The three sequences run in order as one run, ``uncorrectable``, and the copy's design description gives
       ``scan_clk`` 40 ns.
     - Trial r52: sign-off design 14 of 14, bench 18 of 18. Closed on r52.
   * - U8
     - ``upd_counter[4]``'s release net, routed again whole with a new branch, came 2.4% over the antenna rule on
       Metal4 (204.7 against 200, OpenROAD's check on the routed change of trial r52). Jumpers at global routing,
       with or without a 30% margin, and after detailed routing did not mend it.
     - medium
     - The head term takes ``upd_counter[4]`` from its flop's unused ``Q_N``, so its release net is not touched.
     - Trial r52: the route step's antenna check 0 nets, sign-off antenna pass. Closed on r52.
   * - U9
     - With every other wire held, the router found no clean way to the second synchronizer flop's ``Q_N`` pin
       past the held Metal2 wire of ``u_ahb.cw_binary_q[3]`` (one spacing violation after 20 iterations).
     - low
     - The route step frees such a neighbour and routes it with the change, and the record lists it. The wire check
       holds it to release 1.3's wiring and fails, which ``signoff/pending`` lists as ``wire_hold_uncorrectable``.
     - ``tests/wire_hold`` on r52's DEF: fails on this net alone, listed. Open.

Release 1.5: reset crossings and the clear after a cut codeword
---------------------------------------------------------------

Three faults were found in released 1.4: a clear that never ends when it meets a partly transferred codeword, and
two places where a flop of one reset takes data from a flop that the other reset clears asynchronously. The mends
and the metal-only plan (specification, Release 1.5 metal-only change) were then read against the requirements,
the released benches and release 1.3's databases, with a trial of the change on release 1.3's routed database before
its closure ECO. Rows F1 to F3 are the faults, F4 to F7 come from that reading, and F8 and F9 from run r56.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - Row
     - Finding
     - Severity
     - Mend
     - Test or run
   * - F1
     - Under a clear, the syndrome unit refuses a first beat but keeps its codeword open, waiting for beats that
       cannot come. The decoder never reports idle, zeroing never starts, and the slave answers every bin access
       with ERROR until ``rst_n``.
     - serious
     - The syndrome unit reports itself empty while a first beat waits under hold. The first beat, taken after the
       clear, starts the next codeword and abandons the open one.
     - Bench run ``clear`` of the release 1.5 copy (12 cut-codeword rounds, each of which hangs on release 1.4's
       copy), and the decoder unit bench's cut-codeword part. r56: the run passes in both sign-off runs of the
       final build.
   * - F2
     - The slave's bus flops, which ``ahb_hresetn`` resets, decode their next state from the hclk copy of
       ``rst_n``, which that reset clears between edges. Each flop can resolve the fall on its own, leaving
       HREADYOUT low in the idle state (the fabric stalls) or giving a one-cycle ERROR. The core's read value,
       cleared by ``rst_n``, meets the bus flops in the same way at a completing bin read.
     - serious
     - The hclk copy of ``rst_n`` asserts at an hclk edge (``ASSERT_ON_EDGE``) and resets MODE, CODE, the clear
       request, the codeword count and the slave's other core-side flops. ``op_rdata`` has no reset.
     - ``tb/unit/run_resets_unit.sh`` of the copy (four-state reset window at the address phase, launch and
       completion edges), and the clocks unit bench's check of the hclk copy's assertion edge.
   * - F3
     - The operation fields and the request toggle, reset by ``rst_n``, load on a launch decoded from the bus state
       and take the address-phase registers, all of which ``ahb_hresetn`` clears between edges. 45 flops resolve the
       fall on their own, so a mixed operation can reach the core. The register write strobe and index feed MODE,
       CODE and the clear request in the same way, and the index clears to MODE's.
     - serious
     - The address-phase registers have no reset, the fields load whenever no operation is outstanding, and only
       the request toggle reads the launch.
     - ``tb/unit/run_resets_unit.sh`` (launch and register-write edges).
   * - F4
     - The syndrome's flops lie 240 to 310 um from the nearest spare cluster. A mend in ``open``'s next state
       needs a new wire of that length into its D pin (0.2262 um2), which may hold only about 226 um on one layer
       under the antenna rule, the fault that release 1.4's row U3 met at 520 um.
     - high
     - Mask the syndrome's busy at the decoder's idle NOR4, beside cluster ``lower_left_2``, and start each long
       new net at a flop's unused ``Q_N`` and end it on a BUF8, an XNOR input or a mux select.
     - Trial on release 1.3's routed database: the route step's antenna check 0 nets. r56: 0 nets over the rule
       in both builds, and sign-off's antenna check passes.
   * - F5
     - The released decoder and clocks unit benches check the old behaviour: idle stays low while a cut codeword
       is open under hold, and the hclk copy of ``rst_n`` asserts at once. They fail on the mended design.
     - medium
     - The copy's testbench patch changes those two checks to the new rules, and each new check fails on release
       1.4's copy. The locked benches stay as they are and pass on release 1.0's sources in CI.
     - The copy's four unit benches in CI's release lane.
   * - F6
     - A separate bench run for the cut codewords takes the bench to 13 runs, over sign-off's 12.
     - medium
     - The cut-codeword rounds end the ``clear`` run.
     - Sign-off design and bench on the release 1.5 configuration.
   * - F7
     - The route step holds every other wire, and with release 1.4's three attempts the trial freed five
       neighbours (two scan enable nets) before it routed clean.
     - medium
     - Up to five attempts. Each freed neighbour is listed by ``tests/wire_hold``.
     - Trial: clean after three attempts. r56: the same five freed and clean after three attempts in both builds,
       listed as ``wire_hold_mends``.
   * - F8
     - The patched synthesis, which the proof netlist copies its cones from, waited for the patched copy only as an
       order-only prerequisite, and the flow's own synthesis rule follows the project's sources. A changed RTL
       patch therefore left the synthesis of the copy taken before it. In r56 sign-off's equiv found 66 registers
       behind the idle term different and gatesim hung bench run ``clear`` on ``files.synth``, while rtl passed.
     - high
     - The synthesis rule depends on the copy and removes its work folder first.
     - r56: equiv 6 of 6 and gatesim pass on the rebuilt proof netlist.
   * - F9
     - A spare tie-high cell has no pin connected in the released database, so sign-off's frozen check counts one
       that drives a net as an added cell. r56's first build took three as constants for the reset pins and failed
       the goal ``cells_added`` with 3.
     - high
     - The constants come from spare inverters whose inputs stay on their tie-low nets.
     - r56's final build: cells added 0, goals 12 of 12 in both sign-off runs.
