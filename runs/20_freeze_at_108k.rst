=====================================
Cut to 108,604 cells and RTL freeze
=====================================

The block was 117,476 synthesized cells at commit 05fbf40, above the 110,000
that a whole sign-off run fits. Four cuts, one on each of the largest units,
were made side by side on commit 8478a57 and merged as commit 14aa975, whose
RTL is frozen with the outline that it gives.

Cells
-----

Synthesis with every module kept and the logic regrouped, as the budgets
were set (specification, Cells), and the project's flat synthesis:

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - 8478a57
     - 14aa975
   * - Lanes (4)
     - 26,000
     - 28,439
     - 25,832
   * - Group allocator
     - 14,000
     - 19,210
     - 17,149
   * - Group pipelines (8)
     - 28,000
     - 27,326
     - 24,923
   * - Merger and spill unit
     - 7,000
     - 7,091
     - 7,083
   * - Pending banks, relays and allocator
     - 22,000
     - 21,746
     - 21,440
   * - Configuration, reset, logic left at the top
     - 13,000
     - 13,791
     - 12,383
   * - Total, regrouped
     - 110,000
     - 117,603
     - 108,810
   * - Flat synthesis (cells, registers)
     - 110,000
     - 117,476, 34,375
     - 108,604, 33,977

Each cut alone, in flat synthesis of commit 8478a57 with that cut applied:
the group allocator's R bound by generations and shared pair fields 114,839;
the group pipelines' sweeper on the anchor list and the valid bits cleared
by the init sweep 114,354; the pending side 116,674; the lanes 116,651. The
cuts add up to more when merged (108,604), since flat counts move by up to
about 1,500 cells with the form of the RTL.

The workload run measures 2.472 records per cycle (2.471 before) and the
pending round trip stays 9 cycles to every bank. All eleven bench runs pass.
The mutant check on the merged RTL with the new close bounds of the rtt run
passed at 90% over all modules and 100% in control logic (27 of 30 and 20 of
20); survivors 0, 27 and 30 have no test yet and are listed in the
specification's mutant table. Coverage was 99.85% of lines and 99.54% of
branches. The design review of the cuts gave rows D43 to D49.

Outline and the lane column
---------------------------

At 58% starting utilization the netlist of commit 14aa975 gives a core of
704.70 x 140.94 um and a die of 709.02 x 145.26 um. The macro row takes the
same width as before, so the lane column, which takes what is left, fell
from 59.4 to 54.0 um. Global routes at eight threads:

.. list-table::
   :header-rows: 1

   * - Layout
     - Lane column
     - Placed WNS
     - Tree WNS
     - Overflow
     - Over 100%
     - Routed WNS before and after repair
   * - commit 8478a57 (runs/19)
     - 59.4 um
     - -8.9
     - -26.7
     - 26
     - 10.0%
     - -36.1, -14.4
   * - commit 14aa975, 2 um between pairs
     - 54.0 um
     - -16.8
     - -27.7
     - 908
     - 15.6%
     - -212.2, -160.1
   * - 14aa975 without the pending side's cut
     - 55.3 um
     - -6.7
     - -13.0
     - stopped
     - 13.5%
     - -100.2
   * - 14aa975 without the lanes' cut
     - 55.3 um
     - -21.4
     - -55.5
     - stopped
     - 19.9%
     - -310.9
   * - commit 14aa975, backs touching
     - 86.0 um
     - +16.0
     - -24.1
     - 80
     - 10.0%
     - -40.7, -3.9
   * - commit 14aa975, 1 um between pairs (four threads)
     - 70.0 um
     - +11.2
     - -6.9
     - 19
     - 11.4%
     - -24.2, -3.1

With the 54 um column the overflow sat on M2 (544 of 908) in the south band
and in the channel of pending bank 4, just east of the column, where the
pending buses of the east half, the group transport and the spill stream
leave it, and the detailed route ended with 158 shorts that stopped the
extraction. The wire demand of the global route had grown by 5.6% over that
of commit 8478a57, most of it with the pending side's cut, which synthesis
needs for the size. The fix is in the arrangement: neighbouring macro pairs
stood 2 um apart back to back, the two 1 um keep-outs, where no cell fits
and no pin faces. With the backs touching the column is 86 um wide and the
global route nearly clean, but the detailed route stalled at about 540
violations after nine iterations and was stopped. With 1 um between the
backs, so that the keep-outs overlap, the column is 70 um wide. That is the
arrangement of the freeze (commit b04223b), and the floorplan script now
holds the outline at 522 rows of 13,050 sites.

Whole sign-off run
------------------

``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran from
a clean clone of commit b04223b and ended after 120 minutes 57 seconds: the
flow to the ECO's GDS took about 30 minutes beside other jobs, and the
sign-off command 5,280 s with up to eight jobs at once. The constraint
audits of the two modes again set its length.

::

    SIGNOFF FAIL minette_dup (not signed off): 26 passed; failed: routing;
      open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure or report line
   * - size, bench, design
     - pass
     - 108,572 cells in sign-off's count, 33,977 registers; 2.472 records per
       cycle, round trip 9 to 9 cycles
   * - coverage, mutants
     - pass
     - 99.85% of lines, 99.54% of branches; mutants 90% over all modules,
       100% in control logic (survivors 0, 27 and 30)
   * - equiv, rtl, structure, crossings, gatesim
     - pass
     -
   * - placement, macros, grid, lvs, drc
     - pass
     - 0 DRC violations outside the rules that stock blocks break
   * - routing
     - fail, 5 of 6
     - ``rules/Metal_Spacing/M4: 4``, where wires meet the seam of the two
       stacked list macros of group banks 1, 3, 5 and 7 at y 72.55 um, the
       same 4 markers that the router reports
   * - power, ir
     - pass
     - 197.6 mW, 168.3 mW of it in the macros; static drop 2.16% (15.1 mV)
   * - electrical, parasitics, corners
     - pass
     - 13 of 13 electrical items
   * - slack
     - open, 33 of 36
     - setup -14.0 ps at func SS on 9 of 72,431 endpoints, all from input
       ports (``rec_valid`` to the record clock gates of the reorder buffer
       entries, ``mark_ready``, ``spill_ready``); hold in shift mode -3.0 ps
       at TT and -4.8 ps at FF on 15 and 29 endpoints (``scan_en`` to SE pins
       of pending bank 2's write buffer). Functional hold is met at every
       corner (+0.9 ps at FF), setup at TT +93.1 ps and at FF +144.1 ps
   * - clocks
     - pass, 10 of 10
     - port registers 27.2 ps from the mean at SS (at most 45), 24.8 at TT,
       24.0 at FF; clock slew 29.6 ps at TT (at most 60); mean arrival
       668.2 ps at SS
   * - sdc, constrained, exceptions, goals
     - pass
     - 180,458 timed endpoints, 5 exceptions
   * - record
     - not applicable
     - 21 figures written to runs/signoff.csv by ``--record``

The project's own checks after it passed: the floorplan and scan targets
(starting utilization 58.0%, SLVT share 12.6% after placement, 32 chains of
1,061 to 1,062 cells), the clock tree against its limits, the four-state
reset check on the RTL and the synthesized netlist, a shift through every
chain, the equivalence of the layout and gate netlists to the RTL (both
EQUIVALENT) and the bank report, where every bank has positive slack out and
back (worst 18.2 ps out of pending bank 7 and 11.3 ps into group bank 6).
The hand-off views built from this layout passed ``make check-views`` at
both corners.

The flow's timing read +0.2 ps setup and -11.0 ps hold after the ECO, and
448 endpoints under 0 ps of hold at FF, all record inputs into the lanes'
input registers and reorder buffer entries, which now take descriptor fields
at acceptance. Sign-off passes functional hold at FF. The flow loads both
corners in one session, so the port budgets count from one reference
register for both: the one that the budget script chooses arrives at 384.0
ps at FF, against a mean of 449.2 ps. Sign-off times one corner a session
and counts from that corner's mean register. The flow therefore reads the
record inputs' hold about 65 ps worse at FF than sign-off does, and spent
the ECO's hold repair on them (up to seven buffers on one input), while the
input setup misses at SS that sign-off finds stayed unseen. A mend that gave
168 record inputs chains of buffers was tried on a copy of the routed
database and dropped once sign-off's slack check showed that functional
hold was met.

What follows for closure: time and repair port paths one corner a session,
as sign-off does; repair the scan enable's hold in shift mode; and part the
stacked list macros so that no wire meets their seam.
