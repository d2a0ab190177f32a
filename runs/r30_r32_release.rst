r30 to r32: the release runs
============================

All three ran in one clone, ``rel1``, made from commit 5ddfa5d with an empty build folder and ``HOME`` set to an
empty folder, at 8 threads (``NUM_CORES = 8``).

- ``make signoff`` at 5ddfa5d built the flow from synthesis to ``6_final`` of the base variant. Its extraction
  equals r19's line for line (only the date differs), so r24 and r27 to r29, which started from r19's database,
  started from this one. The run was stopped when it began the old ECO.
- r30: the clone was advanced to commit 3dd3ffb (ECO scripts only) and ``make signoff`` ran again. Make built the
  ECO's two rounds, the final report and the GDS, and ran the whole sign-off and the own checks. No flow stage
  was built again.
- r31: the clone was advanced to the commit that empties ``signoff/pending``, and ``signoff run
  signoff/cuesta_jta.toml --record`` ran on the same files.
- r32: the clone was advanced to the release commit, and ``make signoff``, ``make views pin-table`` and ``signoff
  run signoff/cuesta_jta.toml --release`` ran.

ECO of r30
----------

The ECO's own report lines (``logs/.../eco``), slack in ns from the flow's constraints with both corners loaded::

    clock round routed:  slow setup +0.0924, slow hold +0.0619, fast hold -0.2794 (64), slew 19, capacitance 15
    repair round:        54 delay cells, 21 nets buffered for slew, 16 for capacitance, 0 left
    repair routed:       slow setup +0.0846, slow hold +0.1572, fast hold -0.0374 (1), slew 0, capacitance 0
    antenna:             6 nets over the rule after the first route, 0 after one repair round

The clock round moved 19 buffers and 16 registers and regrouped 50 nets, as in r29. The one hold miss left in the
ECO's own timing is the scan input of bank 6's ``s2_forward_hit`` flop at the fast corner. With the fast corner
alone loaded, the same path (from ``scan_in[3]``) meets hold by 0.54 ns: the generated scan clock takes the slow
corner's latency in a two-corner session. Sign-off, one corner at a time, met hold everywhere.

Sign-off of r30
---------------

Every check of the design passed. The verdict was SIGNOFF FAIL: the five pending rows (slack, electrical,
clocks, antenna, and the own clock-tree check's row) had nothing left under them, which the tool fails until they
are removed, and the record check compared with r26's figures (setup 0.0846 against -0.0893). Figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r25 (r24's database)
     - r30
   * - Setup, mode_a / mode_b / shift, slow
     - +0.167 / -0.089 / +17.083
     - +0.341 / +0.085 / +17.095
   * - Hold, worst, slow / typical / fast
     - +0.171 / +0.153 / -0.009 (shift)
     - +0.157 / +0.144 / +0.050
   * - Capacitance, slew, clock slew misses
     - 2, 0, 1
     - 0, 0, 0
   * - Antenna nets
     - 2
     - 0
   * - core_clk skew / insertion (own check, mode_b slow)
     - 1.078 / 3.065
     - 0.530 / 2.619
   * - Power, IR drop
     - 82.2 mW, 0.26%
     - 81.0 mW, 0.17%
   * - Utilization routed
     - 57.8%
     - 57.8%

The flow's last slack against sign-off's, slow corner setup: the ECO read +0.0846 ns, sign-off +0.0846 ns in
mode_b (the flow's constraints time mode B's periods).

r31: sign-off with the pending list emptied
-------------------------------------------

``signoff run signoff/cuesta_jta.toml --record`` on r30's files at commit bf3ee97, which empties
``signoff/pending``. The tool's last line::

    SIGNOFF PASS cuesta_jta: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

record was not applicable because the run wrote its 18 figures to ``runs/signoff.csv`` instead of comparing
them. Its figures equal r30's: setup +0.341 (mode_a), +0.085 (mode_b), +17.095 (shift) at the slow corner, hold
+0.050 at the fast corner, power 81.0 mW, IR drop 0.17%.

r32: the release run
--------------------

The clone was advanced to the release commit 9e3b152. Make found every flow and ECO stage up to date (their
inputs are unchanged since r30), so ``make signoff`` ran the whole sign-off and the own checks; the hand-off
views were removed first and rebuilt from nothing with ``make views pin-table VIEWS_RUN=r32``; then ``signoff run
signoff/cuesta_jta.toml --release`` ran on the same files.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make signoff``: sign-off
     - ``SIGNOFF PASS cuesta_jta: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` (record
       passed: every main figure within 2% of r31's)
   * - ``make signoff``: own checks
     - 6 passed, 0 failed (clock_skew, utilization, scan_shift, four_state, switching, sram_timing)
   * - ``make views``
     - six Liberty models, largest difference from flat timing 5.0 ps (modes A and B) and 5.7 ps (shift); LEF,
       netlists, SPEF, mode SDCs, GDS
   * - ``make pin-table``
     - the generated tables equal r30's in every figure; only the run name differs
   * - ``signoff run --release``
     - ``SIGNOFF PASS cuesta_jta: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``; report
       marked as a release

Comparison with the README: the 122 figures of r32's report equal r30's, which the README quotes, except the RTL
simulation's run time (9.5 s in r30, 8.4 s in r32). lock was not applicable in the clone, which sits outside the
project's folder; ``signoff lock`` in the project's own checkout passes (0 of 1 locked files missing or
changed). No [frozen], [[rebuilt]], [[fault]] or hardened level is configured, so those checks had nothing to
judge.

What r32 did not do: it did not build the flow or the ECO again, and no clone of the release commit was built from
nothing. The flow stages of the clone were built from 5ddfa5d and the ECO from 3dd3ffb; the files that those
stages read are the same in 9e3b152.
