.. ==========================================================================
.. lane-place-01.rst : first placement of the lane
.. ==========================================================================

===================================
lane-place-01: first lane placement
===================================

1 Run
=====

The lane went through floorplan, scan swap, global placement, scan stitch,
port buffering, repair and detailed placement (``make place-lane``) at the
slow corner with ideal clocks. The functional SDC was read with three lines
added in the build area, because the file of that time left the tx_clk port,
the clock gates' scan enables and the first flop of each chain
unconstrained, which stops the flow. The RTL and constraints were those of
the work tree at the time, on top of commit aa267b1.

2 Result
========

The core was sized for 58% of the cell area after the scan swap. The
placed figures are listed below.

=================== ========
Figure              Value
=================== ========
core                84.3 x 42.4 um
utilization         60.9%
worst slack         -75.8 ps (tx window)
core_clk slack      +174 ps
rx_clk slack        +304 ps
cells               10,490
=================== ========

The worst paths all end at tx ports::

  tx_dq[19] (output)    10.00   85.76  -75.76 (VIOLATED)

3 Diagnosis and fix
===================

Port buffers and repair added 4% of cell area after the core was sized, so
the placed utilization came out near 61%. The core is now sized for 55.5%
of the swapped cell area, which places at 58%. The port buffers were the
weak HB1xp67, since the layout tool had no list of cells to leave out: the
same list as in synthesis is now read at every stage.

The tx paths arrive 86 ps after an ideal tx_clk edge (clock-to-output and
the port buffer), against a required 10 ps. Before the tree, tx_clk at the
pin has no latency, although it follows the tx clock gate and its own port
buffer. This is a matter of the constraints before the tree, not of the
logic, and was handed to the constraints with a proposed source latency of
85 ps that only holds until the tree is built.
