CUESTA-JTA interface
====================

This page gives what is seen at the ports and registers of ``cuesta_jta``. It is complete enough to write a
testbench or a driver from. The internal design is in the specification.

Ports
-----

All inputs are sampled on the rising edge of the clock in the last column. Every output comes straight from a flop
except ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``fe_clk``
     - in
     - 1
     -
     - Clock forwarded with the symbol bus. 132.8125 MHz in mode A, any rate up to 137.5 MHz in mode B.
   * - ``sym_data``
     - in
     - 40
     - fe_clk
     - Four 10-bit symbols. Bits 39:30 hold the first symbol in time.
   * - ``sym_phase``
     - in
     - 8
     - fe_clk
     - Phase of the injected jitter tone. Only the value on a first beat is used.
   * - ``sym_first``
     - in
     - 1
     - fe_clk
     - Marks the first beat of a codeword.
   * - ``sym_valid``
     - in
     - 1
     - fe_clk
     - The capture block offers a beat.
   * - ``sym_ready``
     - out
     - 1
     - fe_clk
     - The analyzer takes the beat on this edge.
   * - ``ref_clk``
     - in
     - 1
     -
     - Synthesizer clock, 137.5 MHz. Clocks the pass-through and, in mode B, the core.
   * - ``pt_in``
     - in
     - 257
     - ref_clk
     - Pass-through input from the pattern generator.
   * - ``pt_out``
     - out
     - 257
     - ref_clk
     - ``pt_in`` delayed by exactly two ref_clk cycles.
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz.
   * - ``ahb_hsel`` ... ``ahb_hwdata``
     - in
     -
     - hclk
     - AHB-Lite slave inputs: ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``. ``hburst``, ``hprot`` and
       ``hmastlock`` are not used.
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs.
   * - ``rst_n``
     - in
     - 1
     - async
     - Resets the decoder, the FIFO, the bins, the core clock mux control and the MODE and CODE registers.
   * - ``ahb_hresetn``
     - in
     - 1
     - async
     - Resets the AHB bus state only.
   * - ``test_mode``
     - in
     - 1
     - static
     - High in scan test. Every clock tree then runs from ``scan_clk`` and the reset synchronizers are bypassed.
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable.
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan clock, 25 MHz, used only with ``test_mode`` high.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - Eight scan chains. ``scan_out`` is low while ``test_mode`` is low.

A bound that this page gives at the rated clocks holds with fe_clk at 132.8125 MHz or faster, ref_clk at 137.5 MHz
and hclk at 50 MHz.

Symbol bus
----------

A beat transfers on a rising edge of ``fe_clk`` at which ``sym_valid`` and ``sym_ready`` are both high. The
capture block holds a beat until it transfers. ``sym_ready`` is low while the analyzer is in reset and until the
clear that follows reset has ended. At other times it falls only when the rate FIFO is full as the fe_clk side sees
it. That side counts reads through a synchronizer, so ``sym_ready`` can fall with fewer than 16 beats waiting. In
mode A, with one beat offered every cycle, ``sym_ready`` falls only in a reset or a clear.

A codeword is 136 beats for RS(544,514) and 132 beats for RS(528,514). Its first beat has ``sym_first`` high
and carries the phase. The code of a codeword is the CODE register as seen in the fe_clk domain at the edge where
its first beat transfers. Within beat *b* of a codeword (counting from 0), symbol *s* (0 to 3, 0 in bits 39:30)
is the coefficient of degree n - 1 - 4b - s of the received polynomial.

Framing is taken from ``sym_first`` alone:

* A beat with ``sym_first`` high always starts a new codeword. A codeword that had not yet received all its beats
  is abandoned. It is neither decoded nor counted.
* A beat with ``sym_first`` low that arrives when no codeword is open is taken and dropped.

Pass-through
------------

``pt_out`` at every ref_clk edge equals ``pt_in`` as it was two ref_clk edges earlier, in every mode and through
either reset. The pass-through has no reset, so ``pt_out`` is unknown only for the first two ref_clk cycles after
power-up.

Decoding and counting
---------------------

The code is the one of IEEE 802.3 clauses 91 and 119, over GF(2^10) with the field polynomial x^10 + x^3 + 1
and generator roots alpha^0 to alpha^(2t-1). RS(544,514) corrects t = 15 symbols, RS(528,514) t = 7.

For each codeword the decoder finds the error locator Lambda by Berlekamp-Massey and takes its length *L* as the
number of symbol errors. It then searches the n positions for roots of Lambda. The codeword is uncorrectable if
*L* > t or if the number of roots found differs from *L*. No error values are computed.

The bin of a codeword is ``sym_phase[7:2]`` of its first beat, one of 64. Each bin holds 32 counters:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Incremented once for each codeword that
   * - 0 to 15
     - was correctable with that many corrected symbols (0 counts error-free codewords)
   * - 16
     - was uncorrectable
   * - 17 to 31
     - had a burst of length counter - 16: a maximal run of consecutive corrected positions. Each run adds one.
       Runs do not wrap from position 0 to position n - 1.

An uncorrectable codeword increments counter 16 only. A correctable one increments counter *L* and one burst
counter for each run. Every counter is 32 bits and saturates at 2^32 - 1.

Note that a received word more than t symbols away from every codeword can lie within t symbols of another
codeword. It is then miscorrected and counted as correctable, as any bounded-distance decoder does.

The codeword counter (register CODEWORDS) counts codewords whose updates have all been written to the bins since
the last clear.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``hsize`` = 2) at word-aligned addresses. A transfer is taken when ``hsel``,
``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY response. Bursts are taken
as single transfers. A transfer with another size, an unaligned address or an address outside the map gets a
two-cycle ERROR response.

Register accesses complete with no wait state. A bin access waits until the core has done it, with HREADYOUT low
for at most 5 hclk cycles plus 9 core_clk cycles, which is at most 9 hclk cycles at the rated clocks. A MODE
change-over in that time lengthens the wait by the time for which core_clk stops. An operation that is still in the
core after ``ahb_hresetn`` cut the access that started it delays the next bin access until the core has done it
(see Resets). Accesses during an ``rst_n`` reset are answered as given in Resets.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 14 8 64

   * - Address
     - Name
     - Access
     - Function
   * - 0x0000
     - MODE
     - RW
     - Bit 0 selects the core clock: 0 for fe_clk (mode A), 1 for ref_clk (mode B). Other bits read 0.
   * - 0x0004
     - CODE
     - RW
     - Bit 0 selects the code: 0 for RS(544,514), 1 for RS(528,514). Other bits read 0.
   * - 0x0008
     - CLEAR
     - RW
     - Writing 1 to bit 0 starts a clear of all bins. Writing 0 does nothing. Bit 0 reads 1 while a clear is
       pending or running. Other bits read 0.
   * - 0x000C
     - STATUS
     - RO
     - Bit 0 RESET: reads 1 for every access that ``rst_n`` answers with ERROR (see Resets).
       Bit 1 CLEARING: a clear is pending or running. It reads 1 while RESET does and until the clear that
       follows the reset has ended.
       Bit 2 SOURCE: the core clock source that the mux has enabled, 0 for fe_clk and 1 for ref_clk. At the
       rated clocks, a STATUS read whose address phase starts 12 hclk cycles or more after the end of a MODE
       write's data phase shows the new source. It never returns to the old source once it has shown the new
       one.
       Bit 3 SATURATED (release 1.1, reads 0 in release 1.0): an update was lost on a full counter since the
       last clear (see Saturation). Bit 4 UNCORRECTABLE (release 1.4, reads 0 in earlier releases): a codeword
       was uncorrectable since the last clear (see Uncorrectable codewords). Other bits read 0.
   * - 0x0010
     - CODEWORDS
     - RO
     - Codewords counted since the last clear, 32 bits, wrapping. Reads 0 while a clear is pending or running.
       Outside a clear, a read whose address phase starts 265 core_clk cycles plus 8 hclk cycles after a
       codeword's last beat counts it.
   * - 0x2000 to 0x3FFC
     - BINS
     - RW
     - Counter *c* of bin *b* at 0x2000 + 128 *b* + 4 *c*. A read returns the counter. A write replaces it
       (a preload).

MODE and CODE are reset by ``rst_n`` to 0. Writes to STATUS and CODEWORDS are ignored with an OKAY response.

Clear
-----

A clear is requested by a write to CLEAR, and by the end of every ``rst_n`` reset. A write to CLEAR is judged at
the end of its data phase, and it starts a clear unless one is then pending or running as the slave sees it. The
decoder then stops taking beats before the next first beat, the codewords already inside finish their updates, and
all bins are zeroed in 256 core_clk cycles. A clear waits for the remaining beats of a partly transferred codeword,
and a first beat abandons it. The decoder then resumes with the beats waiting in the FIFO. CODEWORDS reads 0 from
the write to CLEAR until the clear ends, and then counts only codewords decoded after it.

The bin window answers ERROR while a clear is pending or running. Poll STATUS.CLEARING or CLEAR until it falls.
With the decoder idle, a STATUS read whose address phase starts 330 core_clk cycles plus 10 hclk cycles after the
end of the write's data phase returns CLEARING = 0. Under traffic, with a beat offered in every fe_clk cycle, the
codeword in flight finishes first, and at the rated clocks the bound is 800 core_clk cycles plus 20 hclk cycles,
a MODE change-over in that time included.

Saturation
----------

Release 1.1 adds STATUS.SATURATED, so that software can tell when a bin count has stopped growing. It rises when a
codeword update or a burst update, in any bank, finds its counter already at 2^32 - 1 and so leaves it unchanged
(a lost update). An update that brings a counter from 2^32 - 2 to 2^32 - 1 does not raise it, and neither do
preloads, bin reads and clears, whatever value they find or leave. Once high, it stays high under any traffic until
a clear.

The flag is set in core_clk and passes a two-flop synchronizer into hclk, so its rise is seen within a bound.
Outside a clear:

* A STATUS read whose address phase ends at the fifth hclk rising edge, or any later one, after the core_clk edge
  at which the lost update is written to its bank returns SATURATED = 1. Earlier reads may return 0 or 1.
* If a MODE write changes the core clock source in that time, core_clk stops for the change-over and the bound
  becomes the eighth hclk rising edge.
* Counted from the ports, a lost update is written at most 265 core_clk cycles after the last beat of its
  codeword. A STATUS read whose address phase starts 265 core_clk cycles plus 8 hclk cycles after that beat
  therefore returns 1.

A preload and an update of one counter that meet take effect in the order in which the bank took them (see
Requests that meet), and the flag follows that order. An update taken after a preload of 2^32 - 1 is lost and
raises the flag, one taken before it is not.

A clear lowers the flag when its zeroing starts:

* From the write to CLEAR until the clear ends, while CLEARING reads 1, a STATUS read may return SATURATED = 0 or 1.
  An update lost by a codeword that finishes its updates ahead of the zeroing may or may not raise the flag, since
  the zeroing clears it.
* Every STATUS read that returns CLEARING = 0 after the clear returns SATURATED = 0, unless an update was lost by
  a codeword decoded after the clear. Such an update raises the flag again.

The clear at the end of an ``rst_n`` reset acts in the same way, and SATURATED reads 0 whenever RESET reads 1.
``ahb_hresetn`` alone leaves the flag as it is. In test mode SATURATED reads 0, so that a STATUS read captured by a
scan pattern gives the value of release 1.0.

Uncorrectable codewords
-----------------------

Release 1.4 adds STATUS.UNCORRECTABLE, so that software can tell after each phase step of a jitter sweep whether
any codeword failed, without reading the 64 bins. It rises when a codeword is decoded as uncorrectable, the event
that counter 16 of the codeword's bin counts. It rises whether or not that counter's update is lost to saturation,
and correctable codewords never raise it, nor do preloads, bin reads and clears of counter 16. Once high, it stays
high under any traffic until a clear or an ``rst_n`` reset.

The flag is set in core_clk when the decoder offers the codeword's update of counter 16 to the bins, and passes a
two-flop synchronizer into hclk, as SATURATED does. Outside a clear:

* A STATUS read whose address phase ends at the fourth hclk rising edge, or any later one, after the core_clk
  edge at which the flag is set returns UNCORRECTABLE = 1. Earlier reads may return 0 or 1.
* Counted from the ports, the flag is set at most 265 core_clk cycles after the last beat of the uncorrectable
  codeword, in mode A and in mode B, since the codeword's update is offered before it is written to its bin. A
  STATUS read whose address phase starts 265 core_clk cycles plus 8 hclk cycles after that beat therefore returns
  1.
* A MODE write that changes the core clock source in that time stops core_clk for the change-over. The 265
  cycles are then counted in core_clk rising edges, and the bound holds from the 265th edge after the beat. Once
  the flag is set, a MODE change does not delay it, since the synchronizer runs on hclk.

A clear lowers the flag when its zeroing starts, as it does SATURATED:

* From the write to CLEAR until the clear ends, while CLEARING reads 1, a STATUS read may return
  UNCORRECTABLE = 0 or 1.
* Every STATUS read that returns CLEARING = 0 after the clear returns UNCORRECTABLE = 0, unless a codeword decoded
  after the clear was uncorrectable. Such a codeword raises the flag again.

The clear at the end of an ``rst_n`` reset acts in the same way, and UNCORRECTABLE reads 0 whenever RESET reads 1.
``ahb_hresetn`` alone leaves the flag as it is. In test mode UNCORRECTABLE reads 0, so that a STATUS read captured
by a scan pattern gives the value of release 1.0.

Requests that meet
------------------

Each bank of the bin memory does one operation a cycle, in the order in which it takes them. An update adds 1
with saturation, a bin read returns the value, a preload replaces it and a clear writes 0. Consecutive operations
on one counter always see each other's results, so no update is lost or counted twice.

* Update and bin read on one counter: the read returns a value that includes every codeword that CODEWORDS
  showed before the read's address phase. Whether it includes a codeword still being counted is free.
* Update and preload on one counter: the preload replaces the value. Updates taken after it add to the preloaded
  value. Whether an update of a codeword still being counted lands before or after the preload is free.
* Clear and traffic: codewords whose first beat was taken out of the FIFO before the clear request was seen are
  counted before the zeroing and are lost with it. The rest are counted after it. CODEWORDS gives the count
  after the clear, so the bins hold exactly the last CODEWORDS codewords, in the order in which they transferred.
* CODE written under traffic: a codeword whose first beat transfers before the write's data phase ends uses the
  old code. One whose first beat transfers more than 2 hclk cycles plus 3 fe_clk cycles after it uses the new
  code. Between the two, either code may be used, but the whole codeword uses one.
* MODE written under traffic: core_clk stops for a few cycles of the old and new source while the mux changes
  over, and no beat, update or bin access is lost. Every core_clk pulse is at least 3.3 ns long.
* An access that needs the core and ``rst_n``: see Resets.

Resets
------

Both resets are asynchronous and are released through a synchronizer in each clock domain. The AHB slave takes
``rst_n`` at the first hclk rising edge after it falls, as given below. Clocks ``fe_clk``, ``ref_clk`` and ``hclk``
must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - The longest of 100 ns, three fe_clk cycles plus three ref_clk cycles, and two hclk cycles
     - Resets the FIFO, decoder, bins pipeline, clock mux control, MODE, CODE, CLEAR and the codeword counter.
       core_clk stops low while it is low, with no short pulse, and restarts from fe_clk after release. Beats
       inside the analyzer are lost, and the bins are undefined until the clear that follows the release has
       ended. ``sym_ready`` is low from assertion to the end of that clear. The AHB bus state is not touched.
   * - ``ahb_hresetn`` alone
     - 2 hclk cycles
     - Resets the slave's bus state: a transfer in progress is dropped and HREADYOUT is high. MODE, CODE, the bins,
       the decoder and the clock source are untouched. The slave passes a bin operation to the core at the first
       hclk rising edge after its address phase at which no earlier bin operation is outstanding. An
       ``ahb_hresetn`` that falls at that edge passes the operation whole or not at all, and a register write that
       completes at the edge where ``ahb_hresetn`` falls lands whole on the register that it addressed or not at
       all. A bin operation that the slave had already passed to the core still completes in the core (a preload
       takes effect), and the next access that needs the core waits for it.
   * - both
     - The longest of 100 ns, three fe_clk cycles plus three ref_clk cycles, and two hclk cycles
     - As ``rst_n`` and ``ahb_hresetn`` together.

An access whose address phase is taken at the first hclk rising edge after ``rst_n`` falls is answered as it would
have been before the fall. From the second hclk rising edge after the fall, every access except a read of STATUS
gets its two-cycle ERROR response. From the third hclk rising edge after ``rst_n`` rises, MODE, CODE, CLEAR and
CODEWORDS answer normally again, and the bin window answers ERROR until the clear after reset has ended. If
``rst_n`` falls inside the setup and hold window of an hclk rising edge, that edge may or may not count as the first
edge after the fall, so the access at the next edge gets one of the two outcomes, whole. MODE, CODE, CLEAR and
CODEWORDS are in reset exactly when the slave answers ERROR for reset, so a register write taken at the first edge
gets its OKAY response but leaves the register at its reset value.

A bin access that is still waiting at the second hclk rising edge after the fall, whether it was waiting when
``rst_n`` fell or was taken at the first edge, gets its two-cycle ERROR response from that edge, and its request is
dropped. One that completes at the first edge returns the value that the core read, because a core reset never
changes a read value that the slave is taking.

The first effect of a release that the core shows at a port is the rise of ``sym_ready``, and its time is exact.
Count the rising edges of ``fe_clk`` from the first one that samples ``rst_n`` high, which is edge 1. After a
reset of at least its minimum length, core_clk restarts from fe_clk at edge 3 whatever the mode was before it,
because MODE is 0.
``sym_ready`` rises at edge 269, the 267th rising edge of core_clk, and the first beat can transfer at edge 270.
The count is made up as follows:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - fe_clk edges
     - core_clk edges
     - Step
   * - 1 to 2
     -
     - ``rst_n`` passes the clock mux's synchronizer. The fe_clk enable rises at the falling edge after edge 2.
   * - 3 to 4
     - 1 to 2
     - The core reset synchronizer releases the core.
   * - 5 to 6
     - 3 to 4
     - The clear request left by the reset passes its synchronizer.
   * - 7 to 10
     - 5 to 8
     - The clear holds the decoder, waits two cycles for it to report empty and starts zeroing.
   * - 11 to 266
     - 9 to 264
     - 256 words are zeroed in each bank. Edge 266 ends the clear and raises the core's ready flag.
   * - 267 to 268
     - 265 to 266
     - The ready flag passes the synchronizer into fe_clk.
   * - 269
     - 267
     - ``sym_ready`` rises.

STATUS.CLEARING and CLEAR fall when the end of the clear has passed a synchronizer into hclk, so their time after
the release varies with the phase of hclk.

``ahb_hresetn`` takes effect at once and ends at the third hclk rising edge after it rises. That edge is the
first at which the slave takes an address phase. Masters reset by the same signal keep HTRANS at IDLE until then,
and a transfer offered earlier is ignored.

Test mode
---------

With ``test_mode`` high every clock tree runs from ``scan_clk``, the reset synchronizers pass ``rst_n`` and
``ahb_hresetn`` straight through, and ``scan_en`` selects the scan path of the eight chains. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``.

Every scan flop, the core clock mux's own control flops included, runs on ``scan_clk`` in test mode, so
``fe_clk`` and ``ref_clk`` may run free or stand still during the test, and ``hclk`` must be held low. Change
``test_mode`` only while ``rst_n`` is low, and keep ``rst_n`` low for at least its minimum low time (see Resets)
after ``test_mode`` falls with both sources running, because a scan load can leave both enables of the core clock
mux set.
