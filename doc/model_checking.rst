.. ==========================================================================
.. model_checking.rst : Murphi models of the ordering protocol
.. ==========================================================================

=========================
Ariege-PMR model checking
=========================

The read path of Ariege-PMR orders every XREAD against the writes in the
write-pending queue (WPQ), the drains to the media banks and the power-fail
flush. These rules were checked with two Murphi models before the read
path's RTL was written. The message model takes each command, burst report,
lookup, drain and bank access as one atomic step, in every order. The
pipeline model steps the control core one core_clk cycle at a time, with
the tables and latencies of the Ariege-PMR specification, section 3.

1 Models
========

1.1 Sizes
---------

Both models stop at the smallest size at which requests collide on one
line, one WPQ entry, one RR entry and one bank. Their sizes and runs are
listed below. The run times are for two verifier threads.

========= =========================== ========== ===== ======= == ===== ========= ========
Model     File                        Step       Lines WPQ     RR Lanes States    Run time
========= =========================== ========== ===== ======= == ===== ========= ========
messages  model/murphi/pmr_messages.m message    2     3       1  2     1,633,063 81 s
pipeline  model/murphi/pmr_pipeline.m core cycle 2     2       1  2     825,252   130 s
========= =========================== ========== ===== ======= == ===== ========= ========

Each model has two tracker entries, and the read ID is the tracker index.
In the pipeline model both lines lie in one bank, so that every drain and
media read compete for the same bank cycles.

1.2 Host
--------

The host is free within the rules of the Ariege-PMR interface datasheet,
section 1. It spends a credit for each XWRITE, keeps at most two reads
outstanding, sends SEND only for a READY that it has not yet consumed and
may withhold SEND for any time. In the pipeline model it sends at most one
XWRITE and one SEND every two cycles. Every burst is reported on every
lane as landed, failed by CRC or missing, and power-fail can come at any
step.

1.3 Data
--------

Data is tracked by marking one write at a time. A write may be marked
only when no copy of an earlier marked write is left in the queue, the RR
entries, the media or a pending result. A read is then right when it
returns the marked value exactly when the marked write is the one that it
must return. Since the models never look at data, one marked write suffices
to catch a read that returns any other write. In the message model a burst
that fails its CRC leaves a third value (GARBAGE) in its entry.

1.4 Pipeline timing
-------------------

The pipeline model counts cycles of the control core. Commands reach it
through the same fixed pipeline, so each command is taken at its decode
cycle. The latencies used are listed below.

=================================== =============================================
Event                               Cycle
=================================== =============================================
XWRITE decoded, entry allocated     a
burst reported, lane 0 and lane 1   a+2 and a+3
order point of a read               any cycle after its XREAD, one a cycle
lookup of a staged read             x, one read a cycle
forward copy written to RR          x+2
media read at the bank              first two free bank cycles after x
media word written to RR            bank cycle + 3
drain selected                      t, one every two cycles
drain bank writes                   t+5 (word 0) and t+6 (word 1)
SEND popped from the release queue  d
RR words read for the tx pins       d+2 and d+3
RR entry allocated again            from d+2
flush start                         4 cycles after pwr_fail rises at the pin
=================================== =============================================

The bank table covers the current cycle and the next eight, which is
enough for one media read behind three drains.

2 Properties
============

The properties below are checked in every reachable state, or at the step
named. A message or report that the state does not expect stops the model
with an error.

=========== ===================================================================
Property    Check
=========== ===================================================================
Ownership   Every credit is held by the host, by a valid WPQ entry or by the
            return queue, and the host never receives a credit beyond
            WPQ_DEPTH. Every burst expected on a lane belongs to a valid
            entry that has no report from that lane (message model). Every
            busy RR entry has
            exactly one staged read, and no two staged reads share an entry.
Data        Each RR word read for SEND equals the newest good write to the
            line sampled before the read's order point, or else the media.
            A drained or forwarded entry holds its own write on every lane.
            When no entry waits to drain, the media hold the newest good
            write of each line. No media read returns one old and one new
            word (pipeline model).
Order       READY is raised once, only for a read that the host waits for.
            The release queue holds each released read once, and SEND takes
            its head. No read is released while a write that it may still
            return is neither landed nor dropped. The writes of a line reach
            the bank oldest first.
Flush       The last bank write of the flush ends within 4 + 2 + 5 + 2N
            cycles of the pwr_fail rise, N being the entries landed on every
            lane when the flush starts (pipeline model).
No deadlock From every reachable state the block can still come to rest,
            with every credit returned and no read outstanding, while the
            host goes on sending SEND. After power-fail the flush can always
            finish. Both are checked as one Rumur liveness property.
=========== ===================================================================

The unexpected messages are a burst report for a free entry or a second
report on one lane, READY for a read that the host does not wait for, a
credit beyond WPQ_DEPTH, an XREAD whose ID the tracker still holds, and an
XWRITE that finds no free entry although the host had a credit.

3 Findings
==========

3.1 Flush behind a drain hold
-----------------------------

A write younger than a waiting read's order point is held from draining
until that read is staged. From the synchronized pwr_fail no read is
staged, so a read that waits at that moment keeps its hold and the held
write is never drained. The message model found this as a liveness
failure. In the shortest case a read of line A passes its order point but
cannot stage because the only RR entry is busy, a write to A lands and is
held, and pwr_fail rises. The flush never ends and the write is lost.

The fix is that the flush ignores every hold. From the synchronized
pwr_fail no read is staged and no READY or credit is given, so the held
writes can no longer reach a read. Writes of one line still drain oldest
first. The Ariege-PMR specification, section 2.9, states this rule.

3.2 Drain of writes to one line
-------------------------------

The plan's drain scheduler waits until every older entry of the same line
has gone. An older entry goes only at its second bank write, so two writes
to one line drain seven cycles apart instead of two. The pipeline model
found this as a flush over budget. With two landed writes to one line when
the flush starts, the second is selected only after the first is freed,
and its bank writes fall past the 4 + 2 + 5 + 2N limit. With 24 entries of
one line the flush would take about 170 cycles.

The fix is that an entry may be selected once every older, valid, not
dropped entry of its line is already selected. The drain pipeline keeps
its order to the bank, so the media still take the writes of a line
oldest first. With this rule the longest flush in the pipeline model ends
9 + 2N cycles after the pwr_fail rise, two cycles inside the limit. The
model fails with a limit of 8 + 2N.

4 Decisions
===========

The rules below were fixed for the models where the plan left a choice
open. The order mask also replaces the plan's sequence number, which fails
when a read waits while the number wraps. The Ariege-PMR specification
states these rules.

================ ==============================================================
Subject          Rule
================ ==============================================================
Order point      At expiry the tracker takes a mask of the WPQ entries valid in
                 that cycle. A bit is cleared when its entry is freed. A write
                 allocated in the expiry cycle does not count for the read.
Lookup           The newest entry in the mask with the read's line that is
                 valid and not dropped is taken, landed or not. A read that
                 waits for an unlanded entry holds no RR entry.
RR allocation    An RR entry is taken at the lookup that gives a forward copy
                 or a media read.
Drain hold       A write is held by every read of its line whose order point
                 is at or before the write's allocation cycle and that is not
                 yet staged. The hold ends at the read's lookup.
Drain selection  One entry every two cycles, landed, not dropped and not held,
                 with every older entry of its line already selected, and with
                 bank cycles t+5 and t+6 free. Dropped entries never block it.
Draining entry   It stays visible to the lookup up to its second bank write and
                 is freed in that cycle.
Freeing          An entry is freed when every lane has reported it and it is
                 drained or dropped. Its credit is returned afterwards.
Media read       It takes the first two free cycles of its bank after the
                 lookup, which need not be adjacent.
RR reuse         An RR entry popped in cycle d is allocated again from d+2.
Flush start      Entries not landed on every lane are dropped. A media read
                 whose first word has been read finishes, and the others are
                 cancelled with their bank cycles.
================ ==============================================================

The drain hold can end at the lookup, not when the data is in the RR
entry, because a media read reserves both of its bank cycles at the lookup
and a drain selected later can only take later cycles. The message model
has no bank table, so there the hold ends when the data is in the RR entry.

5 Fault switches
================

Each model has switches that remove one rule of the contract. They are
false in the models, and the faults target sets each in turn and expects an
error. The switches and the errors found are listed below.

========= =================== ========================================= ==================================
Model     Switch              Rule removed                              Error found
========= =================== ========================================= ==================================
messages  FAULT_EARLY_FREE    dropped entry held until every lane       burst expected for a freed entry
                              reported
messages  FAULT_NO_HOLD       drain hold                                wrong data at SEND
messages  FAULT_KEEP_MASK     mask bit cleared on free                  wrong data at SEND
messages  FAULT_HIDE_DRAINING draining entry visible to the lookup      wrong data at SEND
messages  FAULT_FLUSH_HOLD    holds ignored by the flush                flush never ends
pipeline  FAULT_HIDE_EARLY    visible up to the second bank write       one old and one new word
                              (hidden from t+3)
pipeline  FAULT_HOLD_LATE     hold for a read expiring in the           one old and one new word
                              allocation cycle
pipeline  FAULT_NO_HOLD       drain hold                                one old and one new word
pipeline  FAULT_DRAIN_GONE    selection behind an older selected entry  flush over budget
========= =================== ========================================= ==================================

Every counterexample is a directed case of the bench run ordering, or of
the run powerfail for the flush cases. Note that a read whose lookup no
longer sees an entry selected for drain at t, from cycle t+3 on, takes the
bank cycles t+4 and t+7, so it returns word 0 from before the drain and
word 1 from after it. With the entry hidden from t+4 on, the pipeline model
passes, because t+5 and t+6 are already reserved and the read follows the
drain. The rule of section 4 keeps two cycles of margin over this.

6 Limits of the models
======================

The models leave out the parts below, which the bench covers.

* Training, resets, APB and the latency table are not modelled. The order
  point may come at any cycle after its XREAD, which covers every latency.
* Every lane keeps a constant latency, and the lane FIFO is not modelled.
  A burst displaced on one lane by exactly the distance to another write's
  due cycle would be paired with that write with a good CRC, because the
  CRC does not cover the entry.
* EXTRA alerts are left out, since they change no state.
* The message model has no timing and no bank. A drain write and a media
  read move a whole line in one step.
* In the pipeline model the bursts are reported at fixed delays of two and
  three cycles after allocation, at most one order point falls in a cycle,
  and the flush starts only at the late edge of the synchronizer. The media
  and the RR entry hold one value for all lanes, and each lane is checked
  at drain and at forward copy. The forward copy takes its data at the
  lookup. The host may send SEND in the cycle after READY, which is earlier
  than the port allows.
* The tx launch and everything after the RR read are not modelled.

7 Running
=========

The models run outside CI, with ``make model`` at the top or
``make -C model/murphi``. Rumur comes from the Debian package rumur. Its C
output is compiled with ``gcc -O2 -mcx16``, and unused record fields are
undefined in the models so that idle entries do not multiply the states.
Both models take about four minutes together on two threads (THREADS sets
the count), and the logs and traces are written to build/murphi.
``make -C model/murphi faults`` runs the nine fault switches in about five
minutes and fails if any of them passes.
