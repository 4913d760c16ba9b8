=====================================================
Global-route overflow at the lane column's south-east
=====================================================

The signed-off layout of commit cfc0f86 (runs/21) leaves 63 gcells over the
global router's adjusted capacity, each by one or two tracks, and the
detailed route over them closes with no marker. Three more attempts at the
cause, one of them in two widths, were judged at placement and global route
on copies of that layout's synthesis and floorplan, at eight threads. None
reached zero, and none was kept. The row ``global_route_overflow`` stays
open.

Where and why
-------------

The first route after the clock tree ends 69 tracks over the adjusted
capacity on 68 gcell edges, 45 of the tracks on M2, 18 on M4, 4 on M6 and 2
on M3. Of the 63 gcells left after the repair, 17 lie in one gcell column at
x = 285.0 to 285.6 um, spread over the whole height of the south band (y = 0
to 35 um), and most others in the same band at x = 270 to 340 um. This is
where the lane column (x = 202.9 to 275.9 um) meets the first macro of
pending bank 4. From the lane column to every bank and group pipeline east
of it, horizontal wires can pass bank 4's macros only in the two bands, on
M2 and M4, or over the macros on M6. At the cut through that macro the
global route uses 49.7% of the M2 tracks, 73.0% of M4 and 69.5% of M6 (route
stage report of runs/21), so the cut as a whole has room, and the overflow
is the south band's share of it.

The band under the macro is not crowded with cells: it is 31% full after
placement, against 50 to 58% in the south part of the lane column and 78% in
its north part. Its wires are the lanes' slot and entry registers that
placement put just east of the column, the result and ``taken`` registers of
pending banks 4 to 7, and the repeaters between them. Most of the
overflowing gcells lie just west of an M5 core strap, whose M2 to M5 via
stacks at every rail take M3 and M4 tracks, so each strap narrows the band a
little where it crosses it. The router ends its rounds once every edge over
the adjusted capacity still has free tracks, and its log says so for all 68
edges of the first route.

Attempts
--------

*Placement against the route stage's capacity.* The route stage holds back
25% of M2 and M3 and 10% of M4 to M7, while placement and its trial route
saw the full capacity, so the trial route reported no overflow and the
routability-driven placer could not see the hot spot. Given the same shares,
the placer spread the layout differently, placed setup fell from +0.8 to
-32.1 ps, and the route stage overflowed 137 gcells. The shares are now set
for the placement stage's trial route only, after the placed design is
saved, so the placement is unchanged (its DEF is identical) and the trial
route foretells the hot spot: 31 tracks over, most of them in the same
band. The flow gate now holds that figure against the same pending row.

*More rounds of the router.* With 100 congestion rounds in place of 50,
the first route still stopped at round 26 with the same 68 edges, by the
rule above, and the route stage
ended at 53 gcells, with setup at -29.6 ps and hold at -8.0 ps after its
repair, against +5.4 and +2.2.

*Core straps on M3.* With the core straps on M3 (0.162 um, the nearest
width that the layer takes) joined to the rails by V2 alone, the band lost
no M4 track to the stacks. The south-east hot spot fell to 4 gcells, but
the lane column's north part, where the record inputs and their hold
buffers are densest, overflowed instead, 43 gcells in all, and setup after
the route stage's repair fell to -5.6 ps. With 0.090 um straps, the next
width down, which leave more M3 tracks to the cells, the trial route at
placement was 22 tracks over and placed setup +22.3 ps, but the clock tree
and the global route took setup in pending bank 4 (``buffer_hit`` to
``result_data``) to -90.8 ps after the route stage's repair, with 29 gcells
over. The grid's drop and its design rules were checked for neither width,
because the overflow did not reach zero.

.. list-table::
   :header-rows: 1

   * - Layout
     - Trial route at placement (tracks)
     - Placed setup (ps)
     - Route stage overflow (gcells)
     - Route stage setup, hold (ps)
     - Kept
   * - signed off, commit cfc0f86
     - 31 with the route stage's shares, 0 without
     - +0.8
     - 63
     - +5.4, +2.2
     - \-
   * - route stage's shares given to the placer
     - 87
     - -32.1
     - 137
     - -46.2, +1.5
     - no
   * - 100 congestion rounds
     - \-
     - +0.8
     - 53
     - -29.6, -8.0
     - no
   * - core straps on M3, 0.162 um
     - 39
     - +15.4
     - 43
     - -5.6, +0.5
     - no
   * - core straps on M3, 0.090 um
     - 22
     - +22.3
     - 29
     - -90.8, +3.7
     - no

What limits it
--------------

The band's capacity is set by the frozen outline. The macro row leaves
the bands 30.5 um tall and ends 1.0 um inside the core's east edge, so a
wider opening beside the lane column can only come out of the spacing of
the macro pairs. Widening the column from 54 to 70 um that way took the
overflow from 908 gcells to 19, and with the pairs' backs touching (86 um)
it was 80 (runs/20). Spreading the record pins then took it from 134 to 63,
and freeing the kit's delay cells for hold repair gave 75 (runs/21). The
overflow is one or two tracks over the router's reserve on each edge, and
the detailed route and the ECO after it close with no marker.
