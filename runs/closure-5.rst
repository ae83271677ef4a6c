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
Scan-input delay cells             over 45 minutes for the first round
=================================  ==========================================================

With the routes in place, each insertion costs far more than on the placement estimate. Trial
r8b (commit ``bcb6726``) therefore puts the scan-input cells in on the placement estimate, ahead
of pin access and global routing, with a 30 ps margin for the estimate's wider error, and the
pass after global routing mends only what that estimate misjudged. On r8b this step put in 9,789
cells (3,350 HB1, 2,473 HB2, 1,267 HB3 and 2,699 HB4) in two rounds, and legalisation moved cells
by 0.1 um on average and 16.3 um at most, all in under two minutes.
