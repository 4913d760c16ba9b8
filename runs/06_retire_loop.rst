=====================================
Retire loop and init sweep at 900 ps
=====================================

After commit 4648d77 the placed design missed the clock by 69.4 ps at the
slow corner with ideal clocks, and 39 endpoints were worse than -45 ps. The
endpoints were listed with their start points from the placed database of
that commit (all paths below -30 ps, 161 endpoints) and grouped by cause.

.. list-table::
   :header-rows: 1

   * - Paths (worst, count)
     - Cause
     - Fix
   * - lane ``head_seq`` to ``head_seq``, ``storage_count``, the allocators'
       credits (-69.4 ps, 49)
     - The retire decision began with 8-bit compares of the head beats of
       every two lanes (93 ps), and the lanes then formed their next head
       state after retire.
     - Each lane offers its next head beat for both retire outcomes. The
       group allocator compares them ahead of time and registers whether
       the beats of two lanes are the same or one apart, so retire only
       selects. The lanes choose head beat, presence and count by retire at
       the end.
   * - lane ``move_at`` to ``slot_sort_position`` (-66.7 ps, 3)
     - The read pointer drives the whole 239-bit entry, and its buffer tree
       (200 ps) sat ahead of the sort position's adder.
     - A second copy of the one-hot pointer selects only the position and
       the sort offset.
   * - pending allocator ``bound_last`` to ``retired_pos`` (-55.3 ps, 7)
     - The lesser of the two older bounds was compared again after its own
       compare.
     - The lesser of the two is registered.
   * - configuration ``window`` to the group banks (-51.7 ps, 2)
     - The register sits 500 um west of the banks.
     - Each group bank holds a copy. WINDOW is written only while no record
       is in the block, so the copy's lag is never seen.
   * - group allocator transport to queue heads (-49.9 ps, 4)
     - Bank decode and rank of the second transport stage came ahead of the
       queue write.
     - The rank and decode are formed in the first transport stage and
       registered.

The first placement with these fixes missed by 205.5 ps on a new path:
``u_reset.init`` at the west edge to the address of group bank 3's list
macro, 700 um east, through 40 repeaters. Every bank now takes the init sweep
through its own two registers (``init_held``, ``init_set_held``), so the banks
sweep one cycle behind the counter, and the port enable waits one cycle more.
Edge 263 after the release is the first that accepts a beat, one later than
before.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal (ps)
   * - commit 4648d77
     - 207,904
     - 53,149
     - -69.4
     - -18,163
     - -0.1
   * - fixes without the init registers
     - 209,309
     - 53,281
     - -205.5
     - -62,012
     - \-
   * - commit ffaca13
     - 210,102
     - 53,446
     - -0.1
     - -0.1
     - -13.5

Slack is after placement with repair, at the slow corner, with the
constraints' uncertainty and derates and ideal clocks. The worst remaining
paths end at ``storage_count`` of lane 3 and the mark counters of group
bank 3.

Checks
------

All eleven bench runs pass unchanged in the simulator and in the sign-off
bench (3.135 records per cycle, round trip 9 cycles to every bank), so the
changes keep every cycle of the ports apart from the init sweep. New
assertions hold each registered relation, the pointer copy and the early
rank to the logic they replace. A copy of the allocator with the retire
select of the "one beat later" relation tied to 0 fails the assertion in
the random run.

The sign-off mutant check passed on commit ffaca13 (two items). Four
mutants survive, and no test kills them yet. Three change the retired
position's lower bound: bit 7 of ``bound_last`` in the compare of the older
bounds, bit 0 of the group allocator's registered transport bound, and bit 25
of lane 0's sort position read from its buffer (which reaches only the
lane's and the group allocator's oldest bounds). A bound that is too high
closes groups and evicts mates early only when no other bound covers the
same record, and the bench has no run that sets up that race. The fourth
holds a relay's valid through reset, which the init sweep of 256 cycles
flushes before any port opens.
