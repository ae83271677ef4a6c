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
