r35: mutant draws with other seeds on release 1.1
=================================================

Sign-off's mutant check on the release 1.1 configuration passes with its own draw (survivors 11, 15, 21, 90 and 92,
the same as release 1.0's). Two more draws were run on the patched copy of commit 7075578 to see how the bench
fares where the default draw does not look::

    signoff run signoff/cuesta_jta_saturation.toml --only mutants --seed 2 --out build/signoff_s8_mut2
    signoff run signoff/cuesta_jta_saturation.toml --only mutants --seed 3 --out build/signoff_s8_mut3

Both passed the bars. Seed 2 drew two mutants on the new lines (``|bank_update_lost`` stuck at 1 and the
``s3_update_odd`` operation test inverted), and ``+test=ahb`` and ``+test=saturate`` caught them. Each draw left
survivors in release 1.0's logic, which are answered below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Draw, No.
     - Mutant
     - Answer
   * - 3, 18
     - ``reg_write_q`` stuck at 1 in the CODE read view: a CODE read returns HWDATA[0] after a write to CODE
     - Caught by a new check in ``+test=ahb``: each of CODE, MODE and CLEAR is written and read in the next
       address phase while HWDATA is driven to the opposite value. The mutant now fails with
       ``CODE reads 00000000 after a write of 1, with HWDATA at 00000000 in the read``.
   * - 2, 95
     - ``!search_busy`` stuck at 1 in ``u_bins.idle``
     - No effect: the Chien search is busy only while its flags are valid, and ``idle`` already requires
       ``!flags_valid``. ``tests/mutant_proofs/run.sh`` proves it (abc pdr, 2 passed: the property holds and the
       reversed property fails at step 133).
   * - 2, 20
     - ``u_key_solver.pending[98]`` inverted
     - No effect with 24 multipliers, as for r20's mutant 21: the inverted output also feeds the register's hold
       path, and every load of that slot is followed by exactly one hold before the next step reads it. A proof of
       that count on a probed copy of the solver was run in a scratch folder and is not kept. With 48 multipliers
       the mutant would be seen.
   * - 3, 5
     - ``root_count[4]`` stuck at 0 in the burst tracker
     - Cannot occur: bit 4 needs 16 roots in one search, and the locator has degree 15 at most and a nonzero
       constant term. Argued, not proved.
   * - 2, 8
     - The fe_clk reset synchronizer bypassed in test mode's mux
     - No effect: its only load is the FIFO's write side, whose inputs all hold their reset values over the two
       fe_clk edges that the bypass saves (``sym_ready`` low, the core still in reset, CODE not yet writable).
       ``sym_ready`` still rises at fe_clk edge 269. Argued, not proved.
   * - 2, 12
     - hclk test mux's scan clock input stuck at 0
     - Seen in test mode only: no run toggles ``scan_clk`` (sign-off notes it). The scan shift own check clocks
       hclk's domain from ``scan_clk`` on the netlist; it was not run on this mutant.
   * - 2, 16 and 3, 12
     - ``test_mode`` inverted or stuck at 1 at a scan-out gate
     - No effect in the RTL, whose chain ends are tied to 0 until scan is stitched, as for r20's mutant 15. Not
       run on a stitched netlist.
   * - 2, 98 and 3, 110
     - ``flags_valid`` or ``beat_valid`` without reset
     - No effect: both take 0 from their inputs while the core is held in reset, and every release of ``rst_n``
       gives two core_clk edges before the core leaves reset. Argued, not proved.

After the new check, the same draws again (``--out build/h10_mut2``, ``build/h10_mut3``) and the default draw with
bench and coverage (``build/h10_default``) passed: seed 2 unchanged at 26 of 30 and 18 of 20, seed 3 at 28 of 30
and 19 of 20 (survivors 5, 12 and 110), the default draw at 27 of 30 and 18 of 20. Coverage is unchanged (lines
100%, branches 97.9%). Seed 2's general draw sits at 26 of 30 against a bar of 26 (85%), and its four survivors
are outside what a functional run can see, so one more such mutant in a draw would fail the bar.
