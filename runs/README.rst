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
   * - retimed RTL, repair in placement
     - 4648d77
     - placement
     - 207,904
     - -69.4
     - -18,163
     - -0.1
     - 0
     - \-
     - 39,839 (61%)
     - 04_placement_timing.rst
   * - first clock tree and global route
     - near 4648d77
     - global route
     - about 206,000
     - -301
     - -1,290,000
     - -62.1
     - 26,613
     - \-
     - \-
     - 05_clock_tree_global_route.rst
   * - retire loop, bank init registers
     - ffaca13
     - placement
     - 210,102
     - -0.1
     - -0.1
     - -13.5
     - 0
     - \-
     - 40,299 (61%)
     - 06_retire_loop.rst
   * - merger reset fix (same paths as ffaca13)
     - 6a0983a
     - placement
     - 208,993
     - -66.6
     - -30,695
     - -13.3
     - 0
     - \-
     - \-
     - 07_placement_margin.rst
   * - split adders, late selects
     - cd3cdf3
     - placement
     - 209,893
     - -15.3
     - -98.7
     - -13.6
     - 0
     - \-
     - \-
     - 07_placement_margin.rst
   * - sign-off checks alone on the placement
     - cd3cdf3
     - placement
     - 209,893
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 08_signoff_parts_on_placement.rst
   * - clock tree by taps, global route
     - cd3cdf3
     - global route
     - 210,102
     - -226.8
     - -452,477
     - 1.1
     - 520
     - \-
     - 44,619 (64%)
     - 09_clock_tree_by_taps.rst
   * - first pass to GDS, whole sign-off (not finished)
     - cd3cdf3
     - GDS
     - 210,102
     - -241.6
     - -506,154
     - 0.7
     - 520
     - 0
     - 44,619 (64%)
     - 10_first_pass_to_gds.rst
   * - tree experiments judged at global route, ECO on runs/10
     - 171f57d on cd3cdf3
     - global route (ECO on the routed database of runs/10)
     - 210,102
     - -226.8 (best)
     - -452,477
     - 2.8 (ECO)
     - 136 to 811
     - 0
     - \-
     - 11_clock_tree_at_global_route.rst
   * - estimates from the extraction rules, ECO
     - 171f57d on cd3cdf3
     - GDS after the ECO
     - 209,893 (synthesis)
     - -156.1
     - -249,569
     - 1.7
     - 372
     - 0
     - 43,637 (63%)
     - 12_estimates_from_extraction.rst
   * - whole sign-off on the first pass (not finished)
     - cd3cdf3
     - sign-off
     - 210,102
     - -242.9
     - \-
     - -14.6
     - \-
     - 330 markers
     - \-
     - 13_whole_signoff_first_pass.rst
   * - CI run of the flow with grid and scan-enable fixes
     - f4d2b0e on cd3cdf3
     - GDS after the ECO
     - 209,893 (synthesis)
     - -126.3
     - -194,967
     - 2.1
     - 286
     - 0
     - \-
     - 12_estimates_from_extraction.rst
   * - global-route reserve by layer
     - f4d2b0e on cd3cdf3
     - global route
     - \-
     - -150.8 to -210.3
     - \-
     - \-
     - 1 to 372
     - \-
     - \-
     - 14_route_reserve.rst
   * - routed skew, reserve and bank regions
     - d292bbb on cd3cdf3
     - global route, detailed route (r23), placement (r25 to r28)
     - \-
     - -133.3 to -162.8 (global route)
     - -151,484 to -280,675
     - \-
     - 2 to 487
     - 28 (r23)
     - \-
     - 15_routed_skew_and_bank_placement.rst
   * - whole sign-off on the CI layout (not finished)
     - f4d2b0e layout, checkout 6aef0c5
     - sign-off
     - \-
     - -126.2
     - \-
     - 0.5
     - \-
     - 0 (deck passes)
     - \-
     - 16_whole_signoff_ci_layout.rst
   * - CI run with the ECO's slew and load margins
     - e85a129 on cd3cdf3
     - GDS after the ECO
     - 209,893 (synthesis)
     - -126.3
     - -194,881
     - 2.1
     - 286
     - 0
     - \-
     - 16_whole_signoff_ci_layout.rst
   * - whole sign-off on the CI layout of 92ea79b (not finished)
     - 92ea79b layout, checkout bba2155
     - sign-off
     - \-
     - -126.2
     - \-
     - 0.5
     - \-
     - 0 (deck passes)
     - \-
     - 17_signoff_length_and_clock_balance.rst
   * - route reserve again (r30, r32, r33)
     - 92ea79b on cd3cdf3
     - global route, detailed route (r32)
     - \-
     - -133.3 to -205.0 (global route)
     - -151,484 to -248,335
     - \-
     - 2 to 772
     - 28 (r32)
     - \-
     - 17_signoff_length_and_clock_balance.rst
   * - clock balance: leaf floor 33 ps, early macros padded (CI run)
     - 7af4214 on cd3cdf3
     - GDS after the ECO
     - 209,893 (synthesis)
     - -106.7
     - -162,492
     - 1.3
     - 413
     - 0
     - \-
     - 17_signoff_length_and_clock_balance.rst
   * - reduced design on an outline that follows the netlist
     - 2d03f64 with the floorplan of eaf5805 (build/flow_int)
     - GDS after the ECO
     - 125,174 (synthesis)
     - -34.0
     - -799.5
     - 1.9
     - 83
     - 0
     - 25,391
     - 18_size_reduction.rst
   * - second unit passes
     - f41466e with the floorplan of eaf5805 (build/flow_int2)
     - GDS after the ECO
     - 122,771 (synthesis)
     - -17.0
     - -35.3
     - 2.2
     - 86
     - 0
     - 25,392
     - 18_size_reduction.rst
   * - third unit passes, ECO with the scan enable free
     - 4f91528 (build/flow_final)
     - GDS after the ECO
     - 117,476 (synthesis)
     - -2.8
     - -11.3
     - 2.1
     - 26
     - 0
     - 24,096
     - 18_size_reduction.rst
   * - whole sign-off run, 116 minutes 52 seconds
     - 8478a57 (clean clone)
     - sign-off: FAIL, 26 checks passed, slack open, clocks failed on its pending row alone
     - 117,444 (synthesis)
     - -1.9 (sign-off)
     - -3.2 (sign-off)
     - -4.3 (sign-off, FF)
     - 26
     - 0
     - 25,850
     - 19_whole_signoff_run.rst
   * - whole sign-off run of the frozen design, 120 minutes 57 seconds
     - b04223b (clean clone)
     - sign-off: FAIL, 26 checks passed, slack open, routing failed on 4 markers
     - 108,572 (synthesis)
     - -14.0 (sign-off)
     - -63.7 (sign-off)
     - -4.8 (sign-off, shift FF)
     - 19
     - 4
     - 25,044
     - 20_freeze_at_108k.rst
   * - closure layouts: constraints after the wires, shift repair, list gap
     - 26ac0f8
     - sign-off slack, electrical, routing: setup met, hold -4.8 at FF on record inputs, routing passed
     - \-
     - +9.0 (sign-off)
     - \-
     - -4.8 (sign-off, FF)
     - 134
     - 0
     - \-
     - 21_closure_ports_seams_pins.rst
   * - whole sign-off run, record pins over 100 um, 121 minutes 49 seconds
     - cfc0f86 (clean clone)
     - sign-off: PASS, 28 checks passed
     - 108,572 (synthesis)
     - +18.8 (sign-off)
     - 0 (sign-off)
     - +4.6 (sign-off, FF)
     - 63
     - 0
     - 24,970
     - 21_closure_ports_seams_pins.rst
   * - overflow trial: the route stage's layer shares given to the placer
     - cfc0f86 with the change
     - global route
     - \-
     - -46.2
     - -1,992.1
     - +1.5
     - 137
     - \-
     - \-
     - 22_overflow_hot_spot.rst
   * - overflow trial: 100 congestion rounds of the router
     - cfc0f86 with the change
     - global route
     - \-
     - -29.6
     - -884.0
     - -8.0
     - 53
     - \-
     - \-
     - 22_overflow_hot_spot.rst
   * - overflow trial: core straps on M3, 0.162 um
     - cfc0f86 with the change
     - global route
     - \-
     - -5.6
     - -19.2
     - +0.5
     - 43
     - \-
     - \-
     - 22_overflow_hot_spot.rst
   * - overflow trial: core straps on M3, 0.090 um
     - cfc0f86 with the change
     - global route
     - \-
     - -90.8
     - -5,021.9
     - +3.7
     - 29
     - \-
     - \-
     - 22_overflow_hot_spot.rst
   * - release bars on the signed-off build, 97 minutes
     - cfc0f86 (clean clone of runs/21)
     - sign-off --release: PASS, 29 checks passed
     - 108,572 (synthesis)
     - +18.8 (sign-off)
     - 0 (sign-off)
     - +4.6 (sign-off, FF)
     - 63
     - 0
     - 24,970
     - 23_release_bars.rst
   * - whole sign-off run after the release, 110 minutes 24 seconds
     - 1feb7c9 (clean clone)
     - sign-off: PASS, 28 checks passed
     - 108,572 (synthesis)
     - +18.8 (sign-off)
     - 0 (sign-off)
     - +4.6 (sign-off, FF)
     - 63
     - 0
     - 24,970
     - 24_whole_run_after_release.rst
   * - overflow trial: core straps at 21.6 um
     - 6ee68c0 with the change
     - global route
     - \-
     - -3.6
     - -7.6
     - +2.1
     - 22
     - \-
     - \-
     - 25_core_strap_pitch.rst
   * - overflow trial: core straps at 21.6 um, macro straps at 8 um
     - 6ee68c0 with the change
     - global route
     - \-
     - -24.1
     - -660.5
     - +1.9
     - 45
     - \-
     - \-
     - 25_core_strap_pitch.rst
   * - overflow trial: core straps 0.216 um wide at 21.6 um
     - 6ee68c0 with the change
     - global route
     - \-
     - +1.6
     - 0.0
     - +2.3
     - 64
     - \-
     - \-
     - 25_core_strap_pitch.rst
   * - overflow trial: macro row 2 rows north
     - 6ee68c0 with the change
     - global route
     - \-
     - -88.7
     - -3,637.9
     - +3.7
     - 25
     - \-
     - \-
     - 26_macro_row_shift.rst
   * - overflow trial: macro row 4 rows north
     - 6ee68c0 with the change
     - ECO
     - \-
     - +7.8
     - 0.0
     - +8.0
     - 27
     - 0 (router)
     - \-
     - 26_macro_row_shift.rst
   * - overflow trial: macro row 6 rows north
     - 6ee68c0 with the change
     - ECO
     - \-
     - +10.3
     - 0.0
     - +8.1
     - 32
     - 0 (router)
     - \-
     - 26_macro_row_shift.rst
   * - overflow trial: macro row 8 rows north
     - 6ee68c0 with the change
     - global route
     - \-
     - -57.4
     - -2,759.7
     - +2.0
     - 61
     - \-
     - \-
     - 26_macro_row_shift.rst
   * - whole sign-off run with the D49 case at 240,000, 104 minutes
     - 8ad85e3 (clean clone)
     - sign-off: PASS, 28 checks passed
     - 108,572 (synthesis)
     - +18.8 (sign-off)
     - 0 (sign-off)
     - +4.6 (sign-off, FF)
     - 63
     - 0
     - 24,970
     - 27_whole_runs_row_shift.rst
   * - whole sign-off run, macro row 4 rows north (not kept), 97 minutes
     - 86f8293 (clean clone)
     - sign-off: PASS, 28 checks passed
     - 108,572 (synthesis)
     - +6.2 (sign-off)
     - 0 (sign-off)
     - +4.4 (sign-off, FF)
     - 27
     - 0
     - 24,764
     - 27_whole_runs_row_shift.rst
   * - group sweeper repair, close delay probe against 2e60310
     - c80893f
     - bench/probe
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28_group_sweeper_repair.rst
   * - repaired sweeper without the frontier flag, density 0.85
     - c80893f to 087d492
     - ECO, stopped in its shift pass
     - 111,354 (synthesis)
     - -1.2
     - -1.7
     - +1.4
     - 38
     - 0 (router)
     - \-
     - 29_repaired_design_layout.rst
   * - repaired sweeper, density 0.85
     - 250e4f4
     - global route, stopped by the gate
     - 112,100 (synthesis)
     - -90.4
     - -3,660.1
     - +2.0
     - 122
     - \-
     - \-
     - 29_repaired_design_layout.rst
   * - repaired sweeper, density 0.85, net weight 3
     - 250e4f4 with the change
     - clock tree, stopped
     - 112,100 (synthesis)
     - -17.3
     - -243.2
     - -91.4
     - \-
     - \-
     - \-
     - 29_repaired_design_layout.rst
   * - repaired sweeper, density 0.80
     - c711b1a
     - ECO
     - 112,100 (synthesis)
     - +2.1
     - 0.0
     - +8.2
     - 11
     - 0 (router)
     - \-
     - 29_repaired_design_layout.rst
   * - whole sign-off run of the repaired design, 121 minutes
     - c711b1a (clean clone)
     - sign-off: PASS, 28 checks passed
     - 112,068 (synthesis)
     - +8.5 (sign-off)
     - 0 (sign-off)
     - +0.3 (sign-off, FF)
     - 11
     - 0
     - 25,624
     - 30_whole_signoff_repaired_design.rst
   * - three-event mark queue, density 0.80
     - 764500e
     - ECO
     - 112,426 (synthesis)
     - -8.4
     - -44.0
     - +8.1
     - 17
     - 0 (router)
     - \-
     - 31_sustained_rate.rst
   * - and the spill grant's choice of the result buffer's state
     - 32ac2ce
     - ECO
     - 112,415 (synthesis)
     - +6.7
     - 0.0
     - +8.1
     - 31
     - 0 (router)
     - \-
     - 31_sustained_rate.rst
   * - whole sign-off run of that design
     - 32ac2ce (clean clone)
     - sign-off: FAIL, 26 checks passed; IR drop 3.41% on VDD, setup -3.2 ps
     - 112,383 (synthesis)
     - -3.2 (sign-off)
     - \-
     - +2.2 (sign-off, FF)
     - 31
     - 0
     - 25,618
     - 31_sustained_rate.rst
   * - and a VDD strap on M8 in the north band, ECO setup margin 13 ps
     - e3d7f8f
     - ECO
     - 112,415 (synthesis)
     - +4.3
     - 0.0
     - +8.0
     - 35
     - 0 (router)
     - \-
     - 31_sustained_rate.rst
   * - whole sign-off run of that design, 81 minutes
     - 78ccc15 (clean clone)
     - sign-off: PASS, 28 checks passed
     - 112,383 (synthesis)
     - +3.3 (sign-off)
     - 0 (sign-off)
     - +1.0 (sign-off, FF)
     - 35
     - 0
     - 25,762
     - 31_sustained_rate.rst
