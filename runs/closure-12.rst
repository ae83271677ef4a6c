..
   ----------------------------------------------------------------------
   closure-12.rst            closure pass 12: ready outputs, tree power
   ----------------------------------------------------------------------

=====================================================
Closure pass 12: ready outputs at a reset, and r11
=====================================================

This pass mends the ready outputs at a reset and starts r11, the one layout of the five RTL
mends (the four of closure pass 10 and this one). Every figure below names its run. Slack is at
SS with the aged derate, as in runs.rst, and the flow's figures are read with both corners loaded.

1. Ready outputs at a reset
===========================

The ready outputs were ANDed with the asynchronously cleared output of the reset synchronizer,
while the request queue, the write queue and the APB registers accepted on their internal ready
until the synchronized reset arrived at edge 3. A write beat offered at edge 1 of a core reset was
therefore stored and its write acknowledged, although ``noc_wdata_ready`` showed 0. In ``1a36f91``
each ready output is ANDed with the synchronized reset only, and each port's logic accepts on the
port's own ready output, so a transfer takes place exactly when valid and ready are both 1 at an
edge. A transfer at edge 1 or 2 is taken and then lost with the reset. The synchronizer loses its
early output, and the sign-off configuration's reset crossings name ``second_stage`` in its
place.

The testbench now counts transfers at every edge with valid and ready both 1, checks every
acknowledge and response against what was transferred at the port, and mirrors an APB write only
when it completes on the bus. ``+test=resets`` gained the filed case (write tag 149 accepted at
edge 1615, beat 1 offered as ``rst_n`` falls 794 ps after edge 1631), requests offered at edges 1
and 2, and a ``CTRL.update`` write across the fall of ``presetn``.

==============================  =============================================================
Run                             Result
==============================  =============================================================
Bench on the RTL of 3e7ecd3     ``+test=resets`` fails: "noc_wack_valid with tag 149 (0x95) at
                                clk edge 1634 (noc_wack_ready 1), but no write with that tag had
                                both beats transferred at the port"; ``+test=transfer`` fails at
                                the APB reset across the update write; 10 of 12 runs pass
Bench on 1a36f91                ``make sim`` 12 of 12, ``make check-gates`` 12 of 12
Four-state and skew checks      ``sim-icarus-reset`` 489 checks pass, ``check-reset-skew`` five
                                scenarios pass, ``check-turnaround`` passes
Crossings, structure, equiv     pass on the tree of r11 (scratch configuration with the tree's
                                database, ``--only crossings,structure,equiv``)
==============================  =============================================================

Not covered: the late case, in which ``rst_n`` falls within a setup time of edge 1, cannot occur in
a zero-delay simulation. A ``CTRL.enable`` write taken at edge 1 or 2 without completing on the bus
would show in the APB check only if commands ran for eight cycles before edge 3.

2. What held r10's pick loop
============================

Closure pass 11 (section 6) read the worst path of eco-16 as 72 ps of skew inside the request
queue. That reading was wrong. A scratch timing session on r10's final database and SPEF shows the
launch at 459.5 ps and the capture at 387.7 ps, but the first is derated late (1.166) and the
second early (0.90). Without the derate the capture register is clocked about 37 ps after the
launch register. The paths part below ``clkbuf_0_clk``, only 88 ps from the port, so the derate
applies to about 370 ps of each branch, and the reconvergence credit is 15.7 ps. The real costs are
the insertion delay and the HB cells:

* Every ``clk`` register of cts-r10 sits behind one to eleven delay cells (the tree builder's BUFx8
  delay buffers and the balance step's BUFx2 cells), at 388 to 436 ps, against the plan's 300 ps.
* Three HB2xp67 cells named by setup repair's rebuffering (``rebuffer85507``, ``rebuffer85024``,
  ``rebuffer85514``) gave 129 ps of the worst path. Global routing's repair ran with the HB cells
  free, and so did placement's (606 HB cells after placement).

From r11 on, placement's design repair, the tree's setup repair and global routing's setup and
design repair run with the HB cells barred, as the ECO rounds already did. Only hold repair and
the scan and port hold steps use them.

3. Tree trials on r11's placement
=================================

r11 ran synthesis and placement at ``1a36f91`` with the flow changes above (82,570 cells,
12,577 um2; placement repair inserted 1,560 buffers in 851 nets, none of them HB). Four trees were
built on the same placement, each with ``make cts`` in a variant of its own. Clock power is
``report_power`` at SS on the tree's database with placement parasitics and default activity, for
the clock network cells only, which compares the trees but is not the idle figure of the own
check.

==========================  ======  ========  ======  ======  ========  ============  ========
Tree                        Clones  Builder   BUFx2   Clock   Clock     Setup after   Hold at
                                    delay             cells   power     repair (ps)   cap (ps)
                                    buffers                   (mW)
==========================  ======  ========  ======  ======  ========  ============  ========
s15a, r10's settings        51      86        534     3,210   7.46      0.00          -38.45
s15c, gates over 144        86      68        502     3,397   7.75      -17.70        -32.48
registers halved
cts-r11a, halved, no        86      70        371     2,420   6.51      -14.59        -33.59
dummy loads
s15d, no dummy loads        51      80        472     2,438   6.55      -2.18         -44.64
==========================  ======  ========  ======  ======  ========  ============  ========

Halving the large gates took one buffer level out of their subtrees and 160 BUFx2 cells out of
the balance, but cost 15 to 18 ps of setup after the tree's repair and, with the dummy loads on,
0.3 mW on this measure. It was withdrawn. The first r11 tree (cts-r11, ``d8ac684``) has s15d's
settings, and its database is identical to s15d's (the stage log's checksum
``e6c3749a92a5242afa6f`` for both). Global routing was started on cts-r11a and on cts-r11 and
stopped both times within its first half hour, when the next tree was chosen.

4. Idle power of the trees
==========================

The measure of section 3 counts the dummy loads' outputs as switching. The own check does not:
``make check-power-ratio`` with ``POWER_DESIGN`` set to a tree's database and
``POWER_PARASITICS=placement`` reads the workload run's dumps at TT on the placement estimate
(not a sign-off figure), and on it the dummy loads of cts-r10 drew 0.052 mW (closure-10).

====================  ==============================  ======  ======  ======  ======
Tree                  Balance cells                   Clock   Idle    Full    Ratio
                                                      (mW)    (mW)    (mW)
====================  ==============================  ======  ======  ======  ======
cts-r10 (closure-10)  349 BUFx2, builder's 88 BUFx8   1.911   2.500   12.396  20.17%
cts-r11 (s15d)        472 BUFx2, builder's 80 BUFx8   2.017   2.619   12.215  21.44%
s16a                  326 BUFx2 and 79 HB cells,      1.899   2.500   12.063  20.73%
                      builder's 80 BUFx8
====================  ==============================  ======  ======  ======  ======

r11's placement needs more balance than r10's, and without the dummy loads the tree builder's
balance left more to the balance step. A scratch listing of s16a's idle power by clock cell (the
same dumps, ``report_power -instances``) gives 0.797 mW for the 1,606 tree buffers, 0.602 mW for
the 406 balance cells (much of it the switching of the gate clock pins that the last cell of each
chain drives), 0.415 mW for the builder's 82 delay buffers and their loads, and 0.085 mW for the
261 gates. Most lags are under 60 ps, so most chains are the single BUFx2 that drives the gate,
and HB cells replaced only about a fifth of the BUFx2 cells. A trial with the builder's balance off
(cts-r11c, ``-no_insertion_delay``) left all of it to the balance step and was stopped during hold
repair at -53.8 ps of setup and 2,910 port hold cells. The flow keeps s16a's settings
(``a8c0694``), the best of the measured trees at 20.73% on the estimate, which is still above
the 19.03% of eco-13 and the 15% limit.

5. The tree of r11
==================

``make cts`` at ``a8c0694`` (cts-r11b) gave a database identical to s16a's (checksum
``fa33954303bd6bef346a`` in both stage logs), 21.3 minutes.

=================================  ==========================================================
Step of cts-r11b                   Result
=================================  ==========================================================
Gate clones                        51
Tree builder                       80 delay buffers, no dummy loads
Clock buffer mend                  86 buffers mended, 27 split, in five passes
Balance                            407 cells in three passes (326 BUFx2, 79 HB, and two
                                   cells resized later)
Setup repair                       -34.8 ps with reconvergence pessimism removal off, 28
                                   endpoints left (RSZ-0062), worst at
                                   ``u_column_scheduler.dfi_col_bank_p0[4]``
Port hold cells                    1,165
Hold repair                        2,146 buffers, stopped at the 2% cap (RSZ-0060)
After the stage                    setup -21.13 ps (TNS -130.1 ps), hold -45.41 ps
=================================  ==========================================================

The setup repair of the stage changed eight clock cells: the tree's root buffer and the five
buffers below it on one branch went to SLVT, and the column gate's balance chain lost 40 ps (its
HB4xp67 became a BUFx4 in SLVT, its BUFx2 went to SLVT). A comparison of the masters of every
clock cell in the databases before and after the repair found them. The column registers are
then clocked early, and the worst setup paths after the stage end there (a scratch timing
session on the tree's database): ``entry_bank[15]`` of the request queue, launched at 454.3 ps,
to ``dfi_col_bank_p0[4]``, captured at 313.6 ps (both with the aged derate), -21.1 ps. The next
tree should keep the repairs off the clock cells, so that the balance stands.

6. Global routing of r11
========================

``make grt`` at ``a8c0694`` (grt-r11, 01:01 to 02:13, fourteen threads), the first global
routing with the HB cells barred from design and setup repair.

=================================  ==========================================================
Step of grt-r11                    Result
=================================  ==========================================================
Scan hold cells on the placement   9,992 (HB1xp67 to HB4xp67)
estimate
Global routing                     0 overflow, 1,129,075 um (grt-r10: 1,159,150 um)
Design repair                      3,261 slew violations, 2,482 buffers in 1,657 nets, 2,251
                                   resized
Setup repair, 20 ps margin         328 endpoints, 242 buffers, 2,291 resized (1,874 Vt swaps),
                                   pins swapped on 124, one clone; -26.97 ps with
                                   reconvergence pessimism removal off, 62 endpoints left
                                   (RSZ-0062), worst at ``u_row_scheduler.dfi_row_bank_p1[4]``
Port hold cells                    274
After the stage                    setup -28.32 ps (TNS -363.9 ps), hold -21.43 ps, 34 slew
                                   and capacitance violators
Stage time, memory                 72 min, 4.9 GB peak
=================================  ==========================================================

Against grt-r10 the worst setup slack is 16 ps better (-44.6 ps there) and the total 0.32 ns
worse (-0.045 ns there, on one endpoint).

``make eco2`` followed at 02:14. Detailed routing (route-r11) ended at 03:38 with no violation
after 30,028; 5,259; 4,274; 130; 3; 1; 1 (passes 0 to 7), 941,999 um of wire, in 1 h 24 min at
38.8 GB peak. The first ECO round's extraction of the routed block (eco-18, before any repair)
reads setup -50.87 ps (TNS -862.7 ps) and hold -2.23 ps, where eco-14 on r10 read -54.79 ps (TNS
-126.5 ps) and -0.42 ps. Its design repair found 319 slew violations and put 239 buffers in 274
nets. The round was in setup repair at the last landing.

7. Not done
===========

* The comment on ``presetn`` in the common constraints still says that the APB reset gates
  ``apb_pready``, which it no longer does. Its bound of half an APB cycle stays valid and is
  tighter than the reset now needs. The constraints are an input of synthesis, and the change
  would have restarted r11 from synthesis, so it waits for the next synthesis.
* The idle power of every tree tried on r11's placement is above eco-13's 19.03%, which the
  issue asks r11 to keep (section 4).
* No ECO round, sign-off run, own layout check or view of r11 had ended at the last landing.
