=====================
Minette-DUP interface
=====================

Minette-DUP takes one stream of 768-bit beats from the sort engine, each with
up to four descriptors, and returns two streams to the write-back DMA: marks
(with status beats) and spill words. It has one clock, one reset and 32 scan
chains. The function that decides each record's outcome is given in the
Minette-DUP specification, which this document calls the specification.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 18 50

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - clock, 900 ps in ``func`` mode and 10 ns in ``shift`` mode
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asynchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable and clock gate test enable, 0 in ``func`` mode
   * - ``scan_in``
     - in
     - 32
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - west
     - scan chain outputs, 0 in the RTL and connected once the chains are
       stitched. The Minette-DUP integration guide, section Scan, gives the
       chains' order and inversion in the signed-off netlist.
   * - ``rec_valid``
     - in
     - 1
     - north, west third
     - a beat is offered
   * - ``rec_ready``
     - out
     - 1
     - north, west third
     - the block takes the beat
   * - ``rec_lanes``
     - in
     - 4
     - north, west third
     - bit n is 1 when lane n carries a descriptor
   * - ``rec_data``
     - in
     - 768
     - north, west third
     - descriptor of lane n in bits 192n+191 to 192n
   * - ``mark_valid``
     - out
     - 1
     - south, east third
     - a mark beat or status beat is offered
   * - ``mark_ready``
     - in
     - 1
     - south, east third
     - the DMA takes the beat
   * - ``mark_lanes``
     - out
     - 4
     - south, east third
     - words present, packed from word 0 (0001, 0011, 0111 or 1111)
   * - ``mark_status``
     - out
     - 1
     - south, east third
     - the beat carries status words, with ``mark_lanes`` = 1111
   * - ``mark_data``
     - out
     - 132
     - south, east third
     - word n in bits 33n+32 to 33n
   * - ``spill_valid``
     - out
     - 1
     - south, east third
     - a spill word is offered
   * - ``spill_ready``
     - in
     - 1
     - south, east third
     - the DMA takes the word
   * - ``spill_data``
     - out
     - 192
     - south, east third
     - one spill word

The port timing budgets are given in the specification, section Targets.


Handshakes
----------

All three streams use valid and ready. A transfer happens at a rising edge of
``clk`` at which valid and ready are both 1.

* Each output of the block comes from a register, and no path runs from an
  input port to an output port. ``rec_ready`` is itself a register.
* ``rec_ready`` can change whether or not ``rec_valid`` is 1. The sender may
  change ``rec_valid``, ``rec_lanes`` and ``rec_data`` freely until a transfer.
* Once the block raises ``mark_valid`` or ``spill_valid``, it holds the valid
  and the data of that beat until the transfer. The one exception is a reset,
  which can close the port in mid-offer.
* The outcome of a record does not depend on ``mark_ready`` or ``spill_ready``.
  Holding them low only delays the output and, once the block's buffers are
  full, lowers ``rec_ready``.


Record stream
-------------

A beat carries a descriptor in each lane whose ``rec_lanes`` bit is 1. Any
pattern is legal, and a beat with ``rec_lanes`` = 0000 carries nothing. The
data of absent lanes is ignored. Record order is beat order and then lane
order, lane 0 first.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Note
   * - kind
     - 1:0
     - 0 record, 1 configuration write, 2 status request, 3 end of shard
   * - paired
     - 2
     -
   * - mate mapped
     - 3
     -
   * - first of template
     - 4
     - carried into RECORD spill words, not otherwise used
   * - secondary or supplementary
     - 5
     -
   * - unmapped
     - 6
     -
   * - QC fail
     - 7
     -
   * - library
     - 15:8
     -
   * - strand
     - 16
     - 1 for reverse
   * - mate strand
     - 17
     -
   * - position
     - 49:18
     - unclipped 5' end
   * - mate position
     - 81:50
     - unclipped 5' end of the mate
   * - quality score
     - 97:82
     - sum of base qualities
   * - record index
     - 129:98
     -
   * - name hash
     - 177:130
     - bits 10:8 select the pending bank, bit 11 its macro, bits 7:0 the
       set, and bits 47:12 are the tag
   * - sort offset
     - 191:178
     - signed two's complement

The sort position is s = position + sort offset, with the offset
sign-extended. The sort engine guarantees that position, mate position and s
lie in 0 to 2^31 − 1. The block's behaviour for other values is not
specified. Bits 7:2 are the flags.

A configuration write (kind 1) carries the register address in bits 15:8 and
the data in bits 49:18. A status request (kind 2) and an end of shard (kind 3)
use only their kind. The other bits of these descriptors are ignored.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Address
     - Name
     - Field
     - Reset
     - Meaning
   * - 0x00
     - WINDOW
     - 8:0
     - 384
     - reorder window W in bases. A write whose 32-bit data exceeds 384
       stores 384.
   * - 0x01
     - MAX_INSERT
     - 15:0
     - 1000
     - largest \|mate position − position\| that is paired on chip. A write
       stores data bits 15:0.
   * - 0x02
     - CONTROL
     - 0
     - 1
     - marking enable. While it is 0, each record gets a mark with the
       duplicate bit clear.

A write to any other address is ignored. The registers cannot be read back.
A write takes effect for records in later beats, and records of the same beat
use the old values. If one beat holds two writes to one register, the write in
the higher lane takes effect.

You must write WINDOW and MAX_INSERT only while no record is in flight or
parked, that is after reset or after an end-of-shard answer and before the next
record. Otherwise the outcome of the records then in the block is not
specified. CONTROL can be written at any time.


Mark stream
-----------

A mark word is 33 bits, with the duplicate bit in bit 32 and the record index
in bits 31:0. A mark beat carries one to four words, packed from word 0. The
values of the words that ``mark_lanes`` does not flag are not specified.

Status answer
~~~~~~~~~~~~~

A status request or an end of shard is answered with two status beats, each
with ``mark_status`` = 1 and ``mark_lanes`` = 1111. They are sent one after the
other, beat 0 first, with no mark beat between them. Bit 32 of each status word
is 1 in an end-of-shard answer and 0 in the answer to a status request. Bits
31:0 hold the counters.

.. list-table::
   :header-rows: 1
   :widths: 8 8 20 64

   * - Beat
     - Word
     - Counter
     - Counts
   * - 0
     - 0
     - records_in
     - records (kind 0) accepted
   * - 0
     - 1
     - marks_out
     - mark words transferred, status words excluded
   * - 0
     - 2
     - duplicates_out
     - mark words transferred with the duplicate bit set
   * - 0
     - 3
     - spill_words_out
     - spill words transferred
   * - 1
     - 0
     - spills_lane
     - RECORD words (UNSORTED, WINDOW, INSERT, COLLISION) and PAIR words
       (INDEX) transferred
   * - 1
     - 1
     - spills_pending
     - PARKED words transferred
   * - 1
     - 2
     - spills_group
     - FRAGMENT, NOTICE and PAIR words (REFUSED, SIGNATURE, UNPAIRED)
       transferred
   * - 1
     - 3
     - collisions
     - pending COLLISION outcomes and group refusals

The counters are 32 bits wide, wrap, and are cleared by reset only. The answer
to a status request is a snapshot taken one edge after the request retires,
and its values depend on timing. In ``collisions`` it leaves out the
COLLISIONs of records that retire with the request or one edge before it,
and the refusals that a group pipeline applies less than three edges before
the request retires or later. The end-of-shard answer is sent after all marks
and spill words of the shard have left the ports, so its values, counted from
the last reset, are exact.


Spill stream
------------

Each spill word has its kind in bits 3:0 and its reason in bits 7:4. Bits
that the tables below do not name are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Reason
     - Name
     - Cause
   * - 1
     - UNSORTED
     - the record's sort position is below the stream position
   * - 2
     - WINDOW
     - \|sort offset\| exceeds W
   * - 3
     - INSERT
     - the mate is farther than MAX_INSERT
   * - 4
     - COLLISION
     - the pending set holds a live mate of another template
   * - 5
     - STALE
     - a request found a stale parked mate and took its set
   * - 6
     - SWEEP
     - the pending sweeper evicted a stale parked mate
   * - 7
     - DRAIN
     - the end-of-shard drain evicted a parked mate
   * - 8
     - INDEX
     - the two indices of a pair differ by more than 65,535
   * - 9
     - REFUSED
     - the group set is held by a live key of another library, or of the
       same library at another position
   * - 10
     - SIGNATURE
     - the key holds a pair with another signature
   * - 11
     - UNPAIRED
     - the winning pair of a key at whose canonical end a mate left unpaired

RECORD (kind 1, reasons 1 to 4) carries one record as it arrived.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Bits
   * - flags (descriptor bits 7:2)
     - 13:8
   * - library
     - 21:14
   * - strand
     - 22
   * - mate strand
     - 23
   * - position
     - 55:24
   * - mate position
     - 87:56
   * - quality score
     - 103:88
   * - record index
     - 135:104
   * - name hash
     - 183:136

PARKED (kind 2, reasons 5 to 7) carries one parked mate. Its reason depends
on when the pending sweeper reaches the set, so it is not predicted. Whether a
stale mate leaves with reason STALE, SWEEP or DRAIN is free, and the testbench
compares PARKED words with bits 7:4 masked.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Bits
   * - bank and macro (``name_hash[11:8]``)
     - 11:8
   * - set (``name_hash[7:0]``)
     - 19:12
   * - tag (``name_hash[47:12]``)
     - 55:20
   * - record index
     - 87:56
   * - quality score
     - 103:88
   * - mate position
     - 135:104
   * - strand
     - 136
   * - mate strand
     - 137
   * - library
     - 145:138

PAIR (kind 3, reasons 8 to 11) carries both records of a pair. The canonical
end is the larger of the two ends, compared by position and then by strand.
With reason UNPAIRED the word carries the winner of a key in place of its two
marks. A mate whose own end is the canonical end of its pair left the block
without its pair reaching a group pipeline, so another pair with the same
signature may have left as spill words, and you decide between them. The
score field then holds the winner's score.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Bits
   * - library (of the second mate)
     - 15:8
   * - canonical position
     - 47:16
   * - canonical strand
     - 48
   * - other position
     - 80:49
   * - other strand
     - 81
   * - score (sum of the two quality scores)
     - 98:82
   * - lower record index
     - 130:99
   * - higher record index
     - 162:131

FRAGMENT (kind 4, reason 9) carries one fragment.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Bits
   * - library
     - 15:8
   * - position
     - 47:16
   * - strand
     - 48
   * - quality score
     - 64:49
   * - record index
     - 96:65

NOTICE (kind 5, reason 9) is the pair-end notice. It tells the host that a
paired record has its end at a key that the block refused, so that the host
can decide the fragments it receives for that key. It carries no outcome,
because its record leaves by another word.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Bits
   * - library
     - 15:8
   * - position
     - 47:16
   * - strand
     - 48
   * - record index
     - 80:49


Outcomes at the ports
---------------------

Every accepted record (kind 0) leaves once: as one mark word, or inside one
RECORD, PARKED or FRAGMENT word, or as one of the two records of a PAIR word.
The rules that decide which are given in the specification, section Function.
Configuration writes, status requests and ends of shard produce no mark.

The order of marks on the mark port, of spill words on the spill port, and
between the two ports is free. The testbench compares them as sets. Apart from
the reason field of PARKED words, every bit of the words is predicted by the
reference model.

End of shard
~~~~~~~~~~~~

An end of shard must be the last descriptor of its beat. Descriptors in higher
lanes of that beat are a protocol error, and their outcome is not specified.
From the transfer of that beat, ``rec_ready`` stays 0 until the second beat of
the end-of-shard answer has been transferred. Before the answer, all records
of the shard leave the ports, all groups are closed and all parked mates are
evicted with reason DRAIN. The drain visits each of the 4,096 pending sets
once, so it takes about 4,100 cycles. After the answer, the stream position is
0 and the next shard can start.


Reset
-----

A reset covers the whole block. Records in flight are lost, the
configuration registers return to their reset values, and the counters clear.
Any word transferred before the ports close is an ordinary output.

``rst_n`` must stay low for at least 4 cycles of ``clk``, with the clock
running. Count as edge 1 the first rising edge of ``clk`` that samples
``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge
     - Ports
   * - 1 to 3
     - The ports work as before the reset, and transfers at these edges are
       valid. A beat accepted at them is lost with the rest of the block's
       state.
   * - after edge 3, until the init sweep ends
     - ``rec_ready``, ``mark_valid`` and ``spill_valid`` are 0.

The internal reset is asserted after edge 4, so no port accepts or offers a
transfer while the logic behind it is in reset.

After ``rst_n`` rises, count as edge 1 the first rising edge that samples it
high. The internal reset ends after edge 4, and the init sweep writes one
address of every macro at each of edges 6 to 261 (edge 5 writes address 0 a
second time, because each bank takes the sweep through a register of its own).
Edge 262 loads ``rec_ready`` with 1, so a beat offered with ``rec_valid`` = 1
is accepted at edge 263, which is the first cycle after the reset ends. ``mark_valid`` and
``spill_valid`` stay 0 until the block has output to send.


Latency in an idle block
------------------------

The figures count edges from the edge that transfers the beat (edge 0) to the
edge that transfers the output word, with ``mark_ready`` and ``spill_ready``
held at 1 and no other traffic. A record without a pending request is complete
at edge 1, a record with one at edge 9, and either retires one edge later. The
figures were read from simulation of commit 7d3fb80, except the spill words
and the marks decided by group operations. Their figures without a request
were read from simulation of commit 8536e99, and those with a request add the
8 edges by which a request completes later.

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Outcome
     - Port
     - Record without a request
     - Record with a request
   * - Mark at classification (marking disabled, unmapped, secondary or
       supplementary, QC fail)
     - mark
     - 6
     -
   * - RECORD spill at classification (UNSORTED, WINDOW, INSERT)
     - spill
     - 7
     -
   * - RECORD spill (COLLISION), PARKED spill (STALE), PAIR spill (INDEX)
     - spill
     -
     - 15
   * - Mark decided by the record's group operation: a losing fragment or
       pair, a fragment at a pair end, a fragment demoted by a registration
       or pair, and the marks of a group that the operation closes on the
       spot
     - mark
     - 10
     - 18
   * - FRAGMENT spill (REFUSED), NOTICE, PAIR spill (REFUSED, SIGNATURE)
     - spill
     - 9
     - 17
   * - First status beat of the answer to a status request
     - mark
     - 5
     -
   * - First status beat of an end-of-shard answer in an empty shard
     - mark
     - 4,112
     -

The second status beat follows the first in the next cycle. The marks of a
group closed by the group sweeper, PAIR words with reason UNPAIRED, and PARKED
words with reason SWEEP, have no
fixed latency, because the sweepers work in cycles that requests and
operations leave free.

The round trip to a pending bank shows at the ports as a fixed difference. A
COLLISION spill leaves 8 cycles after a WINDOW spill of the same lane would,
because a record with a request completes 8 edges after a record without one.
The testbench takes the round trip as that difference plus one, which is
15 − 7 + 1 = 9, and it must be 9 for every bank and both of its macros.

When several records of one beat go to one pending bank, each later lane adds
one cycle, because the bank takes one request per cycle.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two mates of one template in one beat
     - The lower lane is granted first and parks. The higher lane is granted
       after it, one cycle later unless buffered writes to other sets of that
       macro hold it back as the next rows give, and hits through forwarding. The pair is the same as if
       the mates came in two beats.
   * - Four records of one beat to one pending bank
     - The bank takes them one per cycle in lane order, so they complete at
       edges 9, 10, 11 and 12. When the first three go to distinct sets of one
       macro the fourth completes at edge 13, whatever its set, and when a
       sweeper visit to that macro of the bank came just before, the third and
       fourth complete at edges 12 and 14 (or 12 and 13 when the fourth goes
       to the third's set). Each outcome is as if the records came one per beat.
   * - Two records in different lanes to one pending bank, the older one
       waiting behind another request of its own lane
     - The younger one is not granted until the older one has been, so the
       bank sees them in record order.
   * - Back-to-back requests to one pending set (hits, parks, collisions)
     - Each request sees the result of the one before it. Once the run's
       first write is buffered, the bank takes one per cycle for as long as
       they come. Writes to other sets of the same macro that are still
       buffered when the run starts hold its second request back as the rate
       for distinct sets gives.
   * - Back-to-back requests to distinct sets of one bank
     - Three to one macro pass back to back, or two when a sweeper visit to
       that macro of the bank came just before, then one per two cycles.
       Requests that alternate between the two macros of the bank pass at one
       per cycle.
       Outcomes do not change, only the delay.
   * - Pending sweeper visit against a mate in flight to the same set
     - Visits and requests pass through the same grants and pipeline, so the
       bank applies them in grant order. A mate in flight always finds its
       parked partner, because the sweeper evicts only mates that are stale
       against R and R is at or below the sort position of each mate in
       flight. Whether a stale mate leaves by a request, by the sweeper or by
       the drain is free, which is why the reason of a PARKED word is not
       predicted.
   * - Two pairs with one canonical key
     - The bank applies them in record order of their second mates. With the
       same signature the better pair stays and the other's two records are
       marked duplicate. With another signature the later pair leaves as a
       PAIR word, reason SIGNATURE.
   * - A pair that leaves as spill words beside an on-chip pair with one
       signature
     - A mate whose own end is its pair's canonical end counts itself at that
       key when it parks, collides or leaves in a PAIR word with reason INDEX,
       and the pair operation that completes it takes it off again, unless
       that pair leaves as a PAIR word with reason SIGNATURE. A key
       that still counts a mate when it closes sends its winner as a PAIR
       word, reason UNPAIRED, instead of two marks, in whichever order the
       pairs came. The count is kept per key, not per signature, so a lone
       mate of another signature has the same effect. It stops at 16,383,
       and a key that reaches it keeps it. A take-off that finds the count
       at zero leaves it there, which happens only where two templates share
       a name hash. An end counts as canonical when it is not smaller than
       the other end, so a pair with equal ends counts and takes off one. A mate whose record made no group
       operation (UNSORTED, WINDOW, or a mark at classification) is not
       counted.
   * - Equal scores
     - The lower index wins: the fragment's index, or the lower index of the
       pair.
   * - A fragment and a pair end at one key
     - The fragment is marked duplicate in either order. If the fragment came
       first, the registration or pair operation marks it at once.
   * - A second library at one position and strand
     - The key that opened the set first in record order holds it until it
       closes. The other library's fragments leave as FRAGMENT words, its pairs
       as PAIR words (both reason REFUSED), and its registrations as NOTICE
       words.
   * - One library at two positions 1,024 apart, where two templates share a
       name hash
     - A pair operation of two templates with one name hash goes to the
       second mate's own mate position, which can lie up to MAX_INSERT + W
       above its sort position. The key that holds the set refuses
       operations at the other position as it would a second library's, so
       such a pair can be refused, and the key that it opens can refuse later
       operations 1,024 lower until it closes.
   * - A close on the spot against the group sweeper
     - The group closes once and its marks leave once. Which of the two closes
       it is free. A sweeper close that finds the close register busy waits
       for its sweeper, which stays in the group's block until the close is
       taken, or for the drain or an operation on its set. A group that goes
       stale after its sweeper has read it waits for the sweeper's next
       visit to its block, the drain or an operation on its set. Its marks
       may leave late, but they do not change.
   * - End of shard against traffic
     - Records of earlier beats and of lower lanes of its beat are resolved
       before the answer. ``rec_ready`` is 0 until the answer has been sent,
       which is about 4,100 cycles after the last of those records retires.
   * - Configuration write in mid-stream
     - It applies from the next beat, as given in `Configuration
       registers`_. Writes of WINDOW and MAX_INSERT with records in the block
       are outside the specification.
   * - Status request in mid-stream
     - Which outputs of earlier records have left by the snapshot (see
       `Status answer`_) is free. The two status beats take a free place
       among the mark beats. A second request waits at retire,
       and holds back the records behind it, until the first answer has been
       sent.
   * - Marks and spill words of different records
     - The order on each port and between the ports is free.
