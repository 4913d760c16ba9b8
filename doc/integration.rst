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
from the build of commit c711b1a, which the whole sign-off run runs/30 made
with ``make signoff`` from a clean clone. Its RTL is that of commit
250e4f4 (112,100 synthesized cells), the RTL frozen at commit 14aa975 with
the group sweeper repaired, and the outline stays as frozen.

The hand-off views do not come from that clean clone. ``make handoff`` and
``make check-views`` ran in a worktree of commit c711b1a whose ECO DEF has
the same checksum as the one that runs/30 signed off, so the views and the
figures of their check are those of the same layout. This guide calls them
the views of commit c711b1a.

The block is **signed off** at commit c711b1a. In the whole sign-off run
runs/30 the sign-off command ended with SIGNOFF PASS after 107.3 minutes
(6,438 s), and ``make signoff`` exited 0 after 121 minutes with the flow.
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
corner, as the abstract of the views of commit c711b1a gives them. The west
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
     - x 480.30 to 569.49
     - M5 and M7
   * - ``scan_en``
     - 1
     - west
     - y 70.28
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
     - y 81.42 to 85.26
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
end (x 568.14 to 569.49 um).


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
     - 587.4 ps
     - 383.5 ps
   * - Skew at the registers at the tree stage
     - 39.5 ps
     - 29.7 ps
   * - Mean register arrival in sign-off, routed and extracted
     - 630.6 ps
     - 420.4 ps
   * - Clock tree arcs of the timing model, clock slew 0
     - 570.0 to 645.7 ps
     - 377.9 to 428.7 ps
   * - Minimum period in the timing model
     - 897.9 ps
     - 646.4 ps

The tree-stage figures come from the project's clock check
(``make check-clock``) on the tree stage's placement wires, and the mean
arrival in sign-off from its clock check on the routed layout, both in
runs/30. The timing model figures are those of the views of commit c711b1a.
Port registers lie within 20.3 ps (SS) and 16.1 ps (FF) of the mean at the
tree stage and within 23.9 ps and 16.1 ps in sign-off in functional mode.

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
(83.1 ps at SS) off their setup margin.

``make handoff`` writes the figures of each corner beside the models, in
``minette_dup_slow_clock.txt`` and ``minette_dup_fast_clock.txt``, from the
session that writes the model. You give the neighbours' ``-max`` delays
against a virtual clock whose source latency is the late arrival, and their
``-min`` delays against one at the early arrival. The figures of the views
of commit c711b1a, in ps from the block's ``clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Reference register
     - ``u_config.max_insert[1]$_DFFE_PP_``
     - ``u_group_alloc.g_queue[4].entry_inverted[429]$_DFF_P_``
   * - Early arrival
     - 566.9
     - 376.8
   * - Late arrival
     - 649.9
     - 431.8
   * - Mean register arrival (midway between early and late)
     - 608.4
     - 404.3

When you balance the chip's tree, clock the sort engine's and the DMA's
registers at about the mean register arrival after the block's ``clk`` pin,
so that the budgets hold as stated.

Use the figures with the models of the same build and corner, since both
come from the same session. Sign-off extracts the wires itself and drives
``clk`` with the constraints' buffer, so on the same layout it reads the
registers about 22 ps later at SS and 16 ps later at FF, and it picks its
own reference register. In runs/30 that is
``g_pending_bank[3].u_bank.taken_threshold[27]$_DFF_P_`` at SS, at 586.9 ps
early and 674.4 ps late (630.6 ps midway), and
``g_relay[3].u_return.out_data[69]$_DFF_P_`` at FF, at 392.3 and 448.6 ps
(420.4 ps midway). The shift is common to the registers, so the ports'
slack moves far less (see `Port budgets and timing`_).

The slow model's minimum period of 897.9 ps is the 900 ps period less the
router's own setup slack of +2.1 ps after the ECO, on a path from lane 3
into the group allocator (``g_lane[3].u_lane.move_ptr[1]`` to
``u_group_alloc.g_beat[3].g_pair[1].g_same.same_q``). Sign-off's worst setup
path at SS (+8.5 ps in runs/30) starts at ``spill_ready``, and input paths
are not covered by the minimum period.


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
same values. Of their 11.5 million lines, 530 differ, on 63 nets. Most of
these differ by less than 1% in a capacitance or resistance value, and one
net lists its nodes in another order. Outputs are timed into a load of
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
arrival after the late one. On the views of commit c711b1a it passed at
both corners. The table sets its worst slack of each port group beside that
of sign-off's slack check on the same layout (runs/30):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Setup, SS, views
     - Setup, SS, sign-off
     - Hold, FF, views
     - Hold, FF, sign-off
   * - Record inputs
     - +10.7 ps
     - +16.0 ps
     - +7.9 ps
     - +4.0 ps
   * - ``rec_ready``
     - +371.9 ps
     - +373.8 ps
     - +54.6 ps
     - +54.6 ps
   * - ``mark_ready``
     - +15.2 ps
     - +11.0 ps
     - +29.7 ps
     - +29.0 ps
   * - Mark outputs
     - +166.7 ps
     - +167.1 ps
     - +53.8 ps
     - +51.1 ps
   * - ``spill_ready``
     - +11.1 ps
     - +8.5 ps
     - +39.3 ps
     - +35.1 ps
   * - Spill outputs
     - +121.4 ps
     - +128.6 ps
     - +46.2 ps
     - +44.9 ps
   * - ``scan_in``
     - +99.0 ps
     - +100.8 ps
     - +9.1 ps
     - +0.3 ps
   * - ``scan_out``
     - +111.5 ps
     - +111.8 ps
     - +57.8 ps
     - +57.5 ps

Every group lies within 9 ps of sign-off. Sign-off's figure for an output
group is the worst of its ports. For an input group it is the worst endpoint
whose worst path starts at one of the group's ports, from sign-off's table of
endpoint slacks. The difference comes from the views, not from the top. The
views are written from the router's own extraction and delay calculation, and
sign-off picks its own reference register, whose clock relation to the port
registers differs by a few ps from that of the views' reference. On
``scan_in[24]``, where sign-off's worst hold path at FF starts, the two
causes were read from the reports. The views' reference register is read 15.5 ps earlier
than sign-off's (376.8 against 392.3 ps), which makes the views pessimistic,
while the model's hold arc from ``clk`` to the pin for a falling bit is
360.9 to 365.8 ps at slews of up to 10 ps, against the 384.0 ps that
sign-off's path gives (capture clock 454.9 ps plus 3.7 ps of library hold
less 74.6 ps of data path), which makes them optimistic by more. The other
groups were not taken apart. Sign-off remains the judge. Note that the views
read hold at FF 8.8 ps better than sign-off on ``scan_in`` (+9.1 against
+0.3 ps), 4.2 ps better on ``spill_ready`` and 3.9 ps better on the record
inputs. They read setup at SS 4.2 ps better on ``mark_ready`` and 2.6 ps
better on ``spill_ready``, and these two ports and the record inputs have
the least setup margin at SS.

Sign-off's worst setup slack in runs/30 is +8.5 ps at SS, from
``spill_ready`` to the ``spill_valid`` register of group bank 1. Its worst
hold slack is +0.3 ps at FF, from ``scan_in[24]`` to the SI pin of a
pending bank 3 register, in both modes.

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

The chains of the signed-off netlist, that of the build of commit c711b1a
(runs/30), were traced through it, and ``make scan-shift`` shifted a pattern
through every one of them in that run:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Chains
     - Cells
     - Bits at ``scan_out``
   * - 23
     - 1,068 in each
     - true
   * - 9, ending at ``scan_out`` 5, 6, 7, 8, 10, 16, 24, 28 and 29
     - 1,067 in each
     - inverted
   * - all 32
     - 34,167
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
     - 11
     - 8
     - 7
     - 16
     - 23
     - 24
     - 0
   * - 1
     - 27
     - 9
     - 17
     - 17
     - 29
     - 25
     - 20
   * - 2
     - 2
     - 10
     - 10
     - 18
     - 12
     - 26
     - 1
   * - 3
     - 31
     - 11
     - 15
     - 19
     - 4
     - 27
     - 28
   * - 4
     - 24
     - 12
     - 22
     - 20
     - 6
     - 28
     - 14
   * - 5
     - 3
     - 13
     - 30
     - 21
     - 13
     - 29
     - 25
   * - 6
     - 21
     - 14
     - 5
     - 22
     - 26
     - 30
     - 16
   * - 7
     - 18
     - 15
     - 19
     - 23
     - 8
     - 31
     - 9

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
check of runs/30 passed, statically and with ideal supplies on the M9 pin
shapes. At the typical corner's 0.7 V and the workload's activity it gives
a drop of 14.9 mV (2.13%) on each rail, on ``VDD`` at a clock buffer near
the north edge (x 211.2 um) and on ``VSS`` at the list macro of group
bank 0, at a total of 197.5 mW. That leaves 0.87% of the supply, about
5.5 mV at 0.63 V, for the chip grid up to the block's M9 pins. The chip
grid's share of the 3% is not set yet.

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
The power check of runs/30 passed. It gives 197.5 mW at the typical corner
on the workload run, which lies above both that total and the table's. Of
that, 168.3 mW is the macros at the power that their Liberty and the
estimates state, 11.7 mW the clock network, 8.6 mW the registers and
9.0 mW the combinational logic.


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
``out`` columns. An excerpt of the report of the build of commit c711b1a
(runs/30):

.. list-table::
   :header-rows: 1

   * - Bank
     - x (um)
     - Distance from the lanes (um)
     - Slack to the bank (ps)
     - Slack back (ps)
   * - Pending bank 0
     - 40.9
     - 186.6
     - 72.2
     - 64.8
   * - Pending bank 3
     - 180.2
     - 47.3
     - 135.5
     - 64.8
   * - Pending bank 4
     - 298.6
     - 71.1
     - 86.2
     - 64.8
   * - Pending bank 5
     - 345.1
     - 117.6
     - 34.4
     - 64.8
   * - Pending bank 7
     - 437.9
     - 210.4
     - 55.8
     - 64.8
   * - Group bank 0
     - 482.3
     - 254.8
     - 33.6
     - 23.7
   * - Group bank 1
     - 501.3
     - 273.8
     - 27.7
     - 23.0
   * - Group bank 4
     - 604.9
     - 377.4
     - 9.9
     - 21.9
   * - Group bank 7
     - 685.2
     - 457.7
     - 17.6
     - 33.0

The report puts the lane column at x 227.5 um, the request relay at
x 217.8 um with +461.6 ps from the lanes, and the return relay at x 228.0 um
with +64.8 ps back to the lanes. The farthest pending bank (7) closes its
path out with 55.8 ps and its path back with 64.8 ps, so the 9-cycle round
trip holds for every bank. The tightest pending path runs out to pending
bank 5, with 34.4 ps, and the tightest of the whole report runs into group
bank 4, with 9.9 ps. ``banks.txt`` holds all 16 banks and both relays.


Hand-off files
--------------

``make handoff`` writes the views into ``handoff/`` of the flow folder. For
the views of commit c711b1a its two sessions took 29 s (slow) and 25 s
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
c711b1a (runs/30). The routing and function items stand in
``signoff/pending`` as the project's own rows, which name no check of the
sign-off command. ``signoff run --release`` has not been run on this build.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - State
   * - Global route
     - the global route leaves 11 gcells over capacity
       (``global_route_overflow``), each one track over the router's
       reserve, in the south band where the lane column meets pending
       bank 4 (runs/29). The detailed route and the ECO end with no router
       marker and no unrouted net, and sign-off's routing and DRC checks
       pass (runs/30). Placement at density 0.80 brought the overflow down
       from 122 gcells at 0.85 (runs/29), and earlier trials on the
       release design did not reach zero (runs/22, runs/25 to runs/27).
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
   * - Port hold in the views
     - the view check reads port hold at FF up to 8.8 ps better than
       sign-off (``scan_in``: +9.1 ps against +0.3 ps), so keep that margin
       when you time hold at the top with the views.
