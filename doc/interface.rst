=================================
Crete-SLL interface specification
=================================

You talk to Crete-SLL over two 64-bit valid/ready streams. On the event stream you send
defect events, configuration words and the zone start and zone end words that group
events into zones. On the result stream the block returns, for every zone, its candidate
list, one pair of chain words for each candidate and a summary word. Everything is
synchronous to the rising edge of ``clk``. The scan ports and the SRAM BIST bus serve
test only. The algorithms that produce the result fields are given in the Crete-SLL
specification, and the sections cited below refer to it.


Ports
=====

==============  ===  =====  =====  =================================================  =================
Port            Dir  Width  Edge   Function                                           Budget in func
==============  ===  =====  =====  =================================================  =================
``clk``         in   1      north  the only clock, rising edge                        8.5 ns period
``rst_n``       in   1      north  synchronous reset, active low                      input 4.25 ns
``evt_valid``   in   1      north  a word is offered on ``evt_data``                  input 3.4 ns
``evt_ready``   out  1      north  the block takes the offered word at this edge      output 3.4 ns
``evt_data``    in   64     north  event, configuration, zone start or zone end word  input 3.4 ns
``res_valid``   out  1      north  a result word is offered                           output 3.8 ns
``res_ready``   in   1      north  the receiver takes the offered word at this edge   input 3.8 ns
``res_data``    out  64     north  result word                                        output 3.8 ns
``res_last``    out  1      north  high on the summary word, the last word of a zone  output 3.8 ns
``scan_en``     in   1      south  scan shift enable, held low in functional use      40% of the period
``scan_in``     in   8      south  scan chain inputs                                  40% of the period
``scan_out``    out  8      south  scan chain outputs, low until scan is stitched     40% of the period
``bist_en``     in   1      south  BIST mode request                                  40% of the period
``bist_sel``    in   3      south  macro select                                       40% of the period
``bist_men``    in   1      south  macro enable for one access                        40% of the period
``bist_wen``    in   1      south  write access                                       40% of the period
``bist_ren``    in   1      south  read access                                        40% of the period
``bist_addr``   in   9      south  word address                                       40% of the period
``bist_din``    in   8      south  write byte, repeated over the word                 40% of the period
``bist_slice``  in   3      south  byte of the read word shown on ``bist_dout``       40% of the period
``bist_dout``   out  8      south  read byte                                          40% of the period
==============  ===  =====  =====  =================================================  =================

A budget is the delay outside the block, counted from the mean clock arrival at the
registers, and the block keeps the rest of the period less 0.25 ns of uncertainty. A
stream's budget applies to its signals in both directions. In mode ``shift`` (``clk`` at
50 ns) every port, ``scan_en`` included, is held to 40% of the period. Inputs are taken
as driven by ``sg13g2_buf_2`` (``clk`` by ``sg13g2_buf_8``), and every output carries
20 fF.


Pin order
=========

The north edge carries 135 pins, west to east, in the router's frozen bit order:
``evt_valid``, ``evt_ready``, ``evt_data[63]`` down to ``evt_data[0]``, ``rst_n``,
``clk``, ``res_ready``, ``res_valid``, ``res_last``, ``res_data[63]`` down to
``res_data[0]``.

The south edge carries 52 pins in the middle of the edge, west to east: ``scan_en``,
then ``scan_in[i]`` and ``scan_out[i]`` side by side for i = 0 to 7, then ``bist_en``,
``bist_sel[2:0]``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``,
``bist_din[7:0]``, ``bist_slice[2:0]`` and ``bist_dout[7:0]``, each bus from its highest
bit down. The east and west edges carry no pins.


Handshakes
==========

A word moves on a stream at a rising edge of ``clk`` where both valid and ready are high.

On the event stream the block samples ``evt_data`` only at a transfer. ``evt_ready`` comes
from a register and does not depend on ``evt_valid`` or ``evt_data`` in the same cycle.
You may therefore keep ``evt_valid`` high for as long as you have words, and a source that
holds each word until it is taken is served in the same way.

On the result stream ``res_valid``, ``res_data`` and ``res_last`` come from registers and
do not depend on ``res_ready`` in the same cycle. Once ``res_valid`` is high, the three
hold their values until the word is taken, and only a reset withdraws an offered word. You
may hold ``res_ready`` low for as long as you like without losing data.

``evt_ready`` can be low at any time, and a testbench must wait on it and never assume a
cycle count. It is low in the following cases.

* During reset, and after it until the accumulator clear has ended (see `Reset`_).
* While the CORDIC input or a queue behind it is full.
* Once a zone end and the word after it have been accepted, until the zone has drained
  and its candidates have passed to the linker. The block takes that one word behind the
  zone end.
* While a zone start and the word after it wait for the previous zone's candidates to
  pass to the linker, or for the scrub (Crete-SLL specification, section Scrub).
* While a weak event of a new zone waits for space in the event buffer.


Event stream words
==================

The type of an event-stream word is in bits 63:62. Reserved bits are ignored.

.. table:: Event word, type 00

   =====  ================================================================
   Bits   Field
   =====  ================================================================
   63:62  00
   61     strong (1) or weak (0)
   60:40  reserved
   39:32  amplitude, unsigned
   31:16  angle, unsigned, 65536 units per turn, counter-clockwise from +x
   15     reserved
   14:0   radius, unsigned, 8 um per LSB, from the wafer centre
   =====  ================================================================

.. table:: Configuration word, type 01

   =====  ===================================
   Bits   Field
   =====  ===================================
   63:62  01
   61     reserved
   60     strict_sequence (release 1.4)
   59:48  min_count
   47:44  rho_shift
   43:40  radius_shift
   39:32  reserved
   31:16  origin_y
   15:0   origin_x
   =====  ===================================

.. table:: Zone start word, type 10

   =====  ======================================
   Bits   Field
   =====  ======================================
   63:62  10
   61:16  reserved
   15:0   zone tag, echoed in the zone's results
   =====  ======================================

A zone end word has type 11, and its bits 61:0 are reserved.

Configuration registers
-----------------------

A configuration word writes all six registers at once when it is accepted, whether a
zone is open or not. Every value of each field is legal.

===============  =====  =====  ===========================================================================
Register         Width  Reset  Use
===============  =====  =====  ===========================================================================
min_count        12     1      a bin qualifies as a candidate when its count is at least max(min_count, 1)
rho_shift        4      6      a distance bin is 2\ :sup:`rho_shift` LSB wide
radius_shift     4      7      radius_bin = min(radius >> radius_shift, 255)
origin_y         16     0      signed, 8 um per LSB, origin of the distance measure
origin_x         16     0      signed, 8 um per LSB, origin of the distance measure
strict_sequence  1      0      1 makes every configuration word inside the zone set summary bit 3
                               (release 1.4, see `Strict sequence`_)
===============  =====  =====  ===========================================================================

Zones
-----

A zone start opens a zone when none is open. The zone takes its tag from the word and
copies the configuration registers into its own context, so a configuration word
accepted while a zone is open applies from the next zone start. When several configuration
words arrive before a zone start, the last one applies. Every event accepted while the
zone is open belongs to it, and a zone end closes it. The block then sends the zone's
results.

An event accepted while no zone is open is discarded and enters no count of any zone,
though it sets bit 3 as the next paragraph gives. A zone start
while a zone is open is ignored and does not change the tag, and a zone end while no zone
is open is ignored. A zone with no events still returns its summary word.

Such words point to a sequencing fault at the source, and bit 3 of the summary word
reports them. Take the stream words in the order in which they were accepted. Bit 3 of a
zone's summary word is 1 when at least one event was discarded, or one zone start or zone
end ignored, among the words accepted after the previous zone end that closed a zone (or
after the end of reset) and up to this zone's zone end. Words accepted after a zone end
therefore count toward the next zone, even when the block takes them while that zone
still drains. A reset clears the bit, so the first zone after a reset reports only what
was ignored after that reset. In a zone whose context holds strict_sequence = 1, a
configuration word accepted while the zone is open also sets the bit, as the next section
gives. Bit 3 is 1 when either cause occurred. Releases 1.0 and 1.1 return 0 in bit 3.

Strict sequence
---------------

A source that changes the configuration only between zones can have the block check this
(release 1.4). Set strict_sequence in the last configuration word before the zone start.
The zone copies the bit into its context with the other registers, and such a zone is
called strict. While a strict zone is open, that is from its zone start to its zone end in
stream order, every configuration word that the block accepts sets bit 3 of the zone's
summary word. The word is still accepted and written to the registers, and it applies from
the next zone start, as inside any zone. Its own strict_sequence therefore decides only
whether the next zone is strict.

A configuration word accepted while no zone is open never sets bit 3, and neither does one
inside a zone whose context holds strict_sequence = 0. With strict_sequence at its reset
value 0, bit 3 is therefore exactly that of release 1.3. The bit exists only in the
configuration word. In event, zone start and zone end words bit 60 stays reserved and has
no effect.

Releases 1.0 to 1.3 reserve bit 60 in every word and ignore it. A source that already
sets it in configuration words sees only bit 3 change in release 1.4. A zone whose last
configuration word before its zone start has the bit set is strict, and its summary word
has bit 3 set if a configuration word arrived while it was open. All other result words
are the same. Clear bit 60 in configuration words to keep the bit 3 of release 1.3.


Result words
============

Every zone returns 3N + 1 words, where N (0 to 32) is the number of candidates. Unused
bits are 0.

.. table:: Candidate word

   =====  =========================
   Bits   Field
   =====  =========================
   63:62  00
   61:57  rank, 0 for the strongest
   56     kind, 0 line, 1 arc
   55:44  bin
   43:32  count
   31:16  zone tag
   15:0   0
   =====  =========================

.. table:: Chain word A

   =====  ===========================================================
   Bits   Field
   =====  ===========================================================
   63:62  01
   61:57  rank
   56     kind
   55:44  bin
   43:34  members, 0 to 512
   33:17  amp_sum, the sum of the members' amplitudes
   16     for a line the axis (0 x, 1 y), for an arc the cut (0 or 1)
   15:0   0
   =====  ===========================================================

.. table:: Chain word B

   =====  =====
   Bits   Field
   =====  =====
   63:62  10
   61:57  rank
   56     kind
   55:32  0
   31:16  end
   15:0   start
   =====  =====

.. table:: Summary word

   =====  ==============================================
   Bits   Field
   =====  ==============================================
   63:62  11
   61:46  zone tag
   45:30  strong events of the zone, saturating at 65535
   29:20  weak events stored, 0 to 512
   19:4   weak events dropped, saturating at 65535
   3      1 if a word was ignored since the last zone end or reset, or a configuration
          word arrived inside a strict zone (see `Zones`_)
   2      1 if N < 32
   1      1 if any weak event was dropped
   0      1 if any bin received 4095 votes or more
   =====  ==============================================

Bit 3 follows from the stream words accepted after the previous zone end that closed a
zone, or after the later reset, up to this zone's zone end, as sections `Zones`_ and
`Strict sequence`_ give it.
The other fields follow from the zone's events alone. Bins, counts and the rank order (count
descending, then bin ascending) are defined in the Crete-SLL specification, sections
Theta table, rho and bins, Voting and Peak extractor. Members, amp_sum, the axis, the cut
and the extent are defined in section Linker. For a line, start and end are signed X or Y
coordinates, and for an arc they are unsigned angles, read counter-clockwise from start
to end.

Result order
------------

Each zone's words leave in this order.

1. The candidate words for ranks 0 to N - 1.
2. Chain word A and then chain word B for rank 0, then both for rank 1, and so on to
   rank N - 1.
3. The summary word, with ``res_last`` high. ``res_last`` is low on every other word.

Zones leave in the order of their zone starts, and a zone's words never interleave with
another's. With N = 0 the zone returns its summary word alone.


Where requests meet
===================

Several requests can meet on one bin, one SRAM word, one port or one resource. The table
gives the outcome of each case, or says that the order is free because no result depends
on it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more lanes vote for one bin in one cycle
     - The votes merge into one update whose weight is the number of lanes. The count is
       the same as for separate votes.
   * - Votes for different bins of one bank, or for both bins of one SRAM word
     - They are applied one per cycle, the lowest-numbered lane first. The order is free,
       because counts only add and the saturated count min(4095, total) does not depend
       on order.
   * - A read and a write of one SRAM word in one cycle, or a read before an earlier
       write of that word has landed
     - The bank forwards the newest whole word, chosen by word address, from one of its
       three registers that hold words not yet visible to a read. Data read in a
       collision is never used.
   * - Scrub and votes on one SRAM word
     - The scrub judges the newest forwarded word and writes only halves whose epoch is
       stale. It never changes a current count.
   * - A bin reaching 4095 votes
     - Its count stays at 4095 and summary bit 0 is set.
   * - An in-place update of the entry chosen for eviction, before or in its replacement
       cycle
     - The update is applied first, the new bin stays queued, and the check repeats. The
       final set is exactly the top N bins for any vote order.
   * - Several queued updates of one bin not yet held
     - They merge into one queue entry with the larger count. A queued count never
       lowers a held count.
   * - Bins with equal counts
     - The lower bin index ranks first, whatever the arrival order.
   * - min_count 0
     - Only bins with at least one vote in the zone qualify. Clear and scrub writes never
       reach the extractor.
   * - Fewer than 32 qualifying bins
     - N candidate words and 2N chain words are sent, and summary bit 2 is set.
   * - A zone end while the linker still links the previous zone
     - The zone drains and is ranked, and its hand-off to the linker waits. The next zone
       start waits with ``evt_ready`` low.
   * - More than 512 weak events in one zone
     - The first 512 are stored and linked. Later ones are dropped and counted in summary
       bits 19:4, and bit 1 is set.
   * - A weak event of a new zone while the previous zone's events fill the buffer
     - It waits with ``evt_ready`` low until the previous zone has been linked. It is not
       dropped.
   * - A weak-event write and a linker read on the event buffer's single port
     - The write goes first and the linker pauses for one cycle. The order is free.
   * - A linker write and an egress read on the chain table's single port
     - The write goes first and the read waits one cycle. The order is free.
   * - A full chain table
     - The linker stalls until the egress has sent a word. Nothing is lost.
   * - ``res_ready`` held low
     - Results wait in the chain table. When it is full the linker stalls, then the next
       hand-off and zone start wait, and finally ``evt_ready`` stays low. No data is lost,
       and the block resumes when ``res_ready`` rises.
   * - A configuration word inside a zone
     - It applies from the next zone start, strict_sequence included. It sets bit 3 of
       the zone when the zone's context holds strict_sequence = 1 (release 1.4), and
       otherwise never.
   * - A configuration word that sets strict_sequence inside a zone whose context holds
       0 (release 1.4)
     - The zone stays non-strict, so neither this word nor a later configuration word
       inside the zone sets its bit 3. The zone opened by the next zone start is strict
       unless another configuration word clears the bit first.
   * - A configuration word that clears strict_sequence inside a strict zone (release
       1.4)
     - It sets bit 3 of the zone, and the next zone is not strict.
   * - An event outside a zone
     - It is discarded and enters no count, and it sets bit 3 of the next zone's summary
       word.
   * - A zone start inside a zone, or a zone end outside one
     - The word is ignored. A zone start inside a zone sets bit 3 of that zone's summary
       word, and a zone end outside a zone sets it for the next zone.
   * - An ignored word accepted in the cycle after a zone end, or while the block still
       drains or ranks the zone that the zone end closed
     - It follows the zone end in stream order, so it sets bit 3 of the next zone, never
       of the zone that the zone end closed.
   * - An ignored word and the next zone start
     - A word accepted before the zone start sets bit 3 of the zone that the start opens.
       A zone start accepted after a zone end opens the next zone and is never ignored,
       whether the block still drains or ranks the previous zone or waits for the scrub.
   * - A configuration word accepted in the cycle after a zone end, or while the block
       still drains or ranks the zone that the zone end closed (release 1.4)
     - It follows the zone end in stream order, so it finds no zone open. It sets bit 3
       of neither the closed zone nor the next one, even when both are strict, and its
       strict_sequence applies from the next zone start.
   * - A zone end that closes a zone while its results wait behind ``res_ready`` or an
       earlier zone in the linker
     - The zone keeps the bit 3 that it had at its zone end. Later ignored words, and
       configuration words inside later strict zones, set the bit of the zone that they
       belong to, whatever the result stream does.
   * - An ignored word and a configuration word in one strict zone (release 1.4)
     - Bit 3 is 1. It is the OR of both causes, and a zone start ignored inside a strict
       zone counts like any other ignored word.
   * - A reset with words ignored since the last zone end, between zones or inside a zone
     - The reset clears the record. The zone that was open is lost as section `Reset`_
       says, and the first zone after the reset reports only words ignored after it,
       from its first transfer on.
   * - A reset inside a strict zone, or between zones with strict_sequence set (release
       1.4)
     - The open zone is lost, and strict_sequence returns to 0 with the other registers.
       A zone start accepted before any configuration word after the reset opens a
       non-strict zone.
   * - A configuration word in the first cycle after a reset (release 1.4)
     - It is accepted with no zone open, so it writes all six registers and sets no
       bit 3. The zone opened by the next zone start takes its strict_sequence.
   * - A configuration word between zones
     - It never sets bit 3, whatever strict_sequence it or the previous zone holds.
   * - The BIST bus while ``rst_n`` is high
     - It has no effect, because ``BIST_EN`` is held low outside reset. BIST never meets
       traffic.
   * - ``scan_en`` high
     - Every SRAM's ``BIST_EN`` and ``MEN`` are forced low and the SRAM contents are kept.
       All clock gates pass the clock. The state of the logic is what was shifted, so
       reset the block before functional use. Once ``scan_en`` falls, the shifted state
       can write the SRAMs until the reset reaches the logic.
   * - ``bist_wen`` and ``bist_ren`` together in one access
     - Not allowed. The read data is undefined.


Reset
=====

``rst_n`` is the only reset, and it resets the whole block, which has one clock domain.
It must be sampled low at 4 consecutive rising edges at least. The block registers it
near the pin and passes it through two more stages, so the logic is reset 3 cycles after
the pin.

Let E0 be the first rising edge at which ``rst_n`` is sampled low.

* A transfer on either stream at E0 or earlier completes as the handshake says. A result
  word taken at E0 is delivered, and an event-stream word taken at E0 is lost with the
  rest of the block's state.
* From the cycle after E0, ``evt_ready`` and ``res_valid`` are low, so no transfer happens
  at E0 + 1 or later while the reset lasts.

Let R be the first edge at which ``rst_n`` is sampled high after the reset. ``evt_ready``
stays low through a 2-cycle wait after the BIST window closes and the 512-cycle clear of
the accumulator, and then rises. The first transfer after the reset is at the first edge
with ``evt_ready`` high. ``res_valid`` stays low until the first result of a new zone.
Wait on ``evt_ready`` rather than counting cycles from R.

A reset leaves the block as at power-up.

* The configuration registers hold their reset values and no zone is open.
* The accumulator is cleared and its epoch is 0.
* The event buffer, the candidate list and the chain table are empty.
* Results not yet delivered are lost, and so is every zone that had not delivered its
  summary word. No result word is sent for them.

The contents of the single-port SRAMs are not cleared, and none of them is visible at the
ports after a reset.


BIST bus
========

The BIST bus gives direct access to the six SRAM macros while ``rst_n`` is low. Its
inputs are registered at the south edge, and ``bist_dout`` comes from a register there.

.. table:: Macro select

   ============  ==============  =========  ===========================
   ``bist_sel``  Macro           Word bits  Address bits
   ============  ==============  =========  ===========================
   0 to 3        bank0 to bank3  32         9
   4             event buffer    64         9
   5             chain table     64         8, ``bist_addr[8]`` ignored
   6, 7          none
   ============  ==============  =========  ===========================

A write stores ``bist_din`` in every byte of the addressed word. A read returns byte
``bist_slice`` of the word on ``bist_dout`` (bits 8 x slice + 7 down to 8 x slice). The
banks have four bytes, and slices 4 to 7 of a bank read as 0. With ``bist_sel`` 6 or 7,
``bist_dout`` reads 0. Outside a BIST read, ``bist_dout`` has no defined meaning.

An access is one cycle with ``bist_men`` high and either ``bist_wen`` or ``bist_ren``
high. If the bus inputs are sampled at edge n, the macro performs the access at edge
n + 1, and a read's byte is on ``bist_dout`` after edge n + 3. Keep ``bist_sel`` and
``bist_slice`` unchanged from edge n until you sample ``bist_dout``. Accesses may follow
each other in consecutive cycles.

The macro's datasheet forbids any access in the cycle before and the cycle after its
``BIST_EN`` changes. ``BIST_EN`` is high only while the registered ``bist_en`` is high,
the BIST window is open and ``scan_en`` is low. The window opens 2 cycles after the reset
reaches the memories and closes when the reset ends. A test follows these steps.

1. Drive ``rst_n`` low and hold it low for at least 8 cycles with ``bist_en`` and
   ``bist_men`` low.
2. Raise ``bist_en`` and wait at least 3 cycles. The block holds every ``MEN`` low until
   ``BIST_EN`` has been high at two edges, so an access offered earlier is not made.
3. Make the accesses.
4. Lower ``bist_men`` and wait at least 2 cycles. Then lower ``bist_en`` and wait at least
   2 cycles.
5. Raise ``rst_n``. The post-reset clear overwrites the banks, and traffic may start when
   ``evt_ready`` rises.

An access made outside these rules has an undefined effect on the macro.


Deep event buffer derivative
============================

Release 1.7 is a derivative of release 1.4 whose event buffer holds 1,024 weak events
instead of 512. Its ports, pins, outline, timing budgets and BIST test steps are release
1.4's, and every rule above holds for it with the rows below in place of the ones they
name. A zone of at most 512 weak events (and fewer than 32,768 strong events) returns
exactly release 1.4's words.

.. list-table:: Rows of the derivative
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Derivative
   * - Summary word, bits 29:20 and 45
     - Weak events stored, 0 to 1,024. Bits 29:20 hold bits 9:0 of the count and bit 45
       holds bit 10, which is 1 only for a zone that stores 1,024.
   * - Summary word, bits 44:30
     - Strong events of the zone, saturating at 32,767.
   * - Chain word A, bits 43:34 and 15
     - Members, 0 to 1,024. Bits 43:34 hold bits 9:0 of the count and bit 15 holds bit 10.
   * - Chain word A, bits 33:17 and 14
     - amp_sum, up to 1,024 x 255. Bits 33:17 hold bits 16:0 of the sum and bit 14 holds
       bit 17. Bits 13:0 are 0.
   * - More than 1,024 weak events in one zone
     - The first 1,024 are stored and linked. Later ones are dropped and counted in summary
       bits 19:4, and bit 1 is set. A zone of exactly 1,024 drops none and leaves bit 1 at 0.
   * - ``bist_sel`` 4
     - Event buffer words 0 to 511, with ``bist_addr[8:0]`` as the word address.
   * - ``bist_sel`` 6
     - Event buffer words 512 to 1,023, with ``bist_addr[8:0]`` as the word address less
       512. A read returns its byte as for select 4.
   * - ``bist_sel`` 7
     - No macro. ``bist_dout`` reads 0.

To decode a summary word of the derivative, take the stored count as bits 29:20 plus
1,024 times bit 45, and the strong count from bits 44:30. To test the whole event
buffer, run the BIST steps once with ``bist_sel`` 4 and once with ``bist_sel`` 6 over
addresses 0 to 511.


Scan
====

The block has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced within one
flop and shifted at up to 20 MHz (50 ns) while ``scan_en`` is high. Capture uses the
functional clock with ``scan_en`` low. ``scan_en`` also drives the test enable of every
clock gate and forces every SRAM's ``BIST_EN`` and ``MEN`` low. Hold ``scan_en`` low in
functional use, and reset the block after a scan session.
