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

The picture shows r6 after detailed routing (route-4, before its ECO), drawn without the M8 and
M9 straps: the control logic in the north, the two rows of register-file macros (write data
queue above, read reorder buffer below) in the south data band, and the signal routing over
both, which still hides most of the cell rows.

## Status

The block is **not signed off**, and release 1.0 has not been made. The RTL was frozen at commit
`d24c461` (see the Specification, section 19) and changed under the freeze at `1cd712b` to one
clock-gate level between the root and every register, the fix of the clock structure that the
first closure pass found at the root of the hold, skew and gate-enable misses. The last routed
database is route-3, and the last whole sign-off run is signoff-1 on it (commit `6ff11cf`), both
of the RTL before that change. Function, structure, equivalence, crossings, placement, macros,
grid, antennas, power and corners pass there. The first closure pass (runs/closure-1.rst) traced
each open class to its cause and put a fix for each into the flow. The second
(runs/closure-2.rst) bounded hold repair, gave the input-port hold paths delay cells of their own,
and took the one-level RTL through a tree trial (trial sgl) and into run r5. The third
(runs/closure-3.rst) copies clock gates whose registers lie in two distant groups, which took the
worst register clock pin from 179.5 to 67.2 ps, adds a clock buffer mend to the ECO, leaves hold
repair out of global routing, and took run r6 through global routing with no overflow and detailed routing to no violation
(route-4, 2 hours 17 minutes), the first routing of the block to finish. IR drop is met with
the new grid (1.10% and 1.11%, run grid-2). One whole sign-off run on r6's routed
database before its ECO (signoff-2) passes routing, DRC and LVS and every other check but setup
(-54.5 ps), hold (-41.8 ps, not yet repaired after the tree), clock slew (68.7 ps on 85 pins),
data slew and the record. The ECO that repairs those stops in setup repair on an
incremental global-routing fault (GRT-0703), twice, and its cause is not yet found. A fault of the request queue was found from a
surviving mutant: a read beside a stream with one line in four in its own bank can wait 294 to
554 cycles against the turnaround rule. It is a listed miss (`make check-turnaround` fails), and
its RTL fix needs a run from synthesis.

The open items stand in `signoff/pending` with their figures:

- routing, DRC and LVS: the detailed routing of route-3 stopped after one pass (38,178 router
  violations), and all 443 DRC markers and 2,453 LVS shorts come from it; r6's global routing has
  no overflow (grt-8), its detailed routing ends with no violation (route-4), and signoff-2 passes
  routing, DRC and LVS on it, so those rows have left the pending list
- slack: setup -251 ps and hold -156 ps at SS on route-3, which had no repair after the tree;
  setup meets after repair at the tree of the one-level RTL (trial sgl, r5nb)
- clocks: clock slew 229.7 ps and port skew 76.3 ps on route-3; on r6's tree (cts-24) insertion
  is 431.5 ps against about 300, subtree means within 25.4 ps, port registers within 30.7 ps,
  and 72 register clock pins exceed 45 ps (worst 67.3 ps), which the ECO's clock buffer mend took
  to none in a trial with placement parasitics
- electrical: data slew 448.5 ps and 13 unbuffered scan ports on route-3, both now repaired in
  the flow and not yet judged on a routed run
- record: runs/signoff.csv needs a whole run with `--record`
- own checks: clock transition, clock layers, the clock-gate enable of the read buffer (second
  review case 4), which is again the worst setup endpoint after the tree of r6 (-5.1 ps with one
  corner loaded) and has no routed figure yet, and the turnaround check above

The following table holds the targets against the measured results.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, aged derate (placement) | WNS >= -63 ps before routing | -60.9 ps | place-6, cfb4ff2 |
| Setup after the tree and repair | >= 0 | -1.23 ps with gate clones; 0.00 ps, TNS 0, with one gate level and no bank move | cts-24 (r6), 8849dc6; cts-23 (r5), 40ff3aa |
| Setup after global routing and repair | >= 0 | -25.4 ps | grt-8 (r6), 5f02291 |
| Setup, routed, func mode | >= 0 | -54.5 ps at SS (14 endpoints), before the ECO | signoff-2 on r6, 097dc4f |
| Hold, routed | >= 0 | -41.8 ps at SS (1,196 endpoints), -20.7 ps at TT, -24.4 ps at FF, before the ECO | signoff-2 |
| Hold after the tree and repair | >= 0 | -33.1 ps after 1,419 port delay cells and the hold buffer cap; -59.8 ps on r5 | cts-24 (r6), 8849dc6; cts-23 (r5) |
| Clock insertion delay at SS | about 300 ps | 431.5 ps mean; 495 ps on r4 | cts-24 (r6); cts-17 |
| Skew between gated subtrees | 30 ps | 25.4 ps; 53.5 ps on r4 | cts-24 (r6); cts-17 |
| Port skew | <= 62.5 ps | 43.3 ps at SS routed | signoff-2 |
| Register clock pins at SS, placed | 45 ps | 67.3 ps (72 pins over); 179.5 ps (764) without gate clones | cts-24 (r6); trial r5nb |
| SLVT share of cells | <= 28% | 8.6% | route-3 (make check-slvt-share) |
| Data / clock transition | 75 / 45 ps | 301.7 ps at SS (1,903 pins) / 68.7 ps at TT (85 pins), before the ECO | signoff-2 |
| Clock nets above leaf on M5-M7 | routed check | 1,018 shapes outside | route-3 (make check-clock-layers) |
| Idle / full-load standard-cell power | <= 15% | 9.93% (1.161 of 11.687 mW at TT) | route-3 (make check-power-ratio) |
| Static IR drop per rail | <= 3% | 1.33% VDD, 1.36% VSS | signoff-2 |
| Detailed routing, DRC, LVS | clean | pass, pass (56 of 280 windows), pass | signoff-2 |
| Structure (constants, unread inputs) | none unlisted | pass, with the unused APB and address bits allowed | route-3 (signoff --only structure), 9ba57bd |
| Hand-off views read back | pass | pass, negative check fails as it must | views-1 on route-3, 6f93579 |
| Read stream, cycles per line | <= 2.0 | 2.000 | bench `+test=workload` |
| Write stream, cycles per line | <= 2.0 | 2.000 | bench `+test=workload` |
| Open-row hit latency | <= 6 cycles | 3 | bench `+test=latency` |
| In-order read latency | <= 5 cycles | 4 | bench `+test=latency` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20); survivors 8, 18, 26 and 96 (design review, section 4) | ci9 (`.ci/run` on a clean clone), 097dc4f |
| Turnaround beside an own-bank stream | turnaround rule | fails: a read waits over 64 cycles (294 to 554) | `make check-turnaround`, ecb894a |
| Line and branch coverage | >= 90% | 98.88%, 98.35% on the one-level RTL | verify-1 (also in CI) |
| Clock gate checks (design review T1 to T6) | pass | pass in all twelve runs | `make check-gates`, c9a051d |
| Cells (plan about 50,000; limit 150,000) | QUEUE_DEPTH 24..48 | 82,581 at depth 24 synthesized, 101,278 placed after the tree | synth-6, route-3 |
| Starting utilization, aspect | 54%, 1.5 | 54.4%, 1.49 | route-3 (make check-floorplan) |
| Die area at RTL freeze | <= 26,153.5 um2 | 26,153.5 um2 (133.056 x 196.560 um), now held by `CORE_OUTLINE` | place-6; r5 (53.95% starting utilization) |
| Scan shift, reset simulation | pass | nine chains shift; no control output unknown after reset | route-3 |
| Global routing overflow | 0 | 0 (1,085,233 um of wire) | grt-8 (r6), 5f02291 |
| Detailed routing violations | 0 | 0 after seven iterations (31,240 after the first) | route-4 (r6), 5f02291 |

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
`signoff run --early` on the placed database, and the floorplan and scan check. CI places in a
flow variant of its own (`ci`) without timing-driven placement, whose repair takes too long for
CI at this size; the flow's own runs keep it.

Other targets: `make kit`, `make synth`, `make floorplan`, `make global-place`, `make place`,
`make cts`, `make grt`, `make route`, `make eco` (repair on the routed block's own extraction,
with the changed nets routed again), `make final` (final report and GDS), `make sim`,
`make sim-icarus-reset`, `make model`, `make model-faults`, `make check-floorplan`,
`make picture-placed`, `make picture-routed`, `make picture-congestion`, `make bump-sources`,
and the project's own checks (`make checks`: SLVT share, clock layers, transitions, scan shift,
idle against full power, and the clock gate checks of the design review's third reading, also
run alone by `make check-gates`). `make signoff` rebuilds the level to GDS and runs the full sign-off and
the own checks.

`make views` writes the hand-off views into `build/views` from the final database (GDS, LEF
abstract, netlist, a Liberty model and a SPEF for SS, TT and FF, and the SDC of each mode), and
`make check-views` reads them back; doc/integration.rst says which to use for what.

The following table gives the stage times of runs r4 to r6 on this machine (15 cores, 48 GB).

| Stage | Threads | Time | Run |
|---|---|---|---|
| Synthesis | 1 | 15 min | synth-7 (r5) |
| Floorplan and power grid | 1 | 1 min | r5 |
| Global placement with scan stitch | 8 | 21 min | r5 |
| Resize and detailed placement | 8 | 4 min | r5 |
| Clock tree, balance and setup repair | 8 | about 10 min | cts-17 (r4) |
| Port delay cells and hold repair at the tree | 8 | about 25 min together | cts-22 (r4) |
| Whole tree stage | 8 | 33 to 35 min | cts-22 (r4), cts-23 (r5), cts-24 (r6) |
| Global routing with slew and setup repair | 14 | 38 min (pin access 8.5 min, routing 4.7 min) | grt-8 (r6) |
| Detailed routing to no violation | 14 | 2 h 17 min with pin access (36 GB peak); one pass shared the cores with CI | route-4 (r6) |
| Final report and GDS | 8 | about 10 min | route-3 |
| Sign-off run | 6 jobs | 45 min | signoff-1 |

Synthesis to detailed routing took about 4 hours 10 minutes for r5 and r6 (1 hour 55 minutes to
global routing, 2 hours 17 minutes of detailed routing), so a whole build with the ECO, the final
report and the sign-off run (45 minutes) does not yet fit within the 5 hours that the schedule
allows.
