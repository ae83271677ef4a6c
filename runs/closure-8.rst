..
   ----------------------------------------------------------------------
   closure-8.rst             eighth closure pass, the third ECO round
   ----------------------------------------------------------------------

=======================================================================
Closure pass 8: via resistance, and a third ECO round for slew (eco-10)
=======================================================================

This pass reads why the second ECO round (eco-9) left signoff-7 open on 59 slew pins at SS,
fixes each cause in a third ECO round (stage ``eco3``, eco-10), and judges the result in
sign-off. Figures are at SS with the aged derate unless a line says otherwise.

1. Why the second round did not see the misses
==============================================

A scratch timing session on eco-9's final database with sign-off's SPEF (``parasitics/SS.spef``
and ``FF.spef`` of signoff-7) traced the worst misses to their nets:

=====================================  ========================================================
Miss in signoff-7                      Net and driver
=====================================  ========================================================
``_130520_/A2`` 97.0 ps SS, 100.7 FF   net47975: a BUFx12f at (74, 173) drives five loads at
                                       y = 115 to 134 um; 13.0 fF of wire, 39.5 ps at the
                                       driver's input
``noc_rsp_data[80]`` 102.1 ps          port buffer output1937 (BUFx10) at (50, 154), its port
                                       at (0, 65): 139 um of wire
``noc_rsp_data[100]`` 100.9 ps         port buffer output1704 (BUFx8) at (37, 14), port at
                                       (0, 87): 110 um
``noc_rsp_data[159]`` 77.8 ps (and     BUFx3 port buffers about 35 um from their ports, 12.7 fF
  [164], [202], [205])                 of load
``hold68517/A`` 153.6 ps               HB4xp67 hold cell hold85687 on a 27 um net
=====================================  ========================================================

Sign-off extracts with cut resistances on every via layer (6.3 to 17.2 ohm a cut, its
``parasitics/SS.tcl``); the platform's technology LEF gives the cut layers none, and the ECO's
extraction (``eco_extract.tcl``) and the own transitions check ran on that. A net of many vias
thus read faster to the ECO than to sign-off, and its design repair, at a 10% margin, left
net47975 and its like alone. The views' extraction already used sign-off's values. They now
stand in ``flow/cut_rc.tcl``, which the views, the own transitions check (which now extracts the
routed database itself instead of reading the flow's SPEF) and the third round's extraction use.
With them, the third round read exactly sign-off's 59 slew pins before any change.

The other causes were known from closure-7: the ECO repairs slew before hold, so the HB cells of
hold repair on long nets were never buffered, and nine register clock pins on tree leaf nets
read 45.2 to 51.7 ps. The port buffers far from their ports were new: design repair never
repairs a net into an output port in this flow, in any round.

2. The third round (flow/eco3.tcl)
==================================

The round runs on the second round's routed result (now kept as ``6_1_eco2.odb``), in this order:

#. extraction with the cut resistances, in a session of its own (``eco3_extract.tcl``);
#. the clock buffer mend of ``clock_leaves.tcl`` on the routed parasitics, one pass, at 43 ps;
#. an output port mend: a port buffer whose port reads over 56 ps (the timer's pin property,
   which reads 60 to 61 ps at the four 77 ps ports) is made at least a BUFx6f and, if it stands
   over 20 um from its port, moved to the core edge beside it;
#. the placement estimate for every net, and the routed SPEF read over it without the port
   buffers' nets (``flow/spef_without.py``), so that those nets are timed at their new length;
#. design repair with the HB cells barred (10% margin), then the nets into the mended port
   buffers repaired once more alone at 30%;
#. setup repair (20 ps margin), hold repair with the HB cells free (5 ps), and design repair
   again with them barred;
#. legalisation with unchanged cells locked, routing of the changed nets, fill, and an extraction
   with the cut resistances for the round's report.

Four tries came before eco-10, each ended at a cause read from its log:

* The first (clock mend and slew after hold, no port mend) repaired everything but the ports:
  after its second design repair 7 slew violations remained on the estimate, six of them the
  ``noc_rsp_data`` ports. It was stopped 5 minutes into its router.
* The second set the estimate before the mends, so that the nets they change would be estimated
  again; the resizer refused to start (EST-0104, "inconsistent parasitics state"), since nets
  changed outside it were pending. The mends therefore come before the estimate.
* The third read every net that the mends changed on the estimate, the mended clock nets among
  them. Setup fell to -76.6 ps after design repair, and setup repair over 127 endpoints ended at
  -433.0 ps in its last phase, with 290 slew violations; it was stopped. The mended clock nets
  keep the routed values of their old wires, as in the earlier rounds, and only the port
  buffers' nets are estimated.
* The fourth mended 26 port buffers and read their nets on the estimate; design repair left the
  nets into five of them at 61 to 65 ps, inside its 10% margin but within reach of the limit once
  routed (routed slews have come out up to 1.18 times their estimate, closure-5). It was stopped
  in its setup repair, and the round now repairs those nets once more at 30%.

3. eco-10: the round with the clock mend
=========================================

eco-10 is the round at commit ``227f7d8`` (the mend of 16 clock buffers at 43 ps, 26 port
buffers mended, slew after hold), on eco-9's routed result.

=================================  ==========================================================
Step of eco-10                     Result (flow's view, both corners loaded)
=================================  ==========================================================
Before repair                      setup +12.16 ps, hold +2.02 ps, 59 slew violations (those
                                   of signoff-7, read with via resistance)
Clock mend at 43 ps                16 buffers: 10 leaf or trunk nets split, trunk buffers made
                                   BUFx24, a balance delay cell made BUFx12f
Port mend                          26 ``noc_rsp_data`` port buffers: 23 made BUFx6f, all 26 moved
                                   22.5 to 138.3 um to their ports
Design repair, 10%                 66 violations, 62 buffers in 63 nets, 25 resized; setup
                                   -24.52 ps, hold -15.54 ps, 1 slew violation left
Port nets again, 30%               7 nets, 2 buffers each; every port buffer input at most
                                   51.6 ps on the estimate
Setup repair, 20 ps                30 endpoints, 152 resized (51 up, 101 Vt), 20 buffers;
                                   setup +27.02 ps
Hold repair, 5 ps                  27 endpoints, 13 delay cells; hold +5.14 ps
Second design repair               14 within the margin, nothing changed
Legalisation                       249 cells, largest move 29.9 um; 513 nets changed, 386
                                   wires removed
Detailed routing                   0 violations after 5,045; 299; 139 (passes 0 to 3), 59 min
                                   42 s, 42.1 GB peak
After routing, with via resistance setup -15.96 ps, hold -63.31 ps (TNS -935 ps), 39 slew
                                   violations
=================================  ==========================================================

A scratch timing session with one corner loaded at a time (the kit's Liberty, the round's SPEF)
read hold -29.2 ps at SS and -54.8 ps at FF, setup -15.96 ps at SS, all in the write queue's
input subtree: ``u_write_queue.stage_data[208]`` and its neighbours, whose clock came through
``clkbuf_leaf_19_u_write_queue.input_clk`` with 101.3 ps of slew at FF (111.2 ps at SS). The
leaf net's SPEF capacitance had doubled, 9.7 to 18.6 fF. Its loads showed why: setup repair had
made ``stage_data[129]`` an SDFHx2 and ``stage_data[128]`` an SDFHx4, and legalisation, with
every unchanged cell locked, found room for the larger flop only 22 um away (the 29.9 um move).
That flop's clock and data nets were routed again at their new length: its D pin, behind the
port hold cell ``cts_port_hold_96768508``, read 207.8 ps at SS. The slews of the mended leaves
also came out worse than their old routes (``dfi_wrdata[118]`` 76.5 ps at SS against 45.2 ps on
eco-9): the repair had timed them on the routed values of their old wires.

eco-10 is not judged in sign-off. Its database is kept in the build folder as ``6_1_eco10.odb``
for the next look at the clock mend. The round now bars every flop from resizing and Vt swaps
(dont_use of ``SDF*`` and ``DFF*``), and the clock mend is off (``ECO3_CLOCK_MEND``), commit
``a485222``.

4. The own transitions check
============================

``make check-transitions`` read the flow's final SPEF, extracted without via resistance. It now
extracts the routed database itself with the cut resistances (``scripts/parasitics.tcl``, mode
``extract``). On eco-9 (``make check-transitions CHECKS_DIR=build/checks-s11``) it read data
153.6 ps at ``hold68517/A``, the figure of signoff-7's electrical check, and clock 59.7 ps at
``clkload212/A`` (16,276 clock and 379,523 data pins at SS); verdict FAIL, as before.

5. eco-11: the round without the clock mend, flops held
=======================================================

eco-11 is the round at commit ``a485222`` on eco-9's routed result: no clock mend, no flop
resized or swapped, the port mend and slew repair before setup and after hold as in eco-10. The
stage took 1 h 30 min (17:10 to 18:41: extraction 1.5 min, repair 12 min, routing 1 h 2 min,
41.8 GB peak), the final report and GDS 10 min.

=================================  ==========================================================
Step of eco-11                     Result (flow's view, both corners loaded)
=================================  ==========================================================
Before repair                      setup +12.16 ps, hold +2.02 ps, 59 slew violations
Port mend                          the 26 port buffers of eco-10
Design repair, 10%                 66 violations, 67 buffers in 64 nets, 21 resized; setup
                                   -17.80 ps, hold -1.43 ps, 10 slew violations left (the
                                   clock pins, which design repair does not touch)
Port nets again, 30%               7 nets, 2 buffers each
Setup repair, 20 ps                142 resized (43 up, 99 Vt), 22 buffers; setup +23.01 ps
Hold repair, 5 ps                  12 endpoints, 9 delay cells; hold +5.08 ps
Second design repair               15 violations within the margin, 1 buffer
Legalisation                       205 cells, largest move 25.8 um; 421 nets changed, 308
                                   wires removed
Detailed routing                   0 violations after 3,829; 251; 116; 1; 1 (passes 0 to 5)
After routing, with via resistance setup +5.98 ps, hold +5.10 ps, 17 slew violations
=================================  ==========================================================

A scratch timing session with one corner loaded at a time (the kit's Liberty, the round's SPEF
with via resistance) read, before sign-off:

=============  ==============  ==============  ===================================================
Corner         Setup (ps)      Hold (ps)       Slew over the limit
=============  ==============  ==============  ===================================================
SS             +5.98           +22.36          17 pins (59 on eco-9): 10 clock pins of the nine
                                               registers and the write queue's input gate of
                                               signoff-7 (45.5 to 51.9 ps), 7 data pins, worst
                                               146.1 ps at ``grt_placed_scan_hold_823478891/A``
                                               behind the HB cell ``hold70047``
TT             +225.82         +19.45          2 pins (the same HB net)
FF             +308.74         +11.56          3 pins, 75.3 to 75.9 ps
=============  ==============  ==============  ===================================================

The six ``noc_rsp_data`` ports of signoff-7 are gone from the list; the port buffers' inputs
read 15 to 52 ps on the estimate after routing. The clock pins are those of eco-9, since the
mend is off.

6. Sign-off of eco-11 (signoff-8)
=================================

``signoff run signoff/butterwort_mc.toml -D variant=base -j 8 --out build/signoff`` on eco-11's
database at commit ``a485222`` (the records of this pass uncommitted), 42 minutes, beside ci19 and
the own checks: **SIGNOFF OPEN**, 27 checks pass, open electrical and record.

=============================  ===========================  ===========================
Class                          signoff-7 (eco-9)            signoff-8 (eco-11)
=============================  ===========================  ===========================
Setup at SS / TT / FF, func    +12.2 / +234.4 / +303.7 ps   +6.0 / +231.3 / +302.9 ps
Hold at SS / TT / FF           +9.3 / +19.5 / +11.5 ps      +10.4 / +19.5 / +11.6 ps
                               (both modes)                 (both modes)
Data and clock-pin slew, SS    59 pins, 153.6 ps            17 pins, 146.1 ps
Slew at TT / FF                15 / 7 pins                  2 / 3 pins (FF 75.9 ps)
Port skew at SS                42.6 ps                      42.9 ps
Insertion delay at SS          413.4 ps                     413.5 ps
IR drop                        1.38% / 1.37%                1.38%
DRC, LVS, routing              pass                         pass
Placed cells                   120,267                      120,380
Power, block at TT             44.8 mW                      44.8 mW
=============================  ===========================  ===========================

The electrical items name the pins of section 5's scratch session, corner by corner. The own
checks on eco-11 (``make -k checks``): SLVT share 10.3% (pass), scan shift of the nine chains
(pass), clock layers 777 shapes (fail, as eco-9), transitions clock 59.7 ps at
``clkload212/A`` and data 146.0 ps at ``grt_placed_scan_hold_823478891/A`` (fail), idle power
19.03% of full load (2.520 of 13.238 mW at TT, fail). The clock gate and turnaround checks,
which do not read the layout, were stopped unfinished at landing.


7. What is left
===============

* Data slew (sign-off's electrical check): seven data pins at SS on eco-11, the worst on the net
  of the HB hold cell ``hold70047`` into ``grt_placed_scan_hold_823478891`` (146.1 ps), which the
  round's second design repair found and did not mend (15 nets within its margin, one buffer);
  why it leaves that net is the next thing to read. At FF three pins read 75.3 to 75.9 ps.
* Clock pins: the nine register clock pins and the write queue's input gate of eco-9 (45.5 to
  51.9 ps at SS). Their leaf nets spread 25 to 60 um from a driver at one end
  (``clkbuf_leaf_9_u_read_buffer.skid_clk``: a BUFx8 at x = 40.8 um, twelve loads from 37.2 to
  67.1 um). The mend of ``clock_leaves.tcl`` upsizes, moves and splits such drivers; eco-10 ran it
  on every clock net over 43 ps, trunk nets included, and timed the mended nets on their old
  wires. The next try mends only those ten leaf nets and reads them on the estimate (as the port
  buffers' nets are read now), with flops held.
* Clock transitions (own check): 59.7 ps at ``clkload212/A`` on eco-11, unchanged from eco-9 since
  the clock mend is off.
* Clock layers (own check): 777 shapes on eco-11, as on eco-9.
* Idle power (own check): needs the next tree (closure-7).
* Build time: a third ECO round adds 1 h 30 min; a whole build is now about 11.5 hours.

