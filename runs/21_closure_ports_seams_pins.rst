=====================================================
Closure: port reference, shift hold, seams and pins
=====================================================

The whole sign-off run of the frozen design (runs/20, commit b04223b) left
three classes open: setup at SS on input ports, hold in scan shift at FF and
TT, and 4 routing markers at the seams of the stacked anchor-list macros.
Each was taken at its cause on the frozen RTL and outline, judged on layouts
built at eight threads, and then confirmed by a whole sign-off run from a
clean clone.

Port budgets read before the wires
----------------------------------

The SDC counts every port budget from a reference register that
``at_mean_arrival`` picks by its clock arrival. Every stage after the tree
read the SDC before it estimated or extracted any wire, so the register was
picked, and its latency fixed, on timing without wires. Timed again on the
same routed database (detailed route of commit b04223b), with the SDC read
before and after the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SDC before the wires
     - SDC after the wires
   * - launch of ``rec_valid`` at SS (clock network delay)
     - 664.4 ps
     - 689.8 ps
   * - worst input hold at FF (``rec_data`` into the lane entries)
     - -18.3 ps
     - -1.5 ps

The flow therefore read input setup 25 ps optimistic and input hold 17 ps
pessimistic. The first explains the -14.0 ps of sign-off on ``rec_valid``,
``mark_ready`` and ``spill_ready`` against the flow's +0.2 ps. The second
made the flow repair hold on the inputs that sign-off did not miss.
With both corners loaded, the register picked after the wires lies within
0.2 ps of the mean at both corners, so the stages keep one session for both
corners. Every stage, the hand-off views, and the bank and clock reports now
read the constraints after the parasitics (commit 26ac0f8).

Scan enable hold in shift mode
------------------------------

The functional mode holds ``scan_en`` at 0, so its paths into the SE pins
were never repaired, and sign-off read -4.8 ps at FF and -3.0 ps at TT in
shift mode. The ECO now repairs a second time under the shift constraints,
then reads the functional ones again. On the first layout with the change,
shift-mode hold went from -1.8 to +1.6 ps in the flow, and sign-off no
longer reported a ``scan_en`` path.

Anchor-list seams
-----------------

Two anchor lists stand in one column, and they abutted. The upper list's
lowest pin (``rd_out[0]``, 0.048 um above its edge) took a wire that ran
0.048 um from the lower list's M4 obstruction, which as wide metal asks
0.072 um (the M4 spacing table). Every build of the frozen outline left
these 4 markers, one per column. The upper list now stands 0.144 um (three
M4 tracks) higher, which gives 0.192 um and keeps the pins on their tracks
(commit 26a2990). The detailed route of the next layout ended with no
marker, and sign-off's routing check passed 6 of 7 items, the seventh being
the pending row to remove.

Record pins and the ECO's room
------------------------------

The list gap moved the placement enough that the global route overflowed
134 gcells (19 before), and the ECO could not route its changes: its
rounds reported 291 to 2,736 new violations, put most cells back, and
ended at -5.1 ps setup with hold short of its 8 ps margin. Sign-off of
that layout read setup +9.0 ps at SS but hold -4.8 ps at FF on 60 endpoints,
all from ``rec_data`` into the lane entries.

The 774 record pins lay on 54 um of the north edge, and their input and
hold buffers filled the north band above the lane column, the densest
area of the layout (600 to 885 cells per 100 um2, against about 450 in the
column). Spread over the last 100 um of the west third, which the
requirements allow, the global route left 63 gcells, setup at the detailed
route rose from -9.6 to +17.3 ps, and every ECO round routed (commit
ed2c5cc).

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow
     - Router markers
     - Detailed route setup, hold
     - After the ECO (flow)
     - Sign-off, worst setup SS and hold FF
   * - commit b04223b (runs/20)
     - 19
     - 4
     - \-
     - +0.2, -11.0
     - -14.0, +0.9 (shift mode -4.8)
   * - constraints after the wires, shift repair, list gap (commit 26ac0f8)
     - 134
     - 0
     - -9.6, -2.4
     - -5.1, +1.6
     - +9.0, -4.8
   * - record pins over 100 um (commit ed2c5cc)
     - 63
     - 0
     - +17.3, -3.5
     - +10.0, +8.1
     - +18.8, +4.6

A further 10 ps of hold margin on the record inputs at the global route
stage, where wires are still free, was tried on the last layout: setup
after the ECO fell to +6.7 ps and was not kept, since sign-off passed
without it.

Overflow
--------

The 63 gcells lie mostly on M2 (45) and M4 (18), in the south band at the
lane column's east edge and at the first pair of pending banks east of it,
on nets of local lane, pending-bank and spill logic. They appear at the
first global route after the tree, before any repair. The placement
stage's own trial route has none. Freeing the kit's delay cells for hold
repair (HB1xp67 to HB4xp67) was tried as a way to fewer hold buffers: the
last hold repairs of the tree and route stages placed 7,857 cells against
8,771, the overflow
rose to 75 and routed setup fell to -23.9 ps, so it was not kept. The
detailed route closes with no marker over the 63 gcells, and the row
``global_route_overflow`` stays open.

Whole sign-off run
------------------

``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran
from a clean clone of commit cfc0f86 and exited 0 after 7,309 s. The flow to
the ECO's GDS took about 11 minutes, and the sign-off command ended 110.8
minutes after the start, with up to eight jobs at once; the CI run of the
same commit ran beside it for its first 20 minutes. The constraint audits
(6,124 s) again set its length.

::

    SIGNOFF PASS minette_dup: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Figure or report line
   * - size, bench, design
     - 108,572 cells in sign-off's count, 33,977 registers; 2.472 records per
       cycle, round trip 9 to 9 cycles, group mark latency 10 cycles
   * - coverage, mutants
     - 99.85% of lines, 99.54% of branches; mutants 100% over all modules and
       in control logic
   * - slack (36 of 36)
     - setup +18.8 ps at func SS (``rec_valid`` to a lane entry's clock gate),
       +127.4 at TT, +177.6 at FF; hold +4.6 ps at FF (``spill_ready`` to
       ``u_spill.out_valid``), +10.8 at TT, +17.3 at SS, the same in shift
       mode
   * - clocks (10 of 10)
     - latency 660.8 ps at SS, skew 44.6 ps, port registers 28.6 ps from the
       mean, clock slew 27.6 ps
   * - routing (6 of 6), drc, lvs
     - 0 router violations, 0 DRC violations outside the 14 rules that stock
       blocks break
   * - power, ir
     - 196.8 mW, 168.3 mW of it in the macros; static drop 2.24% (15.7 mV)
   * - electrical, sdc, constrained, exceptions, goals
     - pass, 13, 22, 19, 3 and 3 items

The project's own checks then passed on the same build: starting
utilization 58.0%, 60.1% after placement, SLVT share 11.2% of 128,460
cells (14.8% of 139,244 after the tree); 32 chains of 1,061 to 1,062 cells,
shifted through; the four-state reset check on the RTL and the netlist;
both netlists proved equivalent to the RTL; the clock tree at 606.6 ps of
insertion, 40.3 ps of skew and port registers 16.8 ps from the mean at the
slow corner; and the bank report, whose worst figure is +32.3 ps into group
bank 1. runs/signoff.csv was written by this run.

The make call of the own checks built the layout again from the scan
stage, because a stage stamp no longer matched, although no source had
changed. The cause was not found. The rebuilt layout's 336,130 components
were compared with the copy that sign-off had read and are identical in
master and place, so the own checks judged the signed-off layout.

Bank report
-----------

``make report-banks`` on the signed-off database (extracted wires, slow
corner, setup slack in ps), as the own checks of the run wrote it:

::

    database build/flow/eco.odb
    parasitics extracted, slow corner, setup slack in ps
    lane column at x = 217.4 um

    relay             x_um   lane_to_relay   relay_to_lane
    request          214.6           470.9               -
    return           222.1               -           106.4

    bank                    x_um distance_um      out     back
    g_pending_bank[0]       40.9       176.5     47.6    106.4
    g_pending_bank[1]       87.3       130.1     86.9    106.4
    g_pending_bank[2]      133.8        83.6     76.9    106.4
    g_pending_bank[3]      180.2        37.2     83.0    106.4
    g_pending_bank[4]      298.6        81.2     66.6    106.4
    g_pending_bank[5]      345.1       127.7     45.5     98.6
    g_pending_bank[6]      391.5       174.1     56.3    106.4
    g_pending_bank[7]      437.9       220.6     79.5    106.4

    bank                    x_um distance_um       in      out
    g_group_bank[0]        482.3       264.9     37.8     47.2
    g_group_bank[1]        501.3       284.0     32.3     53.9
    g_group_bank[2]        543.6       326.2     49.1     51.2
    g_group_bank[3]        562.6       345.3     51.0     54.0
    g_group_bank[4]        604.9       387.5     48.0     46.1
    g_group_bank[5]        623.9       406.6     41.2     50.7
    g_group_bank[6]        666.2       448.8     52.7     59.8
    g_group_bank[7]        685.2       467.9     49.8     52.2

Unchecked and open
------------------

* The global route still overflows 63 gcells (``global_route_overflow``).
* ``signoff run --release`` was not run with this record. It ran later on
  the same build and passed (runs/23).
* The view check, which passed at both corners on the views of this
  build, reads hold at FF on ``spill_ready`` 6.2 ps better than sign-off
  (+10.8 against +4.6 ps). At SS it reads setup on ``rec_valid`` at
  +18.9 ps against sign-off's +18.8.
