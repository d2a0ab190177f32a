r57: release run of release 1.5
===============================

r57 is ``make signoff NUM_CORES=8`` in a fresh clone of commit c5c3d1c, with nothing built and no record brought in.
It built release 1.3 from synthesis (``spares-eco``, the thread count that r49 used), the release 1.4 change on it
(``uncorrectable-eco``) and the release 1.5 change on that (``mends-eco``), and judged release 1.5: ``signoff run
signoff/cuesta_jta_mends.toml`` and the run with ``--release`` side by side, every own check of release 1.5, and the
constraint and floorplan checks on the placement that release 1.5 keeps (release 1.3's). It did not judge releases
1.3 and 1.4; r49 and r55 did. Other work shared the machine for parts of the run: a CI run, timing reports and the
standard cell model probe of run record r56.

The clone lay in a folder with no lock folder beside it, so the ``lock`` check of both sign-off runs of ``make
signoff`` was not applicable (``N/A lock  there is no ../shared/lock, so nothing was compared``), and each run
counted 30 passed where r56's counted 31. After the run, with the lock folder put beside the clone, ``signoff lock``
gave ``LOCK PASS`` (0 of 15 locked files missing or changed, 0 pending rows off the locked list), and both sign-off
runs were made again in the same clone on the same build, side by side, each with its own ``--out``, in 32 min
(15:21 to 15:53, beside a CI run)::

    SIGNOFF PASS cuesta_jta_mends: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cuesta_jta_mends: 31 passed; not applicable: rebuilt, levels, faults   (--release, record 20 of 20)

Their ``report.json`` files equal those of ``make signoff``'s runs key by key but the lock check, the run times, the
output paths in messages and the bench's simulation time. The commits after c5c3d1c touch none of the locked
files.

Times, from the logs' dates:

========================================  ===========  ==========================
Step                                      Took         Ended
========================================  ===========  ==========================
release 1.3 built from synthesis, to GDS  3 h 59 min   07:22:43
release 1.4 change, routed, to GDS        12 min       07:34:41
release 1.5 change, routed, to GDS        29 min       08:03:15
both sign-off runs, side by side          29 min       08:32:26
own checks (switching the longest)        35 min       08:38:35
``make signoff``, all of it               5 h 15 min   exit 0 at 18,887 s
========================================  ===========  ==========================

The own checks ran beside the sign-off runs, from 08:03.

Releases 1.3 and 1.4 rebuilt
----------------------------

``sha256sum`` on the rebuilt final DEFs::

    6ca0f9fb8c38cdcb738457cf1e21f8bbf0520d8d1a57e8496efd83826e867989  build/spares/.../eco/6_final.def
    efd6cae1bafe08056a80d59df42f9582e202d2ff4a093ad6591024e43ae214fd  build/uncorrectable/.../uncorrectable/6_final.def

These are r49's release 1.3 and r55's release 1.4. Release 1.3's closure ECO ended its hold round at ``ECO routed
fast hold worst 0.0369`` at bank 4's SRAM ``B_DIN[8]``, and release 1.4's route step freed
``u_ahb.cw_binary_q[3]`` on its second attempt, as in r55.

Release 1.5 built
-----------------

The change's route step took r56's course::

    attempt 1: 7 routing violations, 0 antenna nets; freed _12680_
    attempt 2: 1 routing violation, 0 antenna nets; freed _10903_
    attempt 3: 0 routing violations, 0 nets over the antenna rule

The second attempt routed 43 nets, four of them freed neighbours (``_12680_``, ``net18677``,
``scan_en_tree_0_208_out``, ``scan_en_tree_0_214_out``), and the third the fifth too. ``sha256sum`` on the final
DEF::

    f62bf6f4ff72a7a2d835fe00498189f4abea864518f4da5173313c8820e4233d  build/mends/.../mends/6_final.def

This is the SHA-256 of r56's final build, so r57 built r56's database exactly. The GDS files differ in 1,912 bytes,
their cell headers carrying the date of writing; KLayout's layout comparison (``LayoutDiff``, in a short script run
by hand and not committed, which reports release 1.4's GDS against release 1.5's as different) finds them equal. The
merged netlists of the proof synthesis differ only in their source-path attributes (``diff`` without them). The
pictures, views, pin sheet, change paths and standard cell model probe that r56's database gave are therefore those
of r57's; they were not made again.

Sign-off
--------

The verdict lines of ``make signoff``, as printed::

    === verdict of release 1.5
    cuesta_jta_mends: SIGNOFF PASS cuesta_jta_mends: 30 passed; not applicable: lock, rebuilt, levels, faults
    cuesta_jta_mends_release: SIGNOFF PASS cuesta_jta_mends: 30 passed; not applicable: lock, rebuilt, levels, faults
    ...
    OWN CHECKS OPEN mends: 10 passed; open: check_floorplan, wire_hold
    releases 1.5: pass
    make signoff rc 0 after 18887 s

Both runs: frozen 9 of 9 with 0 changes, goals 12 of 12, and in the run with ``--release`` the record 20 of 20. The
figures line of the plain run::

    figures: bench_cw_cycles_544=135.9 bench_bin_latency=231 bench_stream_start_ns=2574.1 bench_stream_end_ns=2.1252e+05
    bench_cw_cycles_528=132 synth_cells=28094 die_area_um2=2.8005e+06 core_area_um2=2.7263e+06 cell_area_um2=7.821e+05
    wire_length_um=3.2389e+06 power_mw=67.748 period_ns=7.5294 setup_slack_ns=0.48027 hold_slack_ns=0.036899
    timed_endpoints=29815 exceptions=34 excepted_endpoints=752 max_delays_ns=34.802

Every value of both runs' ``report.json`` equals r56's final judging, compared key by key with a short Python script
run by hand and not committed, but the checks' run times, the paths in messages, the bench's simulation time
(``rtl_simulation_s`` 14.65 s against 11.32 s), the input checksums of the GDS and the merged netlist (above), and
the lock check (above). The mutant draw's survivors are r56's (10, 11, 15, 21, 91 and 93).

Own checks
----------

Each own check's log equals r56's but for paths, run times and the order of lines from cases run side by side, and
the release base check's message (a message change in r56's course):

=====================  ======  ======================================================================
Check                  Result  Figures
=====================  ======  ======================================================================
clock_skew             PASS    core_clk skew 0.401 ns slow, 0.236 ns fast
clock_gates            PASS    384 gates
utilization            PASS    51.58%, spares counted
scan_shift             PASS    3 of 3
sram_timing            PASS    as r56
four_state             PASS    as r56
switching              PASS    0 of 2048 differ from zero and seeds 11 and 12; pulses 3.676 and 3.596 ns;
                               35 min 20 s
check_setup            PASS    10 of 10
check_floorplan        OPEN    39 of 40; the pass-through stage flop 71.0 um from its edge, listed
spare_cells            PASS    798 spares, 31 used, 767 free
wire_hold              OPEN    42,008 nets compared, 41 in the change, 5 outside it changed (r56's five),
                               listed
release_base           PASS    release 1.4 rebuilt from nothing has r52's SHA-256
=====================  ======  ======================================================================

The two OPEN checks fail on their listed rows and nothing else; ``make signoff`` exits 0 only because each has its
row in ``signoff/pending``. Those rows' reasons name r56; r57 fails them on the same nets and the same flop.

Not run in r57
--------------

Releases 1.3 and 1.4's own sign-off (their release runs are r49 and r55), the hand-off views, the pin sheet, the
pictures, ``make change-paths-mends``, ``make liberty-probe-mends`` and ``tests/metal_eco``: r57's database equals
r56's, on which the first five ran. CI ran apart from r57.
