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

Unless a figure names another run, it comes from the routed build of commit
4f91528 (runs/18), whose RTL and flow are kept by the later commits, and from
the hand-off views that ``make handoff`` wrote from that build.

The block is **not signed off**. No whole sign-off run has been made at its
present size, and the items that are still open are listed in `Open items`_.
The RTL is not frozen again after the size reduction, so the outline still
follows the netlist. The outline, the pin positions and the timing models
will change with the next RTL change, and you should not fix the chip
floorplan on the present figures.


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
     - 714.42 x 146.34 um (core 710.10 x 142.02 um)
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
corner. The west third of the north edge ends at x 238.14 um and the east
third of the south edge starts at x 476.28 um.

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
     - x 184.21 to 238.10
     - M5 and M7
   * - ``mark_valid``, ``mark_ready``, ``mark_lanes``, ``mark_status``,
       ``mark_data``
     - 139
     - south
     - x 476.30 to 493.84
     - M5 and M7
   * - ``spill_valid``, ``spill_ready``, ``spill_data``
     - 194
     - south
     - x 479.15 to 603.15
     - M5 and M7
   * - ``scan_en``
     - 1
     - west
     - y 71.72
     - M4
   * - ``clk``
     - 1
     - west
     - y 74.12
     - M4
   * - ``rst_n``
     - 1
     - west
     - y 78.16
     - M4
   * - ``scan_in``
     - 32
     - west
     - y 2.21 to 3.84 (18 pins) and y 142.85 to 144.10 (14 pins)
     - M4
   * - ``scan_out``
     - 32
     - west
     - y 83.04 to 86.88
     - M4
   * - ``VDD``, ``VSS``
     - 33 stripes each
     - top
     - see `Power`_
     - M9

The pins of the record, mark and spill ports are not in bit order along their
edge, since the pin placer chose their order. You must therefore take every
pin's position from the abstract and route the sort engine's and
the DMA's ports to match. Pin shapes are 0.024 x 0.084 um on M5,
0.032 x 0.069 um on M7 and 0.084 x 0.024 um on M4.

The record pins start 54 um before the end of the west third, over pending
bank 3, because the lane column below them is narrower than the pins need.
The mark and spill pins take the west part of the east third, along the group
banks, and the constant ``spill_data[191:184]`` lie at their east end.


Clock
-----

The block has one clock, ``clk``, which enters on the west edge at mid-height.
It runs at 900 ps in functional mode and at 10 ns in scan shift. A buffered
tree inside the block reaches every register and the clock pins of the
macros, which hang on the register tree of their bank.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock figure
     - SS
     - FF
   * - Mean insertion delay at the tree stage (runs/18)
     - 607.9 ps
     - 397.0 ps
   * - Skew at the tree stage (runs/18)
     - 38.8 ps
     - 24.2 ps
   * - Earliest and latest register in the timing model, clock slew 0
     - 602.4 to 698.8 ps
     - 403.4 to 472.1 ps
   * - Minimum period in the timing model
     - 902.8 ps
     - 657.2 ps

The timing models carry the tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``. They are the earliest and the latest
register clock arrival on the routed and extracted wires, with the 5% OCV
derates applied, so their spread is wider than the skew. The setup and hold
arcs of the ports already hold the latency from ``clk`` to the registers
behind them, so you time the block with the clock as it reaches its ``clk``
pin and do not add the latency again. When you balance the chip's tree, note
that the sort engine's and the DMA's registers must be clocked about one mean
insertion delay after the block's ``clk`` pin for the port budgets to hold as
stated. On the routed build at SS, with extracted wires, the register that
the constraints name as the mean sees 597.6 ps early and 683.4 ps late, or
640.5 ps midway, against the 607.9 ps of the tree stage.
``report_clock_latency -include_internal_latency`` shows the model's figures
at your clock slew.

The slow model's minimum period of 902.8 ps is the block's own setup miss of
2.8 ps on extracted wires after the ECO (see `Open items`_).


Port budgets and timing
-----------------------

Every output comes from a register, and no path runs from an input to an
output. The budgets give the time outside the block, measured from the mean
clock arrival at the block's registers.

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
none, and you must time the block with the drivers of your own top. The kit's extraction rules hold one
model, so both SPEF files hold the same values. Outputs are timed into a load
of 4 fF.

The port delays in ``minette_dup.sdc`` are referred, through
``-reference_pin``, to the register whose clock arrival is nearest the mean.
That SDC therefore serves to time the block's own netlist with its SPEF. At
the top you use the models, and you give the neighbours' delays against a
clock that arrives one mean insertion delay after the block's ``clk`` pin.

``make check-views`` reads the abstract, the model of one corner and the
netlist's ports in the router, places the block in a small test top, applies
the views' SDC there against such a clock (at the midpoint of the model's
earliest and latest register), and times every port. On the views of commit
4f91528 it passed at both corners:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Record inputs
     - +43.7 ps
     - +70.4 ps
     - +238.3 ps
     - +38.0 ps
   * - ``rec_ready``
     - +330.4 ps
     - +135.3 ps
     - +423.1 ps
     - +63.6 ps
   * - ``mark_ready``
     - +63.8 ps
     - +78.9 ps
     - +210.8 ps
     - +37.7 ps
   * - Mark outputs
     - +204.7 ps
     - +76.2 ps
     - +316.9 ps
     - +31.2 ps
   * - ``spill_ready``
     - +43.6 ps
     - +73.3 ps
     - +182.3 ps
     - +37.8 ps
   * - Spill outputs
     - +143.4 ps
     - +52.3 ps
     - +280.1 ps
     - +19.5 ps
   * - ``scan_in``
     - +124.8 ps
     - +82.5 ps
     - +259.5 ps
     - +37.1 ps
   * - ``scan_out``
     - +146.0 ps
     - +113.5 ps
     - +273.6 ps
     - +53.1 ps

Sign-off's slack check of runs/18 read +144.0 ps output setup at SS and
+26.0 ps output hold at FF on the block itself. The top reads +143.4 and
+19.5 ps, because the midpoint of the model stands in for the mean register
(650.6 ps against 640.5 ps at SS). Treat the top's figures as accurate to
about 10 ps.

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
chains. The hand-off netlist holds 34,373 scan cells in 27 chains of 1,074
cells and 5 chains of 1,075 cells. Both ends of every chain are on the west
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
     - 10
     - 8
     - 1
     - 16
     - 0
     - 24
     - 22
   * - 1
     - 30
     - 9
     - 14
     - 17
     - 26
     - 25
     - 2
   * - 2
     - 6
     - 10
     - 5
     - 18
     - 29
     - 26
     - 3
   * - 3
     - 23
     - 11
     - 24
     - 19
     - 27
     - 27
     - 7
   * - 4
     - 15
     - 12
     - 13
     - 20
     - 11
     - 28
     - 12
   * - 5
     - 18
     - 13
     - 25
     - 21
     - 9
     - 29
     - 17
   * - 6
     - 19
     - 14
     - 4
     - 22
     - 16
     - 30
     - 31
   * - 7
     - 21
     - 15
     - 8
     - 23
     - 28
     - 31
     - 20

The scan cell has only an inverting output, so every link inverts the shifted
bit, and the buffers and inverter pairs that repair added to the chains do
not change that. A chain of an odd number of cells therefore delivers its
bits inverted at ``scan_out``. In the hand-off build these are the five
chains of 1,075 cells, which end at ``scan_out`` 6, 13, 19, 22 and 29. The
other 27 deliver their bits true. The pairs and the cell counts were traced
through the hand-off netlist, and ``make scan-shift`` shifted a pattern
through every chain of the same netlist (SCAN SHIFT PASS, runs/18).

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
     - 33 of ``VDD`` and 33 of ``VSS`` on M9, running north to south from
       y 2.15 to 144.19 um
   * - Width and pitch
     - 1.6 um wide, 21.6 um apart for each net, alternating every 10.8 um
   * - First stripes
     - ``VSS`` at x 5.36 um, ``VDD`` at x 16.16 um
   * - Grid inside the block
     - M1 and M2 followpin rails, M5 stripes at 10.8 um, M8 and M9 mesh at
       21.6 um, M5 straps at 4 um over each macro

Because the abstract blocks M9 outside these stripes, the chip grid must
connect to the stripes where they lie.

The static IR drop limit is 3% per rail, which is 18.9 mV at 0.63 V. The
specification measures the block's drop from its M9 pins. The chip grid that
feeds those pins is outside the block, and its drop adds to the block's, so
the 3% must be shared between the chip grid and the block. **The block's own
drop has not been measured yet**, because no whole sign-off run has reached
the IR drop check at any size. No share can be given to the chip grid until
it is. The specification's planning estimate puts the drop along the block's
rails under 0.2 mV.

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
The workload run's activity has not replaced the planning figure for the
logic yet.


Estimates
---------

These figures rest on estimates and will change once better models exist:

* The kit gives the SRAM macros a typical Liberty view only. The block's
  timing, and therefore both timing models, use that view at both corners
  under a 10% derate each way (clock-to-output 218 ps, taken as 240 ps, and
  setup 50 ps, taken as 55 ps). The hold misses into the macros' write data
  at FF (`Open items`_) rest on the same view.
* The macro power figures of 2.5 mW and 1 mW are estimates, and the logic
  power is a planning figure.
* The IR drop budget in `Power`_ has no measurement behind it.


Bank report
-----------

``make report-banks`` times the routed database at the slow corner and gives
each pending and group bank's distance from the lanes and its worst setup
slack out and back. ``make handoff`` copies it as ``banks.txt``. The report
of the build of commit 4f91528 (runs/18), which the hand-off build gives
again unchanged:

.. list-table::
   :header-rows: 1

   * - Bank
     - x (um)
     - Distance from the lanes (um)
     - Slack out (ps)
     - Slack back (ps)
   * - Pending bank 0
     - 40.9
     - 190.4
     - 72.5
     - 70.8
   * - Pending bank 3
     - 183.2
     - 48.1
     - 102.0
     - 70.8
   * - Pending bank 4
     - 294.0
     - 62.7
     - 68.9
     - 70.8
   * - Pending bank 7
     - 436.3
     - 205.0
     - 29.9
     - 70.8
   * - Group bank 0
     - 481.7
     - 250.4
     - 72.5 (in)
     - 40.4
   * - Group bank 7
     - 689.6
     - 458.3
     - 23.5 (in)
     - 34.0

The lane column lies at x 231.3 um. The farthest pending bank (7) closes its
path out with 29.9 ps and its path back with 70.8 ps, so the 9-cycle round
trip holds for every bank. ``banks.txt`` holds all 16 rows.


Hand-off files
--------------

``make handoff`` writes the views into ``handoff/`` of the flow folder. From
the routed build of commit 4f91528 it built every file in about a minute,
and ``make check-views`` passed on them.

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
     - extracted parasitics, equal in value
   * - ``minette_dup.sdc``
     - functional constraints as the views were timed, without input drivers
   * - ``banks.txt``
     - bank report

The scan-shift constraints are not among the views. Take them from the
repository at the same commit.


Open items
----------

The block is not signed off. These items are open at commit 4f91528 and
stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - State
   * - Setup at SS
     - sign-off reads −1.891 ps on 3 of 73,251 endpoints (group bank 7's list
       macro to its candidate clock gate). The flow read −2.8 ps after the
       ECO, which the slow model shows as a minimum period of 902.8 ps.
   * - Hold at FF
     - sign-off reads −4.336 ps on 8 endpoints (group bank 7's result buffer
       into its macro's write data)
   * - Clock check
     - the project's own clock check passes at the tree stage, and sign-off's
       clock check has not reported in any whole run
   * - Global route
     - 26 gcells over capacity. The detailed route has 0 router violations.
   * - Size
     - 117,476 synthesized cells against at most 110,000. The RTL is not
       frozen again, so the outline follows the netlist.
   * - Whole sign-off run
     - none at the present size, so static IR drop, DRC and LVS have not been
       judged on this layout
   * - Function
     - a pair whose canonical end is held by a record without a group
       operation is not counted (specification, Spilled pairs beside an
       on-chip pair)
