# Larvikite-IOMMU

Larvikite-IOMMU is the DMA address-translation and stash-attribute unit of an
embedded networking SoC. Every DMA master's 48-bit I/O virtual address is
checked against its stream's window, looked up in a 4-way translation cache
and sent on to the coherency fabric as a 40-bit physical address with a stash
target and a cache-level hint. Misses wait in a miss buffer while up to eight
two-level table walks run over an AXI4 read master in the memory-fabric clock
domain. The block is one flat level, `iommu`, in ASAP7 at 850 MHz (SS, 0.63 V,
100 C) with 12 SRAM macros.

![Routed layout](runs/iommu_routed.png)

## Targets and results

Figures come from the base revision's final database `closure/6_final`,
built from commit `cc2a58f` on this machine: the RTL frozen at `eb8e5d2`,
the flow from synthesis, and the closure stage (`eco/closure.tcl`) on the
routed database, routed again to no marker, with fill and GDS
(`runs/closure-vt.rst`). One whole `signoff run signoff/iommu.toml
--record` ran on it in both modes at SS, TT and FF (22 minutes): **SIGNOFF
OPEN**, 27 checks passed, only `rtl` open on its listed rows. The figures
are recorded in `runs/signoff.csv`; the project's own checks ran on the
same database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1,176 ps, setup met with 5% OCV | +59.8 ps (func), +170.9 ps (shift) | sign-off: slack |
| Fabric clock at SS | 1,250 ps | +79.7 ps | report_timing, closure/6_final |
| Hold | met at SS, TT and FF | +8.1, +8.0 and +1.8 ps, both modes | sign-off: slack |
| Clock pulse width | met | +518.5 ps | sign-off: slack |
| Output budget | met | +70.7 ps at SS | sign-off: slack |
| Ordering loop reserve (S5) | 60 ps at SS | +67.3 ps | report_timing, closure/6_final |
| Slew and capacitance | Liberty's limits | 0 pins over; worst slew 0.283 ns against 0.32 ns | sign-off: electrical |
| Clock slew | 60 ps at TT | 44.7 ps | sign-off: clocks |
| Port-register skew | 58.8 ps | 53.6 ps at SS | sign-off: clocks |
| Hit throughput | 1 translation per cycle | 1.000 | bench run `workload` |
| Hit latency | at most 6 cycles | 5 | bench run `workload` |
| Placed cells | about 48,000 | 53,859 (+12.2%) | check-cells |
| SRAM macros | 12 | 12 | check-final-floorplan |
| SLVT share | at most 25% | 15.2% | check-cells |
| Outline | 2:1, long side east-west, 52% at start | die 269.313 x 134.657 um (36,265 um2), 2.000:1; 52.1% at start, 53.9% final | check-floorplan |
| Signal layers | M1 to M7, grid on M8 and M9 | signals on M7 and below | check-routing |
| Routing | no open or short | pass: router converged, no marker, short or open | sign-off: routing |
| LVS | clean | pass | sign-off: lvs |
| DRC | clean | pass | sign-off: drc |
| Static IR drop | within 3% per rail | VDD 2.50%, VSS 2.28% at the 24 bump pads | sign-off: ir |
| Power | no limit given | 65.73 mW at TT on the workload | sign-off: power |
| RTL match | netlist equals RTL | **open**: 128 registers (`u_walker.pc_lru`) and 4 pointer-cache macro inputs differ, because synthesis names the array's flops in the opposite order to the check; outputs match | sign-off: rtl |
| Equivalence, gate-level simulation | pass | pass 6 of 6, 22 of 22 | sign-off |
| Scan | chains by domain, at most about 500 flops | 24 chains, 8,842 flops, shift passes on the final netlist | scan-shift |
| Reset | control outputs known after reset | passes | fourstate |
| Mutants | 85% and 70% | pass (both revisions) | sign-off, CI |
| Coverage | 90% lines and branches | 100% and 100% (both revisions) | sign-off, CI |

The late change (`iommu_eco`) on top of it is in `runs/eco-route-2.rst`
(built from the same commit): SIGNOFF OPEN with 28 checks passed and only
`rtl` open on the same pairing; setup +35.0 ps at SS, hold +1.2 ps at FF,
frozen placement and clock tree against the base, 105 cells added or
swapped (0.18%), all 24 chains shift.

## Status

Neither revision is signed off: both whole runs end **SIGNOFF OPEN** on one
check, `rtl`, whose two rows are listed in `signoff/pending`. There the
netlist is right (equiv, gate-level simulation and the bench pass), but
synthesis (`--no-implicit-memories`) packs the unpacked array
`u_walker.pc_lru[128]` with set s in bit 127-s and names each flop by its
bit, while the check names them by set, so it pairs mirrored flops; keeping
the names needs a new synthesis and a rebuild of the base from synthesis.
Everything else passes in both revisions: timing in both modes at SS, TT
and FF, electrical, clocks, routing, DRC, LVS, IR drop, equivalence,
gate-level simulation, bench, coverage and mutants.

Closed in this pass (`runs/closure-vt.rst`): the scan_out slew miss (11
midpoint repeaters in the closure stage), the ordering-loop reserve of
review finding S5 (+67.3 ps against 60 ps, by 73 threshold swaps before the
closure route), and a hold miss at an SRAM pin that the first version of
those swaps caused (-22.0 ps at FF, mended by launching the register later).
The late change now meets setup: its term is a kept net of its own in the
ECO RTL, which the patch ORs in beside the older rule
(`runs/eco-keep-trial.rst`), and the ECO stage times its edits with the
touched nets' estimate spliced into the start's SPEF
(`runs/eco-route-2.rst`). The first routed ECO had missed by 164.5 ps
(`runs/eco-route.rst`).

Not done: no `make signoff` from a clean clone (it rebuilds everything; by
this pass's stage times about two and a half hours), so there is no release
1.0. `signoff run --release` (nothing may be open) on the base revision
ended SIGNOFF FAIL on rtl alone, 28 checks passed (`runs/closure-vt.rst`);
none was run on `iommu_eco`.

Both ECO stages route the whole block again from its guides (about 37
minutes here): routing an ECO incrementally on the routed database did not
converge (`runs/closure-eco.rst`).

The RTL is frozen at commit `eb8e5d2`. Synthesized with the closure pass's
settings it gives 49,965 cells. After freeze, an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit
message; the ECO revision's RTL sits under the define `IOMMU_STRICT_READS`,
and `make eco-base-unchanged` shows the base netlist unchanged by it.


## Using the repository

The tools are those of an OpenROAD-flow-scripts machine (OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3) with the ASAP7
platform in `$FLOW_HOME`, and `signoff`, the sign-off command that judges what
the project builds. The Murphi models need the `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | the test suite that CI runs: lint, `signoff run --only lock,design,bench,mutants,coverage` for both revisions, the late change's lint, base-unchanged proof and four-state check, the credits case at 12, 16 and 20 entries, the four-state reset check, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan-chain checks with their self-tests |
| `make signoff` | the flow and the closure ECO from a clean checkout to GDS, the whole `signoff run` in both modes, and the project's own checks (scan shift simulation, four-state simulation, floorplan, cell counts and SLVT share, routing layers), each with its self-test; `make signoff-own` runs the own checks alone |
| `make views` | hand-off views from the routed database: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC by mode |
| `make bench` | the testbench's runs against the reference model, without `signoff` |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make flow-final` | synthesis, floorplan, placement, scan stitching, clock tree, routing, fill and GDS under `build/flow` |
| `make flow-closure` | the closure ECO on the routed database (`eco/closure.tcl`), a variant of its own; `flow-closure-final` adds fill and GDS and gives the base revision |
| `make flow-eco` | the late change (`iommu_eco`) as a script on the base revision's final database, with fill and GDS; `make eco-targets` checks its frozen targets |
| `make flow-routed-image`, `flow-congestion-image` | the routed picture and the global router's congestion map |

`build/` holds everything that is built and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block and its wrappers; `rtl/macros/` the SRAM models for simulation |
| `model/` | cycle-accurate reference model and the Murphi models |
| `tb/`, `tests/` | testbench, size, four-state and scan shift checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | ORFS settings and the floorplan, pin, power-grid, scan and clock-tree scripts |
| `scripts/` | the project's own checks, reports and view writers |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table of runs and a record of each run that decided something |
