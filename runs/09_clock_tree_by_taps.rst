===================================
Clock tree by taps and global route
===================================

The first clock tree (runs/05) missed skew by 32 ps, added about 48,000 hold
buffers and left 26,613 tracks of global-route overflow. These runs reworked
placement, the tree and the chains on the frozen RTL (commit cd3cdf3, eight
threads, ``build/flow_layout``). Experiments were judged at placement or at
global route.

Causes and fixes
----------------

* At placement density 0.60 about a third of the lane registers, mostly
  reorder-buffer entries, spread west over pending banks 1 to 3. Their wires
  crossed bank 3's macros about 4,100 times on M2, M4 and M6, which is where
  the overflow sat. Routability-driven placement at density 0.85 gave 6,154
  tracks of overflow at the quarter adjustment against 8,675 at 0.60, for a
  placed setup slack of -53.5 to -85.6 ps against -15.3 ps. Fencing the lanes
  into the lane column made it far worse (1.48 million tracks, -690 ps) and
  was dropped.
* Global route after the tree at a flat adjustment of 0.25 overflowed by
  22,000 to 37,000 tracks, and repair then fell to -637 ps. With 0.25 on M2
  and M3 and 0.10 on M4 to M7, the same database overflowed by 315 tracks.
  That adjustment holds only if a detailed route comes out clean, which is
  not shown yet.
* The chains were stitched by location before the tree, so scan links ran
  between leaves and took most of the hold buffers. After the tree they are
  stitched again by clock leaf, with each leaf's cells kept together and the
  chain ends on the west pins. Hold buffers fell from 37,647 to about 10,600,
  and scan-input hold misses from 4,040 to 1,056.
* Early taps and early leaves get pad buffers, an SLVT swap trims taps that
  overshoot, and the macros hang one level above the register leaves, so
  their 50 ps of input hold costs fewer buffers.
* ``scan_en`` gets a three-level buffer tree (890 BUFx4, 57 BUFx8, 4 BUFx12f)
  in place of the chain of about 40 repeaters that repair had left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock figure (ps)
     - Limit
     - Slow
     - Fast
   * - Skew at the registers
     - 45
     - 42.4
     - 39.7
   * - Port registers from the mean
     - 30
     - 16.6
     - 15.1
   * - Macros from the mean
     - 45
     - 44.0
     - 28.1
   * - Insertion
     - 750
     - 794.7 (fails)
     - 534.9
   * - Clock slew
     - 60
     - 38.5
     - \-

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - placement
     - -85.6
     - -31,352
     - -13.3
     - 0 (placement's own estimate, without the layer adjustment)
   * - clock tree
     - -169.2
     - -159,299
     - 0.6
     - \-
   * - global route
     - -226.8
     - -452,477
     - 1.1
     - 494 gcells (520 tracks)

The floorplan check passes on the placed DEF, and again on the tree's DEF
with stitched chains required: 32 chains of 1,671 to 1,672 cells, every one
of the 53,491 scan cells on them, and the synchronizer flops off them.

What stays open
---------------

* Insertion is 794.7 ps at the slow corner. Lane-column taps 3 to 5 hold
  6,000, 10,500 and 8,300 sinks, tap 5 comes out about 80 ps late, and every
  other tap is padded up to it. Four taps in the lane column should cure it
  and have not been tried.
* Global route leaves 520 tracks of overflow, mostly near x 418 um in the
  south band (pending banks 4 and 5 and the group queues).
* Setup is -226.8 ps at global route. The worst paths run from pending
  bank 7's macro read to its write buffer, from group-bank forwarding hits
  to the copied clock gates of the spill buffers, and into macro addresses.
  The copied clock gates' enables miss by up to 169 ps because the copies
  sit far from their enable registers.
* The placement stage's own congestion estimate uses no layer adjustment,
  so it shows no overflow where the route has some.
* Shift mode was not timed, and the equivalence check has not been run on
  the copied clock gates or the re-stitched chains.
