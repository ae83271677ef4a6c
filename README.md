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

![placed design](runs/placed.png)

The picture shows run trial-1 after global placement: the control logic in the north, the two
rows of register-file macros (write data queue above, read reorder buffer below) in the south
data band.

## Status

The block is **not signed off**. The full-size RTL, testbench, protocol models, derived kit,
constraints and flow through global placement are in place; timing at placement is far from
closed, and nothing has been routed. Every open item stands in `signoff/pending`.

The following table holds the targets against the measured results.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, aged derate (placement) | WNS >= -63 ps before routing | -510 ps | trial-1, before da041c3 |
| Setup and hold, every mode, routed | >= 0 | not run | |
| SLVT share of cells | <= 28% | 25.7% (synthesis) | synth-1, before da041c3 |
| Data / clock transition at SS | 75 / 45 ps | not run | |
| Clock nets above leaf on M5-M7 | routed check | not run | |
| Idle / full-load standard-cell power | <= 15% | not run | |
| Static IR drop per rail | <= 3% | not run | |
| Read stream, cycles per line | <= 2.0 | 2.000 | bench `+test=workload` |
| Write stream, cycles per line | <= 2.0 | 2.000 | bench `+test=workload` |
| Open-row hit latency | <= 6 cycles | 3 | bench `+test=latency` |
| In-order read latency | <= 5 cycles | 4 | bench `+test=latency` |
| Cells (plan about 50,000) | QUEUE_DEPTH 24..48 | 90,048 at depth 32 | synth-1 |
| Starting utilization, aspect | 54%, 1.5 | 53.8%, 1.50 | trial-1 |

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
--only lock,design,bench,mutants`, the flow through global placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies,
`signoff run --early` on the placed database, and the floorplan and scan check. CI places in a
flow variant of its own (`ci`) without timing-driven placement, whose repair takes too long for
CI at this size; the flow's own runs keep it.

Other targets: `make kit`, `make synth`, `make floorplan`, `make global-place`, `make place`,
`make sim`, `make sim-icarus-reset`, `make model`, `make model-faults`, `make check-floorplan`,
`make picture-placed`. `make signoff` is the full sign-off run; it needs a routed database,
which the flow does not make yet.
