..
   ----------------------------------------------------------------------
   closure-3.rst             third closure pass, gate clones and routing
   ----------------------------------------------------------------------

==================================================
Closure pass 3: gate clones, clock buffers, routing
==================================================

This pass mended the scattered bank subtrees of r5's tree by copying clock gates, added a clock
buffer mend to the ECO, left hold repair out of global routing, and took run r6 on to detailed
routing. Run r6 starts from r5's placement (synth-7, commit ``ff624e6`` for synthesis and
placement). Figures are at SS with the aged derate and placement parasitics unless a line says
otherwise.

1. Gate clones (cts-24)
=======================

Without the bank-register move, 32 of the 33 bank gates clock registers in two places: the bank's
own state in the east column and its 12 refresh activate counters by the APB strip, 70 to 185 um
away. The tree builder hangs both groups on the same leaf nets, one of them 180 um long from a
BUFx12f at (115.9, 147.2) to counters at y = 3.8 um, and 764 register clock pins exceeded 45 ps
(trial r5nb, worst 179.5 ps at ``u_refresh.g_bank[2].activate_count[8]``).

The tree stage now copies each gate whose registers fall into two groups (two-means on their
placed centres) farther apart than 60 um. The copy takes the same clock, enable and test enable,
is placed at the smaller group and clocks it, and each group gets its own subtree. On r5's
placement this gave 36 copies: 32 for the bank gates, and one each for ``u_row_gate``,
``u_column_gate``, the read buffer's and write queue's unit gates, the write queue's output gate,
the start-up gate and one inferred gate. Run r6 is r5's placement with the copies (commit
``8849dc6``).

=============================  ==================  ==================  ==================
Tree at SS                     r5nb, before repair r6, before repair   cts-24, after repair
=============================  ==================  ==================  ==================
Register insertion, mean       415.2 ps            429.6 ps            431.5 ps
Subtree means                  404.8 to 428.2      420.9 to 444.8      421.0 to 446.4
Port registers, spread         40.4 ps             31.0 ps             30.7 ps
Worst register clock pin       179.5 ps            67.2 ps             67.3 ps
Register clock pins over 45    764                 72                  72
Tree stage                     n/a                 n/a                 34 min
Setup WNS (flow, both corners) n/a                 n/a                 -1.23 ps
Hold WNS (flow, both corners)  n/a                 n/a                 -33.1 ps, at cap
=============================  ==================  ==================  ==================

The copies give some enables a long wire: before repair the worst gate enable was the bank 2
copy's ENA at -165.6 ps, 175 um from its bank, and after repair the read buffer's unit gate ENA
(second review case S4) is again the worst at -5.1 ps with one corner loaded. Hold repair
stopped at its cap (1,227, 151, 30, 7 and 4 port delay cells, then the repair, RSZ-0060).

2. Clock buffer mend
====================

The 72 remaining pins hang on leaf buffers that the tree builder put at its tree's nodes, up to
42 um from their loads (``clkbuf_3_1__f`` of bank 5 at y = 43.7 um for loads at 81.8 to 89.4),
or on leaf nets whose loads span 40 to 100 um, and some nets above the leaf level drive 16 to
24 buffers of the next level (``u_read_buffer.g_data[0].u_sram.clk``, 144.6 ps at a buffer
input). ``flow/clock_leaves.tcl`` mends a leaf buffer with a load pin over 40 ps by making it a
BUFx12f in the middle of its loads, and parts its loads in two by location, with a second BUFx12f
fed from the same net, where they span more than 30 um (half perimeter). A slow buffer above the
leaf level becomes a BUFx24 first and is parted only if that is not enough. The gated subtrees
are then balanced again by ``flow/clock_balance.tcl`` as at the tree.

A trial on r6's tree before repair, with placement parasitics, measured each variant of the mend:

=================================  ==========  ==========  ===========  =============
Variant                            Worst pin   Pins > 45   Subtree      Port spread
                                   (register)  (register)  means
=================================  ==========  ==========  ===========  =============
r6, no mend                        67.2 ps     72          420.9-444.8  31.0 ps
Move and part at every level       45.0 ps     0           328.0-447.8  108.0 ps
Leaf only, upper levels BUFx12f    45.7 ps     3           401.2-438.8  35.2 ps
Leaf, upper BUFx24 then parted     40.0 ps     0           401.9-453.2  34.2 ps
The same, balanced again           40.0 ps     0           426.5-453.2  30.6 ps
=================================  ==========  ==========  ===========  =============

Moving buffers above the leaf level shifted whole subtrees by up to 100 ps, so those are only
upsized or parted. Five passes left one net over 45 ps, mended in the fifth. The mend runs in the
ECO on the routed block (its first pass on the routed parasitics, the others on the placement
estimate), because r6's tree was already built when it was written; moving it to the tree stage
is the next step, since the ECO cannot move the tree's nets onto other layers.

3. Global routing of r6 (grt-7, grt-8)
======================================

Global routing of r6's tree converged with no overflow in seven overflow iterations (4.7
minutes after 8.5 minutes of pin access), at 45.4% total usage, with M2 (64.1%) and M3 (69.1%)
the fullest. r5's tree, routed alongside as a check of the placement, also ended at zero
overflow after six iterations (64.2% on M2, 69.4% on M3). It was stopped in its repair once r6
had passed it.

The first attempt (grt-7) repaired setup in 608 s to -25.4 ps and then began hold repair on
8,430 endpoints within the 20 ps margin, mostly scan inputs. At that stage each move reroutes its
nets, with reconvergence pessimism removal on, and the repair made about 20 moves a minute
(WNS -42.8 to -18.3 ps in 15 minutes), so it would have run for hours. It was stopped. Hold repair
now stays out of global routing (``GRT_HOLD_REPAIR`` 0): the tree stage repairs it with placement
parasitics and the ECO on the routed extraction. The port delay pass still runs (219 cells).
grt-8 took 38 minutes in all.

=======================  ==========================
grt-8 (r6)               Result
=======================  ==========================
Overflow                 0 after 7 iterations
Wire                     1,085,233 um
Slew repair              791 buffers in 511 nets, 262 resized
Setup after repair       -25.4 ps (277 endpoints before repair)
Port delay cells         219
Antenna violations       0
Stage time               38 min (pin access 8.5 min)
=======================  ==========================

4. Detailed routing of r6 (route-4)
===================================

Detailed routing of grt-8's database converged with no violation in seven iterations. The first
pass left 31,240 violations against route-3's 38,178, most of them M2 end-of-line keep-out
(11,334) around the dense control rows; the second pass shared the cores with a CI run.

=========  =============  ==========  ================================================
Iteration  Violations     Time        Largest classes
=========  =============  ==========  ================================================
0          31,240         30.9 min    M2 eolKeepOut 11,334, M2 recheck 3,900, M2 short 1,807
1          5,636          46.6 min    M2 eolKeepOut 2,301, M3 spacing 432
2          4,617          27.3 min    M2 eolKeepOut 1,800, M4 eolKeepOut 440
3          88             14.0 min
4, 5       4              1.2 min     guide tiles
6          0              3.3 min     stubborn tiles
=========  =============  ==========  ================================================

The stage took 2 hours 17 minutes on fourteen threads (pin access 12.5 minutes, routing 2 hours
3 minutes, 36 GB peak), ending with 892,977 um of wire and 1,228,304 vias. Against route-3, the
global-route adjustments of grt-3 (more room on M2 and M3), the trunk spacing on M5 to M7 only,
the one-level tree and the gate clones were all in place, so this run does not part their
shares. The routed database was finished two ways: by the flow's own fill, report and GDS steps
without the ECO (variant r6pre, for a sign-off reading of the routed block), and by the ECO
stage with the clock buffer mend and the hold repair (variant r6), which had not finished when
this pass landed.


5. Surviving mutants and the turnaround fault
=============================================

The four survivors of ci8 (8, 18, 26, 96) were worked through against the specification and the
RTL, each applied by hand to a copy of the RTL and run on all twelve bench runs, with port traces
compared against the design's. Mutants 18 and 96 are equivalent (18 only clocks an idle bank,
whose registers then reload their own values; 96's term can never matter because the reset that
precedes every start also clears the timer). Mutant 8 moves the effect of a new ``T_REFI`` two
cycles earlier, which the specification does not fix. The rows are in the design review,
section 4.

Mutant 26 showed a fault of the design. A held line start keeps a waiting entry out of
``column_candidate`` for one cycle, and that restarts the entry's count of passing column
commands, so the turnaround rule (Specification 5.1, second review case S1) never fires while
one line in four of the opposing stream is in the waiting request's own bank::

    FAIL  turnaround  cycle 1541 (1926.9 ns):  read tag 31 (bank 0) waited more than 64 cycles
    for its column command

The case is ``+test=turnaround_own_bank``, run by ``make check-turnaround`` (in ``make checks``).
It fails on the design and passes on a copy of the RTL with the held term taken out of
``column_candidate`` (waits of 20 to 22 cycles), where the twelve sign-off runs also pass. The case
stays out of the sign-off bench's runs while the design fails it, and the check stays a listed
miss (``turnaround`` in the pending list). The RTL fix changes the pick-and-update loop and
needs a whole run from synthesis, so it was not made in this pass.

6. Sign-off of the routed block before its ECO (signoff-2)
==========================================================

The routed database of r6, finished without the ECO (variant r6pre: the flow's fill, final
report and GDS steps on route-4's result), was judged by one whole sign-off run,
``signoff run signoff/butterwort_mc.toml -D variant=r6pre`` at commit ``097dc4f`` (47 minutes,
six jobs). Its verdict was FAIL only because routing, DRC and LVS passed while the pending list
still held them::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row butterwort_mc:routing: remove the row
    FAIL  drc          3 of 4 items passed
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
    OPEN  slack        fail setup/func/SS: -0.054539 ns, u_request_queue.entry_bank[35] to
                       u_request_queue.recent_command[9]; 14 of 32674 endpoints miss
                       fail hold/func/SS: -0.041798 ns; 1196 of 32304 endpoints miss
    OPEN  clocks       fail slew/func/TT: 68.7 ps (at most 45), u_refresh.g_bank[22].owed[0]/CLK;
                       85 of 10482 pins over
    OPEN  electrical   fail slew/func/SS: 1903 pins over; worst 0.3017 ns
    SIGNOFF FAIL butterwort_mc (not signed off): 22 passed; failed: routing, drc, lvs;
                 open: slack, clocks, electrical, record

The rows routing, drc and lvs leave the pending list on this run.

=============================  ======================  ===========================
Class                          signoff-1 (route-3)     signoff-2 (r6 before ECO)
=============================  ======================  ===========================
Routing                        28,469 markers          pass
DRC beyond stock blocks        443                     pass (56 of 280 windows)
LVS                            2,453 shorts            pass
Setup at SS, func              -251 ps (310)           -54.5 ps (14)
Hold at SS / TT / FF           -156 / -89 / -72 ps     -41.8 / -20.7 / -24.4 ps
Hold endpoints at SS           2,583                   1,196
Port skew at SS                76.3 ps                 43.3 ps
Clock slew                     229.7 ps (434 pins)     68.7 ps at TT (85 pins)
Data slew at SS                448.5 ps (3,940 pins)   301.7 ps (1,903 pins)
IR drop VDD / VSS              1.10 / 1.11% (grid-2)   1.33 / 1.36%
Power at TT, workload          n/a                     43.92 mW
=============================  ======================  ===========================

The remaining misses are the ones the ECO is there for: hold (no repair since the tree), slew
after routing, the clock pins that the mend leaves, and the setup of the pick-and-update loop.

7. ECO of r6
============

The first ECO of r6 (commit ``e70312b``) extracted the routed block (setup -54.5 ps, hold
-41.8 ps in the flow's own timing, agreeing with signoff-2), mended the clock buffers in five
passes (63, 33, 6, 2 and 1 buffers, 38 of them parted) and balanced the subtrees again, then
stopped in setup repair with GRT-0703 (no routing segment reaches a pin position). Taking the
mend as the cause, the mend was moved ahead of incremental routing with the wires of every net it
changed removed first (commit ``0df875b``, 535 nets, 282 wires). The second ECO stopped with the
same error at the same step, so the cause lies elsewhere: incremental global routing reads the
detailed wires of the unchanged nets, and one of those that setup repair touches does not reach
its pin where the router expects it. Finding that net, or repairing on the routed block without
incremental global routing (removing the wires of every changed net and routing them from new
guides), is the first step of the next pass. No ECO figure exists.

8. What was not run
===================

No ECO finished, so no database of this pass has hold repaired after the tree, and no run was
recorded with ``--record``. The clock buffer mend at the tree stage and the RTL fix of the
turnaround fault stand on a work branch, not yet run as stages. The idle and full-load power of
the one-level RTL was not measured by the own power check. The hand-off views were not written
from r6. The DRC deck ran on a fifth of the die's windows, as the sign-off draws them.

9. Continuous integration (ci9)
===============================

``.ci/run`` on a clean clone of commit ``097dc4f`` with an empty HOME passed in 28 minutes:
design, bench (twelve runs), coverage and mutants (27 of 30, and 19 of 20 in control, survivors
8, 18, 26 and 96), the flow to global placement with its early sign-off run, and the floorplan
and scan check. The commits after it change the ECO script, the records, the README and the
pending list.
