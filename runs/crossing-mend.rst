Crossing mend: reset races at the FIFO write edge, and the block laid out again
===============================================================================

Both crossing FIFOs took a push in two places at the write edge: the pointer
flops at their D pins and the word's clock gate at its enable. Pointers and
words have no reset, and the half on the other side keeps reading them while
one domain is reset. The push terms held ``rst_n`` from ``reset_sync``, which
falls with the pin between edges, and the data FIFO's push also held
``walk_rvalid``, which the fabric's subordinate drops when ``fabric_rst_n``
falls. A fall inside the setup window could close the gate while the pointer
still advanced, and the other half, still in RUN, then popped a word that was
never written.

Test first
----------

``make crossing-race`` (``tests/crossing/``) runs a main and a shadow copy of
``iommu`` in lock-step. At one edge per trial the shadow sees the reset pin
fall 40 ps before the edge (for a fabric reset, with ``walk_rvalid`` dropped
and ``walk_rdata`` scrambled), the main copy 10 ps after it, and the latches
of the raced FIFO's word gates in the main copy are forced to the shadow's.
The pointer logic thus takes the push as it stood before the fall, and the
gates see it after. 800 trials sweep edges 240 to 339 of either clock over
four seeds.

On the RTL before the mend (``8cdb6d8``, ``make crossing-race-selftest``)
every race edge with a push in flight failed, 114 at the data FIFO and 103
at the address FIFO::

  crossing: CASE 1 FAIL fabric edge 288 seed 1 at 369.851 ns: egress kind 1 status 4 addr 0939002168 ...
    request tag 57 ... expects kind 0 status 0 addr e2a2983168 stash 3d cache 3
  crossing: CASE 2 FAIL core edge 245 seed 1 at 292.191 ns: walk_arid 2 read of 0080006020 while the read of 0080006020 on that ID is outstanding
  crossing: WORD FAIL core edge 244 seed 1 at 289.691 ns: address FIFO popped 000000000080005018 where the oldest push not yet popped is 000000000080003010

A DMA write that had to leave with cause 7 left with cause 4 from an older
beat's page key, others left with a wrong physical address, and a core reset
made the fabric half issue an old address on an ID that still had a read
outstanding.

Fix
---

``4bc7eb1`` makes every pointer and its word move on one decision:

- The address FIFO's push (``ar_push``), the data FIFO's pop (``r_pop``) and
  all four clears come from registers alone. ``rst_n`` is gone from them, so
  a push, pop or clear decided before the first reset edge still happens at
  that edge, consistently.
- The AR register loads only when it is empty, so ``ar_pop`` no longer holds
  ``walk_arready``. It issues at most one read every second cycle.
- The data FIFO (``LATE_PUBLISH``) writes the next free word whenever
  ``run && rready`` is high and its own count leaves a word free. One flop
  takes the push, and a second takes it at the next edge only while
  ``fabric_rst_n`` and the synchronized reset are high. Only the second
  flop moves the Gray pointer that the core half reads. The pin's paths are
  bounded to 1,176 ps, so a beat taken at an edge that the reset may have
  changed is never shown. Walk beats reach the core two ``fabric_clk``
  edges later than before.

The reference model follows, the late change's patch is rebased (it applies
with no offset), and ``make trace-compare`` now compares against release
1.0.1's RTL with the same mend (``tests/trace/crossing_mend.patch``). After
the mend, ``make crossing-race`` passes with 103 data and 93 address race
edges that had a push in flight, the 11 bench runs and the late change's 12
pass, and ``trace-compare`` finds every output equal on every edge.

What the test leaves out: only the split in which the pointer sees the value
before the fall and the gate after it is modelled, the word data always
takes the value before the fall, races of a pop or clear during the
reader's own reset are not injected, and each trial has one race edge with
fixed reset lengths.

Layout of 4bc7eb1
-----------------

The block was laid out once from ``4bc7eb1`` with the flow and closure of
release 1.1 (``make flow-closure-final``, 12 threads):

===========  ===================  ============  =========================
Stage        Setup WNS / TNS      Hold WNS      Notes
===========  ===================  ============  =========================
4_cts        +8.0 / 0 ps          -0.6 ps       flow's figures, both
                                                corners; start 52.5%
5_1 grt      not timed            -             559 mm of wire, no
                                                overflow
5_2 route    -                    -             0 violations
6_final      -12.4 / -48.6 ps     -14.9 ps FF   closure's view
closure      +47.8 / 0 ps         -9.1 ps FF    3 hold misses left after
                                                28 hold swaps; ordering
                                                loop +64.9 ps
===========  ===================  ============  =========================

``signoff run signoff/iommu.toml --record`` on its ``closure/6_final``
ended ``SIGNOFF FAIL iommu (not signed off): 24 passed; failed: crossings,
slack, clocks, electrical``. Its power check gave 45.336 mW at TT on the
workload (44.06 mW before the mend), setup +47.8 ps, and 51,484
synthesized cells. The figures it wrote to ``runs/signoff.csv`` were not
kept, since this layout is not the release's. Each failure has a cause that
the next layout must remove:

- ``crossings``: ``fabric_rst_n to u_data_fifo.g_late.w_kept: stage 1 of 2
  (u_data_fifo.g_late.w_kept) must feed one flip-flop of its own clock and
  nothing else``. The raw pin reached ``w_kept`` outside ``reset_sync``.
  ``361f04d`` keeps the FIFO on the synchronized reset alone
  (``w_keep = rst_n``). That reset falls with the pin through
  ``reset_sync``'s clear, so a beat that the reset may have changed is still
  never shown, and the bench, ``crossing-race`` and ``trace-compare`` pass
  on it. The path from the pin through ``reset_sync``'s clear to
  ``w_kept``'s D is covered by the pin's 1,176 ps bound only once OpenSTA
  times through clear arcs (``sta_preset_clear_arcs_enabled``). A one-off
  session with that setting on the 4bc7eb1 layout (its routed SPEF, SS)
  gave an arrival of 270.0 ps and +888.1 ps of slack, through
  ``u_fabric_reset_sync.sync_stage2`` (107.2 ps from its clear) and four
  gates. The project has no check that repeats it. ``signoff run signoff/iommu.toml --only crossings -D
  final=base/4_cts`` on the clock-tree database of ``361f04d`` passed, 7 of
  7 items.
- ``slack``: hold -9.1 ps at FF in both modes, on three scan links
  (``u_missbuf.entry_root[62]`` QN to ``entry_root[90]`` SI).
- ``electrical``: one pin over the slew limit, ``_73138_/A`` at 0.361 ns
  against 0.32 ns, at SS in both modes.
- ``clocks``: port-register skew 66.8 ps against 58.8 ps on ``core_clk``
  (48 of 730 port registers over). The worst is
  ``u_intake.g_skid[1].word[12]``, clocked at 368 ps against a mean of
  302 ps. The closure's hold fix (``CLOSURE_HOLD_REGISTERS``) moves the
  clock buffers of skid entry 1's gate to RVT, which delays every word of
  that entry.

drc, lvs, routing, equiv, gatesim, ir, power, mutants and coverage passed.
The mutant draw of the new netlist leaves one survivor, ``fill_v[3]`` of the
walker stuck at 0 (``rtl/iommu_walker.sv:441``). The draw still passes its
bar, and the bench is locked for this release, so no better test was added.

The late change did not build on this base. ``make flow-eco`` stopped in its
sizing step with ``[ERROR ODB-0372] Attempt to disconnect iterm eco_cell_10/C
of dont_touch net``: ``repair_timing`` tried a pin swap on a new cell whose
input net is held. ``eco/strict_reads.tcl`` now repairs with
``-skip_pin_swap``. That change has not been run on a routed base yet.

Closure changes after the 4bc7eb1 sign-off
------------------------------------------

Two one-off sessions on the 4bc7eb1 databases (not committed, not part of
the build) looked for the causes:

- **The closure's own view is sign-off's.** The closure's routed database
  (``closure/5_route.odb``), timed with its extraction (``after.spef``)
  through ``eco/load_routed.tcl``, listed 10,020 endpoints with under 30 ps
  of hold at the fast corner. Every endpoint under 30 ps in sign-off's FF
  table (``timing/func/FF/sta.tsv``) was in that list, and no endpoint
  differed by more than 0.7 ps. What the route leaves is therefore seen
  before sign-off.
- **The repair before the route timed stale wires.** The clock-leaf
  centring moved ``clkbuf_3_7__f_u_missbuf.g_entry[8]...`` 47 um, onto the
  far end of its driver's net, which also feeds the leaf above
  ``entry_root[90]``. That net kept the base route's parasitics, and the
  stage read +29.9 ps of hold at ``u_missbuf.entry_root[90]/SI`` before its
  repair, which therefore left the link alone; after the route it was
  -17.0 ps, and -9.1 ps in sign-off after the launch flop's swap. With the
  62 nets of moved and added cells taken from the placement estimate and
  spliced into a copy of the base SPEF (``scripts/spef_splice.py``, as the
  late change's stage does), the same probe read +2.1 ps and the capture
  clock 173.9 ps at the fast corner instead of 165.3 ps (sign-off: 204.3
  ps). The estimate still reads that clock 30 ps early.

``eco/closure.tcl`` now splices the estimates of those nets before its
repair, and ``CLOSURE_HOLD_REGISTERS`` is empty, since the swap that it made
caused the port-skew miss, and skid entry 1's SRAM paths had over 30 ps of
hold on that layout. The slew miss at ``_73138_/A`` was in the closure's
own view as well (one pin over after its route).

Layout of 361f04d
-----------------

The block was laid out from ``361f04d`` in a checkout of its own: the flow
to ``4_cts`` and the global route with the committed flow of that commit,
then the detailed route (52.5 minutes, 12 threads, peak 24.9 GB, 0
violations) and the closure with ``eco/closure.tcl`` as of ``c4daa67``
(spliced parasitics, no RVT swap of a clock path) and ``eco/loop_swaps.tcl``
of ``eb3abd1``. No RTL, constraint or flow file before the closure differs
between those commits. The loop swaps ran by hand on a copy of the
closure's routed database (``LOOP_SWAP_PASSES=3``, margins 65 and 40 ps,
as ``make flow-closure`` sets them), which was then put in its place, and
``make flow-closure-final`` made fill and GDS from it.

=================  ===================  ============  =================================
Stage              Setup WNS / TNS      Hold WNS      Notes
=================  ===================  ============  =================================
4_cts              +15.7 ps             +8.9 ps       flow's figures; start 52.3%
5_1 grt            not timed            -             553 mm, no overflow
6_final            -12.1 / -77.8 ps     -12.3 ps      closure's view, base SPEF
moved cells        -12.1 / -77.8 ps     -13.2 ps      13 leaves centred, 11 port
                                                      repeaters, 50 nets spliced;
                                                      163 hold misses now seen
before route       -                    -             488 cells added, 89 resized
                                                      or moved; 69 swaps, loop +65.0
closure route      +15.8 / 0 ps         -6.6 ps       every net again, 0 markers;
                                                      0 slew pins over; loop +45.2
hold swaps         +15.8 / 0 ps         +0.9 ps       16 launch flops to RVT
loop swaps         +41.2 / 0 ps         +0.9 ps       147 cells in 3 passes; loop
                                                      +75.3 ps
=================  ===================  ============  =================================

``repair_timing -sequence vt_swap`` on the routed database stopped with a
segmentation fault in ``grt::GlobalRouter::addDirtyNet`` (from the swap's
database callback), so ``eco/loop_swaps.tcl`` makes its swaps itself with
``replace_cell``. Every cell on a path under 65 ps at SS moves to its next
faster flavour where both are drawn alike (``eco/drawn.tcl``), and cells
with less than 40 ps of hold slack at the fast corner and clock gates keep
theirs.

``scripts/report_timing.tcl`` on ``closure/6_final`` with its
``6_final.spef``: ordering loop +75.3 ps at SS (S5's 60 ps met),
``core_clk`` +41.2 ps, ``fabric_clk`` +128.3 ps at SS.

Sign-off of 361f04d
-------------------

``make signoff-full SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` on
``closure/6_final`` (26 minutes): **SIGNOFF PASS iommu: 28 passed**. Its
figures are in ``runs/signoff.csv``.

=============================  =================================================
Item                           Result
=============================  =================================================
setup, functional mode         +41.2 ps SS, +168.9 ps TT, +216.0 ps FF
setup, shift mode              +227.4 ps SS
hold, both modes               +14.1 ps SS, +13.2 ps TT, +0.9 ps FF; the worst
                               at FF is ``u_intake.g_skid[1].word[59]`` to
                               ``u_window.u_subwin2.u_macro/wd_in[59]``
output setup                   +65.6 ps SS
port-register skew             41.6 ps against 58.8 ps (``core_clk``, SS);
                               6.8 ps against 62.5 ps (``fabric_clk``)
clock slew                     36.4 ps at TT against 60 ps
slew and capacitance           0 pins over; worst 0.295 ns at SS against 0.32
power                          45.432 mW at TT on the workload (at most 50)
static IR drop                 VDD 2.07%, VSS 1.61%
drc, lvs, routing              pass; 258 rules, 0 shorts, 0 opens of 56,046
                               nets
placed cells                   55,426; utilization 54.3%
rtl, equiv, gatesim            pass (36 of the rtl check's points rest on
                               20,000 random cycles)
mutants, coverage              96.7% and 100% (survivor ``fill_v[3]``, as on
                               4bc7eb1); 100% lines and branches
crossings                      pass, 7 of 7
=============================  =================================================

None of the four failures of the 4bc7eb1 sign-off recurs. The crossing is
mended in the RTL. The closure's route left no slew pin over and 7 hold
misses (-6.6 ps), which its hold swaps closed. The port-register skew is
within the limit without the RVT swap of skid entry 1's clock path. Which
share of this comes from the spliced parasitics and which from the new
layout was not measured. Hold at FF is thin (+0.9 ps, at an SRAM data
pin).

The late change on the 361f04d base
-----------------------------------

``make flow-eco FLOW_CORES=14`` on ``closure/6_final`` (the first attempt,
at 8 threads beside the base's sign-off run, was stopped by the kernel's
out-of-memory killer in its detailed route). The patch
(``eco_patch.txt``): 3 points, 27 new cells and 2 registers, 0 cells
removed, so the ``[frozen] except`` list of the two new flops matches. The
stage resized 3 new cells (-10.6 to +41.2 ps before the route), swapped no
start cell, and routed every net again from the guides to 0 markers
(about 55 minutes, ``eco/strict_reads.tcl`` with ``-skip_pin_swap``, which
the ODB-0372 stop on 4bc7eb1 asked for).

``make signoff-full-eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``:
**SIGNOFF PASS iommu_eco: 29 passed**. A first run at 12 jobs ended
SIGNOFF FAIL with its ``rtl`` check in error: its Yosys was killed by the
out-of-memory killer (``yosys exited with -9``), and every other check
passed; the whole run was repeated at 6 jobs, alone on the machine.

=============================  =================================================
Item                           Result
=============================  =================================================
setup, functional mode         +41.3 ps SS (``u_tlb.sel_op[155]`` to a miss
                               buffer entry's clock gate)
setup, shift mode              +235.2 ps SS
hold, both modes               +15.8 ps SS, +13.4 ps TT, +1.2 ps FF (the
                               base's SRAM pin path)
output setup                   +61.3 ps SS
port-register skew             42.4 ps against 58.8 ps (``core_clk``, SS)
clock slew                     36.0 ps at TT
slew and capacitance           0 pins over; worst 0.289 ns at SS
frozen                         ports, pins, pin order, outline, placement and
                               clock tree kept (the two new clock sinks
                               listed)
power                          45.438 mW
static IR drop                 VDD 2.08%, VSS 1.61%
drc, lvs, routing              pass; 0 opens of 56,075 nets
rtl, equiv                     pass (36 of the rtl check's points rest on
                               20,000 random cycles)
mutants, coverage              96.7% and 100%; 100% lines (724) and branches
                               (299)
=============================  =================================================

``scripts/report_timing.tcl`` on ``eco/6_final`` with its SPEF: ordering
loop +41.3 ps at SS, so the change took 34.0 ps of the base's +75.3 ps.

The late change's own checks (``make signoff-own-eco``) passed 7 of 7:
base netlist unchanged against ``361f04d`` (52,895 cells) with its
self-test, ECO targets (29 cells added, 0 moved, 0 swapped, 0 removed,
0.05% of the start's 60,371; scan shift through 24 chains, 8,858 flops)
with its self-test, four-state reset, cells (55,455 placed, SLVT 17.6%)
and routing layers.

Both levels are signed off on databases built in a checkout, not yet by
the release's ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone.

Views of the 361f04d build
--------------------------

``make views`` wrote both revisions' views from these databases
(``build/views``, ``build/views/eco``), and ``make views-timing`` timed the
base's views alone in OpenSTA:

===========  ============  ============
View         Setup         Hold
===========  ============  ============
func, slow   +41.2 ps      +14.1 ps
func, fast   +199.0 ps     +0.9 ps
shift, slow  +179.3 ps     +22.5 ps
shift, fast  +281.9 ps     +8.7 ps
===========  ============  ============

The functional figures equal sign-off's at SS and FF. Shift-mode hold reads
more there than in sign-off, as in release 1.0.1 (sign-off's copy of the
ICG Liberty drops a ``when`` condition). The late change's views were
written but not timed alone.
