=========================
Minette-DUP specification
=========================

Minette-DUP marks duplicate reads in one genomic-region shard of a
coordinate-sorted record stream. It accepts up to four 192-bit record
descriptors per cycle from the sort engine, pairs the two mates of each
template in eight pending-mate banks, and keeps the best-scoring pair or
fragment of each duplicate group in the group banks. Each record that the
block resolves on chip gets one mark, which is its record index and a
duplicate bit. A record that it cannot resolve leaves once, inside a spill
word, and the host decides it. The chip carries four instances, one per
shard.

The block is built in ASAP7 for 1.11 GHz and implemented flat as a single
level. It holds 32 SRAM macros in a 5:1 strip between the sort engine to the
north and the write-back DMA to the south. The ports, the formats seen at
them, the configuration registers, the reset timing and the latency of each
outcome are given in the Minette-DUP interface specification, which this
document calls the interface.

The top module is ``minette_dup`` with ``PENDING_BANKS`` = 8. Each pending
bank owns two 256x128 macros. The group side has eight pipelines, which are
counted as four group banks of two halves. `Bank count`_ gives the reasons.
Figures that come from a run name the commit and the run that made them.
Items that are not closed yet are listed in `Open items`_.

The RTL is frozen at commit 14aa975, at 108,604 synthesized cells, and with
it the outline: a die of 709.02 x 145.26 um around a core of 704.70 x
140.94 um (`Strip and macro row`_). The freeze of commit cd3cdf3 was lifted
for the cut to that size, because a whole sign-off run did not end within a
working session at its 209,893 cells. Commits c80893f and 250e4f4 repair the
group sweeper and one assertion after the freeze (runs/28, runs/29).
Commit 764500e gives each group pipeline a mark queue of three events, which
lifts the sustained rate above 2.4 records per cycle, and commit 32ac2ce
lets the spill port's answer only choose the result buffer's next state, for
timing. The RTL of commit 32ac2ce synthesizes to 112,415 cells, and the
outline stays as frozen (runs/31).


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
   * - Size
     - about 80,000 cells, as first estimated, and at most 110,000, which a
       whole sign-off run fits on the build machine, with all 32 macros
   * - Routing layers
     - M1 to M7 for signals, M8 and M9 for power
   * - Threshold voltage
     - LVT throughout, SLVT on at most 25% of cells
   * - Static IR drop
     - at most 3% per rail
   * - Pending round trip
     - 9 cycles for every bank when there are no conflicts
   * - Sustained rate
     - 2.4 records per cycle on the workload run (see `Verification`_) at 8
       pending banks (3.0 at the planned 16)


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
* Each pending bank sees its requests, and each group pipeline its
  operations, in record order, which is beat order and then lane order, lane 0 first.
* Both sweepers judge against the retired position R, which is a lower bound
  of the sort positions still in flight.

The sort position of a record is s = position + sort offset. The position is
the unclipped 5' end, and the 14-bit sort offset is signed, so s is the
alignment start on which the sort engine orders the stream. The stream
position is the largest s of any earlier record that passed the order check
(step 3 below). It is 0 after reset and after each end-of-shard answer.
Position arithmetic is exact and uses 33 or 34-bit signed values where a sum
or difference can leave the 32-bit range.

Two templates whose name hashes are equal are treated as one template. The
reference model does the same.

Classification
~~~~~~~~~~~~~~

Each lane classifies its record (kind 0 only) with the first step that
applies. W, MAX_INSERT and the marking enable are the values in force for the
record's beat, which you set with configuration writes on the record stream.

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

A pending request goes to bank ``name_hash[10:8]``, to the macro of that bank
that ``name_hash[11]`` selects, and to set ``name_hash[7:0]`` of that macro.
It compares the tag ``name_hash[47:12]``. The occupant of the set is stale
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

Each request and each sweeper visit writes its set, also where the occupant
stays as it was. The write buffer then depends only on set addresses and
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
group pipeline is {strand, position[1:0]} with the strand as the high bit,
and the set is position[9:2]. Position bits 31:10 are the anchor bits kept in
the entry.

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

The argument takes the parked mate's position as the second mate's mate
position. Where two templates share a name hash, the parked record can belong
to the other template, and the pair operation then goes to the second mate's
own mate position. That key can lie up to MAX_INSERT above the record's end, so
the operation's s can lie up to MAX_INSERT + W below it. The operation can
then find a live key of its own library 1,024 lower in the set and be refused,
and a key that it opens can refuse a later operation 1,024 lower, of any
template, until R passes it by W. Such operations leave as spill words with
reason REFUSED, as for a second library, and the reference model does the
same. The directed group case drives both. At position 230,000 a fragment's
key at 229,876 refuses a pair operation at 230,900 with s = 230,100. At
position 240,000 such a pair operation finds its set empty and opens key
240,900 from s = 240,100, and a fragment and a registration at 239,876 that
follow are refused by it. The fragment leaves as a FRAGMENT word and the
registration as a NOTICE, both with reason REFUSED, and the pair is marked
when its key closes.

Group operations
~~~~~~~~~~~~~~~~

A record's operations are made when its reorder buffer entry is complete, and
each group pipeline applies them in record order, with a registration ahead of
the pair operation of the same record.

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
PAIR emits marks with duplicate bit 0 for i_lo and i_lo + index delta, or one
PAIR word with reason UNPAIRED when its count of unpaired mates is above zero
(see `Spilled pairs beside an on-chip pair`_). Closing a FRAG emits one mark
for the fragment, and a PRESENCE key closes without output.
The valid bit is cleared and the entry is not written. An operation that finds
a stale occupant closes it on the spot in the same way.

Each group pipeline has its own sweeper. It takes the sets in blocks of eight
and walks the ring of 32 blocks in order. In each block it reads the anchor
list entry of every set, which tells it whether the set is open, and it moves
to the next block one cycle after the last read. A block therefore takes nine
cycles, and one more for each list write that comes between. The sweeper
keeps its whole block position (28 bits, bits 32:5 of R − W), not only the
block number in the ring, and compares it whole with the block that R − W
has reached. It stops at that block and reads its eight entries again in
turn until R − W moves on. A pass over a block can read a set before R − W
passes it, so the sweeper leaves a block only after a pass that began with
R − W beyond the block. When R − W moves on from the block where the sweeper
stands, the block is therefore read once more. When R − W is 64 or more
blocks ahead of the next block, the sweeper has been lapped. It then takes
the position 32 to 63 blocks behind R − W that keeps its place in the ring,
and walks on in ring order for at least one full ring and at most 63 blocks
before it stops, so it reads every set that R − W has passed.

Every close waits in a one-entry close register for a free cycle of the
pipeline, and operations go first. A PRESENCE close passes through the
pipeline like the others, so the valid bits have a single write port, but it
does not read the group macro. A stale set whose close finds that register
busy is refused and read again, and the sweeper stays in its block until
every refused set of the block has been read again and its close taken, or
the set has been closed on the spot. This holds also for the refusal of a
block's last read, which arrives in the cycle in which the sweeper would
move on. The pipeline asserts that every refusal falls in the current block.
A close decided from a list read is dropped if an operation on the same set
is in the pipeline at the list read or enters it before the close, so a
group closes once, whichever path reaches it first. It is also dropped if a
close of the same set is in the pipeline or issues in the same cycle, so the
set of a waiting close is always occupied.

Once the input stops, R − W stops as well. A lapped sweeper then walks one
to two rings, and any other sweeper fewer than 64 blocks, so every group that
is then stale closes within 64 blocks of nine cycles, about 580 cycles, plus
the list writes of the closes, the refused reads and the close path (the close
register, the issue and decide stages, the mark queue and the merger). While
records flow there is no fixed bound, because list writes and operations go
first and refused closes are read again. At the workload's rate R advances
about 12 positions per cycle, a ring of 1,024 positions in about 85 cycles,
so R − W laps the sweepers, and a group that goes stale just after its
sweeper has left its block waits for about a whole pass. Marks come later
but do not change, because the interface leaves the time of a close free.

The close delay probe (``tests/probes/close_delay.py``, outside CI) times
every close from the first cycle in which R − W has passed the group. On
commit 32ac2ce it gives these waits (runs/31):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Longest wait (cycles)
     - 99th percentile (cycles)
     - Sweeper pass (cycles)
   * - ``+test=workload``
     - 658
     - 556
     - median 526, longest 646
   * - three sustained streams of 6,000 paired-end templates
     - 637 to 710
     - 564 to 571
     - median 534 to 544, longest 691
   * - three cases of 300 templates at the full rate, then a pause
     - 361 to 382
     - 351 to 365
     - median 361 to 377, longest 390
   * - six streams of 400 templates at one beat every 10, 20 or 40 cycles,
       then a pause
     - 31 to 279
     - 24 to 274
     - \-

In the sustained streams the list writes take about 41% of each anchor list
port. After every pause no stale group was left open.

The pending sweeper visits the sets of all pending banks and evicts an
occupant whose mate position + W < R, as a PARKED spill word with reason
SWEEP. A mate still in flight is never evicted this way. Its sort position is
at most its position + W, because larger offsets spill at step 4, and R is at
most its sort position, so the occupant that waits for it is not stale against
R.

R is the registered minimum of the stream position, the lanes' bounds of the
records that they hold (see `Lanes and reorder buffer`_), and the bounds of
the group operations in transport, queued or in a group pipeline. Only
records that make a pending request or a REG, FRAG or PAIR operation count.
Records marked at classification and RECORD spills do not, because their sort
positions are not checked for order. A lane that holds no such record is left
out of the minimum. Any lower bound is correct, because a lower R only delays closes and
evictions, so R is taken as the lowest value seen over the last three cycles.
``dup_pending_alloc`` forms it in two register stages: the lanes in two pairs
and the group side with the stream position first, then the lowest of the
three pairs. The lanes and the group side reach R one cycle later than with
one stage, the stream position, which the first stage takes directly, no
later, and all sources are sampled at the same edge. R is held
without bits 3:0, as a multiple of 16 like the group side's share. That takes
eight 28-bit compares where one stage took seventeen of 32 bits.
Whether a stale mate leaves by the sweeper
(SWEEP), by a request (STALE) or by the drain (DRAIN) depends on when the
sweeper passes. The interface therefore states that the reason of a PARKED
word is not predicted.

End of shard
~~~~~~~~~~~~

You end a shard with an end-of-shard descriptor, which starts the drain when
it retires. The drain waits
until all earlier records have retired and all group operations have been
applied. Then the group pipelines close all valid sets, the pending sweeper
visits all 4,096 pending sets and evicts each valid occupant with reason
DRAIN, and the merger sends the end-of-shard answer once all marks and spill
words of the shard have left the ports. The visits take one cycle each, so the
drain takes about 4,100 cycles. The stream position then returns to 0 and
``rec_ready`` can rise again.

Spilled pairs beside an on-chip pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair can leave as spill words (a PAIR word with reason INDEX, or two records
that left apart after a collision or an eviction) while an on-chip pair with
the same signature wins its key. The host receives only the on-chip winner's
marks, so it could not tell that the two are duplicates. Each key therefore
counts its unpaired mates, and a key that still counts one when it closes
sends its winner to the host instead of marking it.

The count is held in the group entry. An end is canonical when it is not
smaller than the other end of its pair, by position and then by strand, so
with equal ends both are. A registration at the record's own end counts one
when that end is the canonical end of the record's pair, which the lane
decides from the descriptor at classification and keeps in the reorder buffer
entry, because a PARK_EVICT return overwrites the mate fields, and when the record parks (PARK or
PARK_EVICT), collides, or leaves in a PAIR word with reason INDEX. A pair
operation takes one off when its parked mate's end is the canonical end,
because that mate counted itself when it parked. A pair that leaves as a
PAIR word with reason SIGNATURE takes nothing off, so the winner of another
signature that holds the key then goes to the host as well. A pair whose records both
stay on chip therefore leaves the count as it found it, and a pair of which
a mate left unpaired leaves one behind, since the mate that holds the
canonical end either counted itself and was never completed, or left after a
collision or in an INDEX word and counted itself then. Registrations after
INSERT spills and at the non-canonical end never count, because such a pair
cannot share a signature with an on-chip pair, or because its other mate
counts for it.

A PAIR group that closes with a count above zero leaves as one PAIR word,
reason UNPAIRED, with its winner's indices and score, and no marks. FRAG and
PRESENCE groups close as before, because a counted registration has already
turned a kept fragment into a duplicate. The count is kept per key and not
per signature, so a lone mate of another signature at the key also sends the
winner to the host. The count has 14 bits and stays at 16,383 once it gets
there.

Order and lifetime need no new rule. The counting registration of a record
reaches its pipeline before the pair operation of its mate, since both follow
record order. Both carry a sort position within W of the key, so the key
cannot close between them (see `Group keys`_). A refused registration leaves
the count alone, and the pair operation of its mate is refused at the same
key, because the other library's key holds the set for as long as this key
lives. Only where two templates share a name hash, which the block treats as
one template, can a pair operation take off a mate that was counted at another
key or not at all. The count then stays at zero rather than going below it.
Such a pair can also take off the mate of a third template, so that a
winner is marked although that template leaves unpaired, or leave a count
behind, so that a winner goes to the host without need. Both follow from
treating equal name hashes as one template, as the reference model does.

Records that make no group operation are not counted: UNSORTED and WINDOW
spills, and records marked at classification. A pair of which such a record
holds the canonical end can still leave beside an on-chip pair of the same
signature unnoticed. The block cannot count these records, because a WINDOW
record's end lies more than W from the stream, where the set lifetime
argument of `Group keys`_ no longer holds, and an UNSORTED record's key may
have closed already. The RECORD word's reason tells you that the record was
not taken into account on chip.


Configuration, status and spill words
-------------------------------------

The descriptor, the configuration registers WINDOW, MAX_INSERT and CONTROL with
the rules for writing them, the mark word, and the status answer with its eight
counters are given in the interface. So are the five kinds of spill word, each
with a reason code. RECORD carries one record as it arrived, PARKED one parked
mate, PAIR both records of a pair, FRAGMENT one fragment, and NOTICE the
pair-end notice described in `Group operations`_. WINDOW is capped at 384
because the group set lifetime argument needs 1,024 − W > W, and the cap leaves
256 bases of margin. ``dup_config`` holds the registers and counters, checks
the stream order across the lanes of a beat, and takes the status snapshot.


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
     - input register, classification, reorder buffer, candidate and issue
       registers, head slot, eviction slots, operation and spill word
       formation
   * - ``dup_relay``
     - 8
     - one register stage of a bus: the request relay and the return relay
       of each lane, which serve the banks of both halves
   * - ``dup_pending_alloc``
     - 1
     - ``rec_ready``, grants on the 4-to-8 crossbar, write buffer models,
       pending sweeper, retired position
   * - ``dup_pending_bank``
     - 8
     - bus select, two macros, tag and stale compare, forwarding, write
       buffer, result register
   * - ``dup_group_alloc``
     - 1
     - in-order retire, transport of operations to the group side,
       per-pipeline queues, MARK operations to the merger, record spill
       words to ``dup_spill``, end of shard and status requests
   * - ``dup_group_bank``
     - 8
     - end-key read-modify-write, 256 valid flip-flops, result buffer,
       anchor list, group sweeper and closes
   * - ``dup_merger``
     - 1
     - up to four marks per beat, status beats
   * - ``dup_spill``
     - 1
     - merge of record spill words and evictions, group spill words formed
       from the pipelines' requests, spill port
   * - ``dup_config``
     - 1
     - configuration registers, stream position, counters, status snapshot
   * - ``dup_sram_256x128``, ``dup_sram_256x32``
     -
     - wrappers of ``fakeram_256x128`` and ``fakeram7_256x32``
   * - ``dup_clock_gate``
     -
     - wrapper of ``ICGx1_ASAP7_75t_L``, with SE tied to ``scan_en``
   * - ``dup_reset_sync``
     - 1
     - two-stage reset synchronizer, port enable and init sweep

The package ``dup_pkg`` holds the widths, the codes and the packed formats of
descriptors, entries, operations and spill words.


Lanes and reorder buffer
------------------------

Each lane holds at most 8 records between acceptance and retire. When the
beat is accepted (edge 0), a record's index, tag, quality, library, strand,
position, sort offset and ``name_hash[11:0]`` go straight from the record port
into its reorder buffer (ROB) entry, and the fields that classification reads
go into the lane's input register. At edge 1 the classification, the mate
position and flags and the staleness limit are written into the entry, and if
the record needs no pending request and the ROB is empty and the head slot
free, the record also moves into the head slot, which frees the entry at once. A record without a request is complete at once. A record
with a request completes when its return arrives. The return is written into
the entry straight from the return relay at edge 7, and the entry counts as
complete from edge 8, so the record can reach the head slot at edge 9 and no
earlier. The oldest complete record
moves into the head slot, which holds its operations and spill word ready for
retire. Because requests issue in record order and return after a fixed
latency, a return completes the oldest issued request of the lane.

An ROB entry has 236 bits. The record port and the input register write all
of it except the evicted bits. A return writes the outcome code, tag and
quality, and a PARK_EVICT return writes the whole detail part with the
occupant. The bank returns only what the lane does not hold already, so every
result fits the space that the request fields leave.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Part
     - Bits
     - Content
   * - common
     - 107
     - beat sequence 8, category 3, canonical end 1, library 8, strand 1,
       position 32, record index 32, sort offset 10, ``name_hash[11:0]``
   * - outcome
     - 3
     - pending outcome code, written at edge 1 as none
   * - tag and quality
     - 52
     - ``name_hash[47:12]`` and quality. After a HIT the occupant's index and
       the summed 17-bit score. A COLLISION returns the same tag and quality.
   * - mate
     - 32
     - the mate position as it arrived
   * - flags
     - 6
     - unsorted, equal ends, paired, mate mapped, first, mate strand
   * - limit
     - 11
     - the staleness limit less the position, read only at issue
   * - evicted
     - 25
     - written only by a PARK_EVICT return, which fills the detail part (tag
       and quality, mate, flags, limit and evicted, 126 bits) with the
       occupant

The sort offset keeps its low 10 bits. Only records with a REG, FRAG or PAIR
operation read it, and they passed step 4, so the offset lies within W, which
is at most 384. The limit is the sort offset less W, in 11 bits for the same
reason. Equal ends (the same position and strand as the mate) are noted at
classification for the count of unpaired mates.

A record that passes straight to the head slot finds its index, tag, quality
and common fields in its entry already, and takes its classification, mate
position and flags from the input register. The pair indices of a HIT are
ordered when the record moves into the head slot, where its own index is read
with the entry. The slot then holds the PAIR word, and the pair operation's
other delta and index delta are formed after the slot, because the group
allocator takes the operation's data late in the cycle. The slot holds the
sort offset, and the sort position of the operations and of the lane's lower
bound is also formed after the slot, which keeps the adder off the read of
the entry.

A PARK_EVICT occupant stays in its record's entry. Sending it to the eviction
queue instead would take 25 bits off each entry, but every request in flight
would then need an eviction credit, because the outcome is not known at
issue. A credit is held for about six cycles, from the grant to the return. A trial
on commit 20637c1 that gated issue in that way measured 2.508 records per cycle
on the workload run with four credits per lane and 2.625 with five, against
2.642 without. Five queue entries of 139 bits hold more flip-flops than the
8 x 25 bits that they would save. Holding issue only while both eviction slots
are full is not enough, because the requests already in flight can all return
PARK_EVICT. On commit c6d4523 the workload run has up to five requests in
flight in a lane.

The lane's candidate register holds its oldest request that is not issued
yet. It is loaded at edge 1 from the input register, or after a grant from the
next waiting entry of the ROB. Each cycle every lane offers its candidate to
``dup_pending_alloc``. A candidate is granted unless another lane holds an
older request to the same bank that is not issued yet, or the bank's write
buffer, as the allocator models it, cannot take its write. Age is the 8-bit
beat sequence, compared modulo 256, and then the lane. Each bank is therefore
granted at most one request per cycle, in record order. A conflict delays
only the lanes that lose it, not the beat. A lane compares its waiting
requests with the other candidates on the low 6 bits of the sequence alone.
That is exact, because only non-empty beats advance the sequence and every
accepted descriptor, configuration writes, status requests and ends of shard
included, holds a place in its lane from acceptance until it retires. Retire
is in record order, so every beat from the oldest held record on still holds
at least one, and the records held, at most 8 a lane, come from at most 32
consecutive beats.

A grant loads the issue register with the bank, set and staleness limit of
the candidate, which the lane forms from the position and the stored limit
with one adder, and with a one-hot pointer to its entry. The tag, index,
quality, mate position, strands and library go onto the request bus straight
from that entry through the pointer. The entry does not change between the
grant and the return, so the request relay takes them at edge 3 as a copy
would have given them.

Each lane reports to ``dup_pending_alloc`` a lower bound of the sort positions
of the records that it holds and that make a pending request or a REG, FRAG or
PAIR operation. Records marked at classification and RECORD spills are not
covered, since their sort positions are not checked for order. The covered
positions rise in record order, so the bound is the sort position of the
oldest such record. It is taken when that record enters the head slot, or when
the first such record enters a lane that holds none, and it is kept in
between. The bound can therefore lag behind the records that it covers, which
only delays closes and evictions. The bound has a valid bit, which reset
clears and which is 0 while the lane holds no covered record, so that an idle
lane does not hold R back.

``rec_ready`` is a register. It is 1 when no lane would hold 8 records after
this cycle's accept and retire, the ports are enabled, and no end of shard is
in progress.

``dup_group_alloc`` retires complete heads in record order. In one cycle it
takes the rest of the oldest beat and then the lanes below the oldest head in
the beat after it. It stops at the first head that is not complete or that
does not fit. One cycle takes at most four operations, one record spill word,
and one status request or end of shard. It gives a group pipeline at most two
operations, and no more than its queue has room for. While a status or end-of-shard
answer is outstanding, retire waits at the next such descriptor. In an idle
block a head retires one edge after it is complete.

The four heads lie within 33 beats of each other, because the lanes hold at
most 32 records and a lane without one offers the beat in its input register.
One 8-bit subtraction therefore orders two heads, and the registered relations
between the beats of two heads (the same beat, or one beat later) are
compared on the low six bits of the sequence. Only the pairs that the retire
order uses are kept: a higher lane in the beat of a lower one, and a lower lane
one beat after a higher one.

Each lane also has two eviction slots for the sweeper visits on its bus. A
visit is issued on a lane only when a slot is free. It takes the slot as it
issues, and the slot notes its bank and set. A VISIT_KEEP return frees the
slot at edge 8. A VISIT_EVICT return writes the occupant into the slot at
edge 7, and from edge 8 the slot offers its PARKED word, which frees the slot
when it leaves. Returns follow issue order, so a return belongs to the older
visit in flight, and the older of two words leaves first. An occupant evicted
by a lane request (PARK_EVICT) stays in the record's ROB entry and leaves when
the record retires.


Pending path
------------

Round trip
~~~~~~~~~~

The crossbar is four request buses and four return buses along the strip. The
allocator grants at most one request per bank per cycle and the latency is
fixed, so each bank knows which return bus it drives in which cycle and the
return buses need no arbitration. Each lane has one request relay and one
return relay, which serve all eight banks, so every bank and both macros of a
bank see the same schedule. Edge 0 is the edge that transfers the beat into
the lane input register.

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
     - ROB entry and candidate register, after classification
   * - 2
     - lane
     - issue register, after allocation, which uses registers only
   * - 3
     - strip
     - request relay of the lane
   * - 4
     - bank
     - bank request register. The macro address, enable and write enable are
       driven from the relay through the bank's bus select, so the macro
       samples the address at this edge.
   * - 5
     - bank
     - result register and write buffer, after the read, forwarding, and tag
       and stale compare
   * - 6
     - strip
     - return relay of the lane, after the steering of both halves
   * - 7
     - lane
     - ROB entry, written from the return relay
   * - 8
     - lane
     - complete flag of the ROB entry
   * - 9
     - lane
     - head slot, which completes the round trip

A bank serves one request per cycle from any of the four request buses. The
request relay holds the bank number decoded, so a bank takes the bus whose
bit for it is set, and its result register holds the lane as one bit per
lane. The result register is steered onto the return bus of the lane whose
request it served. The results of banks 0 to 3 and of banks 4 to 7 are
gathered apart and joined at the return relay, so that only one return bus per
lane and half crosses the strip. A sweeper visit uses a request bus that no
lane uses in that cycle, so visits are ordered against the mates in flight by
the same allocator and pipeline.

Pending bank and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has two single-port macros, and ``name_hash[11]`` selects the one
that a request reads. A read-modify-write costs a read slot in that macro and
a later write slot. Read data is used in the cycle in which it appears, because
it is undefined in the cycle after a cycle without enable. Writes wait in the
bank's write buffer. A read sees the newest value, because a buffer entry for
the same set overrides the macro data, and that includes the entry that the
request just ahead loaded at the same edge. An entry that holds a newcomer
gives its fields, an entry that clears the set gives zeros, and an entry that
only marks the set passes the macro data through. Back-to-back hits on one
entry therefore run at one per cycle.

Write buffer
~~~~~~~~~~~~

Each bank has one write buffer of two entries for its two macros. Each entry
holds a set and one of three kinds of write, which the outcome picks:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Kind
     - Outcomes
     - Drain
   * - newcomer
     - PARK, PARK_EVICT
     - writes the fields held in the entry, with the valid bit set
   * - clear
     - HIT, VISIT_EVICT
     - writes zeros
   * - mark
     - COLLISION, VISIT_KEEP, when the set is not buffered
     - leaves without an access, because the macro holds the set

Only a newcomer's fields are stored, and they come from the bank request
register. A write to a set that is already buffered merges into that entry,
and a COLLISION or VISIT_KEEP leaves the entry as it is. A write whose set is
the entry that drains on the same edge takes a new entry instead. The oldest
entry whose macro the bank does not read in a cycle drains in that cycle, so
a read in one macro lets a younger write to the other macro drain.

The allocator keeps an exact model of each bank's buffer, entry for entry and
with the same age order. A grant's write loads one edge after its read. The
allocator grants a request when the writes already in flight fit the buffer
after the edge of its read, with the drain that the read leaves. Its own write
then relies on a drain on its load edge, and the check of the next grant to
the bank, lane request or visit, keeps that drain free. So the fixed latency
always holds. That gives these sustained rates for one bank:

* one per cycle for requests to one set, for as long as they come,
* one per cycle for requests to distinct sets that alternate between the two
  macros, because each read lets the other macro's oldest write drain,
* three back to back for requests to distinct sets of one macro, then one per
  two cycles. The three need an empty buffer. A sweeper visit to the same
  macro just before the run holds one entry, and only two then pass back to
  back.

Pending sweeper
~~~~~~~~~~~~~~~

The sweeper in ``dup_pending_alloc`` keeps a set counter for each bank over the
512 sets of its two macros, and takes the banks in turn. It offers a visit one
cycle ahead and issues it when a lane has no candidate and a free eviction
credit, and the bank has no candidate and its modelled write buffer is empty
with no write in flight.
Drains therefore go ahead of visits. A visit carries R − W as its staleness
limit and returns the occupant when it evicts. In the drain the counters start
again at set 0, and every valid occupant is evicted.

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

A request carries its staleness limit, s − W, as a 32-bit value prepared in
the lane, so the bank's read cycle holds a compare and no adder. A limit below
0 is sent as 0, because positions are never negative. A visit carries R − W
in the same field. The return carries the outcome code and 126 data bits, so
every outcome, an eviction included, fits one slot. W reaches the banks only
through these limits.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Bus
     - Wires
     - Fields
   * - Request (per lane)
     - 178
     - valid 1, bank one-hot 8 (four bits to each half), visit 1, drain
       visit 1, macro and set 9, entry 126
       (tag, record index, quality, mate position, strand, mate strand,
       library), staleness limit 32
   * - Return (per lane)
     - 130
     - valid 1, outcome code 3, data 126


Group path
----------

Transport and queues
~~~~~~~~~~~~~~~~~~~~

``dup_group_alloc`` places the operations of the heads that retire on four
transport slots in record order and moves them through a fixed two-stage
pipeline. After the second stage a MARK goes to the merger and every other
operation enters the queue of its group pipeline. Record spill words leave the
first stage for ``dup_spill``. The lanes spill only RECORD, PARKED and PAIR
words, whose kinds have bits 3:2 clear, so the stage keeps bits 183:4 and 1:0
of the word and drives the others as 0. A slot carries the operation in the form of a
queue entry, with one valid bit and its pipeline as a one-hot code of eight
bits, so the queue stores it without any further logic on the data. The two
operations of a head belong to one record and carry its library and sort
position, so those fields are selected once for each lane. The pair fields
(other delta, other strand and index delta) are selected once for each lane
too, because a head holds them once and only its pair operation carries them.
A slot that holds any other operation carries all ones there, which no unit
reads, since the merger takes the delta only from pair events and the spill
unit forms FRAGMENT and NOTICE words without these fields. The lanes drive the
pair fields of the second operation of a head also where the pair operation
is the first and the second is empty, and the allocator asserts that both
operations of a head carry the same pair fields.

The first stage belongs at the east edge of the lane column, after the retire
cycle, which is the tightest cycle of the unit. The second stage belongs at
the group side, up to about 440 um further east (`Strip and macro row`_), so
the cycle between them holds the wire and only the few gates of the half
choice. The cycle after the second stage holds the queues' write selects,
which synthesis of commit 2d03f64 puts within 28 ps of the clock without any
wire. A single stage would put that distance into one of these two full
cycles, so the transport keeps two.

Each queue has four entries. An entry is reserved at retire and freed when
the pipeline takes the operation, so the transport never stalls. The n-th
operation of a pipeline goes to entry n mod 4, and entry e belongs to half
e mod 2. Because retire gives a pipeline at most two operations per cycle,
those two fall into different halves, and each half is written from at most
one slot per cycle. Between the stages, the first operation of a pipeline
takes the half that the parity of the operations which passed the first stage
names, and a second one the other half. The second stage registers the result
as a one-hot select, so each half has one write bus, a 4-to-1 select of the
slots whose control comes from a flip-flop, and its entries load from that bus
with no multiplexer of their own. The pipeline reads the entry that its read
count names, through a one-hot copy of the count that is held inverted so
that its flip-flop outputs drive the select. A copy of that entry's set is
held in a register, so that the pipeline's SRAM address and valid-bit select
start from a flip-flop.

An entry has 143 bits and a generation bit for the retired position (see
below). It holds the operation without its strand and position bits 1:0,
which the pipeline implies, and keeps the kind in two bits (MARK 1 in
transport, REG 2, FRAG 3, PAIR 0). The sort position is kept as its bits 17:0
and a step of -1, 0 or +1 from position bits 31:18 to sort bits 31:18. The
sort position lies within MAX_INSERT + W of the key position, which is below
2^17, so the two high parts differ by at most one. They differ exactly when
bit 18 of the two differs, and the step is then +1 if position bit 17 is 1 and
-1 if it is 0. Forming the step therefore takes no adder, and reading the head
takes a 14-bit increment.

An operation that retires in cycle t reaches its queue in cycle t + 3, and an
entry that the pipeline frees in that cycle can be reserved again in cycle
t + 4. Four entries therefore carry one operation per cycle into a pipeline.
Trials on commit ba086c4 measured the workload run at 2.642 records per cycle
with six entries, 2.567 with four, 2.327 with three, and 2.414 with six entries
and one operation per pipeline and cycle. The workload run of commit 95cbf32
measures 2.463. A trial with one transport stage (commit b6ff805) measured
2.522 at four entries. A trial on commit 3198763 that gave a pipeline at most
one operation per cycle, which one write bus per queue needs, measured 2.332
at four entries, below the requirement.

The unit's share of the retired position R needs no magnitude compare. The
sort positions of the records that make group operations rise in record
order, because each of them passed the order check, and the transport and
every queue keep that order. The unit tags each operation with one of two
generations as it passes the first transport stage, and keeps for each
generation the lowest sort position of its operations. That is the position
of the oldest done head in the cycle in which the generation's first
operations retired, which the retire logic's age compares select. The tag
travels with the operation into its queue entry, and the unit notes it when
a pipeline takes the operation into its decide stage, which counts for as
long as the pipeline's ``oldest_valid`` is 1. The pipeline's ``oldest_pos``
is not read.

The unit reports the older generation's position while any of its
operations is in the second stage, in a queue or in a decide stage. Once
none is left, the younger generation becomes the older one and a new
generation starts empty. While the older generation holds nothing, the unit
reports the younger generation's position, or else the oldest done head of
the last cycle if operations retired in it, or else the oldest done head of
the current cycle. An operation is therefore covered from the cycle in which
it retires until it leaves its decide stage. The reported value can lag the
oldest operation in flight by up to two generations, each about as long as
an operation takes from retire to its decide stage, which only delays closes
and evictions. The workload run measured 2.463 records per cycle with this
bound and 2.471 with the compares of commit 8478a57. With nothing in flight
the generations change places every cycle and are both empty after two, so
no position survives an end of shard.
The unit keeps these positions without their bits 3:0 and reports its share
rounded down to a multiple of 16, which lowers R by at most 15 more.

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
     - key position, which also selects pipeline and set
   * - strand
     - 1
     -
   * - sort position
     - 32
     - bits 17:0 and a step in transport and in the queue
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
   * - count
     - 1
     - REG that counts an unpaired mate, or PAIR that takes one off

Group pipelines
~~~~~~~~~~~~~~~

The group side has eight pipelines (``dup_group_bank``), one per value of
{strand, position[1:0]}. For the bank count of the requirements they form
four group banks, {strand, position[0]}, each of two independent halves that
position bit 1 selects. Each pipeline owns a 256x128 macro of entries, a
256x32 anchor list, 256 valid flip-flops, a result buffer of two entries and
a mark queue of three events.

A pipeline takes one operation per cycle from its queue and applies the queue
in order. An operation issues in one cycle and is decided in the next, from
the macro's read data. It reads the macro only when the set may be occupied,
so an operation on an empty set is a write alone, and a close clears the valid
bit without a write.

The valid bits are written only by the decide stage. Each group of 16 has its
own clock gate, and the decide stage drives a set line and a clear line for
each of the 16 bit positions, which reach that bit of every group, so a bit
needs one gate of its own. The valid bits are not reset. The init sweep
clears them one set per cycle through the same lines, before any operation
can reach the pipeline, because a reset that clears all 256 bits at once
puts a second gate in front of every bit. They are held inverted, so that the
flip-flop's inverting output gives the valid bit. Only the operation path,
through a 256-to-1 select, and the pipeline's idle output read them. The
sweeper reads the anchor list instead (see `Anchor list`_).

The decide stage leaves at most one result in the buffer. It is an entry
write, a refused or unmatched operation, or a PAIR group with unpaired mates
that closes (see `Unpaired mates`_). All of them carry the entry fields and
the set, so they share the result buffer. A write merges into the buffered
write of its set, if there is one, and every other result takes a new entry.
The buffer is served in order. A write at its head drains to the macro in a
cycle without a read, and a spill at its head is offered to ``dup_spill`` as
a spill request, which holds the set, the reason and the entry fields. The
spill unit forms the spill word. A spill at the head holds back the write
behind it until the spill port takes it, which only delays that write.

Reads are forwarded from the buffered writes. A stage that is decided finds at
most one result in the buffer, because of the room rule below and the hold
described in `Unpaired mates`_. A hit is therefore always on the head entry,
and the forwarding takes the head through the select that already feeds the
macro's write port. The forwarding select comes from a register of its own,
loaded with the union of the next cycle's hits, because it drives all 128
bits at the start of the decide path.

An operation or a close issues only when the buffer has room for the result
of the stage ahead and for its own. The stage ahead is counted whether it
holds an operation or a sweeper close, because both can leave a result. With
two entries operations issue back to back. With one, no operation could issue
while another is being decided, which halves the issue rate. The mark queue
has the same rule with three events. The merger takes one event from an even
and one from an odd pipeline per cycle, so with two events a reverse
pipeline, which closes most PAIR groups, often had no room while one event
waited, and its operations queued behind it. A pair's event holds its first
mark and the index delta, and the merger forms the second mark.

The spill port's grant reaches the result buffer late, because
``spill_ready`` is an input that crosses the spill unit first. The pipeline
forms the buffer's next head, count, used bits and spill offer for both
answers of the grant, and the grant only chooses between them.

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
     - position bits 31:10, since bits 9:0 are pipeline and set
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
   * - unpaired mates
     - 127:114
     - count of unpaired mates at the key

Unpaired mates
^^^^^^^^^^^^^^

The count of unpaired mates is kept in the entry and changes as
`Spilled pairs beside an on-chip pair`_ describes. Every change of the count
is written to the macro, also when nothing else in the entry changes. Such a
write keeps the occupant's fields, as for a counting registration at a PAIR
key or a counting pair operation that loses to the held pair of its
signature. A group that opens starts from zero, and a write for any other
reason carries the stored count. A pair operation that finds a count of
zero leaves it at zero, and a count of 16,383 neither grows nor falls.

A PAIR group with a count above zero that closes on the spot leaves two
results, its PAIR word with reason UNPAIRED and the operation's own write. No
register holds the closed group. The write takes a result buffer entry of its
own, also where a buffered write of the set exists, and it may not drain
until the closed group has been read again from the macro. A buffered write
of the set that held the closed group is ahead of it in the buffer and drains
first, so the macro then holds the closed group. Nothing else enters the
buffer meanwhile, so once the waiting write is alone it is the head, and its
set is the one to read again. The pipeline then reads that set without
forwarding, and in the next cycle the decide stage forms the spill request
from the read data, as for a sweeper close, and puts it into the free entry.

Nothing issues from the close on the spot until the spill request is in the
buffer. An operation or close that issued in the cycle of the close on the
spot is held in the decide stage meanwhile. It is also held while the buffer
is full, which only the two results can cause, and until its read data and
forwarding hits are current again. Its set is read again in a cycle of the
hold if it is occupied and the buffer has a free entry. With the buffer full
the port is left to the write at its head, so the hold cannot block the
drain that ends it. The hold depends on registers alone, so no read data
reaches ``op_ready`` or the issue decision.

A PAIR group that the sweeper closes with a count above zero, at any time or
at the drain, leaves its spill request in the result buffer instead of a mark
event.

The count fields, the count bit of the decide stage and the control of the
read again add 34 registers to each pipeline (32 with the count, and 2 for
the read again). Synthesis of commit fd25512
with every module kept gave the eight pipelines 36,557 cells and 8,370
registers with a register of 120 bits for the closed group, against 30,418 and
7,154 on commit 2d03f64. Synthesis of commit 0b0cde1, which reads the closed
group again and forwards from the head of the buffer, gives them 31,643 cells
and 7,426 registers with every module kept, and the block 118,398 cells flat.
The workload run has one close on the spot with unpaired mates and holds an
operation for four cycles. The directed group case has two such closes, one
of them with a full buffer. Shard 3 of that case closes a group on the spot
twice while the counted registration of its set still waits in the result
buffer, as a probe of the pipelines counted (design review D37). The group
pipeline model checks these paths at its size (`Group pipeline model`_).

Anchor list
~~~~~~~~~~~

The anchor list is addressed by set. Its entry is rewritten at each opening
and each change of kind, so the sweeper sees the current occupant without
reading the group macro. A sweeper close rewrites it with the valid bit at 0,
so the list also tells the sweeper which sets are open, and the sweeper reads
every set of its block without a look at the valid bits. A close on the spot
needs no such write, because the operation that makes it opens the set again
and rewrites the entry. A list write waits one cycle in a register and goes
ahead of sweeper reads, and a read is dropped when the decide stage opens or
closes its set in the cycle of the read. The listed valid bit of every read
that is used therefore equals the set's valid bit. The pipeline asserts that
a set listed as open is valid, and the drain, which waits for every valid bit
to clear, would not end if an open set were listed as closed.

The sweeper reads the list in every cycle without a list write, also at the
block that R − W has reached, where it reads the same eight sets again in
turn. While records flow, the workload run of commit 438e725 writes each
list in about 0.39 of the cycles and reads it in about 0.58, so the list port
is about 97% busy. Over the whole run, most of which is the end-of-shard
drain, the reads take about 79% of the cycles. At commit 8478a57, which read
only open sets, the figures while records flowed were 0.24 and 0.37.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - List entry field
     - Bits
     - Note
   * - valid
     - 0
     - 1 for an open group, 0 after the init sweep and a sweeper close
   * - kind
     - 2:1
     -
   * - anchor
     - 24:3
     - position bits 31:10
   * - spare
     - 31:25
     - written 0


Merger and spill
----------------

``dup_merger`` collects marks from the MARK operations and the group pipelines
and sends up to four per beat, packed from word 0. It also sends the two
status beats of an answer, one right after the other. ``dup_spill`` merges the
record spill words and the four eviction queues into one stream in the lane
column, carries it east, and arbitrates it with the spill requests of the group
pipelines. The order of marks and of spill words is free. Both units hold
their valid outputs low while the port enable is 0.

A pipeline's spill request carries the entry kind and the reason. The spill
unit forms a NOTICE from a PRESENCE entry, a FRAGMENT from a FRAG entry and a
PAIR word from a PAIR entry, with the reason of the request (REFUSED,
SIGNATURE or UNPAIRED). The key position is the entry's anchor, the set and
the pipeline's own low bits, the other end is the key position less the other
delta, and the higher index is the winner index plus the index delta.

Marks wait in two rings, one of 16 places for the marks of MARK operations and
one of 8 for the pipelines' marks. Place p of a ring sits in column p[1:0] of
four columns. The words of one cycle and the words of one beat fall on
consecutive places, so each column takes and gives at most one word per cycle,
and a beat is formed by rotating the four column outputs. The lane ring is
sized to the 16 credits of ``dup_group_alloc``. Marks of MARK operations have
duplicate bit 0, so the lane ring keeps the index alone. The merger takes one
event from an even and one from an odd pipeline per cycle. It picks each
pipeline a cycle ahead in round-robin order and grants the pick if the
pipeline still offers an event and the ring has room for two words of each
event granted. It forms the second mark of a pair as the first plus the index
delta, two adders for eight pipelines. Both pipelines are granted while the
ring holds at most four words, so a ring of eight places takes two pair events
in a cycle while a beat's worth of words still waits. With four places both
could be granted only into an empty ring.

The spill unit keeps the record spill words in two entries, one for each
credit of ``dup_group_alloc``. The merged stream has a single credit, so one
word at a time is on its way east, through a register at the lane column and
a relay. The relay holds its word until the east end takes it, and the credit
returns a cycle later. The stream then carries one word every four cycles,
which is well above the spill rate of the workload run (167 words of all
kinds in about 6,000 cycles on commit fd25512). At the east end the unit
picks a pipeline with a spill request a cycle ahead, in round-robin order, forms its word there and
alternates with the relay word when both wait. Bits 191:184 are 0 in every spill word and are not
stored. A word that is only moved is kept inverted in every second register
on its way, because the flip-flops have only an inverting output.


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
     - pending banks, two per bank
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - group pipelines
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
address per cycle for 256 cycles, while the ports stay closed. The sweep's
counter sits in the reset unit at the west end, and every bank takes it through
its own register, so the banks sweep one cycle behind the counter and the
ports open one cycle after the banks finish.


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
are not. The valid bits of the group pipelines are the exception, because the
init sweep clears them (see `Group pipelines`_). Every register that the reset
clears is clocked directly, and the gated register groups hold data only, so
no clock gate has to open for the reset. After release the init sweep runs,
and then the port enable is set.

The minimum low time of ``rst_n`` is 4 clock cycles. Two edges move the low
level through the synchronizer, the third clears the port enable and the
fourth sets the internal reset, which then lasts as many edges as ``rst_n``
was seen low. The edge at the fall of ``rst_n`` may miss it, since the first
synchronizer stage can resolve either way, so 4 cycles guarantee at least
three edges of internal reset. One is enough to clear the control registers
and pipeline valid bits, and the handshakes are already closed by then. The
edge counts at the ports are given in the interface.


Clocking, clock gating and scan
-------------------------------

There is one clock, ``clk``, with no asynchronous domains. The clock enters at
the west edge and runs east on a buffered trunk to a spine in the south band,
which feeds a tap in each channel and two in the lane column. The macros'
clock pins hang on the register tree of their bank rather than on a tree of
their own, so the SRAM read path and the registers that capture it share a
branch. The registers on port paths (the lane input registers, ``rec_ready``,
and the mark and spill output registers) are balanced to the mean arrival of
the tree, so that the port budgets hold as the constraints state them.

Each register group with a common enable sits behind ``dup_clock_gate``: the
lane registers and ROB entries, the relay stages, the bank request and result
registers, the write buffers, the transport stages and queue entries, and the
group pipeline registers, with the valid bits in groups of 16. The gate is the kit's ``ICGx1_ASAP7_75t_L`` with its
SE pin on ``scan_en``. Synthesis of commit 7d3fb80 gives 448 of them.

All flip-flops except the two synchronizer flops are on 32 scan chains. The
flow swaps each flip-flop for the scan cell of the same size after the
floorplan and stitches the chains by location after global placement, so
that placement sees their wires. After the clock tree the chains are
stitched again by clock leaf. The cells of one leaf stay together in one
chain, leaves within 20 um of each other follow one another with the latest
leaf first, and both ends of every chain stay on the west edge. The chain
that starts at the k-th ``scan_in`` pin from the bottom ends at the k-th
``scan_out`` pin from the bottom, so the pairing of input and output indices
follows the pins' heights, and the layout netlist gives it. The scan cell has
only an inverting output, so each link inverts the shifted data, and a chain
of an odd number of cells delivers its bits inverted at ``scan_out``. The
Minette-DUP integration guide, section Scan, gives the length, pins and
inversion of each chain in the signed-off netlist. In the RTL ``scan_out`` is
tied to 0. In ``func`` mode ``scan_en`` is held at 0 by case analysis. In
``shift`` mode it is free, so shift and capture are both timed at 10 ns.


Floorplan
---------

Strip and macro row
~~~~~~~~~~~~~~~~~~~

The outline was sized from the netlist of commit 14aa975, the cell area
after the scan swap and the macro area at 58% starting utilization, five
times as long as it is high, in whole rows and sites, with a margin of 8 rows
on each side for pins and the end of the power mesh. It is fixed at that
size with the RTL freeze: the core is 522 rows of 13,050 sites. The floorplan check holds the outline to that shape and
utilization. The 32 macros stand in one row along the middle of the strip,
upright (R0 or MY) so that their M4 pins are reached horizontally.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Commit 14aa975 (frozen)
     - Commit 05fbf40
     - Commit cd3cdf3 (frozen then)
   * - Die
     - 709.02 x 145.26 um
     - 714.42 x 146.34 um
     - 800.17 x 163.35 um
   * - Core
     - 704.70 x 140.94 um
     - 710.10 x 142.02 um
     - 795.85 x 159.03 um
   * - Starting utilization
     - 58.0% (21,123 um2 of cells and 36,516 um2 of macros)
     - 58.1% (22,053 um2 of cells and 36,516 um2 of macros)
     - 58.0% (36,897 um2 of cells)
   * - Lane column
     - x 204.9 to 274.9 um
     - x 209.9 to 269.3 um
     - x 209.9 to 355.1 um

From west to east the strip holds:

#. a zone 16 um wide for the clock, reset and scan pins, with a fenced region
   at mid-height that keeps the reset synchronizer beside ``rst_n``,
#. pending banks 0 to 3,
#. the lane column, which has no macros, spans the full height and lies right
   below the record pins,
#. pending banks 4 to 7,
#. the eight group pipelines with their anchor lists.

With the lanes between the two halves of the pending banks, the channel of the
farthest pending bank is about 170 um beyond the edge of the lane column on
either side. The group pipelines sit to the east because marks and spill words
leave there. This follows the grouping of units by how much they communicate,
as in *Mapping large-scale systems on to high density FPGAs* (Nanyang
Technological University, 2020), Chapter 3. Apart from the reset synchronizer,
no unit is fenced. The merger, the spill unit and the allocators are placed by
timing-driven global placement.

Channels
~~~~~~~~

The two macros of a pending bank form a mirrored pair. The west macro is MY
and the east one R0, so that both pin sides face a shared channel 12 um wide,
and each channel carries the pipeline of one bank. Neighbouring pairs stand
back to back, 1 um apart, so their 1 um keep-outs overlap. No pin faces a
back and no cell would fit between two backs, so the rest of the 2 um that
the two keep-outs would leave goes to the lane column.
The group side repeats one pattern for each four pipelines: group macro 0
facing a column of the lists of pipelines 0 and 1, group macros 1 and 2 facing
each other, and a column of the lists of pipelines 2 and 3 facing group macro
3. Every list is then within 30 um of its pipeline's pins, and the group side
has six channels.

Each bank uses its channel and the band area directly above and below its
macros. The read data leaves the lower part of each macro and the address and
write data enter the upper part, so the request and write buffer registers
belong near the top of the channel and the result register and compare logic
near the bottom. Placement is free to put them there, since no region is
fenced.

Tap cells are placed every 25 um. Between the keep-outs, the channel rows are
10 um wide, and the placer may leave rows narrower than 14 um beside a macro
without a tap. Sign-off's placement check measures every cell's distance to a
tap along its wells, and on the signed-off layout the farthest is 12.42 um,
against the kit's 30 um (see `Open items`_).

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
     - the last 100 um of the west third (x 136.4 to 236.3 um), on M5 and
       M7
   * - ``mark_*`` (139), ``spill_*`` (194)
     - south
     - east third, on M5 and M7
   * - ``clk``, ``rst_n``, ``scan_en``
     - west
     - within 5 um of mid-height, on M4
   * - ``scan_in``, ``scan_out`` (64)
     - west
     - along the core height, on M4
   * - supply
     - top
     - the M9 stripes of the power mesh

Power grid
~~~~~~~~~~

The cells take followpin rails on M1 and M2. Stripes on M5 run across the core
at a 10.8 um pitch, and a mesh on M8 and M9 at a 21.6 um pitch is fed at the
block's M9 pins. That pitch leaves VDD's last M8 strap 18 um below the
core's top edge, so one more VDD strap on M8 at y 140.0 um feeds the north
band, where the record inputs' registers and buffers draw the most current
outside the macros. Over each macro, M5 straps at a 4 um pitch connect its M4
supply stripes and join the mesh. M4, M6 and M7 carry no supply stripes, so
they stay free for the buses apart from the pads of the via stacks. Signals
stay on M1 to M7.


Timing
------

The block is implemented flat as one level, so its sign-off timing is already
its flat timing and needs no separate run across a hierarchy. It has two
modes, ``func`` at 900 ps and ``shift`` at 10 ns, both on the clock ``clk``.
All outputs come from registers, and there is no path from an input port to an
output port. The record ports have 360 ps outside the block and the mark,
spill and scan ports 450 ps in ``func`` mode. In ``shift`` mode the scan ports
have 2 ns.

The constraints hold two exceptions. ``scan_en`` is held at 0 by case
analysis in ``func`` mode, because that mode has no shift. ``rst_n`` is
asynchronous to ``clk`` and enters only the first synchronizer flop, so its
hold check is dropped, and its path is bounded to 300 ps so that the
synchronizer stays beside the pin. Chip integration must allow for those
300 ps.


Sizes and margins
-----------------

Bank count
~~~~~~~~~~

The plan had 16 pending banks of one macro and 8 group banks. Synthesis of
commit 8012189, which was built that way, gave 249,375 cells and 76,025
registers (with the synthesis script of commit 7d3fb80). That is far above
the 110,000 cells that the sign-off run handles in one level on ASAP7, so the
design moved to the low end that the requirements allow: 8 pending banks of two
macros and the group side counted as 4 banks of two halves. The macro count
stays at 32, and because the two macros of a bank work as independent halves,
each macro port sees the same load as at 16 banks. The PARKED spill word keeps
``name_hash[11:8]`` in its bank field, which names the bank and its macro.

Registers
~~~~~~~~~

The registers follow from the formats above. The table derives them for each
unit and compares them with synthesis of commit 14aa975 with every module
kept.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Unit
     - Derivation
     - Registers (synthesis)
   * - Lanes
     - 4 x (ROB 8 x 236, head slot 300, input 109, issue 55, return 13,
       eviction slots 2 x 139, candidate 29, pointers, flags and lower
       bound 95) = 11,068. Synthesis keeps 11,040, because nothing reads
       the top two bits of the candidate's beat, the strand of the head's
       first operation or bits 3:0 of the lower bound.
     - 11,040
   * - Relays
     - 4 lanes x (178 + 130) = 1,232
     - 1,232
   * - Pending banks
     - 8 x (request 176, result 134, write buffer 2 x 137, control 12)
       = 4,768
     - 4,768
   * - Pending allocator
     - buffer models 8 x 31, sweeper and visit limit 127, retired position
       170 (three pairs and three stages of 28 bits, two pair valid
       bits), record port 31 = 576
     - 576
   * - Group allocator
     - queues 8 x 4 x 143, transport 4 x 152 + 4 x 144, spill stage 183,
       write selects 64, set copies 64, read and write counts about 100,
       credits and counts about 80, generation bits of the entries and decide
       stages 40, generation positions and last done head 3 x 28, reported
       share 29 and flags 5 = about 6,420. Commit 05fbf40 had 6,697, with 433
       in the bound of the oldest position.
     - 6,421
   * - Group pipelines
     - 8 x (256 valid bits, result buffer 2 x 139, decide stage 161, marks
       2 x 50, read again 2, sweeper, list write, forwarding select and
       control about 133) = about 7,440
     - 7,442
   * - Merger, spill unit, configuration, reset
     - Merger: lane ring 16 x 32, bank ring 8 x 33, beat 137, picks,
       pointers and read rows about 40. Spill unit: record entries 2 x 184,
       lane column and relay registers 2 x 184, output 184, control about 24.
       Configuration and reset 601
     - 953 + 944 + 601 = 2,498
   * - Total
     -
     - 33,977

Synthesis of commit 14aa975 keeps 33,977 registers, flat and with every
module kept.
Commit cd3cdf3 had 53,493. The third event of each mark queue (commit
764500e) adds 50 bits and a pointer bit to each group pipeline, and flat
synthesis of commit 32ac2ce keeps 34,577 registers.

Cells
~~~~~

The requirements give about 110,000 synthesized cells as what a whole
sign-off run fits in one level on ASAP7, and the plan about 80,000. Commit
cd3cdf3 had 209,893, and a whole sign-off run then took about ten hours on
the build machine. The budget below was set for each unit at the start of
the cut, from synthesis with every module kept and the logic regrouped
across module borders, so that the units add up to 110,000. The figures of
commit 05fbf40 come from the same synthesis.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Unit
     - Budget
     - cd3cdf3
     - 05fbf40
     - 14aa975
   * - Lanes (4)
     - 26,000
     - 50,989
     - 28,784
     - 25,832
   * - Group allocator
     - 14,000
     - 45,334
     - 19,273
     - 17,149
   * - Group pipelines (8)
     - 28,000
     - 50,655
     - 29,160
     - 24,923
   * - Merger and spill unit
     - 7,000
     - 11,967
     - 7,151
     - 7,083
   * - Pending banks, relays and allocator
     - 22,000
     - 31,151
     - 22,049
     - 21,440
   * - Configuration, reset, logic left at the top
     - 13,000
     - 19,550
     - 11,186
     - 12,383
   * - Total
     - 110,000
     - 209,646
     - 117,603
     - 108,810

The project's flat synthesis gives 108,604 cells and 33,977 registers for
commit 14aa975, 1,396 cells below the limit, against 117,476 cells and 34,375
registers for commit 05fbf40. The sweeper repair of commit 250e4f4 adds a
28-bit block position with its adder and compares to each group pipeline,
and the flat synthesis then gives 112,100 cells and 34,169 registers
(runs/29). The mark queues of commit 764500e and the result buffer's
choice by the spill grant of commit 32ac2ce bring it to 112,415 cells and
34,577 registers (runs/31). Results of the regrouped synthesis move with its
seed by a few hundred cells in a unit, and flat counts of logically equal RTL
written differently by up to about 1,500.

The cut from commit 05fbf40 came in four parts, each measured alone on commit
8478a57 and then merged:

* The lanes hold the mate position as it arrived, which takes two 32-bit
  adders and two 32-bit multiplexers out of each lane, and take most
  descriptor fields into the entry at acceptance, so the head slot's source
  select covers only the classification and mate fields (commit 447d40c).
  The request relays grow by about 500 cells, because the select of the mate
  position from the issued entry, which replaced a 32-bit register in each
  lane, is grouped with them.
* The group allocator bounds its share of R by generations instead of
  compares (about 430 cells against about 2,000) and selects the pair fields
  once for each lane (commit 95cbf32).
* The group pipelines' sweeper reads the anchor list instead of the valid
  bits, and each valid bit has one gate, cleared by the init sweep (commit
  0c94a0e, see `Group pipelines`_ and `Anchor list`_).
* The pending allocator forms R in two register stages without bits 3:0,
  and the pending banks and the spill unit hold some stages in the other
  polarity (commit 3fcc272).

The group allocator remains the furthest over its budget. What remains in
the largest units:

* each lane's reorder buffer of 8 entries of 236 bits, with its head read
  and its entry write selects. Fewer entries lose throughput (7 give 2.248
  records per cycle), and the width is set by a PARK_EVICT record, which
  holds its own 110 bits and the 126-bit occupant. Returns held apart from
  the entries would need a credit per request from the grant until the
  record reaches the head slot, and such credits measured 2.415 records per
  cycle at five a lane and 2.468 at six, where the separate buffer costs as
  much as the write selects that it saves,
* the group queues, 8 x 4 entries of 143 bits with two write buses each
  (at most one operation per pipeline and cycle, which one write bus needs,
  gives 2.332 records per cycle), and their head reads. Each write bus is a
  4-to-1 select of the slots, two cells for each of its 143 bits.

Every ASAP7 flip-flop in use has only an inverting output, so a register
that only moves data costs an inverter too. Stages that only move data are
held inverted in alternate registers where that saved cells.

Core area
~~~~~~~~~

At 58% utilization the core area is (cell area + macro area) / 0.58 =
(21,123 + 36,516) / 0.58, about 99,400 um2 for commit 14aa975, where the
cell area is that of the synthesized netlist after the scan swap. A 5:1
strip of that area in whole rows and sites is 704.70 x 140.94 um, and with
a margin of 8 rows the die is 709.02 x 145.26 um. That leaves bands of
28.35 um (south) and 28.59 um (north) beside the 84 um macro row. The south
band also carries the clock spine, and the global route overflows there
while the north band has room. A row moved 4 rows north halved that
overflow but moved the pins and cost sign-off margin, so the row stays
centred (runs/26, runs/27).

The macro row needs the 16 um west zone, 8 pending pairs of 45.44 um (two
macros and a 12 um channel) and a group side of 239.2 um (eight group
macros, four list columns and six channels) and 16 gaps of 1 um, which is
634.7 um. That leaves 70.0 um for the lane column. Each list column holds
two anchor lists, the upper one 0.144 um (three M4 tracks) above the lower,
so that the wire to the upper list's lowest pin keeps the 0.072 um that M4
asks of the lower list's obstruction. The lane column holds no
macros and spans the full height, so its area (9,870 um2) holds the lanes'
cells (about 5,000 um2, their share of the cell count) at about 51%, and the
relays, allocators
and configuration spread into it and into the bands beside it, which
placement does without a fence. The column lies at x 204.9 to 274.9 um. The
record pins take the last 100 um of the west third, x 136.4 to 236.3 um,
over the west half of the column and the last pending banks west of it
(see `Pins`_). On 54 um their input and hold buffers crowded the north band
above the column, the global route overflowed there and the ECO could not
route its repairs (runs/21).

With the 2 um gaps between the backs of neighbouring pairs that the keep-outs
left before, the same outline gave a lane column of 54.0 um. Its global route
left 908 gcells over capacity, most of them on M2 in the south band and
the channel of pending bank 4, just east of the column, and the detailed
route ended with shorts. Gaps of 1 um give the column 16 um more on the
same outline, and runs/20 gives the global route on it. Backs that touched gave 86.0 um and 80 gcells over capacity, but
the detailed route did not converge (about 540 violations after nine
iterations).

Densest cut
~~~~~~~~~~~

The densest cut is just east of the lane column, where the pending buses of
the east half, the group transport and the merged spill stream all cross.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Bus
     - Count
     - Wires each
     - Wires
   * - Pending request, with the bank bits of the east half
     - 4
     - 174
     - 696
   * - Pending return, gathered from the east half
     - 4
     - 130
     - 520
   * - Group operation transport (with valid and pipeline code)
     - 4
     - 152
     - 608
   * - Merged spill stream (184 stored bits, with valid and ready)
     - 1
     - 186
     - 186
   * - Total of the buses
     -
     -
     - 2,010

Placement of commit 7d3fb80, on the outline of cd3cdf3 (bands of 37.5 um),
counts the global-route guides across a cut through the first macro east of
the lane column: 2,489 nets, against 5,894 horizontal tracks on M2 and M4 in
the bands and M6 over the full height, or 42%. On the outline of commit
05fbf40 (bands of 29 um) the same layers give about 4,840 tracks, so the same
nets would fill about 51%. That cut has not been counted again on a placement
of the present outline; the global route of commit 4f91528 leaves 26 gcells
over capacity. The global route of that placement has no overflow. It does rate 8.2% of
the die above what detailed routing can fill, with the worst spot at 121%
over the first pending macro east of the lane column, so this cut is still
the tightest physical budget.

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
   * - Left for the macro select, forwarding select, tag and stale compare,
       outcome, the 17-bit score sum of a HIT and the write data select
     - 593

The stale compare is made as mate position < s − W, with s − W carried on the
request, so the read cycle holds one 32-bit compare and no adder besides the
score sum. The score sum forms its high half for both carries and selects it
by the low half's carry, and the result register holds the score's bits
inverted, as the full adders give them. The address
cycle before it has 818 ps (900 − 27 − 55 of derated setup), less the relay's
clock-to-output, for the bus select and the wire from the relay to the bank.

Relays
~~~~~~

The channel of the farthest pending bank is about 170 um beyond the edge of
the lane column, which is 70.0 um wide. Each lane has one request relay and
one return relay for both halves, so placement will put them near the lane
column, between the issue register and the banks on either side. The wire to
and from the farthest bank, up to about 240 um, then falls into two cycles
that hold little logic. On the way out it is the address cycle, which has 818 ps less
the relay's clock-to-output for the wire and the bus select. On the way back
it is the cycle after the read, which has the same time for the wire and the
steering of the result onto the lane's return relay. The read cycle itself
stays inside the bank's channel. No layout has been run with one relay per
lane yet, so the bank report of the next routed run must confirm the slack
out and back for the farthest bank.

One relay stage each way is enough, and the two cycles that this frees went to
the candidate register, so that allocation works from registers only, and to
writing the return into the ROB entry before the head slot takes it. The round
trip stays at 9 cycles, and the bench of commit d9b5e19 measures it at 9 for
every bank and macro.

Input rate
~~~~~~~~~~

With one request per lane and the whole beat held on a conflict, four requests
over 16 banks would take 1.349 cycles per beat, which is 2.97 records per
cycle before any other loss, and over 8 banks 1.648 cycles, which is 2.43. The
per-lane ROBs remove the hold, and the grant rule holds a request only behind
an older request to the same bank. The bench check of commit 7d3fb80, with
12 ROB entries, four-write queues of 6 entries and a 4-entry pending write
buffer, measured 3.135 records per cycle on a 4,000-record workload timed
from an idle block, and the cut to 8 pending banks (runs/18) brought that
figure to about 2.47.

An idle block runs faster than a full one, because its group sets are empty
and no stale occupant needs a close. The workload run therefore times the
rate after its first 500 beats (see `Verification`_). On commit 32ac2ce it
measures 2.430 records per cycle. The rate probe
(``tests/probes/sustained_rate.py``, outside CI) runs the same mix at other
seeds and spans, each timed after 500 beats (runs/31):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Streams
     - Commit 32ac2ce
     - Commit c711b1a
   * - seeds 1 to 8, 16,000 records each
     - 2.415 to 2.466, mean 2.438
     - 2.377 to 2.417, mean 2.392, 5 below 2.4
   * - seeds 1 to 8, 64,000 records each
     - 2.430 to 2.450, mean 2.442
     - 2.389 to 2.409, mean 2.398, 6 below 2.4

With ``--stalls`` the probe binds ``tests/probes/rate_stall_probe.sv``,
which counts, in the timed cycles, where the retire of the oldest heads
stops and why each group pipeline refuses the operation at its queue head.
Over the eight 16,000-record streams it gives (runs/31):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Share of the timed cycles
     - Commit 32ac2ce
     - Commit c711b1a
   * - input held (``rec_ready`` low)
     - 0.391
     - 0.402
   * - retire stops on a pending return
     - 0.371
     - 0.333
   * - retire stops on room in a group queue
     - 0.260
     - 0.301
   * - reverse pipeline refuses, result buffer full
     - 0.085
     - 0.081
   * - reverse pipeline refuses, mark queue full
     - 0.003
     - 0.068
   * - forward pipeline refuses, result buffer full
     - 0.068
     - 0.067

A group queue fills when its pipeline cannot take the operation at its head,
and retire then stops on the queue's credits. The third event of each mark
queue removes most of the refusals of the reverse pipelines for mark room
(`Group pipelines`_), and the remaining limits are the pending round trips
and the result buffers.

A stream in which every record makes a group operation is harder than the
workload's mix. The three sustained streams of the close delay probe hold
only ordinary paired-end templates, with no unmapped, secondary, QC-fail or
distant mates, and timed after beat 500 they run at 2.357 to 2.395 records
per cycle on commit 32ac2ce, against 2.305 to 2.357 on commit c711b1a
(runs/31). The 2.4 of the targets is met on the workload's mix, and not on
such a stream.

Pending bank port
~~~~~~~~~~~~~~~~~

At 3 records per cycle over 16 macros, a macro sees about 0.19 reads per cycle,
each followed by a buffered write, so its port is about 38% busy before
sweeper visits. Long runs to distinct sets of one macro fall to the slower
rate of `Write buffer`_.

Group bank port
~~~~~~~~~~~~~~~

A template without duplicates costs three accesses of the group macros. Its
registration and its pair operation each write an empty set, and its pair
group is read once when it closes. A presence-only key closes without a read.
At 3 records per cycle, 1.5 templates per cycle spread over 8 pipelines, which
is 0.19 templates per pipeline per cycle and 0.56 of each port. When an
operation must first close a stale occupant, or the first mate holds the
canonical end so that the pair operation reads a PRESENCE entry, a template
costs four or five accesses. Four for each template would give 0.75. A
duplicate costs two or three accesses, because its reads find the existing
key and a losing write is skipped. A stream of fragments alone costs two
accesses per record, or 0.75 of each port. The anchor list port takes about
two writes per template for openings and changes of kind, 0.38 of it, and one
more for each group that the sweeper closes. While records flow, the
workload run of commit 438e725 writes each list in about 0.39 of the cycles,
and the sweeper reads it in about 0.58 (`Anchor list`_). This is the tightest
throughput budget.

The workload run counts the enabled cycles of every group macro and anchor
list over its timed part, from beat 500 to the last record beat, and prints
them for each pipeline. On commit 32ac2ce, at 2.430 records per cycle, it
gives:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Port (pipelines)
     - Reads
     - Writes
     - Busy
   * - group macro (0 to 3, forward)
     - 0.102 to 0.110
     - 0.232 to 0.245
     - 0.334 to 0.355
   * - group macro (4 to 7, reverse)
     - 0.275 to 0.294
     - 0.248 to 0.263
     - 0.523 to 0.557
   * - anchor list (0 to 7)
     - 0.529 to 0.552
     - 0.410 to 0.436
     - 0.961 to 0.967

The highest figures are printed as ``FIGURE group_macro_busy_max`` 0.557 and
``FIGURE anchor_list_busy_max`` 0.967. The estimate above, 0.56 of each group
macro at 3 records per cycle, scales to about 0.45 at this rate. The forward
pipelines lie below it and the reverse ones above, because the canonical end
of most pairs is the reverse mate's 5' end. The reverse pipelines therefore
read their PAIR groups when these close, more than twice as often as the
forward pipelines, which hold the first mates' registrations, whose PRESENCE
keys close without a read. The anchor lists are written in about 0.42 of the
cycles, and the sweeper reads them in nearly all the other cycles, because it
reads whenever no list write is waiting. Their busy fraction therefore shows
the list writes and a sweeper that never idles, not a shortage of the port.

IR drop
~~~~~~~

The macros draw 24 x 2.5 mW + 8 x 1 mW = 68 mW. For the logic, the slow
library's clock-pin energy of a scan flip-flop is about 0.8 fJ per cycle, or
about 0.9 uW at 1.11 GHz, which was about 47 mW for the 51,854 flip-flops of
commit 7d3fb80 with no gating and is about 31 mW for the 34,375 of commit
05fbf40. The clock tree and the data logic are taken at about as much again,
so the planning figure for the logic was 95 mW and is now about 62 mW. The
grid below was sized for the earlier total of about 163 mW (about 260 mA at
0.63 V), which leaves margin at the present 130 mW or so. 3% of 0.63 V allows
18.9 mV of drop on each rail.

Outside the macros the cells draw about 1.7 uA/um2, or about 0.5 uA per um of
rail. The M1 and M2 rails in parallel have about 28 ohm per um, so with via
stacks to the M5 stripes every 10.8 um the drop along a rail stays under
0.2 mV. The rest of the allowance covers the via stacks and the M8 and M9
mesh. Each 256x128 macro draws about 4 mA through its M4 supply pins and M5
straps. The block is one level, so its 3% is measured from its M9 pins. The
chip grid that feeds those pins is outside this budget and its drop adds to
it. These figures are estimates. Sign-off's static analysis of the
signed-off layout, at the workload's power of 213.1 mW, takes the kit's
nominal 0.7 V and reads 1.99% (14.0 mV) on VDD at a clock buffer of a
macro and 2.36% (16.5 mV) on VSS at a clock leaf pad (runs/31). Without the
north band's VDD strap on M8 the same design read 3.41% (23.9 mV) on VDD in
the rows beside the record pins, where the drop rose smoothly from 5 mV at
y 125 um to 24 mV at y 140 um, above the last M8 strap. Doubling the pitch of
the M5 stripes nearly
doubled the drop in a trial on the placed design (runs/25), far more than
the rails' own share above. Most of the drop therefore lies in the via
stacks between the rails and the stripes, and the pitch cannot grow beyond
about 14 um within the 3%.

Threshold voltage
~~~~~~~~~~~~~~~~~

All flip-flops are LVT. Synthesis uses SLVT logic cells only where a path
needs them. The route and ECO repairs size and buffer cells after the clock
tree, so the share is counted on the ECO's layout too, which is handed off.
The signed-off build of commit 78ccc15 has 12.7% SLVT cells after placement,
16.9% after the clock tree and 19.5% of 149,189 cells on the ECO's layout,
within the 25% limit (runs/31). The ECO repairs setup to a margin of 13 ps,
which sign-off's extraction needs on clock gate paths, and that raises the
share on its layout.


Protocol models
---------------

Three Murphi models check the rules by which requests meet on one set: the
messages between the lanes, the pending banks, the group bank and the two
sweepers, the pending bank's read-modify-write pipeline, cycle by cycle, and
one group pipeline with its result buffer, cycle by cycle. ``make model``
runs all three outside CI. It generates each verifier with rumur
(Debian package ``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it
with four threads and a limit of five minutes. A counterexample, a deadlock
or a time-out fails the target.

Message model
~~~~~~~~~~~~~

The message model runs one shard of four records through two lanes, two
pending banks of one set each and one group bank of two sets, followed by the
end of shard. Each of the first three records is chosen freely when it is
accepted: paired, fragment or unchecked (unmapped, secondary, supplementary or
QC fail), its sort position, its 5' end, its mate position, its bank, one of
two tags and, for fragments, one of two libraries. A paired record that
completes a pair also chooses whether the index span is above 65,535, in
which case the pair leaves as a PAIR word with reason INDEX. The fourth record
is accepted at position 2 once the first three have retired, either as a
fragment or as a paired record that completes a pair. It moves the stream past
key 0, so that the sweeper or an operation can close a PAIR group whose count
of unpaired mates is above zero before the end of shard, and it lets a second
pair meet a key. Neither is possible with three records. Every step is a
separate event, so the model covers every order in which the units can act,
except where `What the models leave out`_ says otherwise:

* acceptance and decode at a lane,
* a grant, which places the request or sweeper visit in the bank's queue,
* the bank access, which returns the outcome to the lane,
* retirement in record order, which queues the group operations,
* the group bank's read and, as a later event, its write,
* the group sweeper's list read, its judgment into the close register and,
  as later events, the close and the list write,
* the drain of both sides at the end of shard and the answer.

Requests reach the banks in grant order, because the latency of the pending
path is fixed. The anchor list is a table of its own, with the valid bit in
each entry, and the sweeper reads nothing else. An opening and a sweeper
close load the list write register. Its write lands before the
next decide and ahead of every sweeper read, as it does one cycle later in
the pipeline, so a set can close, have its list entry written and open again
in consecutive cycles. A list read is killed while an operation on its set is
in the pipeline or when one enters it, and when a sweeper close of its set is
decided before the read is judged. A listed close that finds the close
register busy is dropped and can be read again. While the group bank holds
an operation or the sweeper holds a list write, a list read or a close, the
lanes, the pending side and retirement wait. The group side drains
through the sweeper, which takes every listed set as stale once no operation
is left, so the answer waits for the list as well as for the valid bits.
Alongside the design, the model runs a sequential reference
that applies each record completely, in record order, as it is accepted, with
stale occupants closed or evicted only on the spot and everything closed at
the end of shard.

The group entries of the design and of the reference both hold the count of
unpaired mates and follow `Spilled pairs beside an on-chip pair`_. Every
record is on the forward strand, so the canonical end is the larger position,
and equal positions make both ends canonical. The outcome of a record in the
model separates a record that left apart from its mate (a RECORD word with
reason COLLISION, a PARKED word or a PAIR word with reason INDEX) from a
winner sent in an UNPAIRED word and from the other spill words, so the
comparison with the reference covers the count as well.

For the count checks the model follows each name hash (bank and tag). Two
paired records of one name hash whose 5' end and mate position are swapped are
the two mates of one template. A template leaves unpaired when one of its
records leaves apart from its mate in one of those three words. Any other
paired record with that name hash makes the hash shared, and the three count
invariants below then no longer hold (see `Decisions`_). The model stops them
for the rest of that shard and goes on with every other check. Apart from the
count flag of the operations, the model keeps its own record of the mates that
each key must count, so that the count is checked against the rule and not
against the flag.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Form
   * - Ownership: a record that has not left is answered for by exactly one
       place (lane, parked entry, queued operation, group winner), and a
       record that has left by none
     - invariant
   * - A record leaves once
     - assertion at every mark and spill
   * - The outcome of every record (kept, duplicate, sent as an UNPAIRED
       winner, spilled apart from its mate, or other spill) equals the
       reference, and so does the number of notices
     - invariant, and at the answer
   * - Each pending bank receives requests in record order
     - assertion
   * - A sweeper never evicts a mate that a request in flight would hit, and
       never closes a group that an operation in flight would join
     - assertion at every eviction and close
   * - The retired position never passes the stream position
     - invariant
   * - The valid bit and anchor of every list entry equal those of its set
       while no list write waits
     - invariant
   * - A sweeper close finds its set open
     - assertion at every close
   * - Results return to a lane in issue order, and no request reaches a bank
       during the drain
     - assertion
   * - Every state reaches the end of shard answer
     - deadlock check; every rule except the final one makes progress, but
       for a list read that the busy close register refuses, and the close
       in that register is then enabled. A state without an enabled rule is
       therefore the only way to stop short
   * - No PAIR group closes with marks while a template of its key and
       signature leaves unpaired. Templates with both mates in the shard and
       a lone mate at its canonical end are checked
     - invariant, while no name hash is shared
   * - The count of a key equals the number of mates that registered there at
       their canonical end after parking, colliding or an INDEX spill, and
       whose pair has not since been taken on chip
     - invariant, while no name hash is shared
   * - Every mate so counted is parked, in flight or gone in a spill word, so
       no count exceeds the counted mates in flight or left unpaired
     - invariant, while no name hash is shared
   * - A pair takes off a mate at a count of zero only where a name hash is
       shared, and the count then stays at zero
     - assertion
   * - The sweeper, an operation on the spot and the drain each send a winner
       in an UNPAIRED word. A pair takes off at a count of zero, leaves for
       its signature, loses, and replaces a winner
     - cover; a cover that is never reached fails the run
   * - A sweeper close kills a list read of its set, and an operation takes
       a set whose sweeper close waits for its list write
     - cover

Pipeline model
~~~~~~~~~~~~~~

The pipeline model is one pending bank at full depth: the issue register, the
request relay, the bank request register, the two single-port macros and the
two-entry write buffer. It has three sets, two in one macro and one in the
other, so that a third set can meet a full buffer and a read in one macro can
let a younger write to the other drain. One rule is one clock cycle. In each
cycle a lane request may join the head of the allocator queue, a sweeper visit
may be offered, and the access that completes either parks one of two values,
clears its set or leaves the occupant unchanged. Every access writes its set,
so these three stand for every outcome.

The allocator keeps its own copy of the grants in flight and of the buffer's
entries, their sets and their age order. A grant in cycle *G* reads on edge
*G* + 3 and loads its write on edge *G* + 4. Before it grants, the allocator
plays its copy forward over the writes already in flight and over the reads
on edges *G* + 1 to *G* + 3, its own included. The grant is withheld unless
every write in flight fits on the way. Its own write is checked by the next
grant, whose read falls on edge *G* + 4. A sweeper visit is granted only in a
cycle without a lane request, when the copy is empty and no write is in
flight.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Check
     - Form
   * - Every read, after forwarding from the buffer, returns the newest value
       of its set (the value of the last access to complete, which is the last
       one granted, because accesses complete in grant order)
     - assertion
   * - The buffer never overflows
     - assertion
   * - The allocator's copy equals the buffer, entry for entry
     - invariant
   * - A run of lane requests on one set is never held back, and a request is
       never held back while the buffer and the writes in flight hold fewer
       than two sets
     - assertion
   * - A lane request waits at most two cycles
     - invariant

The pipeline has no stall, so the fixed latency holds exactly when every
write finds room and every read finds the port free. Both are checked.

Group pipeline model
~~~~~~~~~~~~~~~~~~~~

The group pipeline model is one ``dup_group_bank`` as the RTL builds it: the
issue from the queue head or the close register, the decide stage with its
hold, the macro and its read data, the valid bits, the two-entry result
buffer with its merging, forwarding from the head and draining, the
three-event mark queue, the close on the spot of a PAIR group with unpaired
mates and its read again, the anchor list with its write register, and the
list read with its kill. One rule is one clock cycle, and the macro and the
list return their data in the cycle after the address. In each cycle the
mark port and the spill port are ready or not, and the sweeper reads one set
or none.

Up to four operations reach the queue head in record order, each in one of
20 forms, and the head may stay empty in any cycle. With W = 1 three keys
share two sets: positions 0 and 3 in set 0, which differ in the anchor bits
as keys 1,024 apart do, and position 1 in set 1. An operation at position 3
has a sort position past the window of position 0, and so has one at
position 1 that follows it, so an operation at position 3 closes a group at
position 0 on the spot. A pair operation at position 3 may also come early,
as the pair of a shared name hash can, and a live group at position 0 of the
same library then refuses it. Later operations at position 0 are refused by
a group that it opens, so every kind of refusal is met with one library. R
passes the window of position 0 once no earlier operation waits at the head
or in the decide stage. The drain starts once the head is empty, while the
decide stage and the buffer may still hold work, as ``close_all`` does in
the RTL.

Beside the pipeline, a sequential model applies each operation completely,
by the table in `Group operations`_, in the cycle in which the decide stage
applies it. It closes a group on the spot by its own judgment, and where the
sweeper closes one, it checks that the group is open and stale against R, or
that the drain has started, and closes it too. The outcome of every record,
which is a mark with its duplicate bit or a spill word with its kind and
reason, must be the same in both.

.. list-table:: Group pipeline model checks
   :header-rows: 1

   * - Check
     - Form
   * - Every entry that the decide stage uses, after forwarding, equals the
       sequential model's entry of its set, count included, and comes from a
       read of the last cycle
     - assertion
   * - The newest entry of every set (the valid bit, then the youngest
       buffered write of the set, then the macro) equals the sequential
       model's
     - invariant
   * - A pair read again after a close on the spot equals the pair that
       closed, count included
     - assertion
   * - A record leaves once, and its outcome equals the sequential model's
     - assertion at every mark and spill, invariant, and at the end
   * - A sweeper close finds its group open and stale, and the kind in the
       list equals the entry's
     - assertion
   * - The assertions of the RTL. A decided stage finds at most one result,
       and only on the head. The forwarding hits of a stage with current
       data are those of its set. A set listed as open is valid. A close on
       the spot finds no other one waiting and puts its write into an entry
       of its own. A closed pair waits only beside its write and is captured
       beside it alone
     - assertion
   * - No issue overwrites a held stage, and the result buffer and the mark
       queue never overflow
     - assertion
   * - Every state reaches the end of shard, with every set closed and the
       pipeline idle
     - liveness
   * - A close on the spot finds its pair's count in a buffered write, and
       finds a spill at the head. A sweeper close finds its pair's count in
       a buffered write. A write merges into a buffered write. An operation,
       also one on the set of the closed pair, is held while the pair is
       read again, and a held operation reads its set again
     - cover; a cover that is never reached fails the run

When a close on the spot finds the count of its pair in a buffered write,
that write is at the head and drains to the macro in the same cycle, because
the room rule lets nothing issue then and no stage is held. A probe assertion
held over the whole state space and is not kept. The read again therefore
waits only behind a spill at the head. Merging the closing operation's write
into that buffered write would lose nothing at this size, since the drain
writes the closed pair in the same cycle, and only the RTL's assertion that
the write takes an entry of its own notices the change. The RTL gives it an
entry of its own, as `Unpaired mates`_ states.

The liveness check was seen to fail on a probe that reads the closed pair
again only from an empty buffer, which never comes, with a trace of 14 rules.

Results
~~~~~~~

.. list-table:: Model runs of ``make model`` on commit 32ac2ce (four threads)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - messages
     - 2 lanes, 4 records (the fourth at position 2 after the others
       retire), 2 pending banks of 1 set, 1 group bank of 2 sets, W = 1,
       positions 0 to 2
     - 18,175,459
     - 205 s
     - no error, every cover reached
   * - pipeline
     - 1 bank, 2-entry buffer, 2 macros, 3 sets
     - 649,316
     - 46 s
     - no error
   * - group
     - 1 group pipeline, 2-entry result buffer, 3-event mark queue, 2 sets,
       3 keys, 4 operations of 20 forms, W = 1
     - 3,736,896
     - 147 s
     - no error, every cover reached

``make model`` runs the models with four threads, and ``MODEL_THREADS``
changes that. The three runs of the table took 7 min 11 s together while
other jobs shared the machine (load average 2 to 4 on 15 cores). The message
model's earlier runs on commit f21936d took 224 s and 48 s for the pipeline
model, at a load average of 5 to 9, and a run of the message model alone took
238 s at the top of that range. Its margin to the limit of five minutes is
therefore about a fifth and can vanish on a busier machine. Commit bfdaede
had 22,489,151 states and took 676 s with two threads. Without the hold on
the lanes while the group bank holds an operation or the sweeper holds a
close, it had 21,106,905 states and took 279 s with four threads. The cuts
were weighed by their states, as listed below. Runs marked with a lower bound
were stopped before the end, but each of these cuts saves too little to pay.

.. list-table:: Cuts of the message model weighed (commit bfdaede as the base)
   :header-rows: 1

   * - Cut
     - States
   * - none
     - 22,489,151
   * - no list write at a change of kind
     - above 16,190,000
   * - the lanes, the pending side and retirement wait during a list write or
       a list read, and no list write at a change of kind
     - 21,106,905
   * - as above, with fragments in library 0 and lanes of two records
     - 20,800,343
   * - the lanes, the pending side and retirement wait also while the group
       bank holds an operation or the sweeper a close, and no list write at a
       change of kind (commit f21936d)
     - 18,175,459
   * - no list write at a change of kind, fragments in library 0, lanes of
       two records and one message in the pending path
     - above 14,210,000

Exhaustive symmetry reduction was slower for each state and was stopped as
well. Merging the list read with its judgment was not tried, because it leaves
no cycle in which a close can meet a read of its set, and the read kill is
then never exercised.

Four faults in the sweeper's list handling were seeded in copies of commit
f21936d and run with one thread each, four at a time. The checker catches
every one:

.. list-table:: Seeded faults in the message model
   :header-rows: 1

   * - Fault
     - Check that fails
     - States
     - Time
   * - No kill of a list read when a close of its set is decided
     - a sweeper close finds its set open
     - 5,097,658
     - 252 s
   * - Sweeper reads ahead of the list write
     - a sweeper close finds its set open
     - 5,097,729
     - 253 s
   * - A sweeper close leaves its list entry open
     - the list agrees with the valid bits
     - 3,777,104
     - 183 s
   * - A close is not dropped for an operation in the pipeline at the list
       read (``DROP_CLOSE_FOR_PIPELINE_OP`` false)
     - a record leaves once
     - 5,101,966
     - 253 s

The count checks were tried against five changes to the rule: registrations
that never count, a take-off by every pair, no count after an INDEX spill, a
take-off by a pair spilled for its signature, and marks from a closing group
whatever its count. With the assertion on take-offs at zero left out, because
it catches the first two by itself, each change failed a count invariant
within 71 s. With shared name hashes included, the first and the third count
invariant fail with the traces given in `Decisions`_.

The group pipeline model with every field of an operation free had passed
41,860,000 states when it was stopped at 600 s. Trials before commit 096ef87
brought it down in steps: 20 forms of operation and list reads only of sets
that are listed as open and stale gave 7,591,251 states, one event for the
end of the stream and the start of the drain gave 6,484,288, and replacing
every outcome on which both sides agree with one value gave 3,522,981. Most
of the run is the final liveness proof, which rumur runs on one thread.

Three rules of the group pipeline have a constant at the top of the model.
Each was set to false in a copy of commit 1ae5e55 and run with four threads,
and the checker fails within 3 s. The threads reach states in a different
order in each run, so a trace can differ from run to run, and the lengths
below are those of one run. A trace counts the rules fired, the arrival of
each operation at the queue head included, and the clock cycles among them.

.. list-table:: Seeded faults in the group pipeline model
   :header-rows: 1
   :widths: 30 50 20

   * - Constant set to false
     - Check that fails, and the trace
     - Trace
   * - ``FORWARD_TO_CLOSE``: a close on the spot judges the occupant from
       the macro alone
     - read misses the newest entry of its set. An operation opens position
       0, and a registration at position 3 closes the group on the spot while
       the opening write still waits in the buffer.
     - 5 rules, 3 cycles
   * - ``HOLD_BEHIND_CLOSE``: the operation that issued in the cycle of a
       close on the spot goes on
     - result buffer overflows. A pair and a counted registration at
       position 0, and a registration at position 3 that closes the pair on
       the spot. An operation at position 1, issued in the same cycle, takes
       the entry that the pair's spill needs.
     - 12 rules, 8 cycles
   * - ``READ_AGAIN_AFTER_DRAIN``: the closed pair is read again at once
     - result buffer overflows. A counted registration and a pair at
       position 0, a pair of the other signature whose spill waits at the
       head, and a registration at position 3 that closes the pair on the
       spot. The read again takes the set of the spill, and the capture
       finds no free entry.
     - 13 rules, 9 cycles

With the check that fails first left out of a copy, each fault fails a check
of the outcome or of the newest entry. Without forwarding to the close, the
trace is the case of design review D37: a pair opens position
0, a counted registration joins it, and while the registration's write waits
in the buffer, a registration at position 3 closes the pair on the spot from
the macro. The pair is marked, where the sequential model sends it to the
host as an UNPAIRED word (outcome invariant, 8 rules, 5 cycles). The other
two faults fail the invariant on the newest entry (12 rules and 8 cycles,
and 13 rules and 9 cycles, where another run gave 15 rules).

Rules that the models fixed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the rules failed in four places. The models now check
the rules below. A constant at the top of each model restores the first
version, and the checker then prints the trace given here.

**A bank grants the oldest waiting record for it in any lane.** When each
bank granted only the oldest among the lanes' next requests, a request behind
a lane's blocked head could be overtaken. Trace: R0 (lane 1, bank 0), R1
(lane 1, bank 1, tag A), R2 (lane 0, bank 1, tag B). Lane 0 offers R2 while
lane 1 still offers R0, so bank 1 grants R2 before R1. R2 parks and R1 is
spilled as a collision, where the specification parks R1 and spills R2. At
full size this needs no back-pressure: four records of one beat to one bank
hold lane 3 for three cycles, while lane 0 sends a later record to a second
bank. A lane must therefore offer, for every bank, the sequence number of its
oldest request that waits for that bank, and a bank grants a lane's next
request only when no other lane offers an older one for the same bank.

**The retired position is never ahead of the stream position.** Unchecked
records carry a sort position that is never compared with the stream. When
such a record was the only one in flight, the retired position took its value.
Trace: fragment F (sort 0, 5' end 0), unchecked record U (sort 2). F retires
and opens its group. With U alone in flight the retired position is 2, so the
sweeper closes F (0 + W < 2) and marks it kept. Paired record P (sort 0, 5'
end 0) then registers at F's end, which makes F a duplicate in the reference.
The same trace with a parked mate evicts the mate before its partner arrives.
The retired position is the minimum of the stream position and the sort
positions of the records and group operations in flight.

**A sweeper close is dropped if an operation on its set is in the bank
pipeline at the list read, or enters it before the close.** Dropping the close
only for operations that enter after the list read left a window. Trace:
fragment F1 (5' end 0) opens set 0. Fragment F2 (5' end 2, sort 2, the same set
as F1) reads the set and finds F1 stale. The sweeper then reads the list, sees
F1 stale and closes it, marking F1. F2 writes, closes F1 on the spot from its
earlier read, and marks F1 again.

**A grant is checked against every write in flight, not only its own.** A
grant's read takes away the drain on that edge, which an earlier write may
need. Sweeper visits were granted on an empty buffer without a check, so their
writes can be in flight when a lane request arrives. Trace, with sets 0 and 1
in macro 0 and set 2 in macro 1: on an idle bank, visits to sets 0, 1, 0 and 2
are granted in cycles 1 to 4, because their writes load only from edge 5 on. A
lane request to set 0 arrives in cycle 4. Set 0 will be buffered, so a check of
its own write grants it in cycle 5. On edge 7 the read of the visit to set 2
drains set 0, and the second write to set 0 takes a new entry. The lane
request's read on edge 8 then leaves neither entry free to drain, and the
visit's write to set 2 meets a full buffer. An idle bank walks its sets in
this way in every sweep, so sparse traffic can meet it. The check of the
writes in flight, and visits only to a bank with none, close it.

Decisions
~~~~~~~~~

These points were open in the rules and are fixed by the models:

* A write whose set is the entry that drains on the same edge takes a new
  entry. Merging into the draining entry loses the write.
* A lane request can wait two cycles, not one, when a completing write takes
  a new entry for the set that has just drained. The stated rate of one
  request in two cycles applies to runs of distinct sets.
* A long index span is a choice of the record that completes the pair, made
  when it is accepted, because the reference decides the record then.
* The count invariants are checked only while no name hash is shared, because
  a shared hash breaks them. A pair of a shared name hash can take off a count
  that another template's mate added at the same key, and that mate can then
  leave unpaired beside a winner of its signature that leaves with marks.
  Trace: R0 (5' end 1, mate 1, hash A) parks and counts at key 1. R1 (5' end
  0, mate 2, hash B) parks. R2 (5' end 1, mate 1, hash B) hits R1, and the
  pair goes to key 1 with other delta 0, the signature of R0's template. It
  takes one off, because R2's mate position is the canonical end. At the end
  of shard key 1 closes with a count of zero and marks R1 and R2 kept, while
  R0 leaves as a PARKED word. A key can also keep a count for a mate that
  paired on chip at another key, and then sends its winner to the host
  although no mate of its signature left unpaired. Trace: R0 (5' end 0, mate
  0, hash A) parks and counts at key 0. R1 (5' end 1, mate 0, hash A) hits R0,
  and the pair goes to key 1 and takes nothing off, because R1's mate position
  is not the canonical end. Key 0 keeps a count of one. Both follow from
  treating two templates with one name hash as one template, and the outcomes
  equal the reference model's.
* A grant need not find room for its own write. Its write loads on the edge
  of the next grant's read, and that grant's check of the writes in flight
  keeps a drain free for it. This gives the two-entry buffer the burst of
  three that a check of the own write alone would give only with three
  entries.
* An entry of a COLLISION or VISIT_KEEP that does not merge only marks its
  set, because the macro already holds the occupant. Such an entry drains
  without an access, and a read of its set passes the macro data through.
* The reason of a parked-mate spill word (STALE, SWEEP or DRAIN) depends on
  when the sweeper passes, so the testbench must compare these words without
  their reason bits. The record in the word, and the count in
  ``spills_pending``, do not depend on it.
* A group operation reads the valid bit and the entry in one cycle and writes
  them in a later one. A close by the sweeper in between is what the drop
  rule above prevents.

Directed tests
~~~~~~~~~~~~~~

Each counterexample becomes a testbench case. Positions are in bases, W is
the reset value of 384, and every record not named otherwise is a paired
record with a mapped mate on the forward strand in library 0, with a sort
offset of 0. The count checks found no counterexample. The two traces of
shared name hashes under `Decisions`_ give the outcomes of the reference
model, so they have no case here.

.. list-table:: Directed tests from the models
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - bank order
     - Beat 0: four records, all bank 0, distinct sets and tags, position
       10,000, mate 10,500. Beat 1: lane 3 only, X, bank 1, set 0x00, tag 1,
       position 10,001, mate 10,200. Beat 2: lane 0 only, Y, bank 1, set 0x00,
       tag 2, position 10,002, mate 10,300. No idle cycles. End of shard.
     - X parks and leaves at the end of shard as a parked-mate spill. Y is
       spilled as a collision.
   * - retired position
     - Beat 0: A, bank 2, set 0x10, tag 1, position 20,000, mate 20,100, and
       in lane 1 fragment F (not paired), position 20,100. Then hold
       ``mark_ready`` low. Beat 1: status request. Beat 2: status request whose
       ignored position bits hold 30,000. Beat 3: unmapped record U, position
       30,000. Wait 600 cycles. Raise ``mark_ready``, and after both answers
       send B, same name hash as A, position 20,100, mate 20,000. End of shard.
     - A and B are marked as a pair, both with duplicate bit 0. F is marked
       duplicate. No parked-mate spill for A.
   * - close on the spot
     - For k = 0 to 255: fragment at position 100,000 + 2,048k, then fragment
       at 101,024 + 2,048k (same group bank and set), each in its own beat,
       with k mod 16 idle cycles before the second.
     - Every fragment gets exactly one mark with duplicate bit 0.
   * - writes in flight
     - After the init sweep, leave the block idle for 300 cycles, so that the
       sweepers walk every bank. Then send one record to each set of bank 0 in
       turn, one per beat, with idle gaps stepping through 0 to 15 cycles.
       End of shard.
     - Outcomes match the reference model, and the bank's write buffer never
       overflows (an assertion in the pending bank, because the testbench
       cannot see the sweeper's position).

The testbench also has directed tests of its own, which the table below
lists. The count units take the same defaults, and each sits 2,000 bases
above the last around a key K of one group pipeline. An on-chip pair T opens K
with its other end 170 to 405 bases lower, and one more record at K decides
whether T closes with two marks or as a PAIR word with reason UNPAIRED. The
meeting groups send back-to-back beats of four records to one pending bank. Of
each group one record collides with a mate parked before it, and its
RECORD word gives its completion edge, which is its spill latency less the
lane's WINDOW spill latency, plus one. The other records park or complete,
because spill words that follow each other closely leave at the spill port's
own pace. Two guard beats to the other banks come just before each group, so
that every lane holds a request and no sweeper visit reaches the measured
bank.

.. list-table:: Directed tests of the testbench
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - count rule in every lane (``directed_group``)
     - For each lane, nine units in which that lane carries the deciding
       record: a lone mate at K that parks, one that collides, one whose pair
       leaves with reason INDEX, one that evicts a stale occupant, a pair with
       equal ends at K alone, a pair whose canonical mate parks first and is
       completed from the other end, an INSERT spill at K, a mate at K whose
       other end is higher, and a pair at K with an other delta 20 bases
       shorter than T's. The first, third, fifth, seventh and ninth units are
       closed on the spot by a fragment at K + 1,024, the others by the
       sweeper.
     - The first four send T as an UNPAIRED word. The equal-ends pair and T
       beside the other five close with marks, the completed pair of the
       sixth unit loses to T, and the pair of the ninth leaves as a PAIR word
       with reason SIGNATURE.
   * - lane spills and marks (``directed_group``)
     - In each lane, twice: an INSERT spill, an unmapped, a secondary and a
       QC-failed record, a forward WINDOW spill at offset 385, a reverse one
       at offset −390, and an UNSORTED record. The first time the fields set
       many bits (library 0xB7, quality 0xDB6D, first-mate flag, a name hash
       of all ones), the second time few.
     - RECORD words with reasons INSERT, WINDOW and UNSORTED, and three marks
       with duplicate bit 0, in each lane.
   * - refusals in every group pipeline (``directed_group``)
     - For each pipeline, a fragment of library 0x11 opens K. Then library
       0xEE sends a fragment, a pair and a lone mate at K, each in its own
       lane, and a fragment of library 0x11 at K + 1,024 closes K.
     - A FRAGMENT word and a PAIR word, both with reason REFUSED, and a
       NOTICE, in each pipeline. The fragment of library 0x11 is marked with
       duplicate bit 0.
   * - counted closes in every group pipeline (``directed_group``)
     - For each of the eight pipelines, two lone parked mates at K closed on
       the spot, one with fields that set most bits (library 0xA5, 0x5A or
       0xFF, qualities 65,535 and 65,000, index delta 0xF0F0) and one with few
       (library 0, qualities 1 and 2, index delta 0x0F0F), and a collision at
       K closed by the sweeper. Then one counted pair in every pipeline within
       115 bases, closed by the drain. A second shard repeats parks,
       collisions, INDEX pairs and equal ends in every pipeline from position
       0x5FFFC000 and ends with the same drain. The low halves of the indices
       are random.
     - 80 UNPAIRED words, each with its winner's indices and score. The first
       shard crosses position 393,216, where sort positions first differ in
       bit 17.
   * - requests that meet (``rtt``)
     - In each of the eight pending banks: four records of one beat with the
       macros alternating (the fourth measured), four with the first three in
       one macro (the third and then the fourth measured), two beats to one macro (the fifth and
       eighth measured), two beats with the macros alternating (the sixth and
       eighth measured), in each macro a run of four and a run of eight to one
       set, in which mates park and are completed in turn and the last record
       collides, and in each macro a run of four to one set followed by a beat
       to four distinct sets, with the second and the sixth record measured.
     - Completion edges 12, 11, 13, 15, 21, 14, 16, 12, 16, and 10 and 14.
       The interface states these for an empty buffer and no sweeper visit
       just before, except the last pair, which follows from the rules in
       `Write buffer`_.
   * - mark latency in every group pipeline (``rtt``)
     - In an idle block, for each pipeline in turn, a fragment whose mark is
       decided by a group operation, after one decided in pipeline 0.
     - Each mark leaves 10 cycles after its record is accepted, as the
       interface gives for an idle block.
   * - refused pairs through every transport slot (``directed_group``)
     - Library 0xEE pairs with other deltas of 128 to 255 at keys of every
       pipeline, four retiring in one cycle, the beat repeated after one more
       operation so that transport slot 3 meets both halves of every queue.
     - PAIR words with reason REFUSED whose other positions carry bit 7 of
       the other delta.
   * - drain after a join (``directed_group``)
     - A last shard in which each pipeline holds one group and its last
       operation joins that group before the drain.
     - Every group closes in the drain, with its marks.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model runs at the smallest size at which every kind of request
meets another. It leaves out the following:

* Four lanes, 16 pending banks and 8 group banks. Two lanes and two banks are
  enough for the order trace above, which also has a four-lane form.
* Reverse strands. A record's own end lies at most W behind its sort
  position, and ends ahead of it occur only as mate ends. The strand
  therefore never decides which end of a pair is canonical.
* Scores. Every quality is equal, so every comparison falls to the tie rule.
  The score arithmetic is checked by the reference model and the testbench.
* Pairs of a second library. Fragments take either library, which covers the
  refusal of fragments, registrations and pairs.
* With two group sets at W = 1, keys two bases apart share a set, so the model
  also meets refusals of another position. The full design cannot meet these,
  because 1,024 > 2W, and they take the same path as other refusals.
* Spills at the lane (unsorted, window, insert), configuration writes, status
  requests, a second shard and the reset of the stream position. None of
  these spills makes a counting registration, so the count has no path
  through them.
* A free fourth record. One accepted at any time, or one that could be any
  paired record at position 2, ran past five minutes. Two pairs therefore
  meet only at key 2, where the fourth record's pair goes, and a group closes
  early with a count above zero only at key 0.
* The count's limit of 16,383. At most three records count.
* Shared name hashes in the count invariants (see `Decisions`_). The
  comparison with the reference still covers them.
* The eviction FIFOs and their credits, the return buses, and back-pressure on
  the mark and spill ports. Evicted mates leave at once.
* The register delay of the retired position. A delayed value is never
  larger than the current one, so it can only hold a sweeper back.
* Normal sweeper visits to a mate that is not yet stale, and list reads of a
  set that is listed as closed or not yet stale, which change nothing.
* The order in which the group sweeper walks its blocks and stops at the
  block that R − W has reached. Any set that is listed as open and stale can
  be read at any time, which covers the reads again at that block.
* The kind in a list entry and the list write at a change of kind. The
  entry holds only the valid bit and the anchor, which that write leaves as
  they are, so it could only delay a decide or a list read by one cycle.
* Lane, pending and retirement events in a cycle in which the group bank
  holds an operation or the sweeper holds a list write, a list read or a
  close. Those events reach the group side only through the operation queue
  and the retired position, and the steps of the group side still meet in
  every order.
* More than one operation in the group bank pipeline at a time, so the group
  bank's own forwarding is not checked.

The group pipeline model leaves out the following:

* The queue and the transport. One head register stands for them, and it can
  take an operation in any cycle after the last one left it.
* More than four operations. An operation that opens a set whose closed
  group still has a write in the buffer needs five and is not reached, so
  the merge of the new entry into that write is not checked.
* Libraries, reverse strands and the other pipelines. One library at two
  positions of a set meets every refusal, and keys 1,024 apart differ only
  in the anchor bits, which the model keeps as one bit.
* Most scores and index orders. Fragments take two scores at position 0
  only, a better pair keeps the signature, and an operation's index is its
  place in the stream, so an equal score always goes to the older one. Other
  scores are left to the testbench, which compares every outcome with the
  reference model.
* The count's limit of 16,383, and the widths of the entry fields.
* The sweeper's walk over blocks of eight sets. A set that is listed as open
  and stale can be read in any cycle, and reads that change nothing are left
  out.
* How R is formed. It passes position 0 in any cycle once it may, and the
  list judgment takes it a cycle late through the pipeline's own register.
* The merger and the spill unit beyond their ready signals, the init sweep
  and reset.

The pipeline model leaves out the data of the entry (two values stand for it),
the outcome logic, the return path after the result register, the order of the
sweeper's visits (any set may be visited in any cycle), reset and the init
sweep. It has a second set in one macro only. With two sets in each macro the
check ran past five minutes.


Verification
------------

The testbench is written from this document and the interface, and compares
the outcome of each record with the reference model. Marks and spill words are
compared as sets, and PARKED words without their reason field. Each run
checks that no port offers or accepts a transfer in reset or in the init
sweep.

The workload run sends 16,000 records of 150-base paired reads at 30x
coverage (one record every 5 bases, over 88,000 bases) with W at its reset
value of 384, in which 15% of
templates are duplicates of an earlier one, 4% have one mate unmapped, 1% are
QC fail, 1% have their mate on another chromosome, about 3% of records are
secondary or supplementary, 10% of templates are in a second library, and 0.5%
of reverse reads have a sort offset of −344 to −384 and 0.1% one of −385 to
−424, while ``mark_ready`` and ``spill_ready`` are held at 1. Beats go back to
back from the first accepting edge. The rate and the group port loads are
timed from the first accepting edge after beat 500, when the block is full,
to the last record beat, so they give the sustained rate and not that of an
idle block.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Run
     - Checks
     - Figures (bench check of commit 32ac2ce)
   * - ``+test=workload``
     - sustained paired-end stream at full rate, outcomes, activity for power,
       busy fraction of every group macro and anchor list
     - ``FIGURE records_per_cycle`` 2.430, ``FIGURE group_macro_busy_max``
       0.557 and ``FIGURE anchor_list_busy_max`` 0.967 (commit 32ac2ce)
   * - ``+test=rtt``
     - round trip to every bank and macro in an idle block, the completion
       edges of requests that meet at each bank (see `Directed tests`_), and
       the close bounds of `Group close bounds`_, and the mark latency of
       every group pipeline
     - ``FIGURE pending_rtt_max_cycles`` 9, ``FIGURE pending_rtt_min_cycles``
       9, ``FIGURE close_after_stream_cycles`` 38, ``FIGURE
       walk_close_cycles`` 61, ``FIGURE sweep_close_cycles`` 117, ``FIGURE
       group_mark_max_cycles`` 10
   * - ``+test=reset``
     - reset in mid-traffic at every cycle of the round trip, in the drain and
       in the init sweep, at the minimum length, from an unknown start state,
       and an access in the first cycle after release
     -
   * - ``+test=backpressure``
     - random ``mark_ready`` and ``spill_ready``, outcomes unchanged
     -
   * - ``+test=directed_pending``
     - the pending cases of the design review and of the interface's meeting
       points
     -
   * - ``+test=directed_group``
     - the group cases of the design review and of the interface's meeting
       points, and the count rule in every lane and every group pipeline
       (see `Directed tests`_)
     -
   * - ``+test=random``
     - random streams against the model, once with long stalls on the output
       ports. The stream crosses position 393,216.
     -
   * - ``+test=smoke``
     - a short stream with a status request and an end of shard
     -
   * - ``+test=directed_retire +hold_status=400``
     - status answers held at the mark port, so that records wait in the
       lanes behind a status request and the retired position, the reorder
       buffer and the group transport are exercised while they wait
     -
   * - ``+test=models +idle_start=300 +hold_marks=600``
     - the directed tests from the protocol models
     -
   * - ``+test=sweeper``
     - the four sweeper bounds of `Group close bounds`_: groups that R − W
       laps, a stale set refused at the end of a sweeper block, groups
       that R − W passes in the block where their sweeper stops, and steps
       of R − W inside that block
     - ``FIGURE lap_close_cycles`` 343, ``FIGURE
       block_end_close_cycles`` 57, ``FIGURE frontier_close_cycles`` 44 and
       ``FIGURE frontier_step_close_cycles`` 23

``make powerup``, which ``make test`` also runs, starts the block from 60
random states of its registers and memories, one seed a run
(``+test=powerup``). Each run holds ``rst_n`` low for the minimum of 4
cycles, offers four pending requests at edge 263 after release, the first
accepting edge, and one more request after them, and ends the shard. The
block's assertions are held off until the reset has been sampled, and every
one must hold from then on. All 60 runs pass on the RTL of commit 32ac2ce
(runs/31).

Group close bounds
~~~~~~~~~~~~~~~~~~

The interface leaves the time of a close free, so the outcomes alone cannot
show a close that comes late. The rtt run therefore checks three bounds on the
mark of a group close, after its other steps and before its end of shard.
All three use fragments with the same quality, so the first record of a key wins
and leaves with duplicate bit 0 when its group closes, and every later one is
marked at once.

The first bound covers a close that the sweeper decides while operations fill
its pipeline. The run opens one fragment group in every pipeline, then sends
400 fragments of one key of pipeline 4 in back-to-back beats, which moves
R − W past the lone group of pipeline 4 while that pipeline takes an operation
in most cycles. The close waits in the close register until the pipeline has a
free cycle, and must not be dropped for an operation on another set. Its mark
must leave within 120 cycles of the last beat, which covers the operations
still in the lanes, the transport and the queue (38 cycles on commit
32ac2ce). A close that is dropped instead waits for the next pass, which this
stream never brings.

The other two bounds cover R and the sweepers after traffic stops. Two
WINDOW spills far ahead raise the stream position without a group operation
or a pending request, so nothing holds R back. With nothing in flight both
generations of the group side are empty two cycles after the last operation,
and R follows the stream position through its two register stages.

The first spill passes every open group by W. Four groups that were opened
just before it in neighbouring sets of block 26 of pipeline 4 are not stale
until then, and the sweeper walks into their block from block 14, where
R − W stood. They are read in four cycles in a row while the pipeline is free,
so the close of the third reaches the drop rule while the first is decided.
All four must close within 250 cycles of the first spill, which covers 13
blocks of nine cycles (eight reads and the move) and the close path below.
The last of them closed 61 cycles after the spill on commit 32ac2ce. A close
that is dropped instead waits for the next pass.

The second spill, 400 cycles after the first, moves R − W on by 992
positions, which are 31 blocks of eight sets, so every sweeper walks all its other blocks after
its groups became stale, and has read its frontier block again meanwhile.
Every open group must then close within 400 cycles of the second spill. A
walk of 31 blocks takes 279 cycles, and a close adds its close register, its
issue and decide stages, the mark queue and the merger. The last close came
117 cycles after the first spill on commit 32ac2ce, before the second was
sent.

The sweeper run checks four more bounds, each in a shard of its own, with
W at its reset value and both output ports ready.

The first covers a sweeper that R − W laps in the ring of 32 blocks. One
fragment group is opened in each block of pipeline 0, at positions
1,000,000 + 32k for k = 0 to 31, one record a beat. A WINDOW spill at position
1,002,207 with sort offset +385 then moves R − W to 1,002,208, past every
group and more than a ring beyond the sweeper. The sweeper walks on in ring
order and stops at the block that R − W has reached after at least one full
ring and at most 63 blocks. Every group must close within 640 cycles of the
spill, which covers 64 blocks of nine cycles and the close path. The last
closed 343 cycles after the spill on commit 32ac2ce. A sweeper
that compares only block numbers within the ring stops early and leaves 12
of the groups open until the end of shard.

The second covers a stale set that is refused at the end of a sweeper
block. With B = 409,600, one beat opens sets 16 and 23 of pipeline 4, the
first and the last set of block 2, with fragments at B + 64 and B + 92, both
at s = B + 64. The stream of the first bound follows: 400 fragments of key
B + 456 in back-to-back beats, here with sort positions rising evenly from
B + 72 to B + 840. Both groups go stale while that pipeline is busy, so the
close of set 23 finds the close register still holding set 16, and the
sweeper must stay in block 2 until it has read set 23 again. Both marks must
leave within 120 cycles of the last beat, the first bound. The later left
57 cycles after it on commit 32ac2ce. If the sweeper moves on in
the cycle of that refusal, set 23 waits for the next pass, which this
stream never brings.

The third covers groups that R − W passes in the block where their sweeper
stops. With B = 1,500,000, 16 beats open sets 0 to 7 of the block at B in
all eight pipelines, with a fragment at each of B to B + 31 on each strand,
all at s = B + 384. R − W is then B, so no group is stale, and after 720
cycles every sweeper has reached that block and reads its eight sets again
and again. No mark may have left by then, because no group is stale. A WINDOW spill at position B + 31 with sort offset +385 then
moves R − W to B + 32, past all 64 groups and into the next block. Every
mark must leave within 640 cycles of the spill, the bound of the first of
these cases, and the shard ends with an exact end-of-shard answer. A sweeper
that leaves the block after the pass in which R − W moved misses the sets
that it read earlier in that pass, and in two of the nine phases of the pass
there are none. The case therefore runs three times with the spill delayed
by 0, 3 and 6 cycles, each time after a reset, so that the sweepers start
from the same state and at least two of the runs fall outside those phases.
On commit 32ac2ce the last mark left 44 cycles after the spill in
each run. On the RTL of commit 57fb06d the three runs left 8, 32 and 56
groups open until the end of shard (sets 0, 0 to 3 and 0 to 6 of every
pipeline), and of the delays 0 to 8 only 7 and 8 left none open.

The fourth checks that a sweeper stops at the block that R − W has reached.
With B = 1,600,000, each of eight steps opens set 0 of the block at
B + 32k in all eight pipelines, with fragments at B + 32k to B + 32k + 3 on
each strand, all at s = B + 32k + 384, so that R − W stands at the groups.
After 720 cycles before the first step and 103 before the others, none of
them may have left. A WINDOW spill then moves R − W 16 positions on, inside
the same block, and all eight marks must leave within 60 cycles of it. A
sweeper that stands in the block reads the set again within two passes, and
the last mark left 23 cycles after the spill on commit 32ac2ce. A
sweeper that walks on instead comes back only after a ring, so the steps
cannot all meet it. The mutant check of the sign-off run of commit c711b1a
left two such sweepers alive, one that leaves every block (a stuck
``sweep_leave`` in pipeline 0) and one that takes a position 64 blocks off
when lapped (bit 1 of ``lap_high`` stuck at 1 in pipeline 7). The bench
of that commit had no such case, and with it each of the two fails all
eight steps.

The mutant check of commit b5a7eeb catches 26 of the 30 mutants drawn over all
modules (86.7%, with one proved equivalent and one set aside) and 19 of the 20
drawn in control logic (95%). No port shows the five survivors, for the
reasons in the table, so they stand without a test. The draw follows the RTL.
On the RTL of commit 05fbf40 with the same bench the check passes both of its
bars again, with four survivors over all modules and one in control logic.
Three of them are in the table (the merger's round-robin order, bit 17 of the
group term of R, the set compare of the drop rule), and the other two are
its last two rows. On the RTL of commit 3da1eac it catches 27 of the 30 drawn
over all modules and 19 of the 20 in control logic. Its four survivors are
rows of the table: the merger's round-robin order, bit 17 of the group term
of R, the set compare of the drop rule, and bit 116 of queue 2's write data,
this time stuck at 1. On the RTL of commit 8071fa5, with the bounds of
`Group close bounds`_ in the bench, it catches 27 of the 30 drawn over all
modules (90%, one set aside) and all 20 drawn in control logic. The rtt run
catches the group side's generation register stuck at 1, which holds R at
the first operation's position, and the set compare of the close term of the
drop rule. The three survivors are rows of the table: the merger's
round-robin order, bit 116 of queue 2's write data stuck at 1, and the
sweeper term of the read kill in pipeline 5.

On the frozen RTL with the bench of commit 431e07f, the same draw is caught
in full: 30 of the 30 mutants over all modules (100%, one set aside) and all
20 in control logic. The rtt run catches the merger's round-robin order and
the read kill of pipeline 5, and the directed_group run catches bit 116 of
queue 2's write data. The table gives each test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - How it is caught, or why the ports cannot show it
   * - ``dup_merger``: round-robin order of the even group pipelines
     - Every mark still leaves, and the order of marks on the mark port is
       free. With bit 1 of the step constant in ``even_last + 2`` inverted,
       a request two places after ``even_last`` moves the pick to
       ``even_last`` itself, so that pick takes one cycle more. A check that
       an event of pipeline 6 leaves ahead of the later events of a busy
       pipeline 4 passes with that change, because the busy pipeline leaves
       gaps in its requests. The rtt run now shows it through the latency of
       a mark decided by a group operation, which the interface gives as 10
       cycles in an idle block. It checks that latency in every pipeline in
       turn, and with the mutant the mark of pipeline 2, which follows one of
       pipeline 0, leaves after 11 cycles.
   * - ``dup_relay``: reset of ``out_valid`` in a request relay
     - The relay loads its input valid, which comes from a register that the
       same reset clears, so ``out_valid`` is 0 from the second edge of reset.
       An access that the stale valid starts falls inside the reset, and the
       init sweep rewrites every set afterwards.
   * - ``dup_group_alloc``: bit 17 of a compare in the group pipelines' term
       of R
     - A too-high R can only make the sweeper close a group early. A close
       waits while any operation is queued for its pipeline and is dropped
       when an operation on its set passes it, so a group with an operation
       queued or in the pipeline does not close early. Mates in flight are
       bounded by the lanes' term. No case was found in which the outcome
       changes.
   * - ``dup_group_bank``: forwarding term of the result buffer's write pop
     - Stuck at 1, it keeps the head write in the buffer in any cycle in
       which another write merges, so the head is written to the macro again
       later. Reads take the buffer first, so only the time of the macro
       write changes.
   * - ``dup_group_bank``: set compare in the drop rule of a sweeper close
     - A sweeper close is dropped whenever any operation (or, for the
       compare of the close term, any sweeper close) is in the decide stage,
       so the stale group waits for the next pass, the drain or an operation
       on its set. Its marks are delayed but not changed, and their time is
       free. The bounds of `Group close bounds`_ now show both compares: the
       lone group of pipeline 4 for the operation term and the four
       neighbouring groups for the close term.
   * - ``dup_spill``: bit 3 of the relay word held at 0
     - Bit 3 is the top bit of the kind field, which is 0 in every word that
       the lanes form (kinds 1 to 5), so no word changes.
   * - ``dup_group_alloc``: bit 116 of a queue half's write data held at 0
       or 1 in queue 2 (bit 7 of the other delta)
     - The entries hold the operation inverted, so the change stuck at 1
       clears bit 7 of the other delta, and only for an operation on
       transport slot 3 that is written to the second half of queue 2. A
       changed other delta shows only in a PAIR word or in a signature
       compare. The directed_group run now refuses library 0xEE pairs with
       other deltas of 128 to 255 at keys of every pipeline, four in one
       retire cycle with two to each of two pipelines, and repeats the beat
       after one more operation, so that slot 3 meets both halves of every
       queue. With the mutant, the REFUSED PAIR word at position 54,002 of
       pipeline 2 gives the other position 53,999 instead of 53,871.
   * - ``dup_group_bank``: sweeper term of the read kill inverted in
       pipeline 5
     - The kill term becomes ``d_real | (~d_valid & d_occupied)``. A read is
       then kept while a sweeper close of its set is decided, and a read is
       killed while the pipeline is idle and its decide stage still holds an
       occupied set. The second effect shows. When the last operation of
       pipeline 5 before an end of shard joins its only open group, the drain
       never closes that group and the run stops on its watchdog. The
       directed_group run leaves such a join in every pipeline before its
       last drain, and the losing fragments of the rtt run's mark latency
       check do the same. The first effect, a second close of a set whose
       close waits until the sweeper reads it again, is not shown on its
       own.

The round trip must be 9 cycles for every bank. ``make report-banks`` gives
each bank's distance from the lanes and its worst slack out and back on the
routed database.


Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Size
     - 112,415 cells at synthesis of commit 32ac2ce, 2,415 above the 110,000
       that a whole sign-off run was taken to fit and above the 80,000
       planned (108,604 at the freeze of commit 14aa975). The whole sign-off
       run of commit 78ccc15 still ended in 81 minutes at eight sign-off
       cores (runs/31). `Cells`_ gives the units and what keeps the group
       allocator over its budget.
   * - Timing
     - Met, with thin margins. The whole sign-off run of commit 78ccc15
       (runs/31) reads setup +3.3 ps at SS, from ``spill_ready`` to a clock
       gate of the spill unit, and hold +1.0 ps at FF on a record input, in
       both modes, with the SRAMs' setup and hold checks derated to 55 ps.
   * - Taps in the channels
     - Met. The channel rows are narrower than 14 um, and sign-off's
       placement check finds every cell of the signed-off layout, those in
       the channels too, within 12.42 um of a tap along its wells, against
       30 um (runs/31).
   * - Routing
     - The global route leaves 35 gcells over capacity, mostly one track
       each, in the south band where the lane column meets pending bank 4
       and further east. The detailed route after it closes with no marker,
       and sign-off's routing check passes (runs/31). The best figure was 11
       gcells, on the layout of commit c711b1a with the RTL before the mark
       queue change (runs/29). It has not reached zero.
   * - Layout
     - Signed off: ``make signoff`` from a clean clone of commit 78ccc15
       ended with SIGNOFF PASS after 74 minutes of the sign-off command,
       and the project's own checks passed on the same build (runs/31). Its
       mutant check caught 30 of 30 and 20 of 20. ``signoff run --release``
       was not run on this build.
   * - Sustained rate
     - Met on the workload's mix: 2.430 records per cycle on the workload
       run, timed after beat 500, and 2.415 to 2.466 over seeds 1 to 8 in
       the rate probe (runs/31). Streams in which every record makes a group
       operation run at 2.357 to 2.395 (`Input rate`_).
   * - Closes at the workload's rate
     - No fixed bound while records flow, because list writes and operations
       go first. On commit 32ac2ce the close delay probe measures waits of
       at most 658 cycles in the workload run (99th percentile 556) and 637
       to 710 cycles in sustained streams (99th percentile 564 to 571), with
       sweeper passes of up to 691 cycles. Once the input stops, stale
       groups close within about 580 cycles plus the close path
       (`Closing groups and sweeping mates`_, runs/31).
   * - Group keys with shared name hashes
     - A library can refuse itself where two templates share a name hash, as
       `Group keys`_ states. The directed group case drives a pair operation
       that is refused and a key opened by such an operation that refuses two
       later ones, and the outcomes match the reference model (design review
       D49).
   * - Spilled pair beside an on-chip pair
     - A pair of which a record without a group operation (UNSORTED, WINDOW,
       or marked at classification) holds the canonical end is not counted,
       as `Spilled pairs beside an on-chip pair`_ states.
   * - Group port load
     - Measured by the workload run of commit 32ac2ce over its timed part:
       each group macro at most 0.557 busy and each anchor list at most
       0.967, of which 0.410 to 0.436 are list writes (`Group bank port`_).
