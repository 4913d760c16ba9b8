=========================
Minette-DUP specification
=========================

Minette-DUP marks duplicate reads in one genomic-region shard of a
coordinate-sorted record stream. It accepts up to four 192-bit record
descriptors per cycle from the sort engine, pairs the two mates of each
template in 16 pending-mate banks, and keeps the best-scoring pair or fragment
of each duplicate group in 8 group banks. Each record that the block resolves
on chip gets one mark, which is its record index and a duplicate bit. A record
that it cannot resolve leaves once, inside a spill word, and the host decides
it. The chip carries four instances, one per shard.

The block is built in ASAP7 for 1.11 GHz and implemented flat as a single
level. It holds 32 SRAM macros and about 115,000 cells in a 5:1 strip between
the sort engine to the north and the write-back DMA to the south. The ports,
the formats seen at them, the configuration registers and the reset timing are
given in the Minette-DUP interface specification, which this document calls
the interface.

The top module is ``minette_dup``. Its parameter ``PENDING_BANKS`` sets the
size, with 16 pending banks and 8 group banks as planned, or 8 and 4 at the low
end (see `Low-end sizing`_).


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Functional clock (mode ``func``)
     - 900 ps (1.11 GHz) at SS, 0.63 V, 100 C with 5% OCV. Hold is also
       met at FF.
   * - Clock uncertainty
     - 27 ps for setup, 8 ps for hold
   * - Scan shift (mode ``shift``)
     - 10 ns (100 MHz)
   * - Record interface (``rec_*``)
     - 360 ps outside the block on inputs and outputs
   * - Mark and spill interfaces (``mark_*``, ``spill_*``)
     - 450 ps outside the block on inputs and outputs
   * - Outline
     - 5:1 strip, long east to west, 58% starting utilization, fixed at RTL
       freeze
   * - Routing layers
     - M1 to M7 for signals, M8 and M9 for power
   * - Threshold voltage
     - LVT throughout, SLVT on at most 25% of cells
   * - Static IR drop
     - at most 3% per rail
   * - Pending round trip
     - 9 cycles for every bank when there are no conflicts
   * - Sustained rate
     - 3.0 records per cycle at 16 and 8 banks, 2.4 at 8 and 4


Function
--------

Exact outcomes
~~~~~~~~~~~~~~

Every accepted record (descriptor kind 0) leaves the block once, as one mark
or inside one spill word. Its outcome depends only on the record stream and
the configuration. Cycle timing and back-pressure change when a word leaves,
not what it says, so the reference model can predict each outcome. The
reason code of a PARKED word is the one exception (see `Closing groups and
sweeping mates`_). Three rules make that so:

* Each pending request and group operation carries the sort position of its
  record and is judged against it.
* Each pending set sees its requests, and each group bank its operations, in
  record order, which is beat order and then lane order, lane 0 first.
* Both sweepers judge against the retired position R, which is a lower bound of
  the sort positions still in flight.

The sort position of a record is s = position + sort offset. The position is
the unclipped 5' end, and the 14-bit sort offset is signed, so s is the
alignment start on which the sort engine orders the stream. The stream
position is the largest s of any earlier record that passed the order check
(step 3 below). It is 0 after reset and after each end-of-shard answer.
Position arithmetic in the design is exact and uses 34-bit signed values where
a sum or difference can leave the 32-bit range.

Two templates whose name hashes are equal are treated as one template. The
reference model does the same.

Classification
~~~~~~~~~~~~~~

Each lane classifies its record (kind 0 only) with the first step that
applies. W, MAX_INSERT and the marking enable are the values in force for the
record's beat.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Condition
     - Result
   * - 1
     - Marking enable (CONTROL bit 0) is 0
     - Mark with duplicate bit 0
   * - 2
     - Unmapped, secondary or supplementary, or QC fail
     - Mark with duplicate bit 0. The record is not checked for order and
       does not move the stream position.
   * - 3
     - s is below the stream position
     - RECORD spill, reason UNSORTED. The stream position is unchanged.
       Otherwise the stream position becomes s and classification goes on.
   * - 4
     - \|sort offset\| > W
     - RECORD spill, reason WINDOW, and no group operation
   * - 5
     - Paired, mate mapped, and \|mate position − position\| > MAX_INSERT
     - RECORD spill, reason INSERT, and a registration at the record's end
   * - 6
     - Paired and mate mapped
     - Pending request
   * - 7
     - Any other record (unpaired, or mate unmapped)
     - Fragment operation at the record's end, with its quality as score

A record spilled at step 4 makes no group operation because its end lies more
than W from the stream, where the set lifetime argument in `Group keys`_ no
longer holds.

Pending mates
~~~~~~~~~~~~~

A pending request goes to bank ``name_hash[11:8]``, set ``name_hash[7:0]``,
and compares the tag ``name_hash[47:12]``. The occupant of the set is stale
when its mate position + W < s, where s is the request's sort position.

.. list-table::
   :header-rows: 1
   :widths: 28 16 22 34

   * - Occupant
     - Outcome
     - Bank writes
     - Result for the lane
   * - Empty
     - PARK
     - the newcomer
     - registration at the record's end
   * - Valid and stale
     - PARK_EVICT
     - the newcomer
     - occupant spilled as PARKED, reason STALE, and a registration at the
       record's end
   * - Valid, not stale, same tag
     - HIT
     - the set invalid
     - pair completed with the occupant's index and quality
   * - Valid, not stale, other tag
     - COLLISION
     - the occupant unchanged
     - RECORD spill, reason COLLISION, and a registration at the record's end

Each request and each sweeper visit writes its set, with unchanged data where
nothing changes. The write buffer then depends only on set addresses and
granted slots, which the allocator knows (see `Write buffer`_).

A completed pair has two ends, e1 (position and strand of the second mate) and
e2 (mate position and mate strand). Its canonical end c is the larger of the
two, compared by position and then by strand, and o is the other. The indices
are ordered as i_lo and i_hi. If i_hi − i_lo exceeds 65,535 the pair leaves as
one PAIR spill word, reason INDEX, and the second mate makes a registration at
its end. Otherwise the pair operation goes to c with the summed quality as a
17-bit score, the other delta c.position − o.position, the other strand, i_lo
and the index delta i_hi − i_lo. If e1 is not c, a registration at e1 comes
first. MAX_INSERT is at most 65,535, so the other delta fits its 16 bits.

Group keys
~~~~~~~~~~

Group state is kept per end key, which is library, position and strand. The
group bank is {strand, position[1:0]} with the strand as the high bit, and the
set is position[9:2]. Position bits 31:10 are the anchor bits kept in the
entry.

Because sets are indexed by position, two keys of one library and strand meet
in a set only when their positions differ by a multiple of 1,024. An operation
at key k carries an s within W of k. For an operation at the record's end that
is the bound of step 4. A pair operation at the mate's end c has s at or below
position + W, which is at most c + W, and the mate, which came earlier, had an
s at or above c − W. Operations reach a bank in non-decreasing s, so of two
such keys the later one is the higher. When the later key arrives, its s is at
least 1,024 − W beyond the earlier key, which is more than W because W is at
most 384. The earlier key is then already stale and closes on the spot, so a
library never refuses itself. Only a second library at one position and strand
is refused.

Group operations
~~~~~~~~~~~~~~~~

A record's operations are made when its reorder buffer entry is complete, and
each group bank applies them in record order, with a registration ahead of the
pair operation of the same record.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Lane result
     - Group operations
     - Spill word
   * - Mark at steps 1 and 2
     - MARK, which goes to the merger and not to a bank
     -
   * - UNSORTED or WINDOW
     -
     - RECORD
   * - INSERT
     - REG at the record's end
     - RECORD
   * - Fragment (step 7)
     - FRAG at the record's end
     -
   * - PARK
     - REG at the record's end
     -
   * - PARK_EVICT
     - REG at the record's end
     - PARKED for the evicted occupant
   * - COLLISION
     - REG at the record's end
     - RECORD
   * - HIT with an index span above 65,535
     - REG at the record's end
     - PAIR, reason INDEX
   * - HIT
     - REG at e1 if e1 is not c, then PAIR at c
     -

An operation first checks the occupant of its set. An occupant whose anchor
+ W < s, with the anchor taken as the occupant's full position, is stale. It is
closed on the spot, with the same marks that the sweeper would emit, and the
set is then treated as empty. A live occupant with another library or another
position refuses the operation. Otherwise the operation acts as the table
shows.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Occupant
     - REG
     - FRAG
     - PAIR
   * - Empty
     - opens PRESENCE
     - opens FRAG
     - opens PAIR
   * - PRESENCE
     - no change
     - new fragment marked duplicate
     - becomes PAIR
   * - FRAG
     - fragment marked duplicate, becomes PRESENCE
     - better fragment kept, the other marked duplicate
     - fragment marked duplicate, becomes PAIR
   * - PAIR, same signature
     - no change
     - new fragment marked duplicate
     - better pair kept, the loser's two records marked duplicate
   * - PAIR, other signature
     - no change
     - new fragment marked duplicate
     - new pair spilled as PAIR, reason SIGNATURE
   * - Live key of another library
     - NOTICE spilled
     - FRAGMENT spilled, reason REFUSED
     - PAIR spilled, reason REFUSED

The signature of a pair is its other delta and other strand. The better of two
fragments or pairs has the higher score, and equal scores go to the lower
index (the fragment's index, or i_lo). A change that leaves the entry as it was
is not written.

A NOTICE tells the host that a pair end exists at a key that the block could
not hold, so that the host can decide the fragments it receives for that key.
A NOTICE carries no outcome, because its record leaves by another word.

Closing groups and sweeping mates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group closes once R has passed its anchor by W (anchor + W < R). Closing a
PAIR emits marks with duplicate bit 0 for i_lo and i_lo + index delta, closing
a FRAG emits one for the fragment, and a PRESENCE key closes without output.
The valid bit is cleared and the entry is not written. Each group bank's
sweeper walks its anchor list round robin in cycles when the list port is
free. An operation that finds a stale occupant closes it on the spot in the
same way.

The pending sweeper visits all sets of all pending banks and evicts an
occupant whose mate position + W < R, as a PARKED spill word with reason SWEEP.
A mate still in flight is never evicted this way. Its sort position is at most
its position + W, because larger offsets spill at step 4, and R is at most its
sort position, so the occupant that waits for it is not stale against R.

R is the registered minimum of the sort positions of the records in the lane
reorder buffers and of the group operations that are in transport or queued
and not yet applied. When nothing is in flight it is the stream position. Any
lower bound is correct, because a lower R only delays closes and evictions, so
a value one cycle old is used. Whether a stale mate leaves by the sweeper
(SWEEP), by a request (STALE) or by the drain (DRAIN) depends on timing, and
the interface states that the reason of a PARKED word is not predicted.

End of shard
~~~~~~~~~~~~

An end-of-shard descriptor starts the drain when it retires. The drain waits
until all earlier records have retired and all group operations have been
applied. Then the group banks close all valid sets, the pending sweeper
evicts all valid occupants with reason DRAIN, and the merger sends the
end-of-shard answer once all marks and spill words of the shard have left the
ports. The stream position then returns to 0 and ``rec_ready`` can rise again.

Spilled pairs beside an on-chip pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair that leaves as spill words and an on-chip pair with the same signature
are both left unmarked. The spilled pair may be a PAIR word (INDEX, REFUSED or
SIGNATURE), or two records that left separately after a collision or an
eviction. The on-chip winner closes with duplicate bit 0, and the host, which
receives only its marks, cannot see the signature that it shares with the
spilled pair. A fix needs a path that flags the pair's canonical key from every
spilled or evicted mate, evictions included, and the return path does not carry
one today. This case is open in the design review.


Configuration, status and spill words
-------------------------------------

The descriptor, the configuration registers WINDOW, MAX_INSERT and CONTROL with
the rules for writing them, the mark word, and the status answer with its eight
counters are given in the interface. So are the five kinds of spill word, each
with a reason code. RECORD carries one record as it arrived, PARKED one parked
mate, PAIR both records of a pair, FRAGMENT one fragment, and NOTICE the
pair-end notice described in `Group operations`_. WINDOW is capped at 384
because the group set lifetime argument needs 1,024 − W > W, and the cap leaves
256 bases of margin. ``dup_config`` holds the registers and counters and takes
the status snapshot.


Units
-----

Each module is in a file of the same name. The SRAMs, the clock gate and the
reset synchronizer sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Module
     - Count
     - Function
   * - ``dup_lane``
     - 4
     - input register, decode and classification, reorder buffer, issue
       register, lane return and outcome registers, eviction FIFO, operation
       and spill word formation
   * - ``dup_pending_alloc``
     - 1
     - grants on the 4-to-16 crossbar, write buffer models, pending sweeper,
       retired position
   * - ``dup_pending_bank``
     - 16
     - bus select, SRAM access, tag and stale compare, forwarding, write
       buffer, result register
   * - ``dup_group_alloc``
     - 1
     - in-order retire, transport of operations on the 4-to-8 crossbar,
       per-bank queues in record order, MARK operations to the merger,
       lane spills to ``dup_spill``
   * - ``dup_group_bank``
     - 8
     - end-key read-modify-write, 256 valid flip-flops, anchor list, group
       sweeper and closes
   * - ``dup_merger``
     - 1
     - up to four marks per beat, status beats
   * - ``dup_spill``
     - 1
     - merge of lane spills and evictions, group spills, spill port
   * - ``dup_config``
     - 1
     - configuration registers, counters, status snapshot
   * - ``dup_sram_256x128``, ``dup_sram_256x32``
     -
     - wrappers of ``fakeram_256x128`` and ``fakeram7_256x32``
   * - ``dup_clock_gate``
     -
     - wrapper of ``ICGx1_ASAP7_75t_L``, with SE tied to ``scan_en``
   * - ``dup_reset_sync``
     - 1
     - two-stage reset synchronizer and port enable

The package ``dup_pkg`` holds the widths, the codes and the packed formats of
descriptors, entries, operations and spill words.


Lanes and reorder buffer
------------------------

Each lane holds its descriptors in a 16-entry reorder buffer (ROB). Each
descriptor of a beat, whatever its kind, takes an entry in its lane when
the beat is accepted. Records that need no pending request are complete one
edge later. The others are issued to the pending crossbar in order, oldest
first, at most one per lane per cycle, and complete 9 edges after the input
register was loaded when they meet no conflict. A conflict delays only the
losing lane, not the beat.

``rec_ready`` is a register. It is 1 when each lane will have a free entry
after this cycle's accept and retire, the block is out of reset, the init
sweep has finished and no end-of-shard drain is in progress.

Each cycle, each pending bank grants the oldest record among the four lanes'
oldest unissued requests. Age is an 8-bit beat sequence number, compared modulo
256, and then the lane. The sequence advances on each accepted beat that
carries a descriptor, so the span in flight is at most 64 beats. A grant also
needs the bank's modelled write buffer to accept the request.

A request is also held while an older record with a request to the same bank
and set is still unissued in another lane. Without this check a younger
request at the head of one lane could pass an older one that waits behind a
blocked request in its lane, and which of two mates parks, or which of two
templates collides, would depend on the arrival timing of the beats. The check
compares the 12 hash bits of each lane's head with the older unissued entries
of the other lanes, and it costs throughput only when two records in flight
share a set.

``dup_group_alloc`` retires at most one descriptor per lane per cycle, in
record order. It takes the smallest (beat sequence, lane) among the lanes whose
ROB is not empty, and stops at the first head that is not complete or whose
operations or spill word cannot be accepted in that cycle. Retire is the only
point where a record's operations enter the group path, which keeps them in
record order. Only one status or end-of-shard answer is outstanding at a time,
so retire also waits at such a descriptor while an answer is being sent.


Pending path
------------

Round trip
~~~~~~~~~~

The crossbar is four request buses and four return buses along the strip. The
allocator grants at most one request per bank per cycle and the latency is
fixed, so each bank knows which return bus it drives in which cycle and the
return buses need no arbitration. The relays have a west copy for banks 0 to 7
and an east copy for banks 8 to 15, so all banks see the same schedule. The
cycle count starts at the edge that transfers the beat into the lane input
register.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Place
     - Register loaded, and the work of the cycle before it
   * - 0
     - lane
     - input register
   * - 1
     - lane
     - issue register, after decode, classification and allocation
   * - 2
     - strip
     - first request relay
   * - 3
     - strip
     - second request relay
   * - 4
     - bank
     - bank request register. The SRAM address, enable and write enable are
       driven from the second relay through the bank's bus select, so the
       macro samples the address at this edge.
   * - 5
     - bank
     - result register and write buffer, after the SRAM read, forwarding, and
       tag and stale compare
   * - 6
     - strip
     - first return relay
   * - 7
     - strip
     - second return relay
   * - 8
     - lane
     - lane return register
   * - 9
     - lane
     - outcome register, where the ROB entry completes

A bank serves one request per cycle from any of the four request buses and
drives the return bus of the lane whose request it served. A sweeper visit
uses a request bus that no lane uses in that cycle, so visits are ordered
against the mates in flight by the same allocator and pipeline.

Pending bank and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro is single-port, so a read-modify-write costs a read slot and a write
slot. Read data is used in the cycle in which it appears, because it is
undefined in the cycle after a cycle without enable. Writes wait in the write
buffer. A read sees the newest value, because a buffer entry for the same set
overrides the macro data, and that includes the entry that the request just
ahead loaded at the same edge. The set compares against the buffer can be made
a cycle early, from the second relay, which leaves only a select in the read
cycle. Back-to-back hits on one entry therefore run at one per cycle.

Write buffer
~~~~~~~~~~~~

Each bank has a write buffer of four entries. A write to a set that is already
buffered overwrites that entry. The oldest entry drains to the macro in each
cycle in which the bank has no read, and drains go ahead of sweeper visits.
The allocator keeps an exact model of each bank's buffer and withholds a grant
when the request would find the buffer full with no entry of its set, so the
fixed latency always holds. That gives two sustained rates for one bank:

* one per cycle for requests to one set, for as long as they come,
* four back to back for requests to distinct sets, then one per two cycles.

Pending sweeper
~~~~~~~~~~~~~~~

The sweeper in ``dup_pending_alloc`` visits the sets of each bank in
round-robin order. A bank is visited in a cycle when it gets no lane request,
its modelled write buffer is empty, a request bus is free, and the eviction
FIFO of that bus's lane has a free credit. An evicted entry returns on that
lane's return bus and goes through the lane's four-entry eviction FIFO to
``dup_spill``. An occupant evicted by a lane request (PARK_EVICT) is held in
the record's ROB entry and leaves when the record retires.

Pending entry
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Note
   * - valid
     - 0
     -
   * - tag
     - 36:1
     - ``name_hash[47:12]``
   * - record index
     - 68:37
     -
   * - quality
     - 84:69
     -
   * - mate position
     - 116:85
     -
   * - strand
     - 117
     -
   * - mate strand
     - 118
     -
   * - library
     - 126:119
     -
   * - spare
     - 127
     - written 0

Buses
~~~~~

A request carries its sort position as an 18-bit signed difference from its
mate position. The difference is at most MAX_INSERT + W, which is below 2^17.
A visit carries R in the mate position field. The return bus carries the
outcome code, which is 0 when idle, and the 126 data bits of the occupant
entry. The valid bit is implied by the code and the spare bit is 0, so an
eviction fits one return slot. W reaches the banks as a static broadcast.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bus
     - Wires
     - Fields
   * - Request (per lane and half)
     - 158
     - code (none, request, visit, drain visit) 2, bank 4, set 8, tag 36,
       record index 32, quality 16, mate position 32, strand 1, mate strand 1,
       library 8, sort position difference 18
   * - Return (per lane and half)
     - 129
     - outcome code 3, entry data 126


Group path
----------

Transport and queues
~~~~~~~~~~~~~~~~~~~~

``dup_group_alloc`` sends the operations of retired records east on four
operation buses with valid and ready and skid buffers. The path has no fixed
latency. Each group bank has a queue that is filled in record order. MARK
operations ride on the same buses to the merger. On the buses the sort
position travels as an 18-bit signed difference from the key position. The
difference is at most W for an operation at the record's end and at most
MAX_INSERT + W for a pair operation at the mate's end.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Operation field
     - Bits
     - Note
   * - kind
     - 3
     - NONE 0, MARK 1, REG 2, FRAG 3, PAIR 4
   * - library
     - 8
     -
   * - position
     - 32
     - key position, which also selects bank and set
   * - strand
     - 1
     -
   * - sort position
     - 32
     - 18-bit difference on the buses
   * - index
     - 32
     - record index, or i_lo for PAIR
   * - score
     - 17
     - quality zero-extended for FRAG
   * - other delta
     - 16
     - PAIR
   * - other strand
     - 1
     - PAIR
   * - index delta
     - 16
     - PAIR

Group bank
~~~~~~~~~~

Each group bank owns a 256x128 macro of entries, a 256x32 anchor list and 256
valid flip-flops. Because the valid bits are in flip-flops, an operation on an
empty set is a write alone, and a close clears the bit without a write. A bank
applies its queue in order. It may stall for a read-after-write on one set but
never reorders.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Group entry field
     - Bits
     - Note
   * - kind
     - 1:0
     - PRESENCE 1, FRAG 2, PAIR 3
   * - library
     - 9:2
     -
   * - anchor
     - 31:10
     - position bits 31:10, since bits 9:0 are bank and set
   * - other delta
     - 47:32
     -
   * - other strand
     - 48
     -
   * - best score
     - 65:49
     - 17 bits, so that two 16-bit qualities cannot wrap
   * - winner index
     - 97:66
     - the fragment, or i_lo of the pair
   * - index delta
     - 113:98
     - PAIR
   * - spare
     - 127:114
     - written 0

Anchor list
~~~~~~~~~~~

The anchor list is addressed by set. Its entry is rewritten at each opening
and each change of kind, so the sweeper sees the current occupant without
reading the group macro.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - List entry field
     - Bits
     - Note
   * - valid
     - 0
     - copy of the valid bit when written
   * - kind
     - 2:1
     -
   * - anchor
     - 24:3
     - position bits 31:10
   * - spare
     - 31:25
     - written 0

The sweeper reads one list entry per free cycle and closes the set when its
valid flip-flop is 1 and anchor + W < R. It reads the group macro only for FRAG
and PAIR. A close decided from a list read is dropped if an operation on the
same set entered the bank pipeline after that read, so a group closes once
whichever path reaches it first. In the drain all valid sets are closed.


Merger and spill
----------------

``dup_merger`` collects marks from the MARK operations and the group banks and
sends up to four per beat, packed from word 0. It also sends the two status
beats of an answer. ``dup_spill`` merges the lane spills and the four eviction
FIFOs into one stream in the lane column, carries it east, and arbitrates it
with the spill words of the group banks. The order of marks and of spill words
is free. Both units hold their valid outputs low while the port enable is 0.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 10 46

   * - Macro
     - Size (um)
     - Count
     - Use
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - pending banks
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - group banks
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 8
     - anchor lists

The macros take 36,516 um2. All their pins are on M4 along one long side. On
the 256x128 macro the read data pins occupy the lower 37 um, the write data the
next 37 um, and the address, enables and clock the top 6 um.

The kit gives typical Liberty only for these macros, so all SRAM timing
figures are estimates and carry a 10% derate. The clock-to-output time is
218 ps (240 ps derated) and the setup time 50 ps (55 ps derated). The kit's
behavioural models OR each write into the old word, so the project's
simulations use a corrected model of the macros.

After reset, an init sweep writes zero to all entries of the 32 macros, one
address per cycle for 256 cycles, while the ports stay closed.


Reset
-----

The block has one clock and one reset, so a reset always covers the whole
block. Records in flight are lost, the configuration registers return to their
reset values and the counters clear. Words that left the ports before the
ports closed are ordinary outputs.

``rst_n`` passes through a two-flop synchronizer on both edges. Its two flops
have no asynchronous clear and stay off the scan chains, so that shifting does
not disturb the reset. The synchronized reset first clears a registered port
enable, which gates ``rec_ready``, ``mark_valid`` and ``spill_valid``, and one
edge later asserts the internal synchronous reset. The ports are therefore
closed before any logic behind them is in reset. Only control state is reset,
which is the valid bits, pointers, counters and state machines. Data registers
are not. The clock gates are enabled while the internal reset is asserted, so
the gated register groups see it. After release the init sweep runs, and then
the port enable is set.

The minimum low time of ``rst_n`` is 4 clock cycles. Two edges move the low
level through the synchronizer, the third clears the port enable and the
fourth sets the internal reset, which then lasts as many edges as ``rst_n``
was seen low. The edge at the fall of ``rst_n`` may miss it, since the first
synchronizer stage can resolve either way, so 4 cycles guarantee at least
three edges of internal reset. One is enough to clear the control registers
and pipeline valid bits, and the handshakes are already closed by then.
The port timing of reset is given in the interface.


Clocking, clock gating and scan
-------------------------------

There is one clock, ``clk``, with no asynchronous domains. The clock enters at
the west edge and runs east on a buffered trunk in the north band, close to
the macros' clock pins at their top edge. The trunk has a tap in each channel
and in the lane column. Each tap feeds the local tree of its banks, and the
macros' clock pins hang on that register tree rather than on a tree of their
own, so the SRAM read path and the registers that capture it share a branch.
The taps are balanced to one insertion delay. The registers on port paths
(the lane input registers, ``rec_ready``, and the mark and spill output
registers) are balanced to the mean arrival of the tree, so that the port
budgets hold as the constraints state them.

Each register group with a common enable sits behind ``dup_clock_gate``: the
lane registers, the relay stages, the bank request and result registers, the
write buffers and the group bank pipelines. The gate is the kit's
``ICGx1_ASAP7_75t_L`` with its SE pin on ``scan_en``.

All flip-flops except the two synchronizer flops are on 32 scan chains, which
are stitched by location after the first global placement and begin and end on
the west edge. In the RTL ``scan_out`` is tied to 0. In ``func`` mode
``scan_en`` is held at 0 by case analysis. In ``shift`` mode it is free, so
shift and capture are both timed at 10 ns.


Floorplan
---------

Strip and macro row
~~~~~~~~~~~~~~~~~~~

The core is a 5:1 strip, about 746 x 149 um as derived in `Core area`_. The 32
macros stand in one row along the middle of the strip, upright (R0 or MY) so
that their M4 pins are reached horizontally. A band of rows about 32 um high
runs along the north and the south edge. From west to east the strip holds:

#. the clock, reset and scan pins and the reset synchronizer, in the bands at
   the west end,
#. pending banks 0 to 7,
#. the lane column, which has no macros and spans the full height at the
   east boundary of the west third, right below the record pins,
#. pending banks 8 to 15,
#. group banks 0 to 7 with their anchor lists,
#. the merger and spill unit in the south band at the east end, above the mark
   and spill pins.

With the lanes between the two halves of the pending banks, the farthest
pending bank is about 200 um from the lanes on either side, where a lane column
at the west end of the strip would put it about 400 um away. The group banks
sit beside the merger because marks and spill words leave in the east. This
follows the grouping of units by how much they communicate, as in *Mapping
large-scale systems on to high density FPGAs*, Chapter 3.

Channels
~~~~~~~~

Pending banks 2k and 2k+1 form a mirrored pair. Bank 2k is MY with its pins
facing east, bank 2k+1 is R0 with its pins facing west, and the two face a
shared channel 15 um wide. The channel is 15 um rather than 12 um because tap
insertion leaves rows narrower than 14 um beside a macro without taps. Group
banks 2k and 2k+1 stand on either side of a column that holds both their anchor
lists, one above the other. The upper list (bank 2k, R0) faces the channel of
bank 2k, and the lower list (bank 2k+1, MY) faces the channel of bank 2k+1, so
a group pair has two channels. Macros of neighbouring pairs stand back to back
with a gap of about 1 um that is closed to placement.

Each bank owns its half of its channel and the band area directly above and
below its macro. The bank's read data leaves the lower part of the macro and
its address and write data enter the upper part, so the request and write
buffer registers go in the upper channel and the north band, and the result
register and compare logic in the lower channel and the south band.

Lane column
~~~~~~~~~~~

The lane column holds the four lanes, the two allocators' lane-side logic, the
retire logic and the spill merge. Its logic is the densest in the block, about
11,000 um2 of cells, and takes the bands over the two nearest pending pairs on
each side where the column itself is full. The request relays run in the north
half of the strip and the return relays in the south half.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Edge
     - Placement
   * - ``rec_*`` (774)
     - north
     - within the west third, spread over about 100 um above the lane column
       and ending at the west third's boundary, on M5 and M7, lane 0 to the
       west
   * - ``mark_*`` (139), ``spill_*`` (194)
     - south
     - east third, mark pins west of the spill pins, on M5 and M7
   * - ``clk``, ``rst_n``, ``scan_*`` (67)
     - west
     - near the middle of the edge, on M4 and M6
   * - supply
     - top
     - the M9 stripes of the power mesh

Power grid
~~~~~~~~~~

The cells take followpin rails on M1 and M2. Over each macro, M5 straps connect
its M4 supply pins. A mesh on M8 and M9 is fed at the block's M9 pins, and via
stacks at a fixed pitch connect it to the rails and straps in the bands and
channels. There are no supply stripes on M4 or M6, so those layers stay free
for the buses. Signals stay on M1 to M7.


Timing
------

The block is implemented flat as one level, so its sign-off timing is already
its flat timing and needs no separate run across a hierarchy. It has two
modes, ``func`` at 900 ps and ``shift`` at 10 ns, both on the clock ``clk``.
All outputs come from registers, and there is no path from an input port to an
output port.

The constraints hold two exceptions. ``rst_n`` is asynchronous to ``clk``, so
its path into the first synchronizer flop is not timed, because the
synchronizer resolves it. ``scan_en`` is held at 0 by case analysis in
``func`` mode, because that mode has no shift. There is no other exception.


Sizes and margins
-----------------

Cell estimate
~~~~~~~~~~~~~

Flip-flops dominate the block, so the estimate starts from the registers that
the formats above fix.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Unit
     - Flip-flops
   * - Lanes
     - 4 x (16 ROB entries of about 300 bits, input 193, issue 158, return 129,
       eviction FIFO 516) = about 23,400
   * - Relays
     - 2 halves x 2 stages x 4 x (158 + 129) = 4,592
   * - Pending banks
     - 16 x (request 158, result 129, write buffer 4 x 137) = about 13,700
   * - Group banks
     - 8 x (256 valid bits and about 980 of pipeline and outputs) = about 9,900
   * - Group transport and queues
     - 2 x 4 x 145 + 8 queues x 4 x 145 + spill staging = about 6,300
   * - Allocators, merger, spill, configuration
     - about 3,600
   * - Total
     - about 61,000

A ROB entry holds the descriptor fields that a spill word or an operation
needs (about 190 bits) and the occupant returned by the bank (126 bits), less
the fields that the two share. The logic adds roughly 0.9 cells per flip-flop,
mostly the ROB read multiplexers, the banks' bus selects, forwarding and
compares, and the group banks' merge logic. That gives about 115,000 cells at
16 and 8 banks, with about 28,000 um2 of cell area (scan flip-flops at
0.36 um2, logic at about 0.1 um2 a cell).

This is above the 80,000 cells first planned, mainly because of the 16-entry
ROBs and the full-entry return path, and it is close to the 110,000 synthesized
cells that the sign-off run handles in one level on ASAP7. If the trial
synthesis gives more, ``PENDING_BANKS`` goes to 8, which removes about 13,000
flip-flops and a similar number of logic cells. The trial synthesis gives
(see runs/) cells and (see runs/) um2 of cell area at ``PENDING_BANKS`` = 16.

Core area
~~~~~~~~~

At 58% utilization the core area is (cell area + macro area) / 0.58 =
(28,000 + 36,516) / 0.58, about 111,200 um2. A 5:1 strip of that area is about
746 x 149 um, which leaves bands of about 32.5 um beside the 84 um macro row.

The macro row needs 8 pending pairs of 48.4 um (two macros and a 15 um
channel), 4 group pairs of 71.8 um (two macros, a list column and two
channels), and about 10 um of gaps, which is 685 um. That leaves about 60 um
for the lane column, which is why the lane logic extends into the nearest
bands. The trial synthesis sets the outline at RTL freeze, and the die size is
(see runs/).

Densest cut
~~~~~~~~~~~

The densest cut is just east of the lane column, where the east copies of the
pending buses, the group transport and the merged spill stream all cross.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Bus
     - Count
     - Wires each
     - Wires
   * - Pending request, east copy
     - 4
     - 158
     - 632
   * - Pending return, east copy
     - 4
     - 129
     - 516
   * - Group operation transport (with ready)
     - 4
     - 145
     - 580
   * - Merged spill stream (with valid and ready)
     - 1
     - 194
     - 194
   * - Retired position, oldest group position, W, drain and counter strobes,
       scan chain returns
     -
     -
     - about 130
   * - Total
     -
     -
     - about 2,050

Without the control lines the buses make about 1,920 wires. The horizontal
tracks at that cut are 1,312 of M6 over the 84 um macro row, and in the two
bands together about 1,360 of M4 and 1,020 of M6, which is about 3,690. After
the usual global-route adjustment of 0.75 about 2,770 are usable, so the cut is
about 74% full. The requests and two of the group buses run in the north half,
the returns, the other two group buses and the spill stream in the south half,
which puts each half near 70% to 80%. This is the tightest physical budget, and
the first placement must show the congestion map of this cut.

SRAM read cycle
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 900
   * - Setup uncertainty
     - −27
   * - Macro clock-to-output, 218 ps derated by 10%
     - −240
   * - Wire from the macro's read pins to the channel registers, and setup
     - −40
   * - Left for forwarding select, tag and stale compare, outcome and write
       data select
     - 593

The stale compare is made as mate position < s − W, with s − W prepared in
the cycle before, so the read cycle holds one 33-bit compare and no adder. The
address cycle before it has 818 ps (900 − 27 − 55 of derated setup), less the
relay's clock-to-output, for the bus select and up to about 100 um of wire from
the second relay to the farthest bank of its half.

Relays
~~~~~~

The farthest pending bank is about 200 um from the lanes, which the two relay
stages each way cover at about 70 to 100 um per cycle. One relay would do for
setup. The second keeps the schedule at 9 cycles and leaves margin for hold
and for the skew between trunk taps.

Input rate
~~~~~~~~~~

With one request per lane and the whole beat held on a conflict, four requests
over 16 banks take 1.349 cycles per beat, which is 2.97 records per cycle
before any other loss. The 16-entry ROBs remove the hold, and the only loss
left is head-of-line blocking in each lane. A queue model of the grants, with
every record making a request to a uniformly chosen bank, gives about 3.6
records per cycle. The workload run measures the real figure.

Pending bank port
~~~~~~~~~~~~~~~~~

At 3 records per cycle over 16 banks, a bank sees about 0.19 requests per
cycle, each a read and a buffered write, so its port is about 38% busy before
sweeper visits. Long runs to distinct sets of one bank fall to the second rate
of `Write buffer`_.

Group bank port
~~~~~~~~~~~~~~~

A template without duplicates costs three accesses of the group banks'
256x128 ports. Its registration and its pair operation each write an empty
set, and its pair group is read once when it closes. A presence-only key closes
without a read. At 3 records per cycle, 1.5 templates per cycle spread over 8
banks, which is 0.19 templates per bank per cycle and 0.56 of each port. When
an operation must first close a stale occupant, or the first mate holds the
canonical end so that the pair operation reads a PRESENCE entry, a template
costs four or five accesses. Four for each template would give 0.75. A
duplicate costs two or three accesses, because its reads find the existing
key and a losing write is skipped. A stream of fragments alone costs two
accesses per record, or 0.75 of each port. The anchor list port takes about
two writes per template, 0.38 of it, and the sweeper uses the rest. This is the
tightest throughput budget, and the workload run reports the group ports' busy
fraction.

IR drop
~~~~~~~

The macros draw 24 x 2.5 mW + 8 x 1 mW = 68 mW. For the logic, the slow
library's clock-pin energy of a scan flip-flop is about 0.8 fJ per cycle, or
about 0.9 uW at 1.11 GHz, which is about 55 mW for 61,000 flip-flops with no
gating. The clock tree and the data logic are taken at about as much again, so
the planning figure for the logic is 100 mW. This is an estimate, and the
workload run's activity gives the figure that the static analysis uses. The
total of about 170 mW is about 270 mA at 0.63 V, and 3% of 0.63 V allows
19 mV of drop on each rail.

In the logic areas the cells draw about 2.2 uA/um2, about 0.6 uA per um of
rail. The M1 and M2 rails in parallel have about 28 ohm per um, so with via
stacks every 20 um the drop along a rail stays under 1 mV. The rest of the
allowance covers the via stacks and the M8 and M9 mesh. Each 256x128 macro
draws about 4 mA through its M4 supply pins and M5 straps. The block is one
level, so its 3% is measured from its M9 pins. The chip grid that feeds those
pins is outside this budget and its drop adds to it.

Threshold voltage
~~~~~~~~~~~~~~~~~

All cells are LVT. SLVT cells are used only where a path needs them, on at most
25% of cells.

Low-end sizing
~~~~~~~~~~~~~~

At ``PENDING_BANKS`` = 8 each bank has two 256x128 macros, placed side by side
in the same row, so the count stays at 32 and the row keeps its length.
Stacking them two deep does not fit, because two macros are 168 um high. A set
bit selects the half. For a pending bank it is ``name_hash[11]`` and the bank
is then ``name_hash[10:8]``. For a group bank it is position bit 1 and the bank
is then {strand, position[0]}. The PARKED word keeps ``name_hash[11:8]`` in its
bank field at both sizes. The two halves work independently, so a read in one
and a buffered write in the other share a cycle, and each port sees the same
load as at 16 and 8 banks. The round trip stays at 9 cycles, the rate must
reach 2.4 records per cycle, and the cell count falls by roughly a quarter.


Protocol models
---------------

Two small Murphi models check the protocol before the RTL, at the smallest
size at which requests collide. The message model covers the lanes, a pending
bank, a group bank and both sweepers, and checks ownership of a set, outcomes
that leave once, order against the retired position, closes on the spot
against the sweeper, refusal and deadlock. The pipeline model follows the
pending bank's read-modify-write cycle by cycle with its write buffer, merging
and forwarding. ``make model`` runs them outside CI. The model runs give
(see runs/), and each counterexample becomes a directed test.


Verification
------------

The testbench is written from this document and the interface, and compares
the outcome of each record with the reference model. Marks and spill words are
compared as sets.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Checks
     - Figures printed
   * - ``+test=workload``
     - sustained stream at full rate, outcomes, group port busy fraction,
       activity for power
     - ``FIGURE records_per_cycle``
   * - ``+test=rtt``
     - round trip to each pending bank in an idle block
     - ``FIGURE pending_rtt_max_cycles``, ``FIGURE pending_rtt_min_cycles``
   * - ``+test=reset``
     - reset alone and in mid-traffic at every phase of a beat, at the
       minimum length, from a random start state, and an access in the first
       cycle after release
     -
   * - ``+test=backpressure``
     - random ``mark_ready`` and ``spill_ready``, outcomes unchanged
     -
   * - ``+test=directed``
     - the cases of the design review and of the interface's meeting points
     -
   * - ``+test=random``
     - random streams against the model
     -

Each run that measures latency also prints the two round-trip figures. The
round trip must be 9 cycles for each bank. The report from the routed
database gives each bank's distance from the lanes and its worst slack out and
back (see runs/).
