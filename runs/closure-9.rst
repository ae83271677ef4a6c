..
   ----------------------------------------------------------------------
   closure-9.rst             ninth closure pass, the fourth ECO round
   ----------------------------------------------------------------------

=====================================================================
Closure pass 9: the last clock and data slews (eco-12, fourth round)
=====================================================================

signoff-8 left eco-11 open on slew alone: 17 pins at SS, 2 at TT and 3 at FF. This pass reads
each remaining net, mends it in a fourth ECO round (stage ``eco4``, ``flow/eco4.tcl``) on
eco-11's routed result, and judges the result in sign-off. Figures are at SS with the aged
derate unless a line says otherwise.

1. The remaining nets
=====================

A scratch timing session on eco-11's final database with signoff-8's SPEF, one corner loaded at
a time, listed every pin over the limit with its net:

==========================================  ==================================================
Pins over the limit (signoff-8)             Net
==========================================  ==================================================
``grt_placed_scan_hold_823478891/A``        HB4xp67 ``hold70047`` at (56.3, 58.6) drives one
146.1 ps                                    BUFx2 24 um away; 5.4 fF of wire
``hold85688/A`` 85.7, ``wire85773/A`` 80.4  scan flops ``stage_data[190]`` and ``[109]``
                                            (SDFHx1, held in the round) drive one buffer 20 to
                                            22 um away
``wire85758/A`` 76.8                        BUFx2 ``wire85759`` drives 58 um of wire
``place47287/A``, ``place47288/A``,         BUFx16f ``wire85822`` (7.8 ps at its output)
``_130301_/B`` 75.3 to 75.9 at FF           drives four loads 38 um away over 9.3 fF
ten register and gate clock pins, 45.5 to   six leaf nets whose far loads stand 14 to 30 um
51.9 ps                                     from a driver among the near ones (skid_data[215]
                                            and [246]: 26 um from a BUFx8, near loads 35 ps)
``u_write_queue.u_input_gate.g_x8.u_icg``   the balance buffer in front of the gate is a BUFx2
/CLK 47.3                                   whose own output reads 47.2 ps
==========================================  ==================================================

The data drivers are the kinds that design repair leaves: a held scan flop and an HB cell, which
it may not resize, and it does not buffer a net whose driver it cannot change. The FF pins were
never seen by the third round: it read the SPEF once without a corner, and the fast corner then
had other values (a scratch session of the flow's own setup read 17 violations that way and 20
with the SPEF read for each corner).

Every register on the six clock leaves has wide timing room, so their arrival may move. A
scratch session gave the worst slack through each of them (capture at D and SI, launch at QN):

=============  ==========================================  =================================
Corner         Setup (ps)                                   Hold (ps)
=============  ==========================================  =================================
SS             49.3 (``pass_count[3]`` launch), most > 90   44.1 (``skid_data[91]`` launch)
FF             328 and more                                 27.2 (``skid_data[91]`` launch)
=============  ==========================================  =================================

2. The fourth round (flow/eco4.tcl)
===================================

The round runs on the third round's result, now kept as ``6_1_eco3.odb``:

#. extraction with the cut resistances in a session of its own, the SPEF read for each corner;
#. clock leaves (loads only registers, gates, macros and the tree builder's dummy loads) with a
   load over 44.5 ps: a driver slow at its own output is swapped for the size of the same
   function whose arrival at its loads moves least (narrowest within 3 ps); loads over 12 um from
   their driver are clustered, and a cluster with a pin over 44.5 ps gets a copy of the driver
   fed from the same net, sized by the same rule; a dummy load is moved to its driver;
#. data nets with a load over 72 ps: an HB driver is swapped in place for a buffer no wider than
   itself where hold keeps 15 ps; a slow driver gets a BUFx4f beside it; a fast driver with a
   slow wire gets a BUFx4f among its slow loads;
#. the changed nets on the placement estimate, the rest on the routed SPEF, then setup repair if
   setup is negative, hold repair (HB free) below 5 ps and design repair (HB barred, 10%);
#. room for each new or resized cell: its logic neighbours are pushed along the row into the
   nearest gaps (nearest 21 rows, up to 5 um along them, no neighbour over 2 um, registers,
   clock cells and fixed cells never); a slew buffer without room is taken out again;
#. legalisation with unchanged cells locked, routing of the changed nets, fill, extraction.

Three tries came before eco-12, each stopped at a cause read from its log:

* The first, at 62 ps for data and 42 ps for clock pins, found 150 data nets (most of them flop
  outputs at 62 to 67 ps that no round had changed, whose routes stand) and 16 clock nets, trunk
  nets among them. The thresholds are now 72 and 44.5 ps, and trunk nets are left.
* The second put its new cells where the legaliser found room with every unchanged cell locked:
  the write queue's rows near the mended nets are 96% full with no gap wider than 0.216 um
  within 10 um (a listing of eco-11's fillers), and the buffers beside ``stage_data[190]``,
  ``[109]`` and ``hold70047`` landed 17 to 26 um away, as far as the wire they were to shorten.
  The resized balance buffer (BUFx2 to BUFx12) moved 26 um. The round now makes room by pushing
  logic neighbours, and prefers the narrowest size.
* The third found no room within 5 um for the buffer beside ``hold70047``, took it out, and left
  the 146 ps net. Its path held 201 ps of hold slack at SS, so the HB cell is now swapped in place
  for a buffer of its width. It was stopped before routing.

A try that wrote the estimate to a file (``estimate_parasitics -spef_file``) and read it back for
each corner put every clock net on the estimate (arrivals 130 to 176 ps early); the round reads
the routed SPEF for each corner after a plain estimate, which a scratch session showed gives
back the routed figures exactly.

3. eco-12: the round's first full run
=====================================

eco-12 is the round at commit ``78efab0`` on eco-11's routed result. The stage took 1 h 30 min
(21:45 to 23:15: extraction 1.5 min, mends and repair 14 min, routing 55 min, 44.1 GB peak).

=================================  ==========================================================
Step of eco-12                     Result (flow's view, SPEF read for each corner)
=================================  ==========================================================
Before repair                      setup +5.98 ps, hold +5.29 ps, 20 slew violations (the 17
                                   of signoff-8 at SS and the 3 at FF)
Clock leaves                       six copies (BUFx4 each, the narrowest within reach of the
                                   old arrival), ``clkload212`` moved to its driver, the
                                   input gate's balance buffer made BUFx3_R (+1.7 ps, 41.3 ps)
Data nets                          ``hold70047`` made BUFx4_R (33.6 ps at its load, 25.5 ps
                                   of hold slack left); BUFx4f beside ``stage_data[190]``,
                                   ``[109]``, ``[128]`` and ``wire85759``; BUFx4f among the
                                   slow loads of ``wire85822`` and ``wire85712``
After the mends                    setup +5.98 ps, hold +0.93 ps; the far clock loads 12 to
                                   36 ps earlier on the estimate
Hold repair, 5 ps                  2 endpoints, 2 delay cells; hold +5.29 ps
Design repair, 10%                 15 violations, 4 buffers; no slew violation left
Room                               20 cells placed, 52 neighbours pushed, largest distance
                                   from the mark 2.2 um; the buffer beside ``stage_data[128]``
                                   (73.7 ps, under the limit) found no room and was taken out
Legalisation                       nothing moved; 172 nets changed, 155 wires removed
Detailed routing                   0 violations after 828; 17; 7 (passes 0 to 3), 55 min
After routing, with via resistance setup +0.05 ps, hold +5.29 ps, 2 slew violations
=================================  ==========================================================

Every clock pin met the limit after routing (the worst of the mended nets, the input gate's
clock pin, 41.3 ps). The two slew violations were one net: ``_082629_`` (OA21x2) drives
``wire65837`` 32 um away, 66.7 ps on eco-11; the room search had pushed the OA21x2 0.38 um
along its row, and the net was routed again at 81.8 ps at the driver and 84.8 ps at the load
(a comparison of the two databases). Setup fell from +5.98 to +0.05 ps the same way, through a
pushed cell's rerouted net. eco-12 was not judged in sign-off. Its database is kept in the build
folder as ``6_1_eco12.odb``.

The round now pushes no cell with under 30 ps of setup slack or with a pin over 50 ps, and
repairs again, at 30%, any changed data net over 50 ps on the estimate (commits ``6b07b0c`` and
``5de1a84``). A try at ``6b07b0c`` (eco-13's first) found no changed net over 50 ps on the
estimate and pushed ``_082629_`` again; it was stopped before routing.
A try at ``5de1a84`` pushed fewer cells (104 nets changed) and read hold -8.36 ps after
legalisation on the estimate, one endpoint, after the first hold repair had reached +5.29 ps;
it was stopped before routing. The round now repairs hold once more after legalisation when it
is negative, and places the new cells as before (commit ``d159180``).

4. eco-13: the round as it stands
=================================

eco-13 is the round at commit ``d159180`` on eco-11's routed result. The stage took 1 h 31 min
(23:50 to 01:21: extraction 1.5 min, mends, repair and placement 16 min, routing 58 min,
42.9 GB peak).

=================================  ==========================================================
Step of eco-13                     Result (flow's view, SPEF read for each corner)
=================================  ==========================================================
Mends, hold and design repair      as eco-12
Room                               the buffer beside ``stage_data[190]`` 5.5 um from its
                                   driver and the one beside ``stage_data[109]`` 6.6 um (room
                                   nearer was among cells now held); ``stage_data[128]``'s
                                   taken out again; ``_082629_`` not pushed
Legalisation                       nothing moved; hold -8.36 ps on the estimate (1 endpoint)
Second hold repair                 1 delay cell; hold +5.29 ps; no changed data net over 50 ps
Detailed routing                   0 violations after 515; 17; 8 (passes 0 to 3), 58 min
After routing, with via resistance setup +1.61 ps, hold +5.29 ps, no slew violation
=================================  ==========================================================

Every mended clock pin reads 10 to 41.3 ps after routing (the input gate's, 41.3 ps, the worst).

5. Sign-off of eco-13 (signoff-9)
=================================

``signoff run signoff/butterwort_mc.toml -D variant=base -j 10 --out build/signoff --record`` on
eco-13's database at commit ``5ff96c1``, with the electrical and record rows taken out of the
pending list, 48 minutes (01:26 to 02:14), beside ci20 and the own checks: **SIGNOFF PASS**,
28 checks pass; not applicable are frozen, antenna, rebuilt, levels, faults and record (22
figures written to ``runs/signoff.csv``, not compared).

=============================  ===========================  ===========================
Class                          signoff-8 (eco-11)           signoff-9 (eco-13)
=============================  ===========================  ===========================
Setup at SS / TT / FF, func    +6.0 / +231.3 / +302.9 ps    +1.6 / +231.4 / +304.4 ps
Hold at SS / TT / FF           +10.4 / +19.5 / +11.6 ps     +10.6 / +19.5 / +11.6 ps
                               (both modes)                 (both modes)
Slew, SS / TT / FF             17 / 2 / 3 pins over         none over (electrical passes)
Port skew at SS                42.9 ps                      38.3 ps
Insertion delay at SS          413.5 ps                     413.6 ps
IR drop                        1.38%                        1.37%
DRC, LVS, routing              pass                         pass
Placed cells                   120,380                      120,398
Power, block at TT             44.8 mW                      44.8 mW
=============================  ===========================  ===========================

The setup margin at SS fell from +6.0 to +1.6 ps, as the flow's view read (+5.98 to +1.61 ps):
cells pushed aside had their nets routed again. The own checks on eco-13 (``make -k`` of the
layout checks, and ``make check-gates check-turnaround`` on the RTL during the round): SLVT
share 10.3% (pass), scan shift of the nine chains (pass), clock gate checks in all twelve runs
(pass), turnaround (pass), clock layers 815 shapes (fail), transitions clock 58.4 ps at
``_151514__delay_0/A`` and data 74.0 ps (fail on the clock pin), idle power 19.03% of full
load (2.519 of 13.236 mW at TT, fail). ci20 is ``.ci/run`` on a clean clone of ``5ff96c1`` with
an empty HOME: passed, 26.7 minutes.

``signoff run signoff/butterwort_mc.toml -D variant=base -j 10 --release --out
build/signoff-release`` on the same database, started at commit ``a584af2`` (release-1, 02:15 to
03:04, beside views-4): **SIGNOFF PASS**, 29 checks passed, the record among them. Release 1.0
is not tagged, since three of the project's own checks fail and none of them has had the three
attempts after which a miss may stand.

6. What is left
===============

* Clock transitions (own check): the check reads every pin of a clock net, the tree's own buffer
  and delay cell inputs included, and its worst is 58.4 ps at the input of a balance delay
  buffer; sign-off, which reads register and gate clock pins, passes. The round mends leaf nets
  only.
* Clock layers (own check): 815 shapes outside M5 to M7 on nets above the leaf level.
* Idle power (own check): 19.03% against 15%; needs the next tree (closure-7).
* Build time: a whole build now has four ECO rounds, about 13 hours on this machine against the
  5 hours a whole build must keep to.
* The integration notes' figures other than those of signoff-9 remain eco-9's.

``make views check-views check-views-negative`` on eco-13 (views-4, at ``3d50f98``): every view
written, each corner's model in its own session, and read back; 1,337 ports in each timing model,
1,293 with arcs, no unannotated driver in any SPEF; the damaged LEF and SPEF fail as they must.
