r05: sign-off function checks and mutant survivors
==================================================

``signoff run signoff/cuesta_jta.toml --only lock,design,bench,mutants,coverage`` at commit 1950ea5, and again
in the CI run of commit 3db6b2f (``make ci`` in a fresh clone, 25 minutes in all).

::

    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_cw_cycles_544=135.9 bench_bin_latency=231 bench_cw_cycles_528=132

The first mutant run caught 25 of 30 in the general draw, one short of the bar. A decoder whose idle flag
ignored the syndrome unit, solver and search survived, because under a continuous stream the Chien search is
never idle and the clear waits on it anyway. The clear run now also clears while a lone codeword is half
received and while codewords of bin 63 are inside, and that mutant fails with "clear during a lone codeword
kept 4 codewords, expected 3".

Survivors that remain, each still to get a better test or a written reason:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run sees it
   * - 4
     - bin engine ``hold_age`` keeps counting
     - delays the start of zeroing by up to two cycles, which no port shows
   * - 12
     - core reset synchronizer bypassed as in test mode
     - the core leaves reset two cycles earlier, which no port shows
   * - 15
     - ``scan_out`` gate input A stuck at 0
     - the gate's other input is constant 0 until scan is stitched
   * - 21
     - preload data register inverted at its output
     - the inversion is applied at input and output alike, so the value is unchanged
   * - 90
     - bus operation fields captured every cycle
     - the AHB side holds the fields while a request is pending
   * - 92
     - syndrome back-pressure term stuck at 0
     - the solver is always free before the next codeword ends, so the stall never happens at the ports
