=====================================================
Size reduction, unpaired-mate count and a new outline
=====================================================

The first full pass showed that the block could not be signed off at
209,893 synthesized cells, because a whole sign-off run then needs about
ten hours (runs/17). This run record covers the change that cut the
microarchitecture towards the planned size, the count of unpaired mates that
closes design review row D14, the review of both, and the layouts on the
outline that the smaller netlist gives. The RTL freeze of cd3cdf3 was lifted
for it and is not declared again, because the block is still above the
110,000 cells that a whole sign-off run fits.

Cells by unit
-------------

Synthesis with every module kept and the logic regrouped across module
borders, which is how the budgets were set (the flat count of the project's
synthesis script is in the last row).

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - cd3cdf3 (14aecaa)
     - 05fbf40
   * - Lanes (4)
     - 26,000
     - 50,989
     - 28,784
   * - Group allocator
     - 14,000
     - 45,334
     - 19,273
   * - Group pipelines (8)
     - 28,000
     - 50,655
     - 29,160
   * - Merger and spill unit
     - 7,000
     - 11,967
     - 7,151
   * - Pending banks (8), relays, pending allocator
     - 22,000
     - 31,151
     - 22,049
   * - Configuration, reset, logic left at the top
     - \-
     - 19,550
     - 11,186
   * - Total, regrouped
     - 110,000
     - 209,646
     - 117,603
   * - Flat synthesis (cells, registers)
     - 110,000
     - 209,893, 53,493
     - 117,476, 34,375

Steps, each measured by flat synthesis and the workload run of the bench:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cells
     - Registers
     - Records per cycle
   * - 14aecaa
     - start (RTL of cd3cdf3)
     - 209,893
     - 53,493
     - 3.135
   * - ba086c4
     - reorder buffer of 8 entries instead of 12 (7 gave 2.342)
     - 195,473
     - 49,557
     - 2.642
   * - 2d03f64
     - first pass on every unit, merged: lean reorder buffer entries and
       an oldest-position bound from the head slot; queues of 4 entries with
       two write buses and at most two operations per pipeline a cycle; a
       two-entry pending write buffer; one result buffer for writes and
       spills in each group pipeline, spill words formed once in the spill
       unit, mark and spill queues of one or two entries
     - 125,174
     - 36,519
     - 2.463
   * - 08da1de
     - count of unpaired mates (D14) in the lanes, allocator and group
       pipelines (merged as 36e9aee)
     - 126,719
     - 37,811
     - 2.471
   * - f41466e
     - second pass on the lanes and the allocator: returns written
       straight into the reorder buffer, the request read out of it through
       a one-hot pointer, transport slots that carry the queue's format
     - 122,771
     - 36,678
     - 2.471
   * - 2de2a3b
     - third pass on the lanes (10-bit sort offset in the entry) and the
       pending side (one request and one return relay per lane)
     - 120,141
     - 35,318
     - 2.471
   * - 05fbf40
     - third pass on the allocator (beat compares on 6 bits, fields shared
       by a head's two operations) and the group pipelines (a close on the
       spot reads the entry again instead of holding it in a 120-bit
       register; forwarding from the head of the result buffer)
     - 117,476
     - 34,375
     - 2.471

Flat counts move by up to about 1,500 cells between runs of logically
equal RTL written differently, so steps under that are not resolved. The
pending round trip stayed at 9 cycles to every bank and both macros in
every step.

What did not pay, from the unit passes: one write bus per queue (2.414
records per cycle), a one-entry result buffer in the group pipelines (2.268),
PARK_EVICT occupants sent to the eviction slots (2.508 with four credits, and
not exact with holding issue on full slots), one eviction slot per lane (the
drain took 10,148 cycles instead of 6,031), one transport stage (the write
cycle came out between −81 and 0 ps before wires), and inverted storage of
reorder buffer parts (+1,641 cells).

Bank count
----------

``PENDING_BANKS`` = 16 was not synthesized. At 8 banks the block is still
above 110,000 cells, and 16 banks add eight bank pipelines (about 1,900
cells each at this commit), wider grants and relays, so 8 stays.

Review
------

A review of the changed specification and interface by a reviewer who had
no part in the change found eleven faults, rows D24 to D33 of the design
review. Three were high: the count went below zero where two templates share
a name hash (now held at zero, with a directed case), a PARK_EVICT return
overwrote the fields that decide whether a record counts (the lanes already
kept that bit from classification), and the lanes' bound of R as written
could take a marked record's sort position (the RTL already left those out).
The others corrected interface edges for requests to one pending bank
(D28, not covered by a bench check), the equal-ends wording, stale figures,
and the missing model of the count. The message model now holds the count:
12,281,004 states in 181 s with no error, and five wrong versions of the
rule each fail it within 71 s. The pipeline model: 649,316 states in 51 s.

Layout on the new outline
-------------------------

The floorplan now sizes the core from the scan netlist at 58% starting
utilization, 5:1, and the floorplan check holds that shape. The check was
seen to fail on a bad input: a placed DEF with its top ten rows removed gave
``FAIL: starting utilization 59.2%`` and ``FAIL: outline ... core 716.850 x
140.670 um``.

.. list-table::
   :header-rows: 1

   * - Netlist (flat cells)
     - Core (um)
     - Place
     - Tree
     - Global route, overflow
     - Detail
     - ECO (TNS)
     - Hold
   * - 125,174 (build/flow_int; RTL of 2d03f64, floorplan of eaf5805)
     - 718.20 x 143.64
     - +4.7
     - −55.8
     - −54.1, 83
     - −44.0
     - −34.0 (−799.5)
     - 1.9
   * - 122,771 (build/flow_int2; RTL of f41466e, floorplan of eaf5805)
     - 716.85 x 143.37
     - −8.8
     - −10.0
     - −18.7, 86
     - −17.1
     - −17.0 (−35.3)
     - 2.2
   * - 117,476 (build/flow_final, commit 4f91528)
     - 710.10 x 142.02
     - −8.9
     - −26.7
     - −14.4, 26
     - −17.3
     - −2.8 (−11.3)
     - 2.1

All three layouts have 0 router violations, 0 unrouted nets and 0 open
supply pins. The last one misses setup after the ECO by 2.8 ps on four
paths from the lanes' input registers to their slot clock gates. On it the
CI layout checks passed (floorplan and chains, 32 chains of 1,074 or 1,075
cells, the flow gate, both equivalence jobs EQUIVALENT, and the early
sign-off), as did the project's other checks:

* clock check at the tree stage: insertion 607.9 ps (slow) and 397.0 ps
  (fast), skew 38.8 and 24.2 ps, port registers 15.7 and 11.1 ps and macros
  27.6 and 20.8 ps from the mean, clock slew 42.0 ps, all within limits,
* four-state reset check on the RTL and the netlist: RESET CHECK PASS,
* scan shift through all 32 chains of the ECO's netlist (34,373 cells):
  SCAN SHIFT PASS,
* placed utilization 60.1% and SLVT share 13.4% of 137,804 cells,
* the ECO's own slew, load and fanout report with the scan enable free: no
  violator.

The bank report of that layout (``make report-banks``, extracted wires,
slow corner, setup slack in ps)::

    lane column at x = 231.3 um
    relay             x_um   lane_to_relay   relay_to_lane
    request          215.6           476.9               -
    return           229.9               -            70.8
    bank                    x_um distance_um      out     back
    g_pending_bank[0]       40.9       190.4     72.5     70.8
    g_pending_bank[3]      183.2        48.1    102.0     70.8
    g_pending_bank[4]      294.0        62.7     68.9     70.8
    g_pending_bank[7]      436.3       205.0     29.9     70.8
    g_group_bank[0]        481.7       250.4     72.5     40.4
    g_group_bank[7]        689.6       458.3     23.5     34.0
    report_banks: every bank has paths out and back

Earlier, on build/flow_int2 the CI layout checks passed: the floorplan and
chain checks (32 chains of 1,146 or 1,147 cells), the flow gate against
signoff/pending, equivalence of the layout and the gate netlist with the RTL
(both EQUIVALENT), and the early sign-off (lock, placement, exceptions,
constrained, sdc). The earlier layout of 800 x 163 um had ended its ECO at
−106.7 ps with 413 gcells of overflow.

Sign-off's timing and electrical checks on the last layout
-----------------------------------------------------------

``signoff run signoff/minette_dup.toml --only slack,electrical -D
flow=build/flow_final -j 6``, about 20 minutes::

    FAIL  electrical   13 of 14 items passed, 1200 s
            pass slew/func/SS: 0 pins over; worst load_slew35244/A 0.286 ns (at most 0.32)
            pass capacitance/func/SS: 0 pins over; worst _183848_/Y 12.32 fF (at most 23.04)
            fail pending/*: nothing fails under the pending row minette_dup:electrical: remove the row
    OPEN  slack        33 of 36 items passed, 1203 s
            fail setup/func/SS: -0.001891 ns (at least 0), g_group_bank[7].u_bank.u_list.u_macro/rd_out[5]
                 to g_group_bank[7].u_bank.u_cand_gate.u_cell/ENA; 3 of 73251 endpoints miss
            pass output_setup/func/SS: 0.14404 ns
            fail hold/func/FF: -0.004336 ns (at least 0), g_group_bank[7].u_bank.g_result[1].data_q[116]
                 to g_group_bank[7].u_bank.u_groups.u_macro/wd_in[116]; 8 of 73250 endpoints miss
            pass output_hold/func/FF: 0.026007 ns
            fail hold/shift/FF: -0.004336 ns, the same endpoints

Every slew and load item passes in both modes at every corner, so the
minette_dup:electrical row is removed. Setup misses by 1.9 ps on three
endpoints and hold at FF by 4.3 ps on eight, all in group bank 7; TT and FF
setup and SS and TT hold are met. The flow's own timing had read -2.8 ps
setup (on other paths, the lanes' slot gates) and +2.1 ps hold, so sign-off
and the flow agree within a few ps on this layout. The hold misses run into
the SRAM's write data, whose timing view is typical only; they are the
closure work that comes next. Read with sign-off's FF SPEF, the flow's timing
gives -4.5 ps at the worst of them (the macro's clock arrives 60 ps after the
register's, with 34.6 ps of reconvergence credit), so the difference from
the flow's +2.1 ps lies in the flow's own extraction, not in its timing
setup. With the flow's own extraction the same pin reads +3.4 ps, and it
still does after the cut layers are given the platform's via resistances, as
sign-off gives them before it extracts: the required time differs by 20 ps,
because the group macro's clock pin arrives later with sign-off's parasitics.
The flow's extraction and sign-off's therefore differ on that clock net, and
the next step is to find why, or to extract with the open tool that sign-off
uses where the router's extraction is seen to differ.

Slew on the scan enable
-----------------------

``signoff run --only electrical`` on the layout of build/flow_int passed all
its slew and load items (13 of 14; the fourteenth says that nothing fails
under the minette_dup:electrical row). Its worst slew was 305.4 ps at a
clock gate's SE pin against 320 ps. The flow's timing read 150 ps there. With
sign-off's own SPEF read into the flow's timing, the pin still read 150 ps,
and a data pin nearby read 276 ps against sign-off's 273, so the parasitics
and the corner agree. With the case analysis on scan_en lifted, the flow's
timing read 305 ps: sign-off judges the scan enable's slew as if scan_en
switched, while the flow's repair saw a constant net and counted the wire's
share alone. Commit 614834c lifts the case analysis around the ECO's repair
and reports slew that way. Setting the platform's via resistances before
extraction changed nothing at that pin. The 351 ps pin of the earlier
layouts was not rechecked, because that layout was not kept.

CI
--

``.ci/run`` passed in a fresh clone of commit a305573 with an empty HOME in
24 minutes at eight threads: the model self-test, lock, design, bench,
mutants (86.7% and 95%) and coverage, the flow to the ECO with the same
figures as build/flow_final, the floorplan and chain checks, the flow gate,
both equivalence jobs (EQUIVALENT) and the early sign-off.

Not run
-------

No whole sign-off run: the block is still above 110,000 cells, and the
routed database is still over 400 MB, mostly fill cells, so sign-off would
again run one OpenROAD job at a time. The RTL is not frozen and the outline
follows the netlist.
