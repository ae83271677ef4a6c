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

The picture shows run route-3 after one detailed-routing pass: the control logic in the north,
the two rows of register-file macros (write data queue above, read reorder buffer below) in the
south data band, under the power grid.

## Status

The block is **not signed off**. The RTL is frozen at commit `d24c461` (see the Specification,
section 19). One `make signoff` (run signoff-1, on commit `6ff11cf`) rebuilt the level to a
routed database and a GDS (run route-3) and ran every check of the sign-off and the project's
own scripts. Function, equivalence, crossings, placement, macros, grid, antennas, power and
corners pass. Timing, clocks, slew, routing, DRC, LVS and IR drop are open, because this first
layout has no timing repair after the tree and stops after one detailed-routing pass.
Every open item stands in `signoff/pending` with its figure.

The following table holds the targets against the measured results.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, aged derate (placement) | WNS >= -63 ps before routing | -60.9 ps | place-6, cfb4ff2 |
| Setup, routed, func mode | >= 0 | -251 ps at SS (310 endpoints), +115 ps at TT, +216 ps at FF | signoff-1 on route-3, 6ff11cf |
| Hold, routed | >= 0 | -156 ps at SS (2,583 endpoints), -89 ps at TT, -72 ps at FF | signoff-1 |
| Clock skew between gated subtrees | 30 ps planned | 124 ps (means 374 to 498 ps at SS) | cts-7 |
| Port skew | <= 62.5 ps | 76.3 ps | signoff-1 |
| SLVT share of cells | <= 28% | 8.6% | route-3 (make check-slvt-share) |
| Data / clock transition at SS | 75 / 45 ps | 448.5 / 234.4 ps | route-3 (make check-transitions) |
| Clock nets above leaf on M5-M7 | routed check | 1,018 shapes outside | route-3 (make check-clock-layers) |
| Idle / full-load standard-cell power | <= 15% | 9.93% (1.161 of 11.687 mW at TT) | route-3 (make check-power-ratio) |
| Static IR drop per rail | <= 3% | 8.28% VDD, 10.74% VSS | signoff-1 |
| Detailed routing | clean | 28,469 markers, 443 DRC beyond stock, 2,453 LVS shorts | signoff-1 |
| Read stream, cycles per line | <= 2.0 | 2.000 | bench `+test=workload` |
| Write stream, cycles per line | <= 2.0 | 2.000 | bench `+test=workload` |
| Open-row hit latency | <= 6 cycles | 3 | bench `+test=latency` |
| In-order read latency | <= 5 cycles | 4 | bench `+test=latency` |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | signoff-1 |
| Line and branch coverage | >= 90% | 98.88%, 98.34% | signoff-1 (also in CI) |
| Cells (plan about 50,000; limit 150,000) | QUEUE_DEPTH 24..48 | 82,581 at depth 24 synthesized, 101,278 placed after the tree | synth-5, route-3 |
| Starting utilization, aspect | 54%, 1.5 | 54.4%, 1.49 | route-3 (make check-floorplan) |
| Outline at RTL freeze | goal | die 133.056 x 196.560 um, core 128.736 x 192.240 um | place-6 |
| Scan shift, reset simulation | pass | nine chains shift; no control output unknown after reset | route-3 |
| Global routing overflow | 0 | 0 (1,117,657 um of wire) | grt-2 |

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
| `doc/` | specification, interface, review tables |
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
`make cts`, `make grt`, `make route`, `make final` (fill, final report and GDS), `make sim`,
`make sim-icarus-reset`, `make model`, `make model-faults`, `make check-floorplan`,
`make picture-placed`, `make picture-routed`, `make picture-congestion`, `make bump-sources`,
and the project's own checks (`make checks`: SLVT share, clock layers, transitions, scan shift,
idle against full power). `make signoff` rebuilds the level to GDS and runs
the full sign-off and the own checks. At this size synthesis takes about 11 minutes, placement
21, the tree 4, global routing 16 and one detailed-routing pass 50 minutes on fourteen threads
(34 GB), and the sign-off run 45 minutes.
