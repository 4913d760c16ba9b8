==========================================
Core strap pitch against the global route
==========================================

Most gcells that the global route leaves over capacity lie just west of an
M5 core strap (runs/22). Each strap reaches the M1 and M2 rails through V2
to V4 stacks, and every stack puts an M4 pad 0.092 um wide and 0.024 um tall
on the rail, which takes the M4 track there. A long horizontal wire crosses
a VDD and a VSS strap every 10.8 um, so two of about eleven M4 tracks in
each row are lost to it, while the global route charges the loss to the
gcells that hold the straps alone. Wider spacing of the straps was tried as
the fourth cause-led attempt on the overflow, on the synthesis and
floorplan of commit 6ee68c0, judged at global route.

Trials
------

*Core straps at 21.6 um.* With one VDD and one VSS strap every 21.6 um in
place of 10.8 um, and the macro straps unchanged, the global route ended
at 22 gcells, all horizontal. They lie again just west of straps, at the
lane column's east edge (x = 274 to 275 um), at x = 339 um and at x = 490
um in the south band, and six on M6 over macros. Placed setup fell from
+0.8 to -21.9 ps, and setup after the route stage's repair was -3.6 ps
(hold +2.1 ps).

*Core straps at 21.6 um and macro straps at 8 um.* Halving the straps over
the macros too, which frees M6 from half of their M5 to M8 stacks, gave 45
gcells and -24.1 ps after the route stage's repair. This trial ran at four
threads. The unchanged design at four threads gives the same placement and
the same 63 gcells as at eight, so the two are comparable.

*Wider core straps at 21.6 um.* Straps 0.216 um wide, the next width that
M5 takes, at 21.6 um bring back the cuts that each stack loses with the
pitch. The global route then ended at 64 gcells, 35 of them in one column
just west of the strap at the lane column's east edge (x = 274.2 um), where
the wider pads leave 18 to 23 tracks against 26 to 29 beside the narrow
ones. Placed setup was +15.2 ps and setup after the route stage's repair
+1.6 ps (hold +2.3 ps). This trial ran at four threads too.

Static drop
-----------

The straps carry the rails' current, so the drop was read on both placed
designs with the layout tool's static analysis, with the kit's Liberty
power for the macros and an input activity of 0.2. That power differs from
sign-off's, so only the ratio between the two designs is used.

::

    core straps            VDD average / worst    VSS average / worst
    0.12 um at 10.8 um     16.2 / 64.7 mV         13.3 / 69.6 mV
    0.12 um at 21.6 um     29.7 / 122 mV          25.4 / 114 mV
    0.216 um at 21.6 um    14.2 / 74.3 mV         12.5 / 69.7 mV

The drop nearly doubles with the pitch, and wider straps at the wider pitch
bring the average back, though not the worst VDD figure. The rails' own drop is below 1 mV
at either pitch (specification, IR drop), so most of it lies in the stacks
between the rails and the straps, whose current doubles. Sign-off read
2.24% on the signed-off layout (runs/21), and twice that passes the 3%
limit. The pitch stays at 10.8 um, and no trial was kept. A pitch
between the two was not tried, because the drop would exceed 3% beyond
about 14 um and that leaves at most a quarter of the straps' pads to
gain.

.. list-table::
   :header-rows: 1

   * - Layout
     - Trial route at placement (tracks)
     - Placed setup (ps)
     - Route stage overflow (gcells)
     - Route stage setup, hold (ps)
     - Drop against 10.8 um
     - Kept
   * - core straps at 10.8 um, commit 6ee68c0
     - 31
     - +0.8
     - 63
     - +5.4, +2.2
     - 1
     - \-
   * - core straps at 21.6 um
     - 23
     - -21.9
     - 22
     - -3.6, +2.1
     - about 1.8 (average), 1.9 (worst)
     - no
   * - core straps 0.216 um wide at 21.6 um (four threads)
     - 68
     - +15.2
     - 64
     - +1.6, +2.3
     - 0.88 (average), 1.15 (worst)
     - no
   * - core straps at 21.6 um, macro straps at 8 um (four threads)
     - 18
     - +24.8
     - 45
     - -24.1, +1.9
     - not read
     - no

No trial went past global route, and sign-off's drop analysis and design
rule check were run on none of them. The row ``global_route_overflow`` stays open.
