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

Figures come from the base revision's final database `closure/6_final`
(`runs/closure-eco.rst`): the RTL frozen at `eb8e5d2`, the flow of commit
`a48dfc5` built from synthesis (`runs/closure-pass.rst`), then the closure
ECO of commit `c278ee1` on the routed database, routed again to no marker,
with fill and GDS. One whole `signoff run signoff/iommu.toml --record` ran on
it in both modes at SS, TT and FF (`build/signoff/full`, 56 minutes). Its
verdict was **SIGNOFF FAIL** only because slack and clocks still carried
pending rows of misses that the ECO had mended. With `signoff/pending`
rewritten from that run, `--only slack,clocks,electrical` passes slack and
clocks and leaves electrical open on its listed row. The figures are
recorded in `runs/signoff.csv`, and the project's own checks ran on the same
database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1,176 ps, setup met with 5% OCV | +8.8 ps (func), +174.7 ps (shift) | closure-eco: slack |
| Fabric clock at SS | 1,250 ps | +44.4 ps | report_timing, closure/6_final |
| Hold | met at SS, TT and FF | +13.1, +10.2 and +2.1 ps, both modes | closure-eco: slack |
| Clock pulse width | met | +516.8 ps | closure-eco: slack |
| Output budget | met | +56.5 ps at SS | closure-eco: slack |
| Ordering loop reserve | 60 ps at SS | **+34.1 ps** | report_timing, closure/6_final |
| Slew and capacitance | Liberty's limits | **1 pin over at SS**: `scan_out_buffer_21/Y` 0.3226 ns against 0.32 ns; TT, FF and capacitance met | closure-eco: electrical |
| Clock slew | 60 ps at TT | 46.7 ps | closure-eco: clocks |
| Port-register skew | 58.8 ps | 54.6 ps at SS | closure-eco: clocks |
| Hit throughput | 1 translation per cycle | 1.000 | bench run `workload` |
| Hit latency | at most 6 cycles | 5 | bench run `workload` |
| Placed cells | about 48,000 | 53,842 (+12.2%) | check-cells |
| SRAM macros | 12 | 12 | check-final-floorplan |
| SLVT share | at most 25% | 15.1% | check-cells |
| Outline | 2:1, long side east-west, 52% at start | die 269.313 x 134.657 um (36,265 um2), 2.000:1; 52.1% at start, 53.9% final | check-floorplan |
| Signal layers | M1 to M7, grid on M8 and M9 | signals on M7 and below | check-routing |
| Routing | no open or short | pass: router converged, no marker, short or open | closure-eco: routing |
| LVS | clean | pass | closure-eco: lvs |
| DRC | clean | pass | closure-eco: drc |
| Static IR drop | within 3% per rail | VDD 2.50%, VSS 2.28% at the 24 bump pads | closure-eco: ir |
| Power | no limit given | 65.72 mW at TT on the workload | closure-eco: power |
| RTL match | netlist equals RTL | **open**: 128 registers (`u_walker.pc_lru`) and 4 pointer-cache macro inputs differ, because synthesis names the array's flops in the opposite order to the check; outputs match | closure-eco: rtl |
| Equivalence, gate-level simulation | pass | pass 6 of 6, 22 of 22 | closure-eco |
| Scan | chains by domain, at most about 500 flops | 24 chains, 8,842 flops, shift passes on the final netlist | scan-shift |
| Reset | control outputs known after reset | passes | fourstate |
| Mutants | 85% and 70% | 30 of 30 and 20 of 20 (both revisions) | closure-eco, CI |
| Coverage | 90% lines and branches | 100% and 100% (both revisions) | closure-eco, CI |

The whole run before the closure ECO is in `runs/closure-pass.rst`.

## Status

The design is **not signed off**. The closure ECO (`make flow-closure-final`,
`eco/closure.tcl`) moved the clock leaf buffers that stood far from their
sinks, sped up the gated branch of the late port register, repaired slew
and hold, and routed the block anew from its guides. Hold, clock slew and
port skew now pass at every corner, setup is met in both modes, and
routing, DRC, LVS and IR drop pass.

Open, each in `signoff/pending`: one scan_out buffer 2.6 ps over the slew
limit at SS; the `rtl` check's 128 `u_walker.pc_lru` registers and the
pointer cache's two enables, where the netlist is right but synthesis names
the array's flops in the reverse order of the check's reading (a
name-keeping synthesis needs a rebuild from synthesis); and the ordering-loop
reserve of review finding S5 (+34.1 ps against 60 ps). Routing an ECO
incrementally on the routed database did not converge here (1,579 markers
that the router would not mend), so both ECO stages route the whole block
again, about 90 minutes.

The late change (`iommu_eco`): specification, Murphi model, RTL under the
define `IOMMU_STRICT_READS`, reference model, the `strict` bench run, its
design file and sign-off configuration, and the ECO stage (`make flow-eco`)
are in. Without the define the flow's synthesis gives the base netlist
line for line. The stage ran on `closure/6_final` at commit `5727295`
(`runs/eco-route.rst`): 88 patch cells, 33 gates removed, 11 scan_out
repeaters, 3 threshold swaps, routed again to no marker; its own targets
pass (0.17% of cells added or swapped, no start cell moved, clock tree
kept, all 24 chains shift), and the views of both revisions were written.
Its whole `signoff run signoff/iommu_eco.toml --record` ended **SIGNOFF
FAIL**: setup at SS misses by 164.5 ps on 516 endpoints through the new
term (the stage's own timing called it +34.1 ps), the rtl check has the
base's pc_lru pairing, and four checks failed because that configuration
lacked the base's modes, crossings, allowed ports and budgets. Those now
come from `signoff/iommu.common.toml`, and a rerun of `structure`,
`crossings`, `constrained` and `sdc` on the same database passed all four
(`runs/eco-route.rst`). Electrical passes there: the repeaters mend the slew
miss that the base revision keeps. A trial of 49 threshold swaps on the
base's final database brought the ordering loop to +64.7 ps
(`runs/loop-vt-trial.rst`) but was not written into the base revision.
No `--release` run and no `make signoff` from a clean clone were made, so
there is no release 1.0.

The RTL is frozen at commit `eb8e5d2`. Synthesized with the closure pass's
settings it gives 49,977 cells. After freeze, an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit
message.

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
