==========================
Workload throughput
==========================

The bench's workload run (4,000 records, four a beat, no idle beats) first
measured 1.80 records per cycle on commit 8012189, against the target of
3.0.

Cause
-----

The grant rule kept record order on each pending bank by holding a
request while any lane with an older head had any waiting request to that
bank. That test held candidates about 64% of the time. At 8 banks the same
rule gave 1.60 records per cycle.

Fix
---

A request is now held only by a waiting request to the same bank in another
lane that is actually older. Order on each bank is kept exactly, and the
bench's directed and random runs still match the reference model.

.. list-table::
   :header-rows: 1

   * - Run
     - Banks
     - Reorder buffer
     - records_per_cycle
   * - commit 8012189, sign-off bench check
     - 16
     - 16
     - 1.799
   * - commit 7d3fb80, sign-off bench check
     - 8
     - 12
     - 3.135

The pending round trip measured 9 cycles to every bank in both runs
(``pending_rtt_min_cycles 9``, ``pending_rtt_max_cycles 9``).
