.. ==========================================================================
.. lane-synth-01.rst : first synthesis of the lane, queue depth
.. ==========================================================================

=====================================
lane-synth-01: first lane synthesis
=====================================

1 Run
=====

The lane RTL was synthesized as soon as it compiled, at the slow corner for
a 937 ps clock with RVT and LVT cells and registers kept as written (``make
synth-lane``). A second build with the queue depth raised to 26 in a scratch
copy of the package measured the cost of one queue entry. The RTL and
constraints were those of the work tree at the time, on top of commit
aa267b1.

2 Result
========

The two builds gave the counts below.

========= ======= ========= ==============
WPQ_DEPTH Cells   Registers Cell area um2
========= ======= ========= ==============
24        9,581   3,732     1,787.5
26        9,940   3,886     1,859.6
========= ======= ========= ==============

Synthesis estimated that the first build missed the clock by 236 ps at
tx_clk (the synthesis log excerpt is kept with the tool set-up). The miss is
the tx window, judged against a forwarded clock with no insertion delay
before the tree. The register paths of core_clk and rx_clk met.

3 Decision
==========

An entry costs about 180 cells, so no depth from 16 to 26 comes near the
planned 23,000 placed cells a lane. WPQ_DEPTH is set to 26, the nearest to
the plan that the flush limit allows (4 + 2 + 5 + 2 x 26 = 63 cycles, within
64). The lane outline follows from the netlist at 58% utilization instead
of the planned 106 x 53 um.

4 Open
======

The package still holds 24 until its owner changes it.
