.. ==========================================================================
.. lane-route-03.rst : recorded sign-off run of the routed lane
.. ==========================================================================

==============================================
lane-route-03: lane sign-off, figures recorded
==============================================

1 Run
=====

The lane was rebuilt from synthesis to GDS by ``make all`` on the RTL and
constraints of the work tree at the time, on top of commit aa267b1, after
the tree lost its bound on skew. The project's own sign-off configuration,
now pointing at ``build/lane/final.def``, was run whole with ``--record``,
which wrote the lane's row of ``runs/signoff.csv``.

2 Result
========

Every check but two passed all its items. The figures are listed below.

=================== ================
Figure              lane-route-03
=================== ================
setup slack         +3.0 ps
hold slack          +1.5 ps
power               3.37 mW
signal wire         71,120 um
cell area           2,387.5 um2
router violations   0
=================== ================

The two checks left were mutants, at 83.3% of 30 caught against a bar of
85%, which stands as an open item of the testbench, and record, whose open
item asked for this first recorded row and can now be removed.
