..
   ----------------------------------------------------------------------
   closure-7.rst             seventh closure pass, the ECO without delay cells as buffers
   ----------------------------------------------------------------------

=====================================================================
Closure pass 7: the ECO's end on r8b, and delay cells used as buffers
=====================================================================

This pass judges eco-7 (the ECO of commit ``c56dab7`` on r8b's routed database, variant ``d``),
reads the cause of its setup and slew misses, and runs the ECO again without that cause. Figures
are at SS with the aged derate unless a line says otherwise.

1. eco-7's end
==============

eco-7 routed only the nets that its repair had changed (1,307 nets, 963 wires removed) on wires
that kept the router's patch shapes, since its extraction ran in a session of its own.

=================================  ==========================================================
Step of eco-7                      Result
=================================  ==========================================================
Before repair, flow's view         setup -68.62 ps (TNS -616.7 ps), hold -11.11 ps
Design repair, 10% margin          402 slew violations found
Setup repair, 10 ps margin         102 endpoints; setup +11.09 ps before routing (106 s)
Hold repair, 5 ps margin           65 endpoints, 54 buffers (38 s)
Detailed routing                   0 violations after 10,055; 625; 334; 8; 1; 1 (passes 0 to 5),
                                   1 h 21 min with pin access, 41.3 GB peak
ECO stage in all                   1 h 42 min (03:50 to 05:32), final report and GDS 9 min
After routing, flow's view         setup -160.84 ps (TNS -5,609 ps), hold +5.16 ps
=================================  ==========================================================

The router's first pass (10,055 violations against 1,778,700 for eco-4 and 32,251 for eco-5's
whole-block route) confirms the patch finding of closure pass 6.

2. Sign-off of eco-7 (signoff-6)
================================

``signoff run signoff/butterwort_mc.toml -D variant=d -j 12 --out build/signoff-d`` at commit
``9c74e1b`` (eco-7's flow, records only after it), 36 minutes. Its verdict was SIGNOFF FAIL
only because the pending rows of DRC and LVS had nothing left to hold ("nothing fails under the
pending row: remove the row"); those rows are removed in this pass with signoff-6 as their run.

=============================  ===========================  ===========================
Class                          signoff-4 (r8b, no ECO)      signoff-6 (eco-7)
=============================  ===========================  ===========================
Setup at SS, func              -68.6 ps (34)                -160.8 ps (73), TNS -5.60 ns
Output setup at SS, func       met                          -24.2 ps (2, dfi_wrdata)
Setup at TT / FF               met                          +218.9 / +296.2 ps
Hold at SS / TT / FF, func     +15.0 / +17.9 / +6.9 ps      +18.8 / +19.5 / +11.5 ps
Hold, shift                    met                          met (same worst paths)
Data slew at SS / TT / FF      265 / 10 / 2 pins, 133.1 ps  677 / 365 / 160 pins, 286.9 ps
DRC, LVS                       pass, pass                   pass, pass
Routing, clocks, IR, power     pass                         pass
=============================  ===========================  ===========================

``make -k checks FLOW_VARIANT=d CHECKS_DIR=build/checks-d`` on eco-7's database: SLVT share
8.9% (pass); clock layers 689 shapes outside M5 to M7 (fail, as r8b); transitions: clock
71.4 ps at ``clkbuf_0_clk/A``, data 286.9 ps at ``place48743/A`` (fail).

3. Delay cells as repair buffers
================================

The worst setup path (``u_request_queue.entry_bank[21]`` to ``u_request_queue.capped[2]``,
-160.8 ps) runs through two buffers of the ECO's design repair that are HB1xp67 delay cells:
``wire85205`` (135.2 ps, 280.5 ps of slew into 14.7 fF) and ``wire85291`` (81.8 ps): 217 ps of
the path, where the BUFx3 and BUFx5 buffers of the same path take 41 to 52 ps each. The repair chose them because the
HB cells are free in the flow after synthesis, for hold repair (the platform bars every ``*xp*``
cell, HB included, and the project frees HB on purpose), and nothing kept them out of design and
setup repair.

Counted in the final netlists (``6_final.v``), HB cells named as design-repair buffers
(``wire*`` and ``load_slew*``):

=====================================  ============  ============
HB instances by name                   r8bpre        eco-7
=====================================  ============  ============
``wire*``                              428           634
``load_slew*``                         506           531
``input*`` (port buffers, HB3xp67)     378           376
New in the ECO (``wire*``, ``load_slew*``)  n/a      249
=====================================  ============  ============

Of the 218 driver pins over the slew limit at SS in signoff-6, 200 are HB cells (189 HB1xp67),
and 199 of those are buffers that eco-7 added; only one stood in r8bpre. Design repair sized
these buffers on the placement estimate of their new nets, where the weak cell looked enough;
routed, the nets are longer and the cells cannot drive them.

The ECO now keeps every HB cell dont_use through design and setup repair and frees them only for
hold repair (``flow/eco.tcl``). The global-route stage has the same fault (934 HB design-repair
buffers in r8bpre), but changing it would rebuild global and detailed routing (about 3 h 45 min)
before any ECO; the ECO's setup repair may resize those on failing paths to BUF cells, since an
HB cell's equivalents are the buffers once HB is dont_use.
