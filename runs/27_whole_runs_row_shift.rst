==============================================================
Whole sign-off runs of the release layout and of the row shift
==============================================================

Two whole runs of ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record`` ran one after the other from clean clones, each
with up to eight jobs at once.

Release layout with the new case
--------------------------------

Commit 8ad85e3 adds the directed group case at position 240,000 (design
review D49) to the layout of release 1.0, which it leaves unchanged. The
sign-off command ended 100.6 minutes after the start, and make exited 0
after 104.1 minutes.

::

    SIGNOFF PASS minette_dup: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Every figure equals that of runs/21 and runs/24, and ``--record`` wrote
``runs/signoff.csv`` unchanged. ``gatesim`` passed 22 of 22 items, so the
new case passes on the synthesized and the final netlist. The project's own
checks passed on the same build: floorplan and chains, the clock report,
the four-state reset check on the RTL and the netlist, scan shift through
the 32 chains, both equivalence jobs (EQUIVALENT) and the bank report.

Macro row 4 rows north
----------------------

Commit 86f8293 moves the macro row 4 rows north of the centre (runs/26).
Its clone built the same layout as the trial, down to an identical DEF
after the ECO. The sign-off command ended 93.3 minutes after the start,
and make exited 0 after 97.2 minutes.

::

    SIGNOFF PASS minette_dup: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The project's own checks passed on it as well. Sign-off's figures set
against those of the release layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout (commit 8ad85e3)
     - Row 4 rows north (commit 86f8293)
   * - Global route overflow (flow)
     - 63 gcells
     - 27 gcells
   * - Setup at SS
     - +18.8 ps, from ``rec_valid``
     - +6.2 ps, ``window_held`` to a clock gate in group bank 6
   * - Hold at FF
     - +4.6 ps
     - +4.4 ps
   * - Clock latency and skew at SS
     - 660.8 ps, 44.6 ps
     - 644.4 ps, 52.0 ps
   * - Port registers from the mean, functional mode at SS
     - 21.5 ps
     - 16.4 ps
   * - Static drop, VDD and VSS
     - 2.24%, 2.13%
     - 2.63%, 1.98%
   * - Power
     - 196.8 mW
     - 196.8 mW
   * - Wire length, cell area
     - 2,234,190 um, 24,970 um2
     - 2,201,272 um, 24,764 um2
   * - Pins moved against release 1.0
     - none
     - 1,072 of 1,176

The pin placement follows the macros, so the shift moved 1,072 pins, all
on their edges and layers, which would make the chip top route its
neighbours again. Sign-off's clock skew of 52.0 ps passes the sign-off
clock check, which judges the port registers, but lies over the 45 ps that
the project holds the tree to, and its setup and drop margins are smaller.
Against these the shift halves an overflow that the detailed route already
closes. The shift was therefore not kept. The floorplan is back to the
centred row, the build of the release layout stays the signed-off one, and
``global_route_overflow`` stays open at 63 gcells.

``signoff run --release`` ran on neither build. The hand-off views of the
shifted layout were built and passed ``make check-views`` at both corners,
but they are not kept.
