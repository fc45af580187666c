.. ==========================================================================
.. top-place-06.rst : scan enable chains to the lanes
.. ==========================================================================

==================================================
top-place-06: scan_en pin centred, chains to lanes
==================================================

1 Run
=====

The top was placed on the lane views written from the lane of lane-route-02
(at placement), after two changes to the scan_en wiring. The RTL and
constraints were those of the work tree at the time, on top of commit
aa267b1.

2 Diagnosis
===========

With new RTL the lanes' scan_en pins missed by up to 165 ps. The scan_en
pin had landed 90 um from the west end of the north edge, and repair drove
each lane through some twenty small inverters, about 1.2 ps a micron::

  ^ rebuffer5070/Y (INVx8_ASAP7_75t_L)   20.6  652.2
    u_lane7/scan_en (pmr_lane)                 665.9   slack -165.5

3 Fix
=====

The scan_en pin now sits beside core_clk at the centre of the north edge,
and the stitch gives each lane a chain of BUFx12f buffers of its own, 80 um
apart along an L-shaped way from the pin, kept from repair. A first try
with BUFx8 every 50 um was slower (-457 ps): at that spacing the buffers'
own delay, 45 ps a stage, outweighs the wire.

4 Result
========

The figures are listed below.

=================== ================
Figure              top-place-06
=================== ================
worst slack         -5.7 ps (u_lane7/scan_en)
worst functional    +69.9 ps (rsp_alert)
cells               29,441
global overflow     0.099
tightest spot       99% of capacity
=================== ================

5 Open
======

The lane view asks for scan_en about 390 ps ahead of core_clk, as the lane
builds its enable tree for 94 ps outside, and the top needs about 430 ps to
reach lane 7. The two levels' scan_en budgets have to be split, which is a
matter of the constraints.

