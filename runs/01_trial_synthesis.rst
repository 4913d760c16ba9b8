========================================
Trial synthesis and the bank count
========================================

The first full RTL (``PENDING_BANKS = 16``, a working copy a few edits
before commit 8012189) was synthesized at the slow corner with LVT and SLVT cells and every register kept. It gave
far more than the planned 80,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - Lanes (4), reorder buffers of 16 x 331 bits
     - 29,280
   * - Group banks (8)
     - 14,268
   * - Pending banks (16)
     - 13,744
   * - Group allocator
     - 7,006
   * - Relays (west and east copies, two stages)
     - 4,896
   * - Spill unit, pending allocator, merger, configuration
     - 4,793
   * - Total (232,587 cells, 74,717 um2 with macros)
     - 73,249

Every ASAP7 flip-flop with only a QN output also brings an inverter, so the
registers alone account for about 146,000 cells.

Cause and fix
-------------

Most registers hold records in flight. The reorder buffer stored the whole
descriptor and the whole returned entry for every record. The sizing moved
to the accepted ``PENDING_BANKS = 8`` (each pending bank owns two macros),
the reorder buffer went to 12 entries of 239 bits with the banks returning
only what they hold, and the relays went to one stage each way with the
freed cycle moved into the lane. The round trip stayed at 9 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Area with macros (um2)
     - Synthesis WNS, ideal (ps)
   * - first RTL, 16 banks (before 8012189)
     - 232,587
     - 73,249
     - 74,717
     - -745
   * - commit 7d3fb80, 8 banks
     - 199,108
     - 51,854
     - 67,286
     - -505

What stays open
---------------

The design is still about 2.5 times the planned size and over the roughly
110,000 cells that a whole sign-off run fits on the build machine. The group
allocator (about 40,000 cells, six-deep queues with several writes a cycle)
and the lanes' reorder-buffer reads are the next targets. The count is
listed in ``signoff/pending``.
