=====================================
First placement on the strip
=====================================

Commit 7d3fb80 was placed on the designed floorplan: a 790.83 x 161.73 um
die (core 786.51 x 157.41 um, 58.0% starting utilization), the macro row
along the middle in mirrored pairs with 12 um channels, the lane column
between pending banks 3 and 4, and the group banks in the east third. Scan
flops were swapped in before placement and 32 chains were stitched by
location after global placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization after placement
     - 61%
   * - Setup WNS, slow corner
     - -621.5 ps
   * - Setup TNS
     - -4,771,535 ps
   * - Hold WNS, ideal clocks
     - -13.4 ps
   * - Global route overflow
     - 0 (after three passes: 60, 21, 8 edges short)
   * - Global route use, M4 and M6
     - 41.7%, 38.1%

The failing paths are deep logic in the RTL, not wires. The worst ones run
from a lane's reorder-buffer move pointer to its head-slot fields (about 40
levels), and inside the group allocator's transport stage::

   g_lane[1].u_lane.move_ptr[0] -> g_lane[1].u_lane.slot_extra[14]   -621.5
   u_group_alloc.stage_a[34]    -> u_group_alloc.stage_b[17]         -620.8

Densest cut
-----------

The plan's tightest budget is the cut just east of the lane column. The
placement script counts the global-route wires that cross it:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wires
     - Tracks
     - Use
   * - M2
     - 608
     - 1,904
     - 31.9%
   * - M4
     - 767
     - 1,530
     - 50.1%
   * - M6
     - 1,114
     - 2,460
     - 45.3%
   * - All
     - 2,489
     - 5,894
     - 42.2%

The router's estimate puts its tightest gcell at (360.2, 43.3) um, the
mouth of the first channel east of the lane column, at 121% of what
detailed routing can fill, with 8.2% of the die above 100%. No congestion
picture was drawn for this run.

Bank regions
------------

Each bank owns the full-height strip over its macros plus half of each
neighbouring channel (``scripts/report_regions.tcl``). Banks 3 and 4 each
take half of the lane column, so their figures include lane logic.

.. list-table::
   :header-rows: 1

   * - Bank
     - Strip (um)
     - Free area (um2)
     - Cells (um2)
     - Utilization
   * - g_pending_bank[0]
     - 18.2 to 64.6
     - 4501
     - 1289
     - 28.6%
   * - g_pending_bank[1]
     - 64.6 to 112.0
     - 4659
     - 2249
     - 48.3%
   * - g_pending_bank[2]
     - 112.0 to 159.5
     - 4659
     - 2211
     - 47.5%
   * - g_pending_bank[3]
     - 159.5 to 276.8
     - 15661
     - 8025
     - 51.2%
   * - g_pending_bank[4]
     - 276.8 to 394.1
     - 15661
     - 6814
     - 43.5%
   * - g_pending_bank[5]
     - 394.1 to 441.6
     - 4659
     - 2059
     - 44.2%
   * - g_pending_bank[6]
     - 441.6 to 489.0
     - 4659
     - 2366
     - 50.8%
   * - g_pending_bank[7]
     - 489.0 to 536.5
     - 4659
     - 2187
     - 46.9%
   * - g_group_bank[0]
     - 536.5 to 570.4
     - 3581
     - 1595
     - 44.5%
   * - g_group_bank[1]
     - 570.4 to 599.3
     - 2794
     - 1275
     - 45.6%
   * - g_group_bank[2]
     - 599.3 to 628.2
     - 2794
     - 1372
     - 49.1%
   * - g_group_bank[3]
     - 628.2 to 662.1
     - 3581
     - 1776
     - 49.6%
   * - g_group_bank[4]
     - 662.1 to 696.0
     - 3581
     - 1861
     - 52.0%
   * - g_group_bank[5]
     - 696.0 to 724.9
     - 2794
     - 1359
     - 48.6%
   * - g_group_bank[6]
     - 724.9 to 753.8
     - 2794
     - 1196
     - 42.8%
   * - g_group_bank[7]
     - 753.8 to 786.7
     - 3423
     - 804
     - 23.5%

No bank strip is above 52%, so the channel crowding that the plan feared
(two banks' pipelines in one 12 um channel) did not appear at this size.

Not checked
-----------

No clock tree, routing or extraction was run, so the slack above rests on
placement estimates and ideal clocks.
