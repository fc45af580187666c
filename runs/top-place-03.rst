.. ==========================================================================
.. top-place-03.rst : top with grouped scan enable buffers
.. ==========================================================================

==================================================
top-place-03: top on the flow's own enable tree
==================================================

1 Run
=====

The top was built on the views of lane-place-03, on the functional SDC of
the work tree with no lines added (it now gives the raw resets input delays
against their clocks). The RTL and constraints were those of the work tree
at the time, on top of commit aa267b1.

2 Diagnosis
===========

In top-place-02 the misses were all at the lanes' scan_en pins, worst
u_lane7 at -30.3 ps, because the lane view asked for scan_en 440 ps ahead
of core_clk. Inside the lane, repair had sized the enable tree down where
scan_en had slack, so one buffer drove 146 enable pins with a 459 ps slew::

  146  169.3  459.3  215.7  384.9 ^ scan_en_buffer_6_1/Y (BUFx6f_ASAP7_75t_R)

The stitch now drives groups of at most 40 enable pins from buffers that
repair leaves alone, at both levels. The lane view then asks for scan_en
about 350 ps ahead.

3 Result
========

The figures before and after the change are listed below.

=================== ================ ================
Figure              top-place-02     top-place-03
=================== ================ ================
worst slack         -30.3 ps         -2.1 ps
total negative      -122 ps          -2.1 ps
failing endpoints   lanes' scan_en   u_lane7/scan_en
scan enable buffers 103              212 in 102 tiles
scan chains         8 of 731         8 of 755 or 756, 2 lockup latches
global overflow     0.099            0.098
cells               28,431           28,119
=================== ================ ================

Every functional group meets at SS before the tree. The trial global route
uses 2.9% of the tracks; its tightest spot, 108% of capacity, lies in a pin
channel of the half-0 media cluster. The early sign-off run on
``build/top/place.def`` passed its five checks, taps on all 28,119 cells
included.

4 Open
======

u_lane7/scan_en misses by 2.1 ps. The control core settled above lane 3,
pulled a little west of the latency table by the command pins. Hold is not
judged before the tree.

