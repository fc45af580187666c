.. ==========================================================================
.. top-eco2-01.rst : top with ECO 2 in the release 1.4 run
.. ==========================================================================

==============================================================
top-eco2-01: top with ECO 2 in metal only, release 1.4 run
==============================================================

1 Run
=====

The release run of lane-route-12 and top-route-10, one ``make signoff``
from a clean checkout of commit 8ed1f36, made ECO 2 on the routed base top
(DEF b162b83c, GDS 4454232b) but stopped short of its sign-off: that
commit's ``make signoff`` did not build ``build/eco2/synth.v``, the
patched RTL's netlist that the size and equivalence checks read, and both
reported the file missing. The sign-off was stopped there. A first
sign-off after ``make synth-eco2`` then failed on 22 slew misses, one
capacitance miss and -8.9 ps of setup to held_q[6]: the stage's retap had
moved spare inputs from behind the spare fanout buffers back onto the base
nets. Commit 0868f92 bounds the retap, and commit 6314457 makes ``make
signoff`` build the netlist.

Before that, a second make call in the run's build folder at commit
8ed1f36, ``make THREADS=8 gds-lane abstract-lane gds-top gds-eco2``,
rebuilt nothing: it printed only ``make: Nothing to be done for
'abstract-lane'.`` and took 0.9 s. Release 1.3's stamps would have rebuilt
every stage there.

The ECO was then completed in the same build folder at commit 0868f92, by
``make THREADS=8 gds-lane abstract-lane gds-top gds-eco2 synth-eco2``,
``signoff run signoff/pmr_top_eco2.toml -j 12 --record`` and the targets
that the interrupted ``make signoff`` had left (scan-shift-lane,
scan-shift-top, checks, eco2-checks, four-state-lane-rtl,
four-state-lane-netlist and handoff-eco2 with HANDOFF_RUN=top-eco2-01).
The layouts of the lane and the base top were not rebuilt
(``make`` found their stamps unchanged), and only ECO 2's stages ran
again. The scan shift and four-state simulations, the layer report and
the hand-off passed; the clock report failed on the two hierarchy skews
of the base (run record top-route-10). The tables of the checks are in
``top-eco2-01.checks.txt`` and ``top-eco2-01.lanes.txt``. The hand-off
manifest names the tree as modified, because the run's own ``--record``
rewrote ``runs/signoff.csv``, which is committed with this record.

The ECO's synthesis and cone copy (``eco.mk``, ``scripts/eco/cones.py``)
and its stage (``flow/eco2_map.tcl``, ``eco2_shift.tcl``,
``eco2_route.tcl``) logged::

  cones: 16 registers, 88 cells added, 23 left unread, 80 nets taken from old cones
  eco2: 88 cells to map onto spares, 8 of them registers, 23 old cells left unread
  eco2: 163 ungated leaves of the core clock
  eco2: 8 registers join top chain 4 after its last register
  eco2: 6 spare buffers take the spare loads of base nets with more than 2
  eco2: 7 inputs tapped earlier on their buffered nets
  eco2: 0 spare hold buffers in functional mode
  eco2: 0 spare hold buffers in shift, 8 registers checked
  eco2: 440 resolved edits, 88 spares taken

The 88 cells of the copied cones and the 6 fanout buffers take 94 spares:
8 scan flops, 16 AO21, 16 OR2, 15 AND2, 17 inverters, 8 NAND2, 8 OA21 and
6 BUFx4. The all-trained term is the base's own net, the output of the
settling count's restart gate, so no new tree of the eight lanes' trained
bits is built. The 23 old cells that the new cones no longer read stay in
place, with their outputs still wired, since no cell may go. The ECO's
top is DEF 54b3ed02 and GDS 73d99898, equal to those of the working build
in which the stage was developed. The picture with the used spares marked
in red is ``top-eco2-01.png``; the whole routed top is
``top-eco2-01-layout.png``.

2 Result
========

The verdict is ``SIGNOFF FAIL pmr_top_eco2: 30 passed; failed: slack``::

  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 8 changes
  PASS  electrical   13 of 13 items passed
  FAIL  slack        38 of 39 items passed
          fail setup/func/SS: -0.002572 ns (at least 0), u_lane0/tr_trained to held_q[6]$_DFF_P_/D;
          1 of 19474 endpoints miss, by 0.002572 ns in all
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 332 of the die's 1660 windows; --seed draws others
  PASS  goals        9 of 9 items passed
  PASS  faults       1 of 1 items passed
  SIGNOFF FAIL pmr_top_eco2 (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, record

Equivalence against the resynthesized patched RTL passes, and so does
every other check. The one setup miss is a new path of ECO 2 (section 3),
and stands in ``signoff/pending``.

=================== ========= ======== ====================================
Frozen figure       Value     Goal     Note
=================== ========= ======== ====================================
cells_added         0         0
cells_removed       0         0
cells_moved         0         0
cells_resized       0         0
nets_rerouted       213
=================== ========= ======== ====================================

Ports, pins, pin order, outline, the base layers and the clock tree are
kept; the 8 spare flops that join core_clk leaves are the clock tree's
listed exceptions, and every listed name matched a change. The routing
layers changed are listed below (``make eco2-layers``, which compares the
wires of each net in the two DEFs).

======== ============ ==============
Layer    Nets changed Pieces changed
======== ============ ==============
M1       210          1,012
M2       211          3,769
M3       208          2,712
M4       157          1,804
M5       128          1,652
M6       108          1,261
M7       84           338
======== ============ ==============

The touched nets were routed globally within M2 to M5, but the detailed
router moved other nets' wires on M6 and M7 too (108 and 84 nets), so the change is not
confined to the lower masks (``signoff/pending``).

3 Figures
=========

ECO 2's figures are given beside the base's below.

=================================== ================ ================
Figure                              top-route-10     top-eco2-01
=================================== ================ ================
setup, flat, SS, func               +5.3 ps          +5.3 ps
hold, flat, SS, func                +5.1 ps          +5.1 ps
setup, flat, FF, func               +3.6 ps          +3.6 ps
hold, flat, FF, func                +7.1 ps          +7.1 ps
hold, flat, FF, shift               +7.1 ps          +7.1 ps
worst new path, setup, SS, views    (none)           -2.6 ps (lane 0's
                                                     tr_trained to
                                                     held_q[6]), a miss
core_clk skew, top's own, SS        39.5 ps          40.5 ps
core_clk skew, hierarchy, SS        120.3 ps         120.2 ps (miss)
scan_clk skew, top's own, SS        42.4 ps          43.2 ps
scan_clk skew, hierarchy, SS        85.6 ps          85.2 ps (miss)
core_clk sinks                      32,857           32,865
top chain 4 (chain 36 of the scan   716              724
check)
unused spare flops                  32               24
spares used                         0 of 352         94 of 352
=================================== ================ ================

The worst new path runs from lane 0's trained output through the base's
restart gate and a spare buffer to held_q[6]. Sign-off, which times the
lane through its views, reads -2.6 ps at SS; the stage's own timing read
+6.0 ps, and the project's flat timing, with the lane's netlist and
extraction, finds no setup path below +5.3 ps at SS. Lane 0's tr_trained
leaves its lane 379 ps after the clock, and the base's buffer chain brings
it to the control core 845 ps after the edge, so little is left for the
set cone. That cone took its AND-OR and AND gates from a group 48 um away,
because each control-core group holds one of each and the four flags at
x = 400 um share one group nearby. The first mapping, which placed every
new gate at the mean of all its nets' pins and copied a fresh all-trained
tree, missed by 130 ps; taking the term from the base and the spares level
by level back from the registers brought it to -8.9 ps, and bounding the
retap to -2.6 ps. The miss stands in ``signoff/pending``.
