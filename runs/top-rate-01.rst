.. ==========================================================================
.. top-rate-01.rst : write bus rate against WL and lane delay
.. ==========================================================================

=======================================================================
top-rate-01: the write stream falls below bus rate above WL + D of 31
=======================================================================

1 Question
==========

The workload run measures 2.00 cycles a write burst at WL 16 with lane
delays of 6 to 8. CTRL.WL runs from 4 to 47 and a lane accepts a delay of
up to 63. This record measures the rate of a stream of XWRITEs, one every
two cycles while the host holds a credit, across WL and LANE_DELAY, and
derives the bound from the RTL.

2 Method
========

The workload_long run (commit c04e0ff) trains every lane at WL 47 with its
skew raised until LANE_DELAY reads 63 on all eight lanes, sends 131
XWRITEs, reads every line back against the reference model and prints the
write burst figure. The other points below were run in the simulator from
a copy of the testbench with the run's WL and delay changed. The loop is
the distance from the first XWRITE of the stream to the 27th, which spends
the first credit again. The timing of one write was traced at WL 47 and
delay 63 (XWRITE at pin cycle 3713).

========================================== ====================
Event                                      Edge
========================================== ====================
XWRITE sampled                             3713 (c)
lane push register                         3717 (c + 4)
due cycle, burst paired in lane 0          3827 (c + 4 + WL + D)
lane report register                       3829
entry selected for its drain               3832 (t)
entry freed                                3839 (t + 7)
rsp_wcredit at the pins                    3842 (t + 10)
next XWRITE that spends the credit         3844 (c + WL + D + 21)
========================================== ====================

3 Result
========

The loop is WL + D + 21 cycles at every point, where D is the largest
LANE_DELAY. The 26 credits cover 52 cycles at one XWRITE every two cycles,
so the rate holds while WL + D is at most 31. Above it the stream sends 26
XWRITEs a loop, in one group at bus rate, and a stream of 131 writes
measures (5 x loop + 2) / 131 cycles a burst.

==== ==== ======= ============ ==================
WL   D    WL + D  Loop         Figure, 131 writes
==== ==== ======= ============ ==================
23   7    30      52           2.00
24   7    31      52           2.00
4    27   31      52           2.00
16   15   31      52           2.00
25   7    32      53           2.04
4    28   32      53           2.04
16   16   32      53           2.04
26   7    33      54           2.08
47   7    54      75           2.88
4    63   67      88           3.37
47   30   77      98           3.76
47   63   110     131          5.02
==== ==== ======= ============ ==================

At WL 47 and D 63 the sustained rate is 131 / 26 = 5.04 cycles a burst,
and the run's figure over five whole loops is 5.02. The whole bench passes
with workload_long in the powerfail run, and the figures give
bench_max_write_burst_cycles = 5.02 against the goal of 2.0.

The read stream was measured in the same way at single latency table
values, with 128 reads and a SEND every two cycles. It keeps 2.00 up to a
latency of 46, and falls to 2.02 at 47, 2.33 at 60 and 6.90 at 255,
because the 32 tracker entries then no longer cover the read loop. The
workload run measures read throughput at latencies of 6 to 10.

4 Verdict
=========

At WL 47 and D 63 the rate needs 66 WPQ entries (131 cycles at two cycles
an entry). The flush limit of 64 cycles allows at most 26, and returning
the credit earlier would be a new feature that still holds the entry for
WL + D. The miss is listed with its condition, and the RTL is unchanged.

Not checked: workload_long ran at seeds 1 and 2 in the simulator and at
seed 1 in the sign-off bench. The sweep points and the read latencies
were run from a copy of the testbench that is not committed.
