..
   ----------------------------------------------------------------------
   closure-16.rst            closure pass 16: r12 a fourth time, the closing round to the end
   ----------------------------------------------------------------------

======================================================================
Closure pass 16: r12 built a fourth time, the closing round to the end
======================================================================

The build folder came back empty again, so this pass built r12 from synthesis to detailed
routing a fourth time, gave the closing ECO round useful skew at a clock gate's enable, and ran
that round (``make final``) to a final database and a sign-off run. Every figure below names its
run. Slack is at SS with the aged derate, as in runs.rst.

1. r12 built a fourth time (route-r12d)
=======================================

``make route`` from 14:25 on an empty build folder, at ``9b0b5f9`` (the flow's inputs up to
routing are those of ``9348fe6``), eight threads up to the tree and fourteen for routing, alone
on the machine. The placed database is identical byte for byte to r12's (``3_place.odb``, MD5
``4e609e92...``), and global routing repeated grt-r12b and grt-r12c (setup -12.77 ps and hold
-18.97 ps after its last repair, 1,124,211 um of wire, no overflow). Detailed routing
(route-r12d) ended with no violation after the same eight passes as route-r12c (22,941; 4,903;
4,059; 125; 4; 1; 1; 0) in 61.6 minutes (38.0 GB peak). Log times: synthesis 6 minutes,
floorplan 1, global placement 10.5, detailed placement 2, tree stage 20.9, global routing 41.6.
The whole build to detailed routing took 2 h 25 minutes.

2. Useful skew at a clock gate's enable
=======================================

eco-25 (closure-15) left one setup miss after swaps and upsizing: the enable of the read
buffer's unit gate ``u_read_buffer.u_unit_gate.g_x8.u_icg/ENA`` at -3.5 ps, which the round's
useful skew did not serve, since it skewed only registers. The enable ORs eleven terms, some
from other units and one from a port. ``flow/eco6.tcl`` now puts a buffer in front of such a
gate's clock pin. The gate and its sinks (193 behind this gate: registers and the read buffer's
register files) then take the same shift, so that paths launched from outside the subtree to the
enable gain it, paths between the subtree's registers and the enable keep their slack, and paths
that the subtree launches lose it. Which of these decides is found by timing each candidate
buffer: it is kept if the enable gains, the worst other endpoint keeps the setup margin, and
the inputs of the gate and of its sinks lose at most ``ECO6_GATE_HOLD_LOSS`` (25 ps) below the
hold margin, for the round's hold repair to mend.

Trial gs1 (the procedures alone, on route-r12d's tree database and the placement estimate, a
scratch run) put the candidates in front of the read buffer's and the write queue's unit gates:
a BUFx2 shifted the read buffer's gate 26.7 ps (the gate's clock pin loads a small buffer
heavily), an HB1xp67 57.7 ps, and a BUFx6f 14.5 ps, with which the enable gained 11.3 ps and the
worst other endpoint kept its 9.2 ps. So the gate's candidates run from BUFx6f upward
(``ECO6_GATE_SKEW_CELLS``).

3. The closing round on route-r12d (eco-26)
===========================================

``make final`` at ``06b00be`` from 16:49, fourteen threads, 68 minutes with the final report and
GDS. On its extraction with via resistance the round read setup -12.04 ps and hold -5.74 ps before
any change, as on route-r12c. Round 1 moved 173 buffers and delay cells beside their loads and
resized 125 drivers; swaps and upsizing left the gate's enable at -3.5 ps, and the BUFx6f in
front of the gate shifted it 16.9 ps and brought the enable to +10.1 ps. After each round's
legalisation the estimate read setup +6.6, -9.8 and +3.4 ps and hold -13.0, -28.0 and -27.9 ps,
the last at the read buffer's register file inputs; hold repair met the hold margin in each
round before the legalisation. 963 nets changed and 142 wires were removed; the ECO routing
ended with no violation. Routed, on the round's extraction: setup -6.79 ps, hold -7.59 ps (the
flow's view, which sign-off's hold item below does not share), 263 slew violations.

signoff-12 (``signoff run signoff/butterwort_mc.toml -D variant=base -j 8 --record`` on eco-26's
final database, at ``06b00be``) gave **SIGNOFF FAIL** on two items:

* slack: setup in func at SS -6.787 ps on 1 of 32,723 endpoints,
  ``u_row_scheduler.dfi_row_valid_p0`` to ``u_request_queue.activate_ready[38]``. Hold passes in
  every mode and corner (worst +0.8 ps at FF, +24.9 ps at SS).
* electrical: 263 pins over 75 ps at SS in each mode (137 at TT, 74 at FF), worst
  ``place62866/A`` at 243 ps.

The other 26 items passed (LVS, parasitics, corners, bench, coverage, mutants, DRC, routing, IR
drop at 1.48%, and the rest); the run took 23 minutes beside the own checks. The slow pins are the round's own: ``place62866``, a BUFx3 whose one load was slow, was
moved 57.1 um to beside that load, and its driver then took the 57 um wire, which the placement
estimate had judged within the limit and which read 243 ps once routed; the output port buffers
moved to their ports (``place28772``, 38.6 um) left their drivers (``_0836xx_``) the same kind of
wire. The moves are therefore off (``ECO6_MOVES``, 0), and a slow net's driver is resized, judged
on its routed wire. The setup margin is 15 ps, since the round lost 17 ps from its setup repair
(+10.1 ps) to its routes (-6.8 ps).

The project's own checks on eco-26's final database (``make -k checks sim-icarus-reset``,
``make check-floorplan``): SLVT share 9.3%, scan shift, turnaround, reset skew (five scenarios),
clock gate checks, Icarus reset check and floorplan pass; clock layers 864 shapes outside M5 to
M7 (1,149 nets above the leaf level), clock transition 81.9 ps at
``clkbuf_0__080310__split/A`` and data 243 ps, and idle power 17.38% (2.160 of 12.427 mW at TT,
on the final database's SPEF) fail.

4. The closing round without moves (eco-27)
===========================================

``make final`` at ``8141e9b`` from 18:39 (a start at ``be4a289`` aborted in the useful skew step,
since the gate skew's own timing search freed the path ends that the step was walking; the step
now takes the endpoint pins first). Without moves, round 1 resized the drivers of the 308 slow
nets in place (10 slew violations left on the estimate); swaps and upsizing left the read
buffer's gate enable at -3.5 ps, and with the 15 ps margin the gate skew kept a BUFx4 (+30.0 ps
of shift, enable +20.6 ps; the BUFx6f's +16.9 ps brought it to +10.1 ps only). After each
round's legalisation the estimate read setup +14.0, -6.1 and +9.0 ps and hold -8.6, -23.6 and
-20.9 ps; hold repair met the hold margin in each round before the legalisation, as in eco-26,
whose routed hold sign-off then passed. 1,001 nets changed and 189 wires were removed before the
ECO routing.

The ECO routing ended with no violation, and ``make final`` at 19:46 (67 minutes). Routed, on the
round's extraction with via resistance: setup +4.83 ps, hold -6.84 ps (the flow's view), 86 slew
violations.

signoff-13 (``signoff run signoff/butterwort_mc.toml -D variant=base -j 8 --record`` on eco-27's
final database, at ``8141e9b``, 27 minutes beside the own checks) gave **SIGNOFF FAIL** on one
item:

* electrical: 86 pins over 75 ps at SS in each mode (38 at TT, 28 at FF), worst ``_131163_/A1``
  at 223.2 ps, then ``_136961_/C2`` at 220.6 ps; eco-26 read these pins at 216 to 219 ps too, so
  they are not the moves' doing. The five worst pins are the loads of one net, ``net60117`` (seven
  pins), driven by ``place60118``: both rounds read it at 72.8 ps on route-r12d's extraction and
  resized its driver from BUFx5 to BUFx6f, 63.7 ps on the old wire; the larger footprint changed
  the cell, so the net lost its wire and was routed again by the ECO routing, and then read 223 ps.
  The other 81 pins were not analysed in this pass.

Slack passes: setup +4.8 ps at SS (+196.1 ps at TT, +267.3 ps at FF) and hold +1.7 ps at FF
(+25.3 ps at SS). The other 27 items pass, among them LVS, DRC, routing, parasitics, IR drop
(1.48%), the bench, coverage and mutants.

The project's own checks on eco-27's final database (``make -k checks sim-icarus-reset``,
``make check-floorplan``): SLVT share 9.4%, scan shift, turnaround, reset skew (five scenarios),
clock gate checks, Icarus reset check (489 checks) and floorplan pass; clock layers 898 shapes
outside M5 to M7 (1,151 nets above the leaf level), clock transition 81.9 ps at
``clkbuf_0__080310__split/A`` (the net from clock gate ``_152307_``, an ICGx2, to its split
buffer, which the round leaves since a clock gate keeps its size) with data 223.2 ps, and idle
power 17.40% (2.165 of 12.446 mW at TT) fail. The clock layers and the clock transition are worse
than before the mends (815 shapes, 58.4 ps); idle power is below its 19.03%.

5. Where the pass stopped
=========================

eco-27 is the last finished layout of the mended RTL: SIGNOFF FAIL on the data transition limit
alone. The worst slow pins come from a resize judged on the old wire of a net that the ECO
routing then routed again much longer or on thinner layers (``net60117``, 63.7 ps judged, 223 ps
routed). The next steps are to judge every resized driver's net on the estimate when its footprint
changes, or to keep such a net's wire, and to read the other 81 slow pins; a clock transition
mend at the gate ``_152307_``'s output net; and the clock nets that the ECO routing takes off M5 to
M7.
