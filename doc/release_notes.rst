.. ==========================================================================
.. release_notes.rst : Ariege-PMR releases 1.7 to 1.0
.. ==========================================================================

==========================
Ariege-PMR release notes
==========================

Release 1.7
===========

1 What changed and why
----------------------

Simulation of the delivered top of release 1.6 from its ports found that
a lane whose delay is WL + 10 or more could be trained on a pattern burst,
with a legal host sequence. Release 1.7 repairs it in the lane's RTL, with
a test that fails on release 1.6 and passes on 1.7, and lays out both
levels anew.

* Latency measurement of a slow lane (interface datasheet, section 1.6;
  test measure_idle). The measurement took the first word 0 once its
  count from -WL was no longer negative. The last pattern bursts, sent
  about 10 cycles before the training write's pin cycle, still leave the
  FIFO of a lane whose delay is WL + 10 or more after that point, so such
  a lane read LANE_DELAY 0 or 1 after the datasheet's idle of 8 cycles,
  and every later write on it was held. The lane now takes only a word 0
  that follows at least 8 words without a word 0, the idle that the host
  sends before the training write. Every lane then reads 6 plus its board
  delay up to LANE_DELAY 63, at WL 4, 16 and 47.
* Routed repair of the top. The repair's worst hold endpoint was a tx
  output, whose port net and buffer are dont_touch, so each round of the
  repair was undone with the hold buffers it had placed elsewhere (seen in
  a build of this release's netlist with the old flow). The
  repair now leaves the tx ports, whose hold the deskew stage sets, out of
  its targets. The project's flat hold at FF in shift, which missed by
  2.5 ps in release 1.6, now passes with +7.1 ps.
* Clock balance. The route shift tables were measured with make
  clock-route-shift on a build of the new netlist, whose scan_clk skew
  across the hierarchy read 86.9 ps at SS with the tables of release 1.6,
  and applied once.
* Documents. Interface datasheet 1.4 and specification 9.3 state the
  write stream's bound of 31 and loop of WL + D + 21 for a host that sends
  the next XWRITE at pin cycle e+2, and note the cycle that a host sending
  at e+1 gains. Specification 9.3 gives the sustained read rate above a
  read latency of 46, (L + 18) / 32 cycles a burst (2.44 at 60), from run
  record top-rate-02, in place of the 2.33 of a run from an empty tracker.
  The datasheet and the specification state the measurement's rule.
* Tests. slip_odd reads LANE_SLIP eight times after each of two
  trainings at odd slips, and fails on lane mutant 13 (tr_slip[0]
  inverted at its register), which toggles the bit every cycle. With it
  the lane's mutation check catches 30 of 30 (lane-route-17).
  restart_lock makes every rx clock miss two edges after TRAIN.START and
  fails on a lane that drops its lock for one cycle only. reset_measure
  asserts a core reset during the latency measurement at four points.
  Lane mutant 104 passes every test and leaves every port unchanged in
  reset_measure, and stays a survivor (specification, section 10.6).
* CI gives its two benches 90 minutes, and the lane's bench five twelfths
  of the bench jobs.

2 Sign-off result
-----------------

Both levels were built from nothing in clean checkouts. The lane was
signed off from commit a2de9f8 (lane-route-16) and the top from commit
9b41dc3 (top-route-16), with the lane of that commit the same file for
file. The top's run took the steps of ``make signoff`` after the lane's
sign-off in 74 minutes. The lane was signed off again on the release's
testbench from commit afccb1d (lane-route-17), the same layout file for
file, and the top's benches with the new tests ran in a CI trial of commit
9f13ef5 (18 passed, 0 failed).

======== ============================== ====================================
Level    Verdict                        Figures
======== ============================== ====================================
pmr_lane SIGNOFF PASS (lane-route-16    setup +6.9 ps (SS), hold +7.1 ps
         and lane-route-17), 27         (FF); mutants 100% / 95%
         passed                         (lane-route-17); IR drop 0.29%,
                                        3.78 mW
pmr_top  SIGNOFF OPEN (top-route-16),   setup +1.7 ps, hold +1.2 ps at SS
         29 passed, the bus rate goal   on the tx outputs; mutants 96.7% /
         open and listed                85%; IR drop 1.65%, 98.1 mW
======== ============================== ====================================

Every project check of the top passes: flat timing (setup +5.9 ps and
hold +5.6 ps at SS, shift hold +7.1 ps at FF), the clock report (core_clk
across the hierarchy 62.7 ps and scan_clk 77.2 ps at SS), the lanes'
clock conditions, the tx and rx windows, the targets, and the hand-off's
flat timing in shift (+3.2 ps on the tx outputs at FF).

3 Thin margins and weaknesses
-----------------------------

* The top's sign-off margins on the tx outputs are +1.7 ps setup and
  +1.2 ps hold at SS, and the scan_clk skew across the hierarchy is
  77.2 ps against 80 ps at SS.
* The route shift tables move with every netlist. Those of this release
  were measured on a build of the released netlist and applied once, and
  the routed windows keep within 13 ps of the plan.
* measure_idle holds the idle at exactly 8 cycles only on lanes whose
  delay has the parity of the lane under test, so at WL 4 the boundary
  lane sees 9 idle cycles, and the tight case is at WL 16 and 47. In the
  rx reset cases the pattern on the trained lanes raises ALERT.EXTRA, so
  that alert is allowed there, not forbidden. A truncated last pattern
  burst is not tested.
* restart_lock catches the one-cycle lock in one or two of its five
  rounds only, and depends on the cycle in which TRAIN.START arrives after
  the APB access. reset_measure covers core reset, not a lane's rx reset
  during a measurement.
* In silicon an APB table write performed within one synchronizer's
  settling time of a core reset could still end with pslverr, because the
  APB side weighs the answer and its view of the reset through two
  synchronizers.
* Reads keep one burst every two cycles up to a read latency of 46 only,
  which the testbench does not cover.

4 Open items
------------

The pending list holds the bus rate goal at long write latency. Still open
besides: the bump map (the project's own), W1 of the design review, and
the TT corner, at which the project's flat timing and clock report are not
measured.

Release 1.6
===========

1 What changed and why
----------------------

Simulation of the delivered top of release 1.5 from its ports found four
function faults, three with legal inputs and one on a host error whose
outcome the interface datasheet defines. Release 1.6 repairs each in the
RTL, with a test that fails on release 1.5 and passes on 1.6, folds ECO 2
into rtl/, and lays out both levels anew. The locked limits of the top
now also hold the bus rate in every run that measures it.

* TRAIN.START or a FIFO loss during a latency measurement (interface
  datasheet, section 1.6; test measure_lost). The lane cleared its trained
  bit at the restart, but a measurement still under way could pair a word
  0 that left the FIFO in the next few cycles, while the lane's lock still
  showed the old slip search, and train the lane again with no lock. The
  lane now holds tr_locked low from the cycle after TRAIN.START until its
  synchronized lock has fallen, and a measured head fires unpaired on a
  FIFO loss, so the lane stays untrained until the next latency step.
* The pattern sent during one lane's slip search held a lane with a
  longer delay (interface datasheet, section 1.6; test
  hold_pattern_delay). A lane that stayed trained was armed again in the
  cycle in which the last lane was trained, while pattern bursts sent
  before the training write could still wait in its FIFO for up to its
  own delay. A lane is now armed only once the settling count, which
  restarts when the last lane is trained, exceeds the lane's own delay.
* An XWRITE without a credit was taken (interface datasheet, sections 1.4
  and 1.5; test credit_stream). The command decode decided by the WPQ
  free list, which shows a freed entry before its credit reaches the
  pins, so at long write latencies an XWRITE sent without a credit was
  pushed and its entry's credit was returned as well. The decode now
  counts the credits given at the pins and not yet spent.
* An APB write across the core reset release (interface datasheet,
  section 1.9; tests apb_core_release and apb_core_assert). The APB side
  and the core side decided on separately synchronized views of the core
  reset, so a write could be performed and still end with pslverr. The
  APB side now raises its request only when it reads the core out of
  reset, and the core keeps an answer given before a core reset until the
  APB side has taken it, so an access ends with pslverr exactly when the
  core has not performed it. The same was seen at the assertion of core
  reset during a latency table write, and is repaired with it.
* ECO 2 folded in. The per-lane settled flags of ECO 2 are part of rtl/,
  tb/ and model/, and the design is built from them like any other RTL.
  ECO 2's metal-only stage, its patches and its sign-off configuration
  stay in the tree outside the build and CI, and run at commit 1d46f43.
* Bus rate at long write latency (specification, section 9.3). A run,
  workload_long, streams writes at WL 47 with LANE_DELAY 63 and prints the
  write burst figure, 5.02 cycles a burst. The credit loop is WL + D + 21
  cycles and the 26 credits cover 52, so one burst every two cycles holds
  up to a WL + LANE_DELAY of 31. This is listed as a miss of the goal
  bench_max_write_burst_cycles.
* Clock balance. The route shift of each group is measured with make
  clock-route-shift on a build of the new netlist and applied once. A
  leaf that drives a lane's core_clk pin keeps the pin's transition within
  30 ps when the stage trims it, since a trimmed leaf reached 44.1 ps in a
  working build against the lane's condition of 35 ps.
* Documents. Three wrong statements and eleven gaps of the interface
  datasheet and the specification are corrected, and the documents state
  the design as it is, without the history of the patched top.
* Flow. The scan stitching keeps a synchronizer's first stage from ending
  a run of its clock tree inside a chain, each tx clock mux's select
  inverter goes beside its mux, and the top's own early leaves take delay
  before the balance across the hierarchy, as the lane's do. Each answers
  a sign-off failure of a top built on the way (run records top-route-13
  and top-route-14).

2 Sign-off result
-----------------

Both levels were built from nothing in clean checkouts. The lane was
signed off in one ``make signoff`` from commit 364b1ae (lane-route-15),
and the top from commit 9190717 (top-route-15), with the lane of that
commit the same file for file. The top's run took the steps of ``make
signoff`` after the lane's sign-off in 87 minutes.

======== ============================== ====================================
Level    Verdict                        Figures
======== ============================== ====================================
pmr_lane SIGNOFF PASS (lane-route-15),  setup +8.0 ps (SS), hold +7.3 ps
         27 passed                      (FF); mutants 96.7% / 95%; IR drop
                                        0.53%, 3.69 mW
pmr_top  SIGNOFF OPEN (top-route-15),   setup +3.0 ps, hold +1.4 ps at SS
         29 passed, the bus rate goal   on the tx outputs; mutants 96.7% /
         open and listed                85%; IR drop 1.40%, 97.1 mW
======== ============================== ====================================

The project's checks of the top pass but one row: flat hold at FF in
shift misses by 2.5 ps on two scan-in port paths that sign-off passes by
6.0 ps (listed). The clock report passes (core_clk across the hierarchy
61.3 ps and scan_clk 70.1 ps at SS), and the hand-off's flat timing in
shift passes with +1.4 ps on the tx outputs at FF (-12.9 ps in release
1.5).

3 Thin margins and weaknesses
-----------------------------

* The top's sign-off margins on the tx outputs are +3.0 ps setup and
  +1.4 ps hold at SS, and the hand-off's flat tx output hold +1.4 ps at
  FF.
* The route shift tables of the clock balance were measured on a working
  build of the released netlist and applied once. Each of the four
  netlists built for this release moved them by up to 40 ps.
* The bench's runs take 40.7 s together, over the 40 s that sign-off asks
  for, so the gate-level and mutant checks run longer; CI gives its two
  benches 60 minutes.
* In silicon an APB table write performed within one synchronizer's
  settling time of a core reset could still end with pslverr, because the
  APB side weighs the answer and its view of the reset through two
  synchronizers.
* The new restart_wait term of the lane's lock is kept by no test alone.
* Lane mutant 13 (tr_slip[0] inverted at its register) survives and was
  not analysed; top mutants 34, 94, 97 and 109 and lane mutant 104 are of
  the kinds that survived before.
* Reads keep one burst every two cycles up to a read latency of 46 only,
  which no run measures.

4 Open items
------------

The pending list holds the bus rate goal at long write latency and the
project's flat shift hold on two scan-in paths. Still open besides: the
bump map (the project's own), W1 of the design review, and the TT corner,
at which the project's flat timing and clock report are not measured.

Release 1.5
===========

1 What changed and why
----------------------

Release 1.4's base missed two targets of the specification that release
1.3 met: core_clk skew across the hierarchy was 120.3 ps at SS against
100 ps, and scan_clk skew 85.6 ps against 80 ps. The tree builder reached
the eight lane pins over 29 ps, put the top's own registers 30 to 60 ps
ahead of the lanes' sinks, and the lane's own skew had risen from 32.4 to
46.2 ps. ECO 2 had also used every AO21 and OR2 of the control core, so a
second change would have found the spare mix empty. Release 1.5 balances
the trees after they are built, sizes the spares from the changes made so
far, rebuilds the base and makes ECO 2 again on it. The RTL and the locked
limits are those of release 1.4.

* Clock balance at the top (specification, section 7.5; design review,
  R25 and R26). A stage at the end of the top's clock tree flow reads each
  group's window on global routing: the top's registers behind the core
  clock mux and its copies, in shift also behind the APB clock mux and its
  copies, and each lane from its pin and the insertion of its view, with
  its tx group counted. Each window is corrected by that group's measured
  difference between global routing and the routed layout. The stage draws
  the lane pins to the latest of them and centres the top's window among
  the lanes', in both modes, with delay buffers ahead of the lanes' leaves,
  behind the core clock mux and ahead of the muxes' scan inputs. The
  delays sit ahead of the taps of the tx branches, so each branch keeps its
  offset from its own lane's pins.
* Early leaves in the lane. Ten leaves beside the tx port strip came out
  12 to 15 ps ahead of the rest. The lane's tree stage puts a delay buffer
  ahead of every leaf whose earliest register lies more than 30 ps before
  the latest, and the lane's own core_clk skew falls from 46.2 to 36.9 ps.
* Spare mix (specification, section 7.7; design review, R27). The ten
  control-core groups take a mix of their own, sized at 1.5 times the
  larger of ECO 1's and ECO 2's spare-only cones for every master and for
  flops (``make spare-demand``). The top holds 572 spares, 440 of them with
  their tie cells in the control core, and the lane keeps its 110.
* ECO 2 again. The same patches and stage on the rebuilt base, with the
  exchange of spares timing untouched nets from the base's extraction. A
  third route, with the touched nets capped at M5 beside every untouched
  net's wiring, was tried on the release 1.4 base and kept as a setting
  (``eco_route_mode held``), since it lost 49 ps on the new paths.
* Hand-off. Flat timing in shift of the delivered netlists under the
  delivered, resolved shift constraints now runs in ``make signoff``
  (``make handoff-flat-shift``).
* Tests. Equivalence runs for the surviving mutants (``make mutant-equiv``)
  and two reset tests, reset_held_entry and reset_mid_drain (added after
  the release run, section 4).

2 Sign-off result
-----------------

The release run is one ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record HANDOFF_RUN=top-eco2-03`` from a clean checkout of
commit 70317e6, recorded as lane-route-14, top-route-12 and top-eco2-03.
In 124 minutes it built the lane, the base top and ECO 2 from nothing,
signed off all three, ran the project's checks on both tops, which all
pass, and built the hand-off views from the ECO 2 top. Its exit status is
2, from the new flat timing in shift of the delivered hand-off alone
(section 4). The layouts equal those of the working build in which the
stages were developed.

======== ============================== ====================================
Level    Verdict                        Figures
======== ============================== ====================================
pmr_lane SIGNOFF PASS (lane-route-14),  setup +2.9 ps (FF), hold +4.0 ps
         27 passed                      (FF, shift); own core_clk skew
                                        36.9 ps; mutants 100% / 95%
pmr_top  SIGNOFF PASS (top-route-12),   tx window through the views +2.5 /
(base)   30 passed                      +2.4 ps at SS; 572 spares; IR drop
                                        1.57%, 97.08 mW
pmr_top  SIGNOFF PASS (top-eco2-03),    worst path into the new logic
with     31 passed                      +64.3 ps at SS; frozen: 0 added,
ECO 2                                   removed, moved or resized, 186 nets
                                        rerouted; 91 spares used
======== ============================== ====================================

3 Figures before and after
--------------------------

The figures of release 1.4 and of release 1.5 are compared below.

================================== ==================== ====================
Figure                             1.4 (top-route-11,   1.5 (top-route-12,
                                   top-eco2-02,         top-eco2-03,
                                   lane-route-13)       lane-route-14)
================================== ==================== ====================
core_clk skew, hierarchy, SS       120.3 ps (miss)      64.9 ps (64.6 ECO 2)
core_clk skew, hierarchy, FF       60.3 ps              33.5 ps
scan_clk skew, hierarchy, SS       85.6 ps (miss)       64.4 ps (64.4 ECO 2)
scan_clk skew, hierarchy, FF       48.0 ps              46.2 ps
top's own core_clk skew, SS        39.5 ps              57.0 ps
lane's own core_clk skew, alone    46.2 ps              36.9 ps
insertion to the lane pins, SS     261.3 to 290.7 ps    256.6 to 262.6 ps
core_clk insertion, SS             516.7 ps             485.2 ps
tx clock spread, SS                26.9 ps              12.1 ps
tx launch offset, SS               148.1 to 154.2 ps    150.2 to 160.8 ps
tx window through the views, SS    +1.2 / +0.9 ps       +2.5 / +2.4 ps
tx window through the views, FF    +1.2 ps setup        +2.3 ps setup
tx window, flat, SS                +5.3 / +5.1 ps       +6.8 / +6.9 ps
flat hold in shift at FF           +7.1 ps              +4.7 ps (+1.2 ECO 2)
lane setup / hold, sign-off        +5.3 / +5.9 ps       +2.9 / +4.0 ps
IR drop, VDD, lane + top           0.40% + 1.44%        0.40% + 1.57%
power, lane / top                  3.65 / 97.1 mW       3.71 / 97.1 mW
placed cells, lane / top's own     11,790 / 31,156      11,760 / 32,038
spare cells, lane / top            110 / 352            110 / 572
ECO 2 spares used                  94                   91
ECO 2 nets rerouted                217                  186
ECO 2 nets changed on M6 / M7      106 / 87             85 / 50
ECO 2 worst new path, SS           +20.8 ps             +64.3 ps
================================== ==================== ====================

4 Thin margins and weaknesses
-----------------------------

* Flat timing in shift of the delivered hand-off misses hold on the tx
  outputs by 7.8 ps at SS and 12.9 ps at FF (+13.8 ps at FF on release
  1.4's layouts, where it was first run). The delivered shift reference is
  a register at the mean arrival of the top's own registers, and the
  balancing stage moves those registers in shift to the middle of the
  lanes' window, while each lane launches its tx data at its own shift
  offset. Sign-off, through the lane views, passes these paths, and the
  row is listed in ``signoff/pending``. The project's own flat timing,
  whose reference is the mean over every register of the die, holds the
  same output (u_lane5 to tx_dq[169]) of the ECO 2 top by only +1.2 ps at
  FF.
* The top's own core_clk skew grows from 39.5 to 57.0 ps. The stage moves
  the top's window as a whole, and the tree builder's spread behind the
  core clock mux is wider on this placement.
* The lane's setup and hold margins shrink to +2.9 ps (its own tx outputs
  at FF) and +4.0 ps (an input port into a register on one of the delayed
  leaves, in shift at FF). Flat hold in shift at FF is +4.7 ps, on a
  scan_in port path into a top register that now sits later against the
  die's mean arrival.
* The functional tx launch offset reaches 160.8 ps, 3.2 ps inside its
  tolerance of 149 +-15 ps.
* The balancing stage corrects each group's window by its measured
  difference between global routing and the routed layout, a table taken
  from two working builds. A later placement change needs the table
  measured again. The stage plans and reports at SS, and the FF figures
  come from the clock report.
* ECO 2 still changes wires on M6 and M7 (85 and 50 nets). The capped
  held route kept 12 and 5 nets on the release 1.4 base but lost the new
  paths' margin. Tried on this base after the release run, it changes 20
  and 7 nets and passes sign-off's slack, frozen and electrical items with
  +37.4 ps on the new paths (run record top-eco2-held-01), but it is not
  the released route.
* Top mutants 34, 94, 96 and 108 survive. Equivalence runs show 96 and
  108 different from the design only under resets shorter than the
  specification allows, or with stale state that no reader uses
  (specification, section 10.6). Lane mutant 104 stays undecided after
  1,800 s.
* The reset tests reset_held_entry and reset_mid_drain were added after
  the release run. They pass on the base and on ECO 2 in the bench alone
  and in CI, and kill no further mutant.

5 Open items
------------

The pending list holds ECO 2's upper-layer changes and the hand-off's
flat shift hold on the tx outputs. Still open besides: the bump map (the
project's own), the undetected displacement of release 1.4's section 4,
and the TT corner, at which the project's flat timing and clock report
are not measured.

Release 1.4
===========

1 What changed and why
----------------------

Release 1.3 placed 183 new cells, so after masks it would have been a
full respin, and its base carried no spare cells. Release 1.4 builds a
new base with spare cells at both levels and proves them with ECO 2, a
change made in the metal and via layers alone. ECO 2 closes the open item
of 1.3 that one settling window served every lane.

* Base RTL. rtl/ is that of release 1.3 (release 1.2 with ECO 1's RTL
  patch folded in), and ECO 1's test and model patch is folded into tb/
  and model/. ECO 1's stage and configuration leave the build: release 1.2
  is rebuilt from commit 5c8cac2 and release 1.3 from commit 2efce8b. The
  testbench gained hold_fifo_loss (a held lane whose FIFO loses its fill
  level is released) and the runs scan_rx and forward_ready.
* Spare cells (specification, section 7.7). A flow stage inserts spare
  groups after the scan chains are stitched: 5 in the lane (110 cells) and
  16 at the top (352 cells), 10 of them in the control core on ungated
  leaves behind the core clock mux. A group holds 2 scan flops, 14 gates
  of 10 kinds, the repair's hold buffer (2 x BUFx2), a BUFx4 and its tie
  cells. The flow checks the spares at every stage, the scan check lists
  the unused spare flops by name, and the pictures mark them.
* ECO 2 (interface datasheet, section 1.6; design review, R22 to R24).
  Each lane has its own settled flag, cleared while its raw tr_trained is
  low, and set once the shared count has reached 128. A lane's MISSING or
  EXTRA holds it only while its own flag is set and every lane's raw
  tr_trained is high. A lane that stays trained through another lane's
  retraining keeps its flag, and the training pattern that the host may
  send on every lane during one lane's slip search holds no lane. The RTL
  patch adds 8 flops and changes the set cones of the 8 held flags.
* ECO 2's layout. A scripted stage on the routed base top synthesizes the
  patched copy onto the spare masters, copies the changed cones, takes the
  all-trained term from the settling count's restart net of the base, maps
  each cell onto a free spare chosen level by level back from the
  registers, exchanges spares on the worst new path by timing, joins the
  8 new flops to ungated core_clk leaves behind the
  core clock mux and to the end of a top chain, puts spare loads of base
  nets behind spare BUFx4 cells, and reroutes only the touched nets. No
  cell is added, removed, moved or resized.
* Make. A layout stage's content stamp now waits for the stage ahead, so
  it hashes that stage's new output, and a second make call in the same
  build folder rebuilds nothing.

2 Sign-off result
-----------------

The release run is one ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record HANDOFF_RUN=top-eco2-02`` from a clean checkout of
commit 3ea223e, recorded as lane-route-13, top-route-11 and top-eco2-02.
In 122 minutes it built the lane, the base top and ECO 2 from nothing,
signed off all three, ran the project's checks on both tops and built the
hand-off views from the ECO 2 top. Its exit status is 2, from the clock
report's two hierarchy skews alone (section 4). The lane and the base top
equal those of the first release 1.4 run at commit 8ed1f36 (lane-route-12
and top-route-10, DEF b162b83c and GDS 4454232b for the base top), whose
ECO 2 top (top-eco2-01) missed setup by 2.6 ps and was signed off in a
second call; the exchange of spares by timing closed that miss.

======== ============================== ====================================
Level    Verdict                        Figures
======== ============================== ====================================
pmr_lane SIGNOFF PASS (lane-route-13),  setup +5.3 ps (FF), hold +5.9 ps
         27 passed                      (SS); 110 spares; mutants 96.7% /
                                        95%
pmr_top  SIGNOFF PASS (top-route-11),   tx window through the views +1.2 /
(base)   30 passed                      +0.9 ps at SS; 352 spares; IR drop
                                        1.44%, 97.1 mW
pmr_top  SIGNOFF PASS (top-eco2-02),    worst new path +20.8 ps at SS;
with     31 passed                      frozen: 0 added, removed, moved or
ECO 2                                   resized, 217 nets rerouted; 94
                                        spares used
======== ============================== ====================================

3 Figures before and after
--------------------------

The figures of release 1.3 and of release 1.4 are compared below.

================================== ==================== ====================
Figure                             1.3 (top-eco1-02,    1.4 (top-route-11,
                                   lane-route-11)       top-eco2-02,
                                                        lane-route-13)
================================== ==================== ====================
tx window through the views, SS    +0.8 / +0.5 ps       +1.2 / +0.9 ps
tx window through the views, FF    +1.1 / +15.9 ps      +1.2 / +16.2 ps
tx window, flat, SS                +5.1 / +4.9 ps       +5.3 / +5.1 ps
flat hold in shift at FF           +2.3 ps              +7.1 ps (base)
core_clk skew, hierarchy, SS       93.5 ps              120.3 ps (miss)
scan_clk skew, hierarchy, SS       77.7 ps              85.6 ps (miss)
tx clock spread, SS                7.6 ps               26.9 ps
IR drop, VDD, lane + top           0.41% + 1.54%        0.40% + 1.44%
power, lane / top                  3.73 / 97.5 mW       3.65 / 97.1 mW
placed cells, lane / top's own     11,640 / 31,640      11,790 / 31,156
spare cells, lane / top            none                 110 / 352
ECO cells added / removed / moved  183 / 31 / 0         0 / 0 / 0 (ECO 2)
nets rerouted by the ECO           435                  217
lane mutants, all / control        96.7% / 90%          96.7% / 95%
top mutants, all / control         90% / 85%            96.7% / 85%
second make call                   rebuilds every stage rebuilds nothing
================================== ==================== ====================

4 Thin margins and weaknesses
-----------------------------

* core_clk skew across the hierarchy is 120.3 ps at SS against 100 ps,
  and scan_clk skew 85.6 ps against 80 ps, on both tops. The rebuilt trees
  moved apart: the lane's own skew rose by 11 to 14 ps, and the top reaches
  the eight lane pins over 29 ps where release 1.3 had 8 ps (run record
  top-route-10, section 4). A lane tree bounded to 20 ps met the core_clk
  limit (61.1 ps) but left scan_clk at 84.1 ps, and ECO 2 missed setup by
  113 ps on that base, so it was not taken (run record top-route-11).
* ECO 2 changes wires on M6 and M7 as well as M1 to M5. The touched nets
  are guided within M2 to M5, but the detailed router takes them up. A
  route beside held wiring (commit 65671eb) kept every untouched net and
  cut the changes to 23 and 21 nets, but left the worst new path +3.8 ps
  at the stage (run record top-eco2-02).
* ECO 2 uses every AO21 and OR2 and all but one AND2 of the top, so a
  later change maps those functions onto NAND2, NOR2 and inverters, which
  the stage now does by itself; that build ran only in a trial.
* The tx window through the views keeps about 1 ps a side at SS.
* A burst moved early into the slot of a write whose own burst is absent
  is paired with that write without an alert (interface datasheet,
  section 1.4).
* Top mutants 34, 96 and 108 and lane mutant 104 survive; top mutant 94
  is proved equal to the design (specification, section 10.6).

5 Open items
------------

The pending list holds the two hierarchy skews of both tops and ECO 2's
upper-layer changes. Still open besides: the bump map
(the project's own), the undetected displacement above, and the TT corner,
at which the project's flat timing and clock report are not measured.

Release 1.3
===========

1 What changed and why
----------------------

Release 1.3 is release 1.2 with ECO 1 on its top, built and signed off at
commit 2efce8b. It closes weakness W1: a burst displaced by exactly the
distance to another write's due cycle landed in that write with a good CRC
and no alert. In most displacements the lane has already shown the fault
(a late burst leaves its own write MISSING first, and a lane whose stream
comes early gives an EXTRA first), so the top now holds a lane that has
shown a MISSING or an EXTRA.

* Function (interface datasheet, sections 1.4 to 1.6 and 2). The top keeps
  a held flag for each lane, set by a MISSING report or an EXTRA from the
  lane once the settling window has passed (128 cycles after the last lane
  is trained), and released only while the lane's own trained bit is low
  (TRAIN.START, its rx reset, core reset, FIFO loss). A held lane's reports
  count as LANE reports, the lane reads TRAINED 0, and an XWRITE sampled
  while any lane is held is dropped with ALERT.LANE. TRAIN reads the flags
  at bits 23 to 16 (HELD). The host sends no XWRITE until TRAINED reads all
  ones. An XWRITE ignored for lack of credit whose burst still arrives now
  holds every lane, and a frame bit error at word 0 holds its lane. A burst
  moved early into the slot of a write whose own burst is absent is still
  not detected.
* RTL. The change is a patch, ``eco/rtl.patch``, on the top only: the flag
  acts at the D pins of the top's existing input registers of the lanes'
  reports and trained bits, so no register further on changes its
  function (design review R18 to R21). rtl/, tb/ and model/ stay those of
  release 1.2, and make applies the patches to a copy.
* Layout. A scripted stage on the routed top of release 1.2 copies the
  fan-in cones of the 16 new and 40 changed registers from the patched
  netlist, takes a net from the old cones where truth tables prove the same
  function, places only the new cells with every other cell locked, joins
  the new registers to a top scan chain, repairs the new paths, routes
  incrementally, fills and streams the GDS (run record top-eco1-01). The
  lane, its layout and its views are those of release 1.2.
* Verification. The test and model patch, ``eco/bench.patch``, adds six
  tests (hold_late, hold_early, hold_training, hold_retrain, hold_events,
  hold_resets), each failing on the 1.2 design, and teaches the reference
  model the hold. The 1.2 testbench gained one check of the lane's core
  clock mux in scan mode, which catches lane mutant 9.
* Sign-off. The ECO has its own configuration,
  ``signoff/pmr_top_eco1.toml``, with the top's locked limits, a frozen
  table that starts from the routed top of release 1.2, and goals on the
  cells added and moved. ``make signoff`` holds the rebuilt 1.2 top to its
  checksums before the ECO's sign-off, and builds the hand-off from the
  ECO's top.

2 Sign-off result
-----------------

The release run is one ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record HANDOFF_RUN=top-eco1-02`` from a clean checkout of
commit 2efce8b, recorded as runs lane-route-11 and top-eco1-02. It ended
with exit status 0 in 55.9 minutes. The rebuilt top of release 1.2 had the
DEF and GDS checksums of top-route-09 (8aec8fd6, 7d1e90bd), so the ECO
started from the released database.

======== ============================== ====================================
Level    Verdict                        Figures
======== ============================== ====================================
pmr_lane SIGNOFF PASS (lane-route-11)   the layout of release 1.2; setup
                                        +4.4 ps (FF), hold +6.6 ps (SS);
                                        mutants 96.7% / 90%
pmr_top  SIGNOFF PASS (top-eco1-02),    tx window through the views +0.8 /
with     31 passed                      +0.5 ps at SS; 183 cells added, 31
ECO 1                                   removed, none moved or resized;
                                        IR drop 1.54%, 97.5 mW
======== ============================== ====================================

Every one of the project's checks passed on the ECO's top in the same run,
and the hand-off was built from it. The pending list of sign-off is empty.

3 Figures before and after
--------------------------

The figures of release 1.2 and of release 1.3 are compared below.

================================== ==================== ====================
Figure                             1.2 (top-route-09,   1.3 (top-eco1-02,
                                   lane-route-10)       lane-route-11)
================================== ==================== ====================
tx window through the views, SS    +0.8 / +0.5 ps       +0.8 / +0.5 ps
tx window through the views, FF    +1.1 / +15.9 ps      +1.1 / +15.9 ps
hold through the views, FF         +7.4 ps (func),      +7.4 ps (func),
                                   +6.0 ps (shift)      +6.6 ps (shift)
tx window, flat, SS                +5.1 / +4.9 ps       +5.1 / +4.9 ps
tx window, flat, FF                +3.5 / +18.3 ps      +3.5 / +18.3 ps
flat hold in shift at FF           +2.6 ps              +2.3 ps
core_clk insertion, SS             473.0 ps             474.2 ps
core_clk skew, hierarchy, SS       92.6 ps              93.5 ps
scan_clk skew, hierarchy, SS       77.7 ps              77.7 ps
tx clock spread, SS                7.2 ps               7.6 ps
IR drop, VDD, lane + top           0.41% + 1.54%        0.41% + 1.54%
power, lane / top                  3.73 / 97.6 mW       3.73 / 97.5 mW
placed cells, lane / top's own     11,640 / 31,488      11,640 / 31,640
cells added / removed / moved      (none)               183 / 31 / 0
nets rerouted by the ECO           (none)               435
lane mutants, all / control        93.3% / 90%          96.7% / 90%
top mutants, all / control         90% / 85%            90% / 85%
bench runs of the top              10                   12
W1 (displaced burst)               open                 closed but for one
                                                        case
================================== ==================== ====================

4 Thin margins and weaknesses
-----------------------------

The margins of release 1.2 stand (section 4 of its notes): the tx window
through the views keeps less than 1 ps a side at SS, scan_clk skew across
the hierarchy is 2.3 ps under its 80 ps limit, and core_clk skew across
the hierarchy is now 6.5 ps under its 100 ps. The ECO's own paths have
room (+120.6 ps of setup at SS and +14.5 ps of hold at FF at the worst).

* A burst moved early into the slot of a write whose own burst is absent
  is paired with that write without an alert. It cannot be told from wrong
  data sent for that write (interface datasheet, section 1.4).
* The release of a held lane by the loss of its FIFO's fill level is not
  tested.
* The settling window is shared by the lanes: while any lane is untrained,
  and for 128 cycles after, no lane is held.
* Six mutants of the top survive, all in logic of release 1.2, where they
  survived too (run record top-eco1-02). Lane mutants 25, 94 and 104
  survive as before.
* In a make call that builds a level from nothing, each stage's content
  stamp is taken before the stage ahead of it has written its output, so
  the next make call in that build folder rebuilds every stage once. The
  results are byte-identical (run record top-eco1-02), but the second call
  costs a full rebuild.

5 Open items
------------

No sign-off item is open. Still open: the bump map (the project's own), the
undetected displacement above, and the TT corner, at which the project's
flat timing and clock report are not measured.

Release 1.2
===========

1 What changed and why
----------------------

Release 1.2 is the design of commit 5c8cac2. It builds step B of the tx
launch clock plan, which release 1.1 derived to close (run record
top-budget-01) but left unbuilt, so that the top is signed off through the
lane views. The reason for the RTL change is the views' report of release
1.1: timed through the lane's Liberty views, the top missed the tx window
by 24.5 ps (setup) and 24.8 ps (hold) at SS in every lane (top-route-08),
because a view cannot credit the core_clk tree that tx data and tx_clk
shared inside the lane. Function and cycle behaviour are those of 1.1 (SEND
to the first tx word in 6 cycles), and the locked testbench passes
unchanged.

* Each lane has a clock input of its own, core_clk_tx, in the middle of its
  tx pin group. It clocks only the 37 tx launch registers and the tx clock
  gate, through one BUFx16f SLVT inside the lane and no mux. The plan asked
  for no buffer at all; the specification's BUFx4 driver on every lane
  input cannot give the group's 28 fF a clock edge within the slew limit.
* The top drives each pin from the leaf buffer of the lane's core_clk pin,
  through a per-lane pmr_clock_mux (scan_clk in shift, from the leaf of the
  lane's scan_clk pin) and a buffer chain down the channel east of the
  lane, sized for the planned offset (149 ps at SS and 91 ps at FF after
  core_clk, section 5.5 of the specification).
* The lane's constraints name the new clock apart (core_clk_tx, and
  scan_clk_tx in shift), give it the offset as source latency for each
  corner, and add the top's 5% derates on the offset to the uncertainty of
  the paths into the tx group. Sign-off accepts a source latency only on a
  clock, and the timer credits no common path on a latency's early and late
  bounds, which would have cost the window 29 ps. The views are written
  without the offset, with the functional clocks and scan_clk logically
  exclusive.
* A stage after routing gives the lane's tx clock gate and tx_clk port
  buffer the flavours that balance the lane's window (both LVT here), and
  the top's per-bit deskew is judged by what the views will read.
* The clock report checks each lane's offset, the tx group against the
  lane's mean, the tx group among the skew and insertion sinks, and the lane
  conditions add the new pin's transition and load. The conditions' limits
  were widened to 35 ps and 2.0 fF for a working layout that gave 31.1 ps
  and 1.76 fF; the release layout stays within the former 30 ps and 1.5 fF
  (25.3 ps and 1.19 fF).
* The lane outline is held at its frozen 90.342 x 46.440 um, which the
  synthesized area alone no longer gave.

2 Sign-off result
-----------------

The release run is one ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 5c8cac2, recorded
as runs lane-route-10 and top-route-09. Three earlier starts of the release
were stopped or failed, and each cause was fixed before the next (run
record top-route-09).

Both levels are signed off, and the pending list of sign-off is empty.

======== ============================ =====================================
Level    Verdict                      Figures
======== ============================ =====================================
pmr_lane SIGNOFF PASS (lane-route-10) setup +4.4 ps (FF), hold +6.6 ps
                                      (SS), 3.73 mW, IR drop 0.45%
pmr_top  SIGNOFF PASS (top-route-09)  tx window through the views +0.8 /
                                      +0.5 ps at SS; IR drop 1.54%,
                                      97.6 mW with lanes and memories
======== ============================ =====================================

Every one of the project's checks and the hand-off passed in the same run.
The CRPR comparison now places flat timing without common-path pessimism
removal, given back the spread at each lane's tx launch clock pin, within
0.1 ps of the views.

3 Figures before and after
--------------------------

================================== ==================== ====================
Figure                             1.1 (top-route-08,   1.2 (top-route-09,
                                   lane-route-09)       lane-route-10)
================================== ==================== ====================
tx window through the views, SS    -24.5 / -24.8 ps     +0.8 / +0.5 ps
tx window through the views, FF    -11.4 ps setup       +1.1 / +15.9 ps
tx window, flat, SS                +4.1 / +3.7 ps       +5.1 / +4.9 ps
tx window, flat, FF                +4.1 / +18.1 ps      +3.5 / +18.3 ps
lane sign-off, setup / hold        +5.5 / +4.9 ps       +4.4 / +6.6 ps
core_clk insertion, SS             443.7 ps             473.0 ps
core_clk skew, hierarchy, SS       55.0 ps              92.6 ps
scan_clk skew, hierarchy, SS       77.8 ps              77.7 ps
tx clock spread, SS                12.1 ps              7.2 ps
flat hold in shift at FF           +1.0 ps              +2.6 ps
IR drop, VDD, lane + top            0.52% + 1.63%        0.41% + 1.54%
power, lane / top                  3.73 / 97.9 mW       3.73 / 97.6 mW
placed cells, lane / top's own     11,667 / 30,196      11,640 / 31,488
lane mutants, all / control        96.7% / 90%          93.3% / 90%
================================== ==================== ====================

The core_clk skew across the hierarchy grew because the top's earliest
sinks (the media read-word registers behind their clock gates) now arrive
about 90 ps before the latest lane sinks. It stays within the 100 ps limit.

4 Thin margins and weaknesses
-----------------------------

=========================================== ====================== ==================
Figure                                      Margin                 Run
=========================================== ====================== ==================
tx window through the views, SS             +0.8 ps setup,         top-route-09
                                            +0.5 ps hold
tx window through the views, FF             +1.1 ps setup          top-route-09
scan_clk skew across the hierarchy, SS      2.3 ps under 80 ps     top-route-09,
                                                                   checks
flat hold in shift at FF (tx outputs)       +2.6 ps                top-route-09,
                                                                   checks
core_clk skew across the hierarchy, SS      7.4 ps under 100 ps    top-route-09,
                                                                   checks
=========================================== ====================== ==================

The views read each side of the tx window 4.3 to 4.5 ps below flat timing
at SS: the view model takes 1.2 to 1.5 ps, and no view credits the buffer
on the tx launch clock pin's net, which both branches share inside the
lane. The derivation of top-budget-01 had taken 1.5 ps and no buffer, and
promised 2.2 ps a side; the built window keeps less than 1 ps a side at SS.

Lane mutant 9 (the lane core_clk mux's scan input stuck at 0) survives: the
locked testbench's scan-mode check follows each tx_clk, which now comes
from the top's tx mux, and nothing else observes the lane mux in scan mode.
A lane-level scan capture test would kill it; the testbench is locked for
this release, so the mutant stands as a listed weakness. The scan shift
simulation, which shifts every lane chain through that mux, is not run on
mutants.

5 Open items
------------

No sign-off item is open. Still open: the bump map (the project's own),
weakness W1 (design review, section 4), lane mutant 9 (section 4 above),
and the TT corner, at which the project's flat timing and the offset rows
of the clock report are not measured.

The shift-mode tx outputs keep the reference chosen in release 1.1 (the
mean arrival of scan_clk at the top's own registers). Flat timing with the
delivered, resolved shift constraints, which missed hold at FF by 9.0 ps in
release 1.1 (run record top-shift-01), was timed again on this layout with
the hand-off's constraints and meets it with +5.4 ps (integration notes,
section 7).

Release 1.1
===========

1 What changed and why
----------------------

Release 1.1 is the design of commit 0b55b1f. It changes no RTL and no
testbench, and function and cycle behaviour are those of 1.0 (SEND to the
first tx word in 6 cycles). It changes the layout of the tx interface,
whose window had no margin in 1.0 (+0.1 ps a side in flat timing at SS)
and which the top's sign-off could not meet through the lane views. Both
levels were rebuilt from the RTL, as the release plan asks, not patched by
ECO on the 1.0 databases.

* Faster tx branches (step A of the plan). The lane's 37 tx launch
  registers, its tx clock gate and its tx port buffers, and the top's tx
  port buffers, take the SLVT flavour at their sizes. SLVT is read at every
  step but kept from synthesis and repair, so that no other cell takes it
  (0.6% SLVT in the flat design, against the 35% limit). The lane adds a
  centring stage to the tx clock branch only while the data lag the
  window's centre; one stage stays, since the launch register's
  clock-to-output is the longest stage of either branch.
* A per-bit deskew judged at both corners. The SLVT BUFx5 that the 1.0
  rule swapped in costs a bit 7.9 ps of setup, and the old rule overshot
  (run record top-deskew-01). Each bit now takes, from seven measured port
  buffers, the one that leaves the largest of its four smallest slacks at
  SS and FF.
* The tx window budget is re-derived from the routed branches item by item
  (``make tx-budget``, specification section 7.6), and the same table
  derives a launch clock pin of the lane's own (step B of the plan): it
  would close the window through the views with at least 2.2 ps a side at
  SS and 2.6 ps at FF (run record top-budget-01). Step B is not built in
  this release.
* The shift budgets of the tx outputs were decided (section 4 below).
* The scan shift simulation also checks that tx data change only with a
  rising edge of their tx_clk in shift, with a self-test.
* The top's layout stages now also run again when a lane view changes.

2 Sign-off result
-----------------

The release run is one ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 0b55b1f, recorded
as runs lane-route-09 and top-route-08. A first run of the release, at
commit 71af102 (lane-route-08 and top-route-07), gave the same verdicts
and layouts but failed the project's lane timing tables, whose tx branch
walk looked for a lane-indexed tx_clk port in the lane alone; the fix is
commit 0b55b1f.

======== ============================ =====================================
Level    Verdict                      Figures
======== ============================ =====================================
pmr_lane SIGNOFF PASS (lane-route-09) setup +5.5 ps (FF), hold +4.9 ps
                                      (SS), 3.73 mW, IR drop 0.52%
pmr_top  SIGNOFF OPEN (top-route-08), flat timing: tx setup +4.1 ps, hold
         open on slack only           +3.7 ps at SS; views -24.5 / -24.8
                                      ps; IR drop 1.63%, 97.9 mW with
                                      lanes and memories
======== ============================ =====================================

3 Figures before and after
--------------------------

================================== ==================== ====================
Figure                             1.0 (top-route-06,   1.1 (top-route-08,
                                   lane-route-07)       lane-route-09)
================================== ==================== ====================
tx window, flat, SS                +0.1 / +0.1 ps       +4.1 / +3.7 ps
tx window, flat, FF                +3.6 / +17.3 ps      +4.1 / +18.1 ps
tx window through the views, SS    -28.5 / -28.6 ps     -24.5 / -24.8 ps
tx window through the views, FF    -11.9 ps setup       -11.4 ps setup
lane sign-off, setup / hold        +4.1 / +3.1 ps       +5.5 / +4.9 ps
lane alone under its conditions,   +3.7 / +3.6 ps       +9.8 / +5.4 ps
tx window at SS
lane pin to tx_clk, in the top     263.4 ps             249.6 ps
core_clk insertion, SS             463.5 ps             443.7 ps
core_clk skew, hierarchy, SS       79.1 ps              55.0 ps
scan_clk skew, hierarchy, SS       74.5 ps              77.8 ps
tx clock spread, SS                21.4 ps              12.1 ps
flat hold in shift at FF           +4.7 ps              +1.0 ps
IR drop, lane / top (VDD)          0.49% / 1.80%        0.52% / 1.63%
power, lane / top                  3.71 / 98.0 mW       3.73 / 97.9 mW
placed cells, lane / top's own     11,677 / 31,433      11,667 / 30,196
SLVT share, flat                   0%                   0.6%
================================== ==================== ====================

The flat hold in shift at FF fell with the faster tx data: its worst
endpoints are the tx outputs against the shift reference of section 4.

4 Shift-mode tx outputs
-----------------------

In shift the tx outputs count, like every port, from the mean arrival of
scan_clk at the registers, with the tester's 40% of the period on each
side (0 ps of hold). The reference is the one that sign-off takes and that
the delivered shift constraints resolve: the mean over the top's own
registers, carried in the hand-off's SDC as a reference pin. That is what
the chip's timing of the block is held to.

A budget against each lane's forwarded tx_clk, with the functional window,
was tried first, since the PHY takes tx data only with that clock. It
needs a sign-off port entry with a pin-edge reference, which the sign-off
command's lock check accepts only in the locked limits; those give the tx
window in functional mode alone. A first start of the release run with it
failed the lane's lock check and was stopped, and the change was taken
back (commit 5e0d795). The scan shift simulation's tx edge check stays.

Against the chosen reference the tx outputs meet their shift budget
through the lane views (+22.4 ps of hold at FF, top-route-08) and in the
project's flat timing, which takes its mean over all registers (+1.0 ps).
Flat timing with the delivered, resolved shift constraints misses it: the
lanes' launch registers see scan_clk about 60 ps before the top's reference
register, and 148 tx outputs miss hold at FF by up to 9.0 ps (run record
top-shift-01). This miss is open.

5 Open items
------------

The pending list of sign-off holds one row.

=============== ===========================================================
Row             Figure and cause
=============== ===========================================================
pmr_top:slack   tool row. Timed through the lane's Liberty views, the tx
                window misses by 24.5 ps (setup) and 24.8 ps (hold) at SS
                in all eight lanes, in functional mode. A view cannot
                credit the clock path that tx data and tx_clk share inside
                the lane (run top-crpr-01; make crpr-report repeats it on
                this layout within 1.2 ps). Flat timing meets the window
                with +4.1 and +3.7 ps and stands in. A launch clock pin of
                the lane's own is derived to close it (top-budget-01) and
                is not built.
=============== ===========================================================

Also open: the shift hold of the tx outputs in flat timing with the
delivered constraints (section 4), the bump map (the project's own), and
weakness W1.

6 Thin margins
--------------

=========================================== ====================== ==================
Figure                                      Margin                 Run
=========================================== ====================== ==================
flat hold in shift at FF (tx outputs)       +1.0 ps                top-route-08
scan_clk skew across the hierarchy, SS      2.2 ps under 80 ps     top-route-08,
                                                                   checks
tx window at SS, flat                       +4.1 ps setup,         top-route-08
                                            +3.7 ps hold
top IR drop against its 2.0% share          0.37 points            top-route-08
lane tx_clk insertion under its conditions  17.2 ps under 265 ps   lane-route-09,
                                                                   checks
=========================================== ====================== ==================

Release 1.0
===========

1 Contents
----------

Release 1.0 is the NVDIMM-P module responder as frozen at RTL commit
add3fb1, built in ASAP7 at 1.067 GHz to routed and merged GDS at both
levels: the byte lane (pmr_lane), hardened once and placed eight times, and
the top (pmr_top) with its nine SRAM macros. The release holds the items
below.

=============================== =============================================
Item                            Where
=============================== =============================================
RTL, one module per file        ``rtl/``
reference model, testbench      ``model/``, ``tb/``
constraints by level and mode   ``constraints/``
synthesis, layout, ECO scripts  ``tools/``, ``flow/``
sign-off configurations         ``signoff/``
project's own checks            ``scripts/sim/``, ``scripts/timing/``
hand-off views                  ``make handoff``, into ``build/handoff/``
specification datasheet         ``doc/spec.rst``
interface datasheet             ``doc/interface.rst``
integration notes               ``doc/integration.rst``
design review                   ``doc/design_review.rst``
run records                     ``runs/``
=============================== =============================================

Nothing built is committed. ``make signoff`` rebuilds both levels from a
clean checkout, runs the sign-off command on each, the project's own checks
and the hand-off build.

2 Sign-off result
-----------------

Release 1.0 is the design of commit 54b123f. The release run is one
``make signoff`` from a clean checkout of that commit, recorded as runs
lane-route-07 and top-route-06, which ended with exit status 0 in 39
minutes. Its layouts are the same as those of lane-route-05 and
top-route-04, with equal DEF and GDS checksums. The results of each level
are listed below.

======== ============================ =====================================
Level    Verdict                      Figures
======== ============================ =====================================
pmr_lane SIGNOFF PASS (lane-route-07) setup +4.1 ps, hold +3.1 ps at SS,
                                      3.71 mW, IR drop 0.49%
pmr_top  SIGNOFF OPEN (top-route-06), flat timing: setup +0.1 ps, hold
         open on slack only           +0.1 ps at SS; IR drop 1.80%,
                                      98.0 mW with lanes and memories
======== ============================ =====================================

The project's own checks passed in the same run: the scan shift
simulation through the 40 chains of the top and the 4 of the lane alone,
the four-state simulation of both levels, flat timing at SS and FF in both
modes, the per-lane report, the clock report, the lane clock conditions,
the target check and the comparison of flat timing without CRPR with the
views. The top is therefore not signed off. The lane is.

3 Open items
------------

The pending list of sign-off holds one row.

=============== ===========================================================
Row             Figure and cause
=============== ===========================================================
pmr_top:slack   tool row. Timed through the lane's Liberty views, the tx
                window misses by 28.5 ps (setup) and 28.6 ps (hold) at SS
                in all eight lanes. A view cannot credit the clock path
                that tx data and tx_clk share inside the lane. Flat timing
                without common-path pessimism removal, given back the
                spread at the lane pins that the view run credits, lands
                within 1.3 ps of the views (run top-crpr-01). Flat timing
                of the same layout meets the window and stands in.
=============== ===========================================================

4 Weaknesses
------------

The design review lists the weaknesses found after the plan was fixed.
Their state in this release is given below.

==== ======== ================================================================
No.  Severity State in 1.0
==== ======== ================================================================
W1   moderate Open. A write burst displaced on one lane by exactly the
              distance to another write's due cycle pairs with that write
              with a good CRC, so the write takes the wrong bytes on that
              lane without an alert. The CRC covers the data, not the entry.
W2   serious  Fixed in the lane. The launch registers hold the complement
              of their outputs, and the lane's sign-off meets its tx window
              at every corner (+4.1 ps setup, +3.1 ps hold at SS).
W3   serious  Fixed in flat timing by the per-bit deskew at the top's port
              buffers, with +0.1 ps of setup and hold at SS. Open through
              the views, as the tool row above.
W4   minor    Accepted. scan_out is unknown in functional mode in the layout
              and is defined only while scan_mode is high.
W5   minor    Fixed. The lane alone meets its 265 ps share to tx_clk
              (261.4 ps) and its tx window (+3.7 and +3.6 ps) under the
              clock conditions that the top gives it.
==== ======== ================================================================

5 Thin margins
--------------

The smallest margins of the release are listed below. They are the
figures to watch in any later change.

=========================================== ====================== ==================
Figure                                      Margin                 Run
=========================================== ====================== ==================
tx window at SS, flat, every lane           +0.1 ps setup and hold top-route-06
tx window at FF, flat                       +3.6 ps setup          top-route-06
lane tx window at SS, sign-off              +4.1 ps setup,         lane-route-07
                                            +3.1 ps hold
lane tx_clk insertion under its conditions  3.6 ps under 265 ps    lane-route-07,
                                                                   checks
top IR drop against its 2.0% share          0.20 points            top-route-06
core_clk skew across the hierarchy          20.9 ps under 100 ps   top-route-06,
                                                                   checks
=========================================== ====================== ==================

The tx window has no margin to spare. The derates on the unshared clock
and data branches take it, as the specification datasheet derives in its
section on the forwarded tx clock.

Other items that a user of this release should know:

* The figures that rest on the SRAMs' typical-only views (memory paths,
  their power and their share of the IR drop) are estimates.
* The top's DRC run of the sign-off command covers a fifth of the die's
  windows (332 of 1,660).
* The bump map behind the top's IR figure is the project's own choice, an
  M9 array at a 43.2 um pitch, since the specification gives none.
* In shift mode, the delivered top SDC takes the mean scan_clk arrival at
  the top's own registers as the reference of its port budgets. Timed flat
  against that reference, the tx outputs of lane 4 show -6.1 ps of hold at
  FF in shift mode. The project's flat timing, which takes its reference
  among all registers, reads +4.7 ps. The integration notes give both
  readings. The choice of reference is open.

6 Changes after the release
---------------------------

Release 1.0 named an ECO on its database as the way of a later change.
Release 1.1 (above) changes no RTL; it changes the layout scripts of the tx
interface and rebuilds both levels, as its plan asks.
