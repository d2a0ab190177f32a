r33: release 1.1, the saturation flag ECO
=========================================

Release 1.1 adds STATUS.SATURATED as an ECO on the routed release 1.0 database (the closure ECO's result of r30,
in the clone that built it). The sources are the patches of ``eco/saturation`` applied to a copy, the ECO is
``make eco-saturation`` at 8 threads in the main checkout's work folder, and the sign-off is
``signoff run signoff/cuesta_jta_saturation.toml --record`` with the own checks (``make own-checks-saturation``).

First attempt: a stale start database
-------------------------------------

The first complete ECO (about 56 minutes) was built on the work folder's own ``eco/6_final.odb``, a database left
by an earlier closure ECO trial, not on the release database. Its sign-off showed that at once: core_clk skew
1.103 ns and insertion 2.966 ns (the tree before the clock round), a clock slew miss and a setup miss on bank 1's
SRAM read path that the release does not have. The work folder now takes the base and ECO stages from the release
clone, and the run was repeated. Three faults of the ECO itself came out of the first attempt and were fixed before
the repeat:

- Equivalence failed on ``u_ahb.ahb_hrdata[3]`` alone. The STATUS read term took the idle bus state from its
  one-hot bit, where synthesis decodes the default branch as none of the other three bits set. The two agree in
  every reachable state and differ in the others, which the check compares. The term now decodes idle as
  synthesis does.
- Against the patched synthesis, equivalence left ``u_decoder.u_chien_search.flags[1]`` to ``[3]`` undecided:
  synthesis maps the flat top as a whole and restructured the Chien search, which the patch does not touch. The
  configuration now proves the database against the release synthesis merged with the patched synthesis's cones
  of the 27 added registers and ``ahb_hrdata[3]`` (``merge_netlist.py``, 310 cells); equivalence then passed in
  35 s. The rtl check compares the database with the patched RTL.
- Electrical failed on fanout: 33 release nets went from eight loads, the Liberty limit, to nine or more. The new
  flops had been put on the banks' reset nets, and the bank terms tapped selects and candidates that already drove
  eight loads. Clock and reset nets for the new flops are now chosen with room, or are a copy of a sibling buffer
  on the parent net, and the repair round splits a tapped release net with a buffer that takes the change's loads
  and the release load with the most setup slack.

The repair round also buffers the change's nets near a slew or capacitance limit (bank 6's all-ones NOR drove
2.62 ns for a limit of 2.51 in the first round).

Second attempt: on the release database
---------------------------------------

The repeat started from r30's database, and its start timing equalled sign-off's release figures (ECO log: setup
+0.0846 ns at the slow corner, no slew or capacitance miss). Its sign-off passed every check but one: electrical
failed on port buffers, 18 AHB inputs and ``test_mode`` meeting the change's gates with no buffer between. On
release 1.0 each of these ports drives a single delay cell, the hold repair's, which served as its buffer, and the
change read the port net itself. The change now reads the output of that cell. The rest of that sign-off passed,
equivalence, frozen (no start cell moved or removed), slack in every mode and corner, clocks, routing, DRC and LVS
among them, with cells_added 211 and nets_rerouted 820.

Final run
---------

The third database differs from the second only in the STATUS decode's inputs. Its ECO took 56 min 29 s at 8
threads (``make eco-saturation``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Round
     - What the log gives
   * - edit (``eco_saturation.tcl``)
     - 161 cells of the flag; 7 clock buffers (bank 2, 3 and 7 flops on leaves with room, the rest on copies of a
       sibling leaf buffer); 10 reset buffers; 178 cells added, 542 nets touched, 364 wires destroyed
   * - first routing
     - 776 s, 7 nets over the antenna rule, 17 diodes, 658 s again, 0 violations
   * - repair (``eco_saturation_repair.tcl``)
     - 26 release nets split at the fanout limit: 23 with a scan input and one with a hold delay cell, 36.9 to
       38.8 ns of setup slack, and the two reset parent nets that the new reset buffers hang on, each with an
       antenna diode of the first routing; 4 hold delay cells, 2 nets buffered for slew; 32 cells added
   * - second routing
     - 643 s, 3 nets over the antenna rule, 6 diodes, 587 s again, 0 violations

The ECO's own timing of the start database, two corners in one session, read +0.0846 ns of setup at the slow corner
(sign-off's release figure) and its known -0.037 ns on one scan input at the fast corner; of its result, +0.0818 ns
and -0.039 ns on that input. Sign-off, one corner at a time, follows.

``signoff run signoff/cuesta_jta_saturation.toml --record``: **SIGNOFF PASS**, 30 passed (rebuilt, levels,
faults and record not applicable). Frozen: ports, pins, pin order, outline and placement unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Goal (estimate times two)
     - r33
   * - cells_added
     - at most 340
     - 210
   * - nets_rerouted
     - at most 1,200
     - 801
   * - cells_moved, cells_removed
     - 0
     - 0, 0

Slack before (release 1.0, r30) and after (r33), in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - mode_a, r30
     - +0.341
     - +2.069
     - +2.661
     - +0.157
     - +0.149
     - +0.050
   * - mode_a, r33
     - +0.336
     - +2.072
     - +2.663
     - +0.213
     - +0.136
     - +0.051
   * - mode_b, r30
     - +0.085
     - +1.888
     - +2.467
     - +0.157
     - +0.149
     - +0.050
   * - mode_b, r33
     - +0.079
     - +1.888
     - +2.467
     - +0.213
     - +0.136
     - +0.051
   * - shift, r30
     - +17.095
     - +18.123
     - +18.727
     - +0.157
     - +0.144
     - +0.050
   * - shift, r33
     - +17.084
     - +18.117
     - +18.724
     - +0.213
     - +0.136
     - +0.049

Own checks on the r33 database (``make own-checks-saturation``, in the patched copy): clock skew 6 of 6 (core_clk
skew 0.529 ns slow and 0.419 ns fast, insertion 2.501 ns in mode A and 2.623 ns in mode B, ref_clk skew 0.185 ns),
utilization (52.33% at the start, 57.76% routed), scan shift 3 of 3 cases, SRAM wrapper timing and four-state
pass; the switching simulation passes with 24 switches under traffic, shortest core_clk pulses
3.666 ns high and 3.606 ns low, and 2048 counters equal to the model (32 min 19 s).


Not done
--------

- The ECO was built in the main work folder on r30's database; ``make signoff`` from a fresh clone of the
  release commit, building both databases from nothing, and ``signoff run --release`` on release 1.1 were not
  run.
- The flag is checked by the bench in mode A only, and no bench case times a MODE change against a lost update.
- Release 1.1's hand-off views were not built.
