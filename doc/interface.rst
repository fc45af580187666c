.. ==========================================================================
.. interface.rst : ports, registers and timing of both levels
.. ==========================================================================

==========================================
Ariege-PMR interface datasheet
==========================================

Ariege-PMR answers a host as an NVDIMM-P module. This datasheet gives
every port and register of the top (pmr_top) and of the byte lane
(pmr_lane), the cycle relations between them, and the outcome wherever
two requests can meet on one address or resource. Cycle numbers count
core_clk rising edges. "Pin cycle" is the edge at which a top input is
sampled by its input register.

1 Top ports
===========

1.1 Port list
-------------

The top's ports are listed below by interface. Lane i uses bits 32i to
32i+31 of rx_dq and tx_dq, and bits 4i to 4i+3 of rx_dbi_n, rx_crc,
rx_frame and tx_dbi_n.

============== ===== ======== ============ ===================================
Port           Dir   Width    Clock        Function
============== ===== ======== ============ ===================================
core_clk       in    1                     core clock, 1.067 GHz
core_rst_n     in    1        async        core reset, active low
apb_clk        in    1                     APB clock, 100 MHz
apb_rst_n      in    1        async        APB reset, active low
cmd_valid      in    1        core_clk     command present
cmd_op         in    2        core_clk     0 NOP, 1 XREAD, 2 XWRITE, 3 SEND
cmd_addr       in    9        core_clk     line address (XREAD, XWRITE)
cmd_id         in    8        core_clk     read ID (XREAD)
rsp_ready      out   1        core_clk     READY pulse for one read
rsp_id         out   8        core_clk     ID of the ready read, zero when idle
rsp_wcredit    out   1        core_clk     one write credit returned
rsp_alert      out   1        core_clk     one error event
pwr_fail       in    1        async        power-fail request, level
pwr_flush_done out   1        core_clk     flush complete, held to reset
apb_paddr      in    12       apb_clk      byte address
apb_psel       in    1        apb_clk
apb_penable    in    1        apb_clk
apb_pwrite     in    1        apb_clk
apb_pwdata     in    32       apb_clk
apb_prdata     out   32       apb_clk
apb_pready     out   1        apb_clk
apb_pslverr    out   1        apb_clk
rx_clk         in    8        own          forwarded rx clock of lane i
rx_rst_n       in    8        async        rx reset of lane i, active low
rx_dq          in    256      rx_clk[i]    DQ[7:0] of lane i over four UI
rx_dbi_n       in    32       rx_clk[i]    DBI of lane i, one bit a UI
rx_crc         in    32       rx_clk[i]    burst CRC, one bit a UI
rx_frame       in    32       rx_clk[i]    first word of a burst, one bit a UI
tx_clk         out   8        core_clk     forwarded tx clock of lane i
tx_dq          out   256      tx_clk[i]    read data of lane i over four UI
tx_dbi_n       out   32       tx_clk[i]    DBI of lane i, one bit a UI
tx_valid       out   8        tx_clk[i]    both words of a read burst
scan_clk       in    1                     shift clock
scan_mode      in    1        static       scan mode
scan_en        in    1        scan_clk     shift enable
scan_in        in    40       scan_clk     chain inputs
scan_out       out   40       scan_clk     chain outputs
============== ===== ======== ============ ===================================

Chains 4i to 4i+3 of scan_in and scan_out belong to lane i, and chains
32 to 39 to the top's own logic. In the RTL the scan outputs are tied low;
the chains are stitched after placement. In the layout each scan_out shows
the last flop of its chain, which may hold no reset value, so scan_out is
defined only while scan_mode is high.

1.2 Word format at the lane pins
--------------------------------

Each lane pin carries four UI per core cycle. In one cycle, bits
8u+7 to 8u of the lane's 32-bit DQ word are byte DQ[7:0] of UI u
(u = 0 to 3, UI 0 first on the wire), and bit u of each four-bit group
belongs to UI u. A 64-byte line is one burst: eight bytes on each lane,
in two consecutive words. Word 0 carries bytes 0 to 3 of the lane's
slice, word 1 bytes 4 to 7. Byte k of the line's lane-i slice is byte
8i+k of the line.

rx_frame is high in all four UI of word 0 and low in word 1 and while
idle. DBI is DC balancing per UI: a byte that would have more than four
zero bits is sent inverted with dbi_n low. The receiver inverts a byte
whose dbi_n is low; the transmitter applies the rule to every read byte.

The burst CRC is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial
value 0, no final inversion, over the 72 bits D[71:0] as sent on the wire
(before DBI decoding). D[31:0] is DQ word 0, D[63:32] DQ word 1,
D[67:64] dbi_n of word 0 and D[71:68] dbi_n of word 1. Bits are taken
D[0] first, each by ``fb = crc[7] ^ d; crc = {crc[6:0], 1'b0} ^ (fb ? 8'h07 : 8'h00)``.
CRC bit j travels on rx_crc UI (j mod 4) of word (j div 4), so word 0
carries crc[3:0] and word 1 carries crc[7:4].

The tx side sends no CRC. While tx_valid is low, tx_dq is zero and
tx_dbi_n is all ones.

1.3 Commands
------------

Commands take effect in the order of their pin cycles. Every command
passes the same fixed pipeline to the control core. A core_clk output
changes at a core edge, and the rules below date an output event (a READY
or a credit pulse) by that edge, called edge e.

========= ===================================================================
cmd_op    Action
========= ===================================================================
NOP (0)   none; cmd_valid low has the same effect
XREAD (1) allocates a tracker entry for ID cmd_id and line cmd_addr, with
          latency L from the latency table word cmd_addr[8:1]
XWRITE(2) spends one write credit and allocates a WPQ entry for line
          cmd_addr; its burst arrives WL cycles later on every lane
SEND (3)  returns the oldest released read on all eight lanes
========= ===================================================================

An XREAD with pin cycle c has its order point at pin cycle c + L, where L
is bits [7:0] of its latency table word, taken as 4 when smaller. It
returns the newest write to its line whose pin cycle is less than c + L
and whose burst landed without error on all eight lanes (the newest
"good" write). If there is none, it returns the media contents as they
were before any such write. A write that is dropped never reaches the
media and is never returned.

READY (rsp_ready high, rsp_id the read's ID) is raised once for each read,
at some cycle after its order point, when its line is held in all eight
lanes' read-return (RR) entry. READYs may come in any order and at most one
a cycle. When an RR entry is free, no other read is expired and
waiting, and the read's newest write has landed (or there is none and no
drain holds its bank), its READY is raised within 20 cycles of its order
point. Among expired reads that wait for an RR entry, none waits for more
than 32 others to be staged before it. The reads whose READY has been raised form the release queue, in
READY order.

A SEND with pin cycle s returns the read at the head of the release queue.
Word 0 of its burst is at the tx pins from edge s+6 to s+7 and word 1 from
s+7 to s+8, with tx_valid high on all eight lanes. The host sends at most
one SEND every two cycles. The read's tracker entry is then free, and its
ID may be used again by an XREAD with pin cycle s+1 or later. The host
never reuses an ID that is outstanding, and never sends two XWRITEs or
two SENDs less than two cycles apart; the outcome of breaking these host
rules is not defined.

1.4 Write credits and write bursts
----------------------------------

After core reset the block grants WPQ_DEPTH credits (26), one rsp_wcredit
pulse a cycle, starting within 16 cycles of the reset release. The
register ID gives WPQ_DEPTH as well. Each XWRITE spends one credit. A
credit returned by an rsp_wcredit pulse that rises at edge e can be spent
by an XWRITE with pin cycle e+1 or later. An XWRITE has a credit when the
pulses that rose before its pin cycle outnumber the XWRITEs taken since
core reset. When a WPQ entry is freed (drained, or dropped and past its
burst on every lane), one rsp_wcredit pulse returns its credit; pulses are
at most one a cycle, and waiting credits are returned in later cycles.

The burst of an XWRITE with pin cycle c starts (word 0, rx_frame high) at
the rx pins of every lane in rx cycle c + WL, where WL is CTRL.WL and the
rx cycle is the rx_clk edge that the training write defined for that lane
(section 1.6). The host sends at most one XWRITE every two cycles, so
bursts do not overlap.

In a stream of XWRITEs alone, the credit of an XWRITE with pin cycle c
returns with a rsp_wcredit pulse from edge c + WL + D + 19, where D is the
largest LANE_DELAY of the eight lanes. For a host that sends the next
XWRITE at pin cycle e+2, one XWRITE every two cycles can therefore be
sustained only while WL + D is at most 31. Beyond that such a host can
send 26 XWRITEs in every WL + D + 21 cycles, which is 5.04 cycles a burst
at WL 47 and LANE_DELAY 63. A host that sends it at pin cycle e+1 gains
one cycle a loop.

A write is dropped, with one rsp_alert pulse and its credit returned, when
on any lane:

* its burst has a CRC error (ALERT.CRC),
* no word 0 arrives in its expected cycle (ALERT.MISSING),
* the lane is untrained or in reset at its expected cycle, or when the
  XWRITE is sampled (ALERT.LANE).

A word 0 in a cycle in which no burst is expected is discarded and sets
ALERT.EXTRA. rsp_alert gives one pulse for each core cycle in which any
trained lane discards a word 0, so a burst that is extra on several lanes
gives one to eight pulses, depending on their skew. A word counts as word 0
only when rx_frame is high in all four UI, and the word after a word 0 is
its word 1, whatever its frame bits. A bit error in rx_frame during word 0
therefore hides the burst, so its write is dropped with ALERT.MISSING and
the lane is held (section 1.6).

A burst is paired with whichever write is due on its lane in the cycle in
which its word 0 arrives, and the CRC covers the data but not the entry.
The top therefore holds a lane once it has reported a missing burst or
an extra one (section 1.6), and from then on every write that expects a
burst on that lane is dropped with ALERT.LANE. In the two cases below a
misplaced burst is caught in this way before it can land in another
write.

* A burst that arrives late leaves its own write with a MISSING drop. The
  hold takes effect before the lane reports the later write in whose due
  cycle the burst arrives, so that write is dropped with ALERT.LANE.
* When the bursts of a lane all arrive early, the first of them comes with
  no burst due and gives an EXTRA alert. The hold takes effect before the
  lane reports the earlier write in whose due cycle the next one arrives.

One case is not detected. A burst that arrives early, in the due cycle of
an earlier write whose own burst is absent on that lane, is paired with
that write with a good CRC and no alert, and that write lands with the
wrong bytes on the lane. It cannot be told from wrong data sent for that
write. The MISSING drop of the burst's own write then holds the lane. The
host must not send a misplaced burst.

A dropped entry stays allocated, and its credit is held, until its
expected burst cycle has passed on every lane. Landed and error reports
for it are ignored meanwhile, so a late burst can never land in a new
write that reuses the entry.

1.5 Error cases at the command port
-----------------------------------

Each of the commands below is ignored, with one rsp_alert pulse and its
ALERT bit set.

=============================================== ===========================
Command                                         ALERT bit
=============================================== ===========================
XWRITE without a credit                          CREDIT
XREAD with 32 reads outstanding                  TRACKER
SEND with the release queue empty                SEND
=============================================== ===========================

An XWRITE that is ignored for lack of credit is not pushed to the lanes.
It is ignored even while a WPQ entry is free whose credit pulse has not
yet risen, and that entry's credit is returned once. If the host still
sends its burst, every lane sees a word 0 with no burst due and raises
ALERT.EXTRA, so every lane is held (section 1.6).

1.6 Training
------------

Each lane finds its word boundary (bit slip of 0 to 3 UI) and measures
its latency. Training runs in two steps.

1. Slip search. It starts at each lane's rx reset release and core reset
   release, and on all lanes at a write of TRAIN.START. The host sends the
   training pattern back to back: bursts whose byte in UI k of the burst
   (k = 0 to 7) is 0xA0 + k, with rx_frame high in UI 0 to 3 and low in
   UI 4 to 7, dbi_n high and rx_crc low. The lane tries each slip in turn
   and locks on the first at which eight bursts in a row match on frame
   and DQ. TRAIN.LOCKED(i) is then set. The slip k (LANE_SLIP) is the UI
   of a raw rx word in which a burst's UI 0 arrives, so a stream that is
   late by k UI against the rx clock locks at slip k. A slip is tried for at most 32
   cycles, so every lane locks within 256 cycles of pattern.
2. Latency. Software sets CTRL.MEASURE. The host sends idle (frame low)
   for at least 8 cycles, then one ordinary XWRITE, the training write,
   with its burst WL cycles later. Each locked lane pairs the first word 0
   that follows the idle with it, records the delay beyond WL (LANE_DELAY),
   and sets TRAIN.TRAINED(i). When UI 0 of the training burst is captured
   by the first rx_clk edge after core edge c + WL, where c is the training
   write's pin cycle, LANE_DELAY is 6 at every rx clock phase, plus one for
   each whole cycle of further delay. The lanes are not trained when the
   training write is sampled, so it is dropped with one rsp_alert pulse
   and ALERT.LANE, and its credit comes back. Software then clears
   CTRL.MEASURE and ALERT.

A lane that is not trained discards its rx words. A lane loses training at
its rx reset, at core reset, at TRAIN.START, and when its FIFO loses its
fill level (an rx clock that stops, for example). A FIFO loss keeps LOCKED
and LANE_SLIP, so the latency step alone trains the lane again. An event
that takes training from a lane during the latency step ends its
measurement, so the lane stays untrained until the next latency step. The
training write is then dropped with ALERT.LANE as usual, and ALERT.CRC can
be set as well when a FIFO loss falls between word 0 and word 1 of the
training burst. TRAIN.LOCKED(i) reads 0 from TRAIN.START until lane i locks
again.
TRAIN.START does not prime the FIFOs again, and the latency step measures
each FIFO as it stands.

An rx clock that misses or gains too few edges for a FIFO loss leaves the
lane trained, but its bursts then arrive early or late, so its next write
holds it. Software retrains such a lane with its rx reset or TRAIN.START,
followed by both steps.

Apart from the training write, the host must send no XWRITE until TRAINED
reads all ones.

A trained lane is held when it reports a missing burst (MISSING) or
raises an extra one (EXTRA), because such a lane may pair a misplaced
burst with the wrong write (section 1.4). A CRC error or a LANE report
does not hold a lane. The events that set and release the hold of lane i
are listed below.

================================================= ========================
Event                                             Hold of lane i
================================================= ========================
MISSING report or EXTRA alert from lane i, after  set
lane i's settling window, with every lane trained
for more than LANE_DELAY(i) core cycles
the same event inside lane i's settling window    unchanged
the same event within LANE_DELAY(i) core cycles   unchanged
after the last lane is trained
the same event while any lane is untrained        unchanged
latency step (CTRL.MEASURE and a training write)  unchanged
TRAIN.START                                       released, on every lane
rx reset of lane i                                released
core reset                                        released, on every lane
lane i's FIFO loses its fill level                released
rx reset or FIFO loss of another lane             unchanged
================================================= ========================

Each lane has a settling window, which covers writes that were pushed to
the lane before it had measured its delay. Such a write reports MISSING
once the lane is trained, and its burst then raises ALERT.EXTRA. The
window of lane i opens when lane i loses training and ends 128 core
cycles after the last lane is trained. A lane that stays trained while
another lane trains again keeps its window closed, because the writes
pushed to it meanwhile are due in the usual cycles. A held lane counts as
trained here.

While any lane is untrained no event holds a lane. During one lane's slip
search the host may send the training pattern on every lane, and each
pattern burst raises ALERT.EXTRA on every trained lane. No XWRITE lands
while a lane is untrained, so no misplaced burst can land then either.
Pattern bursts that the host sent before the training write can reach
lane i's FIFO until LANE_DELAY(i) core cycles after the last lane is
trained, so lane i can be held only once that many cycles have passed. A
write sampled after TRAINED reads all ones reports later still, so a
misplaced burst of such a write holds its lane at every pair of lane
delays that the measurement accepts.

After TRAIN.START or core reset every window is open, so no lane is held
until 128 cycles after the last lane is trained. After the rx reset or
FIFO loss of lane i, each other lane can be held again once lane i is
trained and that lane's own LANE_DELAY has passed, and lane i itself 128
cycles after it is trained.

A held lane behaves as follows.

* Every write report from the lane counts as a LANE report, whether the
  burst landed, had a CRC error or was missing. The write is dropped with
  one rsp_alert pulse and ALERT.LANE, and its credit is held until its
  burst cycle has passed on every lane, as for an untrained lane.
* TRAIN.TRAINED(i) reads 0 and TRAIN.HELD(i) reads 1. An XWRITE sampled
  while any lane is held is therefore dropped with ALERT.LANE.
* The lane is still trained inside. It keeps its rx words, pairs bursts,
  and raises ALERT.EXTRA for a word 0 with no burst due.
* Reads and SENDs are not affected.

A held lane is released only when it loses training. Software releases it
with TRAIN.START or with the lane's rx reset, followed in either case by
both training steps. The latency step alone leaves it held, because a
held lane is trained inside and does not measure its delay again.

1.7 Power fail
--------------

pwr_fail is asynchronous and is sampled by a two-flop synchronizer. From
the cycle in which the synchronized level is high, the block takes no
command, starts no media read, stages no read, lets at most one read
already at a bank finish, drops every WPQ entry that waits for its burst,
and drains every landed entry to the media, back to back. Waiting reads
are abandoned, so the drain hold of section 1.9 no longer applies; writes
to one line still drain oldest first. pwr_flush_done rises after the
last media write and stays high until core reset. The flush of N landed
entries ends at most 4 + 2 + 5 + 2N cycles after the first edge at which
pwr_fail is high, so a full queue of 26 is flushed within 63 cycles.
From the synchronized pwr_fail on, no READY, credit or alert is given,
and the entries dropped by the flush raise no alert. The flush is final:
pwr_fail falling again changes nothing, and only core reset returns the
block to normal, with the media contents kept. If pwr_fail is still high
when core reset ends, the flush starts again at once. One rsp_wcredit
pulse may come first, no command is taken, and pwr_flush_done rises within
8 cycles of the release.

1.8 Resets
----------

Each reset is asserted asynchronously and released through a reset
synchronizer in every partition. No port accepts a transfer while the
logic behind it is in reset.

=========== =========== ================================================
Reset       Minimum     Effect of this reset alone
=========== =========== ================================================
core_rst_n  48 core     commands ignored, tracker, WPQ, RR and credits
            cycles and  cleared, every lane's training lost, its hold
            4 apb_clk   released and its rx words discarded, pending APB
            cycles      access ended as in section 1.9; the media keep
                        their contents
apb_rst_n   4 apb_clk   APB slave and the APB side of the handshake
            cycles      cleared; a register access that the core side
                        has taken completes, a table access that still
                        waits for the table is dropped, and either
                        answer is discarded; registers and lane holds
                        are kept
rx_rst_n[i] 16 core     lane i's rx logic and FIFO cleared, its training
            cycles      lost and its hold released; writes that expect a
                        burst on lane i are dropped with ALERT.LANE;
                        other lanes run on, and lane i's settling
                        window of section 1.6 opens
=========== =========== ================================================

A logic path that spans two domains (lane FIFO, training status, APB to
core handshake) is cleared when either domain's reset is asserted. The
assertion is synchronized into the domain that keeps running and applied
there as a synchronous clear, so that running logic never sees an
asynchronous change. The path is released only when both domains are out
of reset. The minimum lengths above include these synchronizers.

The first command after core reset may have pin cycle e+1, where e is the
edge at which the first rsp_wcredit pulse rises. The first APB access
after apb_rst_n may start at the first apb_clk edge after its release.

1.9 Requests that meet
----------------------

The outcomes below hold wherever two requests meet on one address or
resource.

========================================= ===================================
Case                                      Outcome
========================================= ===================================
XREAD and XWRITE to one line              the write counts for the read when
                                          its pin cycle is less than the
                                          read's order point
two XWRITEs to one line                   the later pin cycle is newer; the
                                          media end with the newest good one
read whose newest write has not landed    the read waits for it; READY later
read whose newest write is dropped        the read takes the next older good
                                          write before its order point, or
                                          the media
drain and read on one bank                a drain reserves its two bank
                                          cycles at selection; a media read
                                          takes the next two free cycles;
                                          the result is as above in any case
drain of a line while a read waits        a write younger than a waiting
                                          read's order point is not drained
                                          until that read's data is in its
                                          RR entry
drain in flight and read of its line      the entry stays visible to the
                                          lookup until its second bank
                                          write; the read takes it
APB table write and XREAD of that word    an XREAD sampled after the write's
                                          pready uses the new L; one sampled
                                          during the access uses either
two READYs in one cycle                   never; the arbiter takes one
SEND and a READY in one cycle             a SEND takes a read whose
                                          rsp_ready rose at edge e only when
                                          its pin cycle is e+2 or later
credit return and XWRITE in one cycle     independent; the XWRITE spends the
                                          returned credit only from the pin
                                          cycle that section 1.4 gives
core reset during an APB access           pslverr unless the core performed
                                          the access first (below)
APB access during core reset              performed or pslverr by the
                                          release time (below)
rx reset of a lane mid-burst              that write is dropped (LANE)
core reset mid-burst                      the burst is discarded; after
                                          release no XWRITE takes it
core reset during a drain                 the line in the media reads as it
                                          was, as written, or with only its
                                          first word written (a drain writes
                                          a line in two accesses)
pwr_fail during a SEND                    the SEND in progress completes
========================================= ===================================

An APB access and a core reset meet by the rules below. Edge 0 is the
first apb_clk rising edge at which apb_psel and apb_penable are both high,
and edge n is the nth rising edge after it.

* When core_rst_n has been low since 2 apb_clk cycles before edge 0, the
  access waits for the core. It is performed, and ends without pslverr,
  when core_rst_n rises at least 2 core_clk cycles before edge 4. When
  core_rst_n rises at edge 4 or later, the access ends with pslverr. A
  release in the last 2 core_clk cycles before edge 4 can give either
  outcome.
* When core_rst_n falls later, the access ends with pslverr unless the core
  performed it before the reset, in which case it ends without pslverr. It
  ends with pslverr whenever core_rst_n falls before edge 0.

An access that ends with pslverr reads zero and has no effect, and an
access that takes effect ends without pslverr. A register written just
before a core reset returns to its reset value with the reset, while a
latency table word keeps the value written.

2 Registers
===========

The APB3 slave answers 32-bit accesses at the byte addresses below.
Every access, table and registers alike, crosses to core_clk and back,
so apb_pready rises a few apb_clk cycles after the setup phase. A table
access also waits while XREADs arrive back to back, refused ones included,
and is answered a few apb_clk cycles after the first cycle without one. An
access to an unlisted address (an unaligned one included) ends with
pslverr, reads zero and writes nothing. An access that meets a core reset
ends as section 1.9 gives.

=========== ============ ==== ============================================ ==========
Address     Name         Type Fields                                       Reset
=========== ============ ==== ============================================ ==========
0x000       ID           RO   [31:8] 0x504D52, [7:0] WPQ_DEPTH             0x504D521A
0x004       CTRL         RW   [5:0] WL (4 to 47), [8] MEASURE              0x00000010
0x008       TRAIN        RW   write [0] START (self-clearing);             0
                              read [7:0] LOCKED, [15:8] TRAINED,
                              [23:16] HELD
0x00C       LANE_SLIP    RO   [2i+1:2i] slip of lane i, in UI              0
0x010       LANE_DELAY0  RO   [8i+5:8i] delay beyond WL, lanes 0 to 3      0
0x014       LANE_DELAY1  RO   the same for lanes 4 to 7                    0
0x018       ALERT        W1C  [0] CRC, [1] MISSING, [2] EXTRA, [3] LANE,     0
                              [4] CREDIT, [5] TRACKER, [6] SEND
0x01C       STATUS       RO   [4:0] WPQ entries valid, [10:5] reads        0
                              outstanding, [16] FLUSH_DONE
0x400-0x7FC LAT_TABLE    RW   word cmd_addr[8:1] = paddr[9:2];             none
                              [7:0] L in cycles, [31:8] kept
=========== ============ ==== ============================================ ==========

In TRAIN, bits i, 8+i and 16+i belong to lane i. TRAINED reads 0 for a
lane that is held (section 1.6). A write to a read-only register or field
is ignored and ends without pslverr.

CTRL.WL may be written only while no XWRITE waits for its burst. LANE_DELAY
stays valid when WL changes, so no new latency step is needed.

3 Lane partition ports
======================

The lane's south ports carry the names of the top's lane ports without
the lane index, except core_clk_tx, which has no top port. Its north ports
face the top and are all on core_clk.
Every north input is captured by the lane's input register, and every
north output comes from a lane register; the top registers them again.
Below, "lane cycle n" is the cycle in which the lane's input register
holds a value.

============= ===== ===== ===================================================
Port          Dir   Width Function
============= ===== ===== ===================================================
core_clk      in    1     core clock
core_clk_tx   in    1     core clock of the tx group only (the tx launch
                          registers and the tx clock gate)
core_rst_n    in    1     core reset, raw, active low
rx_clk        in    1     forwarded rx clock
rx_rst_n      in    1     rx reset, raw, active low
rx_dq         in    32    as at the top
rx_dbi_n      in    4
rx_crc        in    4
rx_frame      in    4
tx_clk        out   1     forwarded tx clock, core_clk_tx through the tx
                          clock gate
tx_dq         out   32
tx_dbi_n      out   4
tx_valid      out   1
wr_push       in    1     an XWRITE's entry for pairing, lane cycle p
wr_entry      in    5     WPQ entry of that XWRITE
wr_wlat       in    6     CTRL.WL, static during traffic
wr_rpt_valid  out   1     one report for each push, in push order
wr_rpt_entry  out   5     entry of the report, defined only with wr_rpt_valid
wr_rpt_ok     out   1     burst landed in the entry with good CRC
wr_rpt_crc    out   1     word 0 was due and came, but the CRC failed
wr_rpt_lane   out   1     the lane was untrained or in rx reset when due
wr_extra      out   1     a word 0 arrived with no burst expected
dr_valid      in    1     drain read of one beat, lane cycle q
dr_entry      in    5     WPQ entry
dr_beat       in    1     word 0 or 1
dr_data       out   32    that word, from the lane register in cycle q+1
rd_valid      in    1     media read word for an RR entry, lane cycle r
rd_entry      in    4     RR entry
rd_beat       in    1     word 0 or 1
rd_data       in    32    the lane's 32 bits of the media word
fw_valid      in    1     forward copy, lane cycle f
fw_src        in    5     WPQ entry, landed
fw_dst        in    4     RR entry; both words copied at the end of cycle f
sd_valid      in    1     SEND select, lane cycle s (edge 4 of the SEND path)
sd_entry      in    4     RR entry; word 0 at the pins from edge s+2
tr_start      in    1     restart the slip search (one-cycle pulse)
tr_measure    in    1     CTRL.MEASURE
tr_locked     out   1     slip found (synchronized to core_clk)
tr_trained    out   1     slip found and delay measured
tr_slip       out   2     slip in UI
tr_delay      out   6     delay beyond WL
scan_clk      in    1
scan_mode     in    1
scan_en       in    1
scan_in       in    4
scan_out      out   4
============= ===== ===== ===================================================

core_clk_tx is a south port in the middle of the tx pin group. The top
drives it from its core_clk tree, and with scan_clk in shift, so that it
arrives a planned offset after the lane's core_clk pin, or after its
scan_clk pin in shift (Ariege-PMR integration notes, section 3.4). Its
edge n is core_clk's edge n, so tx data and tx_clk follow the lane cycles
below like every other lane port.

3.1 Pairing in the lane
-----------------------

The lane keeps its pushes in an entry-index queue. A push in lane cycle p
is due in lane cycle p + WL + D, where D is tr_delay. In the due cycle the
lane looks at the word leaving its FIFO: if it is a word 0, it and the next
word are written into the entry, and the report follows with wr_rpt_ok set
when the CRC matched, or with wr_rpt_crc set when it did not. Otherwise the
report has wr_rpt_ok low (a missing burst). Reports come in push order, one
for every push in every state of the lane, from the lane register in lane
cycle d+2 for a push due in cycle d. While the lane is untrained every
report has wr_rpt_lane set. The three outcomes are exclusive. A word 0 that is not due
raises wr_extra for one cycle and is discarded.

While tr_measure is high and the lane is locked but not trained, the first
push is due at the first word 0 after it that follows at least 8 words
without a word 0 (at most 63 cycles), and D is set from that arrival; the
lane is then trained.

3.2 Timing of the read and send paths
-------------------------------------

A forward copy or a media word written to an RR entry in lane cycle n can
be read by a SEND select in lane cycle n+1. An RR entry that a SEND select
in lane cycle s reads may be written again from lane cycle s+2. A WPQ
entry is written only by its own burst, and is read by drain and forward
copy only after it has landed.
