..
   ----------------------------------------------------------------------
   runs.rst                  table of flow runs
   ----------------------------------------------------------------------

==================
Butterwort-MC runs
==================

The following table lists every flow run that decided something. Slack is at the SS corner
with the aged derate (1.113 late) and 38 ps of setup uncertainty, in ps, with ideal clocks up to
placement and the built tree after it. Overflow is the placer's routing estimate at global
placement (share of tiles), or the global router's. Area is the synthesized cell area including
the nine macros. The DRC figure of route-1 and route-2 is the router's count after its first
pass, where the run was stopped. route-3's row holds sign-off's figures (run signoff-1, SS,
extracted parasitics): its DRC column is the routing check's marker count, and its cells and
area are the placed standard cells after the tree.

============  ===================  ===============  ========  ============  ====  ========  ======  ========
Run           Stage reached        WNS (ps)         TNS (ns)  Hold (ps)     Ovfl  DRC       Cells   Area um2
============  ===================  ===============  ========  ============  ====  ========  ======  ========
synth-1       synthesis            n/a              n/a       n/a           n/a   n/a       90048   13316
trial-1       global placement     -510             -1227     not judged    12%   not run   90048   13398
ci-1          global placement     not timed        n/a       not judged    n/a   not run   86607   13000
place-2       detailed placement   -157             -5.50     not judged    3.6%  not run   82656   12575
cts-1         clock tree           -249             -33.5     -175          n/a   not run   82656   12575
grt-1         global routing       not timed        n/a       not judged    0     not run   82656   12575
route-1       detailed routing     stopped          n/a       n/a           0     55987     82656   12575
place-3       detailed placement   -209             -8.17     not judged    3.4%  not run   85018   12812
place-4       detailed placement   -187             -8.19     not judged    3.1%  not run   86055   12929
place-5       detailed placement   -63              -0.21     not judged    3.0%  not run   82581   12622
cts-2         clock tree           -176             -5.56     -128          n/a   not run   82581   12622
place-6       detailed placement   -61              -0.97     not judged    2.9%  not run   82581   12622
cts-6         clock tree, stopped  n/a              n/a       -124          n/a   not run   82581   12622
cts-7         clock tree           -168             -9.82     -130          n/a   not run   82581   12622
grt-2         global routing       not timed        n/a       not judged    0     not run   82581   12622
route-2       detailed routing     stopped          n/a       n/a           0     38178     82581   12622
route-3       GDS, sign-off        -251             -35.9     -156          0     28469     101278  13449
cts-12        clock tree trial     -167             -12.3     -115          n/a   not run   82581   12622
synth-6       synthesis (r4)       n/a              n/a       n/a           n/a   n/a       82581   12622
cts-17        clock tree (r4)      -23.7            n/a       -54.2         n/a   not run   82581   12622
cts-22        clock tree (r4)      -23.1            -0.04     -49.9         n/a   not run   106998  n/a
grt-4         global routing (r4)  stopped          n/a       n/a           n/c   not run   106998  n/a
trial sgl     clock tree trial     +0.25            0         -87.5         n/a   not run   81941   12537
synth-7       synthesis (r5)       n/a              n/a       n/a           n/a   n/a       81941   12537
r5nb          clock tree trial     +0.07            0         -121.8        893   not run   81941   12537
cts-23        clock tree (r5)      0.00             0         -59.8         n/a   not run   81941   12537
cts-24        clock tree (r6)      -1.23            n/a       -33.1         n/a   not run   108956  n/a
grt-7         global routing (r6)  -25.4            n/a       stopped       0     not run   108956  n/a
grt-8         global routing (r6)  -25.4            n/a       not repaired  0     not run   109884  n/a
route-4       detailed routing     not timed        n/a       n/a           0     0         109884  n/a
signoff-2     sign-off (r6pre)     -54.5            -0.19     -41.8         0     pass      n/a     13736
eco-3         ECO (r6), stopped    -31.0            n/a       -22.6         n/a   2329994   119383  n/a
synth-r7      synthesis (r7)       n/a              n/a       n/a           n/a   n/a       82155   12565
cts-r7        clock tree (r7)      -1.34            n/a       -46.5         n/a   not run   105218  n/a
grt-r7        global routing (r7)  +0.19            n/a       not repaired  0     not run   n/a     n/a
route-5       detailed routing     not timed        n/a       n/a           0     0         110970  n/a
signoff-3     sign-off (r7pre)     -26.9            -0.14     -55.9         0     pass      n/a     n/a
grt-r8        global routing (r8)  stopped          n/a       stopped       0     not run   n/a     n/a
grt-r8b       global route (r8b)   -24.4            -0.05     -10.6         0     not run   n/a     n/a
route-6       detailed routing     not timed        n/a       n/a           0     0         n/a     n/a
signoff-4     sign-off (r8bpre)    -68.6            -0.62     +6.9          0     pass      119752  n/a
eco-4         ECO (r8b), stopped   +13.3            n/a       not read      n/a   1778700   n/a     n/a
eco-5         ECO (r8b), routed    -44.3            -0.10     -88.8         n/a   0         n/a     n/a
signoff-5     sign-off (eco-5)     -44.3            -0.10     -61.8         0     fail      n/a     n/a
eco-6         ECO (r8b), stopped   +11.1            n/a       not read      n/a   not run   n/a     n/a
eco-7         ECO (r8b), routed    -160.8           -5.61     +5.2          n/a   0         n/a     n/a
signoff-6     sign-off (eco-7)     -160.8           -5.60     +11.5         0     pass      120096  n/a
eco-8         ECO (r8b), routed    -20.2            -0.04     -7.5          n/a   0         n/a     n/a
eco-9         2nd ECO round        +12.2            0         +2.0          n/a   0         n/a     n/a
signoff-7     sign-off (eco-9)     +12.2            0         +9.3          0     pass      120267  n/a
eco-10        3rd ECO round        -16.0            -0.02     -63.3         n/a   0         n/a     n/a
eco-11        3rd ECO round        +6.0             0         +5.1          n/a   0         n/a     n/a
signoff-8     sign-off (eco-11)    +6.0             0         +10.4         0     pass      120380  n/a
eco-12        4th ECO round        +0.05            0         +5.3          n/a   0         n/a     n/a
eco-13        4th ECO round        +1.6             0         +5.3          n/a   0         n/a     n/a
signoff-9     sign-off (eco-13)    +1.6             0         +10.6         0     pass      120398  n/a
release-1     --release (eco-13)   +1.6             0         +10.6         0     pass      120398  n/a
synth-r9      synthesis (mended)   n/a              n/a       n/a           n/a   n/a       82408   12573
cts-r9        clock tree           0.00             0         -29.6         n/a   not run   n/a     n/a
grt-r9        global routing       -42.0            -1.13     -17.0         0     not run   n/a     n/a
route-r9      stopped, 1st pass    n/a              n/a       n/a           0     19267     n/a     n/a
synth-r10     synthesis (mended)   n/a              n/a       n/a           n/a   n/a       82310   12565
cts-r10       clock tree           0.00             0         -39.5         n/a   not run   n/a     n/a
grt-r10       global routing       -44.6            -0.04     -18.0         0     not run   n/a     n/a
route-r10     detailed routing     not timed        n/a       n/a           0     0         n/a     n/a
eco-14        ECO (r10), routed    -46.9            -0.19     +2.4          n/a   0         n/a     n/a
eco-15        2nd ECO round (r10)  -35.5            -0.05     +5.7          n/a   0         n/a     n/a
eco-16        3rd round, chains    -18.6            -0.11     +5.8          n/a   0         n/a     n/a
eco-17        4th ECO round (r10)  -36.1            -0.31     +7.3          n/a   0         n/a     n/a
synth-r11     synthesis (5 mends)  n/a              n/a       n/a           n/a   n/a       82570   12577
s15a          tree trial (r11)     0.00             0         -38.5         n/a   not run   n/a     n/a
s15c          tree trial, halved   -17.7            -0.06     -32.5         n/a   not run   n/a     n/a
cts-r11a      tree, halved         -14.6            -0.12     -33.6         n/a   not run   n/a     n/a
cts-r11       tree (s15d)          -2.2             -0.004    -44.6         n/a   not run   n/a     n/a
s16a          tree trial, HB       -21.1            -0.13     -45.4         n/a   not run   n/a     n/a
cts-r11c      tree, builder off    -53.8 (stopped)  n/a       n/a           n/a   not run   n/a     n/a
cts-r11b      tree (r11)           -21.1            -0.13     -45.4         n/a   not run   n/a     n/a
grt-r11       global routing       -28.3            -0.36     -21.4         0     not run   n/a     n/a
route-r11     detailed routing     -50.9            -0.86     -2.2          0     0         n/a     n/a
eco-18        ECO (r11), stopped   -40.5            -0.58     -9.8          n/a   8134      n/a     n/a
e5t           Vt swaps (r11)       -10.5            -0.06     -1.2          n/a   n/a       n/a     n/a
s17a          tree, behind, BUFx2  -22.3 (stopped)  -0.11     n/a           n/a   not run   n/a     n/a
s17b          tree, behind, BUFxN  not read         n/a       n/a           n/a   not run   n/a     n/a
synth-r12     synthesis (5 mends)  n/a              n/a       n/a           n/a   n/a       82570   12577
cts-r12       tree (r12, = s17b)   -19.2            -0.04     -32.2         n/a   not run   n/a     n/a
grt-r12       global routing       -12.8            -0.01     -19.0         0     not run   n/a     n/a
route-r12     detailed routing     -12.0            -0.11     -6.0          0     0         n/a     n/a
eco-19        ECO (r12), failed    -15.2 (est.)     n/a       not read      n/a   576       n/a     n/a
eco-20        ECO (r12)            -23.2            -0.06     +1.8          n/a   0         n/a     n/a
eco-21        2nd ECO round (r12)  -25.7            -0.11     +5.2          n/a   0         n/a     n/a
eco-22        3rd ECO round (r12)  -68.4            -1.13     +6.1          n/a   0         n/a     n/a
eco-23        swaps (r12), opens   -14.1            -0.05     +6.1          n/a   163 open  n/a     n/a
signoff-10    sign-off, stopped    not read         n/a       not read      n/a   fail      n/a     n/a
t6            swaps with flops     -14.1            -0.05     +6.1          n/a   n/a       n/a     n/a
eco-24        swaps applied (r12)  -14.1            -0.05     +6.1          n/a   n/a       n/a     n/a
signoff-11    sign-off (eco-24)    -14.1            -0.05     +11.7         0     pass      82561   n/a
route-r12b    detailed routing     -12.8 (grt)      n/a       -19.0 (grt)   0     0         82570   12577
e6t5          ECO trial, unrouted  -5.2 (est.)      -0.01     -6.4 (est.)   n/a   not run   n/a     n/a
e6t6          ECO trial on tree    stopped          n/a       n/a           n/a   not run   n/a     n/a
e6t7          ECO trial on tree    n/a              n/a       n/a           n/a   not run   n/a     n/a
grt-r12c      global routing       -12.8            -0.01     -19.0         0     not run   82570   12577
route-r12c    detailed routing     -12.0            -0.11     -5.7          0     0         82570   12577
route-r12d    detailed routing     -12.0            -0.11     -5.7          0     0         82570   12577
gs1           gate skew trial      n/a              n/a       n/a           n/a   not run   n/a     n/a
eco-26        closing ECO round    -6.8             -0.01     -7.6          n/a   0         n/a     n/a
signoff-12    sign-off (eco-26)    -6.8             -0.01     +0.8          0     pass      82561   n/a
eco-27        closing ECO round    +4.8             0         -6.8          n/a   0         n/a     n/a
signoff-13    sign-off (eco-27)    +4.8             0         +1.7          0     pass      82561   n/a
============  ===================  ===============  ========  ============  ====  ========  ======  ========

Run ci-1 is ``make ci`` (``.ci/run`` with an empty HOME) on a clean clone of commit ``a7a1500``,
in the flow variant ``ci`` without timing-driven placement. It took 27 minutes and passed
its checks (ci-flow, the early sign-off run and the floorplan and scan check); its chains held
8 x 1,309 to 1,310 and 1 x 208 flops, 10,684 in all. Its cell count comes from the control RTL of
that commit, which differs from trial-1's. Area is rounded as the synthesis report prints it.

Runs place-2, cts-1, grt-1 and route-1 carry the RTL of synth-2 (the working tree before commit
``d24c461``); place-5 carries the RTL of that commit. The global-placement WNS of place-2 to
place-5 was -106, -119, -121 and 0 ps.

Records:

* trial-1: the first full-size placement, in trial-1.rst.
* place-2 to place-5: the loop work at depth 24, in place-2.rst.
* cts-1, cts-2, grt-1 and route-1: the first clock trees and routing, in route-1.rst.
* place-6 to route-3, with the tree trials cts-3 to cts-5 and hold-1: the first GDS, in
  route-2.rst.
* grid-1, grid-2, repair-1, margin-1, eco-1, the tree trials cts-8 to cts-16, grt-3, views-1 and
  run r4 (synth-6, cts-17 to cts-20): the first closure pass, in closure-1.rst. cts-17's setup is
  read without reconvergence pessimism removal after repair, and its hold is where the repair
  was stopped.
* cts-21, cts-22, hold-2, grt-4 to grt-6, trial sgl, verify-1, trial r5nb, ci8 and run r5
  (synth-7, cts-23):
  the second closure pass, in closure-2.rst. Hold of trial sgl and r5nb is before hold repair
  (both were built without it). Overflow of r5nb is grt-6's after one overflow iteration; n/c
  marks grt-4, stopped with overflow left after 35 iterations. Cells of cts-22 are all placed
  instances after the tree, port delay cells and hold buffers included.
* cts-24, trial mend-1 (the clock buffer mend on cts-24's tree before repair), grt-7, grt-8,
  route-4, signoff-2 (r6's routed database before its ECO) and ci9: the third closure pass, in
  closure-3.rst. Run r6 is r5's placement with the gate clones. Slack and hold of cts-24 to grt-8
  are the flow's, with both corners loaded, and cells are all placed instances, taps included.
  grt-7 was stopped in its hold repair; grt-8 repeats it with hold repair left to the ECO.
  route-4's DRC figure is the router's count at its end.
* eco-3 (r6's ECO at 08aaba1), mend-probe, verify-2 (the turnaround fix), ci10, synth-r7,
  cts-r7, grt-r7, route-5 and signoff-3 (r7's routed database without an ECO): the fourth
  closure pass, in closure-4.rst. eco-3's slack and hold are the flow's at the end of its repair
  (hold within its 20 ps margin), and its DRC figure is the router's count at 70% of its first
  pass, where it was stopped. cts-r7's cells are the movable instances after legalisation.
  signoff-3's area column is left empty, since its figures hold no cell area.
* views-2 and the own checks on r7's routed database, grt-r8 (stopped in its scan-input step),
  grt-r8b, route-6 and signoff-4 (r8b's routed database without an ECO): the fifth closure pass,
  in closure-5.rst. grt-r8b's slack and hold are the flow's after its repairs, with both corners
  loaded. signoff-4's hold is the worst over its corners (FF), and its cells are the placed
  instances that sign-off counts.
* eco-4 (the ECO on r8b at c6813b4, stopped in its router), eco-5 (the ECO at 75330fe, which
  routes the whole block again) and signoff-5 (sign-off of eco-5's database): the sixth closure
  pass, in closure-6.rst. eco-4's slack is the flow's after its setup repair; its hold after hold
  repair was not printed, and its DRC figure is the router's count at 40% of its first pass.
  eco-5's slack and hold are the flow's after routing, with both corners loaded and the
  extraction read once. signoff-5 was stopped before its clock, routing and record checks; its
  hold is the worst over its corners (FF), and its DRC column is the deck's verdict (24,150
  V1.M2.EN.2 markers and five more classes). eco-6 (the ECO at a748ba8, variant d) was stopped
  in its router's first pass, its slack is the flow's after its setup repair; eco-7 (the ECO at c56dab7, variant d) was running when the pass
  landed, and is recorded with the seventh pass. ci14 is ``.ci/run`` on a clean clone of 4d98fe2 with an empty HOME
  (passed, 30.9 minutes, beside eco-5's final steps and signoff-5), and ci15 the same on e063697
  (passed, 25.5 minutes, beside eco-7's repair and the start of its router).
* eco-7 (the ECO at c56dab7, variant d, routing only the changed nets) and signoff-6 (sign-off of
  eco-7's database at 9c74e1b, ``-D variant=d``): the seventh closure pass, in closure-7.rst.
  eco-7's slack and hold are the flow's after routing, with both corners loaded. signoff-6's hold
  is the worst over its corners (FF), its DRC column is the deck's verdict, and its cells are the
  placed instances that sign-off counts.
* eco-8 (the ECO at b6bd68b, variant e: HB cells out of design and setup repair, clock port and
  bank gate mend), ci16 (``.ci/run`` on a clean clone of 3aacf86 with an empty HOME, passed,
  33.1 minutes, beside the second round's stopped first try and eco-9's repair) and eco-9 (the second ECO round, stage ``eco2`` at
  965f283, on eco-8's routed result): closure-7.rst. Their slack and hold are the flow's after
  routing, with both corners loaded.
* signoff-7 (sign-off of eco-9's database at 747a1d0, ``-D variant=e``: SIGNOFF OPEN, open
  electrical and record), the own checks and views-3 (``make views check-views
  check-views-negative`` on eco-9): closure-7.rst. signoff-7's hold is the worst over its corners
  (SS), its DRC column is the deck's verdict, and its cells are the placed instances that
  sign-off counts.
* ci17 and ci18: ``.ci/run`` on clean clones of 2ca12cb and 44fc0b4 with an empty HOME, both
  passed (22.6 and 22.5 minutes), after eco-9's sign-off; beside ci17 ran only two scratch
  timing sessions, beside ci18 nothing.
* eco-10 (the third ECO round, stage ``eco3`` at 227f7d8, with the clock mend, on eco-9's routed
  result) and its four stopped tries: closure-8.rst. Its slack and hold are the flow's after
  routing, extracted with via resistance, with both corners loaded; a scratch session with one
  corner at a time read hold -29.2 ps at SS and -54.8 ps at FF.
* eco-11 (the third ECO round at a485222, without the clock mend and with flops held, on eco-9's
  routed result), signoff-8 (sign-off of eco-11's database at a485222, ``-D variant=base``:
  SIGNOFF OPEN, open electrical and record) and the own checks on eco-11: closure-8.rst. eco-11's
  slack and hold are the flow's after routing, extracted with via resistance, with both corners
  loaded; signoff-8's hold is the worst over its corners (SS), its DRC column is the deck's
  verdict, and its cells are the placed instances that sign-off counts. ci19 is ``.ci/run`` on a
  clean clone of a485222 with an empty HOME (passed, 26.0 minutes, beside eco-11's final report
  and signoff-8).
* eco-12 and eco-13 (the fourth ECO round, stage ``eco4``, at 78efab0 and d159180, on eco-11's
  routed result) and the stopped tries of the round: closure-9.rst. Its slack and hold are the flow's after routing,
  extracted with via resistance, with the SPEF read for each corner.
* signoff-9 (sign-off of eco-13's database at 5ff96c1, ``-D variant=base --record``: SIGNOFF
  PASS, 28 checks) and the own checks on eco-13: closure-9.rst. Its hold is the worst over its
  corners (SS). ci20 is ``.ci/run`` on a clean clone of 5ff96c1 with an empty HOME (passed,
  26.7 minutes, beside signoff-9). views-4 is ``make views check-views check-views-negative``
  on eco-13 at 3d50f98 (closure-9).
* release-1 is ``signoff run ... --release`` on eco-13's database at a584af2: SIGNOFF PASS,
  29 checks (closure-9).
* synth-r9 to route-r9 are the first layout of the RTL with the four mends of closure pass 10
  (``make final`` from b419bb0), stopped in detailed routing when the rotating close pick was
  moved off its mask register's input; r10 lays out that RTL (53e364b). ci21 is ``.ci/run`` on a
  clean clone of 11f74fe with an empty HOME (passed, 15.6 minutes). Records in closure-10.rst.
* route-r10, eco-14 and eco-15 (the first and second ECO rounds on r10, ``make eco`` and ``make
  eco2`` at b45d4bd), eco-16 (third round with the buffer chains taken out, f27e2fe) and eco-17
  (fourth round, ``make final`` at f27e2fe): closure-11.rst. Their slack and hold are the flow's
  after routing (eco-16 and eco-17 extracted with via resistance). ci23 is ``.ci/run`` on a clean
  clone of 6c8f4fe with an empty HOME (passed, 16.9 minutes).
* synth-r11 (synthesis and placement with the inputs of d8ac684) and the tree
  trials s15a (r10's tree settings), s15c (gates over 144 registers halved), cts-r11a (halved,
  no dummy loads), cts-r11 (no dummy loads, identical to s15d), s16a (HB balance chains) and
  cts-r11c (the tree builder's balance off, stopped in hold repair), cts-r11b, r11's tree
  (``make cts`` at a8c0694, identical to s16a), grt-r11 (``make grt`` at a8c0694) and route-r11
  (``make eco2`` at a8c0694; slack and hold are the first ECO round's extraction before repair):
  closure-12. Their setup is
  after the tree's repair and their hold at the repair's buffer cap, on the placement estimate.
  ci25, ci26 and ci27 are ``.ci/run`` on clean clones of 1a36f91, a1c1216 and 108f02b with an
  empty HOME (passed, 17.9, 17.6 and 14.1 minutes).
* eco-18 (r11's first ECO round again, ``make signoff`` at f86c0ec, stopped after the round; its
  slack and hold are the flow's after routing, on a database with 8,134 routing violations), e5t
  (the threshold-swap round on route-r11's database and extraction, a trial), the tree trials
  s17a and s17b (balance chains behind the gates with enable slack, on r11's placement),
  synth-r12 (synthesis and placement at 421f084, whose placed database is identical to r11's) and
  cts-r12 (``make final`` at 421f084, identical in its balance to s17b) grt-r12 and route-r12 (the same
  run; route-r12's slack and hold are the first ECO round's extraction before repair) and eco-19 (its
  first ECO round, failed on 576 routing violations left after its retry; its slack is the
  repair's estimate):
  closure-13. ci28 is
  ``.ci/run`` on a clean clone of 421f084 with an empty HOME (passed, 20.6 minutes).
* eco-20 (r12's first ECO round with the routing retry in a fresh process, ``make final`` at
  ee55b7b with the pin of eco-19's stop given; slack and hold on the round's extraction after
  routing): closure-13, section 7.
* eco-21 to eco-24, signoff-10 and t6 (``make final`` at ee55b7b continuing after eco-20: the
  second, third and swap rounds; eco-23's database had 163 signal nets without a wire, which
  signoff-10 found open before it was stopped; t6 is a scratch trial of the swap round with the
  registers free; eco-24 is the swap round with the swaps applied in a fresh session, ``make
  final`` at 39f4c68; slack and hold are the flow's on each round's extraction with via
  resistance): closure-13, sections 8 and 9.
* signoff-11 (sign-off of eco-24's database at 39f4c68, ``-D variant=base --record``: SIGNOFF
  FAIL on setup and data transitions; its cells are sign-off's synthesized count): closure-13,
  section 10.
* synth-r12b to route-r12b (r12 built again on a new machine, ``make route`` at 9348fe6: synthesis,
  placement (identical byte for byte to r12's), tree and routing repeated r12's figures; WNS and
  hold are global routing's after its last repair) and e6t5 (a scratch trial of the closing round
  eco6 on route-r12b's extraction with via resistance, stopped before routing by its setting;
  slack on the estimate for its changed nets, TNS its setup figure): closure-14.
* synth-r12c to route-r12c (r12 built a third time, ``make route`` at 21a0db7: placement identical
  byte for byte to r12's, tree and global routing repeated r12b's figures; WNS and hold of
  grt-r12c are global routing's after its last repair, those of route-r12c the closing round's
  reading of its extraction with via resistance before any change), e6t6 and e6t7 (scratch trials of the
  closing round with its rounds, on the tree's database and the placement estimate, stopped
  before routing by their setting; they judge the steps, not the figures, so no slack is given)
  and ci33 (``.ci/run`` on a clean clone of 745de14 with an empty HOME: passed, 23.2 minutes):
  closure-15.
* synth-r12d to route-r12d (r12 built a fourth time, ``make route`` at 9b0b5f9: placement
  identical byte for byte to r12's, global routing and detailed routing repeated route-r12c's
  figures; WNS and hold are the closing round's reading of its extraction with via resistance
  before any change), gs1 (a scratch trial of the closing round's gate skew procedures on
  route-r12d's tree database and the placement estimate; it judges the shift of each candidate
  buffer, so no slack is given), eco-26 (the closing round, ``make final`` at 06b00be; slack and
  hold the flow's on its extraction with via resistance after routing), signoff-12 (sign-off of
  eco-26's final database at 06b00be, ``-D variant=base --record``: SIGNOFF FAIL on setup and
  data transitions; hold is sign-off's worst, at FF), eco-27 (the closing round without moves,
  ``make final`` at 8141e9b, figures as eco-26's), signoff-13 (sign-off of eco-27's final
  database at 8141e9b: SIGNOFF FAIL on data transitions alone) and ci34 (``.ci/run`` on a clean clone of
  8141e9b with an empty HOME: passed, 13.4 minutes): closure-16.
