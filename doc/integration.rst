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
from the build of commit cfc0f86, which
the whole sign-off run runs/21 made with ``make signoff`` from a clean
clone, and from the hand-off views that ``make handoff`` wrote from that
build. The RTL of that build is frozen at commit 14aa975 (108,604
synthesized cells), and the outline is frozen with it.

The block is **signed off**, and commit cfc0f86 is release 1.0. The whole
sign-off run runs/21 ended with SIGNOFF PASS after 111 minutes. All 28 checks that apply pass, and six do not
apply (frozen, antenna, rebuilt, levels, faults and record). The project's
own floorplan, chain, clock, reset, scan shift, equivalence and bank checks
passed on the same build. What remains open is listed in `Open items`_.
The pin positions and the timing models are those of this build, so take
them from the views that come with it.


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
     - x 136.43 to 236.30
     - M5 and M7
   * - ``mark_valid``, ``mark_ready``, ``mark_lanes``, ``mark_status``,
       ``mark_data``
     - 139
     - south
     - x 472.72 to 481.93
     - M5 and M7
   * - ``spill_valid``, ``spill_ready``, ``spill_data``
     - 194
     - south
     - x 479.25 to 577.81
     - M5 and M7
   * - ``scan_en``
     - 1
     - west
     - y 69.71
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
     - y 82.09 to 85.84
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
end (x 576.53 to 577.81 um).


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
     - 606.6 ps
     - 395.7 ps
   * - Skew at the registers at the tree stage
     - 40.3 ps
     - 26.6 ps
   * - Mean register arrival in sign-off, routed and extracted
     - 660.8 ps
     - 441.8 ps
   * - Clock tree arcs of the timing model, clock slew 0
     - 601.3 to 673.7 ps
     - 398.6 to 450.8 ps
   * - Minimum period in the timing model
     - 890.0 ps
     - 630.3 ps

The tree-stage figures come from the project's clock check
(``make check-clock``) on the tree stage's placement wires, and the mean
arrival in sign-off from its clock check on the routed layout. Port
registers lie within 16.8 ps (SS) and 12.3 ps (FF) of the mean at the tree
stage and within 21.5 ps and 16.2 ps in sign-off in functional mode.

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
(87.2 ps at SS) off their setup margin.

``make handoff`` writes the figures of each corner beside the models, in
``minette_dup_slow_clock.txt`` and ``minette_dup_fast_clock.txt``, from the
session that writes the model. You give the neighbours' ``-max`` delays
against a virtual clock whose source latency is the late arrival, and their
``-min`` delays against one at the early arrival. The figures of the build
of commit cfc0f86 (runs/21), in ps from the block's ``clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Reference register
     - ``g_group_bank[3].u_bank.g_result[0].data_q[106]$_DFF_P_``
     - ``g_pending_bank[2].u_bank.g_buffer[1].fields_inverted[95]$_DFF_P_``
   * - Early arrival
     - 596.7
     - 399.1
   * - Late arrival
     - 683.9
     - 454.2
   * - Mean register arrival (midway between early and late)
     - 640.3
     - 426.6

When you balance the chip's tree, clock the sort engine's and the DMA's
registers at about the mean register arrival after the block's ``clk`` pin,
so that the budgets hold as stated.

Use the figures with the models of the same build and corner, since both
come from the same session. Sign-off extracts the wires itself and drives
``clk`` with the constraints' buffer, so on the same layout it reads the
registers about 20 ps later at SS and 15 ps later at FF, and it picks its
own reference register. At SS that is
``g_group_bank[3].u_bank.g_result[1].data_q[138]$_DFF_P_`` at 615.4 ps
early and 706.2 ps late (660.8 ps midway), and at FF
``g_group_bank[7].u_bank.g_valid[6].empty_q[12]$_DFF_P_`` at 412.8 and
470.7 ps (441.8 ps midway). The shift is common to the registers, so the
ports' slack moves far less (see `Port budgets and timing`_).

The slow model's minimum period of 890.0 ps is the 900 ps period less the
router's own setup slack of +10.0 ps after the ECO, on a path inside lane 1 (``in_descriptor[18]`` to
``slot_bank0[1]``). Sign-off's worst setup path at SS (+18.8 ps) starts at
``rec_valid``, and input paths are not covered by the minimum period.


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
same values. Of their 11.5 million lines, 1,103 differ, all by small
amounts in a capacitance value. Outputs are timed into a load of 4 fF.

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
arrival after the late one. On the views of the build of commit cfc0f86
(runs/21) it passed at both corners. The table sets its worst slack of each
port group beside that of sign-off's slack check on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Setup, SS, views
     - Setup, SS, sign-off
     - Hold, FF, views
     - Hold, FF, sign-off
   * - Record inputs
     - +18.9 ps
     - +18.8 ps
     - +10.3 ps
     - +7.8 ps
   * - ``rec_ready``
     - +363.0 ps
     - +369.6 ps
     - +56.0 ps
     - +53.2 ps
   * - ``mark_ready``
     - +33.3 ps
     - +35.7 ps
     - +24.0 ps
     - +19.6 ps
   * - Mark outputs
     - +181.1 ps
     - +188.9 ps
     - +59.3 ps
     - +60.5 ps
   * - ``spill_ready``
     - +32.3 ps
     - +29.6 ps
     - +10.8 ps
     - +4.6 ps
   * - Spill outputs
     - +140.4 ps
     - +142.5 ps
     - +48.5 ps
     - +50.5 ps
   * - ``scan_in``
     - +61.3 ps
     - +66.9 ps
     - +12.7 ps
     - +8.5 ps
   * - ``scan_out``
     - +131.3 ps
     - +134.7 ps
     - +58.3 ps
     - +57.8 ps

Every group lies within 8 ps of sign-off. Sign-off's figure for an output
group is the worst of its ports. For an input group it is the worst endpoint
whose worst path starts at one of the group's ports, from sign-off's table of
endpoint slacks. The difference comes from the views, not from the top. The
views are written from the router's own extraction and delay calculation, and
sign-off picks its own reference register, whose clock relation to the port
registers differs by a few ps from that of the views' reference. On
``spill_ready`` at FF the two causes were taken apart from the reports. The
views' reference register is read 13.7 ps earlier than sign-off's (399.1
against 412.8 ps), which makes the views pessimistic, while the model's hold
arc from ``clk`` to the pin is 381.8 to 385.9 ps at small slews, against the
400.1 ps that sign-off's path gives (capture clock 477.9 ps plus 4.7 ps of
library hold less 82.5 ps of data path), which makes them optimistic by more.
The other groups were not taken apart. Sign-off remains the judge. Note that
the views read hold at FF 6.2 ps better than sign-off on ``spill_ready``
(+10.8 against +4.6 ps) and 2.5 ps better on the record inputs, and that the
record inputs, ``mark_ready`` and ``spill_ready`` have the least setup margin
at SS.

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

The chains of the signed-off netlist, that of the build of commit cfc0f86
(runs/21), were traced through it, and ``make scan-shift`` shifted a pattern
through every one of them in that run:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Chains
     - Cells
     - Bits at ``scan_out``
   * - 23
     - 1,062 in each
     - true
   * - 9, ending at ``scan_out`` 1, 2, 3, 5, 7, 16, 17, 18 and 19
     - 1,061 in each
     - inverted
   * - all 32
     - 33,975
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
     - 1
     - 25
     - 21
   * - 2
     - 12
     - 10
     - 5
     - 18
     - 11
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
     - 31
     - 13
     - 24
     - 21
     - 10
     - 29
     - 20
   * - 6
     - 14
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
check of runs/21 passed, statically and with ideal supplies on the M9 pin
shapes. At the typical corner's 0.7 V and the workload's activity it gives
a worst drop of 15.7 mV (2.24%) on ``VDD``, at a clock buffer near the north
edge (x 179.3 um), and 14.9 mV (2.13%) on ``VSS``, at the list macro of group bank 0,
at a total of 196.8 mW. That leaves 0.76% of the supply, about 4.8 mV at
0.63 V, for the chip grid up to the block's M9 pins. The chip grid's share
of the 3% is not set yet.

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
The power check of runs/21 passed. It gives 196.8 mW at the typical corner
on the workload run, which lies above both that total and the table's. Of
that, 168.3 mW is the macros at the power that their Liberty and the
estimates state, 11.4 mW the clock network, 8.3 mW the registers and
8.8 mW the combinational logic.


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

``make report-banks`` times the routed database with extracted wires at the
slow corner and gives each pending and group bank's distance from the lanes
and its worst setup slack on the paths to the bank and back. ``make
handoff`` copies it as ``banks.txt``. For a pending bank these are the
report's ``out`` and ``back`` columns, and for a group bank its ``in`` and
``out`` columns. An excerpt of the report of the build of commit cfc0f86
(runs/21):

.. list-table::
   :header-rows: 1

   * - Bank
     - x (um)
     - Distance from the lanes (um)
     - Slack to the bank (ps)
     - Slack back (ps)
   * - Pending bank 0
     - 40.9
     - 176.5
     - 47.6
     - 106.4
   * - Pending bank 3
     - 180.2
     - 37.2
     - 83.0
     - 106.4
   * - Pending bank 4
     - 298.6
     - 81.2
     - 66.6
     - 106.4
   * - Pending bank 5
     - 345.1
     - 127.7
     - 45.5
     - 98.6
   * - Pending bank 7
     - 437.9
     - 220.6
     - 79.5
     - 106.4
   * - Group bank 0
     - 482.3
     - 264.9
     - 37.8
     - 47.2
   * - Group bank 1
     - 501.3
     - 284.0
     - 32.3
     - 53.9
   * - Group bank 7
     - 685.2
     - 467.9
     - 49.8
     - 52.2

The report puts the lane column at x 217.4 um, the request relay at
x 214.6 um with +470.9 ps from the lanes, and the return relay at x 222.1 um
with +106.4 ps back to the lanes. The farthest pending bank (7) closes its
path out with 79.5 ps and its path back with 106.4 ps, so the 9-cycle round
trip holds for every bank. The tightest pending path runs out to pending
bank 5, with 45.5 ps, and the tightest of the whole report runs into group
bank 1, with 32.3 ps. ``banks.txt`` holds all 16 banks and both relays.


Hand-off files
--------------

``make handoff`` writes the views into ``handoff/`` of the flow folder. From
the build of commit cfc0f86 (runs/21) its two sessions took 17 s (slow) and
15 s (fast), and ``make check-views`` passed on the views at both corners.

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
cfc0f86 (runs/21). The routing and function items stand in
``signoff/pending`` as the project's own rows, which name no check of the
sign-off command, and ``signoff run --release`` on the same build passed
(runs/23).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - State
   * - Global route
     - the global route leaves 63 gcells over capacity
       (``global_route_overflow``), most in the south band where the lane
       column meets pending bank 4. The detailed route and the ECO end with
       no router marker and no unrouted net, and sign-off's routing and DRC
       checks pass. Later trials did not reach zero (runs/22, runs/25 and
       runs/26). A macro row moved 4 rows north halved the overflow and was
       signed off, but it moved 1,072 pins and cost setup margin, so these
       views keep the centred row (runs/27).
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
     - the view check reads port hold at FF about 6 ps better than sign-off
       (``spill_ready``: +10.8 ps against +4.6 ps), so keep that margin when
       you time hold at the top with the views.
