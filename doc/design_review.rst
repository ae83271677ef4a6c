..
   ----------------------------------------------------------------------
   design_review.rst         plan review findings and their cover
   ----------------------------------------------------------------------

===========================
Butterwort-MC Design Review
===========================

1. Plan review
==============

The plan was reviewed before design work in three independent readings, each given only the
requirements and the plan. Each reading hunted one class of fault across the design (ordinary
operation, limits with errors and mode changes, and the budgets) and reported only faults shown
by a failing case. The plan was then corrected. Section numbers refer to the Butterwort-MC
Specification.

The plan review found the following faults.

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5 38 9 26 22

   "R1", "A write to an open row, accepted while the NoC held its data back for 40 cycles, met every
   column rule two cycles later and drove stale data and byte enables.", "serious", "A write takes
   part in scheduling only with both beats stored (4).", "``+test=random +seed=1``,
   ``+test=random +seed=2``"
   "R2", "A hit loop on one row of one bank kept the bank from ever being a precharge candidate, and
   its owed refreshes passed eight within about 31 us, with an RFM at ``RAAMMT`` blocked
   alike.", "serious", "An urgent refresh acts as a waiting miss and caps younger hits
   (8).", "``+test=refresh``"
   "R3", "A read written into the queue in the cycle its bank was precharged was marked a hit
   against the stale state, never got an activate and, at the head of the reorder buffer, hung every
   later response.", "serious", "The hit bit is compared against the bank's next state, or settles a
   cycle later (4).", "``+test=collisions``"
   "R4", "Burst 1 of the only hit to a bank waited on ``tCCD_L``, the bank was precharged for a
   waiting miss, and burst 1 then read a closed bank.", "serious", "A hit or a half-issued line
   blocks precharge, and auto-precharge goes on burst 1 (5.1).", "``+test=collisions``"
   "R5", "Bank gates enabled by any nonzero counter stayed on through idle because RAA counts stay
   nonzero after traffic, and about a quarter of the flops kept toggling.", "moderate", "Enables
   come from running timing counters and arriving events, and RAA and owed counters hold without a
   clock (11).", "final stage, idle and full-load power from ``+test=workload``"
   "R6", "A core reset just after an activate, a write or a refresh cleared the counters, and the
   precharge all about 14 nCK later broke ``tRAS``, ``tWR`` and ``tRFCpb``, while read data of an
   earlier read returned into an empty return-order FIFO.", "serious", "Wait for
   ``dfi_init_complete``, the reload and ``T_SETTLE``, drop stray read data, and leave lines with
   writes in flight undefined (12.3).", "``+test=resets``"
   "R7", "An APB reset flipped the toggle of a toggle handshake back, and the core loaded the
   defaults in mid-traffic.", "serious", "A four-phase handshake that commits only if the request is
   still present three cycles after capture, also used for the reload (9).", "``+test=transfer``,
   ``+test=registers``"
   "R8", "After idle a request was accepted while the queue's gate was still off, because its enable
   flop had seen nothing the cycle before, and the request was lost.", "serious", "Enables come from
   the waking event itself, and the refresh tick is raised a cycle early
   (11).", "``+test=workload``, ``+test=refresh``"
   "R9", "``rst_n`` fell just after an edge, the ready flop stayed high until the next one, and the
   NoC saw a transfer that the reset then lost.", "moderate", "Ready outputs and the logic behind
   them follow the synchronized reset, so both sides agree on every transfer, and one taken at the
   first two edges of a reset is lost with the other requests in the slice (12.1).", "``+test=resets``,
   ``+test=transfer``"
   "R10", "The loop budget left 90 ps for clock-to-output and setup, underated, without clock derate
   or skew between gated branches, which leaves 870 to 925 ps of logic.", "serious", "The loop is
   planned at 850 ps with LVT flops and 30 ps of branch skew (16).", "placement, placed timing at SS
   with the loop's worst path"
   "R11", "An ICGx4 reaches 45 ps at about 13 fF, while the 256-bit input register alone loads about
   118 fF, and the platform does not resize gates.", "serious", "Gate drive per use, buffer trees
   under large groups, every gated net named to the tree builder (11).", "routing, clock transitions
   at SS and the clock-layer check"
   "R12", "A BUFx8 leaf driving one 25 fF macro clock pin reaches about 65 ps against the 45 ps
   limit.", "serious", "One BUFx12f-class buffer per macro clock pin, tapped at the flops' latency
   (15.4).", "clock tree, macro clock transitions at SS and hold at FF"
   "R13", "The area estimate used cells below x1, which the platform bars, and its data band left
   1.3 um beside the macro rows.", "moderate", "The outline is recomputed at 17,600 um2, 108 by 162
   um (15.1).", "synthesis area report, floorplan utilization and outline check"
   "R14", "A repeater every 20 um could not be placed over the 20.7 um macro pairs, which have no
   sites, and over-buffered nets.", "moderate", "Repeater distance from Liberty (about 70 um),
   repeaters in the channels only (15.5).", "routing, data transitions at SS"

The review also recomputed the port budgets, the macro area, the pin counts, both latency bounds
and the idle power and IR drop estimates, and found them to close.

2. Second reading
=================

A second reading of the corrected plan, in which nothing was run, found the following cases. Each
was worked through against the plan's rules before the fix was added.

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5 38 9 26 22

   "S1", "A write stream restarts the write-to-read turnaround at every burst and, under the
   oldest-eligible rule, always offers another write, so an open-row read is never served and, as an
   uncapped hit, keeps its bank from being precharged for refresh.", "serious", "After 8 column
   commands pass an entry blocked only by turnaround, no new line in the other direction starts
   until it issues (5.1).", "``+test=turnaround``"
   "S2", "A write without data protects its row, and a master that sends the data of a copy only
   after the read returns deadlocks when the read needs another row of that bank, with the bank's
   refresh blocked.", "serious", "A write asks for an activate or protects its row only with both
   beats stored, one registered flag for both schedulers (4).", "``+test=collisions``, copy case"
   "S3", "A core reset alone forgets the refreshes and RAA counts that the DRAM still has, and the
   slice can let a bank's debt pass eight or activate it past ``RAAMMT``.", "serious", "Every bank
   starts at 8 owed with its RAA count at ``RAAMMT``, and a core reset that keeps the DRAM contents
   ends within 3 ``tREFI`` of its assertion, 11 us at the defaults (12.3,
   12.4).", "``+test=resets``"
   "S4", "A bank clock-gate enable taken from the grant adds the gate's setup to the end of the
   one-cycle loop.", "serious", "The enable comes from registered state covering every possible
   grant, a running counter and the early tick (11).", "placed and routed timing of the gate
   enables, idle power from ``+test=workload``"
   "S5", "A core reset while software is part way through writing a parameter set loads the
   half-written set.", "serious", "A dirty flag, set by any parameter write and cleared by the
   update bit or an APB reset, holds the reload (9).", "``+test=transfer``"

3. Third reading
================

A fresh reading of the specification as changed for one gate level, given only the requirements
and the specification, hunted faults by concrete cases. Each case was then judged against the RTL
and the flow, and run where a bench run or a check could show it, on the one-level RTL and on the
two-level RTL before it. The checks are in ``make check-gates``, and each was seen to fail on a
copy of the RTL with the fault put in. The wording fixes are in the specification.

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5 38 9 26 22

   "T1", "A gated register misses its synchronous reset while its enable is 0: an idle bank keeps 0
   owed and an RAA count of 2, the start-up state stays done and skips ``T_SETTLE``, and
   ``CTRL.enable`` stays 1 through an APB reset with ``apb_psel`` at 0.", "serious", "Not a fault:
   every gate over registers with a reset has its domain's reset synchronizer output in its
   enable, which also forces the enable to 1 from an unknown state at power-up, and synthesis gates
   only flops whose reset lies under the enable. Section 11.1 now says so.", "``+test=resets``,
   ``+test=transfer``, ``+test=together``, the last also from random starts, with the reset-state
   checks of ``make check-gates``"
   "T2", "The tick term of a bank gate is raised a cycle before the tick, so the gate is closed
   when the tick adds to owed and every tick to an idle bank is lost.", "serious", "Not a fault:
   the tick comes from a register, so the term and the increment fall in the same cycle. In 11.2
   the tick is now called a register output.", "``+test=refresh``, idle part, with the
   owed and RAA check of ``make check-gates``"
   "T3", "Synthesis ties the test enable of every inferred gate low, and in shift mode a group whose
   enable is 0 misses shift edges.", "serious", "Not a fault: the scan stitch moves the test
   enable of every inferred gate from its tie to the ``scan_en`` tree. Section 13 names this
   step.", "trial sgl: 0 of 210 gates off ``scan_en`` on its placed and tree databases, read by a script outside the flow"
   "T4", "The queue gate closes before credits come back from other units, the DFI column register
   repeats its last READ when the column gate closes, and a frozen ``tWTR`` count delays a read to
   14 cycles. The gate tables add to 9,957 flops against 10,405.", "serious", "Not a fault:
   credits return at the retire, a term of the queue enable, the column gate stays on while a
   column command is valid or any of its ``tCCD``, ``tWTR`` and ``tRTW`` counters runs, and the
   bank gate holds 105 flops with the open row. Section 11.1 lists these terms and gives
   105.", "all runs, with the credit, request ready, column register and column counter
   checks of ``make check-gates``"
   "T5", "The 896-flop Issue valid gate takes its enable from the column grant at the end of the
   loop, 70 ps too late for a gate clocked 170 ps before its flops.", "moderate", "Not a fault:
   Issue valid is a register of the column scheduler and reaches the gate with 836 ps to spare.
   Every gate enable meets setup, the tightest (read buffer, from ``dfi_rddata_valid``) by
   0.5 ps.", "trial sgl, gate enable timing at SS after the tree"
   "T6", "About 210 gate clock pins as the tree's sinks, 12 of them on one BUFx4 leaf, reach
   about 95 ps against the 45 ps limit.", "moderate", "Not a fault: the 210 gate clock pins reach
   at most 41.6 ps at SS. The 70 flop clock pins above 45 ps (up to 89 ps) hang on BUFx8 leaf
   buffers of 8 to 16 loads, a separate fault of the leaf clusters that stays open.", "gate clock
   transitions at SS after the tree of trial sgl"
   "T7", "The gates are reached at about 400 ps and the registers near 500 ps against the insertion
   target of about 300 ps, and the DFI output budget of 487 - 1.113 L ps is negative above about
   440 ps. The last paragraph of 15.4 still described two-level gating.", "moderate", "The target
   is missed, with the registers at about 470 ps below the port at SS. Section 15.4 states the
   one-level figure. The DFI budget holds because the port budgets count from the mean register
   arrival (worst DFI output slack 263 ps), and the paragraph has been rewritten.", "open (``clocks`` in the pending list)"

4. Surviving mutants
====================

The four mutants that survived the sign-off's mutation check on CI run ci8 were each worked
through against the specification and the RTL, applied by hand to a copy of the RTL and run on
all twelve bench runs, with the runs' port traces compared against the design's. One of them
showed a fault of the design.

.. csv-table::
   :header: "No.", "Mutant", "Finding", "Action", "Covered by"
   :widths: 5 30 35 14 16

   "M8", "The enable of the shadow parameter gate inverted", "Not equivalent. A new ``T_REFI``
   takes effect two cycles before the commit instead of at it, moving at most two refresh ticks
   by one or two cycles (runs ``collisions`` and ``queues``). The specification does not fix the
   refresh timer to the cycle, so no test can fail the mutant without fixing it.", "none; listed",
   "survivor"
   "M18", "The reset term of bank 20's gate enable stuck at 1, so the bank's clock always runs",
   "Equivalent apart from power. Whenever the design's enable is 0 every register of the bank
   reloads its own value (181,705 such edges over the twelve runs, none changing state).",
   "none", "survivor"
   "M26", "Entry 20 ignores entry 14's line start in the held line-start term", "Showed a fault of
   the design. The held line start kept a waiting entry out of ``column_candidate`` for one cycle,
   which restarted its count of passing column commands, so with one line in four of the opposing
   stream in the waiting request's own bank a read waited 294 to 554 cycles against the turnaround
   rule of 5.1 (S1). The hold changed no command choice, because burst 1 of the started line is
   eligible whenever another entry of its bank is and is picked first. No entry that the term
   would have held was granted in the twelve runs or the own-bank case. With the term gone the held
   line start drives nothing, so the mutant is no longer drawn, and its place in the draw holds a
   mutant that ``+test=refresh`` catches. The register ``line_start_held`` stays in the RTL unread
   (lint reports it, synthesis removes it).", "Fixed, the held term has left
   ``column_candidate``", "``make check-turnaround`` (waits of 20 to 22 cycles against 64)"
   "M96", "``start`` stuck at 0 in the refresh tick's ``!start`` term", "Equivalent. Start is the
   precharge-all command issued once after each core reset, and the same reset clears
   ``timer_running``, which only start sets (54 starts over the twelve runs, none with the timer
   running).", "none", "survivor"

On the fixed RTL the mutation check catches 28 of 30 mutants, and 19 of 20 in control logic.
Mutants 8, 18 and 96 survive as before. The RTL with the four mends of closure pass 10 draws the
same three survivors, M96 now as number 97, with the same counts (CI run ci21).
