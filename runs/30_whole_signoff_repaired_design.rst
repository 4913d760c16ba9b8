=============================================
Whole sign-off run of the repaired design
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
c711b1a, which holds the sweeper repair (runs/28), the SRAM check derates,
the shift-mode gate, the check of the ECO's layout and the placement at
density 0.80 (runs/29). The flow was built from synthesis at the default
four threads. Its ECO DEF has the same checksum as that of the trial build
of runs/29, built at 7 and 12 threads.

::

  PASS  slack        36 of 36 items passed, 1432 s
  PASS  gatesim      24 of 24 items passed, 4856 s
  PASS  mutants      2 of 2 items passed, 6224 s
  PASS  drc          3 of 3 items passed, 6438 s
  SIGNOFF PASS minette_dup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  report_clock: all figures within their limits
  scan shift: chains of 1067 to 1068 cells, 34167 in all
  SCAN SHIFT PASS
  equivalence: layout and gate netlists EQUIVALENT
  report_banks: every bank has paths out and back
  make exit 0 after 121 min

The verdict came 107.3 minutes after the sign-off command started, and make
ended after 121 minutes with the flow and the project's own checks. The run
wrote its figures to ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, commit cfc0f86 (runs/21)
     - Commit c711b1a
   * - Setup, worst at SS
     - +18.8 ps
     - +8.5 ps, ``spill_ready`` to a group bank's ``spill_valid``
   * - Hold, worst at FF, both modes
     - +4.6 ps
     - +0.3 ps, ``scan_in[24]`` to a scan input of pending bank 3
   * - Shift mode setup at SS
     - \-
     - +263.9 ps
   * - Clock latency, skew, port registers from the mean, slew
     - 660.8, 44.6, 28.6 ps, 27.6 ps
     - 630.6, 43.3, 24.8 ps, 28.5 ps
   * - Power at TT on the workload
     - 196.8 mW
     - 197.5 mW
   * - Static IR drop, VDD and VSS
     - 2.24%, 2.13%
     - 2.13%, 2.13% (14.9 mV)
   * - Cells (sign-off's count), registers
     - 108,572, 33,977
     - 112,068, 34,169
   * - Utilization of the routed design
     - 62.3%
     - 63.0% (150,988 placed cells)
   * - Global route overflow
     - 63 gcells
     - 11 gcells
   * - Coverage, lines and branches
     - 99.85%, 99.54%
     - 99.85%, 99.54%
   * - Mutants, all and control logic
     - 100%, 100%
     - 96.7% (29 of 30), 95% (19 of 20)
   * - Records per cycle on the workload
     - 2.472
     - 2.466

The SRAMs' setup and hold checks now carry the 10% derate (55 ps each), which
the release's constraints did not apply, and shift mode is gated in the
flow. Both modes pass at every corner.

Mutant survivors
----------------

The mutant check passed its bars, but two sweeper mutants survived:

::

  survivor 14 (all): rtl/dup_group_bank.sv:894: 'sweep_behind & (sweep_position != frontier)' stuck at 1, in the logic of g_group_bank[0].u_bank.sweep_leave
  survivor 91 (control): rtl/dup_group_bank.sv:880: g_group_bank[7].u_bank.lap_high[1] stuck at 1 in 'sweep_gap[27:6] != '0 ? {lap_high, sweep_next[4:0]} : sweep_next', in the logic of g_group_bank[7].u_bank.sweep_step

The first sweeper never stops at the frontier, and the second, once lapped,
takes a position 64 blocks off and never meets the frontier again. Both
close every group within a ring, so the outcomes and the run's bounds hold.
Commit 4d4b7cb adds a shard to the sweeper run that moves R − W in eight
steps of 16 positions inside the block where the sweepers stand, and each
step's groups must close within 60 cycles. Each mutant, written by hand into
a copy of the RTL for its pipeline alone, fails all eight steps, and the RTL
closes them in at most 23 cycles. The sign-off run above used the bench of
commit c711b1a, without that shard. In the CI run of commit 4d4b7cb, in a
fresh clone with an empty HOME (11 minutes 7 seconds), sign-off's mutant
check caught both, with the same draw::

  14,all,caught,test=sweeper,"rtl/dup_group_bank.sv:894: 'sweep_behind & (sweep_position != frontier)' stuck at 1, ..."
  91,control,caught,test=sweeper,"rtl/dup_group_bank.sv:880: g_group_bank[7].u_bank.lap_high[1] stuck at 1 ..."
  100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

``signoff run --only gatesim`` on the bench of commit aeeea47 (the same
as that of commit 4d4b7cb), with the synthesized and final netlists of the
clean clone above, passed 24 of 24 items in 530 s: every run, the sweeper
run with its new shard too, passes from three random starts and from all
ones on both netlists.

Not run
-------

* ``signoff run --release`` was not run on this build.
* The hand-off views and ``make check-views`` were built in the trial
  worktree of runs/29, whose ECO DEF is identical, and not in the clean
  clone.
