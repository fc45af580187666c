.. ==========================================================================
.. top-place-05.rst : trial of a region for the control core
.. ==========================================================================

================================================
top-place-05: control core region, not kept
================================================

1 Run
=====

In top-place-04 the control core settled above lane 3, a little west of the
latency table, where the command pins draw it, while the plan puts it in
the middle above lanes 3 and 4. This trial held the registers of the
tracker, tags, staging, release and register units (4,886 cells) in a
region 160 um wide centred on the boundary of lanes 3 and 4. The RTL and
constraints were those of the work tree at the time, on top of commit
aa267b1.

2 Result
========

The figures of both runs are listed below.

=================== ================ ================
Figure              top-place-04     top-place-05
=================== ================ ================
worst slack         +11.6 ps         +15.4 ps
worst core_clk path +76.8 ps         +104.5 ps
track usage         2.9%             3.6%
tightest spot       108%             138%
global overflow     0.098            0.099
=================== ================ ================

The layout picture showed why. The flat netlist names only registers by their
unit, so the region took the registers alone, and the logic between them,
which carries no unit name, was placed around the region on both sides.
Wire demand grew by a quarter, and the tightest spot moved to the lane row
under the region.

3 Decision
==========

The region is not kept. The control core stays where timing-driven
placement puts it, above lane 3 beside the latency table, which meets
timing with 77 ps to spare on core_clk.

