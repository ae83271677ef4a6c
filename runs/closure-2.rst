..
   ----------------------------------------------------------------------
   closure-2.rst             second closure pass, tree and hold
   ----------------------------------------------------------------------

=============================================
Closure pass 2: one gate level, bounded hold
=============================================

This pass bounded the hold repair that had stalled r4's tree stage, took r4 on to global
routing, and changed the RTL to one clock-gate level between the root and every register. Run r5
rebuilds the level from the new RTL. Figures are at SS with the aged derate and placement
parasitics unless a line says otherwise.

1. Hold repair (cts-21, cts-22, hold-2)
=======================================

On r4's tree the hold repair stood at -54.2 ps and -2.4 ns after 40 minutes (cts-20), and the
buffer cap did not stop it. The repair counts its buffers afresh in each pass over the failing
endpoints, so the cap is never reached while a pass adds few, and it does not honour
``-max_iterations`` for hold either: with a limit of 3,000, cts-21 went past 3,500 iterations
and was stopped by hand. The worst endpoint throughout was a path from an input port::

    Startpoint: noc_req_write (input port clocked by clk)
    Endpoint: u_request_queue.input_write$_DFF_P_
       437.7   input external delay (mean arrival of the port registers)
       543.9 ^ u_request_queue.input_write$_DFF_P_/CLK
       -60.4   slack (VIOLATED)                     setup slack of the same path +534.8

The input budgets count from the mean arrival at the port registers, and this register is
clocked 106 ps after the mean by its gated subtree. The setup slack of such paths covers a delay
cell many times over. ``flow/port_hold.tcl`` now puts an HB4 delay cell in front of each port
endpoint that misses the hold margin and has 150 ps of setup slack, in rounds, ahead of the hold
repair, and each hold repair stops after four passes. Trial hold-2 ran the pass alone on cts-20's
database before repair: 2,038 cells in five rounds (1,402, 522, 87, 20, 7) and 8 minutes, and
the endpoint above went to +35.4 ps. Two faults of the script were seen and fixed on the way:
``insert_buffer`` without a name crashes in the name uniquifier, and a setup query between
reading path ends frees them (the script now reads names first).

========================  =================  =================
At the tree of r4         cts-20             cts-22
========================  =================  =================
Port delay cells          none               1,919
Hold endpoints at repair  10,404             9,211
Hold repair               stopped by hand    2,180 buffers, cap
Tree stage                over 60 minutes    33 minutes
Setup WNS / TNS           -23.7 ps / n/a     -23.1 ps / -38 ps
Worst hold                -54.2 ps           -49.9 ps
Cells after the tree      n/a                106,998
========================  =================  =================

Most remaining hold endpoints are scan inputs (about 7,600 of 10,461 on the tree of trial sgl,
section 2): a chain joins neighbouring flops by a short wire, and any skew between their leaves
above the 20 ps margin less the clock-to-output delay fails. They are left to the repairs after
global routing and on the routed block.

2. One gate level (trial sgl, verify-1)
=======================================

The tree builder does not balance through nested gates, and r4's tree had its subtree means
spread over 53.5 ps with the read buffer's unit gate enable as the last setup miss (second review
case S4). The RTL now has exactly one gate between the root and every register: the queue gate is
folded into the queue's registers, registers with an enable of eight flops or more in the read
buffer and write queue move to ``clk`` with a gate of their own, small groups hold through logic
under a wider enable, and the bank row holds through logic so that the bank gate is its only
gate. The register files stay behind the unit gates, since their view charges clock energy at
every edge whatever the enables. Synthesis: 81,941 cells, 210 gates (162 inferred, 48 in the RTL),
no gate clocked through another, 10,405 flops behind exactly one gate and 77 (0.73%) behind none.

Trial sgl built the tree from the new RTL's placement, without hold repair, in the flow of r4.

===========================================  ======================  ======================
At SS, before repair unless stated           r4 (cts-17)             trial sgl
===========================================  ======================  ======================
Insertion delay, mean / max                  495.0 / 532.8 ps        463.8 / 488.2 ps
Spread of subtree means                      53.5 ps                 23.9 ps
Spread, queue and bank-state branches        22.0 ps                 17.6 ps
Port-register spread                         73.1 ps                 63.9 ps (60.4 repaired)
Worst clock-pin transition (pins over 45)    128.8 ps (155)          85.4 ps (67)
Setup WNS / TNS                              -171.8 ps / -22.6 ns    -172.1 ps / -12.3 ns
Hold WNS / TNS                               -93.3 ps / -75.3 ns     -87.5 ps / -75.0 ns
Worst gate enable                            -159.6 ps               -125.4 ps
Setup after the flow's repair                -23.7 ps, 1 endpoint    +0.25 ps, none
===========================================  ======================  ======================

After repair the tightest gate enable is the read buffer's unit gate at +0.5 ps, so case S4
meets setup at the tree; a routed run has not confirmed it. The insertion target is still missed:
a register lies on average 6.4 trunk buffers and 3.7 balance delay cells below the port, and the
trunk, not the gate levels, now sets the insertion delay.

Function was checked on the new RTL against the RTL before it (commit ``ef34922``) by the
sign-off's bench, coverage and mutant stages (verify-1), all twelve bench runs with per-cycle
traces of commands, data and responses (identical), and a lockstep copy of the old RTL beside
the new one with checks that no folded register loads while its unit is idle and that every
waking event opens its gate in its own cycle. Each of those checks failed on a copy of the RTL
with a fold broken. The lockstep and fold checks stayed in the scratch area of that run and are
not part of the repository.

=====================  =====================  =====================
verify-1               RTL ef34922            one-level RTL
=====================  =====================  =====================
design                 pass, 14 of 14         pass, 14 of 14
bench                  pass, 12 runs          pass, 12 runs
coverage, lines        98.880%                98.876%
coverage, branches     98.337%                98.345%
mutants, all           27 of 30               26 of 30
mutants, control       18 of 20               19 of 20
=====================  =====================  =====================

Mutant 23 of the new draw (a same-bank bit between queue entries 11 and 22 stuck at 1 in its hold
arm) survived, because no run had 23 entries queued with that pattern. ``+test=collisions`` now
holds a case that kills it (a hand-made copy of the mutant fails with a missing auto-precharge),
and the mutant stage was not run again with it.

A fresh reading of the changed specification found seven cases (design review, third reading).
Six do not occur, and their checks are in ``make check-gates``, each seen to fail on a copy of the
RTL with the fault put in; all twelve runs pass. T7, the insertion delay, stays open.

3. Routing of r4 (grt-4, grt-5)
===============================

Global routing of r4 (grt-4, with the repair after it) ran its 30 overflow iterations, took the
double-spacing rule off one clock net and began another 30, and was stopped after 100 minutes
(15 of them pin access). Trials grt-5 routed r4's tree database alone, without pin access, with
one overflow iteration and congestion allowed, to see where the overflow lies.

==========  ==========================  =========  ========  ========  ========  ==========
Trial       Database, settings          Wire (um)  M3 use    M5 use    M7 use    Overflow
==========  ==========================  =========  ========  ========  ========  ==========
grt-5 A1    r4, flow settings           1,287,219  76.0%     62.8%     46.9%     13,611
grt-5 C1    r4, no clock NDR            1,294,508  76.0%     62.8%     46.9%     11,421
grt-5 D1    route-3's tree, flow        1,077,292  68.1%     51.3%     25.2%     795
==========  ==========================  =========  ========  ========  ========  ==========

The clock spacing rule accounts for little of it. The overflow lies on M3 in the east of the
control area (x 80 to 130 um, y 90 to 130 um), where the bank state sits at about 70% cell
density. The wire is 19% longer than on route-3's tree, and the placement logs show where it was
added: r4's placement ends at 781,542 um of half-perimeter wire, close to route-3's 762,708, but
the bank-register move before the tree (727 registers, section 15.4 of the specification) takes
it to 909,234, and the tree stage ends at 955,085 (route-3's at 786,691). The move joins each refresh activate
counter to its bank's clock subtree and leaves its nets to the APB parameters and the refresh
logic stretched across the block.

Trials grt-6 routed r5's tree databases before repair (the one-level RTL, section 4) the same
way, with the move (r5, 648 registers moved) and without it (trial r5nb, ``BANK_REACH`` set
beyond the die). Clock figures are from the same databases at SS.

=============================  ==================  ==================
r5's tree, before repair       with the move       without the move
=============================  ==================  ==================
Half-perimeter wire (um)       908,397             768,752
Global-route wire (um)         1,218,280           1,054,001
Overflow after one iteration   10,420              893
Insertion delay, mean / max    498.9 / 524.6 ps    415.2 / 466.4 ps
Spread of subtree means        24.0 ps             23.4 ps
Port-register spread           39.6 ps             40.4 ps
Worst clock pin (over 45 ps)   80.3 ps (48)        179.5 ps (764)
Setup WNS before repair        -211.4 ps           -124.2 ps
Setup after the flow's repair  -2.1 ps, 4 ends     +0.07 ps, none
Hold endpoints under 20 ps     5,532               5,169
=============================  ==================  ==================

The move is now off (``BANK_REACH`` 0). The cost is the clock transition of the bank subtrees,
whose registers are scattered and whose leaf nets are long: 764 clock pins over 45 ps, against
48. That stays open; buffering those leaf nets, or placing each bank's registers together from
global placement on, is the next step. Run r5 was restarted from its placement with this
setting, through the tree and global routing (section 4).

4. Run r5
=========

Run r5 rebuilds the level from the one-level RTL (commit ``ff624e6`` for synthesis and
placement) with the outline held by ``CORE_OUTLINE``.

===========================  ===========  ===================================================
Stage                        Time         Result
===========================  ===========  ===================================================
Synthesis (synth-7)          15 min       81,941 cells, 12,537 um2
Floorplan and grid           1 min        core 128.736 x 192.240 um, 53.95% starting
                                          utilization
Global placement             21 min       timing-driven, with scan stitch
Resize, detailed placement   4.3 min      749,448 um of half-perimeter wire
Tree, with the move          stopped      figures of section 3; hold repair stood at
                                          -41.9 ps and -2.8 ns after 3,050 iterations
                                          when the move was dropped
===========================  ===========  ===================================================

The tree stage was then started again from the same placement without the move (commit
``40ff3aa``, cts-23): 35 minutes, 1,511 port delay cells and 2,131 hold buffers (the repair
stopped at its cap), setup met (WNS 0.00 ps, TNS 0) and hold at -59.8 ps with placement
parasitics. Its clock figures were not measured. Global routing of r5 followed and had not
finished when this pass landed; no figure here comes from it.

5. What was not run
===================

No run of this pass reached detailed routing, so routing, DRC, LVS, routed slack, clock slew,
port skew and electrical figures are still those of route-3 (signoff-1). The third reading's
checks ran on the RTL only. The mutant stage was not run again after the test for mutant 23 was
added. The idle and full-load power of the one-level RTL was not measured.

6. Continuous integration (ci8)
===============================

``.ci/run`` on a clean clone of commit ``0f5885e`` with an empty HOME passed in 33 minutes: design,
bench (twelve runs), coverage and mutants (27 of 30, and 19 of 20 in control, with survivors 8,
18, 26 and 96, which also survived on the RTL before), the flow to global placement with its
checks, the early sign-off run and the floorplan and scan check (starting utilization 54.07% on
the frozen outline, nine chains of 1,281 to 1,282 and 208 flops).
