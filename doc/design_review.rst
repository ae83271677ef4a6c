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
   NoC saw a transfer that the reset then lost.", "moderate", "Ready outputs are gated by the
   asynchronously asserted reset synchronizer output (4).", "``+test=resets``,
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
