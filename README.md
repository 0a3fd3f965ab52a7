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

Release 1.0.1 is the last released revision pair. Release 1.1 brings the
power to the new target of 50 mW and mends the walk crossing; both of its
revisions are signed off, and its release run from a clean clone is open
(see Status). The figures below come from the 1.1 base: the RTL frozen at
`361f04d` laid out in a checkout of the repository (flow to the global
route from `361f04d`, detailed route, the closure stage `eco/closure.tcl`
of `c4daa67` and the post-route hold and loop swaps `eco/hold_swaps.tcl`
and `eco/loop_swaps.tcl` of `eb3abd1`, fill and GDS), then `signoff run
signoff/iommu.toml --record` in both modes at SS, TT and FF: **SIGNOFF
PASS**, 28 checks passed, and the project's own checks passed, 10 of 10
(`runs/crossing-mend.rst`). It is not yet a clean-clone rebuild.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1,176 ps, setup met with 5% OCV | +41.2 ps (func), +227.4 ps (shift) | sign-off: slack |
| Fabric clock at SS | 1,250 ps | +128.3 ps | report_timing, closure/6_final |
| Hold | met at SS, TT and FF | +14.1, +13.2 and +0.9 ps, both modes | sign-off: slack |
| Output budget | met | +65.6 ps at SS | sign-off: slack |
| Ordering loop reserve (S5) | 60 ps at SS | +75.3 ps | report_timing, closure/6_final |
| Slew and capacitance | Liberty's limits | 0 pins over; worst slew 0.295 ns against 0.32 ns | sign-off: electrical |
| Clock slew | 60 ps at TT | 36.4 ps | sign-off: clocks |
| Port-register skew | 58.8 ps | 41.6 ps at SS | sign-off: clocks |
| Hit throughput | 1 translation per cycle | 1.000 | bench run `workload` |
| Hit latency | at most 6 cycles | 5 | bench run `workload` |
| Placed cells | about 48,000 | 55,426 (+15.5%) | check-cells |
| SRAM macros | 12 | 12 | check-final-floorplan |
| SLVT share | at most 25% | 17.6% | check-cells |
| Outline | 2:1, long side east-west, 52% at start | die 269.313 x 134.657 um (36,265 um2), 2.000:1; 52.3% at start, 54.3% final | check-floorplan, check-final-floorplan |
| Signal layers | M1 to M7, grid on M8 and M9 | signals on M7 and below | check-routing |
| Routing | no open or short | pass: 0 opens, 0 shorts, 0 rule violations | sign-off: routing |
| LVS | clean | pass | sign-off: lvs |
| DRC | clean | pass (258 rules) | sign-off: drc |
| Static IR drop | within 3% per rail | VDD 2.07%, VSS 1.61% | sign-off: ir |
| Power | at most 50 mW at TT on the workload | 45.432 mW | sign-off: power |
| RTL match | netlist equals RTL | pass, 7 of 7 (36 points by 20,000 random cycles) | sign-off: rtl |
| Equivalence, gate-level simulation | pass | pass 6 of 6, 22 of 22 | sign-off |
| Crossings | synchronized, reset by its own domain | pass, 7 of 7 | sign-off: crossings |
| Scan | chains by domain, at most about 500 flops | 24 chains, 8,856 flops, shift passes on the final netlist | scan-shift |
| Reset | control outputs known after reset | passes | fourstate |
| Mutants | 85% and 70% | 96.7% and 100% (29 of 30, 20 of 20; survivor `fill_v[3]`) | sign-off |
| Coverage | 90% lines and branches | 100% and 100% | sign-off |

The late change (`iommu_eco`, strictly ordered reads) of release 1.1 was
built by `make flow-eco` on that base's final database and signed off the
same way: `signoff run signoff/iommu_eco.toml --record` ended **SIGNOFF
PASS**, 29 checks passed, and its own checks passed, 7 of 7
(`runs/crossing-mend.rst`).

| Target (iommu_eco) | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS | 1,176 ps, setup met with 5% OCV | +41.3 ps (func), +235.2 ps (shift) | sign-off: slack |
| Hold | met at SS, TT and FF | +15.8, +13.4 and +1.2 ps, both modes | sign-off: slack |
| Ordering loop at SS | met | +41.3 ps (the change took 34.0 ps of the base's reserve) | report_timing, eco/6_final |
| Frozen against the base | ports, pins, outline, placement, clock tree | all kept; 27 cells and 2 registers added, 0 removed | sign-off: frozen |
| Cells added, moved or swapped | at most 1% of the base's | 29 (0.05%) | eco-targets |
| Scan | chains still shift | 24 chains, 8,858 flops | eco-targets |
| Routing, DRC, LVS | clean | pass | sign-off |
| Static IR drop | within 3% per rail | VDD 2.08%, VSS 1.61% | sign-off: ir |
| Power | at most 50 mW at TT on the workload | 45.438 mW | sign-off: power |
| RTL match, equivalence | pass | 7 of 7, 6 of 6 | sign-off |
| Mutants, coverage | 85% and 70%; 90% | 96.7% and 100%; 100% and 100% | sign-off |

## Status

Release 1.0.1 is signed off on both revisions. Release 1.1 adds a power
target of at most 50 mW at TT on the workload, which 1.0.1's 65.67 mW does
not meet, and is in progress. It also carries a mend of the walk crossing,
which changes the RTL of both revisions, so the block is laid out again
from the mended RTL.

- The RTL of 1.1 is frozen at **`361f04d`**. Each SRAM is clocked through
  a clock gate on its own access enable, and a cache way is read only for
  an op that uses its word and only while the way holds a valid entry.
  Hit latency stays 5 and throughput 1.0.
- The crossing FIFOs now move a pointer and its word on one decision at
  every edge, whatever a reset pin or port input does between edges
  (`doc/plan.rst`, Crossing state). Before, a reset that fell close to an
  edge could let the other half pop a word that was never written: a walk
  then completed with an old beat (a DMA to the wrong page), or an old
  address was read again on an ID with a read outstanding. `make
  crossing-race` shows both cases on the RTL before the mend and passes on
  the mended RTL (`runs/crossing-mend.rst`). Walk beats reach the core
  half two `fabric_clk` cycles later, and the AR register issues at most
  one read every second cycle.
- `make trace-compare` runs all 11 bench runs on the RTL and on 1.0.1's
  RTL with the same crossing mend, and finds every output equal on every
  clock edge, so the power changes alter no output.
- Layout of `4bc7eb1`, the mend's first version: routed clean and closed
  to +47.8 ps of setup. Its sign-off failed `crossings` (the raw fabric
  reset pin reached a FIFO flop, mended in `361f04d`), hold by 9.1 ps at FF
  on three scan links, one slew pin (0.361 ns against 0.32 ns) and
  port-register skew (66.8 ps against 58.8 ps) (`runs/crossing-mend.rst`).
- Layout of `361f04d`: routed clean and closed, and signed off: **SIGNOFF
  PASS**, 28 checks passed, 45.432 mW, setup +41.2 ps, hold +0.9 ps at FF
  (table above). Two closure changes made it so. The closure now times the
  nets of the cells that it moves or adds on placement estimates spliced
  into the base SPEF, since the base's wires had hidden a 47 ps hold loss
  at a scan link of the 4bc7eb1 layout. The RVT swap of skid entry 1's
  clock path, which caused the port-skew miss, is gone. A post-route stage
  (`eco/loop_swaps.tcl`) swaps cells on paths under 65 ps to a faster
  flavour drawn alike, which brought the ordering loop from +45.2 to
  +75.3 ps after the route (`runs/crossing-mend.rst`).
- The late change on that base: **SIGNOFF PASS**, 29 checks passed,
  45.438 mW, setup +41.3 ps, hold +1.2 ps at FF (second table above).
- Open: the release run from a clean clone (`make signoff
  SIGNOFF_FLAGS=--release`), which rebuilds both levels and applies the
  release bars; the views of this build and the hand-off notes follow it.
- The power measured before the mend: **44.06 mW** at TT on the workload
  by sign-off's power check of the base built from `8cdb6d8`, against
  65.67 mW for 1.0.1 (`runs/power-recovery.rst`).
- CI (`.ci/run`, empty `HOME`) passed all 21 steps on a clean clone of
  `0f3ec56` in 2,492 s, `crossing-race` and its self-test among them.
  Later commits change documents and records only.

The figures and the state of 1.0.1 (commit `d0e66fe`):

- `make signoff SIGNOFF_FLAGS=--release` from a clean clone of `d0e66fe`
  (`build` a link to an empty folder) printed
  `level iommu: SIGNOFF PASS iommu: 29 passed ... 12 steps passed, 0 failed`
  and `level iommu_eco: SIGNOFF PASS iommu_eco: 30 passed ... 9 steps
  passed, 0 failed`. Each level's whole sign-off run was the `--release`
  run and compared its figures with `runs/signoff.csv` (17 of 17 within
  bounds); no separate `--release` run followed.
- The rebuilt databases equal release 1.0's: the same netlists, DEF apart
  from the header, ECO patch lists, and GDS shapes (time stamps differ).
- CI (`.ci/run`, empty `HOME`) passed 16 of 16 on a clean clone of
  `d0e66fe` in 2,163 s.

| Release | Commit | State | Rebuilt by |
|---|---|---|---|
| 1.0 | `05edbf0` (flow), RTL `eb8e5d2` | signed off, both levels | a clean clone's `make signoff`, with the closure stage of `05edbf0` (steps in `runs/release-1.0.rst`); the same databases as `d0e66fe` gives |
| 1.0.1 | `d0e66fe`, RTL `eb8e5d2` | signed off, both levels, same databases as 1.0 | `git checkout d0e66fe && make signoff SIGNOFF_FLAGS=--release` (`runs/release-1.0.1.rst`) |
| 1.1 | RTL `361f04d`, flow `eb3abd1` | in progress: both levels signed off on a checkout's build, release run open | `make signoff SIGNOFF_FLAGS=--release` once released |

Changes of release 1.0.1 (`doc/release.rst`):

- `make signoff` builds and judges both levels, with one verdict line each.
- `rtl/` is back at the freeze commit; the late change is the patch
  `eco/strict_reads.patch`, applied to a copy (`runs/eco-patch.rst`).
- The hand-off SDC of each mode and corner is written from the routed
  database and loads without the sign-off install; `make views-timing`
  gives sign-off's functional setup and hold at SS and FF
  (`runs/views-sdc.rst`). Shift-mode hold reads more slack there than in
  sign-off, whose copy of the ICG Liberty drops a `when` condition.
- Hold at FF is thin in both revisions: +1.1 ps (base) and +1.3 ps (ECO)
  on the port path `req_addr[22]`. `scripts/report_timing.tcl` now agrees
  with sign-off on it to 0.01 ps. The closure stage's own view still reads
  -6.2 ps, because it keeps the budgets' reference register chosen before
  its route; the fix would change its repairs and so the base, and waits
  for the next rebuild (`runs/hold-three-timers.rst`).

Both closure and ECO stages route the whole block again from its guides
(about 37 minutes here): routing an ECO incrementally on the routed
database did not converge (`runs/closure-eco.rst`).

The RTL of releases 1.0 and 1.0.1 is frozen at commit `eb8e5d2` (49,965
synthesized cells); the RTL of release 1.1 at `361f04d`, which changed it
for power and mended the crossing FIFOs. After freeze, an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit
message. `rtl/` holds the frozen RTL of 1.1 as it stood at `361f04d`. The late
change to the RTL, the reference model and the testbench is one patch,
`eco/strict_reads.patch`, which `make eco-src` applies to a copy in
`build/eco/src`; the ECO's synthesis, its checks and
`designs/iommu_eco.json` read that copy, and `make eco-base-unchanged`
shows the base netlist unchanged. The
flops of the pointer cache's LRU array are named by set after synthesis
(`scripts/name_arrays.py`, `flow/scan_replace.tcl`); no other name changes.

## Using the repository

The tools are those of an OpenROAD-flow-scripts machine (OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3) with the ASAP7
platform in `$FLOW_HOME`, and `signoff`, the sign-off command that judges what
the project builds. The Murphi models need the `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | the test suite that CI runs: lint, `signoff run --only lock,design,bench,mutants,coverage` for both revisions, the late change's lint, base-unchanged proof and four-state check, the credits case at 12, 16 and 20 entries, the four-state reset check, the output trace compare against 1.0.1, the SRAM duty count, the crossing reset race with its self-test, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan-chain checks with their self-tests |
| `make signoff` | both levels from a clean checkout to GDS. For `iommu`: the flow and the closure ECO, the whole `signoff run signoff/iommu.toml`, and the project's own checks (scan shift simulation, four-state simulation, floorplan, cell counts and SLVT share, routing layers), each with its self-test. For `iommu_eco`: `make flow-eco` on the base's final database, the whole `signoff run signoff/iommu_eco.toml`, the base-unchanged proof and the ECO targets (the scan shift on its netlist among them), each with its self-test, the four-state check of its RTL, and its cells, SLVT share and routing layers. It prints one verdict line per level and fails when either level fails; `make signoff-own` and `make signoff-own-eco` run the own checks alone |
| `make views` | hand-off views from the routed database: GDS, LEF, Liberty at each corner, netlist, SPEF and an SDC for each mode and corner that loads on its own; `make views-timing` times the views alone in OpenSTA |
| `make bench` | the testbench's runs against the reference model, without `signoff` |
| `make model` | the two Murphi models of the ordering and replay rules (outside CI) |
| `make flow-final` | synthesis, floorplan, placement, scan stitching, clock tree, routing, fill and GDS under `build/flow` |
| `make flow-closure` | the closure ECO on the routed database (`eco/closure.tcl`) and its post-route hold and ordering-loop threshold swaps (`eco/hold_swaps.tcl`, `eco/loop_swaps.tcl`), a variant of its own; `flow-closure-final` adds fill and GDS and gives the base revision |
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
