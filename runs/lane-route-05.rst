.. ==========================================================================
.. lane-route-05.rst : lane with a scan_clk tree and a stronger tx leaf
.. ==========================================================================

===========================================================
lane-route-05: lane SIGNOFF PASS with its scan_clk balanced
===========================================================

1 Run
=====

The lane was rebuilt by ``make all`` at commit db01e55 and run whole by
``signoff run signoff/pmr_lane.toml --record`` (about 20 minutes on three
cores, beside another run).

2 Diagnosis and fix
===================

The project's clock report on lane-route-04, in flat timing of the top,
found two of the specification's clock targets missed inside every lane:
scan_clk skew of 83.5 ps at SS against 80 ps, and 267 to 270 ps from the
lane's core_clk pin to its tx_clk pin against the lane's 265 ps share. In
shift, scan_clk reached the core and rx trees through their clock muxes
with nothing to balance them. The lane now builds a scan_clk tree after
its functional trees, as the top does, and the tx launch leaf is a BUFx12f
in place of a BUFx6f, whose sharper edge shortens the clock branch that
follows the data.

3 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 26 passed``. The figures before and
after are listed below. The flat figures are those of the top built on each
lane.

============================== ================ ================
Figure                         lane-route-04    lane-route-05
============================== ================ ================
setup slack, func SS           +3.0 ps          +4.1 ps
hold slack, func SS / FF       +2.5 / +8.3 ps   +3.1 / +7.2 ps
hold slack, shift FF           +1.5 ps          +7.0 ps
scan_clk skew, SS (flat)       83.5-84.3 ps     31.6 ps
pin to tx_clk pin, SS (flat)   267.1-270.6 ps   260.9-263.4 ps
tx window, SS (flat)           -0.6 / -1.1 ps   +1.1 / -1.0 ps
sign-off clock skew            67.0 ps          27.8 ps
power                          3.37 mW          3.71 mW
IR drop                        0.26%            0.49%
cells placed                   12,042           11,677
signal wire                    71,120 um        71,010 um
router violations, DRC         0, 0             0, 0
============================== ================ ================

::

  PASS  slack        33 of 33 items passed
  PASS  drc          3 of 3 items passed
          note: 15228 markers lie in 10 rules that stock blocks break too
  SIGNOFF PASS pmr_lane: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

4 Open
======

The tx window in flat timing of the top still misses its hold by up to
1.0 ps at SS (top-route-03).
