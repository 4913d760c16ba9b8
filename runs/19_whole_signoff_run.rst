===================================
Whole sign-off run at 117,444 cells
===================================

``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran from
a clean clone of commit 8478a57, whose RTL is that of commit 05fbf40, on the
build machine (15 cores, 47 GB). It started at 06:13 and ended after 116
minutes 52 seconds: the flow to the ECO's GDS took about 12 minutes and the
sign-off command 6,100 s. It is the first whole run that ended. At commit
cd3cdf3, with 209,893 cells, the same run needed about ten hours (runs/17).

Up to eight sign-off jobs ran at once. Memory in use peaked at about 32 GB
while the timing sessions of both modes ran beside the other checks. The
constraint audits of the two modes, one job each with one thread, ran from
the 28th to the 101st minute of the sign-off run, and the clock, sdc,
constrained and exceptions checks wait for them, so they set the run's
length.

Verdict
-------

::

    SIGNOFF FAIL minette_dup (not signed off): 26 passed; failed: clocks;
      open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure or report line
   * - lock, size, structure, placement, design, bench, grid
     - pass
     - bench 14 of 14: 2.471 records per cycle, pending round trip 9 to 9
       cycles; 117,444 synthesized cells, 34,375 registers
   * - coverage, mutants
     - pass
     - 99.84% of lines, 99.37% of branches; mutants 86.7% over all modules,
       95% in control logic (3,163 s)
   * - equiv, rtl, crossings, gatesim
     - pass
     - gatesim 22 of 22
   * - lvs, drc, routing
     - pass
     - 0 DRC violations outside the 14 rules that stock blocks break
       (152,735 markers there, on 216 of 1,080 windows); 0 router
       violations; wire length 2.28 m
   * - power, ir
     - pass
     - 199.7 mW at the workload's activity, 168.2 mW of it in the macros;
       static drop 2.76% (19.3 mV) with ideal supplies on the 33 pin shapes
       of each rail on M9
   * - electrical, parasitics, corners, macros
     - pass
     - 13 of 13 electrical items
   * - slack
     - open, 33 of 36
     - setup -1.891 ps at func SS on 3 of 73,251 endpoints (group bank 7's
       list macro read data to its candidate clock gate ENA); hold
       -4.336 ps at FF in both modes on 8 endpoints (group bank 7's result
       buffer to its group macro's write data). Setup at TT +97.4 ps and at
       FF +149.5 ps, hold at SS +12.5 ps and at TT +5.6 ps, shift setup
       +262.6 ps at SS
   * - clocks
     - fail, 10 of 11
     - every figure passes: port registers 27.7 ps from the mean at SS
       (at most 45), 23.5 at TT and 21.0 at FF; clock slew 28.3 ps at TT
       (at most 60); mean arrival 672.7 ps at SS. The one failing item says
       that the pending row minette_dup:clocks is no longer needed
   * - sdc, constrained, exceptions
     - pass
     - 22, 19 and 3 items; 182,520 timed endpoints, 5 exceptions on 4
       endpoints
   * - goals
     - pass
     - 3 of 3
   * - record
     - not applicable
     - 18 figures written to runs/signoff.csv by ``--record``

The project's own checks after it passed: the floorplan and scan targets
(starting utilization 58.1%, SLVT share 13.4%, 32 chains of 1,074 to 1,075
cells), the clock tree against its limits, the four-state reset check on
the RTL and the synthesized netlist, a shift through every chain of the
layout netlist, the equivalence of the layout and gate netlists to the RTL
(both EQUIVALENT), and the bank report, in which every bank has positive
slack out and back (worst 29.9 ps out of pending bank 7 and 23.5 ps into
group bank 7).

What follows
------------

The minette_dup:clocks row is removed, since the sign-off clock check passes
every figure. The slack row stays with this run's figures.

The misses are those of ``signoff run --only slack,electrical`` on the same
layout (runs/18), so that check predicts the whole run's slack. The flow's
timing read -2.8 ps setup and +2.1 ps hold on the same layout. Sign-off
extracts the layout itself, and on the same routed database its parasitics
read hold up to 7.9 ps and setup up to 12.3 ps worse than the router's own
extraction, at the endpoints of the misses. On the worst hold path the
capture clock of the group macro arrives 20 ps later with sign-off's
parasitics: the leaf wire that feeds the macro's clock buffer carries 9.3 fF
of coupling there against 6.2 fF in the router's extraction, and one 1,461
ohm segment where the router splits the same wire into segments of at most
50 ohm. Extracting the router's database with OpenROAD, as sign-off does,
gives the same capacitance as sign-off's file. Read into the router's
timing, that file without the platform's via resistances, which sign-off
sets, gives -1.1 ps at the worst hold endpoint, sign-off's own file -4.5 ps
and the router's extraction +3.4 ps. The router's extraction
options for coupling reach, LEF resistance and exact pricing changed nothing.

The ECO therefore repairs hold to 8 ps and setup to 6 ps from commit 2a0384f.
On the same routed database, with the ECO run again alone, that gave
+8.1 ps hold and -3.7 ps setup in the flow's timing, the setup miss on the
lanes' slot clock gates, where sign-off's timing reads better than the
router's. Sign-off was not run on that database.

The run was made at 117,444 cells, above the limit of 110,000. The cut that
follows (runs/20) brings the block below it.
