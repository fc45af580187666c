.. ==========================================================================
.. top-rate-02.rst : sustained read bus rate against read latency
.. ==========================================================================

=======================================================================
top-rate-02: the read stream falls below bus rate above a latency of 46
=======================================================================

1 Question
==========

Top-rate-01 ran 128 reads from an empty tracker and gave one burst every
two cycles up to a read latency of 46 and 2.33 cycles a burst at 60. That
figure includes the filling of the tracker. This record measures the
sustained rate of a read stream at single read latencies from 20 to 100
and the loop of a tracker entry that sets it.

2 Method
========

The runs were made in the simulator on commit fd6fb65, with the bench's own
compile command and a copy of the testbench in place of tb/pmr_tb.sv. The
copy adds one run, the spacing of XREADs and the two other host orders of
section 3, and it is not committed. The run trains the lanes as every bench
run does, writes all 256 latency table words with one latency L, writes
lines 0 to 31 and waits until the queue is empty. It then queues 256 XREADs
to lines 0 to 31 in turn, which the host issues as follows.

* A SEND goes in the first pin cycle that the host rules allow after each
  READY, which is two cycles after the READY's edge and at least two
  cycles after the previous SEND.
* An XREAD goes in any other pin cycle that is at least two cycles after
  the previous XREAD, while fewer than 32 reads are outstanding. An entry
  freed by a SEND at pin cycle s is used from pin cycle s + 1.

The sustained figure is the span from word 0 of burst 64 to word 0 of
burst 256, divided by 192. Above a latency of 46 that span is six whole
loops. The figure from empty is the bench's own count, (last - first + 2)
/ 128 over bursts 1 to 128, as in top-rate-01. Every run compared all 256
bursts with the reference model and ended in BENCH PASS. Seeds 1 and 2 gave
the same figures.

One read of the stream at L 60 (read 64, after the fill) is traced below in
pin cycles and edges.

========================================== ====================
Event                                      Edge
========================================== ====================
XREAD sampled                              21884 (c)
order point                                21944 (c + L)
READY at the pins                          21959 (c + L + 15)
SEND                                       21961 (c + L + 17)
next XREAD, on the freed entry             21962 (c + L + 18)
word 0 of the burst at the tx pins         21967 (c + L + 23)
========================================== ====================

3 Result
========

The measured figures are listed below. READY came L + 15 cycles after its
XREAD and the SEND two cycles after the READY for every read of every run,
so an entry is held for L + 18 cycles. The loop column is the distance from
an XREAD to the 32nd XREAD after it, measured after the fill.

======= ============ ========= =============== ================
Latency Entry held   Loop      Sustained       First 128 reads
======= ============ ========= =============== ================
20      38           64        2.000           2.000
40      58           64        2.000           2.000
46      64           64        2.000           2.000
47      65           65        2.031           2.023
50      68           68        2.125           2.094
60      78           78        2.438           2.328
100     118          118       3.688           3.266
======= ============ ========= =============== ================

Above a latency of 46 the sustained rate is (L + 18) / 32 cycles a burst.
The figure from empty at 60 is 2.328, which is top-rate-01's 2.33. The
figure from empty is lower than the sustained one because its first 32
bursts come at bus rate.

The figures reported by an earlier probe agree at 20, 40, 46 and 50 (2.12
there is 2.125 rounded). Its 2.06 at 47 is the figure of a host that keeps
XREADs on even and SENDs on odd pin cycles, in which the SEND of an odd
latency waits one cycle and the loop is 66 cycles. That stream measured
2.062 here. Its 2.42 at 60 and 3.61 at 100 lie below (L + 18) / 32, which
no whole number of loops can give. The bench's count over a window of 192
bursts gives 2.365 to 2.438 at 60 and 3.406 to 3.688 at 100, depending on
where in the loop the window starts, and both probe figures lie in those
ranges. The probe's stream is not recorded, so this was not traced further.

At odd latencies below 47 the stream of section 2 measures 2.052 at 21 and
2.031 at 41 and 45, because a SEND takes the pin cycle of an XREAD, which
then moves by one. A host that issues the XREAD first and the SEND a cycle
later measures 2.000 at all three. That loss comes from the host's order on
the one command port, not from the tracker.

4 Cause
=======

A read with pin cycle c expires at edge c + L + 2, is picked at c + L + 3
and acts at c + L + 6. Its media read lands six edges later and READY is at
the pins at c + L + 15. The host may SEND at c + L + 17, and the tracker
entry can be taken again by an XREAD at c + L + 18. The 32 entries at one
XREAD every two cycles cover 64 cycles, so the rate holds while L + 18 is
at most 64, which is a latency of 46. Above that the stream moves 32 bursts
in every loop of L + 18 cycles.

5 Not checked
=============

Only media reads were run. A read that forwards from a queued write is READY
3 cycles sooner, so its loop would be L + 15 and the rate would hold up to
49, but no run measured it. Reads mixed with writes, media reads that take
the late bank cycles or are sent back by drains, and the netlists were not
run. The testbench itself still measures the read rate only at latencies of
6 to 10, and the copy used here is not committed.
