.. ==========================================================================
.. lane-route-02.rst : routed lane with shift hold and tx balance mended
.. ==========================================================================

==================================================
lane-route-02: routed lane, all timing met
==================================================

1 Run
=====

The lane was built again from synthesis to GDS and went through a second
whole sign-off run, with the same configuration copy as lane-route-01. The
RTL and constraints were those of the work tree at the time, on top of
commit aa267b1. The lane RTL had meanwhile dropped the inverter between
each tx launch flop and its port, storing the inverted data.

2 Changes in the flow
=====================

The flow changed in two ways.

* After the functional repair, hold is repaired in shift mode too
  (``flow/cts_shift.tcl``), which added 254 hold buffers.
* The tx stage now sizes the last delay buffer ahead of the tx clock gate
  and the tx_clk port buffer together, and judges the balance shifted by
  the 5 ps that routing was seen to move it (BUFx4 LVT delay, BUFx3 RVT
  port buffer).

3 Result
========

The sign-off figures of both runs are compared below.

=================== ================ ================
Figure              lane-route-01    lane-route-02
=================== ================ ================
setup slack         -3.3 ps (tx)     +1.4 ps (tx)
hold slack          -22.5 ps (shift) +2.5 ps (tx)
tx setup, TT and FF -1.6, -1.4 ps    +3.1, +2.8 ps
tx hold, TT and FF  not read         +12.7, +17.1 ps
router violations   0                0
cell area           2,364.8 um2      2,395.9 um2
signal wire         73,000 um        72,347 um
power               3.24 mW          3.14 mW
=================== ================ ================

All layout, timing, electrical, power, IR-drop, DRC and LVS checks passed
their items. The run's verdict was still FAIL, because the open-items list
names checks that no longer fail, because mutant testing caught 83.3% of
30 mutants against a bar of 85% (a matter of the testbench), and because
``runs/signoff.csv`` has no recorded row for the lane yet.

4 Open
======

The tx window holds by 1.4 ps of setup and 2.5 ps of hold at SS, so any
change to the tx cells or their wires needs the tx stage to run again.

After this run the tree is built without a bound on skew, an option that
only one tool has. core_clk then came out at 180 to 189 ps with 8 ps of
skew, and shift took 378 hold buffers. A sign-off run of slack, clocks and
electrical on that layout gave the same slack figures. The whole run was
not repeated.

.. image:: lane-route-02.png
