.. ==========================================================================
.. top-place-04.rst : lanes' scan enables on the port's own net
.. ==========================================================================

===========================================
top-place-04: top met before the tree
===========================================

1 Run
=====

The top was placed again after one change to the scan stitch, on the same
RTL, SDC and lane views as top-place-03. The RTL and constraints were those
of the work tree at the time, on top of commit aa267b1.

2 Diagnosis and fix
===================

The one miss of top-place-03 was u_lane7/scan_en. Its path crossed about
400 um in twelve inverters and then one more tile buffer that drove the lane
pin alone::

  ^ load_slew4515/Y (BUFx6f_ASAP7_75t_L)          40.2  492.8
  ^ scan_en_buffer_51_1_0/Y (BUFx6f_ASAP7_75t_R)  46.1  538.9
    u_lane7/scan_en (pmr_lane)                           545.4   slack -2.1

A lane has its own enable tree behind its pin, so the stitch now leaves the
lanes' scan_en pins on the port's net and lets repair buffer that net.

3 Result
========

The figures before and after the change are listed below.

=================== ================ ================
Figure              top-place-03     top-place-04
=================== ================ ================
worst slack         -2.1 ps          +11.6 ps (tx window)
u_lane7/scan_en     -2.1 ps          +23.8 ps
worst core_clk path not read         +76.8 ps (u_drain.sel_entry_q)
cells               28,119           28,091
global overflow     0.098            0.098
=================== ================ ================

Every group meets at SS before the tree. The trial global route uses 2.9%
of the tracks, and its tightest spot, 108%, stays in a pin channel of the
half-0 media cluster.

4 Open
======

Hold is not judged before the tree, and the tx window rests on the 110 ps
estimate of tx_clk's branch until the tree is built.

