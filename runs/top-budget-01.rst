.. ==========================================================================
.. top-budget-01.rst : the tx window through the views with a tx clock pin
.. ==========================================================================

=======================================================================
top-budget-01: a lane launch clock pin of its own closes on paper
=======================================================================

1 Question
==========

Release 1.1 plans a second step (step B): each lane gets a clock input of
its own, core_clk_tx, that clocks only the tx group (the 37 launch flops
and the tx clock gate), with no buffer on that net inside the lane, driven
from a buffer in the top's south strip. Through the lane views the top
then credits the clock path up to that pin, and the branches of tx data
and tx_clk are the same cells and nets from the pin on. Step B is built
only if its budget closes on paper with at least 1 ps a side at SS and FF
(review finding R14). This record is that derivation, from the routed
paths of step A.

2 Method
========

``make tx-budget`` (scripts/timing/tx_budget.py) reads, from flat timing of
the step A layout at SS and FF (commit efb565d, the layout that the release
runs top-route-07 and top-route-08 rebuilt), the early and late arrival of the core_clk edge at every pin
of both branches of lane 0's tx_dq[0], from the port back to the pin that
they share (tx_branches.tsv, written by the measurement script). It splits
what the window loses into items, both sides together:

* the 5% early and late derates on the lane's part of both branches (the
  arcs of the lane view from the new pin) and on the top's port buffers;
* the rest of each branch's spread: pin load ranges and early against late
  slews;
* the rising against the falling launch of the data.

With a shared pin at the lane's edge, the views read each side as flat
timing with CRPR does, less the difference between a view and flat timing
credited up to the lane pin. That difference was measured twice by the
CRPR comparison (make crpr-report): 1.2 / 1.3 ps on the layout of
top-route-04 (run top-crpr-01) and 1.2 / 1.2 ps on the step A layout. The
derivation takes 1.5 ps a side. The branches in step B keep their cells:
the wire from the new pin to the flops and the gate takes the place of the
wire from the tx leaf buffer, which is unshared in both.

3 Result
========

The table of ``make tx-budget`` on the step A layout (ps; the items take
both sides together; view columns are the flat slack less 1.5 ps)::

  corner window uncertainty derates_lane derates_top loads_slews rise_fall left setup hold view_setup view_hold
  ss       80.0       -40.0        -14.0        -4.8        -8.2      -1.3 11.8   4.9  6.9        3.4       5.4
           clock branch 90.4 to 106.0 ps (nominal 98.1, lane part 76.3);
           data branch 82.9 to 95.5 ps (nominal 89.8, lane part 63.6)
           all 296 bits: flat setup at least 4.1, hold at least 3.7;
           through such views 2.6 and 2.2: closes
  ff       80.0       -40.0         -8.1        -2.6        -3.5      -1.4 24.4   5.2 19.2        3.7      17.7
           clock branch 50.6 to 58.4 ps (nominal 54.4, lane part 42.2);
           data branch 47.6 to 55.4 ps (nominal 52.2, lane part 38.8)
           all 296 bits: flat setup at least 4.1, hold at least 18.1;
           through such views 2.6 and 16.6: closes

In the plan's terms, per side at SS: 20 ps must cover 5% of both lane arcs
(7.0 ps), 5% of the top's port buffers (2.4 ps), the load ranges and slews
(4.1 ps) and the rising against falling launch (0.7 ps), 14.2 ps in all,
which leaves 5.8 ps a side before centring and the views' 1.5 ps. The
worst bits keep 2.6 ps of setup and 2.2 ps of hold through such views at
SS, and 2.6 ps of setup at FF.

4 Verdict
=========

The budget closes: at least 2.2 ps a side at SS and 2.6 ps at FF, against
the 1 ps that R14 asks. By the plan, step B is therefore to be built. It is
not built in release 1.1: the lane port, the top's branch from the leaf that
drives each lane's core_clk pin with its mux and a per-corner offset (R16,
R17), views written with core_clk_tx as its own clock (R13), no mux on the
pin in the lane (R15), lockup latches at the tx group's chain crossings and
the clock report's new rows are all still to be done, and the release was
made first. The tool row ``pmr_top:slack`` stays, citing this record.
