.. ==========================================================================
.. top-crpr-01.rst : tx window with and without CRPR, top-route-04 layout
.. ==========================================================================

==================================================================
top-crpr-01: the tx window through the lane views, reproduced flat
==================================================================

1 Run
=====

The routed layout of top-route-04 (top final.def 8d1019e4, lane GDS
49c36a36) was timed flat at SS in functional mode by ``make crpr-report``,
with the measurement script of the commit that adds this record, once with
common-path pessimism removal (CRPR) and once without. The table
is ``top-crpr-01.txt``. It compares both with the slack that sign-off read
through the lane's Liberty views in run top-route-04.

2 What the views lose
=====================

A lane's timing view holds one arc from core_clk to each tx data pin and
one from core_clk to tx_clk. At the top the two arcs are derated apart,
late against early. The timer still credits the common path up to the
lane's core_clk pin, but it cannot see that both arcs run through the same
clock buffers inside the lane, so it loses the early and late spread of
that shared branch.

Flat timing without CRPR loses more, since it also drops the credit on the
top's own tree up to the lane pin. The spread at each lane's core_clk pin
(late minus early arrival, 28.9 to 31.5 ps) is what the view run still
credits. Flat timing without CRPR, given back that spread, reproduces the
views within 1.3 ps:

============ ================ ================ ==============
Item         Flat, with CRPR  Flat, without    Views
                              CRPR, plus the   (top-route-04)
                              lane pin spread
============ ================ ================ ==============
tx setup, SS +0.1 ps          -27.3 ps         -28.5 ps
tx hold, SS  +0.1 ps          -27.3 ps         -28.6 ps
============ ================ ================ ==============

3 Path lines of lane 0
======================

The setup path of ``tx_dq[0]`` with CRPR, from ``build/checks/top/ss_func/
tx_paths.txt``. The clock leaves the top's tree at the lane pin at 251.8
ps (early 220.7 ps) and the shared branch ends at the tx leaf buffer::

     9.6   18.6   38.9  251.8 ^ clkbuf_leaf_1_core_clk/Y (BUFx12f_ASAP7_75t_L)
    17.8   26.2   32.8  284.6 ^ u_lane0/clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
    26.9   35.3   33.9  415.9 ^ u_lane0/tx_clock_leaf/Y (BUFx12f_ASAP7_75t_L)
           35.7    2.4  418.3 ^ u_lane0/u_tx.launch_dq_n[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     5.1   18.3   30.8  532.2 v output4389/Y (BUFx5_ASAP7_75t_L)
                        532.7   data arrival time
                 464.8  464.8   clock network delay (propagated)
                 -30.0  434.8   clock uncertainty
                  58.2  493.0   clock reconvergence pessimism
                  40.0  533.0   output external delay
                          0.3   slack (MET)

Without CRPR the same path loses the 58.2 ps line and ends at -58.0 ps
(``build/checks/crpr_off/ss_func/tx_paths.txt``).

The arithmetic for this bit:

* the credit of 58.2 ps is the spread at the point where tx_clk and the
  launch clock part, inside the lane;
* 31.1 ps of it is the spread at the lane's core_clk pin (251.8 late,
  220.7 early), which the view run keeps;
* the other 27.1 ps is the spread on the 164 ps shared branch inside the
  lane (lane pin to the tx leaf), which the view cannot credit;
* so this bit, at +0.3 ps flat, would read 0.3 - 27.1 = -26.8 ps through
  the views. The views' worst bit (``tx_dq[32]``, lane 1) reads -28.5 ps.

The spread on the shared branch is larger than 5% either side of its 164
ps alone (15.6 ps), because the early and late slews differ from the lane
pin on and carry into every stage.

4 Verdict
=========

The tool row for ``pmr_top:slack`` in ``signoff/pending`` stands on this
run: the views' miss is the shared branch's spread, and flat timing of the
same layout, which credits it, meets the window on every bit of every
lane. ``make checks`` repeats this comparison on every layout (the table's
``views`` rows fail if flat timing and the views part by more than 3 ps).
