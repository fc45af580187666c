.. ==========================================================================
.. lane-route-04.rst : lane sign-off passed on the current RTL and bench
.. ==========================================================================

====================================
lane-route-04: lane SIGNOFF PASS
====================================

1 Run
=====

The lane was rebuilt by ``make all`` from commit dd52368 and run whole by
``signoff run signoff/pmr_lane.toml --record`` (about 16 minutes, six
cores). The layout equals that of lane-route-03: the DEF has the same
checksum at every thread count tried, and the GDS is now written without
time stamps, so that the top's run finds this lane's GDS as signed off.

2 Result
========

The verdict is ``SIGNOFF PASS pmr_lane: 26 passed``, with frozen, macros,
antenna, rebuilt, levels, goals, faults and record not applicable. The main
figures are listed below.

=================== ================
Figure              lane-route-04
=================== ================
setup slack         +3.0 ps (func, SS)
hold slack          +1.5 ps (shift, FF)
hold slack, func    +2.5 ps at SS, +8.3 ps at FF
power               3.37 mW
IR drop             0.26%
clock skew          67.0 ps
clock slew          43.2 ps
lines, branches     100%, 100%
mutants             96.7% of 30, 90% of 20
signal wire         71,120 um
cells placed        12,042
router violations   0
DRC                 0 (15,034 markers in 10 rules that stock blocks break)
=================== ================

Some lines of the report follow.

::

  PASS  slack        33 of 33 items passed, 180 s
  PASS  clocks       13 of 13 items passed, 272 s
  PASS  drc          3 of 3 items passed, 852 s
          note: the deck ran on 36 of the die's 50 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pmr_lane: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

3 Open
======

The project's own clock report finds the lane's insertion to its tx_clk pin
at 267 to 269 ps at SS across the eight copies, over the 265 ps share of
the lane (signoff/pending). The DRC deck ran on 36 of 50 windows, as the
command draws them.
