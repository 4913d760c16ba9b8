=========================================
Sign-off checks on the placed netlist
=========================================

A whole sign-off run is known to fit the build machine up to about 110,000
synthesized cells, and the design has about 210,000. Before a routed layout
existed, the checks that need no routing were run alone on the placed
design, through a scratch copy of the configuration that names the placed
DEF in place of the final one, to see whether they run at this size and
what they find. Neither run is a sign-off, and the routed layout must be
judged again.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Result
     - Time, peak memory
   * - gate-level simulation (``--only gatesim -j 2``)
     - synthesis and placement of commit ffaca13
     - pass, 22 of 22 items: every bench run from three random starts and
       from all ones, on both netlists
     - 27.6 min, 2.9 GB
   * - logic group (``--only logic -j 4``)
     - synthesis and placement of commit cd3cdf3
     - pass: size, structure, equivalence, crossings and RTL; frozen not
       applicable
     - 18.8 min, 9.6 GB

Lines from the logic run::

    size     cells pass 2.0775e+05 cells (at most 2.4e+05), buffers and ties aside; 160000 planned
    equiv    registers pass 53493 of 53493 registers' next states proved equal to the synthesised netlist
    rtl      registers pass 53481 of 53493 registers' next states proved equal to the RTL
    rtl      random pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 12 of 164491 compare points rest on 20000 random cycles
          (u_group_alloc.beat_after[11], u_group_alloc.beat_after[1], ...)

The twelve points that rest on random cycles are the allocator's registered
beat relations, which equal the compares that they replace only in reachable
states. The bench's assertions hold them to those compares in every run.

The early sign-off on the placed DEF of cd3cdf3 passed lock, placement,
sdc, constrained and exceptions (8.3 min).

What this decided: memory is not what stops a whole run at this size for
these checks, so the whole run is made once a routed layout exists, with
``-j`` kept low. The decks, power and timing groups have not been tried at
this size.
