..
   ----------------------------------------------------------------------
   closure-10.rst            four RTL mends and the new layout run
   ----------------------------------------------------------------------

================================================
Closure pass 10: four RTL mends and a new layout
================================================

Four faults of the RTL against the Butterwort-MC Interface and Specification were mended after
the freeze, each with a testbench case that fails on the RTL before its mend and passes after it.
The block is laid out again from synthesis (runs r9 and r10), since the routed database of
eco-13 is not kept on this machine. Every figure below names its run.

1. The faults and their mends
=============================

The following table gives each fault, its mend and its commit.

============================  ==============================================================  ================
Fault                         Mend                                                            Commit
============================  ==============================================================  ================
APB address bits 1 and 0      The input register holds ``{apb_paddr[11:2], 2'b00}``, so the   72e044a
decoded (Interface 2.4)       selects and both case statements see the word address.
Auto-precharge inside the     The per-entry copy ``autoprecharge_ready`` is cleared in the    aa957f4
other direction's recovery    cycle in which a burst of the other direction to the same bank
(Specification 5.1)           is granted, for stored entries and for the entry written from
                              the input register. The bank's recovery counters load a cycle
                              after the grant, so that burst was missing from the copy.
Close pick lowest bank first  The precharge, refresh and refresh-management pick runs in      d853e5f, 53e364b
(Interface 5)                 rotating order from the bank after the last one picked. The
                              mask of banks above it comes from the registered close of the
                              previous cycle (section 5).
Torn registers at reset       Each reset synchronizer passes its output through two more      64b606c
assertion (Interface 9.2 and  flops without asynchronous clear. That output resets every
9.3)                          control flop at one timed edge (the third after the reset
                              falls). The asynchronously asserted output gates only
                              ``noc_req_ready``, ``noc_wdata_ready`` and ``apb_pready``.
============================  ==============================================================  ================

The other per-entry copies of bank flags were read for the same missing cycle. The activate
copies are covered because activates and closes keep the bank's entries away for the next
cycle, and the column copy holds only tRCD, which no column command moves.

2. Tests before and after
=========================

The cases for the first three faults were added to existing bench runs (commit ``9af6633``), so
the sign-off bench still has twelve runs. Each was run on the RTL of ``5e9db8c`` (before the
mends) and failed at its own fault, with the other nine runs passing, as the following table
gives.

==============  ================================================================================
Run             ERROR line on the RTL before the mend
==============  ================================================================================
``registers``   ``ERROR cycle 9023 (11279.7 ns): APB  read of 0x001 completed with pslverr 1``
``collisions``  ``ERROR cycle 40341 (50426.9 ns): RD in slot p0: tWR violated by the auto-
                precharge of bank 17: implied at nCK 80690, write at nCK 80680, needs 40``, and
                the mirror case alone ``tRTP violated ... needs 60``
``refresh``     ``ERROR cycle 10192 (12740.6 ns): bank 28 owes more than 8 refreshes: 1 refresh
                intervals of 384 nCK since the PREA after the last core reset, 0 REFPB``
==============  ================================================================================

The DRAM model's owed-refresh check had allowed one interval of slack from the precharge all, so
it failed only at 10 owed; it now starts without slack, allows 8 nCK from a tick to its REFPB and
leaves out time in which the slice is disabled or the PHY not ready. Each case also passed with
only its own fault's change applied to a scratch copy, and failed with the other two.

The reset fault cannot be shown in a zero-delay simulation of one copy, so ``make
check-reset-skew`` (Icarus, ``tb/reset_skew_tb.sv``, commit ``40c8ba8``) runs two copies of the
block with the same inputs, the second with its reset nets 40 ps late, and fails where any
compared register (DFI row and column slots, write data delay line and ``dfi_wrdata_en``, NoC
response and acknowledge outputs, update request, ``CTRL.enable`` and parameter registers)
differs between them at an edge. On the RTL of ``5e9db8c``::

    FAIL  reset_skew  row_precharge  u_row_scheduler dfi_row p0 differs at 1806.875 ns:
          A=valid 0 cmd 0 bank 0 row 0 B=valid 1 cmd 1 bank 5 row 0
    FAIL  reset_skew  column_write  u_column_scheduler dfi_col and port differs at 1769.375 ns
    PASS  reset_skew  noc_response  ...
    PASS  reset_skew  write_acknowledge  ...
    FAIL  reset_skew  apb_update  ... u_apb_registers.params of the split copy holds the reset
          values (T_RCD 24 T_RP 24 T_RAS 53)

On the mended RTL (``e9c6175``, and again at ``53e364b``) all five scenarios pass (24 s). The
two NoC scenarios cannot fail on either RTL, since only the valid flop of those outputs has a reset; a fault mode of the check
(``+reset_skew_fault``) shows that part failing.

3. The bench's reset model
==========================

With the mended synchronizers ``test=resets``, ``test=transfer`` and ``test=together`` failed at
the bench's old expectation that outputs are quiet from the first edge after the reset falls::

    ERROR cycle 1420 (1775.6 ns): output high in a cycle that began with rst_n low: ...
          row_valid 10 ...

The bench now checks the mended documents (commit ``339df45``): commands, bursts and NoC
transfers up to the third edge are checked as normal traffic, every valid output and
``dfi_wrdata_en`` is 0 from the third edge, the ready outputs are 0 while the reset is low and up
to the fifth edge after it rises, the APB registers take their defaults at the third ``pclk``
edge, a write completed at the first or second ``pclk`` edge is mirrored, and the shadow set
after an APB reset against an update is checked as one exact set. Faults applied to scratch
copies each failed a run: the old synchronizer (all runs at start-up, ``apb_pready high at pclk
edge 4 after presetn rose``), DFI slot valid flops without reset (``output high while the core is
held in reset``), ready outputs without the early gate, the update request cleared at the first
APB reset edge, and the stray-read flag stuck or without reset.

The bench found one weakness of the mend: the input logic accepts on its own ready, not on the
gated port value, so a write beat offered at the first or second edge after ``rst_n`` falls can be
taken although ``noc_wdata_ready`` is 0, and its write acknowledged before the outputs go quiet.
Gating the input logic with the early reset would bring the asynchronous reset back into flops.
The Interface, section 9.2, now has the NoC hold its valids at 0 from the first edge after the
fall, and the bench's NoC does so. This stays listed as a weakness.

4. Verification of the mended RTL
=================================

The following table gives the RTL checks on main after the mends, run again at ``53e364b``
after the retiming of section 5.

==================================  =========================================================
Check                               Result
==================================  =========================================================
``make sim`` (twelve runs)          all pass, read and write streams 2.000 cycles per line,
                                    hit latency 3, read latency 4
``make check-gates``                all twelve runs pass
``make check-turnaround``           pass
``make sim-icarus-reset``           ``RESET XCHECK PASS: 489 checks of 18 control outputs``
``make check-reset-skew``           five scenarios pass
ci21 and ci22 (``.ci/run``, clean   pass (15.6 and 15.5 minutes); bench 16 of 16 items,
clones of ``11f74fe`` and           lines 98.89%, branches 98.36%, mutants 28 of 30 and 19 of
``e7a4e90``, empty HOME)            20 in control, survivors 8, 18 and 97
==================================  =========================================================

5. The new layout (r9)
======================

The database of eco-13 was not kept on this machine, and an ECO on it would first need the 13-hour
build of the frozen RTL. The mended RTL is therefore laid out by the flow as it stands (``make
final`` from ``b419bb0``, whose RTL and flow are those of main at the time), with every stage and
ECO round.

=================================  ==========================================================
Stage of r9                        Result
=================================  ==========================================================
Synthesis (synth-r9)               82,408 cells, 12,572.7 um2 (synth-r7: 82,155, 12,565),
                                   7.0 min
Floorplan                          starting utilization 54.10%
Global placement                   9.2 min, placer overflow 2.6% of tiles at its end
Tree (cts-r9)                      setup 0.00 ps (TNS 0) after repair, hold -29.6 ps at the
                                   hold buffer cap (2,157 buffers, 1,260 port delay cells),
                                   18.6 min
Global routing (grt-r9)            0 overflow, 1,137,405 um; setup -375.2 ps before repair;
                                   after the last slew repair -42.0 ps, TNS -1.13 ns, hold
                                   -17.0 ps, 16 slew or capacitance violators; 91.7 min
Detailed routing (route-r9)        stopped at 90% of the first pass (19,267 violations)
=================================  ==========================================================

grt-r8b, before the mends, ended at -24.4 ps and TNS -50.5 ps. A scratch timing session on
grt-r9's database (global routing run again in the session with the flow's settings, so its
figures differ a little from the stage's) listed the forty worst endpoints of ``clk``. Apart
from two ``noc_rsp_data`` ports and one write queue stage register, they were the pick loop's:

==========================================  =========  ================================
Endpoint                                    Slack      Fed from
==========================================  =========  ================================
``u_request_queue.recent_command[9]``       -44.9 ps   activate and close grants
``u_row_scheduler.close_after[24]``, 20     -27.6 to   the rotating pick and
more bits of the new mask                   -6.8 ps    ``close_issue``
``u_row_scheduler.dfi_row_addr_p1[7]``      -23.0 ps   the activate pick
``u_row_scheduler.last_close_precharge``    -19.0 ps   the close pick and ``close_issue``
``dfi_row_cmd`` and ``dfi_row_bank`` bits   -10.4 to   the close pick
                                            -6.7 ps
==========================================  =========  ================================

The mask register of the rotating pick was the mend's own cost. It is now decoded from the
registered close of the previous cycle and held in a register fed from that decode, and
``last_close_precharge`` is decoded from the DFI row slots, where only the close pick puts a
precharge (commit ``53e364b``). Both changes are cycle-exact: the bench's command traces of all
twelve runs, built before and after, are identical line for line. r9 was stopped in detailed
routing, and the block is laid out again from synthesis as run r10 from ``53e364b``.

6. The layout of the mended RTL (r10)
=====================================

r10 runs the flow on ``53e364b`` from synthesis.

=================================  ==========================================================
Stage of r10                       Result
=================================  ==========================================================
Synthesis (synth-r10)              82,310 cells, 12,564.9 um2
Global placement                   11.8 min
Tree (cts-r10)                     setup 0.00 ps (TNS 0) after repair, hold -39.5 ps at the
                                   hold buffer cap (2,163 buffers, 1,123 port delay cells),
                                   18.8 min
Global routing (grt-r10)           0 overflow, 1,159,150 um; setup -610.2 ps before repair,
                                   -32.1 ps on 2 endpoints after it (worst
                                   ``u_request_queue.recent_command[1]``); after the last
                                   slew repair -44.6 ps with TNS -44.6 ps, one endpoint, hold
                                   -18.0 ps, 19 slew or capacitance violators; 84.1 min
Detailed routing (route-r10)       running at landing
=================================  ==========================================================

Against grt-r9 the pick loop's endpoints are gone: the total negative slack after the last slew
repair fell from -1.13 ns to -0.045 ns, and one endpoint is left, against grt-r8b's -24.4 ps and
-50.5 ps before the mends.

A scratch timing session on cts-r10's database with the placement estimate read +0.82 ps worst
setup on ``clk``, at the enables of synthesis-inferred gates and the DFI row slots; no bit of the
pick's mask register is among the thirty worst endpoints (twenty of the forty worst on grt-r9's
database were). The structure, crossings, equivalence and RTL checks of sign-off passed on
cts-r10's database (``signoff run`` with a scratch copy of the configuration pointing at it).

7. Idle power on cts-r10
========================

``make check-power-ratio`` needs a routed database, so its dumps of the workload run on cts-r10's
netlist were read in a scratch timing session with the placement estimate at TT. The ratio is
20.17% (2.500 of 12.396 mW of standard cells), against 19.03% on eco-13 routed. Of the idle
2.500 mW, 1.911 mW is the clock network, as the following table gives by kind of cell.

=================================  =====  ============
Clock cells (by name and master)   Cells  Idle (mW)
=================================  =====  ============
delay buffers (balance chains of   437    1.021
BUFx2 in front of the gates and
the tree builder's delay buffers)
tree buffers (``clkbuf``)          1,615  0.757
gates (``ICG``)                    248    0.082
dummy loads (``clkload``)          667    0.052
=================================  =====  ============

The always-on delay chains that balance the gated subtrees (349 BUFx2 from ``clock_balance.tcl``
and the tree builder's 88 delay buffers on r10) take 40% of the idle power. The limit of 15%
needs about 0.64 mW less, so the next tree must balance the gated subtrees with far fewer
always-on cells, for example by placing the gates so that their subtrees need less balance, or
by a delay cell with less power per picosecond of delay, within the 45 ps clock pin limit.

