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

Figures come from the closure pass (`runs/closure-pass.rst`): the RTL frozen
at `eb8e5d2`, the flow of commit `c1a16c4` with the router bound of
`a48dfc5`, built from synthesis, the route converged with no marker, fill and
GDS (`base/6_final`), and one whole `signoff run signoff/iommu.toml --record`
on it in both modes at SS, TT and FF (`build/signoff/full`, 60 minutes,
verdict **SIGNOFF OPEN**: 24 checks passed; rtl, slack, clocks and electrical
open, every failing item listed in `signoff/pending`), recorded in
`runs/signoff.csv`. The project's own checks ran on the same database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1,176 ps, setup met with 5% OCV | +8.5 ps (func), +250.2 ps (shift) | closure-pass: slack |
| Fabric clock at SS | 1,250 ps | +40.0 ps | report_timing, 6_final |
| Hold at SS | met | +3.9 ps | closure-pass: slack |
| Hold at TT and FF | met | **-4.4 ps** (2 endpoints) and **-12.8 ps** (16), scan links of miss-buffer flops, both modes | closure-pass: slack |
| Clock pulse width | met | +490 ps | closure-pass: slack |
| Output budget | met | +54.6 ps at SS | closure-pass: slack |
| Ordering loop reserve | 60 ps at SS | **+36.0 ps** | report_timing, 6_final |
| Slew and capacitance | Liberty's limits | **5 pins over at SS** (worst 0.418 ns, scan_out buffers); TT, FF and capacitance met | closure-pass: electrical |
| Clock slew | 60 ps at TT | **84.4 ps** on 42 of 8,886 clock pins | closure-pass: clocks |
| Port-register skew | 58.8 ps | **61.7 ps** on 1 of 728 at SS; 44.8 ps at TT | closure-pass: clocks |
| Hit throughput | 1 translation per cycle | 1.000 | bench run `workload` |
| Hit latency | at most 6 cycles | 5 | bench run `workload` |
| Placed cells | about 48,000 | 53,639 (+11.7%) | check-cells |
| SRAM macros | 12 | 12 | check-final-floorplan |
| SLVT share | at most 25% | 15.2% | check-cells |
| Outline | 2:1, long side east-west, 52% at start | die 269.313 x 134.657 um (36,265 um2), 2.000:1; 52.1% at start, 53.9% final | check-floorplan |
| Signal layers | M1 to M7, grid on M8 and M9 | signals on M7 and below | check-routing |
| Routing | no open or short | pass: router converged, no marker, short or open | closure-pass: routing |
| LVS | clean | pass | closure-pass: lvs |
| DRC | clean | pass | closure-pass: drc |
| Static IR drop | within 3% per rail | VDD 2.50%, VSS 2.28% at the 24 bump pads | closure-pass: ir |
| Power | no limit given | 65.72 mW at TT on the workload | closure-pass: power |
| RTL match | netlist equals RTL | **open**: 128 registers (`u_walker.pc_lru`) and 4 pointer-cache macro inputs differ; outputs match | closure-pass: rtl |
| Equivalence, gate-level simulation | pass | pass 6 of 6, 22 of 22 | closure-pass |
| Scan | chains by domain, at most about 500 flops | 24 chains, 8,842 flops, shift passes on the final netlist | scan-shift |
| Reset | control outputs known after reset | passes | fourstate |
| Mutants | 85% and 70% | 30 of 30 and 20 of 20 (both revisions) | closure-pass, CI |
| Coverage | 90% lines and branches | 100% and 100% (both revisions) | closure-pass, CI |

The previous whole run, of the second pass, is in `runs/signoff-second.rst`.

## Status

The design is **not signed off**. The closure pass rebuilt the block from
synthesis with every fix that the second pass and the channel trial
justified (`runs/closure-pass.rst`): the outline fixed by its coordinates,
register names kept through synthesis, M5 straps every 10.8 um, a fan-out
bound, scan chains ordered by place with long hops buffered, clock leaves
split by place, and the detailed router run to convergence. Setup is met at
every corner in both modes; routing, DRC, LVS and IR drop pass.

Open, each in `signoff/pending`: hold at TT and FF on 2 and 16 scan links
in the miss buffer (-4.4 and -12.8 ps); clock slew of 84.4 ps on 42 pins;
one port register 2.9 ps over its skew limit; five scan_out buffers over the
slew limit at SS; the `rtl` check's 128 `u_walker.pc_lru` registers and the
pointer cache's enables, whose cause is not yet found (equiv, gate-level
simulation and the bench pass); and the ordering-loop reserve (+36.0 ps
against 60 ps). The closure ECO (`eco/closure.tcl`) mended the hold misses
on the database, but its detailed route rerouted the whole block from the
global guides and was stopped, so the final database is the flow's own. Two
fixes at the head have not yet been through a rebuild:
`flow/scan_reorder.tcl` moves the scan_out buffers to their ports, and
`flow/clock_leaf_split.tcl` moves every leaf buffer to the centre of its
sinks (the worst clock-slew leaf's buffer stood 50 um from them).

The late change (`iommu_eco`): specification, Murphi model, RTL under the
define `IOMMU_STRICT_READS`, reference model, the `strict` bench run, its
design file and sign-off configuration, and the ECO stage (`make flow-eco`)
are in. Without the define the flow's synthesis gives the base netlist
line for line. On the placed base database the change passes sign-off's
frozen and equiv checks and costs the ordering loop 78.1 ps
(`runs/eco-trial.rst`). It has not yet been applied to the routed base.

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
| `make signoff` | the flow from a clean checkout to GDS, the whole `signoff run` in both modes, and the project's own checks (scan shift simulation, four-state simulation, floorplan, cell counts and SLVT share, routing layers), each with its self-test; `make signoff-own` runs the own checks alone |
| `make views` | hand-off views from the routed database: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC by mode |
| `make bench` | the testbench's runs against the reference model, without `signoff` |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make flow-final` | synthesis, floorplan, placement, scan stitching, clock tree, routing, fill and GDS under `build/flow` |
| `make flow-closure` | the closure ECO on the routed database (`eco/closure.tcl`), a variant of its own; `flow-closure-final` adds fill and GDS |
| `make flow-eco` | the late change (`iommu_eco`) as a script on the base's final database, with fill and GDS; `make eco-targets` checks its frozen targets |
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
