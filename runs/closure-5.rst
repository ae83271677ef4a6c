..
   ----------------------------------------------------------------------
   closure-5.rst             fifth closure pass, hold before routing, r8
   ----------------------------------------------------------------------

===========================================================
Closure pass 5: hold and slew repaired before routing, r8
===========================================================

This pass reads why r7's routed hold, setup and slew differ from the figures of the stages
before routing, moves the hold repair ahead of detailed routing so that no large ECO is needed,
and runs r8, which is r7's tree with the new repair after global routing. Figures are at SS with
the aged derate unless a line says otherwise.

1. Where r7's routed misses lie
===============================

The endpoint slacks of signoff-3 (its ``sta.tsv`` for each corner) sort as follows. Nearly every
hold miss ends on a scan input (``SI``), in both modes, since the scan inputs are timed in func
mode too.

=======  ===========  ==============  ============  =====================  ===================
Corner   Hold misses  On scan inputs  On data (D)   On register files      SI below 20 ps
=======  ===========  ==============  ============  =====================  ===================
SS       596          588             7             1                      2,319 of 10,436
TT       236          231             4             1                      3,094
FF       721          638             8             75                     6,759
=======  ===========  ==============  ============  =====================  ===================

The worst path at SS runs from ``u_write_queue.delay_slot[2][0]`` (clocked at 350.6 ps, under the
write queue's unit gate) to the scan input of ``u_write_queue.stage_data[191]`` (clocked at
463.3 ps, under its input gate). The two clock paths part at the first buffer after the root, so
the aged derates (0.95 early on the launch, 1.113 late on the capture) add about 50 ps to a skew
that the common path's pessimism removal takes back only 13.6 ps of. The worst at FF is a register
file's write data (``wdata_in[59]``, -46.5 ps), which the hold repair at the tree had left at the
same figure.

2. Clock arrivals before and after routing
==========================================

The measurement script of the tree stage was run on r7's tree database (placement parasitics), on
its global-route database (global-route parasitics) and on the routed database with sign-off's
SS extraction, all at the slow corner alone. The routed arrival of each of the 10,236 registers
of ``clk`` was compared with the two estimates.

=================================  ====================  ====================  ====================
Clock at SS                        Tree (placement)      Global route          Routed (signoff-3)
=================================  ====================  ====================  ====================
Register insertion, mean           417.4 ps              429.7 ps              406.7 ps
Subtree means                      405.1 to 430.0        408.3 to 469.5        383.1 to 444.9
Port registers, spread             70.2 ps               80.1 ps               75.2 ps
Routed minus estimate, mean        -10.8 ps              -23.1 ps
Routed minus estimate, sd          10.4 ps               7.7 ps
Subtree shift, range               -26.9 to +19.7 ps     -34.3 to -5.7 ps
Hold WNS (slow corner)             -20.6 ps (669)        -49.1 ps (662)        -55.9 ps (595)
=================================  ====================  ====================  ====================

The placement estimate gives every clock net M5's resistance, while the leaf nets route on the
signal layers, so the subtrees drift apart once routed: the write queue's unit-gate subtree came
26.9 ps earlier than estimated and its input-gate subtree 13.2 ps later, which is the worst hold
path above. The global-route estimate follows the routed arrivals within 7.7 ps (sd) and already
shows the 61 ps spread of subtree means, so hold is judged there, not at the tree.

3. Slew after global routing
============================

Of the 1,547 pins over 75 ps in signoff-3, 305 were already over at r7's global-route estimate
after its repair, and 1,045 lay between 60 and 75 ps. The routed slews were 1.18 times the
estimate on average. The worst net (``_060321_``, an OR2x6 driving 14 loads) read 162 ps at the
estimate and 197.7 ps routed. The setup repair, which ran after the slew repair, removed 176
buffers, and a removal joins the nets on both sides of the buffer; which nets it joined was not
traced.

4. Changes for r8
=================

The repair after global routing (``flow/grt_layers.tcl``, settings in ``flow/route.mk``) now runs:

* setup repair with a 20 ps margin (``GRT_SETUP_MARGIN``) and no buffer removal;
* the port delay cells as before;
* delay cells in front of every scan input below a 25 ps hold margin (``GRT_SCAN_HOLD_MARGIN``),
  and in front of data and register-file inputs below 10 ps whose setup slack exceeds 150 ps
  (``flow/scan_hold.tcl``), each the smallest HB cell whose fast-corner delay covers the deficit;
* hold repair to a 10 ps margin (``GRT_HOLD_MARGIN``) for what is left;
* slew and capacitance repair with a 20% margin (``GRT_SLEW_MARGIN``), before and after the
  timing repairs.

The scan-input margin covers the routed arrivals' spread about the global-route estimate. A delay
cell on a scan input changes no func path, and the shift paths have most of the period to spare.
On r7's tree with placement parasitics, a trial of the scan step put in 8,930 cells in two rounds
(4,582 HB1, 1,199 HB2, 1,372 HB3 and 1,777 HB4, about 655 um2) in 5.2 minutes.

Run r8 starts from r7's tree database (the stamps of every stage up to the tree are unchanged,
commit ``88e9254``). Its global routing showed the cost of each step:

=================================  ==========================================================
Step of grt-r8                     Result
=================================  ==========================================================
Pin access, global routing         8.1 min, 2.2 min
Slew repair, 20% margin            3,502 violations, 2,728 buffers in 1,844 nets, 2,306 resized,
                                   34.9 min (r7 without the margin: 561, 813 buffers, 7.4 min)
Setup repair, 20 ps margin         432 endpoints below the margin, -142.3 ps at the start,
                                   10 left below the margin at the end, 323 buffers, 4,110
                                   resized of which 3,225 Vt swaps, 18.3 min
Port delay cells                   401 in four rounds
Scan-input delay cells             first round unfinished after 82 minutes; run stopped
=================================  ==========================================================

With the routes in place, each insertion costs far more than on the placement estimate. Trial
r8b (commit ``bcb6726``) therefore puts the scan-input cells in on the placement estimate, ahead
of pin access and global routing, with a 30 ps margin for the estimate's wider error, and the
pass after global routing mends only what that estimate misjudged. On r8b this step put in 9,789
cells (3,350 HB1, 2,473 HB2, 1,267 HB3 and 2,699 HB4) in two rounds, and legalisation moved cells
by 0.1 um on average and 16.3 um at most, all in under two minutes.

5. Views and own checks on r7
=============================

The hand-off views were written from r7's routed database and read back (views-2, ``make views
check-views check-views-negative FLOW_VARIANT=r7pre`` at ``a4e7698``), and the own checks were run
on the same database (``make -k checks FLOW_VARIANT=r7pre``). The power bench first stopped in
Verilator (an internal error in V3Localize at the testbench's clock generator with ``--trace``);
the testbench now starts its clocks from always blocks (commit ``ee0e410``), which gave the same
bench results and let the check run.

=================================  ==========================================================
Check                              Result on r7 (route-5, variant r7pre)
=================================  ==========================================================
Views read back                    pass: LEF 133.056 x 196.56 um, 1,339 pins; every Liberty
                                   with 1,337 ports (1,293 with arcs); no unannotated driver
Views, damaged copies              the LEF without ``noc_req_valid`` and the SPEF without its
                                   first net both fail, as they must
SLVT share                         pass, 7.8% (8,330 of 106,802 cells)
Clock layers                       fail, 689 shapes outside M5 to M7, 1,053 nets above the
                                   leaf level (777 on r6's route-4)
Transitions at SS                  fail, clock 68.5 ps at a tree buffer input, data 197.7 ps
Scan shift                         pass, nine chains of 1,278, 1,279 and 208 flops
Idle against full load             fail, 18.81% (2.361 of 12.550 mW at TT) against 15%
=================================  ==========================================================

The idle miss is new. Summed over the idle window's activity by cell group, the standard cells
draw 2.36 mW, of which the clock network that never stops takes most:

==========================================  =======  =========  =========
Group                                       Cells    Idle (mW)  Full (mW)
==========================================  =======  =========  =========
Subtree balance delay cells (gate inputs)   296      0.499      0.499
Tree builder's delay buffers                83       0.375      0.375
Tree buffers                                1,566    0.723      3.328
Clock gates                                 241      0.077      0.138
Register-file clock buffers                 18       0.000      0.132
Registers                                   10,458   0.239      3.853
Other standard cells                        n/a      0.447      4.225
==========================================  =======  =========  =========

Route-3 had no balance delay cells and 9.93%. A delay cell after a gate would toggle only while
the gate is open, but it would also move the gate's clock pin earlier, which costs its enable
the same time (review case S4). Both kinds of delay cell are a matter for the next tree.

6. Global routing of r8b (grt-r8b)
==================================

Trial r8b is r7's tree with the repair of section 4 and the scan-input cells put in ahead of
global routing (commit ``bcb6726``, fourteen threads). The following table gives its steps. Its
slack figures are the flow's, with both corners loaded.

=================================  ==========================================================
Step of grt-r8b                    Result
=================================  ==========================================================
Scan-input cells, placement        9,789 cells in two rounds, under two minutes
Pin access, global routing         10.4 min, 1.1 min; 0 overflow, 1,140,543 um
Slew repair, 20% margin            3,674 violations, 2,897 buffers in 1,989 nets, 2,402
                                   resized, 43.2 min
Setup repair, 20 ps margin         515 endpoints below the margin, one left at the end, 226
                                   buffers, 3,363 resized of which 2,735 Vt swaps, 15.2 min
Port delay cells                   281
Scan-input cells, global route     368
Data-input cells                   503 (setup room over 150 ps)
Hold repair, 10 ps margin          one endpoint, one buffer, 44 s
Slew repair again                  603 violations, 467 buffers in 487 nets, 418 resized,
                                   7.2 min
After the repairs                  setup -24.4 ps (TNS -50.5 ps), hold -10.6 ps, 23 pins
                                   over their slew or capacitance limit with the margin
Whole stage                        105.5 min, 4.8 GB
=================================  ==========================================================

Setup had been within its margin at every endpoint but one after its repair, and ended 24.4 ps
short after the last slew repair. The worst path, from ``u_column_scheduler.read_ready[1]`` into
``u_request_queue.recent_command[10]``, ends in a chain of five BUFx2 (``wire80459`` to
``wire80463``, about 115 ps) on one long wire. A last setup repair now follows the last slew
repair (commit ``2d6268f``, not yet run). r8b's detailed routing was started from this database,
since the few setup misses are left to the ECO on the routed block.

7. Detailed routing of r8b (route-6)
====================================

Detailed routing of grt-r8b's database converged with no violation in six passes (fourteen
threads, 38.0 GB peak, 2 hours 3 minutes for the stage), against eight on r7's. The 10,660 delay
cells and the extra slew buffers cost 4.5% more wire and 8.9% more vias than route-5.

=========  ============  ==========
Iteration  Violations    Time
=========  ============  ==========
0          31,086        29.6 min
1          5,277         39.7 min
2          4,475         25.1 min
3          125           14.7 min
4          4             1.6 min
5          0             0.1 min
=========  ============  ==========

The routed block has 945,339 um of wire and 1,343,775 vias (route-5: 904,790 um and 1,233,472).
The database was finished by the flow's fill, report and GDS steps without the ECO (variant
r8bpre, 8 minutes).

8. Sign-off of r8b before any ECO (signoff-4)
=============================================

The routed database of r8b, finished without an ECO (variant r8bpre), was judged by one whole
sign-off run, ``signoff run signoff/butterwort_mc.toml -D variant=r8bpre -j 12`` at commit
``a67a610`` (the flow's results of r8b, built from ``bcb6726``). Its main lines::

    OPEN  slack        41 of 42 items passed
                       fail setup/func/SS: -0.068618 ns, u_column_scheduler.read_ready[1] to
                       u_request_queue.recent_command[10]; 34 of 32592 endpoints miss
    OPEN  electrical   fail slew/func/SS: 265 pins over; worst place58006/A 0.1331 ns
                       fail slew/func/TT: 10 pins over; worst noc_rsp_data[80] 0.09288 ns
                       fail slew/func/FF: 2 pins over
    PASS  clocks, routing, drc, lvs, ir, power, equiv, gatesim, rtl, mutants
    SIGNOFF OPEN butterwort_mc (not signed off): 26 passed; open: slack, electrical, record

The following table sets it against signoff-3.

=============================  ===========================  ===========================
Class                          signoff-3 (r7 before ECO)    signoff-4 (r8b before ECO)
=============================  ===========================  ===========================
Setup at SS, func              -26.9 ps (10)                -68.6 ps (34)
Hold at SS / TT / FF           -55.9 / -35.8 / -46.5 ps     +15.0 / +17.9 / +6.9 ps
Hold endpoints missed          596 / 236 / 721              none
Data slew at SS                1,547 pins, 197.7 ps         265 pins, 133.1 ps
Data slew at TT / FF           225 / 190 pins               10 / 2 pins (output ports)
Clock slew at TT               44.4 ps                      44.4 ps
Port skew at SS / TT / FF      55.4 / 48.1 / 43.8 ps        50.9 / 43.5 / 40.1 ps
Insertion at SS (routed)       406.7 ps                     412.5 ps
IR drop VDD / VSS              1.34% / 1.21%                1.39% / 1.36%
Power at TT, workload          44.1 mW                      44.6 mW
Cells, cell area               106,802, 13,926 um2          119,752, 14,962 um2
Routing, DRC, LVS              pass                         pass
=============================  ===========================  ===========================

Hold is met at every corner in both modes for the first time, with no ECO, so hold repair before
detailed routing works as intended. Data slew fell to a sixth. Setup is worse, on the path that
the last slew repair at global routing lengthened (section 6), which the last setup repair of
commit ``2d6268f`` is meant to take back. The 10 slew misses at TT are output ports of the read
response (``noc_rsp_data``, up to 92.9 ps); their cause was not read.

The own checks on r8b (``make -k checks FLOW_VARIANT=r8bpre``) give the same results as on r7 for
the parts that follow the tree: clock layers 689 shapes outside M5 to M7, clock transition
69.6 ps at SS at the root buffer's input, idle power 18.62% (2.432 of 13.060 mW). SLVT is 8.7%,
scan shift and the turnaround check pass, and the data transition at SS is 133.1 ps.

9. What remains
===============

* Setup: the last setup repair after global routing (``2d6268f``), then the ECO on the routed
  block for the residue, which is now small enough for its detailed routing.
* Data slew: 265 pins at SS, for the ECO's slew repair.
* Clock transition at SS and idle power: both follow the tree, whose always-on delay cells and
  root input are the next tree's work.
* Record: a whole ``make signoff`` with ``--record`` on the database that closes.
