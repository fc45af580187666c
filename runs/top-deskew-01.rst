.. ==========================================================================
.. top-deskew-01.rst : the tx port buffer options, measured on the step A top
.. ==========================================================================

=====================================================================
top-deskew-01: what each tx port buffer does to a bit's window
=====================================================================

1 Run
=====

Step A of release 1.1 gave the lane's tx launch flops, tx clock gate and tx
port buffers, and the top's 304 tx port buffers, the SLVT flavour at their
sizes (commit 0da2af4, whose first layout carried the deskew rule of release
1.0). The deskew stage of release 1.0 then made a bit's BUFx3 port buffer a
BUFx5 when its setup slack exceeded its hold slack by 3.3 ps, the cost that
was measured for the LVT pair. On the SLVT top it moved 280 of the 296 bits,
and flat timing at SS read -0.0 ps of setup and +4.8 ps of hold: the SLVT
BUFx5 costs a bit 7.9 ps of setup, more than twice the LVT figure, so the
bits overshot.

To measure the options, a copy of the deskew stage gave every tx port buffer
of lane N one candidate, N = 0 to 7, on a copy of the repaired top
(``eco.odb`` of that layout), and flat timing at SS and FF timed the result
against the same top with every port buffer a BUFx3 SLVT (the deskew's own
input tables). Each lane's 37 bits moved by the same amount within 0.05 ps.

2 Result
========

Change of a bit's slack in ps against the BUFx3 SLVT, at the less
favourable end of the lane:

============ ======== ======== ======== ========
Buffer       SS setup SS hold  FF setup FF hold
============ ======== ======== ======== ========
BUFx2 SLVT   -3.8     +4.0     -2.1     +1.8
BUFx3 LVT    -4.7     +3.8     -1.5     +1.4
BUFx4 SLVT   -7.1     +4.8     -3.9     +3.6
BUFx5 LVT    -7.9     +5.0     -3.0     +2.9
BUFx5 SLVT   -7.9     +5.0     (none)   (none)
BUFx4 LVT    -13.4    +9.2     -5.5     +5.2
BUFx4f SLVT  +1.1     -1.3     +0.5     -0.5
BUFx6f SLVT  +3.0     -3.2     +1.3     -1.3
BUFx3 RVT    -12.7    +10.1    -3.7     +3.6
============ ======== ======== ======== ========

The BUFx5 SLVT was not timed at FF.

Before the deskew the bits had 7.4 to 10.8 ps of setup and 2.1 to 4.9 ps of
hold at SS, 5.0 to 8.0 and 16.7 to 19.1 ps at FF: a balance of 2.5 to 8.7
ps towards setup, which the BUFx2 SLVT and the BUFx3 LVT halve.

3 Decision
==========

The deskew stage takes a list of options (``tx_deskew_options`` in the
top's settings), each with these four changes rounded towards the less
favourable side, and gives each bit the option that leaves the largest of
its four smallest slacks, from flat timing of the repaired top at SS and at
FF; it keeps the BUFx3 SLVT unless an option gains more than 0.3 ps. RVT is
left out, since the tx branches are to be LVT or SLVT. On the step A layout
187 bits took the BUFx3 LVT and 32 the BUFx2 SLVT, and flat timing read
+4.1 ps of setup and +3.7 ps of hold at SS and +4.1 / +18.1 ps at FF on the
tx window, against -0.0 / +4.8 ps with the old rule.
