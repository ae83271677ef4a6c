..
   ----------------------------------------------------------------------
   closure-11.rst            closure pass 11: r10 routed, buffer chains
   ----------------------------------------------------------------------

==========================================================
Closure pass 11: the mended RTL routed, and buffer chains
==========================================================

r10 is the layout of the RTL with the four mends of closure pass 10 (``53e364b``). Its stages
through global routing ran in that pass and stayed in the build cache; this pass ran detailed
routing and the ECO rounds on it. Every figure below names its run. Slack is at SS with the aged
derate, as in runs.rst; the flow's figures are read with both corners loaded.

1. Detailed routing and the first ECO round
===========================================

``make eco`` at ``b45d4bd`` (14:20 to 16:18), fourteen threads.

=================================  ==========================================================
Step                               Result
=================================  ==========================================================
Detailed routing (route-r10)       0 violations after 31,389; 5,386; 4,313; 87; 8; 8
                                   (passes 0 to 6), 965,087 um, 1 h 7 min, 38.9 GB peak
First ECO round (eco-14), before   setup -54.79 ps (TNS -126.5 ps), hold -0.42 ps
repair
Design repair, 10% margin          319 slew violations, 231 buffers in 250 nets, 138 resized
                                   (41 s); setup -60.91 ps
Setup repair, 10 ps margin         130 endpoints, 107 buffers, 732 resized of which 546 Vt
                                   swaps, pins swapped on 110 (132 s); setup -41.08 ps, short
                                   of its margin (RSZ-0062); over a thousand moves it stayed
                                   between -33.6 and -41.7 ps at
                                   ``u_request_queue.recent_command[1]``
Hold repair, 5 ps margin           23 endpoints, 22 buffers (12 s)
Nets changed                       1,612, 1,250 wires removed; 120,095 cells locked
Detailed routing of the round      0 violations after 12,602; 862; 462; 2 (passes 0 to 4)
After routing, flow's view         setup -46.93 ps (TNS -187.2 ps), hold +2.35 ps
ECO stage in all                   53 min (15:25 to 16:18)
=================================  ==========================================================

Detailed routing took 1 h 7 min, against 2 h 3 min for route-6 (r8b), and the round 53 min
against 1 h 42 min for eco-7: the router's first pass met 31,389 violations here.

2. The failing paths of eco-14
==============================

A scratch timing session on eco-14's database and its SPEF (the flow's constraints, both corners
loaded, a scratch script outside the repository) gave the same worst slack as the flow, -46.9 ps,
and twelve failing endpoints of ``clk``: seven ``u_request_queue.recent_command`` bits, one
``u_row_scheduler.recent_activate`` bit, ``activate_ready[19]``, ``autoprecharge_ready[3]`` and
the two DFI column auto-precharge slots. All are ends of the pick loop of the Specification,
section 5.1, as on every layout before.

The worst path (``last_close_bank[2]`` to ``recent_command[1]``) has 1,190 ps of data delay, of
which 502 ps are buffers (22 of them), and it launches 69 ps after it captures: the row
scheduler's register reads 458.8 ps of clock latency and the request queue's 389.7 ps. At its
end, nine buffers in series (``wire80484`` to ``wire80491``, 174 ps) join an AOI221 to the flop
20.7 um away, along 61.2 um that run out to x = 16 um and back. A listing of the failing paths
found such a chain on every one:

==================================================  =====  ======  ========  ========
Failing endpoint the chain lies on                  Cells  Delay   Apart     Along
==================================================  =====  ======  ========  ========
``recent_command[1]`` (chain ends at its D)         9      174 ps  20.7 um   61.2 um
``recent_command[2]`` (chain ends at its D)         5      120 ps  25.9 um   36.1 um
``recent_command[8]``                               4      114 ps  68.1 um   217.7 um
``recent_command[5]``                               4      109 ps  48.2 um   108.6 um
``dfi_col_autopre_p1``                              3      92 ps   62.5 um   68.8 um
``recent_command[0]`` (chain ends at its D)         3      78 ps   22.0 um   22.4 um
``autoprecharge_ready[3]`` (chain ends at its D)    2      50 ps   17.0 um   23.3 um
==================================================  =====  ======  ========  ========

"Apart" is the Manhattan distance from the chain's head driver to its end load, "along" the
distance through its cells.

The chains came from design repair at global routing: ``wire80484`` to ``wire80491`` are in
grt-r10's database and not in cts-r10's (a scratch read of the stage databases). Legalisation
and detailed routing left them, and no repair of the flow takes a buffer out: the ECO rounds run
setup repair with ``-skip_buffer_removal``, since the resizer's buffer removal stopped
incremental global routing (GRT-0703, r6). Two more kinds of waste stand on the same paths. From
``last_close_bank[2]`` to ``recent_command[5]`` the launching clock pin reads 458.8 ps of
latency and the capturing one 349.2 ps, so on the pick loop the request queue's clock comes up
to 110 ps early against the row scheduler's. And HB
delay cells stand on setup paths: ``place44947``, a BUFx2 up to routing, is an HB2xp67 in
eco-14's database (42.4 ps), and ``wire84741``, an HB2xp67 added by eco-14, gives 57.6 ps; in
that round HB cells are free only to its hold repair. The same scratch read counted HB cells in
the stage databases: 606 after placement, 3,244 after the tree, 14,238 after global routing and
routing, 14,205 after eco-14.

3. Taking the chains out
========================

``flow/buffer_chains.tcl`` (commit ``f27e2fe``) takes out each chain of at least two buffers in
series, each driving one input pin and no port, on a setup path of ``clk`` with less than the
round's setup margin of slack, whose head driver and end load stand at most 80 um apart. It
connects the end load to the head net and deletes the chain's cells and inner nets with the
timer's netlist edits, not with the resizer's buffer removal. The third ECO round runs it before
design repair and reads the head nets on the placement estimate, so that design repair buffers
them again at their real length (``flow/eco3.tcl``, ``flow/eco3.mk``).

A scratch session on eco-14's database and SPEF ran the procedure and then the round's repairs:

=================================  ==========================================================
Step of the trial                  Result
=================================  ==========================================================
Chains taken out                   22 (64 buffers, 2 to 9 a chain, 15.5 to 68.1 um apart);
                                   two chains 120.1 and 164.5 um long were left
After taking them out              setup -27.28 ps (TNS -36.2 ps), hold +2.35 ps
Design repair, 10% margin          82 buffers in 71 nets; setup -37.68 ps (TNS -125.4 ps)
Setup repair, 20 ps margin         151 endpoints, 44 buffers, 484 resized (365 Vt swaps);
                                   setup +20.39 ps, TNS 0
=================================  ==========================================================

eco-14's own setup repair ended at -41.08 ps on the same database, and the second round's (below)
at -14.33 ps with a 30 ps margin. The trial neither legalised nor routed; the third round does
both.
