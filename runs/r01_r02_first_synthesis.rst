r01 and r02: first synthesis and the multiplier count
=====================================================

The whole design was synthesized by the flow (Yosys with read_slang, ABC mapped for area against the slow
corner Liberty) at MULTIPLIERS = 48 (r01) and 24 (r02), to set the solver's size from a real count. r02 was
run as ``make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk VERILOG_TOP_PARAMS="MULTIPLIERS 24" synth`` in a
separate work folder.

Lines from the synthesis statistics::

    r01:  39677 1.33E+06 cells       5966 sg13g2_buf_1   733 sg13g2_buf_2   470 sg13g2_buf_4
    r02:  34971 1.28E+06 cells       5563 sg13g2_buf_1   883 sg13g2_buf_2   377 sg13g2_buf_4

.. list-table::
   :header-rows: 1

   * - Run
     - MULTIPLIERS
     - All cells
     - Logic cells
     - From 30,000
   * - r01
     - 48
     - 39,677
     - 32,246
     - +2,246
   * - r02
     - 24
     - 34,971
     - 27,949
     - -2,051

Logic cells leave out buffers, ties and the eight SRAMs. MULTIPLIERS was set to 24, which is nearest the
planned 30,000. The decoder's unit bench measured 209 cycles of latency at 24 against 181 at 48, both inside
the budget.

Not checked here: timing. The ABC figures of the decoder alone (about 4.3 ns at 24, no wires) were the only
timing seen before placement.
