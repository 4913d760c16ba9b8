=====================================
First clock tree and global route
=====================================

The clock tree and global route stages were tried on the placed design of
the timing work (a working copy close to commit 4648d77, synthesized again
by the stage chain) to see where the structure stands. They were not run in
CI.

The tree is a four-buffer trunk from the west clock pin into a four-level
BUFx16f spine below the macro row, with 16 taps: one in each channel and
two in the lane column. Clock gates are copied into each tap's area that
holds eight or more of their registers and built first, so that each tap
tree balances against its gates. Each SRAM clock pin gets its own BUFx8
from a free-running leaf of its bank.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Limit
     - Result
   * - Insertion, slow / fast
     - 750
     - 719 / 492
   * - Skew at the registers, slow / fast
     - 45
     - 77 / 54
   * - Port registers from the mean, slow / fast
     - 30
     - 43.0 / 26.5
   * - Macros from the mean, slow / fast
     - 45
     - 49 / 27
   * - Clock slew at slow
     - 60
     - 37

After the tree and repair the setup WNS was -253 ps at slow, with the
copied gates' shared enable nets as the worst paths, and about 48,000 hold
buffers were added, 28,600 of them on scan inputs. Global route then left
26,613 tracks of overflow, mostly at x 150 to 250 um (the channels of
pending banks 2 and 3 and the west side of the lane column); the cut east of
the lane column stayed at 40% (M2), 50% (M4) and 54% (M6).

Before detailed routing
-----------------------

* Pad the early taps to bring skew and balance within their limits.
* Re-stitch the chains by clock leaf after the tree to drop most of the
  scan-input hold buffers.
* Spread the logic west of the lane column, where the overflow sits.

The detailed-route stage refuses to run while global route has overflow or
setup slack worse than -45 ps. No equivalence check was run on the copied
clock gates, and shift mode was not timed.
