..
   ----------------------------------------------------------------------
   closure-13.rst            closure pass 13: r11's ECO, threshold swaps, r12
   ----------------------------------------------------------------------

=============================================================
Closure pass 13: r11's first ECO round, threshold swaps, r12
=============================================================

This pass ran r11's first ECO round again (the run of the last pass was cut off at its landing),
found the ECO routing's retry broken, added a last ECO round of threshold swaps, and started r12
with a tree whose balance chains stand behind the gates that can take them. Every figure below
names its run. Slack is at SS with the aged derate, as in runs.rst.

1. r11's first ECO round (eco-18)
=================================

``make signoff`` at ``f86c0ec`` (04:49 to 06:15) ran the first ECO round on route-r11. Its
repair repeated the last pass's figures exactly.

=================================  ==========================================================
Step of eco-18                     Result
=================================  ==========================================================
Before repair                      setup -50.87 ps (TNS -862.7 ps), hold -2.23 ps
Design repair, 10% margin          319 slew violations, 239 buffers in 274 nets, 131 resized
Setup repair, 10 ps margin         116 endpoints, 29 buffers, 469 resized (358 Vt swaps);
                                   -19.34 ps on the estimate, short of its margin (RSZ-0062)
Hold repair, 5 ps margin           37 endpoints, 29 buffers
Nets changed                       1,163, 864 wires removed; 119,194 cells locked
Detailed routing, first run        stopped at 80% of its first pass on DRT-1231 (pin ``SE`` of
                                   ``u_write_queue.stage_data[109]`` without access point),
                                   8,134 violations at that point
Retry                              the five wires of that flop's nets removed; 30 passes:
                                   17,913; 8,847; 8,574; 8,149; then 8,134 in every pass
After routing, flow's view         setup -40.54 ps (TNS -581.0 ps), hold -9.76 ps, on a
                                   database with 8,134 routing violations (3,953 shorts, 2,746
                                   end-of-line keep-outs, 531 metal spacing, 402 end-of-line
                                   spacing, 400 cut spacing, 100 cut shorts, 2 corner spacing)
=================================  ==========================================================

The retry kept the wires that the stopped run had written and took them as they stood: it began
where the stopped run had ended and never went below the same 8,134. The stage then wrote its
result and its stamp, since nothing in it read the router's report. The chain was stopped there,
before the second round.

The ECO routing of every round is now one procedure (``flow/eco_route.tcl``): before its retry it
removes every wire on a net that had none before the first run, as well as the wires at the pins
without access, and the round fails if the router's report lists a violation at the end. The
procedure has not run yet.

2. A last ECO round of threshold swaps (eco5)
=============================================

``flow/eco5.tcl`` mends setup by threshold swaps alone: the resizer's setup repair runs with the
swap move only, no buffering, cloning, pin swap or down-sizing, to a margin of 5 ps, on the
fourth round's database and its extraction with via resistance, read for each corner. Registers
and HB cells are not swapped. The round fails if any cell changes its footprint, place or
orientation, or if a cell or net is added, so that the routed wires stay valid without routing.
A cell whose swap puts a hold path below the worse of 0 and the starting hold slack is swapped
back. The incremental global router is started first: without it the first swap stopped the
run in the router's update of the changed net (a segmentation fault).

Its trial (e5t, on route-r11's database and its extraction without via resistance, two threads)
took setup from -50.87 ps (TNS -862.7 ps) to -10.49 ps (TNS -61.4 ps) with 263 swaps in 27
minutes, left 17 endpoints below zero, and left hold at -1.18 ps (macro read and write pins),
with no swap taken back. The worst path left, ``entry_bank[93]`` to
``u_row_scheduler.dfi_row_bank_p1[4]``, has only SLVT cells; it is a clock path matter, with the
launch at 445 ps behind the gated request-queue subtree and the capture at about 309 ps behind
the row gate.

The second run of the first round's script (stage ``eco2``) no longer runs: the threshold swap
round takes its place at the end of the chain (eco, eco3, eco4, eco5, final).

3. Tree balance behind the gates
================================

On r11's tree every balance chain stood in front of its gate's clock pin, where it switches with
the clock through idle, and the 407 balance cells drew 0.60 of the 2.50 mW of idle power on the
placement estimate (s16a, closure-12). The balance (``flow/clock_balance.tcl``) now reads the
setup slack at each gate's enable and puts the chain behind the gate's output wherever that slack
is at least 60 ps, so that the chain switches only while the gate is open. Every cell that drives
a clock net is held through the tree stage's setup repair and released after it, since that
repair re-sized eight clock cells of r11 and undid the column gate's balance (closure-12).

Two trials ran on r11's placement:

=====  ========================================  ==============================================
Trial  Chain behind a gate ends with             Result
=====  ========================================  ==============================================
s17a   BUFx2                                     balance passes added 288, 401 and 166 cells;
                                                 setup after repair -22.30 ps (TNS -112 ps),
                                                 an intermediate gate enable (read buffer unit
                                                 gate) at -46 ps; 2,821 clock cells held; stopped
                                                 in hold repair at -41.7 ps
s17b   the buffer of the gate's drive (BUFx8     balance passes added 288 and 67 cells, 333 of
       behind ICGx8DC)                           them behind their gates; the rest of its results
                                                 were lost with the machine before they were read
=====  ========================================  ==============================================

A BUFx2 at the end of a chain behind a gate drives the whole subtree, which the gate drove
before, so it slowed the subtree, and the next passes added cells to the siblings to follow it.
In s17a the slack at an intermediate gate's enable was read before the later passes delayed the
registers that launch into it, so a chain behind that gate was no longer covered by its slack.
The flow takes s17b's settings (commit ``421f084``).

4. The presetn bound
====================

The reason written for the 5,000 ps bound on ``presetn`` in the common constraints named the
gating of ``apb_pready``, which the ready mend took away. It now gives the reason that holds: the
APB reset reaches only the asynchronous clears of the two release flops in its synchronizer, and
half an APB cycle to the clears leaves the other half for their cleared output to reach the next
flop, so a fall at the port is taken at most one pclk edge later than with no delay. The
synthesized netlist has ``presetn`` on exactly two reset pins. Synthesis and placement with the
new comment gave a placed database identical byte for byte to r11's (same MD5), so the change
does not alter the layout.

5. r12: the layout of the RTL with five mends, from synthesis
=============================================================

The machine that held r11's databases was replaced between passes, so r12 starts from
synthesis: ``make final`` at ``421f084`` from 07:07, eight threads up to the tree and fourteen for
routing.

===========================  ===================================================================
Stage of r12                 Result
===========================  ===================================================================
Synthesis (synth-r12)        82,570 cells, 12,577 um2 with the macros, 9 minutes
Placement                    placed database identical byte for byte to r11's (MD5
                             ``4e609e92...``); global placement 13 minutes, resize and detailed
                             placement 3 minutes
Tree (cts-r12)               balance passes added 288 and 67 cells, 333 of them behind their
                             gates, as in s17b; 2,321 clock cells held through setup repair;
                             setup -186.2 ps before repair, -19.2 ps (endpoint TNS -37.1 ps,
                             three endpoints) after it; 1,168 port hold delay cells; hold
                             -32.2 ps at the repair's cap of 2,145 buffers, at a write queue
                             macro data input; 27.6 minutes
Idle power of the tree       17.74% of full load (2.070 of 11.667 mW at TT, standard cells),
                             idle clock power 1.464 mW, on the placement estimate, not a
                             sign-off figure (make check-power-ratio with POWER_DESIGN set to the
                             tree's database and POWER_PARASITICS=placement)
Global routing (grt-r12)     no overflow, 1,124,211 um; slew repair 3,170 violations, 2,408
                             buffers; setup repair from 299 endpoints to -12.8 ps (one endpoint,
                             the read buffer's unit gate enable), 213 buffers, 1,459 resized;
                             no hold violation at its 10 ps margin; after the last slew repair
                             (409 violations, 356 buffers) setup -12.8 ps, hold -19.0 ps;
                             73 minutes (slew repair 32 minutes)
Detailed routing             eight passes: 30,524; 5,138; 4,155; 125; 4; 1; 1; 0 violations;
(route-r12)                  939,522 um; 83 minutes, 38.2 GB peak; on the first ECO round's
                             extraction before repair setup -12.04 ps (TNS -106.0 ps), hold
                             -5.98 ps
===========================  ===================================================================

With the balance chains behind the gates the tree's idle power on the placement estimate fell
from 20.73% (s16a, r11's tree) to 17.74%, below the 19.03% that the routed layout before the
mends read (eco-13), but above the 15% limit.

6. r12's first ECO round (eco-19), at landing
=============================================

The first ECO round (``make final`` continuing, from 10:38) read setup -12.04 ps (TNS -106.0 ps)
and hold -5.98 ps on its extraction before repair. Its clock mend buffered the clock port and
upsized five gates (ICGx2 to ICGx5, input transitions 54.5 to 81.9 ps). Design repair then found
312 slew violations (241 buffers in 260 nets, 112 resized), after which setup read -33.64 ps;
setup repair (143 endpoints, 32 buffers, 460 resized, 355 of them threshold swaps) ended at
-15.19 ps on the estimate, and hold repair put 37 buffers on 43 endpoints. 1,174 nets changed and
862 wires were removed.

Detailed routing ran two passes (10,487 and 664 violations) and stopped in its third on DRT-1231
(pin ``SE`` of ``u_bank_array.g_bank[21].u_bank.u_wr.count[2]`` without access point). The new
ECO routing procedure ran for the first time here: it found no wire written by the stopped run on
the nets that had none before (the router had not written its wires back yet), removed the five
wires of that flop's nets, and routed again: 11,066 and 1,239 violations in its first two passes,
about 1,070 at 90% of its third at 12:27. The retry stalled at 576 violations in its last passes,
and the round failed on them as the procedure requires, without a stamp (log ``6_1_eco.log``).
The round has no routed result and no routed slack. r12 goes on from its routed database (stamp
``route``); the cause of the 576 violations was not read in this pass.

7. The ECO routing retry in a fresh process; r12's first ECO round (eco-20)
===========================================================================

eco-19's log shows the retry's first pass starting at 576 violations, the count at which the
stopped run ended, and its last 20 passes all at 576: the router keeps the stopped run's state
within its process, as r11's first round had kept its 8,134. The violations were spread over the
die (220 shorts, 224 end-of-line keep-outs, 62 metal spacings and others, mostly on M2 and M3).
The retry now runs in a fresh process (``flow/eco_route.tcl``, ``eco_attempts`` in
``mk/flow.mk``): a stopped run writes the pins that it names and a stop mark, make runs the round
again, its repair repeats the same changes at the pinned fourteen threads, and the router starts
with the nets of those pins' cells unrouted; the third stop, or any other error, fails the
round. The macro was tried on a stand-in makefile (one stop then success passes; three stops, or
a failure without a stop mark, fail).

r12's first ECO round ran again with this at ``ee55b7b`` (eco-20), ``make final`` with
``ECO_SEED_PINS_eco`` naming the file of eco-19's one pin, so that its first attempt started where
a second attempt after eco-19's stop would have: the repair repeated eco-19's (1,174 nets changed,
862 wires removed, the same counts), and the five wires of the flop's nets were removed too.

==============================  ===============================================================
eco-20                          Result
==============================  ===============================================================
Detailed routing                five passes: 10,494; 664; 406; 10; 0 violations; 41 minutes,
                                41.7 GB peak
Routed, on its extraction       setup -23.17 ps (TNS -63.3 ps), hold +1.79 ps
Stage                           55 minutes, from ``6_1_fill`` to the kept result
==============================  ===============================================================

Setup ends 8 ps below the repair's estimate (-15.19 ps): the changed nets' routes are slower than
the estimate, as in earlier rounds (closure-11).

8. r12's later ECO rounds (eco-21 to eco-23) and the final database
===================================================================

The chain went on in the same ``make final`` (ECO rounds at fourteen threads, the swap round and
the final report at eight); no later round stopped on a pin.

======================  =====================================================================
Round                   Result
======================  =====================================================================
eco-21 (``eco3``,       on its extraction with via resistance before repair setup -23.17 ps,
second round)           hold +1.79 ps, 50 slew violations; 16 output port buffers mended,
                        13 buffer chains (39 buffers) taken out; design repair (102 buffers in
                        76 nets, 29 resized) took setup to -55.43 ps on the estimate, setup
                        repair (50 buffers, 554 resized, 405 of them threshold swaps) to
                        -10.52 ps, -9.46 ps after legalisation; 688 nets changed; routing five
                        passes (7,739; 455; 207; 5; 0), 33 minutes; routed and extracted with
                        via resistance: setup -25.69 ps (TNS -112.5 ps), hold +5.18 ps,
                        33 slew violations in the flow's view; 48 minutes
eco-22 (``eco4``,       three clock leaves copied for far loads (the bank 16 leaf, 48.1 ps;
third round)            the APB capture leaf, 45.3 ps; one gated leaf, 53.8 ps), five data
                        nets buffered (two buffers taken out again for want of room); setup
                        repair -25.69 to -9.73 ps on the estimate (22 buffers, 203 resized),
                        hold repair 5 buffers, design repair (13 buffers in 20 nets) to
                        -44.89 ps, -9.55 ps after the last repair and legalisation; 442 nets
                        changed; routing five passes (3,759; 225; 113; 6; 0), 32 minutes;
                        routed: setup -68.41 ps (TNS -1,126.0 ps, 41 endpoints), hold +6.10 ps,
                        19 slew violations; 53 minutes
eco-23 (``eco5``,       67 threshold swaps, none taken back by the hold guard: setup -14.07 ps
swap round)             (TNS -50.3 ps, 9 endpoints), hold +6.10 ps; 4 minutes
Final report and GDS    ``6_final.odb`` at 17:36, GDS at 17:42; 7 minutes
======================  =====================================================================

The third round lost 59 ps between its estimate (-9.55 ps) and its routes. Its worst routed path,
``u_request_queue.entry_bank[48]`` to ``u_request_queue.recent_command[4]`` (a scratch timing
session on ``6_1_eco4.odb`` with its extraction), runs through the round's slew buffer
``eco4_slew_place61307`` and the design repair's ``load_slew84230`` and ``wire84229``, and ends
in three wire buffers in a row; its launch clock comes through the request queue gate
``_152302_`` and the balance buffer behind it at 479.2 ps, its capture through the upsized gate
``_152307_`` at 356.9 ps. After the swap round that path is at -14.07 ps with every swappable
cell on it swapped (the round keeps registers at their threshold); the other eight misses end
at ``recent_command`` bits and at the read buffer's unit gate enable (-9.57 ps).

9. The swap round's lost wires (signoff-10, stopped) and its mend
=================================================================

The sign-off run on that final database (signoff-10, ``signoff run ... -D variant=base -j 8
--record`` from 17:53) failed its LVS item: 163 of 120,699 nets open, for example ``net84229``
(``wire84229/A`` does not reach ``_088585_/A``). Read with the database API, ``6_1_eco4.odb``
has no signal net of two or more pins without a wire, and ``6_1_fill.odb`` written by the swap
round, like ``6_final.odb``, has 163: the nets of the swapped cells (``_108328_``, swapped from
AO22x1 RVT to SLVT, lost the wire of ``_041558_``). A master swap made with the database API on
one cell of ``6_1_eco4.odb`` kept its nets' wires. The swap round's check compared cells and
net counts only, and e5t, its trial, was never checked for wires. signoff-10 was stopped, and
the own checks started beside it (on the same database) were stopped as well; they had
reported the SLVT share (10.0%, pass), clock layers (815 shapes outside M5 to M7, 1,150 nets
above the leaf level), transitions (clock 80.5 ps at ``_152281__after_1/A``, data 82.1 ps at
``_083615_/A``, with 163 nets unrouted) and scan shift (pass) before they were stopped.

The swap round now chooses its swaps as before and writes them as a list; a second session
(``flow/eco5_apply.tcl``) applies them by master swaps on the fourth round's database, fails if
a footprint changes or any signal net of two or more pins is left without a wire, and writes the
round's result.

A scratch trial on the swap round's result (t6: the same swaps with the registers free to change
threshold, on the fourth round's extraction) made 13 more swaps, one of them the launch register
``entry_bank[48]`` (SDFHx4 LVT to SLVT), and left setup at -14.07 ps: the worst path does not
improve by threshold alone.

The round ran again at ``39f4c68`` (eco-24, ``make final`` from 18:02): the same 67 swaps were
chosen, and the apply session swapped them with 0 signal nets without a wire before and after,
setup -14.07 ps (TNS -50.3 ps) and hold +6.10 ps on the fourth round's extraction; the final
report and GDS followed (``6_final.odb`` at 18:09). The apply session's check was run once on a
bad input, eco-23's final database given as its input with an empty swap list in a scratch work
folder: it failed as it must ("163 signal nets without a wire").

10. Sign-off of r12 (signoff-11) and the own checks
===================================================

``signoff run signoff/butterwort_mc.toml -D variant=base -j 8 --record`` on eco-24's final
database (signoff-11, from 18:23, 31 minutes) gave SIGNOFF FAIL: 26 items passed, and two
failed.

* slack: setup/func/SS -14.07 ps, ``u_request_queue.entry_bank[36]`` to
  ``u_request_queue.recent_command[4]``, 6 of 32,723 endpoints, 45.8 ps in all; hold +11.7 ps.
* electrical: 19 data pins over 75 ps at SS in each mode, worst ``_083615_/A`` 82.1 ps and
  ``grt_placed_scan_hold_387373742/A`` 81.7 ps.
* LVS, DRC (56 of 280 windows), routing, IR drop, macros, equivalence, gate simulation, bench,
  coverage and mutants passed.

The own checks (``make -k checks sim-icarus-reset`` beside it, then ``make check-floorplan`` and
``make picture-routed``): SLVT share 10.0% (pass), clock layers 815 shapes outside M5 to M7 on
1,150 nets above the leaf level (fail; 815 before the mends), transitions clock 80.5 ps at
``_152281__after_1/A`` and data 82.1 ps (fail; 58.4 ps before the mends), scan shift (pass), the
clock gate checks (pass in every run), turnaround (pass), reset skew (five scenarios, pass), the
Icarus reset check (489 checks of 18 outputs, pass) and the floorplan check on the final database
(pass). The idle power check gave no verdict, twice: OpenROAD's
``read_vcd`` stopped on the full-load dump with a C++ ``stoll`` error (seen in a scratch session
that read the idle dump the same way), and the check's report redirection swallowed its message,
so its log is empty. That is a miss with its cause open; r12's tree read 17.74% on the placement
estimate.

The clock transition's cause was read from the database: ``_152281_`` (ICGx2) drives
``_152281__after_0`` (HB1xp67), placed beside it, and that delay cell drives the chain's
``BUFx2`` 18 um away. The flow and sign-off time that pin against the data limit, so no ECO
round's clock mend took it.
