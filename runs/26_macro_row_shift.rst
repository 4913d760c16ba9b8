=====================================
Macro row moved north of the centre
=====================================

The global route of the signed-off layout leaves 63 gcells over capacity,
all but a few in the south band, and none in the north band (runs/22). The
two bands are equal, 28.35 um south and 28.59 um north of the 84 um macro
row, but the south band also holds the clock spine, which runs the length
of the strip 4 um under the row with its buffers and wires. Moving the row
north gives the south band rows that the north band can spare. Four
distances were judged at global route, on the synthesis of commit 6ee68c0
at four threads (the unchanged design gives the same placement at four and
at eight threads, runs/25), and two of them through the ECO.

Results
-------

.. list-table::
   :header-rows: 1

   * - Row moved north
     - South and north band (um)
     - Trial route at placement (tracks)
     - Placed setup (ps)
     - Route stage overflow (gcells)
     - Route stage setup, hold (ps)
     - After the ECO, setup and hold (ps)
   * - none (signed off)
     - 28.35, 28.59
     - 31
     - +0.8
     - 63
     - +5.4, +2.2
     - +10.0, +8.1
   * - 2 rows
     - 28.89, 28.05
     - 20
     - -41.0
     - 25
     - -88.7, +3.7
     - not run
   * - 4 rows
     - 29.43, 27.51
     - 10
     - +25.4
     - 27
     - -20.9, +2.1
     - +7.8, +8.0
   * - 6 rows
     - 29.97, 26.97
     - 12
     - +35.0
     - 32
     - +4.7, +2.2
     - +10.3, +8.1
   * - 8 rows
     - 30.51, 26.43
     - 14
     - -0.6
     - 61
     - -57.4, +2.0
     - not run

Every distance lowers the trial route at placement, from 31 tracks to 10
to 20, and all but the largest halve the overflow after the clock tree.
The route stage's setup varies by tens of ps between these placements, as
it does between equal placements of nearly equal netlists, and its worst
paths lie in pending bank 4 (2 rows) and group bank 6 (4 rows), away from
the band. The ECO closed both layouts that it was run on with no router
violation.

With 4 rows the overflow stays in the south band, at x = 288 to 340 um,
and again just west of the core straps. With 6 rows the north band gives
out first: 11 of its 32 gcells lie in the lane column's north part, where
the record inputs enter, and the south band keeps 17. The layout with 4
rows, which keeps the north band clear, was then signed off as a whole
(runs/27). It passed, but the pin placement that follows the macros moved
1,072 of the 1,176 pins, and sign-off's setup slack, static drop and clock
skew all came out worse than on the signed-off layout. The row therefore
stays centred, and ``global_route_overflow`` stays open at 63 gcells.
