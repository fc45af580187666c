.. ==========================================================================
.. lane-place-03.rst : lane at queue depth 26, own enable tree
.. ==========================================================================

==============================================
lane-place-03: lane at WPQ_DEPTH 26, all met
==============================================

1 Run
=====

The lane was built from synthesis to placement on the functional SDC of the
work tree, with WPQ_DEPTH 26 and the clock multiplexer built of instantiated
cells. Before the tree, the SDC now gives tx_clk a source latency of 110 ps,
the budget of its unshared branch, and times scan_en, scan_in and scan_out
against core_clk.

2 Changes in the flow
=====================

The flow changed in three ways since lane-place-02.

* Timing-driven global placement had buffered scan_en on its own, and
  repair then sized that tree down wherever scan_en had slack, so that the
  lane's view asked for scan_en 440 ps ahead of its clock. The stitch now
  takes every enable pin off those buffers and removes them. In each 11 um
  tile, buffers (BUFx6f) drive groups of at most 40 nearby enable pins,
  and repair leaves these buffers and nets as they are (122 buffers in 41
  tiles). The view now asks for scan_en about 350 ps ahead.
* Each chain takes a vertical strip of the core, west to east, runs down
  its west half and back up its east half, and has its scan pins on the
  north edge above the strip. A chain head is then near its scan_in pin.
* The endpoint check leaves out the source port of a clock (tx_clk), as
  sign-off does.

3 Result
========

The figures of the two runs are compared below.

=================== ============== ==============
Figure              lane-place-02  lane-place-03
=================== ============== ==============
WPQ_DEPTH           24             26
die                 88.6 x 45.6 um 90.4 x 46.4 um
utilization         58.1%          57.9%
worst slack         -74.8 ps       +31.3 ps (tx window)
core_clk slack      +178 ps        +98 ps
rx_clk slack        +297 ps        +305 ps
scan chains         4 x 911        4 x 984 or 985, 1 lockup latch
global overflow     0.099          0.099
cells               10,444         10,764
=================== ============== ==============

The worst core_clk path ends at the push queue's head offset::

  u_wpq.head_offset[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   98.11 (MET)

A trial global route of the placement uses 16.8% of the tracks, with its
tightest spot at 85% of capacity. The early sign-off run on
``build/lane/gplace.def`` passed its five checks, and so did the
floorplan check.

4 Open
======

Hold is not judged before the tree. The lane's equivalence after global
placement passes (``make equiv-lane``).

.. image:: lane-place-03.png
