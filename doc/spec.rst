=======================
Crete-SLL specification
=======================

Crete-SLL finds scratches and concentric arcs among the defects that a wafer scanner
reports. You send it qualified defect events, each a radius, an angle and an amplitude
marked strong or weak, grouped into zones. Strong events vote in a Hough accumulator of
60 angles by 64 distances, and every strong event also votes into a row of 256 radius bins
that catches concentric arcs. When a zone ends, the 32 strongest bins become candidates,
the weak events of the zone are replayed against them, and the block returns the
candidate list, one chain record for each candidate and a zone summary.

The block is one flat level, ``crete_sll``, with one clock (``clk``, 8.5 ns) and a
synchronous active-low reset (``rst_n``). It is built on IHP SG13G2 with six SRAM macros,
about 32,000 placed cells and full scan. Every output except bit 3 of the summary word
follows from the events and configuration of its own zone. Bit 3 (release 1.2) reports
words ignored since the previous zone end, so the reference model carries one flag from
zone to zone, which a zone end that closes a zone clears, as does reset. From release 1.4
it also reports configuration words that arrive inside a zone opened with the
configuration bit strict_sequence set. The model is bit-exact on every field, including
CORDIC rounding, bin flooring and saturation. The ports, word formats, handshakes and the
outcome of every collision seen at the ports are given in the Crete-SLL interface
specification. Findings of the plan reviews are cited by number (DR-1 to DR-17 from the
Crete-SLL architecture review, R2-1 to R2-4 from the second review), and the Crete-SLL
design review lists the test or run that covers each.


Data flow
=========

Events and configuration words arrive on one 64-bit valid/ready stream. The ingress
decodes each word, keeps the configuration registers and opens and closes zones. The
CORDIC converts every event of an open zone to Cartesian coordinates. Strong events then
go to the vote lanes, and weak events go to the event buffer of the linker.

The L vote lanes run in lockstep from one theta sequencer. At every theta step each lane
computes the distance bin of its own event, and after the last step it computes the
radius bin. The bins enter the lane's vote queue. The crossbar takes the queue heads to
four accumulator banks and merges lanes that hit the same bin. Each bank controller
applies one update per cycle to its SRAM and passes every new count to the peak
extractor, which keeps the 32 strongest bins of the zone in flops.

At zone end the pipeline drains, and the extractor ranks its entries and hands them to
the linker together with the zone's context. The linker replays the zone's weak events
against the candidates, writes the result words into the chain table, and the egress
sends them on the result stream. Linking of one zone runs while the next zone votes.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 26 42 14

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - ingress
     - ``crete_sll_ingress``
     - skid buffer on the event stream, word decode, configuration registers, zone
       controller, strong-event count
     - 1,500
   * - CORDIC
     - ``crete_sll_cordic``
     - polar to Cartesian, two iterations per cycle
     - 3,000
   * - theta table
     - ``crete_sll_theta_table``
     - 60 coefficient pairs, theta sequencer, one pipelined coefficient register for each
       pair of lanes
     - 600
   * - vote lane (L of them)
     - ``crete_sll_vote_lane``
     - rho, distance bin, radius vote, 4-entry vote queue, own clock gate
     - 1,800 each
   * - crossbar
     - ``crete_sll_crossbar``
     - queue heads to banks, merge of equal bins
     - 2,000
   * - bank controller (4)
     - ``crete_sll_bank_ctrl``
     - read, forward, epoch check, saturating add, write back, clear, scrub, own clock
       gate
     - 900 each
   * - peak extractor
     - ``crete_sll_peak_extractor``
     - 32 entries, replacement queues, ranking
     - 7,000
   * - linker
     - ``crete_sll_linker``, ``crete_sll_link_engine``, ``crete_sll_event_buffer``
     - event buffer, E test engines, chain records
     - 5,000
   * - egress
     - ``crete_sll_result_queue``
     - chain table, skid buffer on the result stream
     - 2,000
   * - support
     - ``crete_sll_sram_2p``, ``crete_sll_sram_1p``, ``crete_sll_bist_bus``,
       ``crete_sll_reset_pipe``, ``crete_sll_clock_gate``
     - memory wrappers, BIST bus, reset pipeline, clock gates
     - 1,500
   * - hold repair
     -
     - delay cells on the SRAM inputs at the fast corner
     - 600 to 1,500

The theta table, the lanes and the crossbar sit in ``crete_sll_vote_unit``. The sum is
about 33,000 logic cells with 4,300 flops before the clock tree and repair, and about
35,000 placed cells with them at L = 4. The first synthesis came out larger (see
Throughput), and the sizing rule then set L to 2 and E to 1.

Two parameters scale the block. ``LANES`` (L) is 2 and may be 2 to 8.
``ENGINES`` (E) is 1 and may be 1, 2 or 4. Neither changes any output. They
change only size and throughput.


Zones
=====

A zone is opened by a zone start word and closed by a zone end word. At zone start the
configuration registers are copied into the zone context, which the zone keeps until its
results have been written. A configuration word that arrives inside a zone therefore
applies from the next zone start (DR-5). Release 1.4 adds a sixth register,
strict_sequence, one bit wide with reset value 0, written from bit 60 of every
configuration word and copied into the context like the others. A zone whose context
holds 1 is strict, and a configuration word inside it is flagged as below.

The zone controller in the ingress has four states.

* No zone. Configuration words are taken, events are discarded, and a zone start opens a
  zone.
* Open. Events are converted and voted or stored. Configuration words are taken for the
  next zone, and in a strict zone each one also sets the flag of ignored words.
* Draining. The zone end has been accepted and ``evt_ready`` is low. The vote unit
  flushes partial sweeps, and the controller waits until the CORDIC, the vote unit, all
  four banks, the extractor and the weak-event path are idle.
* Ranking. The controller pulses ``zone_done`` to the extractor and waits, with
  ``evt_ready`` still low, until the extractor has handed its ranked list to the linker.
  It then returns to no zone. The linker takes the list once it has sent the previous
  zone's summary word toward the chain table, and releases the extractor once it has
  sent the zone's last candidate word toward the table, so a full chain table holds the
  hand-off.

A zone start waits while the extractor is not free, while a bank's initial clear has not
finished, and while any bank's scrub holds zone starts (see `Scrub`_).

The controller also keeps one flag of ignored words, cleared by reset. It is set when an
event or a zone end leaves the input buffer in state no zone, or a zone start leaves it in
state open. A zone end stays at the head of the buffer from the cycle in which it reaches
the head until the zone has been handed to the linker, so no later word leaves the buffer
in the meantime.
The flag is cleared when that zone end leaves, which is the cycle in which the controller
returns to no zone. The linker copies the flag with the zone's tag and strong-event count
when it takes the zone, which always happens in state ranking, and reports it in bit 3 of
the zone's summary word (release 1.2). Two registers carry it, the flag in the ingress
and its copy in the linker, both on the free-running clock with a reset value.

From release 1.4 the flag is also set when a configuration word leaves the buffer in state
open while the zone context holds strict_sequence, so it is the OR of both causes. A
configuration word behind a zone end leaves only after the controller has returned to no
zone, so it never sets the flag of the zone that the zone end closed. The register
``strict_q`` is loaded from bit 60 of every configuration word that leaves the buffer, and
``ctx_strict_q`` copies it at zone start. Both run on the gated clock of the configuration
registers and are reset to 0, so after a reset a zone is strict only once a configuration
word has set the bit again. Bit 60 of the other word types is not decoded.


Coordinates
===========

The CORDIC turns the event's polar position into signed 16-bit x and y at 8 um per LSB.
Its inputs are the radius r (unsigned 15 bits, 8 um per LSB, from the wafer centre) and
the angle a (unsigned 16 bits, 65536 units per turn, counter-clockwise from +x). Inside,
x and y carry two fractional bits in 20-bit signed registers, and the residual angle z is
counted in units of 2\ :sup:`-20` turn in at least 21 signed bits. Every rounding below is
bit-exact.

1. The quadrant q = a[15:14] selects the start vector. It is (4r, 0) for q = 0, (0, 4r)
   for q = 1, (-4r, 0) for q = 2 and (0, -4r) for q = 3. The residual starts at
   z0 = a[13:0] x 16.
2. Iterations i = 0 to 15 follow. If z >= 0, then x' = x - (y >>> i),
   y' = y + (x >>> i) and z' = z - ATAN[i]. Otherwise x' = x + (y >>> i),
   y' = y - (x >>> i) and z' = z + ATAN[i]. The shift >>> is arithmetic, so it floors.
3. The gain is removed by one constant multiply and rounded half up,
   X = floor((x16 x KINV + 2\ :sup:`17`) / 2\ :sup:`18`), then clamped to -32768 to
   32767. Y is formed from y16 in the same way.

ATAN[i] is atan(2\ :sup:`-i`) / 2 pi x 2\ :sup:`20`, rounded half away from zero. The
sixteen values are 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163,
81, 41, 20, 10 and 5. KINV is 2\ :sup:`16` times the product of 1 / sqrt(1 + 2\ :sup:`-2i`)
over i = 0 to 15, rounded half away from zero, which gives 39797. The largest
intermediate magnitude is 4 x 32767 x 1.647, about 215,800, so 20 signed bits hold every
x and y.

Two iterations run per cycle, so an event takes 8 cycles, and a new event may start in
the cycle after the previous one's last iteration. Strong and weak events pass through
the CORDIC in arrival order.


Theta table, rho and bins
=========================

The theta table holds 60 steps over 180 degrees, THETA\ :sub:`i` = 3i degrees for
i = 0 to 59. Its coefficients are COS[i] = 4096 cos(THETA\ :sub:`i`) and
SIN[i] = 4096 sin(THETA\ :sub:`i`), each rounded half away from zero and held as 14-bit
signed values (COS[0] = 4096, COS[1] = 4090, SIN[1] = 214, COS[20] = 2048).

For an event (X, Y) and a zone context (origin_x, origin_y, rho_shift), a lane forms
dx = X - origin_x and dy = Y - origin_y in 17 signed bits, and then

* rho = dx x COS[i] + dy x SIN[i], at most 32 signed bits,
* rho_bin = clamp((rho >>> (12 + rho_shift)) + 32, 0, 63), floored first and then clamped.

A distance bin is therefore 2\ :sup:`rho_shift` LSB wide (512 um at the reset value of 6).
The radius bin is radius_bin = min(r >> radius_shift, 255), taken from the input radius.

The 4096 bins of the accumulator are numbered as follows.

.. list-table:: Bin numbering
   :header-rows: 1
   :widths: 20 30 50

   * - Kind
     - Bin
     - Range
   * - line
     - i x 64 + rho_bin
     - 0 to 3839
   * - arc
     - 3840 + radius_bin
     - 3840 to 4095

A bin b lives in bank b[1:0], which is rho_bin[1:0] for a line and radius_bin[1:0] for an
arc, so neighbouring distances, which the events of one scratch hit, fall in different
banks. In its bank, the bin sits in the word at address b[11:3] (9 bits) and in the half
b[2]. Half 0 is word bits [15:0] and half 1 is bits [31:16]. Counted inside one bank,
bins 2k and 2k+1 therefore share word k, which means that rho bins r and r + 4 at one
theta share a word. A half holds a 4-bit epoch above a 12-bit count.


Voting
======

A strong event casts 61 votes of weight 1, one line vote for each i = 0 to 59 and one arc
vote. A weak event casts none and is stored for linking. For each zone the block keeps
the histogram count[b] = min(4095, votes to b in the zone), and the zone is marked
saturated when some bin received 4095 votes or more.

Each lane holds one strong event (X, Y and radius_bin) and a load slot for the next. A
sweep is 61 steps. Steps 0 to 59 are the thetas and step 60 is the arc vote. A sweep
starts when every lane's load slot is full, or when the zone is draining and at least one
load slot is full. Lanes without an event cast nothing in that sweep. The lane's
multiplies are registered, and each bin is pushed into the lane's own 4-entry vote
queue. The sequencer stalls while any queue has no more free entries than votes in
flight toward it (DR-11).

In every cycle the crossbar serves each bank b as follows. The winning bin is the head of
the lowest-numbered lane queue whose head lies in bank b. Every queue head equal to that
bin pops, and the bank receives one update with weight equal to the number of heads
popped (1 to L). Heads that lie in bank b with a different bin wait for a later cycle.


Accumulator banks
=================

Each bank is a 512 x 32 two-port SRAM with its own controller. Port A reads and port B
writes, with its bit mask (``B_BM``) selecting the half that is written. The controller
takes one update per cycle and never stalls its pipeline once an update has entered.

.. list-table:: Accumulate pipeline, for an update in the request register in cycle 0
   :header-rows: 1
   :widths: 12 28 60

   * - Cycle
     - Register
     - Action
   * - 0
     - request register
     - drives ``A_ADDR``, and the macro reads the word at the end of the cycle
   * - 1
     - read-data register input
     - ``A_DOUT`` settles and is captured at the end of the cycle
   * - 2
     - update register input
     - forward select, epoch check and saturating add
   * - 3
     - update register
     - drives ``B_ADDR``, ``B_DIN`` and ``B_BM``, and the macro writes at the end of the
       cycle
   * - 4, 5
     - write-back 1, write-back 2
     - copies of the update register delayed by one and two cycles

The update register and both write-back registers always hold the whole merged word, both
halves. The forward select takes, by word address, the newest of the update register
(distance 1), write-back 1 (distance 2) and write-back 2 (distance 3), and otherwise the
read data. A later update of the same word is served as the table shows.

.. list-table:: Later update of the same word, entering the request register in cycle d
   :header-rows: 1
   :widths: 10 45 45

   * - d
     - Its read
     - Its word comes from
   * - 1
     - before the write, stale
     - update register
   * - 2
     - before the write, stale
     - write-back 1
   * - 3
     - at the same edge as the write, undefined data
     - write-back 2
   * - 4 or more
     - after the write
     - read data

Forwarding by whole word is what makes d = 3 safe. If bin 2k is updated in cycle 0 and
bin 2k+1 in cycle 3, the second read collides with the first write, and a forward of the
changed half alone would take half 2k+1 from undefined read data (R2-1). The select is
decoded one cycle early from registered address compares, so only a 2:1
mux stands between the update register and its own input. The testbench's model of the
two-port macro returns corrupted read data when one address is read and written at the
same edge, so a missing forward shows as a wrong count.

At the update stage the controller checks each half of the forwarded word. A half whose
epoch differs from the zone's current epoch reads as count 0. The voted half becomes
{epoch, min(4095, count + weight)} and the other half keeps its forwarded value. ``B_BM``
enables only the voted half, so a write never replaces the other half's stored value. For
every vote update the controller sends {bin, new count} to the extractor, and it sets its
sticky saturated flag when the new count is 4095. The flag clears at zone start.

Epochs and clear
----------------

The epoch is 0 after reset and advances by one, modulo 16, at every zone start, so a new
zone finds every old count stale without a write. After reset each controller writes 0
(epoch 0, count 0) to all 512 words, all banks together, starting 2 cycles after the BIST
window closes. The clear takes 512 cycles, and ``evt_ready`` stays low until it ends.

Scrub
-----

A stale half must be rewritten before the epoch counter wraps back to its value. The scrub
does this. Every zone start makes a walk over the bank's word addresses 0 to 511 due, and
a due walk begins as soon as the bank has no walk in progress. The walk sends one word
into the pipeline in each cycle that has no vote request, through the same forwarding as a
vote. At the update stage every half whose epoch is not current is written as {current
epoch, 0}, and ``B_BM`` enables only those halves, so a current half keeps its count. Clear
writes enable both halves. Neither scrub nor clear writes reach the extractor.

A zone start waits while any bank has a walk that has seen 7 zone starts since it began
and is not complete. A walk therefore spans at most 8 zones, and if a zone start came
during it, the next walk begins as soon as it completes. Two visits of one word by
consecutive walks are at most 14 zone starts apart, which is fewer than the 16 epoch
values, so a stale epoch never matches the current one. Because the scrub judges the
newest forwarded word and writes only stale halves, it cannot restore an old count or
clear a current one.


Peak extractor
==============

The extractor keeps 32 entries of {bin, count} in flops. Its rank order is count
descending, then bin ascending. A bin qualifies when its count is at least
max(min_count, 1), so only bins with at least one vote in the zone can qualify, even with
min_count 0 (R2-4). The final set of a zone is exactly the first N qualifying bins of
the zone's histogram in rank order, where N = min(32, number of qualifying bins),
whatever order the votes arrived in.

Each bank delivers at most one {bin, count} per cycle, and the extractor treats it as
follows.

* If the bin is held, its count becomes the larger of the held count and the new count.
  An in-place update never lowers a count.
* If the bin is not held and the count qualifies, the bin enters its bank's replacement
  queue. A queue holds one entry per bin and keeps the larger count (DR-1).
* One queued bin is taken per cycle. Membership and the weakest held entry are checked
  again at that point. A bin that is held by then is updated in place. Otherwise it takes
  a free entry, or replaces the weakest entry if it ranks above it, or is dropped.
* When the entry chosen for eviction receives an in-place update before or in its
  replacement cycle, the update is applied, the new bin stays queued, and the check
  repeats in the next cycle (R2-2).
* A queue stalls its bank while its free entries do not exceed the updates in flight
  toward it. The bank then takes no new vote, and the votes already in its pipeline
  complete into the reserved entries.

Counts only grow, so a bin that is refused or evicted has 32 held bins ranked above it,
and they stay above it unless it receives a new vote, which sends a new update. At
``zone_done`` the entries are sorted into rank order and handed to the linker with the zone
context. Equal counts are therefore ordered by bin index and not by arrival (DR-2).


Linker
======

Event buffer
------------

The event buffer is a 512 x 64 single-port SRAM used as a circular buffer. Each weak
event is stored when it leaves the CORDIC.

.. list-table:: Event buffer entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:48
     - X, signed
   * - 47:32
     - Y, signed
   * - 31:16
     - angle, as received
   * - 15:8
     - radius_bin, with the zone's radius_shift
   * - 7:0
     - amplitude

A zone may store up to 512 weak events. Its later weak events are dropped and counted in
its summary. A weak event of the next zone that finds no free entry, because the previous
zone still holds its entries while it is linked, waits with ``evt_ready`` low, so what is
dropped depends only on the zone's own events (DR-4). A write of a new weak event takes
the single port first and pauses the linker for that cycle (DR-10). After a reset the
first stored weak event goes to address 0, and each later one to the next address,
modulo 512.

Membership
----------

For zone Z the linker takes each candidate k in rank order and tests every stored weak
event of Z. An event is a member of

* a line candidate (bin < 3840, i = bin >> 6, rho_c = bin & 63) if its rho_bin at theta i,
  computed with zone Z's context as in `Theta table, rho and bins`_, equals rho_c,
* an arc candidate (bin >= 3840) if its stored radius_bin equals bin - 3840.

The E engines each hold one candidate per pass over the zone's events, so a zone takes
ceil(N / E) passes, one event per cycle. An engine without a candidate in the last pass
idles. Each engine has a rho datapath like a lane's.

Extent
------

For each candidate the linker keeps the member count, the sum of member amplitudes
(17 bits) and an extent.

* A line's extent lies on its dominant axis. The axis is y if i < 15 or i > 45, and x
  otherwise. The start is the minimum and the end the maximum of that coordinate (X or Y,
  signed 16 bits) over the members.
* An arc's extent is an angle span, kept with the circle cut at two places. For cut 0 the
  linker keeps min0 and max0 of the unsigned angle. For cut 180 it keeps min1 and max1 of
  u = angle XOR 0x8000. With span0 = max0 - min0 and span1 = max1 - min1, the record
  reports cut 1, start = min1 XOR 0x8000 and end = max1 XOR 0x8000 if span1 < span0, and
  cut 0, start = min0 and end = max0 otherwise.
* A candidate without members reports start = end = 0, with the axis set from i for a line
  and cut 0 for an arc.

The two cuts settle arcs that cross 0 degrees (R2-3). Members at 358, 359, 1 and 2
degrees (angles 65172, 65354, 182 and 364) give span0 = 65172 and span1 = 728, so
the record reports cut 1, start 65172 and end 364, and you read the arc counter-clockwise
from start to end. An arc that crosses both cuts gets the shorter of the two spans.

Chain table
-----------

The chain table is a 256 x 64 single-port SRAM used as a circular buffer of result words
waiting for the result stream. For each zone the linker writes the N candidate words, then
the 2N chain words in rank order, then the summary word. The linker stalls while the
table is full. The summary word takes the zone's tag, strong-event count, saturation
flag (bit 0) and ignored-word flag (bit 3) from the copy made when the zone was taken
(see `Zones`_). Its stored and dropped counts and bit 1 come from the event buffer, and
bit 2 from the zone's candidate count. A linker write takes the port first, and the egress read waits for the next cycle.
A zone needs at most 3 x 32 + 1 = 97 words, so the table holds two full zones. The
egress sends the words in the order they were written, which is the result order given
in the Crete-SLL interface specification, section Result words.


Throughput
==========

A strong event casts 61 votes, and each lane casts one vote per cycle for its own event,
so L lanes finish L strong events every 61 cycles when no two lanes need one bank at
different bins and the extractor has no new bin to place. That is 15.3 cycles per strong
event at L = 4, which the CORDIC, at 8 cycles per event, keeps fed. The extractor places
one new bin per cycle (see `Peak extractor`_), so votes whose bins keep entering its
queues slow the banks even when no two lanes share one. With bins spread at random over
four banks, the busiest of the four banks needs on average 2.125 cycles per theta step
(the expected largest load when 4 bins fall into 4 banks), or about 32 cycles per strong
event without queues. The 4-entry vote queues let lanes run ahead of a busy bank. A queue
model gives 24.6 cycles per random strong event at L = 4, 27.9 at L = 3 and 35.3 at L = 2
(Crete-SLL architecture, section Throughput). The events of one scratch merge or fall in
neighbouring banks, which costs less.

A weak event casts no vote. It costs 8 CORDIC cycles and one buffer write, and later
ceil(32 / E) cycles of linking (32 at E = 1), which run beside the next zone's voting. The
result stream carries at most 97 words per zone.

The target is one event per 36 cycles on the testbench's scratch-dense workload, the case
``workload`` that ``tests/gen_cases.py`` writes from seed 1001.

.. list-table:: Scratch-dense workload
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Content
   * - Zones
     - 7, on fixed centres (0, 0), (60, 20), (-50, 55), (-70, -40), (20, -80), (90, -40)
       and (30, 95) mm, each a 40 mm square
   * - Scratches
     - three straight scratches a zone, 8 to 35 mm long and 3 LSB wide, each with 30 to
       55 strong and 8 to 15 weak events
   * - Arc
     - one arc a zone, concentric with the wafer, with 22 to 28 strong and 8 to 12 weak
       events
   * - Background
     - 15 to 25 strong and 20 to 30 weak events a zone, uniform over the square
   * - Order
     - serpentine scan order in 2 mm swaths along x
   * - Amplitudes
     - strong 140 to 255, weak 16 to 120
   * - Configuration
     - one word before each zone start: min_count 5, rho_shift 7, radius_shift 7, origin
       at the zone's centre

The testbench measures the cycles from the first accepted event word to the transfer of
the last result word, with ``res_ready`` held high, divides them by the number of event
words it sent, and prints the line ``FIGURE cycles_per_event N``.

The lane count follows one rule (DR-9). After the first synthesis, L is set to the value
in 2 to 8 that comes nearest 32,000 placed cells among those that meet the target with 10%
margin, that is at no more than 36 / 1.1 = 32.7 cycles per event on the workload. On
random strong events, L = 2 misses (35.3), while L = 3 (27.9) and L = 4 (24.6) pass.

The first synthesis and workload runs decided it. Synthesis gave 44,016 cells at L = 4,
41,131 at L = 3 and 38,188 at L = 2, so every L is above 32,000 and the smallest L that
meets the target wins. The workload measured 14.48 cycles per event at L = 4, 17.58 at
L = 3 and 23.88 at L = 2, all within 32.7, so L is 2 (runs/lane_count.rst).

Random strong events alone miss the target at L = 2, so the rate ends there. The
testbench run test=strong (case ``strong``, ``tests/gen_cases.py``, seed 16016) sends six
zones of 80 strong events with ``res_ready`` held high. Each zone's centre is drawn
uniformly within 7,500 LSB of the wafer centre in x and y, its events uniformly over a
disc of 3,840 LSB around it, kept on the wafer, and its configuration word sets
min_count 2, rho_shift 7, radius_shift 7 and the origin at the centre. The run measures
40.08 cycles per event (``FIGURE strong_cycles_per_event``, counted as for the workload),
above the queue model's 35.3.
With all 480 events in one zone it gives 39.29, so zone ends cost about 0.8 cycles per
event. The run fails above 44 cycles per event. The scratch-dense workload meets the
target because the votes of one scratch merge or fall in neighbouring banks.

The linker's engine count E is its own parameter (DR-9), and the same rule was applied to
it once L was 2, since the design still lay well above 32,000 cells. E = 1 takes 34,992
cells against 38,211 at E = 2, and the workload measured 24.64 cycles per event against
23.88, because a zone's linking still runs beside the next zone's voting and only the
last zone's linking is exposed. So E is 1.


Size
====

The plan's figure of about 32,000 placed cells was an estimate made before any
synthesis. With L and E at their smallest legal values the design is larger. Release 1.0
placed 41,270 cells, 34,986 of them synthesized (run F7, runs/release_1_0.rst), and the
plan was corrected to about 41,000. Release 1.1 places 38,615 cells, 32,510 of them
synthesized. The clock gates of release 1.1 take the hold multiplexers out of the gated
registers' inputs, and the placement no longer buffers the tie of the flops' reset pins
(runs/repair_cells.rst). The ECO of release 1.2 adds 17 cells to that layout and removes
2, so it places 38,630 (runs/release_1_2.rst). Release 1.3 adds 867 spare cells, ties
and clock buffers (section Spare cells), counted apart from the function's cells, for
39,497 placed cells (runs/release_1_3.rst). The table gives each unit's estimate from the Units table, its
synthesized cells and flops, and the cells that it keeps in the final layout with their
share of all placed cells. Figures are from run F8 (runs/release_1_1.rst), counted by
scripts/cell_count.py from the synthesized netlist and the final DEF. A unit's placed
count is lower than its synthesized count, since repair takes out synthesis's buffers
and rebuilds some gates, whose new cells count under repair.

.. list-table:: Size by unit, run F8
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized cells
     - Flops
     - Placed cells
     - Share
   * - ingress
     - 1,500
     - 1,152
     - 279
     - 1,024
     - 2.7%
   * - CORDIC
     - 3,000
     - 2,782
     - 257
     - 2,528
     - 6.5%
   * - vote lanes (2), theta table, crossbar, sequencer
     - 6,200
     - 6,279
     - 480
     - 5,774
     - 15.0%
   * - bank controllers (4, with their clock gates and SRAM wrappers)
     - 3,600
     - 5,437
     - 1,568
     - 4,928
     - 12.8%
   * - peak extractor
     - 7,000
     - 8,829
     - 1,438
     - 8,299
     - 21.5%
   * - linker (engine, event buffer)
     - 5,000
     - 6,248
     - 1,166
     - 5,889
     - 15.3%
   * - egress
     - 2,000
     - 1,187
     - 364
     - 1,050
     - 2.7%
   * - BIST bus, reset pipeline, top level
     - 1,500
     - 596
     - 52
     - 460
     - 1.2%
   * - all units
     - 29,800
     - 32,510
     - 5,604
     - 29,952
     - 77.6%

The peak extractor came out 1.3 times its estimate because the estimate counted its 32
entries and four queues but not the network that keeps the list ranked, 31 comparators
of 24-bit keys with the swap multiplexers of every entry, and the match of a bin against
all 32 entries. The linker came out 1.2 times its estimate, with E already at 1, because
the link engine alone is 3,144 cells (two products of 16-bit offsets with 14-bit
coefficients for rho, the distance test and the extent), and the linker keeps its own
copy of the 32-entry candidate list so that the extractor can rank the next zone. The
bank controllers came out 1.5 times theirs for the merged-word forwarding of R2-1.

The layout adds the cells of the next table to the synthesized netlist. Scan adds no
cell, since each flop is swapped for its scan twin, and the chains are stitched with the
flops' own pins.

.. list-table:: Cells that the layout adds, run F8
   :header-rows: 1

   * - Kind
     - Cells
     - Reason
   * - setup and slew repair
     - 5,656, against 2,558 synthesized buffers and gates taken out
     - the kit's fanout limit of 8, the slew held to 40% of the limit (section Timing
       budgets), the ``scan_en`` tree, and setup repair at the SRAM read paths
   * - clock tree
     - 1,064
     - buffers and inverters from ``clk`` to 5,604 flops, six SRAMs and 72 clock gates
   * - hold delay cells
     - 898
     - most on the SRAM data and address inputs, which need hold at the fast corner, and
       on ends between gated and free branches
   * - port buffers
     - 193
     - one on every port that switches, and the eight scan-out buffers
   * - ties
     - 852
     - the flops' reset pins, eight to a tie cell, and the constant SRAM inputs, up to
       eight neighbouring pins of one value to a tie cell
   * - all added
     - 6,105 net
     -

Release 1.0's placement buffered the single tie of the 5,604 flops' reset pins with about
1,000 cells during timing-driven global placement. The placement stage now keeps the tie
nets out of that step, and repair gives every eight pins a tie cell (700 cells), which
took 333 cells out on the release 1.0 RTL and raised its setup slack from +0.561 to
+0.754 ns (runs/repair_cells.rst). The SRAMs' 922 constant pins are tied in groups of up
to eight pins of one value within 40 um (flow/sram_ties.tcl). No other kind was found to
hold cells without need: the hold cells sit on ends that miss hold without them, and
setup repair limited to the failing ends gave back only about 100 cells for 0.4 to
0.7 ns of slack (runs/repair_cells.rst, runs C2 and C3).


Memories
========

Every macro sits behind a wrapper (``crete_sll_sram_2p`` or ``crete_sll_sram_1p``), and
every macro's read data is registered with no logic in between. The read-data registers
of the banks and the event buffer are placed beside their pins. The chain table reads in
about 5.2 ns and leaves its registers to the placer, which put them a median 164 um and
up to 391 um from the pins in the 7.7 ns grade's run H1, some behind a repair buffer
(review item SG-3).

.. list-table:: Memories
   :header-rows: 1
   :widths: 16 34 14 16 20

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Use
   * - bank0 to bank3
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 x 32
     - 685.49 x 219.77
     - accumulator, port A reads, port B writes
   * - event buffer
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 x 64
     - 784.48 x 191.34
     - weak events of up to two zones
   * - chain table
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256 x 64
     - 784.48 x 118.78
     - result words waiting for the result stream

The macro area is 4 x 150,650 + 150,102 + 93,181 = 845,900 um\ :sup:`2`.

``A_DLY`` and ``B_DLY`` are tied to 1. The inputs of an unused port direction are tied to
constants, which also keeps them out of hold repair. On the banks these are ``A_DIN``,
``A_BM`` and ``A_WEN`` (tied 0) and ``B_REN`` (tied 0). The single-port macros write whole
words, so their ``A_BM`` is tied to all ones. Functional ``MEN`` pins are low during
reset. The BIST pins are described in `Scan and BIST`_.


Clocking
========

The block has one clock, ``clk``, at 8.5 ns (117.6 MHz) in mode ``func`` and 50 ns in mode
``shift``. Setup uncertainty is 0.25 ns and hold uncertainty 50 ps. In mode ``func``
``scan_en`` is held at 0. In mode ``shift`` it is timed as an input, so its buffer tree is
timed there (DR-13).

Clock gates
-----------

Every clock gate is a ``crete_sll_clock_gate``, a wrapper around ``sg13g2_slgcp_1`` (pins
``GATE``, ``SCE``, ``CLK`` and ``GCLK``). Its test enable ``SCE`` is driven by ``scan_en``,
so every gated flop stays on a scan chain and shifts. A gate's enable must be high in every
cycle in which any register of its group can change. Where a group has reset values, its
enable also contains the region's reset, so the synchronous reset reaches every gated flop
(DR-6). Registers of a group without reset values are written only by the loads in the
table, so those enables carry no reset term.

Each vote lane and each bank controller has one gate on all of its registers. A lane's
enable is its busy signal (an event held, votes in flight or queued) ORed with its reset,
and a bank controller's is busy (a request, zone start, clear, scrub walk or a stage that
holds an update) ORed with its reset. Each bank's SRAM clock pins (``A_CLK``, ``B_CLK``
and both ``*_BIST_CLK``) sit behind the bank controller's gate together with its read-data
register, so the macro and the register that captures its data share one branch of the
tree. The gate is open throughout reset, so BIST runs on a free-running clock.

The registers that hold in most cycles of the workload have 66 gates of their own in
release 1.1, 72 gates in all, for the reason given by the power table of release 1.0 in the run record Power of
the workload (runs/power.rst), which also gives the result. The event buffer's and chain
table's SRAMs take ``clk`` without a gate, and an idle macro draws no access power because
its ``MEN`` is low.

.. list-table:: Clock gates on registers that hold
   :header-rows: 1
   :widths: 16 12 32 40

   * - Unit
     - Gates
     - Registers of each group
     - Enable
   * - peak extractor
     - 32
     - one entry's bin, count and valid bit (25 flops)
     - reset or clear, a sort swap with either neighbour, an in-place update of this
       entry, and for the last entry the placement of a new bin
   * - peak extractor
     - 16
     - one bank queue slot's bin and count (24 flops)
     - a merge into this slot, or an allocation while the tail points at it
   * - peak extractor
     - 4
     - one bank's registered update, bin and count (24 flops)
     - the bank's update accepted (``upd_valid`` and ``upd_ready``)
   * - peak extractor
     - 1
     - candidate under test, bin and count (24 flops)
     - a queue head taken
   * - linker
     - 1
     - candidate bins and zone context (459 flops)
     - the zone taken (state ``TAKE``)
   * - linker
     - 1
     - replayed event fields at the offset, projection and member stages (218 flops)
     - the SRAM read valid, or the offset or projection stage valid
   * - linker
     - 1
     - chain table word (64 flops)
     - a word emitted
   * - link engine
     - 3
     - candidate decode; projected distance; member count, amplitude sum and extents
     - load, with reset for the present bit; the offset stage valid; load or a member
       counted
   * - event buffer
     - 1
     - SRAM write data (64 flops)
     - a weak event stored
   * - egress
     - 2
     - SRAM write data (64 flops); the three egress slots' data and last bits
     - a linker word written; a word sent or a read word arriving
   * - ingress
     - 2
     - the two-word input buffer; configuration and zone context registers
     - a word pushed or popped; reset, a configuration word taken or a zone opened
   * - CORDIC
     - 2
     - rotation stage; gain, rounding and output stage
     - an event loaded or a rotation step; the hand-over from rotation or a multiply
       step

Registers that change in most cycles stay on the free clock: the extractor's disorder
bits, sort phase and queue pointers, the valid bits of every pipeline, the state machines,
counters and the registers that drive the SRAM address and control pins, and the vote
sequencer, theta table and crossbar, whose registers follow the votes. The write data of
the event buffer and the chain table are gated, while their SRAMs' clocks are free, so
their hold ends at ``A_DIN`` are repaired against the skew between the two branches.

Each gate is placed at the centre of the flops that it drives before the clock tree is
built, so its subtree is short and its enable is timed to a clock that arrives only its
own insertion delay earlier than at those flops. The enable of a gate is a clock-gating
setup and hold check at ``GATE``, timed at the slow and fast corners in both modes like
any other endpoint. Most enables come from flops of the same unit through logic that the
unit already uses for the loads, and the longest of these is an extractor entry's, which
passes the candidate compare and the sort compare. Three come partly from elsewhere and
take that path's budget. The ingress buffer's enable contains ``evt_valid`` (3.4 ns input
budget, 3.08 ns in the 7.7 ns grade), the egress slots' enable contains ``res_ready``
(3.8 ns, 3.44 ns in the grade), and the extractor's registered update takes
``upd_valid`` from the bank controllers.

Every instance has an assertion that its gated clock rises only while its enable or
``scan_en`` is high, bound to the free clock's reset history as the unit's other
assertions are. That assertion catches a wrong test enable but not an enable that misses
a load, so each extractor entry also has an assertion that its enable is high whenever
its next value differs from its present one. The other enables are the OR of the
conditions under which their registers load, written beside them.


Reset
=====

``rst_n`` is synchronous and active low, with a 4.25 ns input budget (3.85 ns in the
7.7 ns grade, section `Speed grades`_). It is registered
near its pin (stage 1) and reaches every region through two further stages, so the logic
is reset 3 cycles after the pin. ``evt_ready`` and ``res_valid`` are forced low from
stage 1 (DR-12), and the active-high ``rst`` of the units comes from stage 3.

``rst_n`` must be sampled low at 4 consecutive rising edges at least. With fewer than 3
such edges, stage 1 would release ``evt_ready`` before stage 3 had reset the logic behind
it, and a transfer could be accepted by logic about to be reset. Three edges close that
gap, and the fourth is margin. At the minimum length every region samples its reset at 4
edges, gated regions included, because each clock gate opens on its region's reset.

After reset the block behaves as after power-up. The configuration registers hold their
reset values, no zone is open, the epoch is 0, the event buffer and the chain table are
empty and the extractor holds no entry. The banks are cleared as in `Epochs and clear`_,
and ``evt_ready`` rises only after the clear. Results not yet delivered and the state of
every zone are lost. The transfers just before and after a reset are given in the
Crete-SLL interface specification, section Reset.


Scan and BIST
=============

All flops are scan flops in 8 chains, balanced within one flop when they are stitched
(about 700 flops each). A later change puts its registers into the chains without
making any chain longer than the longest one before it, so the chains of release 1.4
hold 700 to 702 flops and a load takes 702 cycles, as in releases 1.2 and 1.3.
The spare flops of release 1.3 serve no function and are on no chain until a change uses
them (section Spare cells).
They are swapped to scan flops after the floorplan and stitched by location after global
placement. The chains run on ``scan_in[7:0]`` and ``scan_out[7:0]``, and ``scan_out`` is
tied low in the RTL until stitching. ``scan_en`` reaches every scan flop and clock gate
through a buffer tree. No chain ends on a register that a check treats as a synchronizer,
such as the first reset stage. Shift is timed at 50 ns in mode ``shift`` and capture in
mode ``func``.

While ``scan_en`` is high, every macro's ``BIST_EN`` and every ``MEN`` pin, functional and
BIST, are forced low, so shifting never touches an SRAM.

The SRAM BIST bus on the south edge is used only while ``rst_n`` is low. Its inputs are
registered at the south edge, and ``bist_dout`` leaves from a register there.
``bist_sel`` selects a macro (0 to 3 for the banks, 4 for the event buffer, 5 for the
chain table), and each macro's BIST pins are driven as follows.

* ``BIST_EN`` is the registered ``bist_en`` ANDed with the BIST window and with
  ``scan_en`` low. The window opens 2 cycles after the reset reaches the memories (stage 3)
  and closes when the reset ends.
* ``BIST_MEN`` is the registered ``bist_men`` ANDed with the select match and ``BIST_EN``.
* ``BIST_WEN`` and ``BIST_REN`` follow ``bist_wen`` and ``bist_ren``. On the banks, writes
  use port B's BIST pins and reads use port A's.
* ``BIST_ADDR`` is ``bist_addr`` (the chain table uses bits 7:0), ``BIST_DIN`` is
  ``bist_din`` repeated over the word and ``BIST_BM`` is all ones.
* Every ``*_BIST_CLK`` is tied to ``clk``.

The macro's datasheet forbids any access in the cycle before and the cycle after
``BIST_EN`` changes. ``BIST_EN`` therefore changes only while every ``MEN`` is low, and
the post-reset clear starts 2 cycles after it falls (DR-7). The bus protocol is given in
the Crete-SLL interface specification, section BIST bus.


Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle sized for 53% utilization, with cells and macros counted
over the core. The cell area is estimated from the unit sum at L = 4. The 4,300 scan flops
(``sg13g2_sdfrbpq_1``, 63.5 um\ :sup:`2`) take 273,000 um\ :sup:`2`. The other 30,700
placed cells, a mix of two-input gates (7.3 um\ :sup:`2`), AOI and OAI gates (9 to
11 um\ :sup:`2`), XOR gates and muxes (14.5 to 18 um\ :sup:`2`), adders, clock buffers and
delay cells (16 um\ :sup:`2`), average about 10.4 um\ :sup:`2` and take
319,000 um\ :sup:`2`. Cells and macros then need 592,000 + 845,900, about
1,438,000 um\ :sup:`2`, and at 53% the core is 2.71 mm\ :sup:`2`, which at 3:2 is about
2,017 x 1,345 um.

The plan used a core of about 2,020 x 1,340 um (53.1%) inside a die of 2,040 x 1,360 um.
At RTL freeze the outline was computed by the same rule from the frozen netlist, with the
flops already swapped to scan flops: 629,130 um\ :sup:`2` of cells and
845,883 um\ :sup:`2` of SRAMs need a core of 2.783 mm\ :sup:`2` at 53%. The frozen die
is 2,069.76 x 1,379.70 um (3:2), with a core of 2,049.60 x 1,357.02 um (359 rows) inside
margins of 10.08 um and 11.34 um, for a starting utilization of 53.0%. The bands below
keep their order on the frozen core, which is 30 um wider and 17 um taller than the plan's.


Bands
-----

The banks stand flush with the west and east core edges, and the single-port macros sit
back to back with bank2 and bank3, so no pin-less edge faces a channel and no north pin
sits above a macro (DR-14). Heights below are in core coordinates.

.. list-table:: Floorplan bands, south to north
   :header-rows: 1
   :widths: 16 28 28 28

   * - y (um)
     - West
     - Centre column
     - East
   * - 0 to 220
     - bank0, MX, pins facing north
     - scan and BIST pins and logic, crossbar
     - bank1, MX, pins facing north
   * - 220 to 600
     - bank0 and bank2 controllers
     - vote lanes, theta table, crossbar
     - bank1 and bank3 controllers
   * - 600 to 820
     - bank2, R0, pins facing south
     - vote lanes, peak extractor
     - bank3, R0, pins facing south
   * - 840 to 1,031
     - event buffer, MX, pins facing north
     - peak extractor
     - chain table (840 to 959), MX, pins facing north
   * - 1,031 to 1,340
     - ingress and CORDIC under the ``evt_*`` pins
     - linker
     - egress under the ``res_*`` pins

The centre column is 2,020 - 2 x 685.49 = 649 um wide beside the banks and
2,020 - 2 x 784.48 = 451 um between the single-port macros. The gap between bank2 and the
event buffer is 20 um, the halo. Each bank controller sits along its bank's pin edge,
bit-sliced under the data pins. The macro's data pins run outward from the middle of the
edge (bits 15 and 16 in the middle), so each 16-bit half of the word, and the logic of
one bin, spans half the edge. The crossbar reaches the controllers through the channels
beside the banks. The linker lies between the event buffer's pins and the chain table's,
and the extractor hands its ranked list up the centre column to it.

Macros are placed at R0 or MX only, on the manufacturing grid, with halos of at least
20 um. Signals route on Metal1 to Metal5.

Pins
----

The north edge carries 135 pins in the router's frozen bit order. The event stream sits
over the west half, ``rst_n`` and ``clk`` in the middle, and the result stream over the
east half. The south edge carries the 17 scan pins and 35 BIST pins in the centre column.
The exact order is given in the Crete-SLL interface specification, section Pin order,
and the north order is kept in a committed pin-order file that the floorplan script
places (DR-17).

Power grid and IR drop
----------------------

The grid has three levels.

* Metal1 rails follow the cell rows (0.44 um wide, rows 3.78 um tall).
* TopMetal1 straps run north to south over the whole core, 6 um wide, VDD and VSS each
  at a 50 um pitch. They are the block's supply pins and reach the Metal1 rails through
  via stacks at every crossing.
* Metal5 straps, 1.8 um wide at a 15.12 um pitch, run east to west across every macro.
  They cross the macro's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!``
  to VSS) and meet the TopMetal1 straps above. Over the logic, Metal5 is left to signals.

TopMetal2 stays empty for the chip, whose own TopMetal2 straps feed the block's TopMetal1
straps. The limit is 3% of the supply on each rail, at the cells, which is 36 mV at the
1.20 V of the power analysis. The drop in the chip, from its supply pads to the block's
straps, adds to the block's own drop from there to the cells, so the two levels share the
limit. The block takes 0.5% (6 mV) and leaves 2.5% (30 mV) to the chip.

The chip needs most of the limit because its path is far longer, and a drop grows with
the square of the distance between feeds. Its TopMetal2 (0.0145 ohm/sq) carries the
current of the whole die from the supply pads over millimetres, whereas each TopMetal1
strap of the block carries only the current of its own 50 um column over at most its
1,350 um length. At the density used below, a chip TopMetal2 mesh with the metal share of
the block's TopMetal1 (6 um in 50 um for each net, so 0.12 ohm/sq) drops
J x R x D\ :sup:`2` / 8 midway between two rows of supply pads D apart. That is 20 mV at
D = 4 mm, before the pads, the bond wires and the package.

The block's share is derived for a power density of 100 mW/mm\ :sup:`2` under the
logic, 2.7 times the core average of a block that draws 100 mW, which is a current density
of 0.083 uA/um\ :sup:`2`. It assumes the sparsest feed that the chip can give without
crossing the block, one feed point at each end of every TopMetal1 strap, about 1,350 um
apart.

* A rail collects 0.31 uA per um. A 100 um segment fed at both ends carries 31 uA through
  30.7 ohm (0.135 ohm/sq over 0.44 um), so its middle drops 31 uA x 30.7 ohm / 8, about
  0.12 mV.
* The via stack from Metal1 to TopMetal1 (four via layers at 20 ohm per cut with eight
  cuts or more each, and TopVia1) is at most about 11 ohm and carries 31 uA, at most
  0.35 mV.
* A TopMetal1 strap serves a column 50 um wide, so it carries
  0.083 uA/um\ :sup:`2` x 50 um x 1,350 um, which is 5.6 mA, through 4.7 ohm
  (0.021 ohm/sq over 6 um). Fed at both ends, its middle drops 5.6 mA x 4.7 ohm / 8,
  about 3.3 mV. Fed every 100 um it would drop 0.02 mV.
* A bank at full rate reads and writes every cycle, 36 pJ and 42 pJ per access at the
  typical corner, which is 9.2 mW or 7.7 mA. The 14 straps of each net over it take
  0.55 mA each, and where bank2 and bank3 sit midway along the straps that drops
  0.55 mA x 4.7 ohm / 4, about 0.65 mV.

The estimate is 4.4 mV per rail (0.37%), within the 6 mV share with a quarter to spare,
so the block asks the chip only for the feed at the two ends of each strap. These figures
are estimates, and sign-off's IR analysis decides, at the workload's power and with that
feed (signoff/crete_sll.power.toml, generated from the final DEF). On the F6 layout the
drop with the ends feed was 0.097% on VDD and 0.080% on VSS (run F6-ends), and denser
feeds gave less (runs/ir_feed.rst). The integration notes state the feed and the share
for the chip.


Timing budgets
==============

SRAM read path
--------------

At the slow corner the two-port macro's clock-to-data is 6.61 ns at a realistic clock
slew and load, and 6.95 ns with the 5% derate. From the 8.5 ns period, 0.25 ns of
uncertainty and about 0.35 ns of scan-flop setup, 8.5 - 6.95 - 0.25 - 0.35 leaves about
0.95 ns for the wire from the pin to the register and the clock skew between them
(DR-15). Every macro's read data is therefore registered at its pins.

Ports
-----

Port budgets count from the mean clock arrival at the registers. The block keeps the
period less the outside delay and the 0.25 ns uncertainty.

.. list-table:: Port budgets in mode func
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Outside delay
     - Left inside
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - 3.4 ns
     - 4.85 ns, registered in the skid buffer under the pins
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_ready``
     - 3.8 ns
     - 4.45 ns, registered in the skid buffer under the pins
   * - ``rst_n``
     - 4.25 ns
     - 4.0 ns to stage 1 near the pin
   * - ``scan_*``, ``bist_*``
     - 40%, 3.4 ns
     - 4.85 ns, registered at the south edge

In mode ``shift`` every port, ``scan_en`` included, is held to 40% of the 50 ns period,
which leaves 29.75 ns for the ``scan_en`` tree to reach every scan flop and clock gate.
Inputs are driven by ``sg13g2_buf_2`` (``clk`` by ``sg13g2_buf_8``) and outputs carry
20 fF.

Accumulate loop
---------------

The path from the update register back to itself is the one-cycle loop that lets
back-to-back votes to a hot bin pass without a stall. It holds the 2:1 forward mux, the
4-bit epoch compare and the 12-bit saturating add of a weight of up to 4 bits. Of the
8.5 ns period, 0.25 ns of uncertainty, about 0.45 ns of clock-to-output and about 0.35 ns
of setup leave about 7.45 ns, against an estimated 4 to 5 ns of logic at the slow corner.
Each half's loop is local to its half of the pin edge, and it must close at placement with
its cells along that edge.

CORDIC stage
------------

Two iterations per cycle, with their variable shifts, are estimated at 7.8 to 8.4 ns
against the 8.25 ns left after uncertainty (DR-16). That stage is synthesized on its own
before the rest. The estimate proved high: the worst path into the CORDIC kept +1.075 ns
in release 1.4's sign-off (run M5), and +0.509 ns at 7.7 ns in the grade's layout H2
(section `Speed grades`_).

Hold into the SRAMs
-------------------

At the fast corner the macros use the kit's fast_1p32V_m55C views and need 0.2 to 0.4 ns
of hold on every address, data and mask pin, against 0.12 to 0.17 ns of flop
clock-to-output (DR-8). With a hold margin of 0.1 ns, a pin needs 0.13 to 0.38 ns of added
delay, which is one or two ``sg13g2_dlygate4sd3_1`` (about 0.24 to 0.3 ns each at the fast
corner). About 500 functional pins and the BIST bus need it, which gives the 600 to 1,500
delay cells of the size estimate. Placement repairs setup only. Hold is repaired with a
margin of 0.1 ns after the clock tree and again after global routing, and the ECO on the
routed database repairs any pin left within 0.05 ns.


Speed grades
============

Release 1.5 is a second speed grade of release 1.4's function, at 7.7 ns (129.9 MHz).
It is synthesized, placed and routed at that period from the release 1.4 RTL, with
spare cells of its own (section `Spare cells`_), and keeps the frozen outline, pins, pin
order and power grid of release 1.4, so the chip can take either grade in the same place.
The grade closes at the slow corner with 5% OCV and the uncertainties of the 8.5 ns grade
(0.25 ns setup, 0.05 ns hold), and mode ``shift`` stays at 50 ns. The grade's constraints
name the grade and then read the block's constraints, which hold each grade's period and
port budgets.

Outside the block the event stream takes 40% of the period as at 8.5 ns, the result
stream its 3.8 ns scaled to the period, ``rst_n`` half the period and every other port
40%. Counted as in section `Ports`_, the block keeps 0.40 to 0.48 ns less than at 8.5 ns.

======================  =============  ===========
Ports                   Outside delay  Left inside
======================  =============  ===========
``evt_*``               3.08 ns        4.37 ns
``res_*``               3.44 ns        4.01 ns
``rst_n``               3.85 ns        3.60 ns
``scan_*``, ``bist_*``  3.08 ns        4.37 ns
======================  =============  ===========

The budgets below start from the sign-off of release 1.4 (run M5, run record Release
1.4). A path that keeps its delay loses the 0.8 ns by which the period shrinks, and a port
path loses what its inside budget loses. The grade's layouts are H1 and H2, which share
everything up to the spare cells (run record Release 1.5).

SRAM reads at 7.7 ns
--------------------

Each read-data register captures its macro's data one cycle after the macro's clock
edge. At the slow corner the kit's Liberty gives ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (the
banks) a clock-to-read-data of 6.59 to 6.65 ns over clock slews of 0.06 to 0.19 ns and
loads of 5 to 15 fF, and ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (the event buffer) 6.45 to
6.51 ns. The setup of ``sg13g2_sdfrbpq_1`` is about 0.32 ns at these slews. At the slew and
load of the grade's tree (0.135 ns, 11.7 fF) a bank read leaves 7.7 - 1.05 x 6.63 - 0.25 -
0.32 = 0.17 ns for the wire from pin to register and the clock skew between them (0.15 to
0.22 ns over the range). The event buffer leaves 7.7 - 1.05 x 6.49 - 0.25 - 0.32 = 0.32 ns
(0.30 to 0.36 ns). Their read-data registers stand beside the pins, a median of 60 um and
at most 97 um from them, and on the worst bank read the wire costs 1 ps. The chain table
reads in about 5.2 ns. Its registers are left to the placer (section `Memories`_), and the
read keeps about 1.0 ns.

The grade gives the macros no early clock, since the reads close without one. Each
bank's macro and read-data registers share the bank controller's clock gate, and the
derates of the two branches below it cost a bank read 0.048 ns. The tree step fails if a
macro clock pin arrives more than 0.15 ns from the mean arrival of its read-data
registers, and in the grade also if it arrives more than 0.05 ns after its earliest
read-data register (review item SG-1). In H2 the bank macros are clocked 13 to 16 ps and
the event buffer 46 ps before their earliest read-data register, and the chain table 5 ps
after. A macro clocked early would cost little: the macros' input setup keeps at least
+2.65 ns with the fill.

BIST read-back and write data
-----------------------------

The read-back runs from ``bist_bus.sel_q`` and ``bist_bus.slice_q`` at the south edge
through the selection of one byte among the six macros' read-data registers, which lie
across the die, to ``bist_bus.dout_q``. It kept +0.909 ns in run M5, so at 7.7 ns it would
keep +0.109 ns without the fill, and the fill has taken up to 0.776 ns at one of its
endpoints (``dout_q[2]``, run FT1, run record Timing with the metal fill). The grade closes
it in one cycle, with no multicycle path, and adds no timing exception. The ECO stage times
the routed database with its metal fill extracted as grounded shapes, as the fill timing
does, and repairs setup to a margin of 0.05 ns. It found 15 endpoints to repair, the worst
at ``dout_q[2]`` (-0.222 ns), and resized 26 cells on their paths, among them
``slice_q[1]`` and ``slice_q[2]`` (to ``sg13g2_sdfrbpq_2``) and cells of the linker and the
vote lanes.

Each of the 8 ``bist_bus.din_q`` flops drives its bit in every byte of the six macros'
BIST data inputs. The path kept +3.509 ns in run M5 and would keep +2.709 ns, more than
the 0.654 ns that the fill took at one of these pins in M5 (``A_BIST_DIN[0]`` of the event
buffer), so it needs no repair.

Logic paths and ports
---------------------

The accumulate loop has 7.7 - 0.25 - 0.45 - 0.35 = 6.65 ns for the forward select, the
epoch check and the saturating add (section `Accumulate loop`_). Its worst path in M5
(``merge_from_update`` to ``update_word`` in bank 1) would keep +0.81 ns, so the loop stays
one cycle with the RTL unchanged. The linker would miss by 0.094 ns and the peak extractor
keep 0.013 ns, so both close by synthesis and repair at the grade's period, from the same
RTL. The CORDIC's worst path would keep +0.275 ns, against the estimate of section `CORDIC
stage`_. The worst clock-gate enable, an extractor entry's, would keep +0.573 ns. Of the
ports, ``res_ready`` into the egress slots would keep the least, +1.19 ns.

Hold, fill, power and clock tree
--------------------------------

Hold does not depend on the period, and its budget stays that of section `Hold into the
SRAMs`_. M5's worst hold at the fast corner was +0.058 ns, into the event buffer's
``A_ADDR[6]``, and +0.095 ns with the fill. At 7.7 ns the worst setup paths are the bank
reads, whose wires are short, so the fill takes far less from the worst slack than the
0.303 ns that it took in M5 (+0.706 to +0.403 ns).

Dynamic power scales with the clock, and leakage is about 0.01 mW, so the 25.167 mW of run
M5 becomes about 25.167 x 8.5 / 7.7 = 27.8 mW against the limit of 32.0 mW. The static IR
drop follows where the high-current cells stand in each placement, so it is measured, not
scaled (review item SG-4). Its budget is the block's 6 mV share of the 3% limit (section
`Power grid and IR drop`_), with the grid and its feed at the two ends of each TopMetal1
strap of release 1.4.

The clock tree step gives the builder a skew bound of 0.15 ns on placement parasitics.
Sign-off bounds the slew at register clock pins to 150 ps at the typical corner and sets
no bound on skew. The spare flops' clock buffers load branches of the tree, and in the
first layout H1 two groups on a branch driven by ``sg13g2_buf_1`` gave it 0.42 ns of slew
and doubled the spread of the register clocks to 0.33 ns. The grade's spare stage
therefore leaves such branches out and bounds the spread and slew that the spares leave
(section `Flop groups`_, review item SG-2).

Figures of the grade
--------------------

The tables give run H2, the sign-off of the release layout, with the fill timing of the
same layout, which grounds the GDS fill and reports slack by endpoint, grouped by the
endpoint's worst path in sign-off. Slack is in ns in mode ``func``, without and then with
the fill. The budget is the slack that M5's worst path of the group would keep at 7.7 ns.

=======================  ======  ======  ===============  =====================
Setup, slow corner       M5      Budget  H2               How it closes
=======================  ======  ======  ===============  =====================
SRAM read, banks         +0.917  +0.117  +0.140 / +0.127  registers at the pins
SRAM read, event buffer  +1.084  +0.284  +0.254 / +0.244  registers at the pins
SRAM read, chain table   +1.957  +1.157  +1.000 / +0.981  placed by the placer
BIST read-back           +0.909  +0.109  +0.763 / +0.299  ECO with the fill
BIST write data          +3.509  +2.709  +3.041 / +2.655  no repair
accumulate loop          +1.610  +0.810  +0.666 / +0.606  one cycle, same RTL
linker                   +0.706  -0.094  +0.461 / +0.253  synthesis at 7.7 ns
peak extractor           +0.813  +0.013  +0.431 / +0.262  synthesis at 7.7 ns
CORDIC                   +1.075  +0.275  +0.509 / +0.401  synthesis at 7.7 ns
clock-gate enables       +1.373  +0.573  +0.713 / +0.512  no repair
ports                    +1.628  +1.188  +1.022 / +0.790  no repair
whole block              +0.706  -0.094  +0.140 / +0.127
=======================  ======  ======  ===============  =====================

=======================  ======  ===============
Hold, fast corner        M5      H2
=======================  ======  ===============
into the SRAMs           +0.058  +0.086 / +0.102
between registers        +0.104  +0.114 / +0.093
at the ports             +0.113  +0.128 / +0.132
clock-gate enables       +0.296  +0.340 / +0.360
whole block              +0.058  +0.086 / +0.093
=======================  ======  ===============

=================================  =================  =================  =================
Figure                             M5                 Budget             H2
=================================  =================  =================  =================
workload power, typical corner     25.167 mW          27.8 of 32.0 mW    27.963 mW
static IR drop, worst rail         0.585 mV (0.049%)  6 mV (0.5%)        0.922 mV (0.077%)
register clock slew, typical       97 ps              150 ps             89 ps
clock skew, slow corner            164 ps             none in sign-off   160 ps
largest fill loss at one endpoint  0.654 ns                              0.490 ns
=================================  =================  =================  =================

The largest fill loss of H2 is at ``A_BIST_DIN[60]`` of the chain table, which keeps
+2.655 ns with the fill. H1 had the same setup figures, and its worst hold was +0.079 ns
(+0.051 ns with the fill) on the late branch that H2 no longer has.


Compact outline
===============

Release 1.6 places and routes release 1.4's function at 8.5 ns on a new 3:2 outline of
at most four fifths of the die of releases 1.0 to 1.5 (2,855,647 um\ :sup:`2`), which is
2,284,517 um\ :sup:`2`. It keeps release 1.4's ports, its pin names, order, edges, layer
and shapes, the grid's layers (Metal5 over the SRAMs, TopMetal1 straps as the supply pins,
TopMetal2 left to the chip) and every target of release 1.4. It is synthesized from the
release 1.4 RTL and laid out anew with spare cells of its own (section `Spare cells`_),
by the stage scripts of releases 1.0 to 1.5 with the outline's settings in
``flow/compact.tcl``. This section is the plan: it derives the outline and the
arrangement from the sizes and the data flow before the layout. The run record Release
1.6 gives the layouts and their figures.

Area
----

The six SRAMs take 845,883 um\ :sup:`2`. The standard cells of release 1.4's sign-off
(run M5) take 673,538 um\ :sup:`2`, of which 42,299 um\ :sup:`2` are 5,656 setup, slew
and fanout repair cells, 11,431 um\ :sup:`2` are 898 hold cells, 13,672 um\ :sup:`2`
the clock tree and 10,930 um\ :sup:`2` the spares with their ties and clock buffers.
Shorter wires should remove part of the repair and hold cells, but the plan keeps the
whole figure.

The cells can only stand in the placement rows, which are the core less the SRAMs, their
20 um halos on every side that faces logic and the rows cut short at the halos' edges.
On this arrangement those take 157,807 um\ :sup:`2` beyond the SRAMs, measured on the
rows of the floorplan, and the figure hardly changes with the outline, since the SRAMs
keep their sizes.

The outline is sized so that M5's cells fill at most 60% of the rows. Release 1.0 placed
at a density of 0.62 and left 38 gcell edges over the adjusted capacity on Metal2 where
the vote lanes met the bank controllers; 0.50 cut that to 5, and releases 1.0 to 1.5
placed at 0.52 (run records First layout and RTL freeze). Their cells then filled 38% of
the rows at sign-off, on a die sized at RTL freeze for 53% of the core. The 40% of the
rows left free at 60% is room for pin access on Metal1 and Metal2 in the densest gcells,
for the growth from placement to sign-off (the derived outline places 626,077
um\ :sup:`2`, 7% less than M5's sign-off figure), and for the spare clusters, which the
spare stage places on free sites within 200 um of every cell. The placer is given 0.60
as its density target.

* Rows needed: 673,538 / 0.60 = 1,122,563 um\ :sup:`2`.
* Core needed: 1,122,563 + 845,883 + 157,807 = 2,126,253 um\ :sup:`2`.
* A 3:2 die with the margins of releases 1.0 to 1.5 (10.08 um east and west, 11.34 um
  north and south), on the site grid (0.48 um) and the row grid (3.78 um): core
  1,794.24 x 1,186.92 um (3,738 sites, 314 rows), die 1,814.40 x 1,209.60 um
  (width over height 1.5000), 2,194,698 um\ :sup:`2`.

That is 76.9% of the old die and 96.1% of the ceiling of four fifths. Its rows hold
1,125,930 um\ :sup:`2`, so M5's cells fill 59.8% of them, the SRAMs and cells 71.3% of
the core and 69.2% of the die. The next smaller 3:2 outline on the grids (313 rows,
1,788.48 x 1,183.14 um of core) would hold 1,112,332 um\ :sup:`2` of rows, and M5's
cells would fill 60.6% of them. The outline can't be smaller because the rows, not a
channel, bind: routed, the channels and the north band below use at most about half
their adjusted tracks at this size (51% at most, in the controller band's west, in the
release layout). The largest 3:2 outline within four fifths (core
1,828.32 x 1,209.60 um, 2,277,845 um\ :sup:`2`, 55.8% of its rows filled by M5's
cells) was placed and routed first (runs K1 and K2 of the run record). Its spare stage
stopped on the bound of 0.20 ns on the function flops' clock spread (0.208 ns), so it
is no ready fallback.

Arrangement
-----------

The four banks stay flush with the west and east core edges, the lower pair flipped so
that every bank's pins face the controller band, as in release 1.4, so that each bank
controller's read-data and write registers can stand along its own bank's pin edge
(section `Memories`_). The core is 1,794.24 um wide, so the column between the banks is
1,794.24 - 2 x 685.49 = 423.26 um wide.

The single-port SRAMs are the decision. Side by side in release 1.4's place, on the upper
banks with their pins up and the north band above them, they would leave a gap of
1,794.24 - 2 x 784.48 = 225.28 um between them, and every wire between the north band and
the rest of the block would pass through it: Metal1 to Metal4 are blocked over the
macros, Metal5 runs east to west, and the banks stand flush with the core edges. The
gap has 469 Metal2 and 469 Metal4 tracks, 563 at the route adjustments of 0.65 and 0.15,
and the grid's via stacks under the TopMetal1 straps take about a quarter of them. By the
synthesized netlist (``scripts/unit_nets.py``), 600 nets join the north pins, the
ingress, the CORDIC, the event buffer's control and SRAM and the result queue with its
SRAM and the egress to the rest of the block. With the lanes, the sequencer and the
theta table in the north band too it is 686, and with the linker instead 1,240, since
the linker exchanges 778 nets with the peak extractor. The gap can't carry them with
its own cells.

The outline therefore puts the event buffer and the chain table flush with the north
edge, pins down (R0), the event buffer west and the chain table east, and places the
north pins in the gap between them. Only the 135 pin nets then cross the row of the
single-port SRAMs, on 563 adjusted tracks (24%). The north band lies between the
single-port SRAMs and the upper banks over the whole core width, and opens into the
column between the upper banks, whose 423.26 um carry 1,058 adjusted vertical tracks.
In the placement of the derived outline (run K3), the bounding boxes of 329 nets cross
the column at the upper banks' mid-height and those of 539 at the lower banks' (31% and
51% of its tracks); routed, 287 and 269 nets cross there. The event
buffer's control and the result queue stand along the pin edges of their SRAMs, the
ingress under the ``evt_*`` pins, the egress under the ``res_*`` pins.

The split of the height between the controller band and the north band follows from the
controllers. Each side's two bank controllers, about 33,000 um\ :sup:`2` each with their
repair, stand along 685 um of pin edge. At 60% they need 2 x 33,000 / (0.60 x 685) =
161 um of rows, and with the two halos about 200 um of band. The plan gives the
controller band 36% of the free height (203.59 um after snapping to rows, 163.59 um of
rows) and the north band the rest (351.01 um), where the vote unit, the CORDIC, the
linker and the egress need about 293,000 um\ :sup:`2` at placement. The placer still
spreads each controller into the columns next to the banks; what binds is that the
read-data registers stand at the pins (section `Memories`_), and the accumulate loop
keeps more than 2 ns of slack wherever the rest of the controller stands.

A first placement at an equal split (run K1 on the
largest outline) left the controller band's wings half empty. The placer filled them
with vote lanes west and the peak extractor east, split across bank2 and bank3, and their
nets ran round the banks through the 10 um margins at the die's edges: 449 gcell edges
over the adjusted capacity at placement, against 1 at 35% (run K2). On the derived
outline the placer still took 29 nets round the banks through those margins (run K3),
one of them a clock net, where they would run along the block's edge next to the chip's
wires. The outline therefore blocks Metal2 to Metal5 in the outer 8.58 um of the east
and west margins, and leaves the 1.5 um next to the core open. In the release layout
K4, five nets run there (766 um of wire), at least 8.58 um inside the die's edge.
Blocking the whole margin as well (run K5) left no wire there, but it changed the
placement through the placer's routing estimate, and the clock tree built on it came
out with one register 76 ps later than all others, a spread of 0.252 ns before the
spares, over the spare stage's bound of 0.20 ns (section `Grid and clock tree`_). A
tighter skew bound for the tree builder on the same placement (run K6) gave 0.289 ns.

.. list-table:: Bands of the derived outline as placed in the release layout K4, south to north, core coordinates
   :header-rows: 1
   :widths: 16 28 28 28

   * - y (um)
     - West
     - Centre column, 423.26 um
     - East
   * - 0 to 219.77
     - bank0, MX, pins facing north
     - scan and BIST pins, BIST bus, bank0 and bank1 controllers
     - bank1, MX, pins facing north
   * - 219.77 to 423.36
     - bank0 and bank2 controllers, crossbar
     - bank2 controller, peak extractor
     - bank3 and bank1 controllers
   * - 423.36 to 643.13
     - bank2, R0, pins facing south
     - linker, peak extractor
     - bank3, R0, pins facing south
   * - 643.13 to 994.14
     - vote lanes, theta table, CORDIC, ingress, event buffer control
     - linker, ingress
     - peak extractor, result queue
   * - 994.14 to 1,185.48
     - event buffer, R0, pins facing south (the chain table from 1,065.96)
     - north pins in the gap of 225.28 um
     - chain table, R0, pins facing south

Channels
--------

Tracks are counted at the route adjustments of the flow (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15), that is 2.50 vertical tracks a micron (Metal2 and Metal4 at a
0.48 um pitch) and 3.21 horizontal tracks a micron (Metal3 and Metal5 at 0.42 um) where
nothing blocks them.

* The gap between the single-port SRAMs, 225.28 um: 563 vertical tracks for the 135 pin
  nets.
* The column between the upper banks, 423.26 um: 1,058 vertical tracks. It carries the
  linker's nets to the event buffer's control (119), the result queue (68) and the
  ingress (67), the crossbar's to the vote unit (129), and what the placer leaves of the
  linker's 778 nets to the peak extractor.
* The column between the lower banks, 423.26 um: 1,058 vertical tracks, for the south
  pins (52), the BIST bus and the lower bank controllers' nets to the centre.
* The controller band, 203.59 um: 654 horizontal tracks. Each side sends its two
  controllers' nets to the peak extractor in the centre, 2 x 156, and the crossbar's to
  the controllers, 2 x 19. Over the banks, Metal5 adds its tracks between the straps.
* The north band, 351.01 um: 1,128 horizontal tracks for the flow from the ingress in
  the west to the egress in the east.
* The accumulate loop stays inside each controller's half of the band along its pin
  edge, and the theta coefficients go from the theta table to both lanes beside it in the
  north band's west.
* The vertical tracks above exclude the grid's via stacks, which take about 13 Metal2
  and 13 Metal4 tracks under each TopMetal1 strap, a quarter of the vertical tracks. The
  gap then keeps about 410 tracks for its 135 pin nets.

Grid and clock tree
-------------------

The grid keeps its pattern on the new outline: TopMetal1 straps of 6 um at a 50 um pitch
for each net, 36 for each net over the core's 1,794.24 um and 1,186.92 um long, Metal5
straps of 1.8 um at a 15.12 um pitch across every SRAM, joined to the TopMetal1 straps
above, and Metal1 rails. The chip feeds both ends of every TopMetal1 strap, as for
releases 1.0 to 1.5. The straps are 13% shorter than release 1.4's and the power is about
the same on 77% of the area, so the drop, which grows with the current density and the
square of the strap length, stays near M5's 0.585 mV, a tenth of the block's 6 mV share
of the 3% limit (section `Power grid and IR drop`_).

The clock pin stands in the middle of the north edge, in the gap, and the tree is built
from it with the bounds of release 1.5: a skew target of 0.15 ns, every macro clock pin
within 0.15 ns of the mean arrival of its read-data registers and at most 0.05 ns after
the earliest of them (review item SG-1), and the spare stage bounded to 0.20 ns of
spread and 0.25 ns of slew on the function flops' clocks with no flop group on a branch
driven by ``sg13g2_buf_1`` (review item SG-2). The banks are 420 to 1,100 um from the
clock pin, against 560 to 1,370 um in release 1.4.

Pins
----

The pins keep release 1.4's names, order, edges, layer (Metal4) and shapes
(0.20 x 0.72 um). The rule:

* North edge: the 135 pins of ``flow/pin_order.txt`` west to east, at a pitch of 1.44 um
  (three Metal4 tracks, the largest whole number of tracks at which they fit the gap),
  centred on the die's vertical centre line, which is the middle of the gap between the
  single-port SRAMs: from x = 810.72 um to x = 1,003.68 um in die coordinates.
* South edge: the 52 scan and BIST pins in their order, spread evenly over the column
  between the lower banks' halos (x = 715.57 to 1,098.83 um), about 7.37 um apart, each
  on the nearest Metal4 track.

The chip routes to the north pins from above the block's edge. At 1.44 um they take 194
um of the edge, and the pin order keeps the event stream west of ``rst_n`` and ``clk``
and the result stream east of them.

Closing the path groups
-----------------------

The period, uncertainties and port budgets are release 1.4's, so each path group starts
from M5's slack at 8.5 ns (run record Release 1.4), and only the wires change.

* SRAM reads: the read-data registers stand beside the pins of their macros as in
  release 1.4 (banks +0.917 ns in M5, event buffer +1.084 ns). The chain table's
  registers are the placer's (+1.957 ns).
* Accumulate loop: one cycle along each bank's pin edge (+1.610 ns in M5).
* BIST read-back and write data: the BIST bus stands in the south column, and the
  single-port SRAMs' pins are at about the same height as in release 1.4 (994 um against
  1,031 um), so the wire to them is about as long (+0.909 and +3.509 ns in M5).
* Ports: the event stream enters in the gap above the ingress and the result stream
  leaves above the egress, at most about 400 um of wire each (+1.628 ns for all ports in
  M5).
* Linker, peak extractor, CORDIC and the clock-gate enables: synthesis at 8.5 ns as in
  release 1.1 (+0.706, +0.813, +1.075 and +1.373 ns in M5).
* Theta coefficients to the lanes: the theta table's coefficient registers drive both
  lanes' multiplier logic, the worst path of the outline's first layouts (+0.72 to
  +0.75 ns routed).
* Hold into the SRAMs: M5's worst was +0.058 ns at the fast corner, into the event
  buffer's address, repaired by delay cells as before. The ECO on the routed database
  repairs hold to 0.05 ns on the extraction with the fill.
* With the fill: the grounded fill of the GDS loads long nets with weak drivers most. On
  the largest outline (run K2) it took 1.00 ns from the BIST read-back (+1.22 to
  +0.22 ns). The ECO on the routed database repairs setup to 0.05 ns on the extraction
  with the fill, and the fill timing of the release layout reports every path group
  without and with it.

Figures of the outline
----------------------

The release layout is K4 (run record Release 1.6), against the plan and against M5.
Slack is in ns at sign-off, mode ``func``, and then with the grounded fill of the GDS.

====================================  ===================  ===================  ========================
Figure                                M5 (release 1.4)     Plan                 K4
====================================  ===================  ===================  ========================
die, um                               2,069.76 x 1,379.70  1,814.40 x 1,209.60  1,814.40 x 1,209.60
standard cells, um2                   673,538              673,538 (M5's)       683,515
share of the placement rows           38.0%                59.8%                60.7%
SRAMs and cells over the core         54.6%                71.3%                71.8%
overflow at placement, global route   40, 4 edges (F8's)   none lacking tracks  6, 7 edges (free tracks)
repair cells, um2                     5,656, 42,299        fewer                4,995, 38,445
hold cells, um2                       898, 11,431          fewer                1,308, 14,510
clock tree cells, um2                 1,064, 13,672                             1,135, 20,755
spare cells, ties and clock buffers   867                                       711
wire length                           2.415 m                                   2.287 m
setup, slow corner                    +0.706 / +0.403                           +0.819 / +0.342
hold, fast corner                     +0.058 / +0.095                           +0.088 / +0.105
function flops' clock spread, spares  0.156 ns (S3's)      0.20 ns bound        0.148 ns
register clock slew, typical corner   97 ps                150 ps (sign-off)    71 ps
workload power, typical corner        25.167 mW            32.0 mW limit        26.655 mW
static IR drop, worst rail            0.585 mV (0.049%)    6 mV (0.5%)          0.598 mV (0.050%)
====================================  ===================  ===================  ========================

The rows hold 1.5% more cells than M5's, so they are 60.7% full against the plan's 59.8%:
the hold cells (1,308 against 898, 3,079 um\ :sup:`2` more) and the clock tree (71 more
cells, 7,083 um\ :sup:`2` more) grew more than the repair cells shrank (3,854
um\ :sup:`2` less). The clock
tree's share is also why the workload draws 1.49 mW more than M5: its clock power is
6.47 mW against 5.12 mW. The wire is 5% shorter.

Implementation of the outline
-----------------------------

``make compact-TARGET`` runs TARGET of the flow with the outline's settings, release
1.4's sources under ``build/strict/src`` and the build folder ``build/compact``, a
database for each stage: synthesis, the floorplan with the SRAMs found by master, pins,
grid, placement with scan stitching, clock tree, global and detailed routing, fill, the
ECO on the routed database with the fill's extraction, and the spare stage. The final
GDS also gets Metal2 fill strips after the grid fill (``flow/fill_strips.py``), since the
outline's routing leaves the grids short of the kit's global Metal2 density. The
floorplan script takes the arrangement from two settings, ``one_port_row`` (above_banks
or north_edge) and ``north_pin_span`` (core or gap), and the floorplan check holds the
die to 3:2 within 0.5% and, for the outline, to its ceiling of area. A third setting,
``side_margin_blockage``, blocks the router in the east and west margins.


Deep event buffer
=================

Release 1.7 is a derivative for scanners whose zones carry more weak events: release
1.4's function with a weak-event buffer of 1,024 events on the kit's
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um) in place of the 512-word
macro (784.48 x 191.34 um). It keeps release 1.4's ports, pins, pin order, outline and
TopMetal1 straps, so that the chip takes it in release 1.4's place with no change to its
routing, and every target of release 1.4: 8.5 ns, the port budgets, 36 cycles per event
on the workload and 32.0 mW. Its RTL, model, testbench, cases and SRAM model are patches
in ``eco/deep_buffer`` applied after release 1.4's, and its layout is its own, built by
the stage scripts with the settings in ``flow/deep_buffer.tcl``. This section is the
plan. Its figures are worked from release 1.4's layout M5 and the kit's views, beside the
derivative's first placement; the run record Release 1.7 gives the layouts.

Function change
---------------

The buffer keeps its scheme. The zone being filled and the zone being linked share the
macro as one circular buffer, a zone stores its first 1,024 weak events and counts the
later ones as dropped, and a weak event of the next zone waits while the space is still
held. The counts need one bit more.

.. list-table:: Registers and counters of the event buffer and linker
   :header-rows: 1
   :widths: 34 14 14 38

   * - Register
     - Release 1.4
     - Derivative
     - Range
   * - ``write_addr``, ``current_base``, ``linked_base``, macro address
     - 9
     - 10
     - 0 to 1,023, wrapping
   * - ``current_count``, ``linked_count``, ``used``
     - 10
     - 11
     - 0 to 1,024; bit 10 of ``current_count`` marks a full zone
   * - ``replay_index``
     - 10
     - 11
     - 0 to 1,024, which it reaches on the last read
   * - ``current_dropped``, ``linked_dropped``
     - 16
     - 16
     - saturating at 65,535
   * - each engine's ``members``
     - 10
     - 11
     - 0 to 1,024
   * - each engine's ``amp_sum``
     - 17
     - 18
     - 0 to 261,120
   * - BIST address to the event buffer
     - 9
     - 10
     - bit 9 is 1 with ``bist_sel`` 6

The stored count of 1,024 and a chain of 1,024 members do not fit the 10-bit fields of
the summary word and chain word A, and the summary word has no free bit. The derivative
keeps every field of release 1.4 in place and puts the extra bits where a zone of up to
512 weak events has a 0: bit 10 of the stored count in summary bit 45, which leaves the
strong-event count 15 bits (44:30, saturating at 32,767), and bit 10 of the members and
bit 17 of amp_sum in chain word A bits 15 and 14. A zone of up to 512 weak events and fewer than
32,768 strong events therefore returns release 1.4's words. A reader of release 1.4's
fields alone reads a zone of 1,024 stored events as 0 stored and its strong count
32,768 too high, and a zone of 32,768 or more strong events as 32,767. Widening the fields
in place would have moved the strong count or amp_sum in every word. The interface
specification, section Deep event buffer derivative, gives the rows.

The BIST bus reaches words 0 to 511 of the event buffer with ``bist_sel`` 4, as before,
and words 512 to 1,023 with ``bist_sel`` 6, which read 0 in release 1.4. The bus
registers stay as they are: the macro's address bit 9 is decoded from the registered
select, and select 6 enables the event buffer's ``MEN`` and returns its read data.
Select 7 reaches no macro and reads 0.

The block has one link engine, so the linker replays the whole zone once for each
candidate, about 32 cycles for each weak event of a zone with 32 candidates, and a zone
of 1,024 weak events takes twice as long to link as one of 512. The workload's zones hold
fewer than 512 weak events, so its cycles per event do not change.

Event buffer read
-----------------

The slow-corner Liberty gives the 1024-word macro a clock-to-output 0.855 to 0.870 ns
longer than the 512-word macro's at every point of its tables (7.219 to 7.416 ns against
6.354 to 6.548 ns over the clock slews and loads that M5 uses), 0.909 ns with
sign-off's 5% late derate, and 0.322 ns longer at the fast corner. Its setup and hold
tables equal the 512-word macro's within 4 ps. In M5 the event buffer's worst read bit
has +1.084 ns at sign-off:

=============================================================  =========
Stage, slow corner, M5's sign-off parasitics                   ns
=============================================================  =========
macro clock arrival (7 buffers, the last a ``sg13g2_buf_1``    1.476
driving only the macro)
clock-to-output, derated (clock slew 0.127 ns, 10.2 fF)        6.809
wire from ``A_DOUT[63]`` to the register                       0.000
data arrival                                                   8.286
period and the register's clock arrival (early)                8.500 + 1.381
clock uncertainty                                              -0.250
clock reconvergence pessimism                                  +0.055
register setup (``sg13g2_sdfrbpq_1``)                          -0.315
required                                                       9.370
slack                                                          +1.084
=============================================================  =========

With the 1024-word macro on the same clocks the slack is 1.084 - 0.909 = +0.175 ns, and
timing M5's netlist and parasitics with the master swapped gives the same. That figure
rests on M5's tree clocking the macro 0.035 ns before its earliest read-data register,
which nothing holds: at release 1.5's bound of 0.05 ns after that register the slack is
+0.090 ns, and the fill takes up to 18 ps more. The read-data registers already stand at
the pins, so the plan clocks the macro earlier instead. In M5 the macro is the only load
of a ``sg13g2_buf_1`` leaf buffer (0.180 ns at the slow corner, 0.069 ns at the fast
one). The tree step removes that buffer and drives the macro's ``A_CLK`` and
``A_BIST_CLK`` from the net one level up, which moves the macro clock about 0.14 to
0.22 ns ahead of its read-data registers and gives the read +0.29 to +0.36 ns.

The early clock takes its amount from the setup of every path into the macro and gives it
to their hold. On M5's worst path of each group the tightest setup is the BIST write
data, +3.509 ns, and the functional inputs keep more than 6 ns. The tightest hold is the
event buffer's address at the fast corner, +0.058 ns, which gains 0.04 to 0.08 ns. The
tree step therefore holds the event buffer's clock between 0.10 and 0.30 ns ahead of its
earliest read-data register, measured at the slow corner on the placement's parasitics.
At 0.10 ns the read keeps about +0.24 ns, and at 0.30 ns the BIST write data keeps
+3.2 ns. The other five macros keep release 1.5's checks, at most 0.05 ns after their
earliest read-data register and within 0.15 ns of the registers' mean.

Bands of the derivative
-----------------------

The macro stands where the 512-word one does, flush with the west core edge on bank2's
halo, mirrored so that its pins face north, and grows north by 145.12 um, to 1,198.30 um.
The banks, the controller band, the chain table and the 450 um gap between the
single-port SRAMs keep M5's coordinates, so only the north band over the event buffer
gives up the height.

.. list-table:: Bands against M5, heights in um and M5's cells over each band's rows
   :header-rows: 1
   :widths: 34 22 22 22

   * - Band
     - M5
     - Derivative
     - Fill by M5's cells
   * - controller band
     - 388.81
     - 388.81
     - 0.37 (centre 0.52)
   * - north band over the event buffer
     - 315.18
     - 170.06
     - 0.38, then 0.76 if no cell moved
   * - north band over the gap and the chain table
     - 506.52 and 387.74
     - 506.52 and 387.74
     - 0.36
   * - north band as a whole
     -
     -
     - 0.36, then 0.43
   * - column between the upper banks
     - 423.26 wide
     - 423.26 wide
     - 0.52

The controller band can't give the height: its centre, where the peak extractor stands,
is already the block's densest region at 0.52 of its rows, and every gcell edge over the
adjusted capacity in M5's global route lies there. Taking the whole 145 um from it would
fill its centre to 0.83, and taking half to 0.64. The north band over the event buffer
would reach 0.76 if its cells stayed, but it is one band with the rest of the north band,
which stays at 0.36, so about 19,000 um\ :sup:`2` of CORDIC and vote lanes moves east
and the band as a whole is 0.43 full. The ingress and the CORDIC keep 150 um of rows
under the ``evt_*`` pins.

The nets do not change their channels. Every net that crosses the row of the
single-port SRAMs goes through the 450 um gap, as in M5: 686 to 1,316 nets, depending on
where the linker stands, on 1,125 adjusted vertical tracks, about 845 after the via
stacks under the TopMetal1 straps. The gap is 145 um longer on its west side, which is
wire, not tracks. The taller macro takes 113,844 um\ :sup:`2` of Metal2 to Metal4 in the
north-west, about 6% of each layer's adjusted capacity; M5 routed Metal2 to 42% of its
adjusted capacity and Metal3 to 38%. The rows shrink from 1,774,262 to about 1,656,000
um\ :sup:`2`, and M5's cells would fill 40.7% of them against 38.0%, while the SRAMs
and cells fill 58.7% of the core against 54.6%.

Clock root
----------

In M5 the ``clk`` pin drives the tree's first buffer (``sg13g2_buf_8``) 690 um away at
the die's centre: 86 fF at the slow corner. In release 1.6's compact outline the tree
builder put two ``sg13g2_buf_16`` at the end of 1,398 um of root wire (216 fF), built
2.2 more stages to every register with 32 fanout-1 chains to balance the near branches,
and kept the clock gates' subtrees to buffers, where M5's have inverters. Of K4's 6.47
mW of clock power against M5's 5.12 mW, 0.73 mW is those buffers' internal power and
0.66 mW the deeper main tree. The wire is the same (19.4 against 19.5 pF), and the hold
cells have no clock pins.

The derivative drives the tree from a ``sg13g2_buf_16`` placed 4 um inside the core
under the ``clk`` pin, found from the pin's position in the database. The pin then sees
the buffer's input and a few microns of wire, about 16 fF at the slow corner and 18 fF at
the fast one against M5's 86 and 70 fF, and the buffer drives the root wire, which keeps
its non-default rule. Timed on M5's tree, the buffer delays the tree's first level by
0.080 ns at the slow corner and 0.038 ns at the fast one, and the registers by less,
since it sharpens the slew there (0.062 and 0.034 ns at the event buffer). The delay is
on the common path, so no register-to-register path changes, and the port budgets count
from the tree's mean arrival, so the ports move by a few picoseconds. It adds about
0.03 mW. The rest of the tree is built as M5's, so the clock power should stay near M5's
5.12 mW.

Pins, straps and layers
-----------------------

The die, the core and the pin order file are M5's, and the grid script places the
TopMetal1 straps from the core, so the pins (135 north, 52 south, Metal4, 0.20 x 0.72
um) and the 41 TopMetal1 straps of each net come out at M5's positions, and the chip
feeds both ends of each strap as before. Over the event buffer the Metal5 straps
continue their lattice of 15.12 um: 45 straps instead of 25, about 3,060 Metal4 to
Metal5 vias instead of 1,636 and 698 Metal5 to TopMetal1 vias instead of 388. The
highest VSS strap lands on the macro's pin edge, inside the grid's 1 um halo, where the
macro's pins are on Metal4. The rows that the taller macro and its halo take lose 624 of
the 9,507 rail via stacks. Signals stay on Metal1 to Metal5 and TopMetal2 stays empty.
The layers whose shapes stay M5's are TopMetal1 and TopMetal2 and the via between them;
TopVia1 under the straps changes where the Metal5 straps over the event buffer do.

Path groups of the derivative
-----------------------------

The period, uncertainties and port budgets are release 1.4's, and so is the placement
of every unit but those that leave the north band's west end, so each path group starts
from M5's slack at 8.5 ns.

* Event buffer read: the read-data registers stay at the pins, and the early clock of
  section `Event buffer read`_ gives +0.24 to +0.45 ns.
* Bank and chain table reads, accumulate loop: as in M5 (+0.917, +1.957 and +1.610 ns).
* BIST: the event buffer's pins stand 145 um further north than in M5, so its BIST
  address, data and read-back wires grow by that. Its read-back from the read-data
  registers to the bus keeps about +4.26 ns (M5's netlist with the 1024-word macro), and
  the group's worst stays on the banks (+0.909 ns in M5).
* Ports, linker, peak extractor, CORDIC and the clock-gate enables: as in M5 (+1.628,
  +0.706, +0.813, +1.075 and +1.373 ns), since the synthesis and the constraints are
  release 1.4's and only the CORDIC and the lanes move east.
* Hold into the SRAMs: the event buffer's address gains what its clock moves ahead
  (about +0.13 ns on M5's netlist against +0.058 ns), and the ECO on the routed database
  repairs hold to 0.05 ns on the extraction with the fill.
* With the fill: the ECO on the routed database repairs setup to 0.05 ns on the
  extraction with the fill, as for releases 1.5 and 1.6.

Figures of the derivative
-------------------------

The release layout is D4 (run record Release 1.7), against the plan and against M5. Slack
is in ns at sign-off, mode ``func``, and then with the grounded fill of the GDS.

====================================  ===================  ===================  ========================
Figure                                M5 (release 1.4)     Plan                 D4
====================================  ===================  ===================  ========================
die, um                               2,069.76 x 1,379.70  the same             2,069.76 x 1,379.70
controller band, north band over EB   388.81, 315.18 um    388.81, 170.06 um    388.81, 170.06 um
standard cells, um2                   673,538              673,538 (M5's)       675,615
share of the placement rows           38.0%                40.7%                40.8%
SRAMs and cells over the core         54.6%                58.7%                58.8%
event buffer read, slow corner        +1.084               +0.24 to +0.45       +0.264 / +0.257
its clock ahead of its registers      0.035 ns             0.10 to 0.30 ns      0.156 (tree), 0.119
setup, slow corner                    +0.706 / +0.403                           +0.264 / +0.257
hold, fast corner                     +0.058 / +0.095                           +0.057 / +0.070
``clk`` pin load, slow corner         86 fF                about 16 fF          18 fF
clock power, typical corner           5.12 mW              near 5.12 mW         5.36 mW
workload power, typical corner        25.167 mW            32.0 mW limit        25.769 mW
static IR drop, worst rail            0.585 mV (0.049%)    6 mV (0.5%)          1.03 mV (0.086%)
====================================  ===================  ===================  ========================

The clock power is 0.23 mW above the plan's figure. The root buffer drives 1,387 um of
trunk to three first-level buffers where M5's pin drove 690 um to one, and the tree builder
spent 6 more level buffers and 0.64 pF more wire on that trunk; the gated subtrees end in
inverters as in M5. The drop grows with the 624 rail via stacks that the taller macro
covers, and stays a sixth of the block's share.

Implementation of the derivative
--------------------------------

``make deep-source`` applies the derivative's patches after release 1.4's in
``build/deep_buffer/src`` and writes again only the files whose content changes, and
``make deep-TARGET`` runs TARGET of the flow with the settings in
``flow/deep_buffer.tcl``, the patched sources, the SRAM masters with the 1024-word event
buffer and the build folder ``build/deep_buffer``, a database for each stage: synthesis,
the floorplan with the SRAMs found by master, pins, grid, placement with scan stitching,
clock tree with the root buffer and the early event-buffer clock, global and detailed
routing, fill, the ECO on the routed database with the fill's extraction, and the spare
stage. Every step reads its SRAM masters from ``SRAM_MASTERS``.


Four-lane derivative
====================

Release 1.8 is a derivative for faster scanners: release 1.4's function with four vote
lanes instead of two, the count that the architecture first planned, so that the block
takes events at about twice the rate. It keeps release 1.4's ports, pins, pin order,
outline, SRAM places and TopMetal1 straps, so that the chip takes it in release 1.4's
place with no change to its routing, and release 1.4's 8.5 ns, port budgets and
32.0 mW. Its limit on the scratch-dense workload is 18 cycles per event, twice release
1.4's rate, and its cell ceiling is 94,000. The RTL and testbench changes are patches
in ``eco/four_lanes`` applied after release 1.4's, and its layout is its own, built by
the stage scripts with the settings in ``flow/four_lanes.tcl``. This section is the
plan, worked from a trial synthesis and placement of the patched RTL and from M5's
reports. The run record Release 1.8 gives the layouts.

Lanes, engines and rate
-----------------------

``LANES`` is 4. The vote unit, the theta table and the crossbar are written for any lane
count, so the patch changes one parameter of the top level. The theta table then loads
two coefficient pairs, the load pointer runs over four slots, and the crossbar keeps
four vote queues and compares four queue heads for each bank. The merge weight is 4 bits
wide and runs 1 to 4. The result words do not depend on the lane count: a bin's count is
the sum of its votes whatever their order, and the specification leaves the stall cycles
free. Every case of release 1.4's testbench passes on the patched RTL with its expected
output unchanged.

The workload has 7 zones with 152 to 192 strong events (1,201 in all) and 57 to 76 weak
events (492). Four lanes cast a strong event's 61 votes in 15.25 cycles when no two lanes
need one bank at different bins and the extractor has no new bin to place, so a zone's
voting takes at least 152 x 15.25 = 2,318 cycles, and with bank conflicts the trial
measured about 3,390 cycles a zone once the last zone's linking is taken out. One link
engine replays the zone once for each of up to 32 candidates, 32 cycles for each weak
event: at most 76 x 32 = 2,432 cycles, which runs beside the next zone's voting. Only the
last zone's linking is exposed, about 2,400 cycles or 1.4 cycles per event. So one engine
does not hold the workload above 18 / 1.1 = 16.4 cycles per event, and ``ENGINES`` stays
1. The trial measured 15.25 cycles per event; the lane trial's figure for four lanes and
two engines was 14.48 (runs/lane_count.rst). A second engine would add about 3,200
synthesized cells (the link engine is 3,214) for about 0.8 cycles per event on the
workload.

The margin holds for the workload's mix, 29% weak events. A zone whose weak events take
longer to link than the next zone takes to vote exposes the difference. With the
workload's events given more weak ones per zone, one engine measured 17.70 cycles per
event at 45% weak events and 20.81 at 55%, where two engines measured 12.36 and 11.70
(Crete-SLL design review, FL-3). The limit of 18 is set on the workload, so the block
meets it, and the integration notes give the mix at which one engine binds.

On random strong events (bench run ``strong``) the patched RTL takes 30.58 cycles per
event against the queue model's 24.6 (section `Throughput`_). The model lets each lane
run ahead of a busy bank on its own, while the vote unit stalls all lanes when any queue
is short of room, so a lane that waits on a busy bank holds the other three. This rate is
not a target. The derivative's testbench patch bounds it at 33.5 cycles per event, about
10% over the measured 30.58, as release 1.4's bound of 44 lies about 10% over its two
lanes' 40.08, so that lanes that stop being served fail the run (FL-4). The run is
deterministic.

Four cover points in the crossbar show the four-lane cases at their first hit: a
four-way merge (weight 4), all four queue heads waiting on one bank at four different
bins, and lanes 2 and 3 each winning a bank. ``make four-covers`` checks that the bench
runs reach each of them. The same check fails on release 1.4's two-lane runs, which
shows only that it fails where the lines are missing, since release 1.4 has no cover
code. Four faults of the derivative's own are planted by its sign-off configuration, and
each fails the bench: lane 3's head counted into a merge but not popped (the results
differ), the merge weight summed in 2 bits (a four-way merge adds 0), lanes 2 and 3
never served while lane 0 or 1 holds a vote (the strong run takes 39.93 cycles per
event, over its bound), and the extractor queue entries' clock gates taking the
inverted ``scan_en`` as their test enable (an assertion fails).

Size
----

The table compares the trial synthesis of the patched RTL with the synthesis of release
1.4's RTL at 8.5 ns (run K4, whose netlist is release 1.4's sources at the same period),
and M5's placed cells, counted by ``scripts/cell_count.py``. The lanes double, the
crossbar's four queues and head comparisons almost double it, and the theta table gains
a second coefficient pair. The clock gates of section `Power of the derivative`_ take
the hold multiplexers out of 576 bank registers and 336 lane registers, about 2,100
cells.

.. list-table:: Size by unit, synthesized
   :header-rows: 1

   * - Unit
     - Release 1.4 (K4's synthesis)
     - Four lanes, without the new gates
     - Four lanes, with them
   * - vote lanes (with their gates)
     - 4,219
     - 8,660
     - 7,861
   * - crossbar
     - 1,021
     - 1,915
     - 1,946
   * - theta table
     - 376
     - 408
     - 403
   * - vote sequencer
     - 617
     - 1,006
     - 1,061
   * - bank controllers (4)
     - 5,614
     - 5,629
     - 4,307
   * - all other units
     - 20,669
     - 20,701
     - 20,630
   * - all units
     - 32,516
     - 38,319
     - 36,208

The lock's estimate of 47,000 placed cells is release 1.4's 39,497 and about 7,000 for
the lanes and the crossbar. The layout adds to the synthesized netlist what it adds to
M5's, about 20% for repair, hold, the clock tree, ties and the spares, so the plan is
about 44,000 placed cells, under the estimate and under half the ceiling. In release 1.4's
outline the standard cells grow from M5's 673,538 um\ :sup:`2` by about 50,000 um\ :sup:`2`,
which fills about 41% of the placement rows (M5 38.0%) and puts SRAMs and cells at about
56% of the core (M5 54.6%). The trial placement read 55.7% by the floorplan check. The
floorplan's planned utilization is therefore 0.56 for the derivative, within the check's
3 points of it.

Floorplan
---------

In M5 the lanes and the theta table stand in the north band's centre and down the column
between the event buffer and the chain table, the crossbar at that column's foot beside
bank 2, and the bank controllers in the controller band around the peak extractor. The
vote unit's nets are mostly its own: by ``scripts/unit_nets.py`` on the trial netlist,
the lanes, sequencer, theta table and crossbar share 927 nets among themselves against
545 in release 1.4, and reach the rest of the block with 19 nets to each bank controller
(the registered requests and the ready), 110 from the ingress and CORDIC and 45 from the
event buffer. The theta coefficients fan out to every lane's multipliers each cycle, 150
nets from the theta table against 90. So the four lanes can stand wherever about
55,000 um\ :sup:`2` of free rows lie together, and the crossbar between them and the
banks. Two places in M5 have that room: the north band's centre with the column below
it, where the lanes already are, and the controller band's west half, under bank 2 and
over bank 0. No fence holds either, and the timing-driven placer chooses from release
1.4's floorplan.

The first layout L1 put the four lanes and the theta table in the controller band's west
half. The release layout L2, whose netlist differs by the clock gates of section `Power
of the derivative`_, put them where M5 has its lanes, in the north band's centre and down
the column, with the crossbar at the column's foot beside bank 2, the peak extractor in
the centre and the controller band's east, and the linker in the north band's east. Both
routed with no violation. The table gives the routed nets across the channels, on both
layers of each direction, against the adjusted tracks (0.65 of Metal2, 0.5 of Metal3 and
0.15 of Metal4 and Metal5 kept back, before the grid's via stacks).

====================================================  =======  ==========  ==========  ==========
Cut, layer                                            Tracks   M5          L1          L2
====================================================  =======  ==========  ==========  ==========
column between the upper banks, y = 729.8
  Metal2                                              495      338 (68%)   204 (41%)   241 (49%)
  Metal4                                              1,202    385 (32%)   224 (19%)   213 (18%)
gap between event buffer and chain table, y = 920
  Metal2                                              328      139 (42%)   206 (63%)   236 (72%)
  Metal4                                              797      148 (19%)   268 (34%)   402 (50%)
controller band at bank 2's east edge, x = 695.57
  Metal3                                              463      247 (53%)   398 (86%)   245 (53%)
  Metal5                                              787      96 (12%)    229 (29%)   107 (14%)
controller band at bank 3's west edge, x = 1,374.19
  Metal3                                              463      280 (60%)   286 (62%)   395 (85%)
  Metal5                                              787      119 (15%)   126 (16%)   223 (28%)
controller band's west half, y = 425.5
  Metal2                                              500      123 (25%)   300 (60%)   126 (25%)
  Metal4                                              1,214    69 (6%)     267 (22%)   82 (7%)
controller band west, x = 350
  Metal3                                              463      214 (46%)   204 (44%)   198 (43%)
  Metal5                                              787      55 (7%)     102 (13%)   64 (8%)
north band over the event buffer, x = 794.56
  Metal3                                              375      205 (55%)   297 (79%)   275 (73%)
  Metal5                                              638      143 (22%)   164 (26%)   171 (27%)
north band over the chain table, x = 1,244.56
  Metal3                                              462      221 (48%)   301 (65%)   205 (44%)
  Metal5                                              785      117 (15%)   151 (19%)   84 (11%)
====================================================  =======  ==========  ==========  ==========

The busiest channel moves with the placement: the controller band at bank 2's east edge
in L1 (86% of Metal3), at bank 3's west edge in L2 (85%), each with Metal5 under a third
used. Global routing left 17 edges over the adjusted capacity in each of L1 and L2 (M5 4,
D4 12). In L2, 11 of them lie west of the chain table at y = 950 to 980 um, where the
lanes' column meets the linker, each over by one or two tracks, and the detailed router
left no violation.

Crossbar path
-------------

The crossbar registers its bank requests (``upd_valid``, ``upd_bin``, ``upd_weight``), and
each bank controller registers them again (``request_*``), so the wire to the far banks is
a path of its own from register to register. The crossbar's logic stays in one cycle:
each lane's head is compared with the heads of the lower lanes on its bank (up to three
12-bit comparisons), the bank's winner is the lowest such lane, the merge weight is the
count of up to four matching heads, and a head pops when its bank's request register is
free, which the bank's ready decides. The pop then selects each queue's shift. At the slow
corner with placement parasitics, ideal clocks and 0.25 ns of uncertainty, the trial
placement gave +0.909 ns into the queue entries (release 1.1's placement F8: +1.539 ns),
+2.124 ns within the crossbar (+2.413 ns) and +5.645 ns from the crossbar's request
registers to the bank controllers'. Its worst path was the bank read (+0.998 ns); the
lanes' own multiply-add into their rho registers read +0.284 ns (+0.313 ns). Every
crossbar path lay well within 5% of the period, so no register stage is added and the
rate stays as measured. The table gives sign-off's figures of the release layout, with
OCV, propagated clocks and both uncertainties, against M5's.

===========================================  ====================  ====================
Path, mode func                              M5: slow / fast       L2: slow / fast
                                             setup, fast hold      setup, fast hold
===========================================  ====================  ====================
into the crossbar's queue entries            +1.898 / +5.858,      +1.432 / +5.774,
                                             +0.147                +0.126
crossbar's request and count registers       +3.568 / +6.483,      +3.496 / +6.398,
                                             +0.141                +0.135
crossbar to the bank request registers       +5.224 / +7.103,      +4.242 / +6.809,
                                             +0.157                +0.143
lanes' registers                             +1.129 / +5.391,      +1.028 / +5.395,
                                             +0.118                +0.128
===========================================  ====================  ====================

Power of the derivative
-----------------------

At four lanes the workload runs in 15.25 instead of 24.64 cycles per event, so the same
votes, SRAM accesses and links come 1.616 times as often, while the clock reaches every
register that its gate lets through each cycle. From M5's sign-off breakdown (25.167 mW:
flops 11.98, clock tree 4.77, SRAMs 4.69, logic and repair 3.56, gates 0.17), the
estimate keeps the flops' clock-pin power and the clock tree per cycle, adds the 368 new
registers (0.76 mW) and 6.6% more clock sinks (0.32 mW), and scales switching, logic
and SRAM power by the rate (8.66 mW to 13.99 mW). That gives about 31.6 mW against the
limit of 32.0 mW, within 1.3%, so the plan also names the remedy if the layout reads
more: clock gates of their own on registers that hold while their unit works. In M5 the
largest such group is the bank controllers' extractor queue entries (576 flops,
1.74 mW, switching under 1% of it), which load one entry at a time; next are the lanes'
slot and event registers (84 bits a lane), which load once per event and hold it for its
61 steps.

The first layout L1 read 33.53 mW: the flops 14.33 mW, the SRAMs 8.36 mW and the clock
tree 5.76 mW. The estimate missed by 1.95 mW because it kept the gated units' clock power
per cycle, while at four lanes their gates stay open for more of the cycles, and because
the power run's window shrank by 1.542, not 1.616 (design review, FL-1). The event
buffer's SRAM reads 2.49 mW against M5's 1.06 mW for the same 16,230 enabled cycles: the
power analysis takes the macro's pins as independent, so its figure grows faster than
the linker's busy share (FL-2). The patch then gave each bank's six queue entries and each lane's
slot and event registers a clock gate of their own (24 and 8 gates on the free clock,
enabled by the entry's write and by the lane's load and step load), with assertions that
each gated clock pulses only when its register loads or in scan. The gates take out the
hold multiplexers, so the slot registers feed the event registers, and the bank's update
registers the queue entries, with no logic between two gated branches. Their hold rests
on the balance of the two subtrees, and sign-off times it (FL-9). Section `Figures of the four-lane derivative`_
gives the power of the release layout.

Clock root
----------

As in release 1.7, a ``sg13g2_buf_16`` under the ``clk`` pin, 4 um inside the north edge,
drives the tree's root wire, so the pin sees the buffer's input and a few microns of wire.
In D4 the root buffer drove 1,387 um of trunk to three first-level buffers and the main
tree grew by 6 level buffers, 0.23 mW over the plan. The plan keeps one first-level
buffer near the registers' centre, so that the trunk runs once from the pin to the middle
of the sinks, as M5's 690 um do. In L2 the tree builder put one first-level
``sg13g2_buf_16`` at (1,220.6, 782.5) um, 269 um from the centre of the 5,978 function
registers at (1,055.8, 678.0) um, and the trunk from the root buffer to it is 768 um
long (L1: 886 um to a buffer 177 um from the centre). The clock power is accounted by
level against M5's and D4's in section `Figures of the four-lane derivative`_.

The tree builder balances the gated subtrees on placement estimates. In L1 the routed
wire of the peak extractor's entry subtrees, in the north band's east, left them up to
0.24 ns after the earliest free branch, over the spare stage's bound of 0.20 ns on the
spread of the function registers' clocks (section `Flop groups`_). The routed ECO
therefore sizes up, for this outline, clock buffers and inverters that only late
registers hang on (``clock_spread_target`` of 0.17 ns in ``flow/four_lanes.tcl``): a
step is kept only when none of the cell's registers then comes earlier than the earliest
register and its latest register comes earlier, and a round that widens the spread is
undone. On L1 it took the spread from 0.239 to 0.192 ns on the fill's extraction with 94
cells and the spare stage read 0.165 ns; on L2 from 0.175 to 0.163 ns with 9 cells, and
the spare stage read 0.157 ns. The rounds stop at their target or when no cell qualifies,
without failing: the bound that stops the flow is the spare stage's 0.20 ns on its own
extraction, which reads a few picoseconds apart from the fill's. They bound the slow
corner only. The ECO's hold repair runs after them at both corners with a 0.05 ns margin
on the fill's extraction, and sign-off's hold decides (FL-8).

Pins, straps and layers
-----------------------

The die, the core, the SRAM places and the pin order file are M5's, and the grid script
places the TopMetal1 straps from the core, so the pins (135 north, 52 south, Metal4) and
the 41 TopMetal1 straps of each net come out at M5's positions, with the same Metal5
straps over the same SRAMs. The layers whose shapes stay M5's are TopVia1, TopMetal1,
TopVia2 and TopMetal2, which the sign-off configuration holds. Signals stay on Metal1 to
Metal5.


Figures of the four-lane derivative
-----------------------------------

The release layout is L2 (run record Release 1.8), against the plan and against M5.
Slack is in ns at sign-off, mode ``func``, and then with the grounded fill of the GDS.

====================================  ===================  ===================  ========================
Figure                                M5 (release 1.4)     Plan                 L2
====================================  ===================  ===================  ========================
die, um                               2,069.76 x 1,379.70  the same             2,069.76 x 1,379.70
synthesized cells                     32,516               38,319 (trial)       36,208
placed cells                          39,497               about 44,000         43,600
SRAMs and cells over the core         54.6%                about 56%            56.9%
workload, cycles per event            24.64                15.25 (trial)        15.25
random strong events                  40.08                24.6 (queue model)   30.58
setup, slow corner                    +0.706 / +0.403      crossbar in a cycle  +0.646 / +0.214
hold, fast corner                     +0.058 / +0.095                           +0.054 / +0.075
register clock spread, spare stage    0.156 ns (S3)        at most 0.20 ns      0.157 ns
``clk`` pin load, slow corner         86 fF                as D4, about 20 fF   19.7 fF
clock power, typical corner           5.09 mW              near M5's            5.30 mW
workload power, typical corner        25.167 mW            31.6 mW, 32.0 limit  30.481 mW
static IR drop, worst rail            0.585 mV (0.049%)    6 mV (0.5%)          0.722 mV (0.060%)
====================================  ===================  ===================  ========================

The clock power counts the root buffer, the tree, the gates and the spares' clock
buffers, by instance name, from sign-off's power table. L2's tree has 59 level buffers on
its main branches against M5's 29 and 36 more leaves, for the 32 new gates and the lanes'
registers in the north band and the column, and its gated subtrees draw 0.45 mW less than
M5's, since the held registers now load only when written.

Implementation of the four-lane derivative
------------------------------------------

``make four-source`` applies the derivative's patches after release 1.4's in
``build/four_lanes/src`` and writes again only the files whose content changes, and
``make four-TARGET`` runs TARGET of the flow with the settings in ``flow/four_lanes.tcl``,
the patched sources and the build folder ``build/four_lanes``, a database for each stage:
synthesis, the floorplan with the SRAMs found by master, pins, grid, placement with scan
stitching, clock tree with the root buffer, global and detailed routing, fill, the ECO on
the routed database with the fill's extraction and the clock rounds, and the spare
stage. ``make four-checks`` runs the cover check, the project's checks of the layout with
spares and the clock-bound faults.

Implementation
==============

Spare cells
-----------

Release 1.3 places spare cells over the routed release 1.2 layout, so that a later change
of function can be made in the metal layers alone. A spare has its place, its supplies
and tied inputs from the start, and a change only wires it in. Spares serve no function
until a change uses them, and the size figures count them apart from the function's
cells.

Kinds
~~~~~

The kinds come from the release 1.2 change (2 scan flops with reset and 13 gates: NOR2B,
OR2, NAND3, two NOR3, an inverter, AOI21, NAND2, two NOR2, two AOI22 and OAI21) and from
what a fix in a unit's control logic needs: a decode term, an enable or a clear, a
select, a compare, one new state bit, and a stronger driver for a net that the fix makes
longer. Every gate of the 1.2 change maps onto the two-input kinds below. NOR2B and OR2
take a NOR2 and an inverter, NAND3 two NAND2 and an inverter, NOR3 two NOR2 and an
inverter, and AOI22 an AOI21, a NAND2 and an inverter. An AOI21 with A2 tied high also
serves as a NOR2, and an OAI21 with A2 tied low as a NAND2.

.. list-table:: Spare kinds
   :header-rows: 1

   * - Kind
     - Cell
     - Gate cluster
     - Unit cluster
     - Flop group
     - Inputs tied to
   * - 2-input NAND
     - ``sg13g2_nand2_1``
     - 1
     - 2
     -
     - high
   * - 2-input NOR
     - ``sg13g2_nor2_1``
     - 1
     - 2
     -
     - low
   * - inverter
     - ``sg13g2_inv_1``
     - 1
     - 2
     -
     - low
   * - AND-OR inverting (AOI21)
     - ``sg13g2_a21oi_1``
     - 1
     - 1
     -
     - A1, A2 high, B1 low
   * - OR-AND inverting (OAI21)
     - ``sg13g2_o21ai_1``
     - 1
     - 1
     -
     - A1, A2 low, B1 high
   * - 2-input multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 1
     -
     - low
   * - exclusive OR
     - ``sg13g2_xor2_1``
     - 1
     - 1
     -
     - low
   * - buffer
     - ``sg13g2_buf_4``
     - 1
     - 1
     -
     - low
   * - scan flip-flop with reset
     - ``sg13g2_sdfrbpq_1``
     -
     -
     - 2
     - D, ``SCD``, ``SCE`` low, ``RESET_B`` high

A NAND2's inputs are tied high, a NOR2's low, an AOI21's AND inputs high and an OAI21's
OR inputs low, so a change that uses one input of such a pair leaves its partner tied.
A change that uses the other term of an AOI21 or OAI21 ties one input of the pair the
other way, from the cluster's free tie load. The flip-flop is the cell that synthesis and scan
give every register (repair upsized 175 of the 5,606 to ``sg13g2_sdfrbpq_2``). The
buffer has about a tenth of the output resistance of a one-drive gate (1.1 to 1.3 ps/fF
against 9 to 19 ps/fF at the slow corner), so it can take over a net that a fix
lengthens, or the outbound leg of a detour from a weak driver.

Distance
~~~~~~~~

A fix most likely touches control logic, so the gate bound is set by the setup slack of
the control registers, taken here as the registers of at most 4 bits (states, flags and
small counters). In release 1.2's sign-off (run E3, mode func, slow corner) the 403
endpoints of such registers have at least 1.08 ns of slack (in the peak extractor), and
95% of them have 1.37 ns or more. A gate that a fix puts into such a path costs its own
delay, at most 0.39 ns for the slowest kind with 5% OCV, and a detour of twice the
distance d. The net's own driver drives the leg out, at up to 18.6 ps/fF for the weakest
driver in the control cones (``sg13g2_nor4_1``), the spare drives the leg back, at up to
10.6 ps/fF (``sg13g2_o21ai_1``), and the routed wire has 0.150 fF/um (the median of the
nets over 200 um in the E3 sign-off parasitics). The detour then costs 4.4 ps/um of d, and
a control path at the 95% figure allows (1.37 - 0.39) ns / 4.4 ps/um, about 224 um. The
gate bound is 200 um, which keeps 0.1 ns. A fix on one of the other 5% of control paths,
down to 1.08 ns, takes a nearer spare (the median distance is given in the run record)
or puts the cluster's buffer on the leg out. A fix outside control logic, such as the
linker's engine (+0.705 ns), needs its own timing run before it is accepted.

A new register starts a path rather than cutting one, so only its D net is a detour on
an existing path, driven by the fix's last gate, and its output drives a new path with
most of the cycle. At the 95% control slack and 18.6 ps/fF on 0.150 fF/um, that leg
allows 1.37 ns / 2.8 ps/um, about 490 um. The flop bound is 450 um, which keeps 0.1 ns.

Every placed standard cell must have a spare of each gate kind within 200 um and a spare
flop within 450 um, measured between cell centres along x plus along y.

Gate clusters
~~~~~~~~~~~~~

Gate clusters stand on a staggered lattice from the core's lower left corner, with rows
170 um apart and points 340 um apart in each row, every second row shifted by 170 um.
Every point of the plane lies within 170 um of a lattice point along x plus y, which
leaves 30 um of the bound for a cluster's own spread. A lattice point is kept where it is
the nearest point of some placed standard cell. One more cluster, a unit cluster with a
second NAND2, NOR2 and inverter, stands beside each unit's control logic, at the control
register nearest to the median place of the unit's control registers. A unit is the first
level of the hierarchy (the crossbar lies in ``vote_unit``). Lattice points on a macro,
its halo or outside the core shift to the nearest free sites, so the lattice alone does
not meet the bound. The stage therefore measures every cell's distance to each kind and
adds a cluster at the farthest cell until none is over the bound.

Flop groups
~~~~~~~~~~~

A spare flop must run on the free-running clock. The release 1.2 tree has 100
free-running leaves, 91 of them at the fanout limit of 8, and 701 leaves behind clock
gates. The flops therefore come in groups of two with a clock buffer of their own
(``sg13g2_buf_4``, the cell of most of the tree's leaves), which hangs on a branch of the
free-running tree, the nets that drive the leaf buffers. Each of the 16 branches has room
for at least one more load, and gets one group at the centre of its leaf buffers, so a
group's flops sit as deep in the tree as the other registers. Where a cell is still
farther than 450 um from a spare flop, a group is added toward the nearest branch with
room, or toward the nearest net of the free-running tree that drives clock gates, one
buffer above the branches, on which it hangs through two buffers in series. After
routing, each group whose clock falls outside the range of the function flops' clocks at
the slow corner gets the sizes of its clock buffers (``sg13g2_buf_1`` to ``_8``, and
``sg13g2_dlygate4sd1_1`` as the last) that bring it nearest their median.

The 7.7 ns grade (section `Speed grades`_) places its spares afresh on its own tree, with
two rules more (review item SG-2). No group hangs on a net whose driver is
``sg13g2_buf_1``: two groups on such a branch of the grade's first layout (run H1) gave
it 0.42 ns of slew at the slow corner, delayed its 17 function flops by up to 0.26 ns and
doubled the tree's spread to 0.33 ns. With the spares' load, the function flops' clock
must also spread by at most 0.20 ns and reach no flop with more than 0.25 ns of slew at
the slow corner, or the stage stops. Release 1.3's layout S3 keeps its groups as placed.

Clocking the spare flops now puts their load and clock power into the sign-off that
checks them, and a change that uses one wires only its D input and its output's new
loads, with no edit of the clock tree. A register of a gated unit made from a spare runs
on the free-running clock, so it takes the cluster's multiplexer as its hold path,
selected by the register's own load term (section `Release 1.4 change`_).

The spare flops stay off the scan chains, with their scan input and scan enable tied
low, their D input tied low and their reset tied high. A spare captures a constant, so
scanning it now would test nothing, while stitching the 48 flops into the chains
changed the scan input of 40 function registers in a trial and lengthened the chains to
702 to 712 flops. Off the chains, the chains, their lengths and the logic of every register stay
as in release 1.2. A change that makes a register of a spare flop stitches it in metal
into the nearest chain link, as the release 1.2 ECO did for its two registers: the
spare's scan input takes the link's net, the next flop's scan input takes the spare's
output, and its scan enable moves to the nearest ``scan_en`` branch with room, which
the E3 layout has everywhere (about 1,500 free loads in all). The chain then grows by one
flop. A change that leaves that out must list the register as unscanned.

Connections
~~~~~~~~~~~

Every spare input is tied through the cluster's or group's own tie cells, one
``sg13g2_tiehi`` and two ``sg13g2_tielo`` in a gate cluster and one of each in a flop
group, at most 8 inputs each, the library's fanout limit. A unit cluster ties 7 inputs
high and 15 low, a lattice cluster 5 and 12, and a flop group 2 and 6. Each input goes
to the nearest tie of its value with room. Every cluster and group keeps at least one
free load on a tie of each value, so a change that needs a new constant can take it
there. The gates'
outputs are left open, and the supplies are joined like every other cell's.

Change in metal
~~~~~~~~~~~~~~~

A metal-only change takes spares within the bounds of the logic that it changes.

1. It takes each used input off its tie and wires it to the new logic, and loads the
   spare's output. A used flop keeps its clock and reset, its D input leaves the tie,
   and it is stitched into a chain as above.
2. It routes the nets that it touches incrementally. The router may also move wires of
   neighbouring nets, which are metal too.
3. It repairs timing with spares alone, with a spare buffer or an inverter pair as a
   delay on hold, and antennas by a change of layer. A miss that needs a new cell stops
   the change.
4. The metal fill is made again on the metal layers. The cells, the fill cells and the
   Activ fill stay as they are.
5. Its sign-off configuration freezes the base layers, so that only the metal and via
   masks change, and the fill timing runs again.

A tie with no input left stays in place, and a spare's unused inputs stay tied.

Release 1.4 change
~~~~~~~~~~~~~~~~~~

Release 1.4's strict_sequence bit is the first change made this way. The change is
derived from the release 1.4 netlist against the S3 netlist. Simulation on random
patterns finds the new registers, the sink pins whose function changes and the nets of
the patched netlist that an existing net already carries. A changed sink pin is rewired
deeper in its existing cone where that copies fewer gates. The flag's new set term
moves one input of a release 1.2 gate from its net to that net ORed with
``ctx_strict_q`` and an existing decode of a configuration word in state open, which
takes 2 gates against 7 for a copy of the whole cone. The copied logic is then mapped
by synthesis onto the spare kinds alone, with the existing nets that are complements of
each other declared as such, which gives 5 MUX2, 3 inverters, 2 NOR2 and 1 AOI21 for the
four new registers and the flag.

Each mapped cell takes a free spare of its kind, placed so that every net of the change
stays within the bounds of section Distance. A gate must lie within 200 um of the nearest
other pin of each net that it connects, and a flop, or a gate on a net with a flop,
within 450 um. An existing net is measured to its own pins alone and may be tapped at
any copy of equal value with room under the fanout limit, such as a branch of its buffer
tree. A port that nothing read before takes a spare buffer within 200 um of its pin, as
every other input has its own buffer, and the net that this buffer drives is judged by
its timing rather than by the bound.

A register of a gated unit made from a spare flop runs on the free-running clock, so its
data must hold its value whenever the register's own load term is false. That term, not
the enable of the unit's clock gate, selects the multiplexer: several registers can share
a gate whose enable is wider than each one's load term. The reset comes through the data,
since ``RESET_B`` stays tied high. The mapped logic of the release 1.4 netlist has this
form, and sign-off's equivalence proves it against the gated registers of the RTL.

The used flops go into the chains at the links that they lengthen least, with no chain
made longer than the longest before the change. The routing uses Metal1 to Metal4 alone.
Every net with wires on Metal5 or above stays as it is, and the change takes no scan link,
scan enable branch or tap that has wires there, so Metal5 and the layers above keep their
masks.
