<!-- ---------------------------------------------------------------------- -->
<!-- README.md                 Butterwort-MC block overview                 -->
<!-- ---------------------------------------------------------------------- -->

# Butterwort-MC

Butterwort-MC is one HBM3 pseudo-channel controller slice of an automotive central-compute
SoC. It takes 64-byte line requests from the network on chip, schedules activate, precharge,
column, refresh and refresh-management commands to the 32 banks of its pseudo-channel over a
DFI-style 1:2 port, and returns read data in request order. It is implemented flat as the level
`butterwort_mc`, at 800 MHz on a kit derived from ASAP7 for automotive aging (SS, 0.63 V,
100 C, 6% aging derate on top of 5% OCV).

![routed design](runs/routed.png)

The picture shows r12, the RTL with five mends, after its closing ECO round eco-27, which does not
meet the data transition limit (below), drawn by `make picture-routed` twice without the
M8 and M9 straps: on the left the cells, macros and power grid, on the right the same block with
its signal routing. The control logic fills the north, and the two rows of register-file macros
(write data queue above, read reorder buffer below) sit in the south data band. The last
signed-off layout, eco-13, has the same floorplan.

## Status

The RTL as it stands is **not signed off**. Six faults against the Butterwort-MC Interface and
Specification were mended after the freeze, by five changes (the reset mend takes two), each with a test that fails on the RTL before its mend
and passes after it: the APB decode ignores address bits 1 and 0 (`72e044a`), a burst no longer
carries auto-precharge inside the recovery of a same-bank burst of the other direction (`aa957f4`),
the precharge, refresh and refresh-management pick runs in rotating order (`d853e5f`, with the mask
taken from registered state in `53e364b`), every control flop takes its reset at one timed edge so
that no register leaving its domain is torn (`64b606c`, own check `make check-reset-skew`), and the
ready outputs follow the synchronized reset, so that each port takes a transfer exactly when it
shows valid and ready 1 (`1a36f91`). That RTL passes the bench, coverage and mutants items of
sign-off (signoff-12, at `06b00be`), the reset skew check (ci34, `.ci/run` on a clean clone of
`8141e9b`) and the other RTL checks (clock gate checks, turnaround, Icarus reset check, on
eco-27).

Its layout is run r12 (runs/closure-13.rst to closure-16.rst). Its tree puts each gate's balance
chain behind the gate wherever the gate's enable has 60 ps of setup slack, and holds the clock
cells through the tree's setup repair. r12 was built from synthesis to detailed routing four
times with the same figures up to routing, the fourth time at `9b0b5f9` (route-r12d, 2 h 25 min).
`make final` runs one closing ECO round (`make eco6`) directly on the routed database: slow
loads mended by resizing their drivers, setup by threshold swaps and upsizing and then by a
delay cell in front of a capturing register's clock pin or a buffer in front of a clock gate's
clock pin, hold only if that broke it, repeated up to three times on the legalised result, and
the changed nets routed again. The first, second, third and swap rounds that made r12's first
finished layout (eco-24 at `39f4c68`, signoff-11: SIGNOFF FAIL on setup -14.1 ps and 19 data
pins over 75 ps) are out of the build and of CI; they stay in the tree and ran as `make final`
at `39f4c68`.

The last finished layout of the mended RTL is eco-27 (`make final` at `8141e9b`, the closing
round without moves). `signoff run signoff/butterwort_mc.toml -D variant=base --record` on its
final database (signoff-13) ends **SIGNOFF FAIL** on one item: 86 pins over the 75 ps data
transition limit at SS in both modes (worst 223.2 ps at `_131163_/A1`). Setup (+4.8 ps at SS)
and hold (+1.7 ps at FF) pass in every mode and corner, as do DRC, LVS, routing, IR drop (1.48%),
the bench, coverage and mutants and the other items. The project's own checks on eco-27 read 898
clock shapes outside M5 to M7 and a clock transition of 81.9 ps at `clkbuf_0__080310__split/A`,
both worse than before the mends (815 shapes, 58.4 ps), and idle power 17.40% of full load, below
the 19.03% before the mends and over the 15% limit; the other own checks pass. The round before
it, eco-26 (at `06b00be`, with moves of buffers to their loads, now off), ended SIGNOFF FAIL on
setup (-6.8 ps on one endpoint) and 263 slow pins (signoff-12). So the RTL as it stands is not
signed off; the last SIGNOFF PASS is eco-13 at `5ff96c1`, of the RTL before the mends.

The last sign-off judged eco-13, the layout of the RTL before the mends (`5e9db8c`), which the
picture's floorplan matches. `signoff run signoff/butterwort_mc.toml -D variant=base --record` on
its database (signoff-9, at `5ff96c1`) gave **SIGNOFF PASS**, with setup +1.6 ps at SS, hold
+10.6 ps, and DRC, LVS and routing clean, and the release bars passed (release-1); three of the
project's own checks failed there (clock transitions, clock layers and idle power), so release 1.0
has not been tagged. The rows of the table below that name eco-13, signoff-9 or earlier runs
describe that layout. The RTL was frozen at commit `d24c461` (Specification, section 19) and
changed under the freeze at `1cd712b` (one clock-gate level), at `5eda316` (a request queue fault
that a surviving mutant exposed) and by the five mends above.

The own checks that fail stand in `signoff/pending` with their figures. A whole build now takes
about 4 hours on this machine, within the 5 hours that a whole build must keep to: 2 h 25 min
from synthesis to detailed routing (route-r12d), 68 minutes for the closing round with the final
report and GDS (eco-26) and 23 minutes for the sign-off run (signoff-12, eight jobs, beside the
own checks).

The following table holds the targets against the measured results.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, aged derate (placement) | WNS >= -63 ps before routing | -60.9 ps | place-6, cfb4ff2 |
| Setup after the tree and repair | >= 0 | -19.2 ps (TNS -0.04 ns) on the RTL with five mends, balance chains behind gates; -21.1 ps (TNS -0.13 ns) with chains in front; 0.00 ps, TNS 0, with four; -1.23 ps with gate clones; 0.00 ps, TNS 0, with one gate level and no bank move | cts-r12, 421f084; cts-r11b, a8c0694; cts-r10, 53e364b; cts-24 (r6), 8849dc6; cts-23 (r5), 40ff3aa |
| Setup after global routing and repair | >= 0 | -12.8 ps on one endpoint (TNS -0.013 ns) on r12, five mends; -28.3 ps (TNS -0.36 ns) on r11; -44.6 ps on one endpoint (TNS -0.045 ns) after the last slew repair with four; +0.19 ps; -24.4 ps after the last slew repair | grt-r12, 421f084; grt-r11, a8c0694; grt-r10, 53e364b; grt-r7, 5eda316; grt-r8b, bcb6726 |
| Hold after global routing and repair | >= 0 | -19.0 ps on r12, five mends; -21.4 ps on r11; -18.0 ps with four; -10.6 ps, both corners loaded | grt-r12, 421f084; grt-r11, a8c0694; grt-r10, 53e364b; grt-r8b, bcb6726 |
| Setup, routed, mended RTL (sign-off, SS) | >= 0 | met: +4.8 ps on r12 after the closing round eco-27; -6.8 ps on 1 endpoint after eco-26 (with moves); -14.1 ps on 6 endpoints (TNS -0.05 ns) after four ECO rounds (eco-24) | signoff-13 on eco-27, 8141e9b; signoff-12 on eco-26, 06b00be; signoff-11 on eco-24, 39f4c68 |
| Setup, routed, func mode | >= 0 | met: +1.6 ps at SS, +231.4 ps at TT, +304.4 ps at FF (+6.0 ps at SS on eco-11); -68.6 ps at SS before the ECO | signoff-9 on eco-13, 5ff96c1; signoff-8 on eco-11, a485222; signoff-4 on r8bpre, a67a610 |
| Hold, routed | >= 0 | met: +1.7 ps at FF (+25.3 ps at SS) on eco-27; +0.8 ps at FF on eco-26; +11.7 ps on eco-24; +10.6 ps at SS, +19.5 ps at TT, +11.6 ps at FF, both modes, on eco-13 | signoff-13; signoff-12; signoff-11; signoff-9 on eco-13, 5ff96c1 |
| Clock-gate enables, routed (review case S4) | >= 0 | every gate enable met (slack passes at every corner); on eco-9 the worst setup path of the block ended at the row gate's enable (+12.2 ps at SS) | signoff-9; signoff-7 |
| Hold after the tree and repair | >= 0 | -32.2 ps at the hold buffer cap (2,145 buffers, 1,168 port delay cells) on the RTL with five mends, chains behind gates; -45.4 ps at the cap (2,146 buffers, 1,165 port delay cells) with the chains in front; -39.5 ps (2,163 buffers, 1,123 port delay cells) with four; -46.5 ps (2,145 buffers, 971 port delay cells) before the mends | cts-r12, 421f084; cts-r11b, a8c0694; cts-r10, 53e364b; cts-r7, 5eda316 |
| Clock insertion delay at SS | about 300 ps | 413.6 ps mean routed; 417.4 ps placed | signoff-9; cts-r7 |
| Skew between gated subtrees | 30 ps | 24.9 ps | cts-r7 |
| Port skew | <= 62.5 ps | 38.3 ps at SS routed (42.9 ps on eco-11) | signoff-9; signoff-8 |
| Register clock pins at SS, placed | 45 ps | 41.5 ps, none over, with the mend at the tree stage; 67.3 ps (72 over) without | cts-r7; cts-24 |
| SLVT share of cells | <= 28% | 10.3%; 11.0% on the mended RTL | eco-13; eco-17 (make check-slvt-share) |
| Data / clock transition | 75 / 45 ps | 86 data pins over at SS in both modes (worst 223.2 ps at `_131163_/A1`), missed, on eco-27; 263 over (worst 243 ps) on eco-26; 19 over (worst 82.1 ps) on eco-24; met on eco-13 | signoff-13; signoff-12; signoff-11; signoff-9 |
| Clock nets above leaf on M5-M7 | routed check | 898 shapes outside (1,151 nets above the leaf level) on eco-27, missed; 864 on eco-26; 815 on eco-24 and before the mends (eco-13, 1,055 nets); 1,121 on r10 | eco-27 (make check-clock-layers, 8141e9b); eco-26, 06b00be; eco-24, 39f4c68; eco-13; eco-17 |
| Clock transition at SS, every clock pin | 45 ps | 81.9 ps at `clkbuf_0__080310__split/A` on eco-27 and eco-26, missed; 80.5 ps at `_152281__after_1/A` on eco-24; 58.4 ps before the mends; 70.2 ps on r10 | eco-27 (make check-transitions, 8141e9b); eco-26, 06b00be; eco-24, 39f4c68; eco-13; eco-17 |
| Idle / full-load standard-cell power | <= 15% | 17.40% (2.165 of 12.446 mW at TT, on the final database's SPEF) on eco-27, missed; 17.38% on eco-26; 17.32% (2.144 of 12.380 mW) on r12's routed database before its ECO rounds (route-r12b, 5435dcd); 19.03% (2.519 of 13.236 mW at TT) before the mends, missed; 9.93% on route-3; 20.54% (2.754 of 13.406 mW) with four mends | eco-27 (make check-power-ratio, 8141e9b); eco-26, 06b00be; route-r12b; eco-13; route-3; eco-17 |
| Static IR drop per rail | <= 3% | 1.48% on eco-27 and eco-26; 1.37% on eco-13 | signoff-13; signoff-12; signoff-9 |
| Detailed routing, DRC, LVS | clean | pass, pass, pass | signoff-9 |
| Structure (constants, unread inputs) | none unlisted | pass, with the unused APB and address bits allowed (APB address bits 1 and 0 among them) | cts-r10 database (signoff --only structure, scratch configuration), 53e364b |
| Hand-off views read back | pass | pass, negative check fails as it must | views-4 on eco-13, 3d50f98 |
| Read stream, cycles per line | <= 2.0 | 2.000 | bench `+test=workload` (ci22, e7a4e90) |
| Write stream, cycles per line | <= 2.0 | 2.000 | bench `+test=workload` (ci22, e7a4e90) |
| Open-row hit latency | <= 6 cycles | 3 | bench `+test=latency` (ci22, e7a4e90) |
| In-order read latency | <= 5 cycles | 4 | bench `+test=latency` (ci22, e7a4e90) |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 95% (19 of 20); survivors 8, 18 and 97 (M96 of the design review, section 4) | ci22 (`.ci/run` on a clean clone), e7a4e90; ci21, 11f74fe |
| Turnaround beside an own-bank stream | turnaround rule | pass, waits of 20 to 22 cycles against 64 | `make check-turnaround` (verify-2), 5eda316; pass again at 53e364b |
| Line and branch coverage | >= 90% | 98.89%, 98.36% | ci22, e7a4e90 |
| Clock gate checks (design review T1 to T6) | pass | pass in all twelve runs | `make check-gates`, 53e364b |
| Registers leaving their domain at a reset whose net reaches part of them 40 ps late | none torn | pass in five scenarios (row precharge, column write, NoC response, acknowledge, APB update); three failed on the RTL before the mend | `make check-reset-skew`, 53e364b; 5e9db8c |
| Cells (plan about 50,000; limit 150,000) | QUEUE_DEPTH 24..48 | 82,570 at depth 24 synthesized (five mends); 110,970 instances routed (taps included) before the mends | synth-r12; route-5 |
| Starting utilization, aspect | 54%, 1.5 | 54.4%, 1.49 | route-3 (make check-floorplan) |
| Die area at RTL freeze | <= 26,153.5 um2 | 26,153.5 um2 (133.056 x 196.560 um), now held by `CORE_OUTLINE` | place-6; r5 (53.95% starting utilization) |
| Scan shift, reset simulation | pass | nine chains shift (1,278, 1,279 and 208 flops); no control output unknown after reset (489 checks of 18 outputs, mended RTL) | eco-13 (make check-scan-shift); make sim-icarus-reset, 53e364b |
| Global routing overflow | 0 | 0 (1,124,211 um of wire) on r12; 0 (1,129,075 um) on r11; 0 (1,159,150 um) with four; 0 (1,105,590 um) | grt-r12, 421f084; grt-r11, a8c0694; grt-r10, 53e364b; grt-r7, 5eda316 |
| Detailed routing violations | 0 | 0 after route-r12d and after the closing round's ECO routing (eco-26, eco-27), sign-off routing and DRC pass (signoff-13); 0 after each of r12's three routed ECO rounds of eco-20 to eco-22 and signoff-11; 0 after the fourth ECO round of the RTL before the mends (515 after its first pass) | route-r12d, eco-26 and eco-27; signoff-13; eco-20 to eco-22, ee55b7b; signoff-11; eco-13, d159180 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | simulation models of the register files and clock-gate cells |
| `tb/`, `model/` | testbench, DRAM model, reference model; Murphi protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `kit/` | script that derives the automotive kit |
| `flow/`, `scripts/` | flow settings and Tcl hooks, floorplan check, picture script |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, review tables |
| `runs/` | table of runs and their records |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout's Python module, and
rumur for the protocol models (Debian package `rumur`, used outside CI).

## Commands

The test command, which CI runs, is `make ci`. It runs `signoff run signoff/butterwort_mc.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies,
`signoff run --early` on the placed database, the floorplan and scan check, and the reset skew
check (`make check-reset-skew`). CI places in a
flow variant of its own (`ci`) without timing-driven placement, whose repair takes too long for
CI at this size; the flow's own runs keep it.

Other targets: `make kit`, `make synth`, `make floorplan`, `make global-place`, `make place`,
`make cts`, `make grt`, `make route`, `make eco` (repair on the routed block's own extraction,
with the changed nets routed again), `make eco3` (the second round: slew repair before setup and after hold on parasitics with
sign-off's via resistances, and the output port buffer mend), `make eco4` (the third round: copies
of the clock leaf drivers for far loads, slew buffers on the last slow data nets, room made for new
cells by pushing logic neighbours along their rows), `make eco5` (the swap round: setup
mended by threshold swaps alone, no cell moved or added, nothing routed), `make eco6` (the closing
round: a delay cell or buffer with one slow load moved beside it, the drivers of the other slow
nets resized in place or given a faster threshold, setup by threshold swaps, upsizing and a delay
cell in front of the clock pin of a capturing register or of a clock gate whose enable misses, hold only if that broke it, all repeated up to
three times on the legalised result, the changed nets routed again; it follows the routed
database, or with `ECO6_AFTER=eco5` or `ECO6_AFTER=eco` the earlier rounds), `make final` (final
report and GDS, after `make eco6`), `make sim`,
`make sim-icarus-reset`, `make model`, `make model-faults`, `make check-floorplan`,
`make picture-placed`, `make picture-routed`, `make picture-congestion`, `make bump-sources`,
and the project's own checks (`make checks`: SLVT share, clock layers, transitions, scan shift,
idle against full power, the clock gate checks of the design review's third reading, also
run alone by `make check-gates`, the turnaround case, and the reset skew check, in which two
copies of the block run side by side with the reset nets of one 40 ps late and every register
that leaves its domain must match at every edge). `make signoff` rebuilds the level to GDS and runs the full sign-off and
the own checks. The second run of the first round's script (stage `eco2`, settings in
`flow/retired/eco2.mk`) is no longer part of the build or of CI; it runs with `make eco2` at commit
`f86c0ec`.

`make views` writes the hand-off views into `build/views` from the final database (GDS, LEF
abstract, netlist, a Liberty model and a SPEF for SS, TT and FF, and the SDC of each mode), and
`make check-views` reads them back; doc/integration.rst says which to use for what.

The following table gives the stage times of run r7 on this machine (15 cores, 48 GB).

| Stage | Threads | Time | Run |
|---|---|---|---|
| Synthesis | 1 | 8.3 min | synth-r7 |
| Floorplan and power grid | 1 | 2 min | r7 |
| Global placement with scan stitch | 8 | 18 min | r7 |
| Resize and detailed placement | 8 | 3.5 min | r7 |
| Tree stage (tree, mend, balance, setup and capped hold repair) | 8 | 29.6 min | cts-r7 |
| Global routing with slew and setup repair | 14 | 44.6 min (pin access 8 min) | grt-r7 |
| Global routing with the repairs of closure pass 5 | 14 | 105.5 min (pin access 10.4 min, slew repair 43.2 min) | grt-r8b |
| Detailed routing to no violation | 14 | 2 h 12 min with pin access (34.9 GB peak); 2 h 3 min (38.0 GB) | route-5; route-6 |
| Final report and GDS | 8 | 12 min | r7pre |
| ECO on the routed block (repair, whole block routed again) | 14 | 3 h: repair 13 min, pin access 12 min, routing 2 h 26 min in six passes (40.7 GB) | eco-5 (r8b) |
| ECO on the routed block, changed nets routed again | 14 | 1 h 42 min (routing 1 h 21 min, 41.3 GB); 2 h 16 min with the clock port mend (routing 1 h 39 min, 40.9 GB) | eco-7; eco-8 |
| Third ECO round (stage `eco3`: extraction with via resistance, port mend, slew, setup and hold repair, changed nets routed again) | 14 | 1 h 30 min (repair 12 min, routing 1 h 2 min, 41.8 GB) | eco-11 |
| Fourth ECO round (stage `eco4`: clock leaf copies, slew buffers, room for new cells, changed nets routed again) | 14 | 1 h 31 min (mends, repair and placement 16 min, routing 58 min, 42.9 GB) | eco-13 |
| Detailed routing and four ECO rounds of the mended RTL | 14 | routing 1 h 7 min (38.9 GB); rounds 53, 54, 51 and 63 min with their extraction | route-r10; eco-14 to eco-17 |
| Detailed routing of the RTL with five mends | 14 | 1 h 24 min (38.8 GB) | route-r11 |
| Synthesis to global routing of the RTL with five mends | 8 (14 for global routing) | synthesis 7.1 min, global placement 10.7 min, resize and detailed placement 2.4 min, tree stage 21.3 min, global routing 72 min (4.9 GB) | synth-r11, cts-r11b, grt-r11 |
| Synthesis to detailed routing of r12 (five mends, balance chains behind gates) | 8 (14 for routing) | synthesis 9 min, global placement 13 min, resize and detailed placement 3 min, tree stage 27.6 min, global routing 73 min, detailed routing 83 min (38.2 GB) | synth-r12 to route-r12 |
| ECO rounds of r12 and final report | 14 (8 for the swap round and the final report) | first round 55 min (routing 41 min, with the pin of its earlier stop given), second 48 min, third 53 min, swap round with its apply session about 10 min, final report and GDS 7 min | eco-20 to eco-24 |
| Synthesis to detailed routing of r12, built a third time | 8 (14 for routing) | synthesis 9 min, global placement 12.5 min, tree stage 31.6 min, global routing 86.8 min (beside trials and CI), detailed routing 2 h 22 min (38.3 GB, alone) | synth-r12c to route-r12c |
| Sign-off run | 10 jobs | 48 min | signoff-9 |
| Sign-off run of r12 | 8 jobs | 31 min (beside the own checks) | signoff-11 |
| Synthesis to detailed routing of r12, built again | 8 (14 for routing) | synthesis 5 min, floorplan 1 min, global placement 8 min, resize and detailed placement 2 min, tree stage 19.5 min, global routing 64.6 min, detailed routing 64.7 min (37.9 GB): 2 h 45 min in all | synth-r12b to route-r12b |
| Synthesis to detailed routing of r12, built a fourth time | 8 (14 for routing) | synthesis 6 min, floorplan 1 min, global placement 10.5 min, detailed placement 2 min, tree stage 20.9 min, global routing 41.6 min, detailed routing 61.6 min (38.0 GB): 2 h 25 min in all, alone on the machine | synth-r12d to route-r12d |
| Closing ECO round with final report and GDS | 14 (8 for the final report) | 68 min | eco-26 |
| Sign-off run of eco-26 | 8 jobs | 23 min (beside the own checks) | signoff-12 |
| Closing ECO round without moves, final report and GDS | 14 (8 for the final report) | 67 min | eco-27 |
| Sign-off run of eco-27 | 8 jobs | 27 min (beside the own checks) | signoff-13 |

For r12, synthesis to detailed routing took about 3 h 30 min (global and detailed routing 2 h 36
min of it), the four ECO rounds with the final report about 2 h 50 min, and the sign-off run
31 min: about 7 hours, over the 5 hours that a whole build must keep to. Detailed routing is most
of it, since each ECO round's first routing passes over its changed nets cover most of the block
(20 minutes for the first pass of eco-20).
