..
   ----------------------------------------------------------------------
   closure-4.rst             fourth closure pass, ECO and run r7
   ----------------------------------------------------------------------

================================================
Closure pass 4: the routed ECO, turnaround, r7
================================================

This pass found the cause of the incremental global-routing fault that stopped r6's ECO twice,
ran that ECO through its repair, and stopped it in detailed routing. It also fixed the request
queue's turnaround fault and started run r7 from synthesis with the fix and the clock buffer mend
at the tree stage. Figures are at SS with the aged derate unless a line says otherwise.

1. The incremental routing fault (GRT-0703)
===========================================

Both earlier ECOs of r6 stopped in setup repair with::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The message comes from the global router's join of two nets' routes, which runs when the repair
removes a buffer (its first move). The router then looks for a route segment that ends at the
buffer's pin on each side, and the routes restored from the routed database need not end there.
Setup repair in the ECO now removes no buffer (``-skip_buffer_removal``, commit ``08aaba1``), and
incremental global routing starts before the clock buffer mend, so that the mended nets get new
guides too. In the third ECO of r6 (eco-3) setup repair ran to its end.

2. The third ECO of r6 (eco-3)
==============================

The third ECO ran on route-4's database with the routed extraction (commit ``08aaba1``, fourteen
threads). Its repair went through; its detailed routing did not.

=================================  ===================================================
Step                               eco-3
=================================  ===================================================
Before repair (flow, routed)       setup -54.54 ps, hold -41.80 ps, both corners loaded
Clock buffer mend                  63, 33, 6, 2 and 1 buffers in five passes
Slew repair                        551 nets, 542 buffers, 181 resized (56 s)
Setup repair                       238 endpoints, -168.5 to -31.0 ps (27 left), 46 buffers,
                                   618 resized of which 521 Vt swaps (157 s)
Port delay cells                   179
Hold repair (20 ps margin)         9,241 endpoints, -69.1 to -22.6 ps, area +5.3%, 51 min
Legalisation                       10,223 cells moved, 104,992 locked, at most 25.3 um
Nets to route again                20,184 changed, 10,685 wires removed
Incremental global routing end     about 20 min
Detailed routing                   pin access 9.6 min; 2,329,994 violations at 70% of the
                                   first pass after 39.7 min, 43.6 GB; stopped
=================================  ===================================================

The router's memory had reached 46 of the machine's 47 GB when the run was stopped, and its first
pass had not finished, so the database of the repair was lost with it. An ECO that routes over a
tenth of the block's nets again is not a small change for the router: route-4's first pass on the
whole block left 31,240 violations. The ECO therefore has to stay small, and hold, which made up
most of the change, has to be repaired before detailed routing. The ECO now saves its repaired
database before routing (commit ``1597bc5``).

Three findings change the ECO's settings:

* The ECO's routed extraction gave the same hold as sign-off before any change (-41.80 ps against
  signoff-2's -41.8 ps at SS), so its hold margin is now 5 ps (``ECO_HOLD_MARGIN``). The 20 ps
  margin of the earlier stages left 9,241 endpoints to repair.
* Setup repair swapped 521 cells between threshold flavours, whose layouts are the same. Those
  cells now keep their wires (commit ``e13d55f``).
* The jump of setup from -54.5 ps to -168.5 ps at the start of setup repair does not come from the
  mend. A probe that ran only the mend on the routed database (mend-probe) moved the worst setup
  from -54.5 to -55.3 ps and the row gate's enable from -20.2 to -24.6 ps. Its cause lies in the
  slew repair or in the parasitics of the nets it changed, and is not yet found.

3. Turnaround fix
=================

The held line start left ``column_candidate`` (commit ``5eda316``). Burst 1 of a started line is
eligible whenever another entry of its bank is, and it is picked first, so the hold had changed
no command choice. On the fixed RTL the twelve bench runs, the gate-level runs
(``make check-gates``) and ``make check-turnaround`` pass (waits of 20 to 22 cycles against 64).
The mutation check catches 28 of 30 mutants and 19 of 20 in control logic, with 8, 18 and 96
surviving as before, and coverage is 98.88% of lines and 98.35% of branches (run verify-2). The
directed tests of review cases R3, R4, R8, S1 and S2 are bench runs and pass; S4 is judged by
routed timing (section 4). The register ``line_start_held`` is now unread, and synthesis removes
it (the queue enable gates 676 flops in synth-r7, 700 before).

4. Run r7
=========

Run r7 is a whole run from synthesis at commit ``5eda316``: the turnaround fix, the gate clones of
closure pass 3, and the clock buffer mend at the tree stage ahead of the subtree balance. The tree
figures are from the measurement script on the tree stage's database with placement parasitics
and the slow corner alone, as for cts-24.

=================================  ====================  ====================
Tree at SS                         cts-24 (r6)           cts-r7
=================================  ====================  ====================
Register insertion, mean           431.5 ps              417.4 ps
Subtree means                      421.0 to 446.4        405.1 to 430.0
Port registers, spread             30.7 ps               70.2 ps
Port registers, from the mean      15.6 ps               41.6 ps
Worst clock pin                    67.3 ps (72 over)     41.5 ps (none over)
Setup WNS, slow corner             -5.1 ps               -0.5 ps
Worst gate enable (S4)             -5.1 ps               -0.5 ps
Hold WNS, slow corner              -23.7 ps (1,189)      -20.6 ps (669)
Hold endpoints within 20 ps        3,149                 2,510
=================================  ====================  ====================

The mend at the tree stage took every clock pin within the limit (76, 16, 2 and 1 buffers mended
in four passes, 28 loads parted), and the balance then added 296 delay cells. It also moved port
registers: the earliest now arrives at 375.9 ps against 416.4 on cts-24, on leaf buffers that
the mend made stronger, and the balance evens out subtree means, not single leaves. The port
budgets count from the mean arrival, so this spread may break the port skew limit after routing.

=================================  ==========================================
Stage of r7                        Result
=================================  ==========================================
Synthesis (synth-r7)               82,155 cells, 12,565 um2, 8.3 min
Global placement                   17.8 min
Tree (cts-r7)                      setup -1.34 ps, hold -46.5 ps at the cap
                                   (2,145 hold buffers, 971 port delay cells),
                                   29.6 min
Global routing (grt-r7)            0 overflow, 1,105,590 um, setup +0.19 ps
                                   after repair (-388.1 ps before), 44.6 min
=================================  ==========================================

5. Detailed routing of r7 (route-5)
===================================

Detailed routing of grt-r7's database converged with no violation in eight iterations, in 2 hours
5 minutes of routing after 7 minutes of pin access (fourteen threads, 34.9 GB peak). It waited 43
minutes at its start, stopped, while eco-3's router held the memory, and its first two passes shared
the cores with CI run ci10.

=========  ============  ==========  ===============================================
Iteration  Violations    Time        Largest classes
=========  ============  ==========  ===============================================
0          28,560        28.8 min    M2 eolKeepOut 11,097, M2 recheck 3,531, M2 short 1,741
1          4,939         43.6 min
2          3,910         31.3 min
3          87            15.5 min    M2 eolKeepOut 45, M2 short 13
4 to 6     5, 3, 3       3.1 min     guide tiles
7          0             2.6 min     stubborn tiles
=========  ============  ==========  ===============================================

The routed block has 904,790 um of wire and 1,233,472 vias. The database was finished by the
flow's own fill, report and GDS steps without the ECO (variant r7pre, 12 minutes), since the ECO
in its present form cannot route a change of eco-3's size.

6. Sign-off of r7 before any ECO (signoff-3)
============================================

The routed database of r7, finished without an ECO (variant r7pre), was judged by one whole
sign-off run, ``signoff run signoff/butterwort_mc.toml -D variant=r7pre -j 12`` at commit
``a126fe0`` (the flow's results of r7, which was built from ``5eda316`` with the same flow and
RTL files). Its main lines::

    OPEN  slack        fail setup/func/SS: -0.026899 ns, u_request_queue.valid[8] to
                       u_row_scheduler.dfi_row_bank_p1[1]; 10 of 32592 endpoints miss
                       fail hold/func/SS: -0.055872 ns, u_write_queue.delay_slot[2][0] to
                       u_write_queue.stage_data[191]/SI; 596 of 32222 endpoints miss
                       fail hold/func/TT: -0.035836 ns; 236 miss
                       fail hold/func/FF: -0.046467 ns, u_write_queue.stage_data[251] to
                       u_write_queue.g_data[3].u_sram.u_regfile/wdata_in[59]; 721 miss
    OPEN  electrical   fail slew/func/SS: 1547 pins over; worst _130658_/C 0.1977 ns
    FAIL  clocks       fail pending/*: nothing fails under the pending row butterwort_mc:clocks
    PASS  routing, drc (56 of 280 windows), lvs, ir, power, equiv, gatesim, rtl, mutants
    SIGNOFF FAIL butterwort_mc (not signed off): 25 passed; failed: clocks; open: slack,
                 electrical, record

=============================  ===========================  ===========================
Class                          signoff-2 (r6 before ECO)    signoff-3 (r7 before ECO)
=============================  ===========================  ===========================
Setup at SS, func              -54.5 ps (14)                -26.9 ps (10)
Hold at SS / TT / FF           -41.8 / -20.7 / -24.4 ps     -55.9 / -35.8 / -46.5 ps
Hold endpoints at SS / FF      1,196 / n/a                  596 / 721
Data slew at SS                1,903 pins, 301.7 ps         1,547 pins, 197.7 ps
Clock slew                     68.7 ps at TT (85 pins)      44.4 ps at TT (none over)
Port skew at SS                43.3 ps                      55.4 ps
Insertion at SS (routed)       n/a                          406.7 ps
IR drop                        1.33% / 1.36%                1.34%
Routing, DRC, LVS              pass                         pass
=============================  ===========================  ===========================

The clock checks pass on r7, the first routed run to meet clock slew, since the tree stage now
mends the clock buffers; the row ``clocks`` leaves the pending list. Port skew rose from 43.3 to
55.4 ps, as cts-r7 foretold, and stays within its 62.5 ps. Setup improved on the loop (the worst endpoint is now the row scheduler's bank register, reached
from the queue's valid flags). Hold at TT and FF got worse on the write queue's path into the
register files' write data, which r7's tree stage left at the hold buffer cap, and no hold repair
followed it. Neither run had an ECO, so these figures show what the routed block needs from the
repair that is still to be placed before detailed routing.
