# Larvikite-IOMMU

Larvikite-IOMMU is the DMA address-translation and stash-attribute unit of an
embedded networking SoC. Every DMA master's 48-bit I/O virtual address is
checked against its stream's window, looked up in a 4-way translation cache
and sent on to the coherency fabric as a 40-bit physical address with a stash
target and a cache-level hint. Misses wait in a miss buffer while up to eight
two-level table walks run over an AXI4 read master in the memory-fabric clock
domain. The block is one flat level, `iommu`, in ASAP7 at 850 MHz (SS, 0.63 V,
100 C) with 12 SRAM macros.

![Layout after the clock tree](runs/iommu_placed.png)

## Targets and results

Figures come from the first pass through the flow (`runs/full-first.rst`):
the RTL of commit `eb8e5d2`, taken through placement and the clock tree
with the flow of commit `6b54034` and through global routing with that of
commit `404ae32`, and from the clean-clone CI run
of commit `6b54034` (`bash .ci/run`, 11 steps passed). Timing is from
`scripts/report_timing.tcl` at SS with placement parasitics, one corner
loaded. It is not sign-off timing: no pass has been routed to the end, so no
whole `signoff run` has been made yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1,176 ps, setup met with 5% OCV | +30.3 ps after the clock tree; not routed | full-first |
| Fabric clock at SS | 1,250 ps | +37.8 ps after the clock tree | full-first |
| Hold at SS and FF | met | +18.9 ps at SS after the tree; the flow's repair ended at +9.4 ps over SS and FF together; no sign-off figure | full-first |
| Ordering loop reserve | 60 ps at SS | +86.1 ps after the tree | full-first |
| Hit throughput | 1 translation per cycle | 1.000 | bench run `workload` (CI) |
| Hit latency | at most 6 cycles | 5 | bench run `workload` (CI) |
| Placed cells | about 48,000 | 48,184 after placement, 52,182 after the tree and its 2,333 hold buffers | full-first |
| SRAM macros | 12 | 12 | full-first |
| SLVT share | at most 25% | 18.9% placed, 18.1% after the tree | full-first |
| Outline | 2:1, long side east-west, 52% at start | die 269.31 x 134.66 um, 52.4% after placement | full-first |
| Signal layers | M1 to M7, grid on M8 and M9 | global route on M2 to M7 without overflow (M7 at 0.9%); grid on M8 and M9 | full-first |
| Scan | chains by domain, at most about 500 flops | 23 core_clk chains of 365 to 366 and one fabric_clk chain of 459; shift simulation passes on the netlist after global routing | check_scan, scan-shift |
| Clock tree | | core_clk insertion 321 ps mean, skew 90 ps, port registers within 37 ps of the mean at SS | clock_report on 4_cts |
| Static IR drop | within 3% per rail | not measured | |
| Mutants | 85% and 70% | 30 of 30 and 20 of 20 | signoff mutants (CI) |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage (CI) |

## Status

The design is **not signed off**. Closed so far: the specification, the RTL of every unit at full size with
all 12 macros, the reference model, the self-checking bench (11 runs,
mutants and coverage pass in CI), the Murphi models, the constraints of both
modes, and the flow through scan stitching, the clock trees and global
routing, with checks of the floorplan and the scan chains in CI.

Open: detailed routing, fill and GDS, and so every check of a whole
`signoff run` (timing with extracted parasitics in both modes at every
corner, power and IR drop, DRC and LVS, equivalence, gate-level simulation,
crossings). The first detailed route had 32,016 violations after its first
iteration, and each further iteration took over half an hour. The hand-off
views and `make signoff` are written but have not run on a routed database.
The late change (`iommu_eco`) is not started.

The RTL is frozen at commit `eb8e5d2`. Synthesized, it gives 49,596 cells of 16,786 um2, and the flow sizes the
die to 269.31 x 134.66 um (36,265 um2) with a core of 260.66 x 130.14 um
(33,922 um2), at 52% starting utilization and 52.4% after placement. After freeze, an RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit message.

## Using the repository

The tools are those of an OpenROAD-flow-scripts machine (OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3) with the ASAP7
platform in `$FLOW_HOME`, and `signoff`, the sign-off command that judges what
the project builds. The Murphi models need the `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | the test suite that CI runs: lint, `signoff run --only lock,design,bench,mutants,coverage`, the credits case at 12, 16 and 20 entries, the four-state reset check, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan-chain checks with their self-tests |
| `make signoff` | the flow from a clean checkout to GDS, the whole `signoff run` in both modes, and the project's own checks (scan shift simulation, four-state simulation, floorplan, cell counts and SLVT share, routing layers), each with its self-test |
| `make views` | hand-off views from the routed database: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC by mode |
| `make bench` | the testbench's runs against the reference model, without `signoff` |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make flow-final` | synthesis, floorplan, placement, scan stitching, clock tree, routing, fill and GDS under `build/flow` |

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
