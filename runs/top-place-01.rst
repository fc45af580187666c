.. ==========================================================================
.. top-place-01.rst : first placement of the top
.. ==========================================================================

==================================
top-place-01: first top placement
==================================

1 Run
=====

The top was synthesized with the lane as a hardened block, timed by the
lane's own view from lane-place-02, then floorplanned, placed and repaired
(``make place-top``) at the slow corner with ideal clocks. The functional
SDC was read with lines added in the build area for the tx_clk ports, the
lanes' raw resets and scan_clk, scan_in and scan_en, which the file of that
time left unconstrained. The RTL and constraints were those of the work tree
at the time, on top of commit aa267b1.

2 Result
========

The placed figures are listed below.

=================== ========
Figure              Value
=================== ========
die                 810.4 x 190.1 um
lane pitch          99.4 um (channels 10.8 um)
utilization         31.8% (lanes and memories included)
worst slack         +12.9 ps (tx window of every lane)
core_clk slack      +39.0 ps
global overflow     0.098
cells               26,691
scan chains         8 of 689 or 690 flops, 1 lockup latch
=================== ========

The worst core_clk path runs through the drain select::

  u_drain.sel_word_q[4]$_DFFE_PP_/D   871.39  832.36   39.03 (MET)

3 Open
======

Hold before the tree is not judged. The worst hold figure, -378 ps, is
scan_clk at a clock-gating check of the synthesized clock multiplexer,
whose consensus term keeps the deselected clock alive. That multiplexer
is to be built from instantiated cells.
