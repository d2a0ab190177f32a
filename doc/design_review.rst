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
