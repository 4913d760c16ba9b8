====
Runs
====

One row a run that decided something. Slack is at the slow corner in ps,
hold at the fast corner with ideal clocks, area is the standard-cell area
after placement (macros excluded) or the synthesized area with macros where
no placement ran. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, 16 banks
     - before 8012189
     - placement
     - 232,587
     - -567
     - -2,179,327
     - -16.7
     - 0
     - \-
     - 74,717 (synthesis)
     - 01_trial_synthesis.rst
   * - bench, 16 banks
     - 8012189
     - bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 02_workload_throughput.rst
   * - 8 banks, compact reorder buffer
     - 7d3fb80
     - placement
     - 199,108
     - -621.5
     - -4,771,535
     - -13.4
     - 0
     - \-
     - 38,509 (61%)
     - 03_first_placement.rst
