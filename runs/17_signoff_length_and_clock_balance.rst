====================================================
Sign-off run length, route reserve and clock balance
====================================================

This session ran the whole sign-off again on the CI layout of commit
92ea79b, measured why it cannot end within a working session, tried two
more ways to a global route without overflow, and fixed the clock tree's
two 0.3 ps misses (commit 7af4214).

Whole sign-off run on the CI layout of 92ea79b
----------------------------------------------

``signoff run signoff/minette_dup.toml -D flow=<CI build of 92ea79b> -j 8
--record -v``, from a checkout of commit bba2155 (the same flow as 92ea79b,
which carries the ECO margins of e85a129), started at 19:11. It had not
ended when this record was written at 23:50, so
the items below are those it had printed; no ``report.json`` and no
``runs/signoff.csv`` exist yet.

::

    PASS  lock, size, bench, design, structure, coverage, equiv, mutants,
          gatesim, rtl, grid, drc (3 of 3: the deck ran 258 rules),
          placement, lvs, macros, crossings, parasitics, corners, power
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
    OPEN  slack   35 of 36 items passed
            fail setup/func/SS: -0.12619 ns, rd_out[73] of pending bank 7's
                 first macro to result_payload[48] of that bank;
                 4,907 of 110,657 endpoints miss, by 159.6 ns in all
                 [open: minette_dup:slack]

Read from its timing reports (worst slack, ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - -0.12619
     - 0.01465
   * - func TT
     - 0.00486
     - 0.00805
   * - func FF
     - 0.06904
     - 0.00050
   * - shift SS, TT, FF
     - 0.26226, 0.27432, 0.2817
     - 0.01465, 0.00805, 0.00050

The SS slew report of both modes still lists ``load_slew149324/A`` at
351 ps against 320 ps, as in runs/16: the 15% slew margin that commit
e85a129 gave the ECO did not change this pin in the CI build. The
minette_dup:electrical row stays.

The power check passed at 214.7 mW on the workload run at TT.

Why the whole run does not end in a session
-------------------------------------------

The run's log folder shows its OpenROAD jobs on the routed database one
after another, never two at once: the six timing runs took 21 to 28
minutes each (19:18 to 21:54), and the first constraint audit (shift
mode, SS) started only at 22:09. Sign-off sizes these jobs from the
database (431 MB here) and lets a second one start only when the
estimate of both fits the machine's 47 GB, which at this size it never
does. This run's audit had worked through 797 of the 1,172 ports once by
23:41 and all of them by 00:02, about 5.7 s a port, and each port is
visited twice, so one audit takes about 3.7 hours here. In runs/16 the same audit ran from 15:25 and had worked through
1,172 ports once and 867 a second time at 18:24, when the session ended;
the functional-mode audit, the IR drop and the routing checks were still
waiting for it. At this cell count (209,893, against about 80,000 planned)
a whole run therefore needs about 2.5 hours to its last timing run and
about 3.7 hours for each of the two audits, about ten hours in all,
longer than a working session. The cell_count row of signoff/pending says
so; a whole run needs either the planned size or a machine that holds
two such jobs at once.

Global-route reserve, again
---------------------------

Each run below started from the tree database of the CI run of 92ea79b.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Judged at
     - Overflow
     - WNS (ps)
     - TNS (ps)
     - Result
   * - CI run of 92ea79b
     - none (M2-M3 0.25, M4-M7 0.10)
     - global route, ECO
     - 286
     - -150.4, -126.3
     - -208,546, -194,881
     - \-
   * - r30
     - M2-M3 0.10, M4-M7 0, and a third of M6 held back in 11 um
       strips over the pin edges of the eastern pending macros
     - global route
     - 772
     - -205.0
     - -248,335
     - worse: over the macros M6 is the only horizontal layer, so the
       strips overflowed
   * - r32
     - M2-M3 0.10, M4-M7 0 (as r23 of runs/15)
     - detailed route
     - 2
     - -133.3 (global route)
     - -151,484
     - detailed route left 28 violations (21 shorts, all on M6 within
       2 um of the pin edge of pending bank 5's first macro, x 419 to
       421.4 um); the router's finishing command and a second detailed
       route both left the same 28, and extraction refused the layout
   * - r33
     - r32 with 100 congestion rounds in both global routes
     - global route
     - 2
     - -133.3
     - -151,484
     - unchanged: the route stops at round 37 either way; the two
       gcells (x 684 to 689 um, at the die's south edge and under the
       south-east corner of group bank 4's macro) exceed the reserve by
       one track each and have free tracks
   * - r31
     - placement without register spreading
     - placement
     - \-
     - -93.1
     - -31,938
     - the same placement log and figures as without the option, so
       register spreading did not act in this design

The router names the cause of r32's shorts: too many wires over pending
bank 5's first macro, whose read-data pins face the channel. That is the
traffic of pending banks 5 to 7, whose registers sit beside the lane
column (runs/15). The reserve stays as it was, and the overflow stays
open.

Clock balance (commit 7af4214)
------------------------------

The tree stage of the CI layout missed its own limits twice by 0.3 ps
(runs/16). On the CI tree database of 92ea79b:

* the registers' spread at the fast corner (45.3 ps) comes from three
  registers of one late leaf of the group allocator's fourth queue,
  7 ps after the next, while the earliest registers arrive at 428 ps;
* the macros that miss are early, not late: the group macro and list of
  group bank 0 (-43.5 and -43.8 ps from the mean), the list of group
  bank 1 (-45.3 ps), and, within the limit, group bank 1's macro,
  group bank 3's list and pending bank 7's two macros (-29 to -33 ps).

The leaf floor moved from 36 to 33 ps below the latest register, and a
macro more than 30 ps early now gets pad buffers in front of its own
clock buffer (one each here, on seven macros). r35 ran the new tree
stage and the committed route, detailed route and ECO from the placement
of the CI run of 92ea79b, at six threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - CI run of 92ea79b
     - r35
   * - leaf pad buffers
     - 509
     - 875
   * - skew at registers, slow and fast (limit 45 ps)
     - 43.1, 45.3
     - 40.9, 43.8
   * - macros from the mean, slow and fast (limit 45 ps)
     - 45.3, 29.3
     - 26.0, 16.3
   * - insertion, slow (limit 750 ps)
     - 680.8
     - 684.7
   * - setup after the tree stage
     - -135.5
     - -132.7
   * - global route: overflow, WNS, TNS
     - 286, -150.4, -208,546
     - 413, -144.1, -198,894
   * - after the ECO: WNS, TNS, hold
     - -126.3, -194,881, 2.1
     - -106.7, -162,492, 1.3
   * - router violations, unrouted nets, open supply pins
     - 0, 0, 0
     - 0, 0, 0

Every figure of the own clock check passes on r35. Setup after the ECO is
19.6 ps better; placements of nearly equal netlists were seen to differ by
about 60 ps (runs/07), so the gain is not all the tree's. The global route
left 127 more gcells over capacity. The flow takes the change.

CI run of commit 7af4214
------------------------

CI passed in a fresh checkout with an empty HOME in 48 minutes (21:55 to
22:43), beside the whole sign-off run. Its layout gave the same figures as
r35 at every stage: placement -93.1 ps, tree stage -132.7 ps, global route
-144.1 ps (TNS -198,894 ps) with 413 gcells over capacity, detailed route
-106.6 ps with 0 violations, ECO -106.7 ps (TNS -162,492 ps) with 1.3 ps of
hold, 0 router violations, 0 unrouted nets and 0 open supply pins. The
flow gate passed with the listed misses; both equivalence jobs were
EQUIVALENT; the early sign-off passed lock, placement, SDC, constraints and
exceptions.

Own checks on the CI layout of 7af4214
--------------------------------------

``make -k check-floorplan check-chains check-clock reset-xcheck
scan-shift report-banks`` in the CI checkout, on its ECO database, all
passed (exit 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and chains (placed DEF)
     - all checks passed; 32 chains of 1,671 or 1,672 cells
   * - clock tree (tree stage)
     - all figures within their limits: insertion 684.7 and 445.9 ps,
       skew 40.9 and 43.8 ps, port registers 19.2 and 14.7 ps, macros
       26.0 and 16.3 ps from the mean (slow, fast), clock slew 37.2 ps
   * - four-state reset check, RTL and synthesized netlist
     - RESET CHECK PASS, both
   * - scan shift through every chain of the ECO's netlist
     - SCAN SHIFT PASS
   * - bank report (extracted wires, slow corner)
     - every bank has paths out and back; worst pending bank slack
       -20.6 ps (bank 1, out), worst group bank -93.3 ps (bank 4, in),
       where runs/16 read -110.5 ps

Both equivalence jobs ran in CI (above).

Not checked
-----------

* The layout of commit 7af4214 has had no sign-off run; the figures of
  sign-off above are those of the CI layout of 92ea79b.
* The whole sign-off run's electrical, clocks, IR drop, routing, SDC,
  constraints, exceptions, levels, goals, faults and record checks had not
  reported when this was written, and no verdict line exists.
* Why sign-off reads 351 ps of slew at ``load_slew149324/A`` where the
  router reads 211 ps is not known.
* The hand-off views were not rebuilt for 7af4214.
