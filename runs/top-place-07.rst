.. ==========================================================================
.. top-place-07.rst : separate scan enable roots for lanes and tiles
.. ==========================================================================

===============================================
top-place-07: top met, scan enable roots split
===============================================

1 Run
=====

The top was placed with new top RTL (5,715 registers instead of 6,088) and
one more change to the scan_en wiring. The RTL and constraints were those
of the work tree at the time, on top of commit aa267b1.

2 Diagnosis and fix
===================

With the new RTL the lanes' scan_en pins missed again, by up to 32.3 ps at
u_lane0. The port's net fed both the eight chains to the lanes and the 94
tile buffers of the top's own flops, so repair put two buffers of about
40 ps each between the port and every chain. The port now drives two
BUFx16f roots only, one for the chains to the lanes and one for the tile
buffers. Both are placed under the pin, and the chains' root is kept from
repair.

3 Result
========

The figures before and after the change, on the same RTL, are listed below.

=================== ================ ================
Figure              one root         two roots
=================== ================ ================
worst slack         -32.3 ps         +14.3 ps
u_lane0/scan_en     -32.3 ps         +52.0 ps
u_lane7/scan_en     -25.4 ps         +42.4 ps
worst functional    not read         +58.0 ps (rsp_alert)
cells               27,155           27,297
=================== ================ ================

Every group meets at SS before the tree, the worst being the lanes' raw
reset bound (+14.3 ps) and the tx window (+15.8 ps). Global placement
ended at an overflow of 0.100, and the trial global route uses 2.8% of the
tracks, with the tightest spot at 104% in a pin channel of the half-0
media cluster.

4 Open
======

Hold is not judged before the tree. The top is not yet taken beyond
placement.

.. image:: top-place-07.png
