# Larvikite-IOMMU

Larvikite-IOMMU is the DMA address-translation and stash-attribute unit of an
embedded networking SoC. Every DMA master's 48-bit I/O virtual address is
checked against its stream's window, looked up in a 4-way translation cache
and sent on to the coherency fabric as a 40-bit physical address with a stash
target and a cache-level hint. Misses wait in a miss buffer while up to eight
two-level table walks run over an AXI4 read master in the memory-fabric clock
domain. The block is one flat level, `iommu`, in ASAP7 at 850 MHz (SS, 0.63 V,
100 C) with 12 SRAM macros.

![Placed layout](runs/iommu_placed.png)

## Targets and results

Figures come from commit `873dee0`: the CI run in a clean clone (`bash .ci/run`)
and the placed database it built (`runs/place-12-entries.rst`). Timing is
after placement with ideal clocks, not sign-off timing.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1,176 ps, setup met with 5% OCV | WNS -26.1 ps after placement (within the 59 ps allowed at this stage) | place-12 (CI) |
| Fabric clock at SS | 1,250 ps | WNS +60.8 ps after placement | place-12 (CI) |
| Hold at SS and FF | met | +15.9 ps (core) and +22.2 ps (fabric) at SS after placement; FF not run | place-12 (CI) |
| Hit throughput | 1 translation per cycle | 1.000 | bench run `workload` |
| Hit latency | at most 6 cycles | 5 | bench run `workload` |
| Placed cells | about 48,000 | 49,403 at MISS_ENTRIES 12 | place-12 (CI) |
| SRAM macros | 12 | 12 | place-12 (CI) |
| SLVT share | at most 25% | 10.5% | place-12 (CI) |
| Outline | 2:1, long side east-west, 52% at start | 269.67 x 134.83 um, 53% after placement | place-12 (CI) |
| Signal layers | M1 to M7, grid on M8 and M9 | set in the flow (M2 to M7); not routed yet | flow/config.mk |
| Static IR drop | within 3% per rail | not measured yet | |
| Mutants | 85% and 70% | 30 of 30 and 20 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage |

## Status

The design is **not signed off**. Closed so far: the specification, the RTL
of every unit at full size with all 12 macros, the cycle-accurate reference
model, the self-checking bench (11 runs, mutants and coverage pass), the two
Murphi models, the constraints of both modes, and the flow through detailed
placement with its floorplan check and `signoff run --early`.

Open: scan stitching, clock trees, routing, fill and GDS, and so every check
of a whole `signoff run` (timing with parasitics at every corner, power and
IR drop, DRC and LVS, equivalence, gate-level simulation, crossings). The
ordering loop's 60 ps reserve for the late change is not yet shown (49.4 ps
after placement). The late change (`iommu_eco`) is not started. The RTL is
not frozen.

## Using the repository

The tools are those of an OpenROAD-flow-scripts machine (OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout) with the ASAP7 platform in
`$FLOW_HOME`, and `signoff`, the sign-off command that judges what the project
builds. The Murphi models need the `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | the test suite that CI runs: lint, `signoff run --only lock,design,bench,mutants`, the credits case at 12, 16 and 20 entries, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan check with its self-test |
| `make bench` | the testbench's runs against the reference model, without `signoff` |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make flow-place` | synthesis, floorplan and placement under `build/flow` |

`build/` holds everything that is built and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block and its wrappers; `rtl/macros/` the SRAM models for simulation |
| `model/` | cycle-accurate reference model and the Murphi models |
| `tb/`, `tests/` | testbench, size and four-state checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | ORFS settings and the floorplan, pin, power-grid and scan scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | table of runs and a record of each run that decided something |
