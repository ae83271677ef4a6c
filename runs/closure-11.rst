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

4. The second ECO round (eco-15)
================================

``make eco2`` at ``b45d4bd`` (16:33 to 17:27), the flow's second round unchanged
(``flow/eco2.mk``): clock port and gate mend, setup margin 30 ps.

=================================  ==========================================================
Step of eco-15                     Result
=================================  ==========================================================
Before repair                      setup -46.93 ps (TNS -187.2 ps), hold +2.35 ps
Port and gate mend at 50 ps        nothing over (``Clock ports buffered: 0, clock gates
                                   upsized: 0``)
Design repair, 10% margin          78 slew violations, 34 buffers in 55 nets, 43 resized
                                   (36 s)
Setup repair, 30 ps margin         257 endpoints, 137 buffers, 1,508 resized of which 1,071
                                   Vt swaps, pins swapped on 205, 5 clones (248 s); setup
                                   -14.33 ps, short of its margin (RSZ-0062), stalled at
                                   ``recent_command[1]``
Hold repair, 5 ps margin           3 endpoints, 3 buffers (14 s)
Nets changed                       1,389, 1,210 wires removed; 120,435 cells locked
Detailed routing                   0 violations after 12,000; 634; 303; 16 (passes 0 to 4)
After routing, flow's view         setup -35.47 ps (TNS -50.5 ps), hold +5.72 ps
=================================  ==========================================================

Routing cost the round's worst paths 21 ps against its repair's estimate.

5. The third ECO round with the chains taken out (eco-16)
=========================================================

``make final`` at ``f27e2fe`` (from 17:27), whose third round runs ``flow/eco3.tcl`` with the
chains taken out. The round extracts with sign-off's via resistances, so its "before repair"
figures read eco-15's database anew.

=================================  ==========================================================
Step of eco-16                     Result
=================================  ==========================================================
Before repair                      setup -35.47 ps (TNS -50.5 ps), hold +5.72 ps, 45 slew
                                   violations
Output port buffers                14 ``noc_rsp_data`` and ``noc_rsp_valid`` buffers made
                                   BUFx6f and moved 28.8 to 57.4 um to their ports
Buffer chains                      8 taken out (35 buffers), among them the nine-buffer chain
                                   to ``recent_command[1]`` and those to ``[0]``, ``[2]`` and
                                   ``[5]``; one chain of 120.1 um left
Design repair, 10% margin          67 slew violations, 68 buffers in 59 nets, 28 resized;
                                   setup +1.42 ps, TNS 0
Setup repair, 20 ps margin         46 endpoints, 34 buffers, 244 resized (193 Vt swaps), pins
                                   swapped on 78, 1 clone (111 s); short of its margin
Hold repair, 5 ps margin           nothing to repair (8 s)
Second design repair               19 slew violations, 6 buffers in 17 nets, 11 resized
After legalisation, changed nets   setup +16.80 ps (TNS 0), hold -4.39 ps (TNS -4.8 ps), one
on the estimate                    slew violation
Nets changed                       503, 389 wires removed; 120,867 cells locked
=================================  ==========================================================

Between the setup repair and legalisation the round's own reports read -49.1 ps (TNS -704 ps,
47 slew violations) and then -18.9 ps. The round sets the parasitics of every changed net anew
(on the estimate) only after legalisation, where it read +16.80 ps; how the repair's
intermediate state came to read -49.1 ps was not looked into, and the routed result below is
what counts.

=================================  ==========================================================
Step of eco-16, continued          Result
=================================  ==========================================================
Detailed routing                   0 violations after 4,429; 233; 114; 1 (passes 0 to 4)
After routing, extracted with via  setup -18.60 ps (TNS -108.5 ps), hold +5.79 ps, 28 slew
resistance                         violations; the moved port buffers' ports 13.9 to 18.7 ps
ECO stage in all                   51 min with its extraction (17:27 to 18:18)
=================================  ==========================================================

Routing cost the round 35 ps against its estimate after legalisation (+16.80 ps), more than the
second round's 21 ps.

6. The failing paths of eco-16
==============================

The same scratch listing on eco-16's database and SPEF found ten failing endpoints, all of them
``recent_command`` bits (-18.6 to -0.8 ps), and one buffer chain left on them (two buffers,
59.6 um apart, on the path to ``recent_command[4]``). The chains are gone; what remains is the
clock and delay cells:

* The worst path, ``u_request_queue.entry_bank[21]`` to ``recent_command[9]``, stays inside the
  request queue, yet launches at 459.5 ps of clock latency and captures at 387.7 ps: 72 ps of
  skew between registers of one module, against the 30 ps that the plan allows between gated
  subtrees.
* Three HB2xp67 delay cells on it (``place47625``, ``rebuffer85494``, ``rebuffer83271``) give
  137 ps, where BUFx2 cells (20 to 25 ps each on these paths) would give about half of that.
  Their names are those of placement repair and setup repair. HB cells are free to each ECO
  round's hold repair and, by the flow fault listed in closure-7, to global routing's repair
  (the HB count rose from 3,244 after the tree to 14,238 after global routing); which step made
  these three HB cells was not traced.

Both point at the tree: with the queue's registers spread over 70 ps of latency, a cell can
carry a setup path to an early register and a hold path to a late one, and a delay cell put in
for the second costs the first. The next tree
work is to bring the request queue's registers within the plan's skew, so that the ECO's hold
repair no longer slows the pick loop.

7. The fourth ECO round (eco-17)
================================

``make final`` went on into the flow's fourth round (``flow/eco4.tcl``, unchanged) on eco-16's
routed result (18:18 to 19:21).

=================================  ==========================================================
Step of eco-17                     Result
=================================  ==========================================================
Before repair                      setup -18.60 ps (TNS -108.5 ps), hold +7.33 ps, 28 slew
                                   violations
Clock and data mends               2 clock nets with a load pin over 44.5 ps (2 cells added,
                                   moved or resized), 12 data nets buffered
Setup repair, 20 ps margin         62 endpoints, 11 buffers, 200 resized (174 Vt swaps), pins
                                   swapped on 44; short of its margin (RSZ-0062)
Design repair                      16 slew violations, 7 buffers in 14 nets, 6 resized
After legalisation, changed nets   setup +7.67 ps (TNS 0), hold +2.22 ps, 13 slew violations
on the estimate                    (three changed nets repaired again)
Nets changed                       311, 286 wires removed; 120,988 cells locked
Detailed routing                   0 violations after 3,553; 135; 58 (passes 0 to 3)
After routing, extracted with via  setup -36.11 ps (TNS -308.6 ps), hold +7.34 ps, 26 slew
resistance                         violations
=================================  ==========================================================

Routing cost this round 44 ps against its estimate, and the block ends the four rounds at
-36.1 ps in the flow's view: worse than eco-16. The rounds are not converging on this layout:
each reads its changed nets on the placement estimate, repairs to a margin of 20 to 30 ps, and
loses 21 to 44 ps of it once the nets are routed, and the paths it works on are the pick loop's,
whose registers the tree spreads over 70 ps (section 6). The final report and GDS of r10 (stage
``final``) followed. No sign-off run was made on r10: with setup 36 ps short in the flow's view,
it would fail, and the time left in the session did not hold its 48 minutes.

The final report and GDS of r10 took 6 min (``make final`` ran from 17:27 to 19:27, the third
and fourth rounds included). ``make picture-routed`` drew ``runs/routed.png`` from its database.

Own checks on r10's final database (``make -k check-slvt-share check-clock-layers
check-transitions check-power-ratio check-scan-shift CHECKS_DIR=build/checks-r10``, 13 min):

=================================  ==========================================================
Check                              Result on eco-17
=================================  ==========================================================
SLVT share                         pass, 11.0% (13,287 SLVT of 121,100 cells), limit 28%
Scan shift                         pass, nine chains (1,282 or 1,283 flops, and 206)
Clock layers                       fail, 1,121 shapes outside M5 to M7 on 1,149 nets above
                                   the leaf level (815 on eco-13)
Transitions at SS                  fail, clock 70.2 ps at
                                   ``clkbuf_0_u_read_buffer_g_data__0___u_sram_clk_split_split/A``
                                   (limit 45 ps), data 123.1 ps at ``place51775/A`` (limit
                                   75 ps); eco-13 had 58.4 and 74.0 ps
Idle power ratio at TT             fail, 20.54% (2.754 of 13.406 mW of standard cells, SPEF
                                   of the final report), limit 15%; eco-13 had 19.03%
=================================  ==========================================================

8. Where this leaves the mended RTL
===================================

* Routing and the four ECO rounds ran on the mended RTL, each routed to zero violations; the
  flow's view of the result reads setup -36.1 ps at SS (TNS -0.31 ns), hold +7.3 ps and 26 slew
  violations (eco-17). The block is not signed off.
* Taking the buffer chains out (``flow/buffer_chains.tcl``) removed the chains that held up to
  174 ps of a path, and the third round's worst slack went from -35.5 to -18.6 ps routed.
* What is left is in the tree: the request queue's registers span about 70 ps of clock latency
  on the pick loop, and HB delay cells sit on its setup paths. The next work is a tree that keeps
  the queue's registers within the plan's 30 ps, before routing, and ECO repairs whose estimate
  of a changed net is closer to its route than 21 to 44 ps.
* r10's stages to the final report took about 7 hours (synthesis 7 min, floorplan 2 min,
  placement 16 min, tree 19 min, global routing 84 min, detailed routing 67 min, four ECO rounds
  of 53, 54, 51 and 63 min, final report and GDS about 12 min), about 8 with a sign-off run of
  48 min, against the 5 hours a whole build must keep to.
