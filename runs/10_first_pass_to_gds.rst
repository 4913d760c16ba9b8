=======================================
First pass to GDS and whole sign-off
=======================================

The frozen RTL (commit cd3cdf3) was taken through the flow of commit
3c046a0 to a detailed route, fill and a GDS, and the whole sign-off command
was run on it in both modes. This is a first pass: the global route still
had 494 gcells (520 tracks) over capacity and -226.8 ps of setup slack, and
the detailed-route stage was let through only for this run. The stage now
lets such a miss through only while ``signoff/pending`` lists it.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Router violations after the last iteration
     - 0 (M2 to M7)
   * - Antenna violations found by the router's own check
     - 0 nets, 0 pins
   * - Unrouted nets, open supply pins
     - 0, 0
   * - Filler and decap cells
     - 273,398
   * - Setup WNS and TNS, slow corner, after the route
     - -241.6 ps, -506,154 ps
   * - Hold, fast corner
     - 0.7 ps
   * - Cell area, utilization
     - 44,619 um2, 64% with macros
   * - Run time, peak memory (12 threads)
     - 18 min, 9.0 GB

The first attempt routed cleanly and then stopped at fill, because the
filler list held LVT cells only and the placer keeps each threshold's
implant whole (``DPL-0050 No fillers found for SLVTN``). SLVT fill and decap
cells were added, and the stage now writes the unfilled database before it
fills. The same stage, run again in CI's fresh checkout at eight threads,
gave the same figures.

Own checks on the routed netlist
--------------------------------

* Scan shift: pass, 32 chains of 1,671 to 1,672 cells, 53,491 scan cells,
  pin pairs as the specification states.
* Floorplan check on the placed DEF and chain check on the tree's DEF: pass.
* Equivalence of the routed netlist to the RTL: no answer after 1,800 s
  (exit 2). The checker found no partner for 12,509 registers and no
  relation between the registers. The placed netlist of the same commit was
  proved equal in about 70 s, so the change lies in the tree and route
  stages, whose copied clock gates and re-stitched chains are the first
  suspects. This stays open as ``equivalence_routed``.

Whole sign-off run
------------------

``signoff run signoff/minette_dup.toml -D flow=build/flow_layout -j 4
--record`` started at 03:54 and had not finished when this record was
written, 93 minutes later. Timing at the slow corner had not started, the
DRC deck had finished about 165 of its windows, and power, IR drop, routing
and macro checks had not reported. The figures below are the checks that
had reported, as the log printed them. The failing items' own texts are in
the run's report, which is written only at the end, so none of them is
diagnosed here.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 68 s
    PASS  design       14 of 14 items passed, 69 s
    FAIL  antenna      0 of 1 items passed, 77 s
    PASS  bench        14 of 14 items passed, 125 s
    FAIL  structure    6 of 7 items passed, 160 s
    FAIL  placement    4 of 5 items passed, 314 s
    PASS  coverage     3 of 3 items passed, 343 s
    FAIL  equiv        6 of 7 items passed, 502 s
    FAIL  crossings    5 of 6 items passed, 1538 s
    FAIL  grid         7 of 8 items passed, 2013 s
    FAIL  gatesim      22 of 23 items passed, 3590 s
    FAIL  rtl          7 of 8 items passed, 3599 s
    PASS  mutants      2 of 2 items passed, 5002 s
    FAIL  lvs          7 of 8 items passed, 5256 s

What passed: lock, size, design, the bench, coverage and mutants. The 44
gate-level runs on the routed netlist each printed their pass line, so the
failing gate-level item is not one of them. The machine's used memory read
at most about 36 GB while a CI run went on beside the sign-off run.

The sign-off timing at the fast corner had written its reports: the worst
hold slack in them is -14.6 ps, where the flow read +0.7 ps from its own
estimate after the route.

Next
----

* Read the report of a complete whole run, and diagnose each failing item.
* Find why the routed netlist loses its register pairing (tree and route
  stages), and prove it equal again.
* Close the global-route overflow and the setup slack before the next
  detailed route, and bring the clock insertion under 750 ps with four taps
  in the lane column.
