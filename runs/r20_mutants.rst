r20: mutant survivors after the second sign-off
===============================================

``signoff run signoff/cuesta_jta.toml --only bench,coverage,mutants`` with four jobs, on the RTL of commit 41007f1
(clock mux control flops on test-muxed clocks) and the bench of this record. The survivors of r17 were 12, 15
and 21 in the general draw and 90 and 92 in the control draw. Commit 41007f1 added two clock test muxes, which
moved the draw by one place at 11 to 14 and at 104 to 110. The core reset synchronizer bypass is now mutant 13,
mutant 11 is new, and the caught mutants 14 and 110 of r17 left the draw.

::

    PASS  bench        17 of 17 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 269 s
    figures: bench_cw_cycles_544=135.9 bench_bin_latency=231 bench_cw_cycles_528=132

Core reset synchronizer bypass (12, now 13)
-------------------------------------------

With the synchronizer bypassed, the core leaves reset at the release of ``rst_n`` instead of at the second core_clk
edge, and every later step of the release moves two cycles earlier. No run timed the release exactly: the bench
only required ``sym_ready`` to stay low for 250 fe_clk edges. The interface document (section Resets) now derives
the release from the RTL. ``sym_ready`` rises at the 269th fe_clk edge after the release, which is the 267th
core_clk edge, because core_clk restarts at the third. The bench times every release of ``rst_n`` in every run
(15 in the resets run, one in each other run) and fails unless ``sym_ready`` rises at exactly that edge. A scratch
probe on the core's internal signals agreed in all 25 releases: the core leaves reset after core_clk edge 2, the
clear ends at edge 264 and ``sym_ready`` rises at fe_clk edge 269.

On the mutant, every run now fails at its first release, for example::

    ERROR 2203.8 ns: switch: sym_ready rose at fe_clk edge 267 after rst_n rose, expected edge 269

The previous bench still passed all eleven runs on a scratch copy of the RTL with the same bypass.

The first sign-off run of the new check failed the bench's reset item ("rst_n is low for 0 to 0% of a run"). The
check then waited on ``negedge rst_n`` inside a forked task, and with that event control Verilator 5.046 no longer
woke other processes on edges of ``rst_n``, sign-off's reset probe among them. The check now tests ``rst_n`` as a
level at each fe_clk edge, and the second run passed with 0.0376 to 1.45% of each run in reset, as in r17.

Closing beat without the solver (92)
------------------------------------

The mutant lets the syndrome unit take a codeword's closing beat while the key solver still runs or holds a result.
That never happens, so no bench can see the mutant. Let codeword *k* close at edge T(k) with N(k) beats (136 or
132), and let the Chien search take its locator at edge take(k). Call W(k) = take(k) - T(k).

* The solver needs S cycles from the load to its first possible take: 57 for RS(544,514) and 25 for RS(528,514)
  at 24 multipliers (28 and 12 steps of two cycles, and one more), 29 and 13 at 48.
* The next codeword's beats all follow the closing beat, one a cycle at most, so T(k+1) >= T(k) + N(k+1) >= T(k) + 132.
* A search takes the waiting locator at its last group, so take(k) <= max(T(k) + S(k), take(k-1) + N(k-1)). The
  search only stalls at a last group while the previous codeword still has updates waiting. At most 16 are
  waiting, and they have at least 131 cycles. An AHB operation takes one slot from them, and the next one is
  granted at least seven cycles later (five in the bank pipeline and two in the request synchronizer), so at most
  19 slots are lost. Zeroing starts only on an empty decoder.
* Hence W(k) <= max(S(k), W(k-1) + N(k-1) - N(k)), and by induction W(k) <= 57 + 136 - N(k), that is 57 for an
  RS(544,514) codeword and 61 for an RS(528,514) one.

The solver is therefore free at least 71 cycles before the next closing beat. Its hold is real: an RS(528,514)
codeword behind an RS(544,514) one waits 35 cycles for the search. Errors do not lengthen it, because the solver
runs every step whatever the syndromes. A scratch probe over all eleven runs (1,046 codewords, the gapless CODE
changes of the code_change run included) measured W at most 57 and 60, at least 72 cycles from a take to the next
closing beat, no closing beat met by a busy solver and no search stall. The code_change run already streams gapless
codewords across four CODE changes in each mode, with up to t + 12 errors, so it was left as it is.

Bank select captured every cycle (90)
-------------------------------------

The mutant loads ``bus_bank`` from ``op_bin[5:3]`` at every edge instead of at the grant. This is not a question of
solver back-pressure. ``bus_bank`` is read at two edges, the slot at grant + 1 and the read value at grant + 5,
the edge at which ``op_ack_toggle`` changes. The slave changes ``op_bin`` only when it launches an operation, and
it launches one only once the previous acknowledge has passed its synchronizer into hclk. From the launch of the
granted operation until after grant + 5, ``op_bin`` therefore holds the value that the grant captured, and the
mutant reads the same bank. ``rst_n`` clears the slave's fields and the core's bank pipeline together, and
``ahb_hresetn`` touches neither. A scratch probe counted 9,453 grants over the eleven runs and no change of the
bank bits while one was in flight.

Preload data bit (21)
---------------------

The written reason in r05 (the inversion is applied at input and output alike) does not describe the mutated code.
The mutant inverts bit 26 at the register's output, and that output also feeds the register's own hold path. While
the value is held, the stored bit flips at every edge, so the bit that the banks see is wrong in the first and third
cycles after the load and right in the second and fourth. A bank uses ``preload_data`` only in stage 2 of a preload,
the fourth cycle after the load, when the bit is right, and no other operation can be granted before then. The
mutant is equivalent, but only because the value is used after an odd number of hold edges. A scratch probe found
all 861 preloads of the eleven runs in that cycle.

scan_out gate input (15)
------------------------

The claim holds. In the RTL the gate's input B is tied to 0 until scan stitching connects the chain, so the output
is 0 whatever input A does. After stitching, a stuck input A is a real fault, and only the scan shift test on the
netlist can show it.

New survivor (11)
-----------------

Mutant 11 clocks the ref_clk side of the core clock mux control from an inverted ref_clk. The enable then changes
while ref_clk is high, and each fall of the enable leaves a zero-width core_clk pulse in simulation (12 in the
switch run, 4 in the resets run, by a scratch probe). A zero-delay RTL run treats the pulse as one more ordinary
core cycle, so the bins stay right and the bench passes. Only a check of core_clk pulse widths on the netlist, as
in the switching simulation, can see it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 36 16 38

   * - Mutant
     - Change
     - r17
     - r20
   * - 12 (13)
     - core reset synchronizer bypassed as in test mode
     - survived
     - caught, every run fails
   * - 15
     - ``scan_out`` gate 3 input A stuck at 0
     - survived
     - survived, equivalent in the RTL
   * - 21
     - ``bus_data[26]`` inverted at the register output
     - survived
     - survived, equivalent (reason corrected above)
   * - 90
     - ``bus_bank`` captured every cycle
     - survived
     - survived, equivalent (proof above)
   * - 92
     - closing beat taken while the solver is busy
     - survived
     - survived, equivalent (proof above)
   * - 11
     - ref_clk side of the mux control on inverted ref_clk
     - not drawn
     - survived, new with commit 41007f1
   * - 14 and 110 in r17
     - ``u_fe_ack_sync`` clock stuck at 1 at the fe_clk test mux, syndrome ``open`` inverted
     - caught
     - not drawn
   * - 104
     - ``fe_enable`` stuck at 0
     - not drawn
     - caught
   * - general draw
     -
     - 27 of 30 (1 equivalent)
     - 27 of 30 (1 equivalent)
   * - control draw
     -
     - 18 of 20 (1 equivalent)
     - 18 of 20 (1 equivalent)

Coverage is unchanged: lines 100% (560 of 560), branches 97.8% (226 of 231).

Not checked
-----------

The proofs for 90 and 92 and the equivalence of 21 are written by hand and backed by simulation probes; the
mutant check left them undecided, and no formal proof was run. The release count was not run on a netlist. It
depends on the zero-delay order at fe_clk edge 266, where the core's ready flag changes at the same edge as the
first fe_clk synchronizer stage samples it. A run of the bench on the flow's synthesized netlist with the kit's
Verilog cell models failed at power-up (``sym_ready`` high and HREADYOUT low before the reset had acted), which was
not pursued, so sign-off's gatesim will be the first test of the count on netlists. Only the default mutant draw
was run. Mutant 11 is taken up in the next section.

core_clk pulse check (11)
-------------------------

Mutant 11 inverts the clock of the ref_clk half of the core clock mux control (the synchronizers, ``ref_ack`` and
``ref_enable`` behind ``u_ref_ctl_mux``). ``ref_enable`` then changes at the rising edge of ref_clk instead of the
falling one, so every fall of the enable cuts that edge's core_clk pulse to zero width. The core still sees one
ordinary edge, and no run of the bench looked at core_clk, so every run passed.

The bench now measures every high and low phase of core_clk and fails on one shorter than the faster source's high
time, the limit in the specification (section Clocking). Each half period of the bench clocks is rounded to the
1 ps precision, so the limit is taken one step lower, 3.635 ns in every run because ref_clk is never slower than
fe_clk there. A stop while the mux switches is longer than either source's low time and passes. The check also fails
on an unknown core_clk while ``rst_n`` is released. It is armed at the first release of ``rst_n``, because the
enables start random, and its failures are counted as an item of their own beside the bench, symbol bus and AHB
protocol counts.

core_clk has no name in the flattened netlist that the mutant runs simulate, but the test mux cell keeps its
instance name ``u_clock_reset.u_core_mux.u_test_mux.u_mux`` there and in the RTL. A probe is therefore bound to
every ``sg13g2_mux2_2`` cell and watches the one with that path, and a marker bound to ``cuesta_clock_reset`` tells
the RTL apart from a netlist. The gatesim netlists are flattened to assignments and have neither, so there each run
prints ``core_clk check not run`` and the check stands down. In the RTL, or with mux cells of which none matches,
the run fails instead.

On a scratch copy of the RTL with the same inversion, the switch, resets and ahb runs fail and the other eight
pass::

    ERROR 6722.2 ns: switch: core_clk high for 0.000 ns, shorter than the 3.635 ns allowed
        77.634 us  switch: core_clk: 10263 high and 10262 low phases, shortest 0.000 and 3.636 ns, 12 short, 0 unknown
       109.874 us  resets: core_clk: 14445 high and 14445 low phases, shortest 0.000 and 3.636 ns, 4 short, 0 unknown

On the real RTL all eleven runs pass, with the shortest phases at 3.636 ns (runs on ref_clk) and 3.765 ns (mode A
runs). The same two results came from the bench built on the mutant runs' flattened netlist, with the mutant off and
on. Sign-off on this bench::

    PASS  bench        17 of 17 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 287 s
    11,all,caught,test=ahb,rtl/cuesta_clock_test_mux.sv:10: u_clock_reset.u_core_mux.u_ref_ctl_mux.clk_func inverted ...

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Before
     - After
   * - mutant 11
     - survived
     - caught (ahb run, one zero-width pulse)
   * - general draw
     - 27 of 30 (1 equivalent)
     - 28 of 30 (1 equivalent)
   * - control draw
     - 18 of 20 (1 equivalent)
     - 18 of 20 (1 equivalent)
   * - survivors
     - 11, 15, 21 and 90, 92
     - 15, 21 and 90, 92
   * - coverage
     - lines 100%, branches 97.8%
     - lines 100%, branches 97.8%

The eleven runs took 6.6 s of CPU in this sign-off against 8.1 s in the first one, so the check costs no
measurable time.

The design check fails with this bench, because the sign-off requires a bench that does not reach inside the
design::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/cuesta_jta_tb.sv:2050 bind
            sg13g2_mux2_2, tb/cuesta_jta_tb.sv:2062 bind cuesta_clock_reset

No port shows core_clk, so a check that keeps to the pins cannot see the mutant. The probe was therefore taken out
of the bench again, and the general draw stays at 27 of 30 with 11 surviving.

The clock unit bench, which the sign-off's mutant draw does not run, does catch it. On a scratch copy of the RTL
with the same inversion, ``tb/unit/run_clocks_unit.sh 1`` gives 24 passed, 1 failed::

    FAIL core_clk_pulses: 29598 rises, shortest high 0.000 ns, shortest low 3.625 ns, 41 short, 0 unknown, 0 wrong source

and on the real RTL 25 passed. The gate-level switching simulation (``tests/switching``) checks core_clk's pulse
widths on the routed netlist too. Mutant 11 stays a survivor of the sign-off's draw, with those two tests named as
its cover.
