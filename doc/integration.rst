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

Unless a figure names another run, it comes from the build of commit
b04223b (runs/20), which the whole sign-off run runs/20 made with
``make signoff``, and from the hand-off views that ``make handoff`` wrote
from that build. The RTL of that build is frozen at commit 14aa975
(108,604 synthesized cells), and the outline is frozen with it.

The block is **not signed off**. The whole sign-off run runs/20 ended with
SIGNOFF FAIL: 26 checks pass, routing fails on 4 markers and slack is
open. Its slack check is open on
setup at SS and on hold in scan shift, and its electrical check passed all
13 items. The items that are still open are
listed in `Open items`_. The outline will not change. The pin positions and
the timing models are those of this build, and a build that closes the open
items can move pins within the ranges given here, so take them from the
views that come with that build.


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
corner. The west third of the north edge ends at x 236.34 um and the east
third of the south edge starts at x 472.68 um.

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
     - x 182.41 to 236.30
     - M5 and M7
   * - ``mark_valid``, ``mark_ready``, ``mark_lanes``, ``mark_status``,
       ``mark_data``
     - 139
     - south
     - x 472.72 to 481.42
     - M5 and M7
   * - ``spill_valid``, ``spill_ready``, ``spill_data``
     - 194
     - south
     - x 480.14 to 577.07
     - M5 and M7
   * - ``scan_en``
     - 1
     - west
     - y 70.48
     - M4
   * - ``clk``
     - 1
     - west
     - y 77.20
     - M4
   * - ``rst_n``
     - 1
     - west
     - y 77.58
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
     - y 81.80 to 85.45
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

The record pins take the last 54 um of the west third, over the west part
of the lane column (x 204.9 to 274.9 um) and the east macro of pending
bank 3, because the west third ends before the column does.
The mark and spill pins take the west part of the east third, along the group
banks, and the constant ``spill_data[191:184]`` lie at their east end
(x 575.92 to 577.07 um).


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
     - 601.9 ps
     - 392.4 ps
   * - Skew at the registers at the tree stage
     - 39.1 ps
     - 26.9 ps
   * - Mean register arrival in sign-off, routed and extracted
     - 668.2 ps
     - 449.2 ps
   * - Clock tree arcs of the timing model, clock slew 0
     - 586.9 to 685.5 ps
     - 387.1 to 459.2 ps
   * - Minimum period in the timing model
     - 899.8 ps
     - 640.8 ps

The tree-stage figures come from the project's clock check
(``make check-clock``) on the tree stage's placement wires, and the mean
arrival in sign-off from its clock check on the routed layout. Port
registers lie within 15.6 ps (SS) and 12.0 ps (FF) of the mean at the tree
stage and within 27.2 ps and 24.0 ps in sign-off.

The timing models carry the tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``. They are the earliest clock pin in
the block (an SRAM's) and the latest register, without the OCV derates. On
the build of commit 26ac0f8 at SS they read 574.7 and 664.6 ps, which are
the derated 545.9 and 697.8 ps of the hand-off session divided by 0.95 and
1.05. The setup and hold arcs of the ports already hold the latency from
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
(83.8 ps at SS) off their setup margin.

``make handoff`` writes the figures of each corner beside the models, in
``minette_dup_slow_clock.txt`` and ``minette_dup_fast_clock.txt``, from the
session that writes the model. You give the neighbours' ``-max`` delays
against a virtual clock whose source latency is the late arrival, and their
``-min`` delays against one at the early arrival. The figures of the build
of commit 26ac0f8, in ps from the block's ``clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Reference register
     - ``g_lane[0].u_lane.slot_extra_high[74]$_DFF_P_``
     - ``g_lane[2].u_lane.g_entry[4].high_q[23]$_DFF_P_``
   * - Early arrival
     - 582.0
     - 383.4
   * - Late arrival
     - 665.8
     - 437.1
   * - Mean register arrival (midway between early and late)
     - 623.9
     - 410.3

When you balance the chip's tree, clock the sort engine's and the DMA's
registers at about the mean register arrival after the block's ``clk`` pin,
so that the budgets hold as stated.

Use the figures with the models of the same build and corner, since both
come from the same session. Sign-off extracts the wires itself and drives
``clk`` with the constraints' buffer, so on the same layout it reads the
registers about 40 ps later and picks its own reference register. At SS that
is ``u_group_alloc.g_transport[2].t2_q[49]$_DFF_P_`` at 623.7 ps early and
711.6 ps late (667.6 ps midway), and at FF
``g_pending_bank[4].u_bank.result_data[28]$_DFF_P_`` at 417.0 and 475.3 ps
(446.1 ps midway). The shift is common to the registers, so the ports'
slack moves far less (see `Port budgets and timing`_).

The slow model's minimum period of 899.8 ps is the router's own setup slack
of +0.2 ps after the ECO, on lane 3's candidate clock gate. The setup misses
that sign-off finds (see `Open items`_) all start at input ports, which the
minimum period does not cover.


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
the fast model some of the slow corner's figures. Each session reads the
functional constraints without their ``set_driving_cell`` lines, extracts the
wires with the platform's rules and writes the timing model. A model would
count the input drivers of its constraints into every arc, so the views carry
none, and you must time the block with the drivers of your own top. The
kit's extraction rules hold one model, so both SPEF files hold nearly the
same values. Of their 11.5 million lines, 2,152 differ, in the last digit of
a capacitance or in the wire segment that a coupling capacitance attaches
to. Outputs are timed into a load of 4 fF.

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
arrival after the late one. On the views of the build of commit 26ac0f8 it
passed at both corners. The table sets its worst slack of each port group
beside that of sign-off's slack check on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Setup, SS, views
     - Setup, SS, sign-off
     - Hold, FF, views
     - Hold, FF, sign-off
   * - Record inputs
     - +21.7 ps
     - +25.9 ps
     - +4.0 ps
     - −4.8 ps
   * - ``rec_ready``
     - +282.1 ps
     - +289.3 ps
     - +91.8 ps
     - +89.9 ps
   * - ``mark_ready``
     - +22.5 ps
     - +12.2 ps
     - +12.7 ps
     - +10.9 ps
   * - Mark outputs
     - +119.0 ps
     - +126.1 ps
     - +66.7 ps
     - +61.5 ps
   * - ``spill_ready``
     - +12.1 ps
     - +12.1 ps
     - +19.7 ps
     - +14.6 ps
   * - Spill outputs
     - +131.7 ps
     - +143.4 ps
     - +46.4 ps
     - +44.2 ps
   * - ``scan_in``
     - +71.2 ps
     - +69.4 ps
     - +13.9 ps
     - +7.9 ps
   * - ``scan_out``
     - +143.3 ps
     - +147.2 ps
     - +50.3 ps
     - +52.6 ps

Every group lies within 12 ps of sign-off. The rest of the difference comes
from the views, not from the top. The views are written from the router's
own extraction and delay calculation, whose path delays differ from
sign-off's by about 2% (292.7 against 298.5 ps from ``mark_ready`` to the
merger at SS). Sign-off also picks its own reference register, whose clock
relation to the port registers differs by a few ps from that of the views'
reference (5.4 ps on the ``rec_data[723]`` hold path at FF). Sign-off remains the judge.
It reads −4.8 ps of hold at FF on ``rec_data[723]`` where the views read
+4.0 ps on the worst record input, and the record inputs, ``mark_ready``
and ``spill_ready`` have little setup margin at SS.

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
     - ``rec_ready``, ``mark_valid`` and ``spill_valid`` keep their values,
       and transfers at these edges are valid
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
chains. The hand-off netlist holds 33,975 scan cells in 23 chains of 1,062
cells and 9 chains of 1,061 cells. Both ends of every chain are on the west
edge. The chain that starts at the k-th ``scan_in`` pin from the bottom ends
at the k-th ``scan_out`` pin from the bottom, which gives these pairs for
the hand-off build:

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
     - 0
     - 8
     - 17
     - 16
     - 9
     - 24
     - 4
   * - 1
     - 27
     - 9
     - 6
     - 17
     - 11
     - 25
     - 21
   * - 2
     - 12
     - 10
     - 5
     - 18
     - 1
     - 26
     - 26
   * - 3
     - 13
     - 11
     - 8
     - 19
     - 29
     - 27
     - 18
   * - 4
     - 3
     - 12
     - 22
     - 20
     - 7
     - 28
     - 23
   * - 5
     - 14
     - 13
     - 24
     - 21
     - 10
     - 29
     - 20
   * - 6
     - 31
     - 14
     - 19
     - 22
     - 25
     - 30
     - 2
   * - 7
     - 28
     - 15
     - 15
     - 23
     - 16
     - 31
     - 30

The scan cell has only an inverting output, so every link inverts the shifted
bit, and the buffers and inverter pairs that repair added to the chains do
not change that. A chain of an odd number of cells therefore delivers its
bits inverted at ``scan_out``. In the hand-off build these are the nine
chains of 1,061 cells, which end at ``scan_out`` 2, 3, 5, 7, 11, 16, 17, 18
and 19. The other 23 deliver their bits true. The pairs and the cell counts
were traced through the hand-off netlist. The shift of a pattern through
every chain of the layout netlist (``make scan-shift``) passed in runs/20,
with chains of 1,061 to 1,062 cells and 33,975 in all.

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
       21.6 um, M5 straps at 4 um over each macro

Because the abstract blocks M9 outside these stripes, the chip grid must
connect to the stripes where they lie.

The static IR drop limit is 3% per rail, which is 18.9 mV at 0.63 V. The
specification measures the block's drop from its M9 pins. The chip grid that
feeds those pins is outside the block, and its drop adds to the block's, so
the 3% must be shared between the chip grid and the block. The IR drop
check of runs/20 passed, statically and with ideal supplies on the M9 pin
shapes. Its logs, at 0.7 V and the workload's activity, give a worst drop of
14.8 mV (2.11%) on ``VDD`` and 15.1 mV (2.16%) on ``VSS``, at a total of
197.6 mW, and the run's report gives the worst as 2.16%. That leaves 0.84%
of the supply, about 5.3 mV, for the chip grid up to the block's M9 pins.
The chip grid's share of the 3% is not set yet.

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
The power check of runs/20 passed, and the 198 mW of its IR drop logs, at the
workload's activity, lies above both that total and the table's.
The run's report gives 197.6 mW, of which 168.3 mW is the macros at the
power that their Liberty and the estimates state.


Estimates
---------

These figures rest on estimates and will change once better models exist:

* The kit gives the SRAM macros a typical Liberty view only. The block's
  timing, and therefore both timing models, use that view at both corners
  under a 10% derate each way (clock-to-output 218 ps, taken as 240 ps, and
  setup 50 ps, taken as 55 ps). Sign-off marks every path that touches
  the macros as an estimate for that reason.
* The macro power figures of 2.5 mW and 1 mW are estimates, and the logic
  power is a planning figure.
* The IR drop in `Power`_ is static, with ideal supplies at the M9 pins.


Bank report
-----------

``make report-banks`` times the routed database at the slow corner and gives
each pending and group bank's distance from the lanes and its worst setup
slack out and back. ``make handoff`` copies it as ``banks.txt``. The report
of the build of commit b04223b (runs/20):

.. list-table::
   :header-rows: 1

   * - Bank
     - x (um)
     - Distance from the lanes (um)
     - Slack out (ps)
     - Slack back (ps)
   * - Pending bank 0
     - 40.9
     - 186.3
     - 73.0
     - 71.1
   * - Pending bank 3
     - 180.2
     - 46.9
     - 98.8
     - 71.1
   * - Pending bank 4
     - 298.6
     - 71.5
     - 72.8
     - 71.1
   * - Pending bank 7
     - 437.9
     - 210.8
     - 18.2
     - 71.1
   * - Group bank 0
     - 482.3
     - 255.1
     - 92.3 (in)
     - 28.7
   * - Group bank 6
     - 666.2
     - 439.0
     - 11.3 (in)
     - 71.4
   * - Group bank 7
     - 685.2
     - 458.1
     - 78.6 (in)
     - 60.1

The report puts the lanes at x 227.1 um. The farthest pending bank (7)
closes its path out with 18.2 ps and its path back with 71.1 ps, so the
9-cycle round trip holds for every bank. The tightest path of the group
side runs into group bank 6, with 11.3 ps. ``banks.txt`` holds all 16 rows.


Hand-off files
--------------

``make handoff`` writes the views into ``handoff/`` of the flow folder. From
the build of commit b04223b (runs/20) it built every file in about a minute,
and ``make check-views`` passed on them. From the build of commit 26ac0f8 it
built them in 25 s a corner, and ``make check-views`` passed on them.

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

The block is not signed off. These items are open on the build of commit
b04223b (runs/20). The timing items come from sign-off's slack check of
runs/20, and the routing and function items stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - State
   * - Setup at SS
     - sign-off reads −14.0 ps at func SS on 9 of 72,431 endpoints, all on
       paths from input ports. The worst runs from ``rec_valid`` to the
       enable of the record clock gate of lane 2's reorder-buffer entry 1.
       The others start at ``rec_valid`` (one more), ``mark_ready`` (three,
       into the merger and the group allocator) and ``spill_ready`` (four,
       into group bank 7 and the spill unit). The router read +0.2 ps after
       the ECO. Setup is met at TT and FF.
   * - Hold in scan shift
     - sign-off reads −3.0 ps at TT on 15 endpoints and −4.8 ps at FF on 29
       of 107,314, from ``scan_en`` to the SE pins of pending bank 2's write
       buffer. The constraints let ``scan_en`` change at the mean clock
       arrival with nothing outside the block, so the delay of the chip's
       own ``scan_en`` network adds to this slack. Hold in functional mode
       is met at FF.
   * - Clock check
     - passed: sign-off's clock check (10 of 10 items) and the project's
       clock check at the tree stage (runs/20).
   * - Routing
     - the global route leaves 19 gcells over capacity. The detailed route
       leaves 4 metal spacing violations on M4, each between a net and the
       list macro of group bank 1, 3, 5 or 7, and no unrouted net.
       Sign-off's routing check fails on the same 4, and its DRC check
       passes.
   * - Whole sign-off run
     - runs/20 ended after 121 minutes with SIGNOFF FAIL: 26 checks pass,
       slack is open and routing fails, and six do not apply. The
       project's floorplan, chain, clock, reset, scan shift, equivalence and
       bank checks passed after it.
   * - Function
     - a pair whose canonical end is held by a record without a group
       operation is not counted (specification, Spilled pairs beside an
       on-chip pair)
