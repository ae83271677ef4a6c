..
   ----------------------------------------------------------------------
   closure-6.rst             sixth closure pass, the ECO on r8b
   ----------------------------------------------------------------------

=================================================
Closure pass 6: the ECO on r8b's routed database
=================================================

This pass closes r8b's routed database (route-6, which met hold at every corner in signoff-4) by
the ECO stage of the flow, in place of a new run from global routing, and mends the clock port
and the bank gates behind the worst clock transitions. Figures are at SS with the aged derate
unless a line says otherwise.

1. Why an ECO and not a new global route
========================================

Commit ``2d6268f`` had put a last setup repair after the last slew repair of the global-route
stage, never run. With it in the flow, the stages of r8b from global routing on would be built
again: about 105 minutes of global routing and two hours of detailed routing before any figure.
The global-route script is back to the one r8b was built with (commit ``c6813b4``), so that the
content digests of every stage through detailed routing equal r8b's, and r8b's results became
those of the flow's default variant (``base``): ``make`` reports kit to route unchanged. The ECO
takes the setup residue and the data slew on the routed block's own extraction, with a 10 ps
setup margin and a 10% slew and capacitance margin (``ECO_SETUP_MARGIN``, ``ECO_SLEW_MARGIN``),
since the nets it changes are seen with the placement estimate only.

2. First ECO on r8b (eco-4)
===========================

The ECO ran from commit ``c6813b4`` on route-6's database (fourteen threads). Its repair went
through in twelve minutes; its router did not. Slack figures are the flow's, with both corners
loaded and the routed extraction read once.

=================================  ==========================================================
Step of eco-4                      Result
=================================  ==========================================================
Before repair                      setup -68.62 ps (TNS -616.7 ps), hold -11.11 ps
Clock buffer mend                  26 buffers (11 split), then 6 (1 split), then none
Design repair, 10% margin          398 slew violations, 286 buffers in 319 nets, 162
                                   resized (65 s); setup then -86.74 ps, hold -14.37 ps
Setup repair, 10 ps margin         148 endpoints, 78 buffers, 764 resized of which 520 Vt
                                   swaps, 82 pin swaps, 2 clones (178 s); setup +13.25 ps
Port delay cells                   0
Hold repair, 5 ps margin           83 endpoints, 12 buffers (68 s)
Legalisation                       845 cells moved, 119,354 unchanged cells locked, at most
                                   31.2 um
Nets to route again                1,765 changed, 1,318 wires removed
Detailed routing                   pin access 10.6 min; first pass at 1,778,700 violations
                                   at 40% after 16.8 min, 44.5 GB of the machine's 47; stopped
=================================  ==========================================================

The flow's routed view read the same setup as sign-off before any change (-68.62 ps against
signoff-4's -68.618 ps). Its hold of -11.11 ps is not sign-off's (+6.9 ps at FF, one corner a
session): the ECO reads its extraction once, without a corner, with both corners loaded, and that
difference was not read further. Its hold repair therefore works on endpoints that sign-off may not
count.

The router's first pass over the ECO behaved as eco-3's had (2,329,994 violations at 70% of the
pass on r6, closure-4), although this change was a tenth of that one, so the size of the change
does not explain it. A whole route of the block from scratch began at 31,086 violations (route-6).
The cause inside the router was not read further. The ECO now removes every signal wire after
incremental global routing and routes the block again from its guides (``ECO_REROUTE_ALL``, commit
``75330fe``), which costs a detailed route of the whole block.

3. Clock ports and bank gates
=============================

The own transition check on r8b (``make check-transitions`` on r8bpre) found 43 clock pins over
45 ps at SS with the routed extraction. A listing of every clock pin over 40 ps (a scratch script
on the same database and extraction) puts them in three groups:

* The clock port ``clk`` drove the root buffer ``clkbuf_0_clk`` and the delay chain at the top of
  the ungated registers (``delaybuf_70_clk_delay_0``), 104 um apart. The port itself stood at
  45.3 ps behind its driving cell, and the root buffer's input at 69.6 ps.
* Five bank clock gates (``u_bank_array.g_bank[1,3,12,21,25].u_gate.g_x2.u_icg``, ICGx2) each
  drove the two top buffers of their subtree (BUFx24), about 43 um apart: 51 to 68 ps.
* Leaf and delay buffers above 45 ps (``clkbuf_leaf_31_clk`` and its loads up to 58.7 ps, the
  write queue's input subtree up to 54.7 ps), which the ECO's buffer mend already covers.

The buffer mend covers only nets that a buffer drives. New ``flow/clock_roots.tcl`` mends the
other two: a port net with a load over the limit gets a BUFx12f at the port and, for loads more
than 40 um away (``CLOCK_PORT_REACH``), a second BUFx12f halfway to them; a gate with a load over
the limit becomes ICGx5, the largest gate of the same height and pins. A trial on r8bpre's
database (scratch script, placement estimate for every net, before and after the mend) gave:

=================================  ====================  ====================
Placement estimate, SS             Before the mend       After the mend
=================================  ====================  ====================
Clock pins over 45 ps              19                    2
Worst clock pin                    85.4 ps, root input   47.8 ps, a gate's CLK
Root buffer input                  85.4 ps               23.2 ps
Bank 1 gate output                 (routed: 67.6 ps)     36.8 ps
Registers under the root, mean     419.2 ps (10,195)     424.3 ps
Ungated registers, mean            410.8 ps (41)         403.5 ps
Setup / hold, whole block          -33.89 / +13.17 ps    -33.79 / +13.18 ps
=================================  ====================  ====================

A buffer at the port alone left the root buffer's input at 56.5 ps (the wire of about 100 um to
it), hence the repeater. The 41 ungated registers move 12.4 ps further from the rest; the block's
worst setup and hold did not move. The mend runs in the ECO ahead of the buffer mend.

4. Where the clock-layer shapes lie
===================================

The own check of clock layers (``make check-clock-layers``) lists only the first twenty of the
689 shapes that it finds on r8b. A scratch copy of it that lists them all, run on r8bpre's
database, sorts them as follows.

=================================  ==========================================================
Shapes outside M5 to M7 (r8bpre)   Count
=================================  ==========================================================
Wire shapes                        305, 374 um in all: 132 under 1 um, 147 of 1 to 3 um, 24
                                   of 3 to 10 um, 2 over 10 um (11.7 um on M3, 10.4 um on M4)
By layer                           213 on M4, 59 on M3, 33 on M2
Vias                               384
Nets with a shape outside          233 of the 1,053 nets above the leaf level
=================================  ==========================================================

They are short detours of the detailed router off the M5 guides of global routing, away from the
pins that the check allows for, not clock trunks routed low. The global router keeps clock nets on
M5 and above (``MIN_CLK_ROUTING_LAYER``); the flow gives the detailed router no such bound. The ECO
of this pass routes the block again from the same guides and does not change that.

5. Second ECO on r8b (eco-5)
============================

The second ECO ran from commit ``75330fe`` on route-6's database (fourteen threads, 23:58 to
02:57 for the stage, final report and GDS 8 minutes more). Slack figures in the table are the
flow's, with both corners loaded and the routed extraction read once.

=================================  ==========================================================
Step of eco-5                      Result
=================================  ==========================================================
Before repair                      setup -68.62 ps (TNS -616.7 ps), hold -11.11 ps
Clock port and gate mend           one port buffer with its repeater; five bank gates ICGx5
Clock buffer mend                  26 buffers (11 split), then 6 (1 split), then none
Design repair, 10% margin          398 slew violations, 286 buffers in 319 nets, 162 resized;
                                   setup then -86.64 ps, hold -14.37 ps
Setup repair, 10 ps margin         153 endpoints, 81 buffers, 762 resized of which 519 Vt
                                   swaps (253 s); setup +14.30 ps
Hold repair, 5 ps margin           79 endpoints, 12 buffers (82 s)
Legalisation                       854 cells moved, 119,349 locked, at most 31.2 um
Nets changed                       1,787; then every one of 117,857 signal wires removed
Pin access                         11.9 min
Detailed routing                   0 violations in six passes (32,251; 5,633; 4,672; 146; 6;
                                   0), 2 h 26 min, 40.7 GB peak; 950,996 um, 1,352,564 vias
After routing, flow's view         setup -44.27 ps (TNS -98.0 ps), hold -88.84 ps (TNS
                                   -7,627 ps)
=================================  ==========================================================

The router converged as route-6 had, in the same number of passes, so the whole-block route of
the ECO works and costs about as much as detailed routing from global routing. Timing did not
hold. A scratch timing session with the FF corner alone and the ECO's extraction read hold at
-61.8 ps on ``u_write_queue.stage_data[134]`` (input ``noc_wdata_data[134]``), and every miss
lies under the write queue's input subtree: its clock path runs through
``clkbuf_2_3__f_u_write_queue_input_clk_split`` (72.3 ps at FF) and
``clkbuf_leaf_19_u_write_queue.input_clk`` (63.7 ps), and reaches the registers at 411.5 ps
against 244.6 ps for the launching bank register. The wires of that subtree's nets, summed by
layer on the two databases (scratch script on ``6_final.odb``):

=============================================  =========================  =========================
Net driven by                                  route-6 (r8bpre)           eco-5
=============================================  =========================  =========================
clkbuf_2_3__f_u_write_queue_input_clk_split    M5 23.7, M6 66.2, M7 12.2  M2 45.2, M3 73.3, M4 9.7,
                                               um, 4 loads                M6 15.4 um, 5 loads
clkbuf_1_1_0_u_write_queue.input_clk           BUFx12f at x 47.6 um       BUFx24 at x 30.8 um
clkbuf_2_1_0_clk                               BUFx12f                    BUFx24, moved
=============================================  =========================  =========================

The buffer mend had upsized and moved the subtree's upper buffers and changed the split
buffer's net, and incremental global routing, which ran in the ECO's session without the flow's
layer settings, gave that clock net guides on M2 and M3. The ECO now sources those settings
before its global routing, and its clock mends are off (``ECO_CLOCK_MEND``, commit
``a748ba8``) until a routed run has judged them; the clock transitions stay open meanwhile.

6. Sign-off of eco-5 (signoff-5)
================================

eco-5's database (variant ``base``, built at ``75330fe``) was judged by ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit ``a748ba8``, which changes only the ECO, not
eco-5's stages. The run was stopped after 35.7 minutes, before its clock, routing and record
checks, to leave the memory to eco-6's router (section 7); the project's own checks after it did
not start, and ``make check-transitions`` ran alone. No ``runs/signoff.csv`` was written. Its main
lines::

    OPEN  slack        35 of 42 items passed
                       fail setup/func/SS: -0.044269 ns, u_refresh.g_bank[13].limit to
                       u_request_queue.recent_command[11]; 5 of 32592 endpoints miss
                       fail hold/func/SS: -0.056849 ns, scan_en to
                       u_write_queue.stage_data[182]/SE; 20 of 32222 endpoints miss
                       fail hold/func/FF: -0.061834 ns, noc_wdata_data[134] to
                       u_write_queue.stage_data[134]/D; 94 of 32222 endpoints miss
    OPEN  electrical   fail slew/func/SS: 179 pins over; worst wire85375/A 0.3688 ns
    FAIL  lvs          fail gds/wires: 6 wires, vias or pins of the database are missing from
                       the GDS, all on M2
    FAIL  drc          fail rule/V1.M2.EN.2: 24150; rule/M3.S.6: 1774; rule/M2.S.6: 362;
                       rule/V1.S.3: 6; rule/M4.S.2: 2; gds/wires: 6
    PASS  placement, size, design, structure, grid, bench, coverage, crossings, macros,
          parasitics, corners, equiv, power, gatesim, ir, mutants

=============================  ===========================  ===========================
Class                          signoff-4 (r8b, no ECO)      signoff-5 (eco-5)
=============================  ===========================  ===========================
Setup at SS, func              -68.6 ps (34)                -44.3 ps (5)
Hold at SS / TT / FF, func     +15.0 / +17.9 / +6.9 ps      -56.8 / -50.5 / -61.8 ps
Hold endpoints missed, func    none                         20 / 24 / 94
Hold at SS / TT / FF, shift    met                          -32.2 / -39.9 / -61.8 ps
Data slew at SS / TT / FF      265 / 10 / 2 pins, 133.1 ps  179 / 60 / 42 pins, 368.8 ps
Clock transition at SS (own)   69.6 ps at the root buffer   126.0 ps at the write queue's
                                                            split buffer
DRC, LVS                       pass, pass                   fail, fail
IR drop, power                 pass                         pass
=============================  ===========================  ===========================

The ECO took setup from 34 to 5 endpoints and its worst from -68.6 to -44.3 ps, but it broke
hold under the write queue's input subtree (section 5), and its own repair buffers carry the
worst data slew (``wire85375``, 368.8 ps), so nets that it changed were routed far from what its
repair saw. Incremental global routing without the flow's layer settings explains the clock
nets (section 5); the routes of the data nets were not read.

The clock-gate enables (second review, case S4) meet setup at SS on both routed runs: the read
buffer's unit gate at +51.7 ps (signoff-4) and +49.5 ps (signoff-5), and on eco-5 every gate
enable, worst +31.5 ps at ``_151416_/ENA`` (``sta.tsv`` of the func SS run of each). signoff-4's
only enable miss was a column gate clone at -33.2 ps, one of its 34 setup misses, which the ECO
repaired. The item ``bank_gate_enable_timing`` is therefore closed and left the pending list.

The DRC classes are new: none of them was in signoff-4 or in a stock block. At the first marker
of V1.M2.EN.2, (52.27, 183.91) um, net ``_038933_`` leaves a pin of ``_105117_`` (OA33x2) by a
stack of VIA12 and VIA23 to M3. Route-6 has the same stack there, with an M2 patch of the router
around the cut (``RECT ( -23 -9 0 9 )`` in r8bpre's ``6_final.def``); eco-5's DEF has no patch
on that net, and none at all in its nets, against 224,512 in r8bpre's. A scratch session that
read r8bpre's database, ran ``extract_parasitics`` and wrote the DEF again left 0 of them: the
extraction rewrites every wire of the database it runs on and drops the router's patches, and
eco-5 wrote its database after its closing extraction. The missing patches are the cause of the
V1 enclosure markers as far as the first marker shows; the corner-spacing classes lie where the
patches would have been filled and were not read one by one. The six M2 wires that the GDS lacks
are where KLayout's DEF reader joined paths with short end segments (six warnings in
``6_1_merge.log``), which the patches had lengthened on route-6.

The same extraction ran at the start of every ECO, before its repair, on the routed wires that an
ECO keeps: eco-3's and eco-4's routers then met wires without patches at every cell pin, which
would explain their first passes of two million violations. The ECO now extracts in a session of
its own (``flow/eco_extract.tcl``), writes its database before its closing extraction, and
routes only the changed nets again (commit ``c56dab7``).

7. Third and fourth ECO on r8b (eco-6, eco-7)
=============================================

eco-6 ran the ECO of commit ``a748ba8`` on route-6's database in a variant of its own (``d``,
with r8b's stages through detailed routing, whose content digests ``make`` found unchanged): no
clock mend, the flow's layer settings given to incremental global routing, every signal wire
routed again. Its repair took setup from -68.61 to +11.09 ps in the flow's view (290 slew
buffers, 405 resized of which 282 Vt swaps) and put 54 hold buffers on 65 endpoints. It was
stopped in its router's first pass once the patch finding above showed that its database would
lose the router's patches as eco-5's had.

eco-7 runs the ECO of commit ``c56dab7`` in the same variant: extraction in its own session, no
clock mend, the flow's layer settings, only the changed nets routed again. Its repair matched
eco-6's (setup +11.09 ps in the flow's view, 54 hold buffers), 1,307 nets changed and 963 wires
were removed. When this pass landed its router's first pass stood at 3,726 violations at 30%
(36.7 GB), against 1,778,700 for eco-4 at the same point with the same kind of change and 6,987
for eco-5, which routed the whole block: the kept wires with their patches no longer meet the
router as violations. Its end, timing, DRC and LVS are judged in the next pass.
