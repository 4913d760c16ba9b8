==================================================
Sustained rate: measured in a full block, and met
==================================================

The workload run timed one 4,000-record stream from its first record, into
an idle block, and read 2.466 records per cycle on the RTL of commit
c711b1a. An idle block runs faster than a full one, because its group sets
are empty and no stale occupant needs a close, and seed 1 of that stream
happens to run fast. The figure was therefore not the sustained rate that
the specification's 2.4 asks for.

Measurement
-----------

Commit 604bae0 makes the workload case the same mix over four times the span:
88,000 bases and 16,000 records, seed 1. The testbench times the rate, and
the group port loads, from the first accepting edge after beat 500 to the
last record beat. On the RTL of commit c711b1a it reads::

  rate timed after beat 500 of 4001: 14000 records in 5885 cycles
  FIGURE records_per_cycle 2.379

which is below 2.4. The rate probe (``tests/probes/sustained_rate.py``,
outside CI) runs the same generator at other seeds and at four and sixteen
times the span, each stream timed after beat 500::

  python3 tests/probes/sustained_rate.py --rtl c711b1a=build/probe_rate/rtl_c711b1a \
    --rtl new=rtl --scales 4 16 --seeds 1 2 3 4 5 6 7 8 --jobs 3

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Streams, records per cycle
     - RTL of commit c711b1a
     - RTL of commit 32ac2ce
   * - seeds 1 to 8, 16,000 records
     - 2.377 to 2.417, mean 2.392, 5 below 2.4
     - 2.415 to 2.466, mean 2.438, none below 2.4
   * - seeds 1 to 8, 64,000 records
     - 2.389 to 2.409, mean 2.398, 6 below 2.4
     - 2.430 to 2.450, mean 2.442, none below 2.4
   * - the workload case (seed 1, 16,000 records)
     - 2.379
     - 2.430

Seed 1 is among the slower seeds at both spans, so the workload case is not
a fast draw.

Cause
-----

With ``--stalls`` the probe binds ``tests/probes/rate_stall_probe.sv``,
which counts, in each timed cycle, where the retire of the oldest heads
stops, and why each group pipeline refuses the operation at its queue head.
Summed over the eight 16,000-record streams, as shares of the timed
cycles:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Share of the timed cycles
     - c711b1a
     - 32ac2ce
   * - input held (``rec_ready`` low)
     - 0.402
     - 0.391
   * - retire stops on a pending return
     - 0.333
     - 0.371
   * - retire stops on room in a group queue
     - 0.301
     - 0.260
   * - retire stops on the four operations of a cycle
     - 0.003
     - 0.003
   * - reverse pipeline refuses, result buffer full
     - 0.081
     - 0.085
   * - reverse pipeline refuses, mark queue full
     - 0.068
     - 0.003
   * - forward pipeline refuses, result buffer full
     - 0.067
     - 0.068

Retire stopped on the credits of a full group queue almost as often as on
a pending return. A queue fills when its pipeline refuses the operation at
its head. The reverse pipelines close most PAIR groups and emit most mark
events, and the merger takes one event from an even and one from an odd
pipeline a cycle. With a mark queue of two events, the room rule
(``mark_count + d_valid <= MARK_DEPTH - 1``) left no room while one event
waited, in 6.8% of each reverse pipeline's cycles.

Trials on copies of the RTL, each over the eight 16,000-record streams:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Trial
     - Records per cycle
   * - group queue credits of 5 with the 4-entry queue (an upper bound only:
       the queue overflows and the runs fail)
     - mean 2.511
   * - mark queue of four events
     - mean 2.440, 2.415 to 2.463
   * - mark queue of three events
     - mean 2.438, 2.415 to 2.466

A deeper group queue adds 143 flip-flops and their write selects to each of
the eight queues, and the result buffer is tied to the forwarding rule that
a decided stage finds at most one result. The mark queue feeds only the merger, so a third event is
local. Commit 764500e gives every pipeline a ring of three events with its
wrap made by hand. Synthesis rises by 326 cells to 112,426, with 408 more
registers (34,577).

Layout
------

The flow ran from synthesis at eight threads, at placement density 0.80 on
the frozen outline, as for runs/29.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Stage, flow timing at SS
     - c711b1a (runs/29)
     - 764500e
     - 32ac2ce
     - e3d7f8f
   * - global route setup
     - -54.6 ps
     - -25.4 ps
     - -26.1 ps
     - -26.1 ps
   * - global route overflow
     - 11 gcells
     - 17 gcells
     - 31 gcells
     - 35 gcells
   * - detailed route setup, hold
     - -4.3 ps
     - -16.8 ps, -4.4 ps
     - +8.1 ps, -5.3 ps
     - +0.6 ps, -5.5 ps
   * - ECO setup, hold (both modes)
     - +2.1 ps, +8.2 ps
     - -8.4 ps, +8.1 ps
     - +6.7 ps, +8.1 ps
     - +4.3 ps, +8.0 ps
   * - router markers after the ECO
     - 0
     - 0
     - 0
     - 0

Commit e3d7f8f adds the VDD strap on M8 and the ECO's setup margin of
13 ps that the whole sign-off run of commit 32ac2ce called for (below).

With the mark queue alone the ECO ended at -8.4 ps, on five paths from
``spill_ready``::

  spill_ready -> g_group_bank[6].u_bank.result_count[1]   -8.4 ps
  spill_ready -> g_group_bank[6].u_bank.spill_valid       -8.2 ps
  spill_ready -> g_group_bank[3].u_bank.spill_valid       -7.3 ps
  spill_ready -> g_group_bank[4].u_bank.spill_valid       -7.2 ps
  spill_ready -> u_spill.u_out_gate (clock gate enable)   -4.7 ps

The input is budgeted at 450 ps against the mean clock arrival of the port
registers (740.6 ps late at SS, against 647.2 ps early at the capturing
register). In the group pipeline the spill grant went through the result
count's adder (a full adder, an XOR and an AND after the pop) and through
the select of the next spill offer. Commit 32ac2ce forms the result
buffer's next head, count, used bits and spill offer for both answers of the
grant, and the grant only chooses. Every bench run gives the same figures,
and an assertion holds that a write and a spill never pop together. The
relaid design ends the ECO at +6.7 ps, with its worst paths inside lane 0
and into the pending allocator's lane counts, and none from
``spill_ready`` among the five worst. The clock gate's enable in the spill
unit was not changed. Synthesis gives 112,415 cells.

The CI build of commit 32ac2ce, in a fresh clone at eight threads, gives an
ECO DEF with the same checksum as the build above.

On the layout of commit 32ac2ce the global route overflows 31 gcells, and
on that of commit e3d7f8f 35, 26 in the trial route at placement. The
overflow is mostly one track over the reserve on M2 and M4, in the south
band at x 274 to 334 um (where the lane column meets pending bank 4, as
before) and at x 451 to 528 um. The detailed route and the ECO end with no
marker.

Review
------

The mark queue change was reviewed against concrete cases before layout.
No functional fault was found. Two findings are in the design review (D50,
D51): the synthesis estimate of the path from the head to the merger's bank
ring fell from +37.2 to -33.1 ps before repair, which the routed design
meets, and the read of ``mark_queue[mark_head]`` can index past the three
places as written, which an assertion guards.

Whole sign-off run of commit 32ac2ce
-------------------------------------

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 SIGNOFF_CORES=8`` from a
clean clone of commit 32ac2ce ended with SIGNOFF FAIL after 73 minutes of
the sign-off command::

  FAIL  slack        35 of 36 items passed, 947 s
        fail setup/func/SS: -0.003185 ns (at least 0), spill_ready to u_spill.u_out_gate.u_cell_tap8/ENA; 1 of 73709 endpoints miss
  FAIL  ir           1 of 2 items passed, 1684 s
        fail drop/VDD: 3.4101 % (at most 3), 23.9 mV at clkbuf_0__037953_ (208.764, 140.13)
  PASS  gatesim      24 of 24 items passed, 1496 s
  PASS  clocks       10 of 10 items passed, 4367 s
  SIGNOFF FAIL minette_dup (not signed off): 26 passed; failed: ir, slack

Every other check passed, gatesim with the longer workload run too. Power on
the workload rose from 197.5 to 212.7 mW, mostly in the clock tree (11.7 to
15.1 mW) and the registers (8.6 to 12.7 mW), because the input now flows in
about 60% of the run's cycles rather than 27%. VSS read 2.78%.

IR drop. The worst VDD nodes lie in the rows at y 125 to 143 um and x 180 to
250 um, beside the record pins, where about 630 scan flip-flops and 2,800
BUFx2 and BUFx4 buffers sit. Along a row the drop changes smoothly, with no
step at the 10.8 um pitch of the M5 straps, and at x 208 um it rises from
5 mV at y 125 um to 24 mV at y 140 um. The M8 straps of VDD lie at y 16.96 +
21.6k um, so the last one is at y 124.96 um, 18 um below the core's top
edge, and the M5 straps alone fed that band. VSS has its last M8 strap at
y 135.76 um. The power grid now adds one VDD strap on M8 at y 140.0 um.

Setup. The missed endpoint is a clock gate, which sits early in the tree,
and the flow read the same layout's worst path at +6.7 ps. The ECO's repair
hook notes that sign-off reads clock gate paths up to 12.3 ps worse than the
router's own extraction. Its setup margin rises from 6 to 13 ps.

Whole sign-off run of commit 78ccc15
-------------------------------------

Commit 1b7f02b adds the VDD strap, commit e3d7f8f the ECO's margin, and
commit 78ccc15 the new overflow figure in ``signoff/pending``. Before the
whole run, ``signoff run --only slack`` and ``--only ir`` on the same layout
(an ECO DEF with the same checksum, ece4d3fd) read +3.3 ps setup and 1.99%
on VDD. ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8
SIGNOFF_CORES=8`` from a clean clone of commit 78ccc15 then gave::

  PASS  slack        36 of 36 items passed, 1040 s
  PASS  gatesim      24 of 24 items passed, 1462 s
  PASS  ir           2 of 2 items passed, 1858 s
  PASS  mutants      2 of 2 items passed, 2114 s
  PASS  drc          3 of 3 items passed, 2566 s
  PASS  clocks       10 of 10 items passed, 4439 s
  SIGNOFF PASS minette_dup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  report_clock: all figures within their limits
  scan shift: chains of 1080 to 1081 cells, 34575 in all
  SCAN SHIFT PASS
  equivalence: layout and gate netlists EQUIVALENT
  report_banks: every bank has paths out and back
  make exit 0 after 81 min

The verdict came 74 minutes after the sign-off command started. The run
wrote its figures to ``runs/signoff.csv``. In the same clone ``make
handoff`` and ``make check-views`` then passed at both corners, and ``make
doc/layout.png`` drew the README's picture.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit c711b1a (runs/30)
     - Commit 78ccc15
   * - Records per cycle, workload run
     - 2.466 (4,000 records from an idle block)
     - 2.430 (16,000 records, after beat 500); 2.379 on the RTL of c711b1a
   * - Setup, worst at SS
     - +8.5 ps, ``spill_ready``
     - +3.3 ps, ``spill_ready`` to the spill unit's clock gate
   * - Hold, worst at FF, both modes
     - +0.3 ps, ``scan_in[24]``
     - +1.0 ps, ``rec_data[491]``
   * - Clock latency, skew, port registers from the mean, slew
     - 630.6, 43.3, 24.8 ps, 28.5 ps
     - 644.4, 43.3, 24.0 ps, 25.8 ps
   * - Power at TT on the workload
     - 197.5 mW
     - 213.1 mW
   * - Static IR drop, VDD and VSS
     - 2.13%, 2.13%
     - 1.99% (14.0 mV), 2.36% (16.5 mV)
   * - Cells (synthesis, sign-off's count), registers
     - 112,100, 112,068, 34,169
     - 112,415, 112,383, 34,577
   * - SLVT share on the ECO's layout
     - 14.1% of 150,988
     - 19.5% of 149,189
   * - Utilization of the routed design
     - 63.0%
     - 63.1%
   * - Global route overflow
     - 11 gcells
     - 35 gcells
   * - Coverage, lines and branches
     - 99.85%, 99.54%
     - 99.85%, 99.54%
   * - Mutants, all and control logic
     - 96.7%, 95%
     - 100%, 100%
   * - Sign-off command, whole make
     - 107.3 min at 4 cores, 121 min
     - 74 min at 8 cores, 81 min

The SLVT share rose with the ECO's larger setup margin and stays within the
25% of the specification.

Closes and a harder mix
-----------------------

The close delay probe ran on the RTL of commit 32ac2ce, and its three
stream runs also on that of commit c711b1a::

  python3 tests/probes/close_delay.py --out build/probe_close_32ac --jobs 4
  python3 tests/probes/close_delay.py --rtl c711b1a=build/probe_rate/rtl_c711b1a \
    --out build/probe_close_32ac --jobs 3 --runs stream_1 stream_2 stream_3

Every run passed its bench and the probe's checks, and after every pause no
stale group was left open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run, longest wait after R − W passed (99th percentile)
     - 32ac2ce
     - c711b1a
   * - ``+test=workload`` (the 16,000-record case)
     - 658 (556)
     - \-
   * - three sustained streams of 6,000 templates
     - 637 to 710 (564 to 571)
     - 781 to 847 (626 to 632)
   * - three cases of 300 templates, then a pause
     - 361 to 382 (351 to 365)
     - \-
   * - six slow streams, then a pause
     - 31 to 279 (24 to 274)
     - \-
   * - records per cycle of the three streams, after beat 500
     - 2.357 to 2.395
     - 2.305 to 2.357

The probe's streams hold only ordinary paired-end templates, so every record
makes a group operation. They are not the workload's mix, and they stay
below 2.4 on the repaired RTL too. The specification's Input rate says so.

Other checks at commit 32ac2ce
------------------------------

* Bench: all 12 runs pass. Round trip 9 cycles to every bank and macro.
  Close figures: after the stream 38 cycles (75 on c711b1a), walk 61 (66),
  sweep 117 (121), end-of-block refusal 57 (79), lap 343, frontier 44,
  frontier step 23, group mark latency 10, all within the bounds of the
  specification.
* Coverage 99.849% of lines and 99.545% of branches; mutants 30 of 30 and
  20 of 20; ``make powerup`` 0 of 60 starts failed (CI run below).
* ``make model``: messages 18,175,459 states in 205 s, pipeline 649,316 in
  46 s, group 3,736,896 in 147 s with the mark queue of three events, no
  error and every cover reached.
* CI (``.ci/run`` in a fresh clone with an empty HOME) passed in 717 s,
  and again at commit 78ccc15 in 691 s, with 0 of 60 power-up starts
  failed, the flow gate at +4.3 ps setup and +8.0 ps hold after the ECO,
  and both netlists proved equivalent to the RTL.

Not run and open
----------------

* ``signoff run --release`` was not run on this build.
* The global route overflows 35 gcells (``global_route_overflow`` in
  ``signoff/pending``), against the best figure of 11 on the layout of
  commit c711b1a. No attempt was made this time to bring it down.
* Sign-off's margins are thin: +3.3 ps setup at SS on one clock gate
  enable and +1.0 ps hold at FF on the record inputs.
* The change of commit 32ac2ce and the grid and margin changes were not
  part of the review of the mark queue.
* Synthesis is 2,415 cells over the 110,000 that a whole run was taken to
  fit. The whole run took 81 minutes at eight sign-off cores.
* The rate on streams in which every record makes a group operation stays
  below 2.4 (2.357 to 2.395).
