=========================
Minette-DUP design review
=========================

The plan was reviewed before any design work by engineers who had no part in
it and who had only the requirements and the plan. Each finding came with a
failing case. The fixed plan was then reviewed a second time, and findings
on the design as built after trial synthesis follow in the last table. The
fixes are part of the specification, and each row names the bench run or
layout run that covers it. Figures in the last column come from the bench check or
the placement of commit 7d3fb80.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Group bank port overbooked. A template without duplicates opened two
       groups, each a read and a write, and its close took a read and a
       clearing write, so 6 to 7 accesses per template, 1.1 to 1.3 of the port
       at 3 records per cycle. Without the clearing write, a later operation
       that closed the stale set emitted the winner's marks again.
     - high
     - Group valid bits are in flip-flops. An operation on an empty set is a
       write alone, a close clears the bit without a write, and a
       presence-only key closes without a read. A template costs about three
       accesses, 0.56 of the port.
     - ``+test=workload`` (3.135 records per cycle, the busy fraction of the
       ports not reported yet), ``+test=directed_group`` (close then reuse of
       a set emits each mark once)
   * - D2
     - A fragment beat a pair that shares its end. The fragment arrived before
       the first mate with that end and was kept, and the mate's registration
       could not demote it. A paired record spilled at the lane (mate 5 Mb
       away) registered nothing, so a later fragment at its end won.
     - high
     - Every paired record with a mapped mate registers its end, whether it
       stays on chip or is spilled. A registration or pair operation that
       meets a kept fragment marks it duplicate at once and converts the
       entry.
     - ``+test=directed_group`` (fragment before, between and after a pair's
       two records at one end, fragments at the ends of records spilled for
       insert and for collision)
   * - D3
     - No rule for a live key of another end in a hashed group set. At 30x
       coverage about 3% of operations met one, 9% at 100x. Refusing lost
       registrations, evicting made two winners and waiting stalled the
       stream.
     - high
     - Group sets are indexed by position, so live keys of one library never
       share a set while W is at most 384. A second library at one position
       and strand is refused. Its fragments and pairs spill, and its
       registrations spill a NOTICE.
     - ``+test=directed_group`` (two libraries at one position and strand)
   * - D4
     - The stream position ran ahead of work in flight. A fragment for key
       10,000 was in flight when a record at 10,400 was accepted, the sweeper
       closed the key and the fragment reopened it, so two fragments got
       duplicate bit 0. A pending request judged staleness against the newest
       position, so a mate one beat behind a coverage gap was evicted.
     - high
     - Requests and operations carry their sort position and are judged
       against it. Banks apply them in record order. The sweepers and the end
       of shard use the retired position.
     - ``+test=directed_pending`` (coverage gap right after a mate),
       ``+test=directed_group`` (coverage gap right after a duplicate),
       ``+test=random`` and ``+test=backpressure`` (every outcome against the
       model under random ready)
   * - D5
     - The descriptor had no sort position, although staleness and closing
       were defined on it. Using the highest 5' end instead closed a group
       while a record with a large clip was still to come.
     - high
     - The 14 spare bits carry the signed sort offset, so the sort position is
       exact and never decreases. A record whose offset exceeds W spills at
       the lane.
     - ``+test=directed_pending`` and ``+test=directed_group`` (offsets of
       W and W+1), ``+test=directed_pending`` (unsorted records)
   * - D6
     - At 8 and 4 banks the block could not reach 2.4 records per cycle. One
       read-modify-write pipeline per group bank saturates near 1.9.
     - high
     - At the low end the two macros of a bank work as independent halves,
       each with its own port. The design has moved to this size, because
       synthesis of commit 8012189 at 16 banks gave 249,375 cells.
     - ``+test=workload`` at ``PENDING_BANKS`` = 8 (3.135 records per
       cycle)
   * - D7
     - A bank conflict held the whole beat. Four requests over 16 banks take
       1.349 cycles per beat, which is 2.97 records per cycle before any other
       loss.
     - high
     - Each lane has its own reorder buffer behind a registered ``rec_ready``,
       so a conflict delays only the losing lane, and each bank grants the
       oldest record first.
     - ``+test=workload`` (3.135 records per cycle),
       ``+test=directed_pending`` (four records of one beat to one bank)
   * - D8
     - Records accepted in reset. With a plain two-flop synchronizer,
       ``rec_ready`` stayed high for 3 or more edges after ``rst_n`` fell, and
       up to 12 records were accepted and lost.
     - medium
     - The ports close at the third edge through a registered port enable,
       and the internal reset starts at the fourth, so no port takes a
       transfer while the logic behind it is in reset. Records taken at edges
       1 and 2 are in flight and are lost with the rest, as the interface
       states. The final form is D19.
     - ``+test=reset`` (assertion in mid-traffic at every phase of a beat,
       minimum length, access in the first cycle after release, random start
       state)
   * - D9
     - Group operations reached a bank out of record order. Queue occupancy
       decided which of two pairs with one key and different other ends stayed
       on chip, and which of two equal scores won.
     - medium
     - Each group bank applies operations in record order, and ties go to the
       lower record index.
     - ``+test=directed_group`` (equal scores, two signatures at one key),
       ``+test=backpressure``
   * - D10
     - The densest cut was undercounted. Immediate marks and lane spills also
       cross east of the lanes, which gave 2,130 wires, 95% of the usable
       tracks.
     - medium
     - Immediate marks ride on the group buses as MARK operations, and the
       lane spills merge into one spill bus in the lane column. With the wider
       return bus of D17 the buses at the cut have 1,986 wires.
     - placement (2,489 nets across the cut, 42% of the horizontal tracks,
       global route without overflow but 121% at its worst spot)
   * - D11
     - The channel was too small. Two banks' flip-flops, about 814 each, filled
       59% of a 12 x 84 um channel before logic and hold buffers.
     - medium
     - Each bank owns the band area above and below its macros and its
       channel, and its registers follow the macros' pin halves. Since the
       move to 8 banks, a channel of 12 um lies between the two macros of one
       bank and carries that bank alone. Tap coverage of its 10 um rows is not
       checked yet.
     - placement (utilization of each bank's region, not reported yet)
   * - D12
     - Write buffer against one request per cycle. Back-to-back requests to
       distinct sets, or repeated hits on one set, filled the buffer one entry
       a cycle.
     - medium
     - A write to a buffered set merges into its entry, a run of more than
       four distinct sets of one macro leaves a slot free, the rates are
       specified, and drains go ahead of sweeper visits.
     - ``+test=directed_pending`` (16 back-to-back hits on one entry, 8
       back-to-back requests to distinct sets of one bank), ``+test=rtt``
   * - D13
     - Pair score overflow. Two 16-bit qualities sum to 17 bits and the entry
       held 16, so 80,000 wrapped to 14,464 and lost to 30,000.
     - medium
     - The best score has 17 bits in the group entry and in the PAIR spill
       word.
     - ``+test=directed_group`` (qualities at the field's maximum)

Review of the fixed plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D14
     - A spilled pair and an on-chip pair with one signature are both left
       unmarked. The spilled pair leaves as a PAIR word, or as two records
       after a collision or an eviction. The on-chip winner closes with
       duplicate bit 0, and the host cannot see the signature that the two
       share.
     - high
     - Each group entry counts unpaired mates. A registration counts one
       when the record's own end is its pair's canonical end and the record
       parks, collides or leaves in an INDEX word, and the pair operation
       that completes a counted mate takes it off. A PAIR group that closes
       with a count above zero leaves as a PAIR word, reason UNPAIRED, so
       the host decides. Not counted: pairs whose canonical end is held by a
       record without a group operation (UNSORTED, WINDOW).
     - +test=directed_group (the case at position 190,000), +test=random,
       and the reference model's self-test
   * - D15
     - The anchor list was kept in opening order. A set closed on the spot and
       reopened added a second entry, so the list could overflow, and a key
       converted from PRESENCE to PAIR kept its old kind in the list, so the
       sweeper closed it without reading the group and its two marks were
       lost.
     - high
     - The list is addressed by set and rewritten at every opening and change
       of kind. The sweeper walks it round robin and drops a close when an
       operation on the set entered the bank after its list read.
     - ``+test=directed_group`` (close on the spot and reuse of a set,
       sweeper close of a pair then reuse), ``+test=random``
   * - D16
     - A record spilled for its sort offset still registered its end, which
       lies more than W from the stream. Its key broke the 1,024-base lifetime
       bound, so it could be refused by a live key of its own library, or open
       behind groups that had already closed.
     - medium
     - No key is opened for an end outside W. A record spilled for its sort
       offset makes no group operation.
     - ``+test=directed_pending`` and ``+test=directed_group`` (offsets of
       W and W+1)
   * - D17
     - An eviction did not fit its return slot. A lane request that found a
       stale occupant had to return the whole entry for its PARKED word, but
       the return bus carried only a hit's fields, and only sweeper visits had
       a second slot reserved. A request's eviction is known only at the bank,
       after its return slots are fixed.
     - high
     - The return bus is widened to the outcome code and 126 data bits (130
       wires with valid), so every outcome fits one slot. The evicted occupant
       waits in the record's reorder buffer entry until retire.
     - ``+test=directed_pending`` (stale mate evicted by a request),
       ``+test=rtt``, placement (cut)
   * - D18
     - The allocator's model of a bank's write buffer could not follow the
       bank. Whether a request wrote depended on its outcome, which is known
       only at the bank, so the model and the buffer disagreed, and the buffer
       could overflow and break the 9-cycle round trip.
     - high
     - Every request and every sweeper visit writes its set, with unchanged
       data where nothing changes, so the buffer depends only on set
       addresses and granted slots.
     - ``+test=directed_pending`` (collisions, hits and parks in runs on one
       bank), ``+test=rtt``, the bank's assertion that its buffer never
       overflows
   * - D19
     - Reset assertion changed the handshakes at any phase. The asynchronously
       asserted synchronizer gated ``rec_ready``, ``mark_valid`` and
       ``spill_valid`` through logic, so a fall of ``rst_n`` inside a cycle
       could drop a ready or valid that the other side had already sampled,
       and one side counted a transfer that the other did not.
     - medium
     - Both reset edges are synchronized by two flops without asynchronous
       clear. The synchronized reset clears a registered port enable, and the
       internal synchronous reset follows one edge later. The minimum low time
       is 4 cycles.
     - ``+test=reset``


Review of the design after trial synthesis
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D20
     - A younger request overtook an older one to the same bank. Each bank
       granted the oldest of the lanes' candidates only. When lane 1 still
       offered its first request, to bank 0, its second request, to bank 1,
       waited behind it, and a younger request of lane 0 to the same set of
       bank 1 was granted first. It parked, and the older record was spilled
       as a collision, where record order parks the older one.
     - high
     - A candidate is held while another lane has an older request to the
       same bank that is not issued yet, so each bank sees its requests in
       record order.
     - ``+test=directed_pending`` (a beat of four records to one bank, then
       their mates), ``+test=random``, ``+test=models`` (bank order)
   * - D21
     - The retired position ran ahead of the stream. An unmapped record's
       sort position is never compared with the stream, and when it was the
       only record in flight the retired position took its value. The
       sweeper then closed a kept fragment that a later pair still had to
       demote, or evicted a parked mate before its partner came.
     - high
     - The retired position is the minimum of the stream position and the
       sort positions in flight.
     - message model, ``+test=models`` (retired position)
   * - D22
     - A sweeper close raced an operation already in the group bank's
       pipeline. The operation had read a stale occupant before the list
       read, so both it and the sweeper closed the occupant, and its marks
       left twice.
     - high
     - A close is dropped when an operation on its set is in the pipeline at
       the list read or enters it before the close.
     - message model; ``+test=models`` (close on the spot) runs the model's
       trace but does not reach the race in this RTL, because the sweeper
       learns of the stale occupant after the operation has closed it, so
       the race stays covered by the model alone
   * - D23
     - A pending grant was checked only against its own write. Sweeper visits
       granted on an idle bank had writes in flight, a lane request's read
       then took away the drain, and the buffer overflowed.
     - high
     - Every grant is checked against all writes in flight, visits included.
     - pipeline model, the bank's overflow assertion in every run;
       ``+test=directed_retire`` fails when visits are left out of the
       allocator's buffer model, while ``+test=models`` (writes in flight)
       never fills the buffer

Review of the reduced design
----------------------------

The design was cut to size (reorder buffer of 8 entries, queues of 4 entries
with two write buses, a two-entry pending write buffer, new bounds of the
retired position) and gained the count of unpaired mates. A reviewer who had
no part in the change worked cases through the requirements and the changed
specification and interface, and wrote a small cycle model of the pending
grant rule for the purpose. That model is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D24
     - Two templates with one name hash pair up. A (10,000, mate 9,800) counts
       itself at 10,000, and B (10,100, mate 10,900) hits A and takes one off
       at 10,900, where nothing was counted, so the count went below zero.
     - high
     - A take-off that finds the count at zero leaves it there.
     - reference model self-test, ``+test=directed_group`` (the case at
       position 198,000)
   * - D25
     - A PARK_EVICT return overwrites the record's mate fields, so a count
       decided from the entry after the return read the evicted occupant's
       mate position and counted every such record.
     - high
     - The lane decides whether its own end is canonical at classification
       and keeps that bit in the common part of the entry.
     - ``+test=random`` (77 stale evictions by request)
   * - D26
     - The lane's bound of R could take the sort position of a record marked
       at classification, which is not checked for order, and so pass a
       record in flight.
     - high as written
     - The specification names the records that the bound covers. The lanes
       already took only those.
     - ``+test=directed_retire``, ``+test=random``
   * - D27
     - An idle lane kept its last bound and froze R, and the bound had no
       reset value.
     - medium as written
     - The bound has a valid bit that reset clears and that is 0 while the
       lane holds no covered record. The specification says so.
     - ``+test=reset``, ``+test=random``
   * - D28
     - Three rows of the interface gave completion edges that the two-entry
       pending write buffer does not meet: after writes to three distinct
       sets of one macro, a repeat of the third set completes at edge 13, not
       12.
     - medium
     - The rows give the edges that the rule produces. The bank still takes
       one request per cycle for a run on one set once its first write is
       buffered.
     - Not covered: the bench checks outcomes and the round trip, not these
       edges
   * - D29
     - Equal ends made "the canonical end" ambiguous for the count.
     - medium
     - An end is canonical when it is not smaller than the other, so with
       equal ends the parked mate counts and the pair takes it off.
     - ``+test=directed_group`` (the case at position 199,000)
   * - D30
     - The register table's total and the throughput figures came from
       different commits, and no cell estimate was given for the reduced
       design.
     - medium
     - `Sizes and margins` of the specification gives one commit's figures.
     - synthesis and bench of that commit
   * - D31
     - The count rule was not in the message model.
     - medium
     - The message model counts unpaired mates, sends a counted winner to the
       host at every kind of close, and checks the count against the mates
       that it tracks itself.
     - ``make model`` (messages: 12,281,004 states, no error, every cover
       reached)
   * - D32
     - The transport slot was given as 145 bits with a valid bit, one bit
       short of its fields.
     - low
     - Kind NONE marks an empty slot.
     - none needed
   * - D33
     - The UNPAIRED reason said the mate left without its pair being
       completed on chip, which leaves out INDEX pairs.
     - low
     - The interface says "without its pair reaching a group pipeline".
     - none needed

Review of the later cuts
------------------------

The third pass over the units (the group pipelines read a closed entry again
instead of holding it, one relay per lane, returns written straight into the
reorder buffer, 6-bit beat compares, the group term of R without magnitude
compares) and the outline that follows the netlist were reviewed in the same
way, on the specification and interface alone.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D34
     - The cycle after the second transport stage drives 16 queue halves
       spread over about 200 um, and the specification gave it 28 ps of
       margin before wires.
     - medium
     - Checked on the routed layout instead of budgeted: no path into the
       queues is among the failing endpoints after the ECO of commit
       4f91528, whose worst paths end at the lanes' slot gates.
     - layout of commit 4f91528 (runs/18)
   * - D35
     - The group term of R was described as keeping the positions of the
       last four cycles in which operations retired, which would keep shard
       1's positions through an end of shard and let R pass an operation of
       shard 2 in transport.
     - medium as written
     - The RTL keeps the last four cycles with a valid bit each, so nothing
       older than four cycles is kept. The specification now says so.
     - ``+test=directed_group`` (three shards), ``+test=random``
   * - D36
     - The 6-bit beat compares rest on every beat holding a lane place until
       it retires; the specification did not say that configuration writes
       take one.
     - medium as written
     - Every accepted descriptor holds a lane place until it retires, as the
       RTL does, and the specification states it.
     - ``+test=directed_retire``, ``+test=backpressure``
   * - D37
     - No test closed a group on the spot while the counted registration of
       its set still waited in the result buffer, the path of the read
       again.
     - medium
     - Shard 3 of the directed group case drives the review's stimulus twice,
       once with a third operation on the set. The group pipeline model runs
       one pipeline cycle by cycle, with its result buffer, forwarding, holds
       and the read again, against a sequential model of the group table, and
       checks every entry that a stage uses, every set's newest entry and
       every outcome (specification, Protocol models).
     - ``+test=directed_group`` (shard 3). A probe that watched the group
       pipelines from the testbench counted two closes on the spot with a
       write of the same set in the result buffer in that run, and none in
       the other runs of ``tb/runs.txt``, and the run's marks and spills
       matched the reference model. The probe is not kept, because the
       sign-off bench rules do not let the testbench reach inside the design.
       ``make model`` on commit 1ae5e55 (group: 3,522,981 states in 145 s,
       no error, every cover reached). Without forwarding to the close, the
       model marks the pair of the review's case where the sequential model
       sends it to the host (8 rules, 5 cycles)
   * - D38
     - The Relays section gave the old lane column width.
     - medium
     - 59.4 um.
     - none needed
   * - D39
     - The densest cut's track count belonged to the old outline, and the
       spill stream was counted at 194 wires instead of 186.
     - medium
     - Both corrected; the track count is marked as that of the old outline.
     - none needed
   * - D40
     - Two derived figures did not match their tables (110 bits of a
       PARK_EVICT record, 34 registers for the count).
     - medium
     - Corrected.
     - none needed
   * - D41
     - The spill stage's text left PARKED words out.
     - low
     - Named.
     - none needed
   * - D42
     - The record pins lie over pending bank 3 alone.
     - low
     - Corrected.
     - none needed

Review of the last cuts
-----------------------

The cuts that brought the flat synthesis to 108,604 cells (the R bound by
generations, R in two stages, the sweeper that reads the anchor list and the
valid bits cleared by the init sweep, polarity and grant changes on the
pending side) were reviewed on the specification and interface of commit
438e725, with cases confirmed on its RTL in a copy of the testbench with a
monitor of R.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D43
     - A FRAG or REG operation in the transport carried all ones in the pair
       fields, where the specification said zeros (1,972 such operations in
       the workload run). No output changed.
     - medium
     - The specification states the ones and that no unit reads them, and
       that the lanes drive the pair fields of both operations of a head.
     - the allocator's assertion that both operations of a head carry the
       same pair fields, in every bench run
   * - D44
     - The Registers table and the line under it held unfilled figures after
       the merge of the cuts.
     - medium
     - Filled in from the synthesis of commit 14aa975.
     - none needed
   * - D45
     - The anchor list was said to be read in 79% of cycles and written in
       0.68 of them, which cannot both hold. While records flow the lists
       are written in 0.39 of the cycles and read in 0.58.
     - medium
     - Both sections give the figures while records flow.
     - figures from a monitor outside the bench; the bench does not report
       the port's busy fraction
   * - D46
     - The sweeper compared only its block number in the ring of 32 blocks
       with the block that R − W had reached. Once R − W lapped it, which
       at the workload's rate of about 12 positions a cycle takes about 85
       cycles, it stopped at that block number without reading the blocks
       between. After 300 templates and a pause, 227 to 252 stale groups
       stayed open until the drain. The refusal of a block's last read
       arrived as the sweeper moved on, so that set waited for the next
       pass. A sweeper that stood at the block R − W had reached left it
       when R − W moved on, without reading again the sets that R − W had
       just passed, and 9 to 22 groups of a slow stream stayed open through
       a pause. A pass was estimated at about 470 cycles, and takes a median
       of 493 to 554 cycles and up to 825 while records flow.
     - medium
     - The sweeper keeps a 28-bit block position and compares it whole with
       R − W. A lapped sweeper takes the position one to two rings behind
       with its place in the ring kept, and walks on in ring order. It stays
       in its block until every refused set has been read again and taken,
       and the pipeline asserts that every refusal falls in the current
       block. It leaves a block only after a pass that began with R − W
       beyond it. The specification gives the bound once the input stops and
       the measured waits while records flow (Closing groups and sweeping
       mates).
     - ``+test=workload``, ``+test=sweeper`` (a lapped sweeper, a refusal
       at the end of a block, and R − W moving on from the sweeper's block),
       the close delay probe outside CI
       (runs/28)
   * - D47
     - The message model's sweeper still read the valid bits, so the state
       of a close at cycle c, its list write at c + 1 and a reopening at
       c + 1 was never explored.
     - medium
     - The model reads the list with its write register and the read kill.
     - ``make model``
   * - D48
     - The specification said that every source reaches R one cycle later.
       The stream position is taken by the first stage directly and is no
       later.
     - low
     - Corrected.
     - none needed
   * - D49
     - The argument that a pair operation at the mate's end has a sort
       position at least its key position less W takes the second mate's
       mate position as the parked mate's own. Where two templates share a
       name hash, a pair operation in the directed group case has a
       difference of 800. Whether a library can then refuse itself is not
       shown.
     - medium
     - It can. A pair operation at key c with a live key of its own library
       at c − 1,024 is refused and leaves as a PAIR word with reason
       REFUSED, as for a second library. The RTL and the reference model
       follow the same rule, and the specification states it (Group keys).
       A key that such a pair operation opens refuses later operations
       1,024 lower in the same way.
     - ``+test=directed_group`` (the cases at positions 198,000, 230,000
       and 240,000, where key 240,900 refuses a fragment and a
       registration at 239,876)

Review of the mark queue of three events
----------------------------------------

The mark queue of three events (commit 764500e) was reviewed on its RTL,
the specification and the interface, with cases worked cycle by cycle (a
full queue with and without a pop, an emit and a pop together at every
count, the wrap of head and tail, reset, the idle output, the room rule
against every path that emits a mark, and the merger's grant a cycle
ahead) and with simulations of every bench run and further random seeds
in a copy with a shadow queue. No functional fault was found. The change
of commit 32ac2ce, which lets the spill grant only choose the result
buffer's next state, was not part of this review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D50
     - The head of three places is decoded from two bits before the 3-to-1
       select, and one inverter drives 66 loads. The synthesis estimate
       with ideal clocks, before any repair, reads the path from
       ``mark_head`` to the merger's bank ring at -33.1 ps, against +37.2 ps
       with two places, and the ring's endpoints with negative estimated
       slack rise from 4 to 76.
     - medium
     - None in the RTL. The routed design of commit 32ac2ce meets setup
       after the ECO, with the worst paths in the lanes and the pending
       allocator. A one-hot copy of the head would bring the estimate back
       to +12.4 ps if a later layout misses on this path.
     - the flow's timing after the ECO and sign-off's slack check
       (runs/31)
   * - D51
     - ``mark_queue[mark_head]`` can index past the three places as the
       code is written, which synthesis reports as a read out of range.
       Head 3 never occurs after reset.
     - low
     - None. An assertion holds the head below 3 and an emit without a pop
       below a full queue.
     - every bench run
