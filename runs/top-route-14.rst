.. ==========================================================================
.. top-route-14.rst : top in the second release 1.6 run, two FAILs
.. ==========================================================================

==============================================================
top-route-14: top of the second release 1.6 run, not signed off
==============================================================

1 Run
=====

The top built from a clean checkout of commit 3dc6a1b with an empty build
folder (``make all THREADS=8``), beside the lane of lane-route-15, which
came out the same file for file, and signed off with ``signoff run
signoff/pmr_top.toml -j 12 --record``. It carries the scan chain repair of
top-route-13, and its crossing check passes.

2 Result
========

Two checks failed, and the run was stopped after 24 minutes::

  FAIL  electrical   11 of 13 items passed, 288 s
          fail slew/func/SS: 4 pins over; worst u_tx_clock_mux3.u_select/A2 0.3569 ns
          (at most 0.32), u_tx_clock_mux3.u_select_inv/Y 0.3396 ns (at most 0.32)
  PASS  slack        39 of 39 items passed, 290 s
  PASS  crossings    9 of 9 items passed, 326 s
  PASS  lvs          7 of 7 items passed, 707 s
  FAIL  clocks       12 of 13 items passed, 1240 s
          fail port_skew/func/SS/core_clk: 0.048257 ns (at most 0.04685),
          bc_fw_src[3][2]$_DFF_P_/CLK at 0.4037, mean 0.4519; 18 of 5652 port registers over

3 Causes and fixes
==================

Each lane's tx clock mux is an AO22 with its own select inverter (an
INVx1 on scan_mode). The tx branch stage moves the mux beside its lane's
core_clk leaf, but placement had put the eight inverters in one row, 48
to 110 um from their muxes. Lane 3's inverter, 110 um away, gave the
mux's select pin a 357 ps edge. The stage now moves each select inverter
with its mux (commit c123cb6).

The registers of bank controller 3 and media bank 0 sit beside the core
clock mux, and their leaves came 48 ps ahead of the mean of the top's
port registers (53 ps in the project's flat report of the working build:
late arrival 428 ps against a mean of 481.5 ps). The lane already delays
its early leaves; the top's tree flow now does the same for its own
registers before the balance across the hierarchy, for every leaf whose
earliest register lies more than 40 ps ahead of the latest one (commit
9190717). Both fixes went into the third release run (top-route-15).
