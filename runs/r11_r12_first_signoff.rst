r11 and r12: first sign-off and own checks on r09
=================================================

r11 is the sign-off command on r09's routed database and GDS (RTL at commit c607dc2, the frozen RTL). It ran
as ``signoff run`` with every check (``build/so_base``, four jobs), and, to finish within the session, a second
and third time with ``--only`` for the timing, layout-electrical and gate-level groups (``build/so_timing``,
``build/so_gates``) on the same files, the configuration at commit 0c7a582 and later. r12 is
``tests/run_own_checks.sh`` on the same database.

Verdict
-------

Not signed off. Passing: lock, design, size, structure (once ``ahb_htrans[0]`` was listed as unread), equiv,
rtl, gatesim, crossings, bench, coverage, mutants, placement, macros, grid, routing, lvs, power, ir, corners,
parasitics, sdc, constrained and exceptions. Failing, each in ``signoff/pending``: slack, electrical, clocks
(one pin) and antenna (one net). drc had not finished when this record was written: seven of its nine decks (front, back, wells and four extra decks) had ended with no marker, and two extra decks were still running after 85 minutes each.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typical (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - mode_a
     - -3.022
     - +1.290
     - +2.168
     - +0.063
     - +0.015
   * - mode_b
     - -3.279
     - +1.281
     - +2.168
     - +0.063
     - +0.015
   * - shift
     - +15.656
     - +17.188
     - +18.091
     - +0.063
     - +0.015

Other figures: power 80.09 mW over the workload's stream window (clock 24.8 mW, internal 55.4 mW, switching
24.7 mW, leakage 0.013 mW), static IR drop 0.36% (4.3 mV), cell area 791,964 um2, utilization 60.4%, die
2,658,354 um2, core 2,585,683 um2. LVS passed its ten items and routing its six.

Cause of the setup miss
-----------------------

The worst path in both functional modes runs from ``u_bins.g_bank[2].u_bank.s2_op[1]`` to bank 7's write value,
through nets of 552 and 648 fF (a nand2_2 taking 3.07 ns). Every bank registers the same broadcast operation and
word, so synthesis merged the eight banks' copies: the final netlist has ``read_address_q`` and ``s0_op`` in
bank 0 only, ``s1_op`` and ``s1_word`` in bank 1 only and ``s2_op`` and ``s2_word`` in bank 2 only, each driving
all eight banks and their SRAM pins across the die. The same nets give most of the slew and capacitance misses.
The fix for the next run is to keep each bank's pipeline flops its own, which needs an RTL change after freeze
with this record as its reason. A scratch synthesis (the flow's synthesis on a copy of the RTL) showed that
``(* keep *)`` on the flops' signals does not stop the merge, and that ``(* keep_hierarchy *)`` on
``cuesta_bin_bank`` does: each of the eight bank modules then holds its own 184 flops.

The flow's own figure after routing, read in the ECO session from OpenRCX parasitics, was +0.26 ns: that session
loaded two corners and extracted one, so its slow-corner timing missed the wire load. Only sign-off's figures are
used here.

Own checks (r12)
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock_skew
     - fails at the slow corner: core_clk skew 0.627 ns in every mode, insertion 2.153 to 2.780 ns (mode_a,
       from fe_clk) and up to 2.870 ns (mode_b, from ref_clk); ref_clk 1.257 to 1.455 ns, skew 0.198 ns; the fast
       corner passes (core_clk skew 0.447 ns in shift). Trunks to the mux 0.536 ns (fe_clk) and 0.548 ns (ref_clk)
   * - utilization
     - passes: 53.5% in the floorplan database, 60.2% routed
   * - scan_shift
     - passes: eight chains of 568 to 569 flops on the final netlist, no mismatch, no X
   * - four_state
     - passes on the synthesized netlist
   * - switching
     - fails on r09's final netlist with slow-corner SDF (32 minutes): 24 switches under traffic, shortest core_clk pulses 3.816 ns high and 3.456 ns low, no runt; 1 of 2048 counters differs from the model, bin 40 counter 31 (bank 5) read 0x11579bdf for 0x13579bdf, in the bank write-value paths that sign-off finds 3 ns short; no codeword lost
   * - sram_timing
     - passes on the RTL: first write exactly 203 and 167 cycles after the last beat, spacing exactly 136 and 132 over 210 codewords a code

Not done
--------

The ECO round on r09 could not be routed (DRT-1010 on the router's own pin patches read back from the database),
so nothing here comes from a repaired database. runs/signoff.csv was recorded from ``--only size,slack,power,ir``.
