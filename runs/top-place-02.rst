.. ==========================================================================
.. top-place-02.rst : top on the lane of lane-place-03
.. ==========================================================================

=============================================
top-place-02: top with the scan budget at 10%
=============================================

1 Run
=====

The top was built on the views of lane-place-03. Its functional SDC was read
with input delays added in the build area for core_rst_n and rx_rst_n[i],
whose paths into the lanes' reset synchronizers the file of that time left
unconstrained. The RTL and constraints were those of the work tree at the
time, on top of commit aa267b1.

2 Diagnosis
===========

In the run before this one the SDC timed scan_en at half the period
outside. Every lane's scan_en pin then missed, worst u_lane0::

  u_lane0/scan_en (pmr_lane)   604.91  839.97  -235.06 (VIOLATED)

The route from the north edge to lane 0 took about 370 ps of repeaters,
and the lane asked for scan_en 257 ps ahead of its clock. Since the
specification has no at-speed capture mode, the constraints now keep 10%
of the period for the tester. The chain heads had also missed by up to
106 ps, fed from scan_in pins placed at random along the north edge. The
stitch by strips and the scan pins placed above their strips mended that.

3 Result
========

The figures before and after the change of budget are listed below.

=================== ================ ================
Figure              scan at 50%      scan at 10%
=================== ================ ================
die                 824.7 x 190.1 um 824.7 x 190.1 um
worst slack         -235.1 ps        -30.3 ps
total negative      -4,091 ps        -122 ps
utilization         32.2%            32.3%
cells               28,371           28,431
=================== ================ ================

The misses left are the lanes' scan_en pins, worst u_lane7 at -30.3 ps.
The lane view asks for scan_en 440 ps ahead of the clock, because the lane
itself was built with only 94 ps outside and repair made its enable tree
small. Functional paths of core_clk, the rx and tx windows and APB all meet.
The trial global route uses 2.8% of the tracks; its tightest spot, 113%,
is in a pin channel of the half-0 media cluster.

4 Open
======

The raw reset input delays were added to the SDC after this run. Hold is not
judged before the tree.

