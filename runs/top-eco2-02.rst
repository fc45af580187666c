.. ==========================================================================
.. top-eco2-02.rst : top with ECO 2 in the second release 1.4 run
.. ==========================================================================

==================================================================
top-eco2-02: top with ECO 2 in metal only SIGNOFF PASS, release 1.4
==================================================================

1 Run
=====

One ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record
HANDOFF_RUN=top-eco2-02`` from a clean checkout of commit 3ea223e, with an
empty build folder, built the lane (lane-route-13), the base top
(top-route-11) and ECO 2 on the routed base top, with the patched RTL's
netlist that equivalence reads, and signed off all three in the one call.
The project's checks on both tops and the hand-off from the ECO 2 top
followed in the same call. The base is that of top-route-10 (DEF b162b83c,
GDS 4454232b). Against top-eco2-01 the stage adds an exchange of spares by
timing, which takes the worst new path from -2.6 ps to +20.8 ps at
sign-off.

The ECO's synthesis and cone copy and its stage logged::

  cones: 16 registers, 88 cells added, 23 left unread, 80 nets taken from old cones
  eco2: 88 cells to map onto spares, 8 of them registers, 23 old cells left unread
  eco2: 163 ungated leaves of the core clock
  eco2: 8 registers join top chain 4 after its last register
  eco2: 6 spare buffers take the spare loads of base nets with more than 2
  eco2: 7 inputs tapped earlier on their buffered nets
  eco2: 2 exchanges of spares by timing
  eco2: 0 spare hold buffers in functional mode
  eco2: 0 spare hold buffers in shift, 8 registers checked
  eco2: 450 resolved edits, 88 spares taken
  eco2: 450 edits, 210 nets to route

The exchange (``reports/eco2_map.txt``) moved two gates by the placement
estimate, which reads the base's long nets pessimistically but serves to
compare two trials::

  exchange by timing: worst -146.2 ps at the start
  spare_c9_bufx4_0 <-> spare_c8_bufx4_0        worst -146.2 -> -145.0 ps
  spare_c4_or2x2_0 <-> spare_s2_or2x2_0        worst -145.0 -> -121.2 ps
  exchange by timing: 2 exchanges, worst -121.2 ps at the end

The first puts the fanout buffer of the all-trained net's right-hand loads
beside the net's driver, so the base's AND5 sees 12.6 fF in place of
18.5 fF. The ECO 2 top is DEF 3ac3e744 and GDS 618ca906. The picture with
the used spares marked in red is ``top-eco2-02.png``, and the whole routed
top is ``top-eco2-02-layout.png``. The scan check, the scan shift and
four-state simulations, the layer report and the hand-off (``HANDOFF
PASS``, 28 files, run top-eco2-02) passed in the run; the clock report
failed only on the two hierarchy skews of the base. The hand-off manifest
names the tree as modified, because the run's own ``--record`` rewrote
``runs/signoff.csv``, which is committed with this record.

2 Result
========

The verdict is ``SIGNOFF PASS pmr_top_eco2: 31 passed``::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 160 s
          note: clock_tree: frozen.except allows 8 changes
  PASS  slack        39 of 39 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 569 s
  PASS  mutants      2 of 2 items passed, 2391 s
  PASS  drc          3 of 3 items passed, 2463 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       1 of 1 items passed, 418 s
  figures: ... cell_area_um2=4621.8 wire_length_um=4.1105e+05 power_mw=97.09 period_ns=0.937
           setup_slack_ns=0.001155 hold_slack_ns=0.000905 timed_endpoints=33895 ...
  SIGNOFF PASS pmr_top_eco2: 31 passed; not applicable: antenna, rebuilt, record

=================== ========= ======== ====================================
Frozen figure       Value     Goal     Note
=================== ========= ======== ====================================
cells_added         0         0
cells_removed       0         0
cells_moved         0         0
cells_resized       0         0
nets_rerouted       217                213 in top-eco2-01
=================== ========= ======== ====================================

The routing layers changed are listed below (``make eco2-layers``).

======== ============ ==============
Layer    Nets changed Pieces changed
======== ============ ==============
M1       212          1,027
M2       212          3,735
M3       208          2,692
M4       158          1,771
M5       130          1,704
M6       106          1,275
M7       87           334
======== ============ ==============

The touched nets are routed globally within M2 to M5, but the detailed
router takes 87 of them that had no wire above M5 onto M6 and M7, rebuilds
17 that had, and moves two untouched nets there (_05935_ and the core_clk
leaf net clknet_leaf_0__07256_). The upper layers are therefore not held
(``signoff/pending``).

A route beside held wiring was tried at commit 65671eb: the stage wrote
the edited top's DEF, made every net that keeps its wiring special in a
session of its own, routed the touched nets there within M2 to M5 (nets
that kept wire above M5 up to M7), spliced their wiring back into the DEF,
and gave nets on paths within 15 ps of failing a second round up to M7.
Every untouched net kept its wiring on every layer, and M6 and M7 changed
on 23 and 21 nets. The new nets detoured round the held wires, though,
and the worst new path fell from +34.1 ps to +3.8 ps at the stage, while
sign-off reads that path 13.3 ps slower than the stage. Commit acdd008
returns to the route in the edited database.

3 Figures
=========

ECO 2's figures are given beside the base's below.

=================================== ================ ================
Figure                              top-route-11     top-eco2-02
=================================== ================ ================
worst new path, setup, SS, sign-off (none)           +20.8 ps (lane 0's
                                                     tr_trained to
                                                     held_q[6])
setup, sign-off, SS / FF            +1.2 / +1.2 ps   +1.2 / +1.2 ps
hold, sign-off, SS / FF             +0.9 / +11.0 ps  +0.9 / +11.0 ps
setup, flat, SS, func               +5.3 ps          +5.3 ps
hold, flat, SS, func                +5.1 ps          +5.1 ps
setup, flat, FF, func               +3.6 ps          +3.6 ps
hold, flat, FF, func                +7.1 ps          +7.1 ps
hold, flat, FF, shift               +7.1 ps          +7.1 ps
core_clk skew, top's own, SS        39.5 ps          40.1 ps
core_clk skew, hierarchy, SS        120.3 ps (miss)  120.2 ps (miss)
scan_clk skew, top's own, SS        42.4 ps          42.5 ps
scan_clk skew, hierarchy, SS        85.6 ps (miss)   85.1 ps (miss)
core_clk sinks                      32,857           32,865
unused spare flops                  32               24
spares used                         0 of 352         94 of 352
=================================== ================ ================

The worst new path runs from lane 0's trained output through the base's
restart gate, a spare BUFx4 and the AND-OR and AND gates of spare group c2,
48 um from held_q[6], as in top-eco2-01; the exchanged fanout buffer
gives it 23.4 ps, the stage read +34.1 ps and sign-off +20.8 ps. The
tables of the project's checks are in ``top-eco2-02.checks.txt`` and
``top-eco2-02.lanes.txt``.
