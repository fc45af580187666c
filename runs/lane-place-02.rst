.. ==========================================================================
.. lane-place-02.rst : lane placement at the planned utilization
.. ==========================================================================

=======================================
lane-place-02: lane at 58% utilization
=======================================

1 Run
=====

The lane was placed again with the core sized for 55.5% of the swapped cell
area and the south pins spread at 0.432 um or more, with the same SDC as
lane-place-01. The RTL and constraints were those of the work tree at the
time, on top of commit aa267b1.

2 Result
========

The figures of both runs are compared below.

=================== ============== ==============
Figure              lane-place-01  lane-place-02
=================== ============== ==============
die                 86.5 x 44.6 um 88.6 x 45.6 um
utilization         60.9%          58.1%
worst slack         -75.8 ps       -74.8 ps
core_clk slack      +174 ps        +178 ps
rx_clk slack        +304 ps        +297 ps
global overflow     0.099          0.099
cells               10,490         10,444
=================== ============== ==============

The 37 tx launch registers (SDFHx4 in LVT after repair) and the tx clock
gate lie along the tx pin group, from x = 56.5 to 74.3 um against pins from
59.5 to 75.5 um, in the lowest 3.3 um of the core.

3 Open
======

The tx window still fails by 75 ps before the tree, as explained in
lane-place-01. The placed WNS of the other groups is positive. Hold is not
judged before the tree.
