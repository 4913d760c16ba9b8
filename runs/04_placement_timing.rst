================================
Placement timing at 900 ps
================================

The first placement of commit 7d3fb80 missed the clock by 621.5 ps. The
failing paths were logic depth in the RTL, so each was fixed at its cause
and judged after placement. Commit 4648d77 holds the result.

Causes and fixes
----------------

* Reorder-buffer writes waited on retire and on classification (-415 ps).
  The free entry is now written on every input, and a record bypasses only
  into an empty head slot.
* Pair formation in the head slot ran from the move pointer through the
  whole buffer read (-621.5 ps). The own index is fetched a cycle early and
  a hit's indices are ordered in the return cycle.
* Issue data waited on the grant (-472 ps). It is selected by the held
  candidate, and the grant only gates the clock.
* Retire in the group allocator summed credits after the decision
  (-487 ps). Retire is computed for each lane that could hold the oldest
  head, and the credits are kept as room registers.
* Group queue heads fed the macro address through the queue read (-591
  ps). Each head is copied into a register.
* The pending bank's forwarding hit is found a cycle early against the
  buffer's next state (-318 ps), and the output units no longer wait on
  ``mark_ready`` and ``spill_ready`` for their data (-499 ps).
* The placement stage now repairs setup before and after legalization,
  because legalization carried single cells 480 to 800 um.

Copies of the reset and init registers near each bank were tried and
dropped: the placer left them at the west edge, and runs with them reached
-886 and -1,098 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal (ps)
   * - commit 7d3fb80
     - 199,108
     - 51,854
     - -621.5
     - -4,771,535
     - -13.4
   * - reorder-buffer, issue and output fixes
     - 197,283
     - 51,574
     - -826.1
     - -3,483,035
     - -13.3
   * - with setup repair and queue-head copies
     - 206,147
     - 52,846
     - -273.1
     - -642,317
     - -13.4
   * - repair after legalization, reset copies dropped
     - 206,790
     - 53,116
     - -145.8
     - -36,714
     - -13.5
   * - commit 4648d77
     - 207,904
     - 53,149
     - -69.4
     - -18,163
     - -0.1

Run-to-run noise after placement is about 30 to 50 ps, and one large
legalization move can cost hundreds.

What stays open
---------------

The target of -45 ps is missed by about 24 ps. The worst paths of commit
4648d77 form the retire loop between the lanes and the allocators::

   g_lane[1].u_lane.head_seq      -> g_lane[3].u_lane.head_seq       -69.4
   g_lane[3].u_lane.move_at       -> slot_sort_position              -66.7
   g_lane[3].u_lane.head_seq      -> u_group_alloc.bank_taken        -61.6
   u_pending_alloc.bound_last     -> retired_pos                     -55.3

The next fix is to register each retiring head's credit counts so that
nothing is summed after retire. The cell count rose by 4.4% with these
changes. At the cut east of the lane column the placed wires use 48.9% of
the tracks (M6 62.1%), and no bank strip is above 54%.
