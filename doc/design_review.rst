.. ==========================================================================
.. design_review.rst : findings of the plan reviews
.. ==========================================================================

========================
Ariege-PMR design review
========================

The plan was reviewed before any design work by engineers who had no part
in it and had only the requirements and the plan. They worked concrete
cases through the design, recomputed its budgets, and reported only faults
that they could show with a failing case. The plan was then fixed. Every
fix is part of the Ariege-PMR specification.

1 First review
==============

The findings of the first review are listed below. A run named in the last
column is a testbench run (Ariege-PMR specification, section 10.1) or a
flow or sign-off run.

==== ======== ================================== ================================== ====================
No.  Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ====================
R1   serious  rx_rst_n of one lane pulses in     A path that spans two domains is   reset_alone,
              mid-traffic. The FIFO write        reset as a whole by either reset,  reset_min
              pointer jumps asynchronously, and  synchronized into the running
              the core side pops stale words as  domain and released when both are
              bursts that land without a CRC     out. A lane in reset discards its
              error. A core reset alone lets     words and drops the writes that
              later XWRITEs take bursts sent     wait on it. No command is taken
              before it.                         during core reset.
R2   serious  One rx_frame UI flips on one lane. Bursts are paired by arrival       errors, training
              With pairing by order, that lane   cycle. The FIFO latency is
              puts the next write's bytes into   constant and measured in training,
              the wrong entry, and every later   so each burst is due in one cycle.
              write shifts by one without an     A missing, extra or misplaced
              alert.                             burst drops the entry with an
                                                 alert and returns its credit.
R3   serious  A full queue of 28 entries, all    On the synchronized pwr_fail no    powerfail
              in bank 0, with reads to bank 0    command is taken and no media      (flush figure)
              during the flush, takes about 96   read starts. At most one read at a
              cycles against the limit of 64.    bank finishes. The flush is
                                                 budgeted as 4 + 2 + 5 + 2N cycles,
                                                 so WPQ_DEPTH is at most 26.
R4   serious  A drain selected at t writes its   A drain reserves its two bank      random seed 1 and 2,
              bank at t+5 and t+6, the cycles    cycles at selection. A media read  ordering
              that a read with a fixed landing   takes the next two free cycles,
              time needs. Either the flush       and release waits for the RR
              slips or READY comes before the    entry's landed bit.
              data is there.
R5   moderate W1 to line A has landed and W2 to  A single rule selects the newest    ordering
              A has not when a read of A         matching entry before the order
              stages. One rule returned W1,      point, landed or not, and the read
              another made the read wait for W2. waits for it.
R6   moderate W1, W2, R, W3 to one line. R waits Lookups see only the writes before ordering,
              for W2, W2 is dropped, and the     the read's order point, and a      random seed 1 and 2
              repeated lookup returns W3, which  waiting read holds younger writes
              the host issued after R.           to its line from draining.
R7   moderate With all 16 RR entries held, a     The order point is the expiry, L   ordering
              read stages 40 cycles after its    cycles after the XREAD's pin
              expiry and returns a write that    cycle. Staging may come later but
              arrived in between.                keeps to it.
R8   moderate A write gets its tag two edges     Every command passes the same      ordering
              after its pin cycle, so a read     fixed pipeline, and order is
              that expires one cycle later       defined on pin cycles.
              misses it.
R9   serious  With 190 ps unshared paths on the  The 37 launch registers and the tx lane placement timing,
              tx data and clock, the 5% derates  clock driver share one leaf net,   sign-off timing of
              leave 1 ps of the 20 ps margin,    grouped with their pins. Unshared  the tx ports
              and launch flops spread along the  paths stay under about 110 ps and
              edge add 14 ps of skew.            data is centred 10 ps ahead.
R10  moderate 3,200 scan flops and 19,800 other  The lane is sized from its first   floorplan check,
              cells fill 65% of a 100 x 50 um    synthesis, not from the estimate.  lane placement
              lane, over the 58% target.         It is 90.4 x 46.4 um, and the top
                                                 follows the lane row.
R11  moderate core_clk from the north-edge pin   The 595 ps limit is shared, 330 ps flat timing
              to the far side of lane 0 takes    to each lane's clock pin and
              about 650 ps with derates against  265 ps inside the lane, with a
              the 595 ps limit.                  balanced trunk on M6 and M7 in
                                                 LVT or SLVT buffers.
R12  moderate Sign-off needs a buffer at each of A strip of rows about 3 um tall    top placement,
              the 672 south ports, and with the  between the die edge and the lane  sign-off electrical
              lanes flush to the edge there is   row holds each buffer under its
              no room under the pins.            pin.
==== ======== ================================== ================================== ====================

2 Second review
===============

The plan after these fixes was reviewed again, since the fixes changed the
architecture. The cases below were found.

==== ======== ================================== ================================== ====================
No.  Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ====================
S1   serious  A write is dropped on one lane's   The entry and its credit are held  errors
              CRC error while its burst is still until its expected burst cycle has
              on the way on another lane. The    passed on every lane. A late
              entry is reused and the late burst landed report for it is ignored.
              lands in the new write.
S2   serious  A media read of a line overtakes   The entry stays visible to the     ordering
              the drain of the same line between lookup and to forward copy until
              its two bank writes and returns a  its second bank write, and is
              line that is half old and half     freed only then.
              new.
S3   serious  A read waits while the host        At expiry the read takes a mask of ordering
              withholds SEND, and the WPQ        the valid WPQ entries. A bit is
              sequence number wraps. Writes      cleared when its entry is freed.
              issued after the read then look    The mask bounds the lookup and the
              older than its order point.        drain hold.
S4   serious  A lane reset clears core_clk flops The foreign reset's assertion is   reset_alone,
              asynchronously while the logic     synchronized into the running      reset_min
              that they feed keeps running, and  domain and applied as a
              a half-updated state is taken.     synchronous clear. The
                                                 synchronizer is counted in the
                                                 minimum reset length.
S5   serious  A core reset during an APB access  The access ends with apb_pready    reset_alone,
              leaves apb_pready low for good,    and apb_pslverr from logic that    apb_core_release,
              and the bus hangs.                 only apb_rst_n resets. An access   apb_core_assert
                                                 started during core reset waits
                                                 for the core, and pslverr comes
                                                 exactly when the core has not
                                                 performed the access.
==== ======== ================================== ================================== ====================

3 Model checking
================

The models of the ordering rules found two more cases after the second
review. Both changed the drain rules, and they are listed below in the same
form.

==== ======== ================================== ================================== ====================
No.  Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ====================
F1   serious  With every RR entry held, a read   From the synchronized pwr_fail no  powerfail, ordering,
              of line A waits, and a younger     read is staged and the drain hold  make model
              write to A lands. On pwr_fail no   is ignored. Writes to one line
              read is staged any more, so the    still drain oldest first.
              hold is never cleared, the flush
              never ends and the write is lost.
F2   serious  Writes to one line are drained     An entry may be selected once      powerfail, ordering,
              only after the older entry of the  every older entry of its line has  make model
              line is freed, at its second bank  been selected. The drain pipeline
              write. Two drains of a line are    writes in selection order.
              then 7 cycles apart, and a flush
              of N writes to one line takes
              about 7N cycles.
==== ======== ================================== ================================== ====================

4 Later findings
================

The cases below were found later, by reasoning over the pairing rule, by
measuring the routed levels and by the four-state simulation.

==== ======== ================================== ================================== ====================
No.  Severity Failing case                       Fix or reason for none             Covered by
==== ======== ================================== ================================== ====================
W1   moderate A burst on one lane is displaced   Release 1.3 (ECO 1) holds a lane   hold_late,
              by exactly the distance to another once it reports a missing burst or hold_early; with
              write's due cycle. It pairs with   raises an extra one, and every     ECO 2
              that write with a good CRC, and    report of a held lane counts as    hold_lane_retrain
              that write takes the wrong bytes   LANE. A burst moved late leaves    and hold_pattern;
              on that lane without an alert.     its own write MISSING first, and a the early case into
                                                 lane whose bursts all come early   an absent burst is
                                                 gives EXTRA first, so both are     not covered
                                                 dropped before the wrong pairing.
                                                 A burst moved early into the due
                                                 cycle of an earlier write whose
                                                 own burst is absent on that lane
                                                 stays undetected, as the interface
                                                 datasheet states in section 1.4.
                                                 In release 1.3 one settling window
                                                 served every lane, so while one
                                                 lane trained again, and for 128
                                                 cycles after, no other lane was
                                                 held. ECO 2 of release 1.4 closes
                                                 that item with a settled flag for
                                                 each lane (section 7).
W2   serious  On the routed lane the tx setup    The tx launch registers hold the   lane sign-off timing
              and hold slacks add up to about    complement of their outputs, so    of the tx ports
              0 ps. Sign-off misses the tx       that the scan flop's QN drives the
              window by 3.3 ps at SS, which is   port buffer with no inverter, and
              the risk of R9, measured.          the tx clock branch is balanced on
                                                 the routed lane. The window then
                                                 passes with +1.4 ps at SS.
W3   serious  At the top the tx window adds the  Each bit is deskewed at its port   flat timing of the
              top's port buffers to the lane's.  buffer, judged by flat timing at   top. The top's
              Flat timing missed its hold by     SS. Flat timing then meets it with sign-off slack
              up to 1.0 ps at SS in every lane   +0.1 ps both ways. Through the     stays open (tool
              (setup +1.0 ps), FF passed.        views it still misses by 28 ps,    row in
                                                 since a Liberty view cannot credit signoff/pending),
                                                 the clock path that data and       run top-crpr-01
                                                 tx_clk share in the lane. Flat     and make
                                                 timing without that credit         crpr-report
                                                 reproduces the views within 1.3
                                                 ps (run top-crpr-01).
W4   minor    In the layout each scan_out shows  None needed. The interface         four-state
              its chain's last flop, which may   datasheet defines scan_out only    simulation
              hold no reset value, so scan_out   while scan_mode is high, and       (scan_out left out
              is unknown in functional mode      wr_rpt_entry only with             with its reason)
              while the RTL ties it low.         wr_rpt_valid.
W5   minor    The lane timed alone took 282.1 ps The lane's clock conditions in the lane clock report
              from core_clk to its tx_clk pin at top are stated: core_clk at most   and the table of
              SS, over its 265 ps share, with    30 ps of transition at the lane    lane clock
              the SDC's BUFx4 driving core_clk   pin and at most 1.5 fF on each tx  conditions in the
              and 5 fF on every output, while    pin (routed top: 27.3 ps and 1.19  top (make checks)
              the top drives the pin with a      fF at most). Timed alone under
              BUFx12f and loads each tx pin      them the lane gives 261.4 ps.
              with about 1.2 fF.
==== ======== ================================== ================================== ====================

5 Review of the tx launch clock pin
===================================

The plan of release 1.1 for the tx window (a clock input of the lane's own
for the tx group, section 5.5 of the Ariege-PMR specification) was reviewed
before any of it was built. The cases below were found. Step B of that plan
was derived to close (run record top-budget-01) and is built in release
1.2, whose runs lane-route-10 and top-route-09 cover each case as listed.

==== ======== ================================== ================================== ====================
No.  Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ====================
R13  serious  With one clock on both lane clock  The views are written with the new top-route-09: the
              pins, the view takes the worst     pin as a clock of its own and      top's view run passes
              arrival per edge and writes each   without its source latency. The    slack at every
              arc from every pin of that clock,  lane's sign-off constraints name   corner, and the clock
              so the tx arcs carry the 145 ps    it apart too, since sign-off takes report's insertion
              latency onto the north ports and   a source latency only on a clock,  rows hold
              tx_clk insertion reads about       and give it the offset there.
              690 ps.
R14  serious  With a buffer on the new net       No buffer on the net inside the    top-budget-01 (paper)
              inside the lane the budget takes   lane, faster tx cells first (step  and top-route-09: one
              22.3 of the 20 ps a side.          A), and a budget on paper with 1   BUFx16f SLVT stands
                                                 ps a side before anything is       on the net, because
                                                 built.                             the specification's
                                                                                    BUFx4 port driver
                                                                                    cannot drive the
                                                                                    group's load; the
                                                                                    views keep +0.8 and
                                                                                    +0.5 ps at SS, less
                                                                                    than the 1 ps a side
                                                                                    derived
R15  serious  A clock mux on the new pin inside  The lane adds no mux on the pin;   lane-route-10: the
              the lane (31 to 37 ps at SS)       the top muxes scan_clk onto the    view's tx arcs start
              makes the shared path about 70 ps  branch.                            at core_clk_tx, and
              and costs 7 to 11.6 ps a side.                                        the scan shift
                                                                                    simulation passes
                                                                                    every chain
R16  serious  A branch taken at the top's clock  The branch leaves the leaf that    top-route-09: flat
              port shares only the port with     drives the lane's core_clk pin,    timing passes both
              the lane's tree, so paths into the the top's mux follows it, and a    modes at SS and FF;
              tx group carry 5% of about 428 ps  lockup latch stands where each     the derates on the
              each way; a scan step at +7.2 ps   chain enters the group, which ends offset are uncertainty
              reads about -13 ps flat.           its chain. The top's derates on    in the lane's
                                                 the offset are added to the lane's constraints, because
                                                 uncertainty on paths into the tx   the timer credits no
                                                 group.                             common path on a
                                                                                    source latency's
                                                                                    bounds
R17  moderate One offset for both corners puts   The offset is planned for each     lane-route-10 and the
              the tx group 58 ps from the mean   corner (149 ps at SS, 91 at FF,    clock report of
              of the lane's sinks at FF.         and 161 and 95 in shift).          top-route-09: every
                                                                                    lane's offset within
                                                                                    15 ps of its plan at
                                                                                    SS and FF (25 ps in
                                                                                    shift)
==== ======== ================================== ================================== ====================

6 Review of ECO 1
=================

The change of release 1.3 (a lane that shows a displaced burst is held,
section 1.6 of the interface datasheet) was reviewed before its RTL was
written. The cases below were found. The runs hold_late to hold_resets
are testbench runs of the ECO's configuration, and each of them fails on
the release 1.2 design.

==== ======== ================================== ================================== ====================
No.  Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ====================
R18  serious  WL 16, D about 8. A second XWRITE  Events set no flag until 128 core  hold_training: the
              two cycles after the training      cycles after the last lane's own   sequence on all
              write is pushed before the lanes   tr_trained rose, and the window    lanes and on one
              know their delay. It reports       starts again whenever a lane loses lane after its rx
              MISSING once they are trained and  training. The host sends no XWRITE reset, then traffic;
              its burst gives EXTRA, on every    until TRAINED reads all ones       a MISSING inside the
              lane, so with the flag as first    (interface datasheet, section      window holds
              planned every lane is held and     1.6).                              nothing, one after
              TRAINED reads 0.                                                      it holds
R19  serious  With the hold folded into TRAINED, The flags are a field of their own hold_retrain,
              a held lane reads LOCKED=1,        (TRAIN.HELD, bits 23 to 16),       hold_resets
              TRAINED=0, which the datasheet     released only by the lane's own
              answers with the latency step      loss of training: TRAIN.START or
              alone. The lane's own tr_trained   its rx reset, then both training
              is still high, so it never         steps. Core reset releases every
              measures again and stays held.     lane and an APB reset keeps the
                                                 flags.
R20  moderate The burst of an XWRITE ignored for Accepted as the rule: any MISSING  hold_events: both
              lack of credit gives EXTRA on      or EXTRA holds the lane, and a CRC cases with their
              every lane, and a frame bit error  error holds none. Both outcomes    ALERT bits, the hold
              in word 0 gives MISSING on one     are stated in sections 1.4 and 1.5 and its release by
              lane. Each now holds lanes where   of the interface datasheet.        TRAIN.START
              release 1.2 lost one write.
R21  moderate Applied after the top's report     The flag acts at the D pins of the ECO sign-off:
              registers, the flag changes the    existing report and trained input  frozen, equiv and
              function of every register a stage registers and is cleared from the  the cells-added
              later (208 landed bits, dropped_q, raw tr_trained. rpt_crc is masked  goal; hold_retrain
              owed_q, alert_set and the APB read too, so that the reason logic      (a CRC error on a
              data), and copying their fan-in    gives LANE.                        held lane reads as
              cones fails the ECO's cells-added                                     LANE)
              goal.
==== ======== ================================== ================================== ====================

7 Review of ECO 2
=================

The change of release 1.4 (a settled flag for each lane, section 1.6 of
the interface datasheet, made in the metal layers with spare cells) was
reviewed before its RTL was written. The cases below were found. The
tests hold_lane_retrain, hold_pattern, hold_window and hold_rearm are
testbench tests of the ECO's configuration, and each of them fails on the
base of release 1.4. R23 and R24 are covered by checks of the ECO's
layout in the release run.

==== ======== ================================== ================================== ====================
No.  Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ====================
R22  serious  Lane 5 is held and released by its A MISSING or EXTRA sets a lane's   hold_pattern: the
              rx reset. During its slip search   held flag only while its own       pattern on every
              the host sends the training        settled flag is set and every      lane holds no other
              pattern on all eight lanes, as     lane's raw tr_trained is high. No  lane, and an early
              section 1.6 of the interface       XWRITE lands while a lane is       stream on another
              datasheet allows. On each          untrained, so nothing is lost.     lane right after the
              of the seven trained lanes every                                      training holds that
              pattern burst is a word 0 with                                        lane;
              nothing due, an EXTRA. With a                                         hold_lane_retrain,
              settled flag for each lane alone                                      hold_window and
              those lanes are all held, TRAINED                                     hold_rearm
              never reads all ones, and every
              XWRITE is dropped until
              TRAIN.START.
R23  serious  A spare flop in the control core   Every spare group holds the        flat timing of the
              takes lane 4's tr_trained. In      hold-buffer master of the repair.  ECO 2 top at FF in
              shift at FF the lane's registers   The ECO stage chooses each spare,  both modes with the
              see scan_clk about 60 ps ahead of  tap point and clock leaf by a hold clock report
              the top's (run top-shift-01), and  and skew check at FF in both modes
              the base meets such paths only     before routing, and takes a lane's
              with hold buffers from routed      trained output after the base's
              repair. A metal-only change can    existing hold buffers where it
              add or resize no cell, and a spare can.
              group as first planned had no hold
              buffer. A new clock stub also
              delays the other sinks of its
              leaf, where scan_clk skew and flat
              shift hold keep 2.3 ps.
R24  serious  core_clk feeds the lanes' core_clk A spare flop that ECO 2 uses joins scan shift
              pins and the tx muxes ahead of the an ungated leaf behind the core    simulation of the
              top's core clock mux, and those    clock mux and is stitched in metal ECO 2 top through
              leaves end below the control core, into a chain segment on that       every chain, its
              beside 58 gated leaves of the      leaf's root, so no lockup latch is equivalence and the
              tracker and tag entries. A spare   needed. The control core's spare   clock report
              flop on the nearest leaf that      groups sit within a few
              feeds lane 3 still gets core_clk   micrometres of such leaves.
              in shift, so its chain stops
              shifting. On a tracker entry's
              gated leaf the flag is clocked
              only while that entry is enabled,
              misses the cycle in which
              tr_trained falls, and equivalence
              fails.
==== ======== ================================== ================================== ====================

8 Review of release 1.5
=======================

Release 1.5 balances the clock trees across the hierarchy after they are
built, sizes the spare mix from the changes made so far and makes ECO 2
again on the rebuilt base. The plan was reviewed before the stage was
written, and the cases below were found. Each is covered by the release
run of 1.5 (lane-route-14, top-route-12 and top-eco2-03).

==== ======== ================================== ================================== ====================
No.  Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ====================
R25  minor    The balance takes each lane's      Each lane's tx group counts among  the clock report's
              window from its pin and the lane's its lane's sinks when the windows  mean/tx_group,
              own insertion. Taken as the lane   are read. The stage runs after the offset and hierarchy
              pin plus the 149 ps offset alone,  tx branches, and its delays go     rows in both modes
              the tx group would sit about 20 ps ahead of the taps of the branches, at SS and FF on
              ahead of the lane's other sinks    so each branch keeps the offset of top-route-12 and
              and raise the hierarchy skew to    the specification's section 5.5    top-eco2-03 (tx
              about 91 ps.                       from its own lane's pins.          group within -5.5 to
                                                                                    +4.7 ps of its
                                                                                    lane's mean at SS)
R26  minor    The only insertion point named for Shift delays go ahead of the       the stage's report
              the top's registers is the net     muxes' scan inputs and ahead of    of both modes before
              behind the core clock mux, which   the lanes' scan_clk leaves, where  and after each round
              carries both modes. 15 ps added    no functional arrival moves. Both  (clock_balance.txt,
              there for shift moves the          modes are planned from one read of excerpt in the run
              functional window past the lanes'  the windows, and both are read     record top-route-12)
              latest sink.                       again after each round.
R27  minor    1.5 times ECO 1's and ECO 2's      The control core takes a mix of    the spare check's
              cones is about 300 cells in the    its own, sized from the spare-only count by master and
              control core. A cap of 2% of the   cones of both changes, and the     region at every
              top's 17,000 cells would leave     spread groups keep theirs.         stage, make
              about 40 for the rest of the top.  Measured, the control core needs   spare-demand and the
                                                 420 cells and 20 tie cells, and    specification's
                                                 the top holds 572 spares in all    spare section
                                                 (1.8% of its placed cells).
==== ======== ================================== ================================== ====================

Two findings came up while the stage was built. In one working build the
placement repair had copied the core clock mux, and 256 media registers
hung on the copy, so every copy of the mux is a root of the top's group.
In shift, the top's APB registers hang on the APB clock mux and its copies
(nine in top-route-12), which take shift delays of their own.
