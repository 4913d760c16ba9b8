=============================
Placement margin at 900 ps
=============================

Commit ffaca13 placed with -0.1 ps of setup slack. Commit 6a0983a changed
only the merger's output control bits (a reset that the four-state reset
check asked for), yet its placement missed by 66.6 ps, with TNS -30,695 ps.
The placer had put the same logic differently, and several paths that had
met by a few picoseconds now failed.

.. list-table::
   :header-rows: 1

   * - Paths in the 6a0983a placement
     - Worst (ps)
     - Cause
   * - lane ``move_at_sort`` to ``slot_sort_position``
     - -66.6
     - The sort-position adder was mapped as a chain of full adders, 550 ps
       after the buffer read.
   * - lane ``relevant`` to ``oldest_pos``
     - -62.8
     - The same adder after the oldest-record pick.
   * - group allocator ``queue_count`` to a queue head
     - -61.5
     - The entry writes waited on the sum of queue head and count.
   * - ``mark_ready`` to the merger's ``lane_count``
     - -59.9
     - The port arrives 450 ps late and fed the count's subtraction.

Fixes, with each path given margin at its cause:

* The sort-position adders (lane and group allocator) add the offset to the
  low bits only. The high bits are formed as position, position plus one and
  position minus one beside the low sum, and the carry and the sign select
  among them.
* The merger forms both next counts, with and without the beat taken, and
  ``mark_ready`` only selects between them.
* Each group queue keeps its tail in a register of its own.
* The pending sweeper registers the bank that it offers and reads that bank's
  next set after the edge. The pick skips the bank of the offer in hand, so
  the set it reads is never the one being stepped.
* Each group bank finds its write-buffer forwarding hits a cycle early,
  against the buffer as the edge leaves it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal (ps)
   * - ffaca13
     - 210,102
     - 53,446
     - -0.1
     - -0.1
     - -13.5
   * - 6a0983a
     - 208,993
     - 53,446
     - -66.6
     - -30,695
     - -13.3
   * - cd3cdf3
     - 209,893
     - 53,493
     - -15.3
     - -98.7
     - -13.6

The worst remaining path in cd3cdf3 runs from a lane's ``storage_count``
through the buffer read to ``slot_sort_position`` (-15.3 ps). The bench
passes unchanged in all eleven runs, and new assertions hold the queue tail
and the early hits to the logic that they replace.

The spread between ffaca13 and 6a0983a shows that a placement of this
netlist can move the worst slack by about 60 ps with no change on the
failing paths. Figures of one placement are therefore read with that
spread in mind, and the clock tree adds its own skew on top.
