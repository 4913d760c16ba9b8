===============================================
Group sweeper: lap, refusal and frontier repair
===============================================

The specification said that a stale group waits for the sweeper's next pass,
up to about 470 cycles, or for an operation on its set. The close delay
probe (``tests/probes/close_delay.py``, outside CI, commit 811f24c) showed
two faults of the group sweeper behind longer waits.

The sweeper compared only its 5-bit block number with the block that R − W
had reached. Once R − W had lapped it in the ring of 32 blocks, it stopped
at that block number without reading the blocks between, and while the
input paused those groups stayed open until the drain. The refusal of a
block's last read, a stale set whose close found the close register busy,
arrived in the cycle in which the sweeper moved on, so the set waited for
the next pass, or for the drain while the input paused.

Commit c80893f repairs both. The sweeper keeps a 28-bit block position and
compares it whole with R − W. A lapped sweeper takes the position 32 to 63
blocks behind R − W with its place in the ring kept, and walks on in ring
order for one to two rings before it stops. It stays in its block until
every refused set has been read again and taken, and the pipeline asserts
that every refusal falls in the current block.

Probe
-----

The probe is bound into every ``dup_group_bank`` and keeps a shadow of the
open groups. A group is stale from the first cycle in which its anchor lies
below the pipeline's ``sweep_threshold`` (the ``anchor_before`` rule), and
its wait runs to the first cycle with its valid bit clear. A sweeper close
whose close register was loaded while ``close_all`` was asserted counts as
a drain close. The probe checks its shadow against the valid bits in every
cycle and against the bank's own stale decision at every operation, and
flags a sweeper close before R − W passed the group. Both checks were seen
to fail on mutants (a sweeper that closes 64 positions early, and an entry
written with its anchor plus one), and the script then exits 1.

The repaired RTL is that of commit 087d492, unchanged since c80893f. The old
RTL is that of commit 2e60310, in a folder outside the repository. The
testbench and the reference model are the same in both, and every run uses
the bench recipe with the probe's file added:

* ``+test=workload``, ``+test=random`` and ``+test=random +seed=2
  +ready=stalls``
* three sustained streams of 6,000 ordinary paired-end templates at the full
  input rate with both output ports ready (``close_probe_stream_N``)
* three cases of 300 such templates at the full rate, then 6,400 idle cycles
  and the end of shard (``close_probe_pause_N``)

Seed 1 of each generated case is in ``tests/cases``, and the script writes
seeds 2 and 3 into its build folder. All 18 simulations give BENCH PASS,
and the probe reports no error and no fall of the threshold::

  taskset -c 0-3 python3 tests/probes/close_delay.py --rtl repaired=rtl \
    --rtl old=/tmp/closeprobe_old/rtl --out build/probe/final

Results
-------

A wait counts only groups that were stale before they closed. The other
closes are drain closes of groups that R − W had not passed (58 in the
workload, 39 to 57 in the streams, 54 to 71 in the pause cases). The 99th
percentile is taken by nearest rank, and ranges cover the three seeds.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Closes (sweeper / on the spot / drain)
     - Waits over 470 cycles
     - Longest wait
     - 99th percentile
     - Stale and open 6,000 cycles after the input
   * - workload
     - 2e60310
     - 1,886 / 666 / 586
     - 229
     - 1,462
     - 736
     - no pause
   * - workload
     - c80893f
     - 1,949 / 630 / 559
     - 183
     - 640
     - 552
     - no pause
   * - streams
     - 2e60310
     - 9,705 to 9,825 in all
     - 1,053 to 1,199
     - 1,990 to 2,721
     - 838 to 895
     - no pause
   * - streams
     - c80893f
     - 9,705 to 9,825 in all
     - 930 to 1,102
     - 781 to 847
     - 626 to 632
     - no pause
   * - pause cases
     - 2e60310
     - 133 to 170 / 32 to 34 / 298 to 306
     - 227 to 252, all at the drain
     - 7,155 to 7,277
     - 7,145 to 7,166
     - 227 to 252
   * - pause cases
     - c80893f
     - 383 to 419 / 32 to 34 / 54 to 71
     - 0
     - 363 to 385
     - 351 to 366
     - 0
   * - random
     - 2e60310
     - 373 / 3 / 46
     - 5
     - 675
     - 474
     - no pause
   * - random
     - c80893f
     - 351 / 0 / 71
     - 0
     - 315
     - 305
     - no pause
   * - random, seed 2, stalls
     - 2e60310
     - 375 / 6 / 41
     - 33
     - 1,947
     - 1,819
     - no pause
   * - random, seed 2, stalls
     - c80893f
     - 379 / 2 / 41
     - 21
     - 1,999
     - 1,593
     - no pause

After the pause no stale group is left open on the repaired RTL, against
227 to 252 on the old one, where only 0 to 2 of the eight sweepers complete
a pass in the 7,000 cycles between the init sweep and the drain. In the
sustained streams the longest wait falls from 1,990 to 2,721 cycles to 781
to 847. The long waits with output stalls come from the held mark port, on
both RTLs.

A wait of 470 cycles was never a bound at the workload's rate, on either
RTL. List writes take 37% to 40% of the anchor list port, operations go
first and every refused close reads its set again, so a pass takes a median
of 493 to 554 cycles and up to 825 while records flow, against 288 in the
drain. A group that goes
stale just after its sweeper has left its block waits about a whole pass::

  repaired stream_1: BENCH PASS
    after R - W passed them: 9661 closes, more than 470 cycles 930 (830 / 62 / 38), largest 809 (809 / 700 / 680), 99th percentile 630
    largest delay: pipeline 5 set 7 anchor 20043805, stale from cycle 3966, closed at 4775 (sweep)
    sweeper pass before the drain: median 528, longest 825 cycles
    anchor list outside the drain: reads 0.567, writes 0.397 of the cycles, 3884 refused closes
  repaired pause_1: BENCH PASS
    stale and open at cycle 6514 (input ended at 514, +6000): 0 (closed later by sweeper / on the spot / drain 0 / 0 / 0, never 0)
  old pause_1: BENCH PASS
    stale and open at cycle 6514 (input ended at 514, +6000): 227 (closed later by sweeper / on the spot / drain 0 / 0 / 227, never 0)

Set 7 of pipeline 5 went stale at cycle 3,966, after its sweeper had read
block 0 in the pass that began at cycle 3,922, and closed at cycle 4,775 in
the next pass.

The repaired RTL gives ``FIGURE records_per_cycle 2.466`` in the workload
run, against 2.472 on commit 2e60310, still above the target of 2.4. The
streams run at 2.315 to 2.353 on the repaired RTL and 2.320 to 2.342 on the
old one. The cause of the drop was not traced.

Groups that go stale at the sweeper's block
-------------------------------------------

A third fault remained at commit c80893f. A sweeper that has caught up
with R − W reads the block that R − W has reached again and again, and moves
on when R − W leaves it. A set of that block that it read before R − W
passed it is left behind, and waits until R − W has moved on by a ring, for
the drain or for an operation on its set. While the input pauses it stays
open.

Six trial streams show it, made with the probe's templates on the RTL of
commit c80893f: 400 templates in beats of four records, one beat every 10, 20 or 40
idle cycles, seeds 1 and 2, then 6,400 idle cycles and the end of shard.
The cases were written in a build folder and are not kept. All six give
BENCH PASS and no probe error.

.. list-table::
   :header-rows: 1

   * - Beat every
     - Records per cycle
     - Longest wait
     - Sweeper pass (median)
     - Stale and open 6,000 cycles after the input
   * - 10 cycles
     - 0.365
     - 7,242 and 7,254
     - 379 and 437
     - 22 and 14
   * - 20 cycles
     - 0.183
     - 7,605 and 7,674
     - 1,009 and 1,104
     - 12 and 15
   * - 40 cycles
     - 0.093
     - 8,426 and 8,591
     - 1,949 and 2,154
     - 17 and 9

Every group left open closed at the drain. A trace of pipeline 5 in the
first stream at 10 cycles, from a monitor bound into the bank for this
trial and not kept, shows the case. Set 125, block 15, holds a group
at 40,003,061. The sweeper reads it while R − W is at 40,003,056, R − W
moves to 40,003,088 two cycles later, and the sweeper moves to block 16::

  TRACE c=2081 pos=1250095 blk=15 front=1250095 thr=40003056 read=1 set=126 rv=1 rset=125 close=0 v125=1
  TRACE c=2082 pos=1250095 blk=15 front=1250095 thr=40003056 read=1 set=127 rv=1 rset=126 close=0 v125=1
  TRACE c=2083 pos=1250095 blk=15 front=1250096 thr=40003088 read=0 set=120 rv=1 rset=127 close=0 v125=1
  TRACE c=2084 pos=1250096 blk=16 front=1250096 thr=40003088 read=1 set=128 rv=0 rset=120 close=0 v125=1

The group closed at the drain at cycle 9,325.

Commit 250e4f4 repairs it. The sweeper notes at the first read of each pass
whether R − W is beyond its block, and leaves the block only after such a
pass, so the block is read once more when R − W moves on from it. The
probe now writes the six streams itself (``close_probe_trickle10_1`` to
``close_probe_trickle40_2``, in its build folder) and runs them as
``trickle10_1`` to ``trickle40_2``. On that RTL they give:

.. list-table::
   :header-rows: 1

   * - Beat every
     - Longest wait, c80893f
     - Longest wait, 250e4f4
     - Stale and open after 6,000 idle cycles, 250e4f4
   * - 10 cycles
     - 7,242 and 7,254
     - 269 and 279
     - 0 and 0
   * - 20 cycles
     - 7,605 and 7,674
     - 96 and 117
     - 0 and 0
   * - 40 cycles
     - 8,426 and 8,591
     - 31 and 31
     - 0 and 0

On commit 250e4f4 the workload, the three streams and the three pause cases
give the same waits as on commit c80893f (longest 640, 781 to 847 and 363 to
385 cycles), because at those rates the sweepers never stand at R − W. The
run with output stalls falls from 1,999 to 938 cycles.

Not checked
-----------

* The probe was not run with ``+test=rtt``, ``+test=reset`` or the other
  bench runs, and not on netlists.
* The snapshot after 6,000 idle cycles exists only in the pause cases and
  the trial streams, because every other case sends the end of shard right
  after its input.
* A sweeper that closes groups 64 positions before R − W passes them
  (``listed_stale`` against ``sweep_threshold`` + 64) passed all 11 bench
  runs of ``tb/runs.txt`` at commit c80893f, and only the probe flagged it.
  Since commit c146afd the frontier case of ``+test=sweeper`` checks that
  none of its groups closes before R − W passes it, and that mutant fails
  the run with 100 such lines.

Layout and sign-off
-------------------

This record covers the RTL in simulation only. The synthesis, layout and
sign-off of the repaired design are recorded in a later record.
