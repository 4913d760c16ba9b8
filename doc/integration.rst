==============================
Minette-DUP integration guide
==============================

Minette-DUP is delivered as a hard block, placed four times on the chip, once
for each genomic-region shard. Each instance is a flat 5:1 strip of 32 SRAM
macros and standard cells on ASAP7. It takes records from the sort engine on
its north edge and returns marks and spill words to the write-back DMA on its
south edge. Clock, reset and scan enter on the west edge. This guide gives you
what you need to place, power, clock, reset, test and time the block at the
chip top. What is seen at the ports, cycle by cycle, is given in the
Minette-DUP interface specification, which this guide calls the interface,
and the design itself in the Minette-DUP specification.

Unless a figure is marked as an estimate or a planning figure, it comes
from the build of commit 78ccc15, which the whole sign-off run runs/31 made
with ``make signoff`` from a clean clone. Its RTL is that of commit 32ac2ce
(112,415 synthesized cells, of which 34,577 are registers). That is the RTL
frozen at commit 14aa975 with the group sweeper repaired, a mark queue of
three events in each group pipeline and the result buffer's next state
chosen by the spill grant. The outline stays as frozen.

``make handoff`` and ``make check-views`` ran in the same clean clone, on
the ECO's layout that runs/31 signed off. This guide calls the result the
views of commit 78ccc15.

The block is **signed off** at commit 78ccc15. In the whole sign-off run
runs/31 the sign-off command ended with SIGNOFF PASS after 74.0 minutes
(4,440 s), and ``make signoff`` exited 0 after 81 minutes with the flow.
All 28 checks that apply pass, and six do not apply (frozen, antenna,
rebuilt, levels, faults and record). The project's own floorplan, chain,
clock, reset, scan shift, equivalence and bank checks passed on the same
build. Release 1.0 (commit cfc0f86, runs/21) was the earlier signed-off
build, of the RTL before the sweeper repair. What remains open is listed in
`Open items`_. The pin positions and the timing models are those of this
layout, so take them from the views that come with it.


Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Macro name
     - ``minette_dup``, class BLOCK
   * - Outline
     - 709.02 x 145.26 um (core 704.70 x 140.94 um)
   * - Orientation
     - R0, with the long side east to west
   * - Neighbours
     - sort engine to the north, write-back DMA to the south
   * - Routing inside the block
     - signals on M1 to M7, power on M8 and M9

The abstract blocks every layer from M1 to M9 over the whole outline, apart
from the pin shapes. You can therefore route nothing across the block, and
the chip's wires and grid reach it only at its pins.


Pins
----

Signal pins sit on the edges as the table shows. Positions are the pin
centres in the block's own coordinates, with the origin at the south-west
corner, as the abstract of the views of commit 78ccc15 gives them. The west
third of the north edge ends at x 236.34 um and the east third of the south
edge starts at x 472.68 um.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 34 20

   * - Pins
     - Count
     - Edge
     - Position (um)
     - Layers
   * - ``rec_valid``, ``rec_ready``, ``rec_lanes``, ``rec_data``
     - 774
     - north
     - x 136.43 to 236.30
     - M5 and M7
   * - ``mark_valid``, ``mark_ready``, ``mark_lanes``, ``mark_status``,
       ``mark_data``
     - 139
     - south
     - x 472.72 to 480.27
     - M5 and M7
   * - ``spill_valid``, ``spill_ready``, ``spill_data``
     - 194
     - south
     - x 480.30 to 595.60
     - M5 and M7
   * - ``scan_en``
     - 1
     - west
     - y 69.80
     - M4
   * - ``clk``
     - 1
     - west
     - y 77.10
     - M4
   * - ``rst_n``
     - 1
     - west
     - y 77.20
     - M4
   * - ``scan_in``
     - 32
     - west
     - y 2.22 to 2.51 (4 pins), y 137.77 to 138.06 (4 pins) and
       y 140.84 to 143.05 (24 pins)
     - M4
   * - ``scan_out``
     - 32
     - west
     - y 81.71 to 85.55
     - M4
   * - ``VDD``, ``VSS``
     - 32 of ``VDD``, 33 of ``VSS``
     - top
     - see `Power`_
     - M9

The pins of the record, mark and spill ports are not in bit order along their
edge, since the pin placer chose their order. You must therefore take every
pin's position from the abstract and route the sort engine's and
the DMA's ports to match. Pin shapes are 0.024 x 0.084 um on M5,
0.032 x 0.069 um on M7 and 0.084 x 0.024 um on M4.

The record pins take the last 100 um of the west third. They lie over the
east macro of pending bank 2, both macros of pending bank 3 and the west
part of the lane column, because the west third ends before the column
does. The mark and spill pins take the west part of the east third, along
the group banks, and the constant ``spill_data[191:184]`` lie at their east
end (x 592.91 to 595.60 um).


Clock
-----

The block has one clock, ``clk``, which enters on the west edge near mid-height.
It runs at 900 ps in functional mode and at 10 ns in scan shift. A buffered
tree inside the block reaches every register and the clock pins of the
macros, which hang on the register tree of their bank.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock figure
     - SS
     - FF
   * - Mean register arrival at the tree stage
     - 596.6 ps
     - 389.6 ps
   * - Skew at the registers at the tree stage
     - 38.9 ps
     - 25.5 ps
   * - Mean register arrival in sign-off, routed and extracted
     - 644.4 ps
     - 431.0 ps
   * - Clock tree arcs of the timing model, clock slew 0
     - 570.7 to 646.5 ps
     - 375.1 to 427.6 ps
   * - Minimum period in the timing model
     - 895.7 ps
     - 642.9 ps

The tree-stage figures come from the project's clock check
(``make check-clock``) on the tree stage's placement wires, and the mean
arrival in sign-off from its clock check on the routed layout, both in
runs/31. The timing model figures are those of the views of commit 78ccc15.
Port registers lie within 19.8 ps (SS) and 12.2 ps (FF) of the mean at the
tree stage and within 24.0 ps and 14.7 ps in sign-off in functional mode.

The timing models carry the tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``. They are the earliest clock pin in
the block (an SRAM's) and the latest register, without the OCV derates. The
setup and hold arcs of the ports already hold the latency from
``clk`` to the registers behind them, and their derates, so you time the
block with the clock as it reaches its ``clk`` pin and do not add the
latency again. The clock-to-output arcs hold the latency but not the
derates. You must therefore derate the block's cell delays by 5% early and
late at the top (``set_timing_derate -cell_delay``), as for any other cell,
and leave its checks as they are.
``report_clock_latency -include_internal_latency`` shows the arcs at your
clock slew.

Reference register
~~~~~~~~~~~~~~~~~~

The port budgets count from the clock arrival of one register inside the
block, the one nearest the mean arrival at that corner. A setup path counts
from its late arrival and a hold path from its early one, at inputs and
outputs alike, without reconvergence credit. This is how sign-off reads the
constraints. Note that it is the lenient side for outputs, since capturing
them at the early arrival would take the spread between early and late
(85.2 ps at SS) off their setup margin.

``make handoff`` writes the figures of each corner beside the models, in
``minette_dup_slow_clock.txt`` and ``minette_dup_fast_clock.txt``, from the
session that writes the model. You give the neighbours' ``-max`` delays
against a virtual clock whose source latency is the late arrival, and their
``-min`` delays against one at the early arrival. The figures of the views
of commit 78ccc15, in ps from the block's ``clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Reference register
     - ``g_group_bank[1].u_bank.g_mark[0].event_q[6]$_DFF_P_``
     - ``g_lane[1].u_lane.g_entry[5].mid_q[28]$_DFF_P_``
   * - Early arrival
     - 566.2
     - 375.5
   * - Late arrival
     - 651.3
     - 428.5
   * - Mean register arrival (midway between early and late)
     - 608.7
     - 402.0

When you balance the chip's tree, clock the sort engine's and the DMA's
registers at about the mean register arrival after the block's ``clk`` pin,
so that the budgets hold as stated.

Use the figures with the models of the same build and corner, since both
come from the same session. Sign-off extracts the wires itself and drives
``clk`` with the constraints' buffer, so on the same layout it reads the
registers about 36 ps later at SS and 29 ps later at FF, and it picks its
own reference register. In runs/31 that is
``g_lane[2].u_lane.g_entry[5].mid_q[3]$_DFF_P_`` at SS, at 687.3 ps late
and 644.4 ps midway (601.4 ps early, taken as twice the midway less the
late arrival, since the report prints only those two), and
``g_group_bank[1].u_bank.g_valid[0].empty_q[14]$_DFF_P_`` at FF, at 402.8
and 459.2 ps (431.0 ps midway). The shift is common to the registers, so
the ports' slack moves far less (see `Port budgets and timing`_).

The slow model's minimum period of 895.7 ps is the 900 ps period less the
router's own setup slack of +4.3 ps after the ECO, on a path inside group
bank 6 (``g_group_bank[6].u_bank.d_op[33]`` to the enable of the clock gate
``g_group_bank[6].u_bank.u_list_gate``). Sign-off's worst setup path at SS
(+3.3 ps in runs/31) starts at ``spill_ready``, and input paths are not
covered by the minimum period.


Port budgets and timing
-----------------------

Every output comes from a register, and no path runs from an input to an
output. The budgets give the time outside the block, measured from the clock
arrival at the block's reference register (see `Reference register`_).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Functional mode
     - Scan shift
   * - ``rec_valid``, ``rec_lanes``, ``rec_data``, ``rec_ready``
     - 360 ps
     - 360 ps
   * - ``mark_*``, ``spill_*``
     - 450 ps
     - 450 ps
   * - ``scan_in``, ``scan_out``
     - 450 ps
     - 2,000 ps
   * - ``scan_en``
     - held at 0
     - 2,000 ps
   * - ``rst_n``
     - at most 300 ps from the pin to the first synchronizer flip-flop,
       without hold check
     - the same

The hand-off views were written by the router in one session per corner
from the routed database, because a session that holds both corners gives
the fast model some of the slow corner's figures. Each session extracts the
wires with the platform's rules, reads them back, then reads the functional
constraints without their ``set_driving_cell`` lines and writes the timing
model. The constraints are read after the parasitics, so that the reference
register is picked on the extracted wires. A model would
count the input drivers of its constraints into every arc, so the views carry
none, and you must time the block with the drivers of your own top. The
kit's extraction rules hold one model, so both SPEF files hold nearly the
same values. Of their 11.6 million lines, 306 differ, on 37 nets. Most of
these differ by less than 1% in a capacitance or resistance value, and two
nets list their nodes in another order. Outputs are timed into a load of
4 fF.

The port delays in ``minette_dup.sdc`` are referred, through
``-reference_pin``, to the reference register of the slow corner. That SDC
therefore serves to time the block's own netlist with its SPEF. At the top
you use the models, and you give the neighbours' delays against the
reference register's arrivals in the clock file of the corner.

``make check-views`` reads the abstract, the model of one corner, its clock
file and the netlist's ports in the router, and places the block in a small
test top. There it applies the views' SDC with the ``-max`` delays against a
virtual clock at the late arrival and the ``-min`` delays against one at the
early arrival, derates the block's cell delays by 5%, and times every port.
It fails on a missing clock file, one of another corner, or an early
arrival after the late one. On the views of commit 78ccc15 it passed at
both corners. The table sets its worst slack of each port group beside that
of sign-off's slack check on the same layout (runs/31):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Setup, SS, views
     - Setup, SS, sign-off
     - Hold, FF, views
     - Hold, FF, sign-off
   * - Record inputs
     - +23.6 ps
     - +26.2 ps
     - +9.1 ps
     - +1.0 ps
   * - ``rec_ready``
     - +375.3 ps
     - +373.6 ps
     - +51.3 ps
     - +53.5 ps
   * - ``mark_ready``
     - +24.9 ps
     - +26.1 ps
     - +18.6 ps
     - +17.9 ps
   * - Mark outputs
     - +145.3 ps
     - +160.2 ps
     - +59.7 ps
     - +56.3 ps
   * - ``spill_ready``
     - +9.1 ps
     - +3.3 ps
     - +26.3 ps
     - +24.7 ps
   * - Spill outputs
     - +125.6 ps
     - +130.9 ps
     - +43.9 ps
     - +40.6 ps
   * - ``scan_in``
     - +120.0 ps
     - +125.9 ps
     - +14.1 ps
     - +3.7 ps
   * - ``scan_out``
     - +113.6 ps
     - +118.2 ps
     - +55.2 ps
     - +56.0 ps

Every group lies within 15 ps of sign-off. Sign-off's figure for an output
group is the worst of its ports. For an input group it is the worst endpoint
whose worst path starts at one of the group's ports, from sign-off's table of
endpoint slacks. The difference comes from the views, not from the top. The
views are written from the router's own extraction and delay calculation, and
sign-off picks its own reference register, whose clock relation to the port
registers differs from that of the views' reference. On
``rec_data[491]``, where sign-off's worst hold path at FF starts, the two
causes were read from the reports. The views' reference register is read
27.3 ps earlier than sign-off's (375.5 against 402.8 ps), which makes the
views pessimistic, while the model's hold arc from ``clk`` to the pin for a
falling bit is 357.9 to 362.9 ps at slews of up to 10 ps, against the
393.9 ps that sign-off's path gives (capture clock 463.8 ps plus 1.1 ps of
library hold less 71.0 ps of data path), which makes them optimistic by
more. The other groups were not taken apart. Sign-off remains the judge.
Note that the views read hold at FF 10.4 ps better than sign-off on
``scan_in`` (+14.1 against +3.7 ps) and 8.1 ps better on the record inputs
(+9.1 against +1.0 ps). At SS they read setup 5.8 ps better on
``spill_ready`` (+9.1 against +3.3 ps), which has the least setup margin of
all ports, and 14.9 ps worse on the mark outputs. After ``spill_ready``, the
record inputs and ``mark_ready`` have the least setup margin at SS.

Sign-off's worst setup slack in runs/31 is +3.3 ps at SS, from
``spill_ready`` to the enable of the spill unit's output clock gate
(``u_spill.u_out_gate``). Its worst hold slack is +1.0 ps at FF, from
``rec_data[491]`` to a record register of lane 2, in both modes.

The models time the functional mode only. ``scan_en`` is held at 0 there, so
it has no arcs, and scan shift is not modelled. ``spill_data[191:184]`` are
tied to 0, since a spill word stores 184 bits, and have no arcs either. The
300 ps bound on ``rst_n`` is checked inside the block, because the model folds
the clock latency into that pin's setup arc. To time scan shift, you time
the block's netlist with its SPEF and the shift-mode constraints of the
repository (``constraints/shift.sdc``).


Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It passes through a
two-flop synchronizer beside the pin, so you can drive it from any source,
but it must stay low for at least 4 cycles of ``clk`` with the clock running.
A reset covers the whole block. Records in flight are lost and the
configuration registers return to their reset values.

Count as edge 1 the first rising edge of ``clk`` that samples ``rst_n`` low,
and after the release the first edge that samples it high.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edges
     - Ports
   * - 1 to 3 of the assertion
     - the ports work as before the reset, and transfers at these edges are
       valid
   * - after edge 3 of the assertion
     - ``rec_ready``, ``mark_valid`` and ``spill_valid`` are 0, and the
       internal reset is asserted after edge 4
   * - 4 of the release
     - the internal reset ends
   * - 5 to 261 of the release
     - the init sweep writes zero to every address of the 32 macros
   * - 262 of the release
     - ``rec_ready`` is loaded with 1
   * - 263 of the release
     - the first beat can be accepted

The block is therefore ready 263 cycles (about 237 ns) after ``rst_n`` rises.
``mark_valid`` and ``spill_valid`` stay 0 until the block has output to send.
The interface, section Reset, gives the full sequence.


Scan
----

Every flip-flop except the two synchronizer flip-flops is on one of 32 scan
chains, and both ends of every chain are on the west edge. The chain that
starts at the k-th ``scan_in`` pin from the bottom ends at the k-th
``scan_out`` pin from the bottom. The scan cell has only an inverting output,
so every link inverts the shifted bit, and the buffers and inverter pairs that
repair added to the chains do not change that. A chain of an odd number of
cells therefore delivers its bits inverted at ``scan_out``.

The chains of the signed-off netlist, that of the build of commit 78ccc15
(runs/31), were traced through it, and ``make scan-shift`` shifted a pattern
through every one of them in that run:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Chains
     - Cells
     - Bits at ``scan_out``
   * - 17
     - 1,080 in each
     - true
   * - 15, ending at ``scan_out`` 0, 1, 2, 5, 6, 7, 10, 11, 13, 15, 16, 17,
       18, 28 and 30
     - 1,081 in each
     - inverted
   * - all 32
     - 34,575
     -

They pair ``scan_in`` and ``scan_out`` as follows:

.. list-table::
   :header-rows: 1

   * - ``scan_in``
     - ``scan_out``
     - ``scan_in``
     - ``scan_out``
     - ``scan_in``
     - ``scan_out``
     - ``scan_in``
     - ``scan_out``
   * - 0
     - 23
     - 8
     - 13
     - 16
     - 18
     - 24
     - 6
   * - 1
     - 15
     - 9
     - 22
     - 17
     - 19
     - 25
     - 20
   * - 2
     - 1
     - 10
     - 17
     - 18
     - 30
     - 26
     - 11
   * - 3
     - 24
     - 11
     - 9
     - 19
     - 14
     - 27
     - 12
   * - 4
     - 10
     - 12
     - 16
     - 20
     - 4
     - 28
     - 28
   * - 5
     - 21
     - 13
     - 26
     - 21
     - 5
     - 29
     - 29
   * - 6
     - 2
     - 14
     - 7
     - 22
     - 31
     - 30
     - 25
   * - 7
     - 27
     - 15
     - 8
     - 23
     - 3
     - 31
     - 0

``scan_en`` drives the scan cells and the test enable of every clock gate.
You must hold it at 0 in functional mode, where the constraints set it to 0
by case analysis. In shift mode it is free, so both shift and capture are
timed at 10 ns with 2,000 ps outside the block for ``scan_en``, ``scan_in``
and ``scan_out``.


Power
-----

The block has one supply, ``VDD`` (0.63 V at the slow corner), and ground,
``VSS``. Its pins are
the stripes of its M9 mesh:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Stripes
     - 32 of ``VDD`` and 33 of ``VSS`` on M9, running north to south from
       y 2.15 to 143.11 um
   * - Width and pitch
     - 1.6 um wide, 21.6 um apart for each net, alternating every 10.8 um
   * - First stripes
     - ``VSS`` at x 6.16 um, ``VDD`` at x 16.96 um (the last stripe is
       ``VSS`` at x 697.36 um)
   * - Grid inside the block
     - M1 and M2 followpin rails, M5 stripes at 10.8 um, M8 and M9 mesh at
       21.6 um, one more ``VDD`` strap on M8 at y 140.0 um in the north
       band, M5 straps at 4 um over each macro

Because the abstract blocks M9 outside these stripes, the chip grid must
connect to the stripes where they lie.

The static IR drop limit is 3% per rail, which is 18.9 mV at 0.63 V. The
specification measures the block's drop from its M9 pins. The chip grid that
feeds those pins is outside the block, and its drop adds to the block's, so
the 3% must be shared between the chip grid and the block. The IR drop
check of runs/31 passed, statically and with ideal supplies on the M9 pin
shapes. At the typical corner's 0.7 V and the workload's activity it gives
a drop of 14.0 mV (1.99%) on ``VDD``, at a clock buffer at x 433.4 um,
y 113.7 um, and of 16.5 mV (2.36%) on ``VSS``, at a clock buffer at
x 574.7 um, y 119.3 um, at a total of 213.1 mW. That leaves 1.01% of the
supply on ``VDD`` and 0.64% on ``VSS``, about 6.3 mV and 4.0 mV at 0.63 V,
for the chip grid up to the block's M9 pins. The chip grid's share of the
3% is not set yet.

The power figures are estimates from the specification, section IR drop:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power
     - Basis
   * - 24 macros of 256x128 at 2.5 mW
     - 60 mW
     - estimate
   * - 8 macros of 256x32 at 1 mW
     - 8 mW
     - estimate
   * - Logic and clock tree, 34,375 registers (commit 05fbf40)
     - about 62 mW
     - planning figure
   * - Total
     - about 130 mW, or about 206 mA at 0.63 V
     -

The block's grid was sized for an earlier total of about 163 mW (260 mA).
The power check of runs/31 passed. It gives 213.1 mW at the typical corner
on the workload run, a stream of 16,000 records, which lies above both that
total and the table's. Of that, 168.6 mW is the macros at the power that
their Liberty and the estimates state, 15.5 mW the clock network, 12.7 mW
the registers and 16.3 mW the combinational logic.


Estimates
---------

These figures rest on estimates and will change once better models exist:

* The kit gives the SRAM macros a typical Liberty view only. The block's
  timing, and therefore both timing models, use that view at both corners
  under a 10% derate each way. The clock-to-output delay of 218 ps is taken
  as 196 ps early and 240 ps late, and the setup and hold times of 50 ps
  are both taken as 55 ps, in both modes. Sign-off marks every path that
  touches the macros as an estimate for that reason.
* The macro power figures of 2.5 mW and 1 mW are estimates, and the logic
  power is a planning figure.
* The IR drop in `Power`_ is static, with ideal supplies at the M9 pins.


Bank report
-----------

``make report-banks`` times the routed database with extracted wires at the
slow corner and gives each pending and group bank's distance from the lanes
and its worst setup slack on the paths to the bank and back. ``make
handoff`` copies it as ``banks.txt``. For a pending bank these are the
report's ``out`` and ``back`` columns, and for a group bank its ``in`` and
``out`` columns. An excerpt of the report of the build of commit 78ccc15
(runs/31):

.. list-table::
   :header-rows: 1

   * - Bank
     - x (um)
     - Distance from the lanes (um)
     - Slack to the bank (ps)
     - Slack back (ps)
   * - Pending bank 0
     - 40.9
     - 179.6
     - 71.3
     - 79.2
   * - Pending bank 3
     - 180.2
     - 40.3
     - 90.8
     - 79.2
   * - Pending bank 4
     - 298.6
     - 78.1
     - 86.1
     - 79.2
   * - Pending bank 6
     - 391.5
     - 171.0
     - 68.9
     - 79.2
   * - Pending bank 7
     - 437.9
     - 217.5
     - 61.1
     - 79.2
   * - Group bank 0
     - 482.3
     - 261.8
     - 31.5
     - 40.4
   * - Group bank 1
     - 501.3
     - 280.9
     - 27.2
     - 39.4
   * - Group bank 5
     - 623.9
     - 403.5
     - 18.7
     - 46.6
   * - Group bank 7
     - 685.2
     - 464.8
     - 23.5
     - 52.6

The report puts the lane column at x 220.5 um, the request relay at
x 209.4 um with +454.5 ps from the lanes, and the return relay at x 224.4 um
with +79.2 ps back to the lanes. The farthest pending bank (7) closes its
path out with 61.1 ps and its path back with 79.2 ps, so the 9-cycle round
trip holds for every bank. Its path out is also the tightest pending path,
and the tightest of the whole report runs into group bank 5, with 18.7 ps.
``banks.txt`` holds all 16 banks and both relays.


Hand-off files
--------------

``make handoff`` writes the views into ``handoff/`` of the flow folder. For
the views of commit 78ccc15 its two sessions took 17 s (slow) and 16 s
(fast), and ``make check-views`` passed on the views at both corners.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``minette_dup.gds``
     - layout, copied from the ECO's GDS
   * - ``minette_dup.lef``
     - abstract with every pin, M1 to M9 blocked over the outline, ``VDD``
       and ``VSS`` on M9
   * - ``minette_dup.v``
     - netlist with the 32 scan chains, without tap, filler and decap cells
   * - ``minette_dup_slow.lib``
     - timing model of the functional mode at SS (0.63 V, 100 C)
   * - ``minette_dup_fast.lib``
     - timing model of the functional mode at FF (0.77 V, 0 C)
   * - ``minette_dup_slow.spef``, ``minette_dup_fast.spef``
     - extracted parasitics, nearly equal in value
   * - ``minette_dup.sdc``
     - functional constraints as the views were timed, without input drivers
   * - ``minette_dup_slow_clock.txt``, ``minette_dup_fast_clock.txt``
     - reference register of each corner with its early and late clock
       arrival and the mean register arrival, in ps
   * - ``banks.txt``
     - bank report

The scan-shift constraints are not among the views. Take them from the
repository at the same commit.


Open items
----------

The block is signed off, and these items remain open on the build of commit
78ccc15 (runs/31). The routing and function items stand in
``signoff/pending`` as the project's own rows, which name no check of the
sign-off command. ``signoff run --release`` has not been run on this build.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - State
   * - Global route
     - the global route leaves 35 gcells over capacity
       (``global_route_overflow``), mostly one track over the router's
       reserve on M2 and M4, in the south band at x 274 to 334 um, where
       the lane column meets pending bank 4, and at x 451 to 528 um. The
       detailed route and the ECO end with no router marker and no
       unrouted net, and sign-off's routing and DRC checks pass (runs/31).
       The lowest overflow reached, 11 gcells, was on the RTL before the
       mark queue of three events (runs/29), and earlier trials did not
       reach zero (runs/20 to runs/22, runs/25 to runs/27).
   * - Function
     - a pair whose canonical end is held by a record without a group
       operation is not counted (specification, Spilled pairs beside an
       on-chip pair). The row ``review_pair_signature`` keeps it listed.
   * - Shared name hash
     - where two templates share a name hash, a library can refuse its own
       pair operation, and a key that such an operation opens can refuse
       later operations of its library 1,024 lower. These leave as spill
       words with reason REFUSED (specification, Group keys, and design
       review, row D49).
   * - Estimates
     - the block's timing rests on the typical-only SRAM Liberty, and its
       power and IR drop on the estimated macro power (see `Estimates`_).
   * - Power pins
     - the M9 mesh starts and ends with ``VSS``, so the block has 32 stripes
       of ``VDD`` against 33 of ``VSS`` (see `Power`_).
   * - Port timing in the views
     - the view check reads port hold at FF up to 10.4 ps better than
       sign-off (``scan_in``: +14.1 ps against +3.7 ps, record inputs:
       +9.1 ps against +1.0 ps), and setup at SS 5.8 ps better on
       ``spill_ready`` (+9.1 ps against +3.3 ps), so keep those margins
       when you time the ports at the top with the views.
