=====================================
Whole sign-off run after the release
=====================================

The commits after release 1.0 changed the placement stage's trial route,
the flow gate, the directed group case (design review D49) and documents.
``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran
from a clean clone of commit 1feb7c9, so that the new case is also judged
on the netlists, and the layout once more from an empty build.

::

    SIGNOFF PASS minette_dup: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The sign-off command ended 107.3 minutes after the start and make exited 0
after 110.4 minutes (1:50:24), with up to eight jobs at once and nothing
else running. The flow to the ECO's GDS took about 11 minutes. Every
figure equals that of runs/21: setup +18.8 ps at SS and hold +4.6 ps at FF
in both modes, 196.8 mW, 108,572 cells, 24,970 um2 of cell area, and the
same bench figures. ``--record`` wrote ``runs/signoff.csv`` unchanged.
``gatesim`` passed all 22 items, so the new case passes on the synthesized
and the final netlist too.

The project's own checks passed on the same build: the floorplan and chain
checks, the clock report (606.6 ps of insertion, 40.3 ps of skew, port
registers 16.8 ps from the mean at the slow corner), the four-state reset
check on the RTL and the netlist, scan shift through the 32 chains, both
equivalence jobs (EQUIVALENT) and the bank report. This time the make call
of the own checks built no stage again.

The global route again left 63 gcells over capacity, and the placement
stage's trial route, now with the route stage's layer shares, 31 tracks.
Both stay listed as ``global_route_overflow``.
