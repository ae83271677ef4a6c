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

4. ECO without HB buffers, with the clock port mend (eco-8)
===========================================================

eco-8 ran the ECO of commit ``b6bd68b`` on route-6's database in a variant of its own (``e``,
with r8b's stages through detailed routing copied from ``d``, which ``make`` found unchanged by
their content digests): HB cells dont_use until hold repair, and the clock port and bank gate
mend of ``clock_roots.tcl`` (``ECO_CLOCK_ROOTS``) without the buffer mend. Fourteen threads,
07:06 to 09:22 for the stage, final report and GDS 12 minutes more. Slack figures in the table
are the flow's, with both corners loaded.

=================================  ==========================================================
Step of eco-8                      Result
=================================  ==========================================================
Before repair                      setup -68.62 ps (TNS -616.7 ps), hold -11.11 ps
Clock port and gate mend           ``clk``: 69.6 ps at ``clkbuf_0_clk/A``, a BUFx12f at the
                                   port and one halfway to the two loads; five bank gates
                                   (51.1 to 68.1 ps) ICGx2 to ICGx5
Design repair, 10% margin          398 slew violations, 256 buffers in 300 nets, 179 resized
                                   (111 s); setup -68.52 ps
Setup repair, 10 ps margin         101 endpoints, 67 buffers, 477 resized of which 303 Vt
                                   swaps, pins swapped on 60 (178 s); setup +10.79 ps
Hold repair, 5 ps margin           68 endpoints, 54 buffers (68 s)
Nets changed                       1,514, 1,134 wires removed; 119,415 cells locked
Detailed routing                   0 violations after 11,960; 868; 524; 26 (passes 0 to 3),
                                   1 h 39 min with pin access, 40.9 GB peak
After routing, flow's view         setup -20.17 ps (TNS -39.3 ps), hold -7.49 ps
=================================  ==========================================================

A scratch timing session at SS alone on eco-8's final database and SPEF (sign-off's constraints
and derived kit, a scratch script outside the repository) read setup -20.2 ps on three
endpoints (``u_request_queue.recent_command[11]``, ``[10]`` and ``[8]``), hold +12.6 ps, and 76
pins over the slew limit, worst 169.1 ps at ``u_write_queue.dfi_wrdata[122]/SI`` behind a scan
hold delay cell of global routing (``grt_placed_scan_hold_172472381``, HB), the rest 106.8 ps
and below. The clock port net, now buffered at the port, has 20.7 ps at the port and 15.9 ps out
of its buffer. The repair against the placement estimate of its changed nets lost 31 ps on the
worst paths once they were routed, three times the 10 ps margin.

``make check-transitions FLOW_VARIANT=e CHECKS_DIR=build/checks-e1`` on eco-8's first round:
clock 59.7 ps at ``clkload212/A`` (a dummy load of the tree builder on
``clknet_4_8_0_column_clk``), data 169.0 ps. A scratch listing of every clock pin over 45 ps at
SS found 28, on nets that tree buffers drive: the column clock's level-4 net, ``clk``'s leaf 31
and level-3 nets, the write queue's input subtree, a read buffer skid leaf and the write queue's
output gate clone (45.4 to 59.7 ps). The clock port net that held the worst pin on eco-7 (71.4
ps) now stands at 20.7 ps, and no bank gate output is over. The buffer mend that would take the
28 (``clock_leaves.tcl``) stays off in the ECO: on eco-5 it moved tree buffers whose nets were
then routed on M2 and M3 and broke hold, and with the layer fault since fixed it has not been
judged routed.

5. Second ECO round (eco-9)
===========================

The ECO's repair against the placement estimate had lost 31 ps on eco-8's routed paths, and the
first round's routed result left slews over the limit on nets that it had not changed. A second
round of the same script on the first round's routed result (a new stage, ``eco2``, commit
``3aacf86``, settings in ``flow/eco2.mk``) takes the residue with a setup margin of 30 ps, the
loss measured on eco-8.

Its first try, with a 20% slew margin and the clock mends off, was stopped before routing: design
repair found 1,218 violations against the 20% margin and put 991 buffers on 894 nets, which took
setup from -20.17 to -38.83 ps, and setup repair then ended at -53.24 ps, worse than it began.
The log shows why: ``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` With
no clock mend, eco.tcl reads the routed extraction and never sets the placement estimate, so
every net that the repair changes is timed with no wire at all, and the repair judges its moves
on nets that look free. eco-7's log has the same warning three times (design, setup and hold
repair), which joins the HB buffers as a cause of its -160.8 ps; eco-8's first round, whose
clock port mend sets the estimate before reading the extraction back, has none.

The second try runs that branch with a threshold of 50 ps, over every port and gate output of
eco-8 (worst 45.5 ps), so that it mends nothing and sets the estimate, and goes back to the 10%
slew margin of the first round. eco.tcl itself is to set the estimate in every branch at its
next change; changing it now would run the first round again (2 h 15 min).

The second try (eco-9) ran at commit ``965f283`` from 09:59 to 11:55 (fourteen threads); final
report and GDS followed. Slack figures in the table are the flow's, with both corners loaded.

=================================  ==========================================================
Step of eco-9                      Result
=================================  ==========================================================
Before repair                      setup -20.17 ps, hold -7.49 ps
Port and gate mend at 50 ps        nothing over (``Clock ports buffered: 0, clock gates
                                   upsized: 0``), placement estimate set; no EST-0027 in the
                                   log
Design repair, 10% margin          107 slew violations, 58 buffers in 94 nets, 28 resized
                                   (72 s); setup -27.75 ps
Setup repair, 30 ps margin         130 endpoints, 49 buffers, 1,775 resized of which 1,561 Vt
                                   swaps, pins swapped on 83 (333 s); setup +2.22 ps, short of
                                   its margin (RSZ-0062)
Hold repair, 5 ps margin           28 endpoints, 4 buffers (33 s)
Nets changed                       918, 783 wires removed; 119,898 cells locked
Detailed routing                   0 violations after 16,460; 1,151; 608; 33 (passes 0 to 3),
                                   1 h 24 min with pin access, 41.0 GB peak
After routing, flow's view         setup +12.16 ps (TNS 0), hold +2.02 ps (TNS 0)
=================================  ==========================================================

Routed, setup came out 10 ps better than the repair's own estimate, where eco-8's first round
had come out 31 ps worse: with the estimate set, the repair judged its changed nets by a wire of
their length, which eco-7's and the first try's had not. A scratch timing session at SS on the
routed result (``6_1_fill.odb`` with its SPEF) read setup +12.16 ps, hold +9.27 ps, and 59 pins
over the data slew limit, worst 153.6 ps at ``hold68517/A``. Those 59 pins lie on the nets of ten
drivers, nine of them HB delay cells of hold repair (``hold85687`` of this round, two more
``hold`` cells, five scan hold cells of global routing and one port hold cell) and one
``load_slew`` buffer: a weak delay cell driving a long routed net. The ECO repairs slew before
hold, and the HB cells are dont_use for its design repair, so nothing buffers the outputs of the
hold cells; the next round is to repair slew once more after hold repair, which can only buffer
those outputs with BUF cells.

6. Sign-off of eco-9 (signoff-7)
================================

``signoff run signoff/butterwort_mc.toml -D variant=e -j 10 --out build/signoff-e`` at commit
``747a1d0`` (the flow of eco-9; the pending row of slack removed ahead of the run), 12:05 to
12:54, beside the own checks and the views. Verdict::

    SIGNOFF OPEN butterwort_mc (not signed off): 27 passed; open: electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ===========================  ===========================
Class                          signoff-6 (eco-7)            signoff-7 (eco-9)
=============================  ===========================  ===========================
Setup at SS / TT / FF, func    -160.8 (73) / +194.9 /       +12.2 / +234.4 / +303.7 ps
                               +296.2 ps
Output setup at SS             -24.2 ps (2)                 +80.8 ps
Hold at SS / TT / FF, both     +18.8 / +19.5 / +11.5 ps     +9.3 / +19.5 / +11.5 ps
modes
Data slew at SS / TT / FF      677 / 365 / 160 pins,        59 / 15 / 7 pins,
                               286.9 ps                     153.6 ps at ``hold68517/A``
Port skew, clk, SS / TT / FF   52.1 / 44.3 / 40.7 ps        42.6 / 38.6 / 37.5 ps
Mean insertion delay, clk, SS  413.6 ps                     413.4 ps
Register clock slew at TT      44.6 ps                      44.4 ps
IR drop, VDD / VSS             1.37% / n/a                  1.38% / 1.37%
DRC, LVS, routing              pass                         pass
Placed cells                   120,096                      120,267
=============================  ===========================  ===========================

Setup and hold are met at every corner in both modes: slack passes all 42 items. The worst setup
path at SS is now ``u_core_reset_sync.sync_reset_n`` to the row gate's enable
(``u_row_gate.g_x4.u_icg/ENA``, +12.2 ps), and every clock-gate enable meets setup. The data
slew misses are the ten drivers of section 5. The record stays open: this run does not close,
so ``--record`` was not given.

``make -k checks FLOW_VARIANT=e CHECKS_DIR=build/checks-e``: SLVT share 10.2% (pass); clock
layers 777 shapes outside M5 to M7 on 1,055 nets above the leaf level (fail; 689 on r8b, the
ECO's new and rerouted clock nets add the rest); transitions at SS: clock 59.7 ps at
``clkload212/A``, data 153.6 ps (fail); scan shift, all nine chains (pass, after the ICGx5 model
was added to ``models/asap7_icg.sv``: the first try failed to build, since the gate mend put the
first ICGx5 cells in the netlist); power ratio 19.03% (2.515 of 13.218 mW at TT, fail against
15%); gate checks and turnaround pass.

``make views check-views check-views-negative FLOW_VARIANT=e`` (views-3): every view written
and read back, 1,337 ports in each timing model, 1,293 with arcs, no unannotated driver in any
SPEF; the damaged LEF and SPEF fail as they must.

7. What is left
===============

* Data slew (sign-off's electrical check): signoff-7's 59 pins at SS (``max_slew.rpt`` of func
  SS) are 43 data pins behind the drivers of section 5, 10 register and gate clock pins on leaf
  nets of the tree (45.2 to 51.7 ps against the 45 ps of the kit's clock pins), and 6
  ``noc_rsp_data`` output ports (76.1 to 102.2 ps). A scratch session at SS on eco-9 (HB cells
  dont_use, placement estimate set, routed SPEF read back) ran ``repair_design`` with a 10%
  margin: 76 violations, 35 buffers in 74 nets, 13 resized; the data pins behind the HB cells
  were cleared on the estimate, the ports and clock pins were not, and setup fell to -6.4 ps and
  hold to -5.7 ps. A third ECO round is therefore to repair slew after hold repair and then setup
  and hold once more, the clock pins need the buffer mend, and the port nets their own look;
  about two hours with its router.
* eco.tcl is to set the placement estimate in every branch (section 5); the second round reaches
  it through the port mend's branch with a threshold over every pin.
* The global-route stage also lets design and setup repair take HB cells (934 HB buffers on
  r8b); keeping them out there rebuilds global and detailed routing.
* Clock transitions (own check): 29 pins over 45 ps at SS on tree buffer nets on eco-9 (28 on
  eco-8, worst 59.7 ps on both, scratch listings);
  the buffer mend stays off in the ECO until a routed run judges it.
* Clock layers (own check): 777 shapes; the detailed router leaves the M5 guides near pins.
* Idle power (own check): 19.03% against 15%; needs the next tree (balance delay cells and the
  tree builder's delay buffers are always on).
* Build time: about 10 hours for a whole build with two ECO rounds, against 5.
