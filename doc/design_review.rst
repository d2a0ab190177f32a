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
     - skew and insertion script (``tests/clock_skew``) on the routed database in each mode and corner.
   * - D4
     - A bank's read-change-write loop ran from the forwarding select through its fanout buffers into the
       increment, 1.25 ns short at global routing.
     - serious
     - Each forwarding candidate is a flop and is incremented ahead of the select.
     - sign-off timing at the slow corner; bins unit bench and bench runs ``race`` and ``saturate``.
