r34: the release run of release 1.1
====================================

A fresh clone of commit 8c547cd with an empty build folder, at 8 threads::

    git clone <project> rel2 && cd rel2 && git checkout 8c547cd
    make signoff NUM_CORES=8
    signoff run signoff/cuesta_jta_saturation.toml --release --out build/signoff_release

``make signoff`` built release 1.0 from synthesis through the flow and its closure ECO, then release 1.1's patched
copy, its synthesis and merged netlist and the saturation ECO on the new release 1.0 database, and ran both
sign-offs and both sets of own checks. The ``--release`` run started once release 1.1's GDS existed, beside make's
own sign-off of it. The locked files sat beside the clone, so lock was judged. A ``make ci`` in another fresh clone
and two mutant draws ran on the same machine during the flow, so the stage times below are longer than on a quiet
machine.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Flow, synthesis to ``6_report`` of the base variant
     - 95 min (global placement 583 s, global route 1510 s)
   * - Closure ECO (clock round and repair round)
     - ended 41 min later
   * - Release 1.1 ECO (edit, route, repair, route, report, GDS)
     - ended 53 min later, 3 h 00 min from the start
   * - ``signoff run signoff/cuesta_jta.toml``
     - ``SIGNOFF PASS cuesta_jta: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - Own checks on release 1.0
     - 6 passed: clock_skew, utilization, scan_shift, four_state, switching, sram_timing
   * - ``signoff run signoff/cuesta_jta_saturation.toml``
     - ``SIGNOFF PASS cuesta_jta_saturation: 31 passed; not applicable: rebuilt, levels, faults``
   * - Own checks on release 1.1 (``make own-checks-saturation``)
     - 6 passed: clock_skew, utilization, scan_shift, sram_timing, four_state, switching
   * - ``signoff run signoff/cuesta_jta_saturation.toml --release``
     - ``SIGNOFF PASS cuesta_jta_saturation: 31 passed; not applicable: rebuilt, levels, faults``, report marked
       as a release, after 3 h 24 min
   * - ``make signoff`` as a whole
     - exit 0 after 3 h 34 min

Both databases against their earlier runs
-----------------------------------------

Release 1.0 rebuilt from nothing: 121 of the 122 figures of its report equal r32's, which equal r30's. The one
that differs is the RTL simulation's run time (8.4 s in r32, 8.8 s here). The record check passed (20 of 20).
The own checks gave r30's figures: core_clk skew 0.530 ns (slow) and 0.407 ns (fast), insertion 2.502 ns (mode_a)
and 2.619 ns (mode_b), utilization 52.33% and 57.63%, 24 switches with shortest pulses of 3.666 and 3.606 ns and
0 of 2048 counters differing.

Release 1.1 built on it: 126 of the 127 figures equal r33's (the RTL simulation's run time differs), and the
``--release`` report's equal the make run's in the same way. The frozen check found no change to ports, pins, pin
order, outline or placement, with the ECO's own figures::

    cells_added 210 (at most 340), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 801 (at most 1200)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner unless named
     - Release 1.0 (r34, equal to r30)
     - Release 1.1 (r34, equal to r33)
   * - Setup mode_a / mode_b / shift
     - +0.341 / +0.085 / +17.095
     - +0.336 / +0.079 / +17.084
   * - Hold slow / typical / fast, worst over the modes
     - +0.157 / +0.144 / +0.050
     - +0.213 / +0.136 / +0.049
   * - core_clk skew slow / fast
     - 0.530 / 0.407
     - 0.529 / 0.419
   * - core_clk insertion mode_a / mode_b
     - 2.502 / 2.619
     - 2.501 / 2.623
   * - Power, IR drop
     - 81.0 mW, 0.17%
     - 81.4 mW, 0.17%
   * - Utilization routed
     - 57.63%
     - 57.76%

The worst slow-corner hold path is the same in both databases, bank 6's ``write_value[0]`` to its SRAM's
``B_DIN[0]``, and its slack is 56 ps larger in release 1.1. The cause was not traced.

Views
-----

``make views-saturation VIEWS_RUN=r34`` then wrote release 1.1's hand-off views from this database, run from the
project's checkout at commit 5ecfbbd with ``WORK_HOME`` and ``SAT_COPY`` set to the clone's folders. The six
Liberty models passed their check against flat timing::

    check_mode_a_slow: VIEWS CHECK compared 1008 arcs, largest difference 5.1 ps, tolerance 10.0 ps
    check_mode_a_fast: VIEWS CHECK compared 1008 arcs, largest difference 4.9 ps, tolerance 10.0 ps
    check_mode_b_slow: VIEWS CHECK compared 1008 arcs, largest difference 5.1 ps, tolerance 10.0 ps
    check_mode_b_fast: VIEWS CHECK compared 1008 arcs, largest difference 4.9 ps, tolerance 10.0 ps
    check_shift_slow: VIEWS CHECK compared 1038 arcs, largest difference 5.8 ps, tolerance 10.0 ps
    check_shift_fast: VIEWS CHECK compared 1038 arcs, largest difference 5.1 ps, tolerance 10.0 ps

The pin and timing sheet's tables, generated from these views into a scratch copy of the sheet, differ from
release 1.0's (r30) by 1 to 2 ps in the pass-through figures and in the sym_ready flop's insertion in shift at
the fast corner. The sheet in the repository keeps release 1.0's.

What r34 did not do: the bench cases added after 8c547cd (MODE writes against a lost update, the flag in mode B,
register read-back against HWDATA) were not part of this run; they ran in sign-off's function groups on the later
commits (README).
