====================================
Layout of the repaired group sweeper
====================================

The sweeper repair (runs/28) adds a 28-bit block position, its compares and
a flag to each of the eight group pipelines, and the constraints now derate
the SRAMs' setup and hold checks by 10%. Both change the netlist, so the
block was laid out again on the frozen outline, from synthesis on, with the
flow of the release otherwise unchanged.

Synthesis
---------

The RTL of commit 250e4f4 synthesizes to 112,100 cells with 34,169
registers, against 108,604 and 33,977 at commit 14aa975. The sweeper's
position registers are 184 of the new registers (23 in each pipeline), and
its adders and compares most of the new cells. Synthesis gives the same
netlist at four and at eight threads (same checksum of ``synth.v``). The
starting utilization of the core rises from 58.0% to 58.4%.

Placement at density 0.85
-------------------------

Two layouts at the placement density of the release did not close.

* The RTL of commit c80893f (without the sweeper's frontier flag) reached
  -39.4 ps after the route stage's repair, with 38 gcells over capacity.
  The detailed route read -42.9 ps and -7.3 ps hold, and the ECO's repair
  rounds climbed to -1.2 ps setup and +1.4 ps hold before the run was
  stopped, because the frontier fault (runs/28) changed the RTL again.
* The RTL of commit 250e4f4 placed at +19.4 ps with a trial route 43 tracks
  over, but the route stage left 122 gcells over capacity and read -95.1 ps
  before its repair and -90.4 ps after. The detailed route's gate stopped
  the run at -91.9 ps.

The worst paths at the route stage ran inside pending banks 5 and 6, from
the write buffer's hit register (``buffer_hit``) or the macro's output
through the forwarding logic to a field gate's enable or to
``result_data``, the same family that runs/22 saw at -90.8 ps::

  Startpoint: g_pending_bank[5].u_bank.buffer_hit[1]$_DFF_P_
  Endpoint: g_pending_bank[5].u_bank.g_buffer[0].u_fields_gate.u_cell
   89.0  890.3 v _153275_/Y (AO32x1_ASAP7_75t_SL)
  103.4  993.6 v remap44230/Y (AO21x1_ASAP7_75t_SL)
   84.8 1078.5 v remap44231/Y (AO21x2_ASAP7_75t_SL)
        -90.4   slack (VIOLATED)

The same path met timing after the clock tree, so it lost about 100 ps to
the global route's wires. The congestion report put the overflow at
x = 290 um, in the south band where the lane column meets pending bank 4,
the hot spot of the release layout (runs/22). The route stage's last hold
repair then added 4,550 buffers, with scan inputs as its worst endpoints.

Placement at density 0.80
-------------------------

Routability-driven placement at density 0.85 was chosen to keep the lanes in
the lane column, against 0.60 (runs/09). A density of 0.80 leaves the placer
more room to spread the hot spot and still keeps the lanes in the column. A
stronger timing weight on critical nets (``-timing_driven_net_weight_max
3``) was run beside it from the same netlist, and stopped after the clock
tree with hold at -91.4 ps.

.. list-table::
   :header-rows: 1

   * - Layout, commit 250e4f4
     - Trial route at placement (tracks)
     - Placed setup, hold (ps)
     - Tree setup, hold (ps)
     - Route stage overflow (gcells)
     - Route stage setup (ps)
     - Detailed route setup, hold (ps)
     - After the ECO, setup and hold (ps)
   * - density 0.85
     - 43
     - +19.4, -18.1
     - +6.9, -7.0
     - 122
     - -90.4
     - not run
     - not run
   * - density 0.85, net weight 3
     - 31
     - +19.3, -18.0
     - -17.3, -91.4
     - not run
     - \-
     - not run
     - not run
   * - density 0.80
     - 9
     - +18.5, -17.7
     - +5.9, +1.8
     - 11
     - -52.4
     - -4.3, -4.6
     - +2.1, +8.2

The global route's estimate read -54.6 ps on the density 0.80 layout, and
the routed wires -4.3 ps, so the gate before detailed routing, which stood
at 5% of the period, now stands at -60 ps. The ECO repaired the rest in
under two minutes. After it:

* setup +2.1 ps and hold +8.2 ps in functional mode, TNS 0;
* shift mode, now reported and gated on the ECO's database: setup
  +263.6 ps and hold +8.2 ps (+5.7 ps before the shift repair);
* 0 router markers, 0 unrouted nets, 0 open supply pins;
* SLVT 12.9% of 132,179 cells after placement, 14.8% of 143,325 after the
  tree, and 14.1% of 150,988 on the ECO's layout, which is handed off
  (``make check-eco``);
* 34,167 scan cells on 32 chains of 1,067 or 1,068.

The overflow of the route stage's global route falls from 63 gcells on the
release layout to 11. It stays open as ``global_route_overflow``.

Commit c711b1a holds the density and the gate. The layout was built in a
worktree of that commit at 7 and 12 threads. Placement and the detailed
route were then run again at four threads after the scripts' comments were
brought to that commit, and gave the same databases (same checksums of their
stage stamps).

Sign-off
--------

The whole sign-off run of commit c711b1a is recorded in runs/30.
