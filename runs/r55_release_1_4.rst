r55: release run of release 1.4
===============================

r55 is ``make signoff NUM_CORES=8`` in a fresh clone of commit f3bbda8, with nothing built and no record brought in.
It built release 1.3 from synthesis (``spares-eco``, the thread count that r49 used), then the release 1.4 change on
it (``uncorrectable-eco``), and judged release 1.4: ``signoff run signoff/cuesta_jta_uncorrectable.toml`` and the run
with ``--release`` side by side, every own check of release 1.4, and the constraint and floorplan checks on the
placement that release 1.4 keeps (release 1.3's). It did not judge release 1.3 or the earlier releases; r49 did.
The machine was otherwise quiet.

Times, from the logs' dates:

========================================  ==========  =============
Step                                      Took        Ended
========================================  ==========  =============
release 1.3 built from nothing, to GDS    3 h 56 min  03:34:54
release 1.4 change, routed, to GDS        12 min      03:46:48
both sign-off runs, side by side          29 min      04:15:31
own checks (switching the longest)        38 min      04:24:31
``make signoff``, all of it               4 h 45 min  exit 0 at 17,136 s
========================================  ==========  =============

Release 1.3 rebuilt
-------------------

``tests/release_base``, one of release 1.4's own checks, on the rebuilt final DEF::

    release base: SHA-256 6ca0f9fb8c38cdcb738457cf1e21f8bbf0520d8d1a57e8496efd83826e867989, released 6ca0f9fb8c38cdcb738457cf1e21f8bbf0520d8d1a57e8496efd83826e867989
    release base: the rebuilt release 1.3 database equals the released one

So r55's release 1.3 is r49's byte for byte, as r54's was.

Release 1.4 built
-----------------

The change's route step took the same course as in r52: the first attempt with every other net held (41,927 nets
as 547,641 special shapes and 65,372 patches, 41 nets to route) ended with 2 violations, so the second attempt
freed ``u_ahb.cw_binary_q[3]`` and ended with 0. The final DEF of release 1.4 has the SHA-256
``efd6cae1bafe08056a80d59df42f9582e202d2ff4a093ad6591024e43ae214fd``, the same as r52's final DEF (``sha256sum`` on
both files), so r55 built r52's database exactly. The pictures, views and pin sheet that r52's database gave are
therefore those of the release run's database too; they were not made again in r55.

Sign-off
--------

The verdict lines of ``make signoff``, as printed::

    === verdict of release 1.4
    cuesta_jta_uncorrectable: SIGNOFF PASS cuesta_jta_uncorrectable: 31 passed; not applicable: rebuilt, levels, faults
    cuesta_jta_uncorrectable_release: SIGNOFF PASS cuesta_jta_uncorrectable: 31 passed; not applicable: rebuilt, levels, faults
    ...
    OWN CHECKS OPEN uncorrectable: 10 passed; open: check_floorplan, wire_hold
    releases 1.4: pass
    make signoff exit 0 at 17136 s

The lock was judged (``lock``: 2 of 2), and the frozen check passed 9 of 9 items with 0 changes each (base layers,
ports, pins, pin order, outline, TopMetal1, TopVia1, TopMetal2, TopVia2). Goals 12 of 12::

    135.9 (at most 136)     132 (at most 132)     231 (at most 265)
    2.8005e+06 (at least 2.78e+06)     2.8005e+06 (at most 2.82e+06)
    0 (at most 0)  x4  (cells added, removed, resized, moved)
    43 (at most 80)     (nets rerouted)
    67.42 (at most 70)  19.058 (at most 20)     (power and clock network power, mW)

The figures line of the plain run::

    figures: bench_cw_cycles_544=135.9 bench_bin_latency=231 bench_stream_start_ns=2574.1 bench_stream_end_ns=2.1252e+05
    bench_cw_cycles_528=132 synth_cells=27610 die_area_um2=2.8005e+06 core_area_um2=2.7263e+06 cell_area_um2=7.821e+05
    wire_length_um=3.2357e+06 power_mw=67.42 period_ns=7.5294 setup_slack_ns=0.49729 hold_slack_ns=0.036899
    timed_endpoints=29959 exceptions=34 excepted_endpoints=756 max_delays_ns=34.802

Every value of r55's ``report.json`` equals r52's but the checks' run times, the paths in messages and the bench's
simulation time (``rtl_simulation_s`` 14.90 s against 15.55 s), compared key by key with a short Python script
that was run by hand and is not committed. The input checksums of the ODB, the GDS and the merged netlist differ
from r52's: the merged netlists differ only in their source-path attributes (``diff`` without the ``src`` lines),
the GDS files in 1,912 bytes while KLayout's layout comparison (``LayoutDiff``, run by hand) finds them equal, their
cell headers carrying the date of writing, and the ODB was not compared beyond the DEF written from it. The
mutant draw's survivors are those of r52 (11, 15, 22, 90 and 92), with their reasons in the release history.
Per-mode slack and the change's own paths are therefore r52's (run record r51 to r54); ``make
change-paths-uncorrectable`` was not run again in r55.

Own checks
----------

============================  ========  =====================================================================
Check                         Result    Figures
============================  ========  =====================================================================
clock_skew                    PASS      core_clk skew 0.401 ns slow, 0.236 ns fast in every mode; insertion
                                        2.254 ns (A, fe_clk), 2.257 ns (B, ref_clk), 2.445 ns (shift); 3296
                                        sinks, 0 unclocked
clock_gates                   PASS      384 gates (365 on core_clk)
utilization                   PASS      51.58% at the start with the spares counted, 56.78% routed
scan_shift                    PASS      3 of 3 cases; chains 607 and 608 long, 0 mismatches
sram_timing                   PASS      latency to the head write 167 cycles, spacing 132 (RS(528,514))
four_state                    PASS      113 register reads, 0 errors
switching                     PASS      0 of 2048 differ from zero and seeds 11 and 12, pulses 3.676 ns high
                                        and 3.596 ns low, 37 min 42 s
check_setup                   PASS      10 passed on release 1.3's placement
check_floorplan               OPEN      39 passed, 1 failed: the pass-through stage flop 71.0 um from its edge,
                                        listed as ``check_floorplan_uncorrectable``
spare_cells                   PASS      798 spares, 15 used (8 in ``lower_left_1``, 7 in ``ahb_1``), 783 free
wire_hold                     OPEN      41,987 nets compared, 42 in the change, 1 outside it differs
                                        (``u_ahb.cw_binary_q[3]``), listed as ``wire_hold_uncorrectable``
release_base                  PASS      release 1.3's DEF equals r49's by SHA-256
============================  ========  =====================================================================

The two OPEN checks fail on their listed rows and nothing else; ``make signoff`` exits 0 only because each has its
row in ``signoff/pending``.

Not run in r55
--------------

Release 1.3's own sign-off (its release run is r49), the hand-off views, the pin sheet, the pictures, ``make
change-paths-uncorrectable`` and ``tests/metal_eco``: r55's database equals r52's, on which they ran. CI ran apart
from r55.
