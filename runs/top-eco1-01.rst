.. ==========================================================================
.. top-eco1-01.rst : the first layouts of ECO 1 on the routed top
.. ==========================================================================

===========================================================
top-eco1-01: copying the hold's cones into the routed top
===========================================================

1 Runs
======

ECO 1 starts from the routed top of release 1.2 (``build/top/final.odb``,
DEF sha256 8aec8fd6, rebuilt and compared before every trial). The patched
copy of the RTL was synthesized alone (23,969 cells against 23,875 for
release 1.2), and its fan-in cones of the 56 registers that
``eco/eco1.registers`` names (16 new, 40 changed) were copied into the
database by ``scripts/eco/cones.py`` and ``flow/eco1.tcl``. Four trials
were judged by sign-off checks run with ``--only`` (frozen, equiv, rtl,
structure, slack, electrical, parasitics).

2 Findings and fixes
====================

Trial 1 (commit 1bca2e9) copied every cone cell from the patched netlist
and took a leaf from the old cone only through buffers. It copied 201
cells, removed 32 and repair added 60 more (cells_added 261). Equivalence
and the RTL match passed, but three checks failed:

* frozen placement: rebuffer308, a start cell, moved by one site (0.108
  um). Repair legalizes what it adds, and the start cells had been let go
  after the first legalization. They now stay locked until the stage is
  routed, and the stage fails if any start cell moved.
* electrical: 457 ps of slew at SS on eco1_cell_10/B against 320 ps. The
  copy had rebuilt the core reset's gate (stage2 of the reset synchronizer
  with the scan bypass) as a new NAND2x1 that drove every new register
  across the die.
* parasitics: 38 nets unannotated. The new registers were named with bare
  brackets, where the database escapes them, so the timer's netlist and the
  extraction disagreed on their pins.

Trial 2 (not committed) took a copied net from the old cones where random
simulation (256 patterns) gave it the same word. It copied 114 cells and
removed 7, but equivalence failed on 13 registers (settle_count[1], [4] to
[7] and u_csr.answer_data[16] to [23]). Address decodes and an AND of the
eight trained bits are almost always 0 under random inputs, so the words
matched nets that differ on a few input patterns. Random words now only
propose a pair, and the truth tables over the union of both cones' leaves
decide it (at most 16 leaves, else the net is copied).

Trial 3 (commit cea6c9e) copied 165 cells, took 151 nets from the
old cones (the reset gate among them) and removed 31 old cells: the
eight reset gates of trained_q but one, 21 gates of the old read data
cones of bits 23 to 16, and two hold buffers that only those read. No
start cell moved; equivalence, the RTL match, frozen, slack, electrical and
parasitics passed.

Trial 4 (commit 535bf6c) gave the 16 new registers their scan twins (SDFHx1)
and joined them, in order of distance, to the end of top chain 4, whose last
register lies nearest on the same clock tree. The scan shift simulation
passes through all 40 chains (top chain 4: 714 to 730 registers), and
functional and shift slack still pass at SS and FF.

3 Figures
=========

Figures of each trial, from the stage's log and the sign-off checks:

========= ====== ======= ===== ============ ================================
Trial     Copied Removed Moved Cells added  Failed checks
========= ====== ======= ===== ============ ================================
1         201    32      1     261          frozen, electrical, parasitics
2         114    7       0     (not run)    equiv (13 registers)
3         165    31      0     (not run)    none of those run
4         165    31      0     183          none of those run
========= ====== ======= ===== ============ ================================

In trial 4 repair added 18 buffers, no start cell was resized, and 435 nets
were routed again. Setup and hold through the lane views are those of
release 1.2 at every corner and mode (+0.8 / +0.5 ps at SS on the tx
window); the least hold in
shift is +6.6 ps at FF. The clock checks
pass, and so does power. The figures of the released ECO are those of the
release run's record.
