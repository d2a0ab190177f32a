CUESTA-JTA specification
========================

CUESTA-JTA is the FEC jitter-tolerance analyzer of the PAM4 error-detector ASIC. It decodes every codeword that
the capture block forwards from the lane under test, RS(544,514) or RS(528,514), and counts for each phase of the
injected jitter tone how many symbols were corrected, how many codewords failed and how long the error bursts
were. It also carries the pattern generator's 257-bit bus across the die with a fixed two-cycle latency. The
block is one flat level in IHP SG13G2 with eight RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs, signed off at 137.5 MHz
in mode A, mode B and scan shift.

The ports, registers and the outcome of every request that can meet another are specified in the interface
document (CUESTA-JTA interface). This page gives the design behind them, its budgets and the reasons for them.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock
     - 137.5 MHz (7.273 ns) in mode B, 132.8125 MHz (7.529 ns) in mode A, 25 MHz in shift
   * - Throughput
     - one codeword per 136 core_clk cycles for RS(544,514), 132 for RS(528,514), sustained
   * - Latency
     - at most 265 core_clk cycles from a codeword's last beat to its bins updated
   * - Setup and hold uncertainty
     - 220 ps at 137.5 MHz, 600 ps on hclk, 50 ps hold
   * - Clock skew
     - 0.6 ns on core_clk and ref_clk, in each mode
   * - Insertion delay
     - 2.7 ns from the fe_clk or ref_clk pin to any core_clk sink
   * - Static IR drop
     - 3% of the supply on each rail
   * - Floorplan
     - 52% starting utilization, outline 1.6:1 with the long side west-east
   * - Layers
     - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2

All timing targets hold at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold is also checked at
the fast corner.

Data flow
---------

Beats enter at the south edge on ``fe_clk`` and pass through the rate FIFO into the core clock domain. The
syndrome unit, the key-equation solver, the Chien search and the burst tracker form the decoder. The bin engine
turns the tracker's update events into read-add-write operations on the eight SRAM banks. The AHB-Lite slave on
``hclk`` sets the mode and code, starts clears and reads and preloads the bins through a handshake into the core.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Function
   * - Clock and reset
     - all
     - glitch-free core clock mux, test clock muxes, reset synchronizers
   * - Rate FIFO
     - fe_clk, core_clk
     - input register, 16 x 50-bit asynchronous FIFO with Gray pointers, ``sym_ready``
   * - Syndrome
     - core_clk
     - 30 syndromes (14 for RS(528,514)), four symbols a beat, double-buffered result
   * - Key-equation solver
     - core_clk
     - inversionless Berlekamp-Massey with MULTIPLIERS GF(2^10) multipliers
   * - Chien search
     - core_clk
     - four positions a cycle, root count against the locator length
   * - Burst tracker
     - core_clk
     - runs of consecutive corrected positions, update events
   * - Bin engine
     - core_clk
     - eight read-change-write bank pipelines with forwarding, clear, codeword counter
   * - AHB slave
     - hclk
     - registers, bin window, handshakes into core_clk, codeword counter mirror
   * - Pass-through
     - ref_clk
     - 257 bits, two flop stages, no reset

Decoder
-------

The code in use is taken from each codeword's first beat at the pins and travels with the codeword through the
FIFO, so a change of CODE never splits a codeword and its effect does not depend on FIFO occupancy.

Syndromes
   Each beat updates the 2t syndromes S_j = r(alpha^j) by one Horner step over four symbols,
   S_j <- S_j alpha^(4j) + r0 alpha^(3j) + r1 alpha^(2j) + r2 alpha^j + r3, with constant multipliers. The
   finished set is copied into a holding register at the codeword's last beat, so the next codeword accumulates
   while the solver works. While a clear holds the decoder and a first beat waits at the FIFO's output, the
   syndrome unit reports itself empty, since the codeword open in it can no longer be completed. The decoder then
   drains and the clear can run. The beat is taken after the clear and starts the next codeword, which abandons the
   open one.

Key-equation solver
   The inversionless Berlekamp-Massey algorithm runs 2t steps. Each step forms the discrepancy (t + 1 products),
   gamma Lambda and delta x B, 3(t + 1) = 48 products for RS(544,514). With MULTIPLIERS = 48 a step takes one
   cycle, with 24 it takes two. The product of the discrepancy and B is formed as an AND-XOR of the discrepancy's
   bits against B alpha^j, which is registered in the step before, to shorten the loop that no pipeline can break:
   each step needs the previous step's discrepancy. The length register L is the locator degree. The solver holds
   Lambda, L, the code and the phase until the Chien search takes them.

Chien search
   Four positions are tested a cycle, so a codeword takes exactly n/4 cycles, and the next codeword starts in the
   cycle after the last test. A codeword is uncorrectable if L > t or the number of roots among the n positions
   differs from L. The locator degree is taken from L rather than from the highest nonzero coefficient, because an
   error pattern such as g(x)/(x - 1) leaves a constant locator with L = 1 and no root, which the degree rule would
   count as error-free.

Burst tracker
   It follows runs of consecutive error positions across the four-position groups, and after the search emits the
   codeword's updates: counter L (or 16 if uncorrectable), then counter 16 + length for each run, the last one
   marked. The update list is double-buffered, so one codeword's updates drain while the next is searched.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The Chien search is busy n/4 cycles of every n/4, so every unit takes a new codeword with no idle cycle. A
RS(528,514) codeword that follows a RS(544,514) one reaches the Chien search up to about 20 cycles before the
search is free. The solver then holds its result until the search takes it. Later RS(528,514) codewords keep that
lag, which the latency budget below covers.

The budget from the edge that takes a codeword's last beat at the pins, for RS(544,514):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - 48 multipliers
     - 24 multipliers
   * - Input register, FIFO write and Gray-pointer crossing
     - 4
     - 4
   * - Syndrome hand-over
     - 2
     - 2
   * - Solver, 30 steps
     - 31
     - 61
   * - Chien search
     - 136
     - 136
   * - Updates, at most 16, through the four-stage bank pipeline
     - 20
     - 20
   * - Wait behind a code change
     - 20
     - 20
   * - Total at the SRAM
     - 213
     - 243

The bench figure bin_latency adds the codeword counter's crossing into hclk and the polling interval, about ten
core_clk cycles.

Bin engine
----------

Bin b = ``sym_phase[7:2]`` lies in bank b[5:3] at words {b[2:0], counter}, so each bank holds eight bins of 32
counters and all updates of one codeword go to one bank.

Each bank has one read-change-write pipeline, and every access to it, whether update, bin read, preload or
clear, is an operation of that pipeline. The SRAM's two ports have no conflict handling, so port A only reads and
port B only writes, and the pipeline keeps them apart:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - k - 1
     - operation loaded into the port A address flops
   * - k
     - SRAM read
   * - k + 1
     - read data captured in a register next to the SRAM pins
   * - k + 2
     - changed value (sum with saturation, replacement or zero) loaded into the port B flops
   * - k + 3
     - SRAM write

A later operation on the same word reads at k + 1, k + 2 or k + 3, before the word is written, so it takes the
forwarded value, newest first. Port A is not enabled at k + 3, the edge where port B writes that word. The SRAM's
clock-to-output is 5.25 to 5.55 ns at the slow corner, so nothing but the capture register is on the read path.
The SRAM pins are driven from flops with no asynchronous reset, so a reset cannot move an address within its hold
time.

A decoder update has the bank slot every cycle unless an AHB operation or a clear takes it. A clear stops the
decoder before its next codeword, waits until the decoder and the bank pipelines are empty, and then zeroes all
eight banks at once in 256 cycles. The codeword counter is zeroed when the zeroing starts and counts a codeword
when its last update is written.

Release 1.1 adds the saturation flag behind STATUS.SATURATED. Each bank marks an update that finds its counter at
2^32 - 1. The changed value's bit 0 cannot tell a counter that was full from one that was one below full, so the
bank keeps bit 0 of the value before the change in a flop at k + 2, with the update flag, and carries both to
k + 3. At k + 4 a flop beside the SRAM holds the bank's lost-update term: update, old bit 0 set, and every bit of
the written value set. The written value is read from the copy that the pipeline keeps one cycle after the port B
flops, so the 32-input test adds no load to the forwarding loop through the port B data flops. The eight terms meet
in one sticky flop in the bin engine at k + 5, which the zeroing of a clear resets, and a two-flop synchronizer
takes it into hclk for the STATUS read mux.

The new flops stay off the scan chains. Release 1.1 is an ECO on the routed release 1.0 database, whose chains,
scan ports and pin order are frozen, and a flop added at a chain end would change every chain's length that the
test program of release 1.0 loads. The cost is that the flag's 32-input tests and its sticky and synchronizer flops
are observed only by functional patterns. That is about 170 of some 31,000 cells, or 0.6% of the stuck-at faults.
A later derivative that is built from the RTL can stitch them like the rest.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 46

   * - Clock
     - Source
     - Period
     - Sinks
   * - fe_clk
     - south pin
     - 7.529 ns (A), 7.273 ns (B)
     - FIFO write side and ``sym_ready``, with a short local tree for the 0.5 ns input hold
   * - ref_clk
     - north pin, central gap
     - 7.273 ns
     - pass-through stages at the west and east edges, core clock mux
   * - core_clk
     - central mux
     - as its source
     - every core register and the 16 SRAM clock pins
   * - hclk
     - north pin, west end
     - 20 ns
     - AHB slave
   * - scan_clk
     - south pin, west end
     - 40 ns
     - every tree through its test mux, shift only

The core clock mux is a two-source glitch-free mux. The MODE register drives its select through a synchronizer
in each source domain, and each source is enabled by a flop on its falling edge only after the other source's
enable has fallen, so core_clk stops low for a few cycles during a change and never carries a pulse shorter than
the faster source's high time. ``rst_n`` asserts the mux's enables off at a falling edge of each source, so
core_clk also stops cleanly in reset. A test mux after it selects ``scan_clk`` in test mode.

The mux's synchronizers and enable flops are scan flops. They run on fe_clk and ref_clk through test muxes of
their own, so in test mode they too run on ``scan_clk``, while the gates that pass the sources keep the raw pins.

The mux, with the gates that feed it alone, is placed by script at the centroid of the core_clk sinks before the
clock tree is built. The tree builder then gives each source net its own short tree to the mux, and the skew
script reports both trunks (0.536 ns from fe_clk and 0.548 ns from ref_clk in run r09, slow corner, extracted).
Its latency padding is turned off, because it padded each source net up to the core tree behind the mux. The
AND-OR of the mux is two levels of NAND gates, which cut the insertion by 0.08 to 0.15 ns against an and2 and an
or2 on the estimates of runs r06 and r07.

Each SRAM's two clock pins hang on a buffer of their own beside the pins, placed before the tree is built, so that
the builder clusters and balances each SRAM with the registers of its channel. Directly on core_clk the builder
gave the SRAM pins a branch of their own, and they were the latest sinks (run r16).

The SRAM rows block Metal1 to Metal4 and carry the bank and pass-through wiring on Metal5, so a clock net can
pass from one bank channel to another only through the side columns or the central gap. The tree builder does
not know this: its global-route estimates gave 0.38 ns of core_clk skew for run r19, while the extraction of the
routed block gave 1.08 ns, because nets from a buffer on one side of an SRAM row to loads on the other detoured
round the row (clknet_7_105_0: 4,397 um of wire in a 669 um box, 0.64 ns on one wire at the slow corner). The
clock round of the ECO (``eco_clock.tcl`` with ``clock_regroup.tcl``) mends the routed tree without adding a
cell: it gives each sibling buffer the loads nearest it, moves the level 4 and level 7 buffers that have no load
within 200 um next to their loads, so that a detour carries one load, and gives the registers that the builder
hung on branch nets a leaf buffer, since they skipped a stage and came about 0.12 ns early. The changed nets are
routed again and extracted before the repair round reads them.

Crossings are the FIFO's Gray pointers, the AHB request and clear handshakes (toggles, with the request fields held
stable while a toggle is pending), the codeword counter's Gray mirror, the mux selects and the resets. Each has a
synchronizer and a ``set_max_delay`` no longer than the receiving clock's period.

Resets
------

``rst_n`` and ``ahb_hresetn`` are released through a two-flop synchronizer (``cuesta_reset_sync``) in each domain.
Each copy asserts at once except the hclk copy of ``rst_n`` (``u_hclk_core_reset_sync``, with ``ASSERT_ON_EDGE``
set), whose first stage is cleared at once and whose second stage takes that at the next hclk rising edge. The
slave's bus flops, which ``ahb_hresetn`` resets, decode their next state from this copy, and a copy that fell
between two edges could reach them on different sides of an edge, so this copy changes only at hclk edges. It
resets MODE, CODE, the clear request, the codeword count mirror and the slave's other core-side flops, and it is the
flag for which the slave answers ERROR, so these registers are in reset exactly when the slave answers ERROR for
reset.

The slave's address-phase registers (register index, bin write flag and bin address) have no reset. The operation
fields passed to the core (write flag, bin, counter and write data) follow those registers and HWDATA at every hclk
edge while no bin operation is outstanding, and only the request toggle reads the bus state. A register write
reaches MODE, CODE or the clear request through the registered write strobe, which ``ahb_hresetn`` clears, and the
register index, which it does not. An ``ahb_hresetn`` that falls at the edge that passes a bin operation therefore
passes it whole or not at all, and a register write that completes at the edge where ``ahb_hresetn`` falls lands
whole on the register that it addressed or not at all. The core's read value register (``op_rdata``) has no reset,
so a core reset never changes a read value that the slave is taking.

The effects, minimum lengths and port behaviour of both resets are in the interface document. The minimum low time
of ``rst_n``, alone or with ``ahb_hresetn``, is the longest of 100 ns, three fe_clk cycles plus three ref_clk
cycles, and two hclk cycles. In mode B the fe_clk side of the mux holds its grant and the ref_clk side its
acknowledge. After ``rst_n`` falls, the fe_clk side drops the grant at the third fe_clk edge, and the ref_clk side
drops the acknowledge at the third ref_clk edge after the grant falls. Both must be done before the release, or the
fe_clk enable cannot rise at the falling edge after fe_clk edge 2 of the release (interface document, Resets). MODE
reaches the mux only through a two-flop synchronizer without reset in each source domain, so it must be 0 there
before ``rst_n`` rises, or the mux would restart core_clk from ref_clk. The slave resets MODE at the first hclk
rising edge after the fall, and the two hclk cycles make that edge come before the release. With fe_clk at
132.8125 MHz or faster, 100 ns covers both.

Size
----

The plan sizes the block at about 30,000 cells and lets the solver's multiplier count move within 24 to 48 to come
nearest that figure. The first synthesis of the whole design (runs r01 and r02, flow synthesis at the slow corner)
counted:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - MULTIPLIERS
     - All cells
     - Buffers and ties
     - Logic cells
   * - 48
     - 39,677
     - 7,423
     - 32,246
   * - 24
     - 34,971
     - 7,014
     - 27,949

All cells include the eight SRAMs, and the logic cells leave them out. At 24 the logic count is 2,051 from 30,000, at 48 it is 2,246, so MULTIPLIERS
is 24. A count between 25 and 47 builds the same two-cycle step as 24, so it would add no speed. At 24 the solver
takes 56 cycles for RS(544,514) and the decoder's measured latency from the last beat taken to the last update is
209 cycles.

Synthesis
---------

The eight banks receive the same slot fields, so a flat synthesis finds their op, word and address pipeline flops
equal and keeps one copy, which then drives all eight banks across the die (run r11 missed setup by 3 ns on such a
flop). Each bank is therefore kept as a module of its own until mapping is done, and the mapped netlist is
flattened again afterwards, so instance names are the same as in a flat synthesis. Every bank has its own 184
pipeline and data flops.

Place-and-route estimates take the wire values of ``flow/scripts/set_rc.tcl`` rather than the platform's. On r09,
nets over 50 fF carried 1.58 times the capacitance in the sign-off extraction that the global-route estimate gave
them, and the post-tree clock estimate was 0.33 ns late at the fast corner, so signal capacitance is scaled by 1.5,
clock wires take 1 ohm/um and vias the extraction's resistance per cut.

Floorplan
---------

The outline is frozen with the RTL. The scan-inserted floorplan of run r15 holds 1,418,759 um2 of cells and SRAMs
(the tie cells that the floorplan inserts, one for each tied pin, included). At 52% that needs 2,728,383 um2 of
core, which at 1.6:1 is about 2,089 by 1,306 um. On the row grid (3.78 um rows, 0.48 um sites) the core is 344
rows and 4,368 sites, 2,096.64 by 1,300.32 um (2,726,303 um2, 52.04%). A margin of 10.08 um west and east and
11.34 um north and south, whole sites and rows, makes the die 2,116.80 by 1,323.00 um (2,800,526 um2, 1.600:1).
The die and core are constants of the flow configuration. Before the floorplan, ``flow/scripts/core_area.tcl``
predicts the starting utilization from the synthesized netlist and stops the flow if it leaves 52% by more than
half a point.

The SRAMs are 702.83 by 136.97 um. They stand in two columns of four along the north edge, centred, with a 40 um
channel between the columns. From the north edge down, the rows are R0 (pins down), a 110 um bank channel, MX
(pins up), a 10 um gap, R0, a 110 um bank channel and MX. The stack is 4 x 136.97 + 2 x 110 + 10 = 777.9 um tall.
Each bank channel holds the pipelines of the four SRAMs that face it. The channels were first 90 um, which packed
their logic to a density of 0.7 to 0.8 and overflowed global routing at their mouths (run r06).

The decoder fills the southern band in data-flow order, from the FIFO at the centre of the south edge through the
syndrome unit and the solver to the Chien search and the burst tracker below the SRAM block. The solver is one
compact cluster so that its discrepancy broadcast stays short. The AHB slave sits in the north-west strip below its
pins. Pass-through stage 1 sits near the west pins and stage 2 near the east pins, and the bus between them runs on
Metal3 and Metal5 in the southern band, which holds no SRAM.

Power grid
----------

The grid has Metal1 followpins, Metal5 horizontal straps and TopMetal1 vertical straps, with the VDD and VSS block
pins on TopMetal1. TopMetal2 is left to the chip. Metal5 straps cross each SRAM's Metal4 VDD!, VDDARRAY! and VSS!
pins. The static IR drop target is 3% on each rail at the workload's power.

Test
----

Eight scan chains of sg13g2_sdfrbp flops (any drive strength that placement chose), balanced in length and
including the pass-through flops, are stitched by location after placement, and each ends on its scan_out pin
through a gate and a port buffer. A chain stays within one clock tree or has a lockup latch where it crosses, and no
chain ends on a synchronizer's first stage. In test mode the reset synchronizers are bypassed and every tree runs
from ``scan_clk``, the core clock mux's own flops included, so the tester drives ``scan_clk`` alone and
``fe_clk`` and ``ref_clk`` may run free or stand still. Shift mode holds ``test_mode`` high and leaves ``scan_en``
free, so shift and stuck-at capture paths are both timed at 40 ns. ``test_mode`` must change only while ``rst_n``
is low, and ``rst_n`` must stay low for at least its minimum low time (section Resets) after ``test_mode`` falls
with both sources running, because a scan load can leave both enables of the core clock mux set.

``scan_en`` reaches the 4,833 scan enables through a balanced buffer tree of fanout 8, built by script after global
placement. Left to the repair step it became a chain of 70 buffers across the die (31 ns in run r15), and hold
repair could then delay no branch near its start without breaking setup at its end.

RTL freeze
----------

The RTL is frozen at commit c607dc2, the RTL of the routed run r09. After freeze an RTL change needs a reason
from a report, a review or a failing test, and the reason is written in its commit.

One change followed freeze, in commit 2dcecb6: the key solver keeps a copy of its half flag for each coefficient.
Its reason is the r11 sign-off slack report, in which the path from the half flag to the discrepancy register
missed setup by 1.723 ns at the slow corner behind a buffer tree for 380 operand selects.

A second change followed the design review finding that shift needed ``fe_clk`` and ``ref_clk`` pulsed with
``scan_clk`` (commit 41007f1): the core clock mux's control flops take their clocks through test muxes, so that no
scan flop is clocked by anything but ``scan_clk`` in test mode.

Release 1.1 ECO
---------------

Release 1.1 changes the routed release 1.0 database and nothing else of it. The release 1.0 RTL, testbench,
constraints and scripts stay as they are, so that ``make signoff`` still rebuilds the release 1.0 database exactly.
The RTL, testbench and constraint changes are patches in ``eco/saturation``, which make applies to a copy of the
sources in ``build/eco_saturation`` (``make eco-saturation-copy``). The copy is synthesized by the release 1.0
synthesis in a flow variant of its own, and that netlist names the new registers. Synthesis maps the flat top as a
whole, so the patched synthesis also restructures logic that the patch does not touch, and sign-off's equivalence
check left three Chien search flags undecided against the release logic. The ECO database is therefore proved
against a merged netlist (``merge_netlist.py``): the release 1.0 synthesis with the patched synthesis's added
registers, and the changed ones of ``changed_registers.txt``, each with its fan-in cone copied from the patched
synthesis. The rtl check compares the database with the patched RTL itself. ``make eco-saturation`` builds the ECO alone from an existing release 1.0 database, and
``signoff/cuesta_jta_saturation.toml`` judges it, with the same limits file and a ``[frozen]`` table whose start is
the released database.

The ECO runs in three rounds on a copy of the released database:

1. The edit round (``eco_saturation.tcl``) adds the flag's cells and nets by script, with the register names of the
   patched synthesis. Each new cell is placed at the mean place of the cells that it connects to, the release cells
   fixed and the new ones moving until the places settle, so that the bank terms sit beside their banks' flops,
   the sticky flop between the banks and the AHB slave, and the synchronizer beside the slave's read register.
   The Liberty fanout limit of 8 binds every net, and many release nets already drive eight loads. The new flops
   of a bank therefore share one clock net and one reset net with room within 60 um, or else a new buffer, a copy
   of the nearest net's buffer on the same parent net, placed beside it. The STATUS decode reads the AHB inputs
   behind their port cells, since sign-off wants a buffer between every port and logic. Only the new cells are
   legalised, and only the changed nets lose their wires.
2. The changed nets are routed and the result extracted. The repair round (``eco_saturation_repair.tcl``) gives
   each tapped release net over the fanout limit a buffer that takes the change's loads and the release load with
   the most setup slack, puts delay cells ahead of the change's endpoints that miss hold, and buffers the change's
   nets near a slew or capacitance limit, and release nets over the slew limit. Release endpoints are left alone.
3. The repair's nets are routed, and the flow's final report and GDS follow.

A metal-only ECO is not possible on release 1.0, because its database holds no spare cells. A later derivative that
places spares after global placement can make such a change with the base layers fixed.

The ECO's own targets come from this estimate, made before its first run. Each bank needs 18 cells (two muxes and
two gates for the old bit 0 and the update flag, eight 4-input NANDs, two 4-input NORs and a 3-input AND for the
all-ones test, and three flops), the sticky flop needs five, the synchronizer two, and the STATUS read decode nine,
which gives 160 cells. Clock leaves and hold delays may add about ten, so the estimate is 170 cells. About 165 new
nets are routed, with about 365 release nets that gain a load or a driver (the 32 ``written_q`` bits and eight
pipeline flags of each bank, the AHB inputs, the clock leaves and resets), so the estimate is 600 rerouted nets,
with some margin for neighbours that the router moves. Sign-off's goals allow twice each estimate, and no start
cell may move or be removed.

Release 1.2 clock gates
-----------------------

Release 1.2 is release 1.1's function with gated clocks, laid out again from synthesis in release 1.1's outline
and with its pins, so that it drops into the chip in its place. The RTL, testbench and constraints are release
1.1's patched copy. Synthesis gates the clocks, so every gate comes from a register enable that the RTL already
has, and the equivalence and rtl checks prove each gate as that enable. ``make gated-synth`` to ``make gated-gds``
build it in ``build/gated`` as flow variant ``gated``, with release 1.0's rules and scripts and the settings of
``flow/gated.mk``.

Gating
~~~~~~

``flow/scripts/synth_clock_gates.tcl`` runs in synthesis before technology mapping. In each module it maps the
FIFO's word array to registers, splits registers into bits and gives every group of at least eight registers that
share a clock and an enable one ``sg13g2_slgcp_1``. The modules are flattened afterwards by the flow, so register
names are those of release 1.1. The gate's latch is open while its clock is low, so the enable is taken in the
cycle before the edge that it opens, as the enable's multiplexer took it in release 1.1, and the gated clock
cannot glitch. A register whose enable is low keeps its value, as it did through the multiplexer. Synthesis then
needs no multiplexer for these enables.

The synthesis of the patched copy (run r38) gives 37 gates over 2,188 of its 4,859 registers:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Clock
     - Gates
     - Registers
     - Groups
   * - core_clk
     - 18
     - 1,331
     - key solver state and the locator (488 in four groups), syndrome accumulators and beat count (309 in two),
       Chien search terms and control (181 in three), burst tracker (143 in four), decoder flags (12), FIFO read
       side (57), bin engine bus operation, read value and codeword count (141 in three)
   * - fe_clk
     - 16
     - 768
     - the FIFO's 16 words, one gate a word, opened by the word's write enable
   * - hclk
     - 3
     - 89
     - AHB operation fields, read data, bin address

These stay on free clocks:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Reason
   * - symbol bus input register (``u_fifo.input_*``)
     - the bus holds only 0.5 ns after fe_clk, so the register takes no gate's delay
   * - pass-through stages (514)
     - loaded every ref_clk cycle, no enable
   * - core clock mux flops, reset and crossing synchronizers
     - they run the clocks and resets
   * - banks (1,496, the write value registers included)
     - the pipelines load in every cycle; the write value's enable would hang a 32-input test on the forwarding
       loop, and it never closes while updates stream
   * - key solver window, locator and correction (380)
     - synthesis finds their enable only after mapping, behind a synchronous clear
   * - groups under eight registers
     - a gate costs about as much as a register's clock pin

Synthesis stops if a register of the first three rows takes a gate. The SRAM clock pins are never
gated, since the bank pipeline's read, change and write must run in every cycle in which an operation is in
flight.

Gates in test
~~~~~~~~~~~~~

Synthesis ties each gate's SCE pin low, and the floorplan script ``clock_gate_scan.tcl`` joins it to ``scan_en``
after the scan flops are swapped in. While ``scan_en`` is high every gate is open, so the chains shift as in
release 1.1. In capture (``scan_en`` low) each gate follows its functional enable, so a register whose enable is
low keeps its value as it did through the multiplexer, and the enable logic is tested through it. In shift mode the
SDC holds ``test_mode`` high and leaves ``scan_en`` free, so the path from ``scan_en`` to each gate is timed at
40 ns. The gated registers stay on the chains. The stitcher groups registers by the cell that drives their clock,
so the gates are bypassed while it orders the chains (``scan_stitch_gated.tcl``), and the chains change clock only
where release 1.1's do: eight chains of 607 and 608 registers with five lockup latches.

Mode change, reset and bus operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates sit behind the core clock mux and its test mux, on core_clk, fe_clk or hclk as their registers did. When
MODE changes, core_clk stops low for a few cycles, and each gate's latch stays open with an enable that is itself
computed from core_clk registers, so the enable is stable when the first edge of the new source arrives. A gate
passes no pulse shorter than its clock's, so requirement 6 holds behind the gates. In reset the asynchronous reset
reaches the gated registers directly, and the gates' enables are then functions of reset registers. A clear or an
AHB operation reaches the gated bin engine registers through the same enables as in release 1.1.

Clock tree
~~~~~~~~~~

A gate adds a cell to the path of its registers, and release 1.1 meets the 2.7 ns insertion limit with 77 ps to
spare and the 0.6 ns skew limit with 71 ps. Left as synthesis made them, each gate is a sink of the core tree with
a tree of its own below it, and its registers come a gate and several buffers after the rest: 3.13 ns of insertion
and 1.07 ns of skew on the estimates of run r37's tree. The gates of core_clk are therefore moved to the leaves,
fe_clk's gates are hung higher in their tree (``clock_gate_tree.tcl``), and the tree's lowest levels are planned
round the SRAM rows (``clock_tree_plan.tcl``), all in the tree stage's hooks, before routing:

1. Before the tree is built, every register behind a core_clk gate is moved onto the gate's input clock, so the
   tree builder clusters and balances all of core_clk's sinks alike.
2. The builder makes an H-tree with two levels of sink clusters below it (``-sink_clustering_levels 2``): eight
   registers a leaf within 60 um, leaves ``sg13g2_buf_8``. On the placement of run r40 this spread the core_clk
   arrivals over 0.29 ns before the gates, against 0.46 ns with one level (run r42).
3. The core clock mux's inputs are fed straight from the clock ports. The builder hangs them on the ref_clk and
   fe_clk trees two buffer stages down, and ref_clk's tree has its root below the SRAMs while the port sits on the
   top edge above the column gap, so the mux input's clock ran down the whole gap and back up round the lowest row.
   Each mux input now takes a ``sg13g2_buf_16`` beside its port, which drives one wire down (ref_clk) or up
   (fe_clk) the column gap to the mux, 0.19 ns earlier on estimates (run r42).
4. The SRAMs' obstructions reach Metal4, where clock nets run upright, so a clock net whose driver and load lie on
   opposite sides of an SRAM row detours round the row through the column gap or a side column after routing,
   which the builder does not see. On the lowest three levels, deepest first, a load across a row from its driver
   moves to a driver of its level on its own side with room within 150 um, or else its group gets a copy of its
   driver beside it, fed from the level above by the net whose driver is nearest by route; where that level is
   full, a buffer is added there in turn. The detour is then on a net driven by a tree buffer into one load.
5. The gated registers leave their leaf buffers, and leaf buffers left without loads are removed. Each gate's
   registers are cut into clusters of up to four within 60 um, and each cluster gets a copy of the gate at its
   centre, clocked from the nearest net by route that drives leaf buffers and has room under the fanout limit of
   8, or from a new leaf-driving buffer beside the cluster where none within 120 um has room. A copy stands in for a
   leaf buffer, and its registers keep the depth of the others. A ``sg13g2_slgcp_1`` with six registers reached
   141 to 164 ps of clock slew at the typical corner (run r41), over the 150 ps that sign-off allows; with four it
   stays under it.
6. fe_clk's 16 gates stay whole, each a sink of fe_clk's tree with a tree of its own below it. Each gate's clock
   pin moves to the net two levels above its own, the nearest by route with room, or to a buffer added there beside
   the gate, so that its registers come about when fe_clk's free registers do. Copied to the leaves as core_clk's
   are, fe_clk's gates needed 409 copies, which kept the levels above them running in every cycle: the release run
   r43 used 71.25 mW and 22.26 mW in the clock network. With the gates whole, trial x3 used 67.23 and 18.95 mW
   (run r42).
7. Registers that the builder hung directly on a branch net get a leaf buffer, since they skipped a stage.

Each copy's enable and test enable are buffered, one buffer for every six copies, since one enable can reach sixty
copies across its unit, and every clock net left over the fanout limit of 8 (the builder can hang all branch
buffers of a small tree on its root) is split one level down. The hclk gates keep a tree of their own below them:
hclk's tree is small, and its port registers stood 0.33 ns from its mean arrival in run r39, within the 0.6 ns
that sign-off allows there.

The closure ECO on the routed database, run by ``make gated-eco``, has two rounds, each routed again. The clock
round (``eco_clock_late.tcl``) reads the extraction and moves a core_clk tree buffer that lies off the way from its
driver to its loads by more than 200 um onto its loads, but only where its sinks include the tree's latest (within
40 ps) and none of its earliest (within 0.1 ns). It adds, removes and resizes no cell. The builder left
``clkbuf_2_1_0_core_clk`` 344 um above its driver and both of its loads, and the sinks below it set the insertion
delay from ref_clk, 2.706 ns on trial x3's routed database (run r42); the round moved it and took the insertion
delay in mode B from 2.706 to 2.677 ns, and the skew from 0.583 to 0.573 ns (run r44; after the repair round 2.669
and 0.582 ns in the release run r45). Release 1.0's clock round is left out: it takes a gate copy on a leaf-driving
net for a register hung on a branch net and moves it a level down, which undoes the copy's depth. The repair round
is release 1.0's (hold, setup, slew, capacitance).

Release 1.3 spare cells
-----------------------

Release 1.3 is release 1.2's function laid out again with spare cells, in release 1.2's outline and with its pins
and pin order, so that a later fix to the block can be made in the metal layers alone. The RTL, constraints and
synthesis are release 1.2's. ``make spares-synth`` to ``make spares-eco`` build it in ``build/spares`` as flow
variant ``spares`` with release 1.2's settings and one hook more: after global placement and the scan stitch,
``flow/scripts/spare_cells.tcl`` adds the spares (``spare_cells_gated.tcl``). Release 1.2 keeps its own hook, so
its build is unchanged.

Count and mix
~~~~~~~~~~~~~

The spares are sized from the one change that this block has needed so far. Release 1.1's ECO added 210 cells:
161 for the saturation flag, 17 clock and reset buffers and 32 for hold, slew and fanout repair. The flag's logic
holds 27 flops, three in each bank (the old bit 0 at k + 2 and k + 3 and the lost-update term), the sticky flop and
two synchronizer flops. A metal-only change builds wide gates from 2-input ones: one bank's part of the flag is
about 38 gates in 2-input form (31 of them for the 32-input all-ones test) and 3 flops. It also cannot copy a
buffer, so clock, reset and fanout buffers come from the spares too.

Each cluster holds the same kit of 42 spares, chosen from what a gate-level fix uses:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 6 each
     - any function, wide gates as trees
   * - ``sg13g2_inv_1``
     - 4
     - polarity
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 3, 1
     - AND-OR terms, enable logic
   * - ``sg13g2_o21ai_1``
     - 3
     - OR-AND terms
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 2 each
     - parity, compare, syndrome and locator terms
   * - ``sg13g2_mux2_1``
     - 3
     - select, hold a register's value
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 2 each
     - fanout splits, long nets, a new clock leaf or reset branch
   * - ``sg13g2_dlygate4sd3_1``
     - 3
     - hold repair
   * - ``sg13g2_sdfrbp_1``
     - 4
     - registers, the design's own scan flop
   * - ``sg13g2_tiehi``
     - 1
     - a constant 1, for the reset pin of a register without a reset

One cluster in each half of a bank channel holds one bank's part of a change like release 1.1's (38 gates and 3
flops). The 19 clusters hold 798 spares (76 of them flops, 76 buffers) and 266 tie cells, 14,930 um2 or 0.55 point
of the core: room for two changes the size of release 1.1's (420 cells and 54 flops) with the 2-input trees that
replace its wide gates. The count is set by that capacity, and the spares count in the starting utilization,
whatever it comes to.

Clusters
~~~~~~~~

Clusters lie where the logic is, by unit. Each group below gets its clusters at the k-means centres of its named
cells' places after global placement, so that a fix in a unit finds spares among the unit's own cells. Only the
banks keep hierarchical names on their gates, so elsewhere the centres follow the unit's registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Clusters
     - Logic
   * - engine, ahb
     - 1 each
     - the bin engine and the AHB slave, in the west column, where the late changes have landed
   * - solver
     - 3
     - the key equation solver, the largest unit, along the south band
   * - chien, syndrome, burst
     - 1 each
     - the Chien search, the syndrome unit and the burst tracker
   * - fifo
     - 1
     - the rate FIFO
   * - pass_through
     - 2
     - the pass-through's stages and the port cells along the west and east edges
   * - upper_left, upper_right, lower_left, lower_right
     - 2 each
     - the bank logic in the channels between the SRAM rows (banks 0 and 1, 4 and 5, 2 and 3, 6 and 7)

A cluster is a block of about 51 by 15 um, four rows of cells on the rows nearest its centre, and at least 70 um
from the core's edges, so that the pass-through's stage columns and the port cells keep their places. Every cell is
followed by two free sites, which take filler and leave the router room to reach the pins. ``tests/spare_cells``
reports, for each group, the spares within 500 um, and for each cluster the clock, reset and scan enable nets with
room under the fanout limit within 150 um.

Ties, flops and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low by a ``sg13g2_tielo`` of its own cluster, placed next to it, with at most eight loads
a tie cell (the library's fanout limit), so each tie net is a few microns long and carries no antenna risk. Outputs
are open.

The spare flops are ``sg13g2_sdfrbp_1``, the scan flop of the design. Their clock, data, scan data, scan enable
and reset inputs are all tied low, so an unused spare is held in reset, never toggles and has a known state in
simulation. They stay off the scan chains. A flop on a chain must be clocked, which would make every spare a sink
of the clock tree, clocked in every cycle, and a spare with a tied data input would only lengthen the shift.

Spares and tie cells are placed with status LOCKED (FIXED in the DEF) before legalization, so the detailed placer
moves the logic round them. The flow's hooks free only FIRM and PLACED cells, so the spares keep their places
through every stage and ECO round. They and the tie nets are marked do-not-touch, so that repair and resizing leave
them alone. The flops are not clock sinks, so the tree builder does not meet a do-not-touch flop (ODB-0370).
Sign-off sees the spares as cells with tied inputs and no observed output. The stuck-at faults of the 798 spares
(against 27,551 cells in the synthesized netlist) cannot be tested and are left out of the test figures.

The constraint check and the floorplan check that CI runs on the global placement also run in ``make signoff``, on
the legalized placement of each judged release and with the settings of the flow that built it
(``make check-setup-1.3 check-floorplan-1.3`` runs them alone). In release 1.3 they leave out a spare flop only
while its clock and every other input sit on a tie cell's net, so a spare taken into use is judged as any other
flop. One item of the floorplan check is open in releases 1.2 and 1.3 alike: the detailed placement leaves the
pass-through stage flop ``u_pass_through.west_stage[6]`` 71.0 um from the west edge, against the check's 60 um.
A metal-only change cannot move it.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A metal-only change reconnects spares and moves wires. It cannot add, remove, move or resize a cell, and it cannot
rebuild the clock tree. You make one in this order:

1. Clear the do-not-touch mark of each spare that the fix takes and of its tie net, since the database refuses to
   reconnect a do-not-touch pin. Move each used input from its tie net to the new net. The tie cell stays.
2. Hang a new register's clock pin on a leaf net of its clock with room under the fanout limit of 8. Where none is
   near, a spare ``sg13g2_buf_8`` becomes a new leaf, fed from the leaf's parent net, and takes the new register
   and some of a full leaf's registers. Its sinks then come one buffer later than their neighbours, which the
   clock margin below allows for. Reset pins go to a reset net with room, split the same way, or for a register
   without a reset to the cluster's ``sg13g2_tiehi``.
3. Hold misses are mended with the spare delay cells, and nets over the slew or fanout limit with the spare
   buffers.
4. A new register stays off the scan chains, as release 1.1's did (section Release 1.1 ECO), unless the test
   program may change. Spliced in, it lengthens one chain, so the chains are no longer balanced within one flop,
   its neighbours must be on the same clock tree (the kit holds no lockup latch), and the new shift hop must meet
   hold, if need be through a spare delay cell. Its scan enable then needs a scan_en net with room, and most of
   them drive eight loads.
5. A long new net may need an antenna fix, which a metal-only change makes by a jumper to a higher metal near the
   gate, since it cannot add a diode.

A spare flop added to a leaf net delays that leaf by a few picoseconds, a new leaf by about a buffer, and rerouted
nets near the clock change its coupling. Release 1.3 therefore aims at more clock and hold margin than the
requirements ask: at the slow corner a core_clk skew of at most 0.55 ns and an insertion delay of at most 2.65 ns
from either source pin in every mode, and at the fast corner at least 50 ps of hold slack in every mode. The
released database (run r49) meets the first two with 0.401 ns and 2.257 ns and misses the third with 37 ps at an SRAM
data pin, so a change near the SRAM rows must be timed for hold at the fast corner before it is taken.

``make metal-eco`` makes one such change as a worked example: a spare delay cell spliced in front of the flop data
pin with the least hold slack at the fast corner among those with 1 ns of setup room and a free spare within 150 um.
Only the touched nets are routed again, and ``make metal-eco-check`` then compares the new GDS with the old one on
every layer that is not a metal or via layer and on every cell placement, which must all be equal. Note that the
router also moves wires of nets next to the change, clock trunks among them, so the clock figures must be measured
again after any change. The delay cell adds about 0.9 ns at the slow corner, so an endpoint needs more than that of
setup slack to take one.

Release 1.4 metal-only change
-----------------------------

Release 1.4 adds STATUS.UNCORRECTABLE (interface document, Uncorrectable codewords) to release 1.3's released
database in the metal layers alone. Every cell of release 1.3 keeps its master and place, fill included, and the
change takes 15 of its spare cells. The RTL, testbench and constraint changes are patches in ``eco/uncorrectable``
that make applies to a copy of release 1.3's sources (``make eco-uncorrectable-copy``), as release 1.1's were.

Function
~~~~~~~~

The bin engine gets one register, ``uncorrectable``. It is reset by ``rst_n``, cleared while the clear sequence
zeroes the bins, and set while the decoder offers an update of counter 16, which only an uncorrectable codeword
makes:

.. code-block:: systemverilog

   else if (zeroing)                              uncorrectable <= 1'b0;
   else if (upd_valid && upd_counter == 5'd16)   uncorrectable <= 1'b1;

The flag is set while the update is offered, not when its bank writes it, so an update lost to saturation sets it
too. Zeroing starts only when the decoder is idle and offers no update, so a clear meets the flag as it meets
SATURATED. The AHB slave passes the flag through a two-flop synchronizer, ``u_uncorrectable_sync``, clocked by
hclk and reset by the hclk copy of ``rst_n``, and STATUS bit 4 reads ``uncorrectable_seen && !test_mode``. The
crossing is bounded as SATURATED's is: the synchronizer joins the destinations of the hclk results' maximum delay
in the constraints, and the sign-off configuration lists the flag's register as a synchronized source.

Gates in spare types
~~~~~~~~~~~~~~~~~~~~

The change is built from the spare kit alone. ``upd_valid`` and ``upd_counter[4]`` enter through their flops'
unused ``Q_N`` outputs: ``upd_valid`` already drives eight loads, and ``upd_counter[4]``'s net, routed again with a
new branch, came 2.4% over the antenna rule on a build before trial r52. Bit 4 of the read value reaches
``ahb_hrdata[4]`` through an inverter of an AND-OR gate's output (``value4_n``). Bit 3's read gate shows how the STATUS term enters a read: an OR-AND gate
whose first input blocks the STATUS term unless the read completes (``read_block``) and whose other OR input is the
STATUS term. Bit 4 gets the same gate in place of its inverter:

.. list-table::
   :header-rows: 1

   * - Net
     - Equation
     - Spare
   * - ``uncorrectable_low01_n``
     - NOR2(``upd_counter[0]``, ``upd_counter[1]``)
     - ``sg13g2_nor2_1``
   * - ``uncorrectable_low23_n``
     - NOR2(``upd_counter[2]``, ``upd_counter[3]``)
     - ``sg13g2_nor2_1``
   * - ``uncorrectable_low_any``
     - NAND2(``low01_n``, ``low23_n``)
     - ``sg13g2_nand2_1``
   * - ``uncorrectable_low_none``
     - INV(``low_any``)
     - ``sg13g2_inv_1``
   * - ``uncorrectable_head``
     - NOR2(``upd_valid`` flop's ``Q_N``, ``upd_counter[4]`` flop's ``Q_N``)
     - ``sg13g2_nor2_1``
   * - ``uncorrectable_keep_n``
     - A21OI(``head``, ``low_none``, ``uncorrectable``), that is NOT((``upd_valid && upd_counter == 16``) OR
       ``uncorrectable``)
     - ``sg13g2_a21oi_1``
   * - ``uncorrectable_next``
     - NOR2(``keep_n``, ``zeroing``)
     - ``sg13g2_nor2_1``
   * - ``uncorrectable``
     - flop, D = ``next``, core_clk, reset ``rst_n`` (core)
     - ``sg13g2_sdfrbp_1``
   * - ``uncorrectable_arrived``
     - BUF(``uncorrectable``), beside the synchronizer
     - ``sg13g2_buf_8``
   * - ``uncorrectable_sync``
     - flop, D = ``uncorrectable_arrived``, hclk, reset ``rst_n`` (hclk copy)
     - ``sg13g2_sdfrbp_1``
   * - ``uncorrectable_sync_n``
     - flop ``Q_N``, D = ``uncorrectable_sync``, hclk, reset ``rst_n`` (hclk copy)
     - ``sg13g2_sdfrbp_1``
   * - ``uncorrectable_seen_n``
     - DLY(``sync_n``), for hold into ``ahb_hrdata[4]``
     - ``sg13g2_dlygate4sd3_1``
   * - ``uncorrectable_seen_term``
     - NOR2(``test_mode``, ``seen_n``)
     - ``sg13g2_nor2_1``
   * - ``uncorrectable_status_term_n``
     - NAND2(``seen_term``, ``status_select``)
     - ``sg13g2_nand2_1``
   * - ``uncorrectable_read_data``
     - O21AI(A1 = ``read_block``, A2 = ``status_term_n``, B1 = ``value4_n``), to ``ahb_hrdata[4]``'s D
     - ``sg13g2_o21ai_1``

``zeroing`` is the NOR2 that decodes ``clear_state == 2``, ``test_mode``, ``status_select`` and ``read_block`` are
the nets of bit 3's terms, and ``value4_n`` is bit 4's read value complemented. The old inverter keeps its input,
and its output is disconnected and its net removed, since the router stops on a pin that no wire reaches. The
synchronizer hangs on an ungated hclk leaf and ``ahb_hrdata`` behind the hclk clock gate, whose clock comes about
0.28 ns later at the fast corner, so the STATUS term passes a spare delay cell, as bit 3's passes a hold buffer
(without it, hold at ``ahb_hrdata[4]`` read -0.060 ns on r49's extraction with the new nets unwired). The flag's
long net ends on a spare ``sg13g2_buf_8`` beside the synchronizer rather than on the flop's D pin: its input gate
is 0.7254 um2 against the D pin's 0.2262, and the net, routed to the D pin on a build before trial r52, was twice
over the antenna rule (397 against 200 on Metal4) where the global router's jumper repair had found nothing to
mend. The script ``eco/uncorrectable/eco_uncorrectable.tcl`` finds each of these nets by its function in the
netlist (the registers by their RTL names, the gates by their types and pins from bit 3's
saturation term), checks that each tapped net has room under the fanout limit of 8, and stops if any is missing.

Spares, clock and reset
~~~~~~~~~~~~~~~~~~~~~~~

Each side takes its spares from one cluster, the one whose longest distance to the cells that the side joins is
the shortest. For the core_clk side those cells include the synchronizer, so the gates sit between the burst
tracker and the AHB slave, 150 to 230 um from the counter bits, and the flag's net to the synchronizer stays near
520 um rather than 800 um from the burst tracker's own cluster. Within a cluster the spares of each type are taken
in name order. On release 1.3's database (r49) that gives:

.. list-table::
   :header-rows: 1

   * - Side
     - Cluster
     - Spares
     - Longest new net
   * - core_clk
     - ``lower_left_1``, about (260, 716) um
     - 4 NOR2, 1 NAND2, 1 INV, 1 A21OI, 1 flop
     - the flag to the synchronizer, about 520 um
   * - hclk
     - ``ahb_1``, about (155, 1136) um
     - 1 NOR2, 1 NAND2, 1 O21AI, 1 delay cell, 1 BUF8, 2 flops
     - a few tens of um

The flag flop hangs on the nearest core_clk leaf net with room and no clock gate above it, so that it is clocked in
every cycle (``clknet_leaf_77_core_clk``, 5 loads before, 32 um away). The synchronizer's flops hang on the nearest
ungated hclk leaf with room for two (``clknet_5_25__leaf_hclk_tree``, 5 loads before). Each reset pin goes to the
nearest net of its reference register's reset buffer tree with room: the core reset tree of ``saturated`` and the
hclk copy of ``rst_n`` of ``u_saturated_sync``. No leaf or reset net needs a split, so no spare buffer is taken for one.
A sink on an existing leaf comes within a few picoseconds of its neighbours, and ``tests/clock_skew`` measures the
new sinks with the rest of the tree.

Scan
~~~~

The three flops stay off the scan chains, as release 1.1's new flops did. Spliced in, one chain would grow by up to
three flops and lose its balance, the flag flop's chain neighbours would have to share its leaf's tree (the kit
holds no lockup latch), and the tester's patterns would change. Off the chain, their scan data and scan enable pins
stay on their tie nets, so they capture their functional input in every mode, and the chains, their lengths and
``tests/scan_shift`` are release 1.3's. The cost is test coverage: the flops, the seven core_clk gates and the
flag's buffer are neither controlled nor observed by scan, test mode holds ``seen_term`` at 0, so of the hclk gates only the O21AI's
B1 path to ``ahb_hrdata[4]`` is tested, and the old inverter drives nothing. That is about 90 stuck-at faults,
under 0.1% of the block's.

Routing with the other wires held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router moves wires of nets next to the ones that it routes, clock trunks among them, whatever their wire type or
do-not-touch mark (r50 moved 14 nets). So ``eco/uncorrectable/eco_uncorrectable_route.tcl`` routes only the touched
nets and holds every other wire. It writes the changed layout twice as DEF: once with every release wire as it is,
and once with each held net's wire as special wires of the same shapes, which the router keeps as obstacles. A
routing session of its own reads the second, routes the touched nets globally, repairs antennas with jumpers only
and routes them in detail (routed from the database, the router crashed writing its pin access points back).
``eco/uncorrectable/splice_routes.py`` then puts the routed nets into the first DEF statement by statement, and the
layout is read back from it with its do-not-touch marks. Where the router leaves a violation against a held net,
that neighbour is freed and routed with the change, up to three attempts, and the run record lists it.

The estimate of nets rerouted, written before the first run, was 40: the 15 new nets of the first plan, the 14
release nets that gain a load (five counter bits, ``zeroing``, ``test_mode``, ``status_select``, ``read_block``,
``value4_n``, the two clock leaves and the two reset nets), the old inverter's output and the 10 tie nets whose
spare pins move. The release's goal is twice that, at most 80. The change as built touches 42 (17 new nets, 13
tapped release nets, the old inverter's output and 11 tie nets), after the review's delay cell, the flag's buffer
and ``upd_counter[4]`` taken from its flop's ``Q_N``. ``tests/wire_hold`` compares the wiring and pins of every net outside the change before and after. Sign-off's
frozen check judges the base layers, and ``tests/metal_eco``'s comparison of the two GDS files stays only as the
mask-level view: it shows which masks the change reuses.

Limits of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change adds, removes, moves and resizes no cell, so it can neither add a diode nor a buffer beyond the spares,
nor move the pass-through stage flop that the floorplan check finds 71.0 um from its edge, nor rebuild the clock
tree, nor mend release 1.3's hold margin of 37 ps at bank 4's SRAM, which lies far from the change. A long new net
that breaks the antenna rule needs a jumper to a higher metal near its gate or a larger gate at its end, here a
spare buffer, and the route step stops if any touched net is over the rule. The new paths are short: the core_clk
cone is at most five gate levels from registers in the burst tracker and the bin engine, and the STATUS path a
delay cell and three gates from the synchronizer, so the change aims at 0.3 ns of setup slack at the slow corner
and 50 ps of hold slack at the fast corner on its own paths, and at the release 1.3 figures of skew, insertion
delay and worst hold (+0.037 ns) for the block.

Release 1.5 metal-only change
-----------------------------

Release 1.5 mends three faults of release 1.4 in the metal layers of its released database: a clear that never
ended after a partly transferred codeword, and two reset-domain crossings in the AHB slave. Every cell of release
1.4 keeps its master and place, and the change takes 16 more spare cells. The RTL and testbench changes are patches
in ``eco/mends`` that make applies to a copy of release 1.4's sources (``make eco-mends-copy``).

Function
~~~~~~~~

The syndrome unit reports itself empty while a first beat waits under hold (section Decoder, Syndromes):

.. code-block:: systemverilog

   assign busy = open && !(hold && beat_valid && beat_first);

The hclk copy of ``rst_n`` asserts at an hclk edge (section Resets), so that the slave's bus flops never read it
between edges. The slave's register index, bin write flag and bin address, and the bin engine's read value
``op_rdata``, lose their resets. The operation fields load whenever no operation is outstanding, and the request
toggle alone takes the launch:

.. code-block:: systemverilog

   end else if (!op_outstanding) begin
     op_req_toggle <= op_req_toggle ^ op_launch;
     op_write <= bin_write_q;

Gates in spare types
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Net
     - Equation
     - Spare
   * - ``mends_reset_off_N``
     - constant 1 on the reset pins of the 48 flops that lose their reset, at most eight to a net
     - ``sg13g2_inv_1`` with its input on its tie-low net: two in ``engine_1``, four in ``ahb_1``, one in
       ``upper_left_1`` (a spare tie-high cell would count as an added cell)
   * - ``mends_field_enable``
     - XNOR2(``op_req_toggle`` ``Q_N``, ``u_op_ack_sync`` second stage ``Q_N``), to the field clock gate's GATE
     - ``sg13g2_xnor2_1``
   * - ``mends_toggle_next``
     - XNOR2(``op_req_toggle`` ``Q_N``, ``op_launch``), to the toggle's D
     - ``sg13g2_xnor2_1``
   * - ``mends_hold_arrived``, ``mends_first_arrived``
     - BUF(``hold`` ``Q_N``), BUF(``beat_first`` ``Q_N``)
     - ``sg13g2_buf_8``
   * - ``mends_hold_first``
     - NOR2(``hold_arrived``, ``first_arrived``), that is ``hold && beat_first``
     - ``sg13g2_nor2_1``
   * - ``mends_first_waiting``
     - MUX2(A0 = ``hold_first``, A1 = 0, S = ``beat_valid`` ``Q_N``)
     - ``sg13g2_mux2_1``
   * - ``mends_open_arrived``
     - XNOR2(``open`` ``Q_N``, 0), that is ``open``
     - ``sg13g2_xnor2_1``
   * - ``mends_busy_masked``
     - MUX2(A0 = ``open_arrived``, A1 = 0, S = ``first_waiting``)
     - ``sg13g2_mux2_1``
   * - ``mends_busy_arrived``
     - BUF(``busy_masked``), beside the decoder's idle NOR4, whose busy input it takes
     - ``sg13g2_buf_8``

The constant inputs are the spares' own tie-low nets. The toggle's old inverter keeps its input, and its output net
is removed, as are reset nets that the change leaves without a load. The syndrome's flops lie 240 to 310 um from the
nearest cluster (``solver_1``) and the idle NOR4 about 500 um further, beside ``lower_left_2``. Every long new net
therefore starts at a flop's unused ``Q_N`` and ends on a large input gate: a BUF8 (0.7254 um2), an XNOR input
(0.4342 um2) or a mux select (0.4069 um2), which under the antenna rule of 200 may hold 145, 87 or 81 um2 of one
layer, 400 to 725 um at 0.2 um width. The script ``eco/mends/eco_mends.tcl`` finds the registers by their RTL
names, the field flops' clock gate through the clock tree, and the idle term as the one load of ``open``'s net whose
cone reaches the clear sequence, and it stops if any is missing or any ``Q_N`` is taken.

The estimate of nets rerouted, written before the first run on release 1.4's database, is 45: on release 1.3's clock
tree database the change touches 41 nets (19 new nets, the constants' 7 among them, 9 reset nets, ``op_launch``,
the toggle's old next state, ``open``'s buffered net and 6 tie nets), and a few neighbours may be freed for the
router. The release's goal is twice that, at most 90. The route step is release 1.4's, with every other wire held,
and ``tests/wire_hold`` compares every net outside the change with release 1.4.

Tests
~~~~~

The bench run ``clear`` of the release 1.5 copy ends with codewords cut after 30 to 126 beats, and codewords of
132 beats decoded as RS(544,514) after a CODE write, each with a clear requested while the cut codeword is in
transfer. The unit bench ``tb/unit/run_resets_unit.sh`` of the copy drives
``rst_n`` or ``ahb_hresetn`` unknown across one hclk edge in Icarus and lets every flop left unknown settle to a
random value of its own, then checks the AHB-Lite response, the operation that reaches the core and the
registers. The copy's decoder unit bench expects the decoder to report empty while a first beat waits under hold,
and its clocks unit bench expects the hclk copy of ``rst_n`` at the first hclk rising edge after the fall. All four
fail on release 1.4's copy.

Scan
~~~~

No flop is taken, so the chains are release 1.4's. The new gates are neither controlled nor observed by scan, and
the 48 flops that lose their reset no longer test their reset pins, about 160 stuck-at faults in all.

Limits of the change
~~~~~~~~~~~~~~~~~~~~

The change aims at 0.3 ns of setup slack at the slow corner and 50 ps of hold slack at the fast corner on its own
paths, and at release 1.4's figures of skew, insertion delay and worst hold for the block. The stage flop that the
floorplan check finds 71.0 um from its edge, and release 1.3's hold margin at bank 4's SRAM, stay as they are.
