release-1.0: the register names, a clean-clone rebuild and the release runs
============================================================================

Both revisions' whole runs had ended SIGNOFF OPEN on one check, ``rtl``
(``runs/closure-vt.rst``, ``runs/eco-route-2.rst``): the check pairs the
netlist's flops with the RTL's registers by name, and synthesis names the
flops of the unpacked array ``u_walker.pc_lru [128]`` by the bit of the
vector that it packs them into (bit 127-s for set s), so that 128 registers
and the pointer cache's 4 enables were compared with their mirror images.

The names
---------

``flow/scan_replace.tcl`` now renames these flops by set in the database,
before it swaps them for scan flops, and ``scripts/name_arrays.py`` writes a
copy of Yosys's netlist with the same names (``1_2_yosys_named.v``), which
both configurations read as ``files.synth``. The arrays are listed in
``SYNTH_ELEMENT_ARRAYS`` of ``mk/flow.mk``; the swap stops with an error if
an array has another number of flops (tried with ``u_walker.pc_lru:127``,
FLW-0903, and with a path that has no flop, FLW-0904).

Trial on the database of ``runs/closure-vt.rst`` (before the rebuild): the
128 flops renamed in a copy of ``closure/6_final.odb`` and of its netlist,
``signoff run --only rtl,equiv`` on a copy of the configuration pointing at
them: **rtl PASS, 7 of 7** (1,430 s; 36 of 28,117 compare points rest on
20,000 random cycles), equiv 6 of 6.

A first version renamed the flops in the netlist file itself; its rebuild
was stopped at the clock tree, whose first sink region differed from the
earlier build's (``4_1_cts.log``). The second renames them in the database
in place, which keeps the cells' order there, but its rebuild below differed
from the earlier build at the same step. Some step of the flow up to the
tree depends on the flops' names; which one was not found, since the
earlier build's placement logs had been overwritten by a stray run. The
names of every other cell are unchanged.

Clean-clone rebuild: ``make signoff``
-------------------------------------

``git clone`` of the commit that adds the names (``1d2af3c``) into an empty
folder, ``build`` a link to an empty folder, then ``make signoff`` (14
threads). The pending list's two rtl rows were taken off (``4ff4bbf``, pulled
into the clone before the sign-off step started; the flow's inputs are the
same in both commits).

* ``flow-closure-final``: pass, 7,825 s (2 h 10 min). Base route 16,090,
  1,762, 935, 31, 2, 2 and 0 markers in 46.7 minutes (the earlier
  build: 16,739, 1,689, 1,062, 29, 9, 2, 2 and 0). Closure stage: 11
  scan_out repeaters, 252 hold buffers (10 ps margin), 84 threshold swaps
  (ordering loop +44.0 to +75.0 ps), the SRAM-hold register to RVT; after
  its route: setup +58.0 ps at the slow corner, ordering loop +68.8 ps,
  but hold **-6.2 ps** at the fast corner, 32 endpoints (before its route
  the repair had left +10.0 ps).
* ``signoff-full`` (``signoff run signoff/iommu.toml``): **SIGNOFF FAIL**,
  28 passed, failed ``slack`` alone: hold at FF -1.4 ps in both modes, 5 of
  18,711 endpoints, all scan links (worst
  ``u_intake.g_skid[1].word[109]`` to ``u_intake.g_skid[0].word[105]/SI``).
  **rtl passed, 7 of 7** (1,903 s). Setup +50.0 ps at SS, power 65.67 mW,
  53,828 placed cells, routing, DRC, LVS, IR, clocks, gatesim, mutants,
  coverage and record passed.
* The own checks did not run: the sign-off step showed the hold miss, the
  closure stage was started again with a larger hold margin, and the
  ``make signoff`` loop was stopped before its own steps, since they would
  have rebuilt the closure database under the running stage.

The README said that the base revision's whole run ended SIGNOFF OPEN with
only rtl open, setup +59.8 ps and hold +1.8 ps at FF. The clean clone gave
rtl passing and a hold miss of 1.4 ps that the earlier build did not have.

Hold after the closure route
----------------------------

The closure stage repairs hold before its route, on the parasitics of the
base's wires, and then routes every net again from the guides. Here that
route took up to 16 ps of hold from short scan links, where the earlier
build had lost less.

1. A larger margin (25 ps in place of 10) was tried first and stopped: the
   repair found 9,261 endpoints under 25 ps (279 under 10 ps), which would
   have meant thousands of delay buffers.
2. ``eco/hold_swaps.tcl``, a step of the closure recipe after the stage's
   route: flops that launch a path with less than 5 ps of hold slack at the
   fast corner change to the next slower flavour (here LVT to RVT) where
   both masters are drawn alike apart from the threshold implant, and where
   the flop has at least 40 ps of setup slack at its outputs. The pins of
   ``SDFHx1_ASAP7_75t_L`` and ``_R`` are the same in the kit's LEFs (only
   the LVTN/LVTP and RVTN/RVTP layers differ), so no wire changes; the step
   compares the masters' pins and obstructions itself. Paths that a port
   launches are not touched.
3. Trial on a copy of the clean-clone ``closure/6_final``: 11 flops swapped
   (``u_intake.g_skid[1].word[109]`` and 10 more), ``signoff run --only
   slack`` on it: pass, hold at FF -1.4 to **+1.1 ps** (now from the port
   ``req_addr[22]`` to ``u_intake.g_skid[0].word[104]/D``), setup +50.0 ps.
4. The closure stage was run again at the 10 ps margin from the committed
   recipe: the same route (16,116, 1,735, 1,064, 30 and 0 markers) and the
   same report as the first time. The swap step then ran with the recipe's
   own command (the stage had started before the step was added to the
   recipe): the same 11 flops. In the stage's own view (two corners
   loaded) hold stays at -6.2 ps on 27 endpoints, all launched by ports;
   sign-off counts port budgets from the registers' mean clock arrival and
   reads them as met.
5. ``make flow-closure-final`` then made fill, the final report and the GDS.

Release run of the base revision
--------------------------------

``signoff run signoff/iommu.toml --release -j 12`` in the clean clone on
``closure/6_final`` (commit ``05edbf0``, 27 minutes): **SIGNOFF PASS**, 29
checks passed; frozen, antenna, rebuilt, levels and faults not applicable.
(``--release`` with ``--record`` is refused: a release compares with the
record, so ``runs/signoff.csv`` still holds the earlier build's figures;
the record check found the 17 figures within their bounds.)

==========================  =================================================
Item                        Figure
==========================  =================================================
setup, func                 +50.0 ps SS, +151.3 ps TT, +207.2 ps FF
setup, shift                +268.7 ps SS, +522.2 ps TT, +656.6 ps FF
hold, both modes            +14.7 ps SS, +12.1 ps TT, +1.1 ps FF (FF:
                            ``req_addr[22]`` to
                            ``u_intake.g_skid[0].word[104]/D``)
output budget (setup)       +82.8 ps at SS (``egr_addr[32]``)
pulse width                 +511.8 ps at SS
slew, capacitance           0 pins over at any corner; worst slew 0.283 ns at
                            SS against 0.32 ns
clock slew                  47.6 ps at TT against 60 ps
port-register skew          37.2 ps at SS against 58.8 ps (core_clk)
routing                     0 opens, 0 shorts, 0 rule violations;
                            418,437 um of wire
DRC, LVS                    pass (258 rules run)
IR drop                     VDD 2.51%, VSS 2.13% against 3%
power                       65.67 mW at TT on the workload
rtl                         7 of 7; 36 of 28,117 compare points rest on
                            20,000 random cycles
equiv, gatesim              6 of 6, 22 of 22
bench, coverage, mutants    15 of 15, 100% lines and branches, 30 of 30 and
                            20 of 20
==========================  =================================================

Own timing (``scripts/report_timing.tcl``, ``closure/6_final.spef``, SS):
ordering loop +68.8 ps (S5 met), core_clk setup +47.6 ps (the flow's SDC,
without sign-off's port budgets from the mean arrival), fabric_clk setup
+67.2 ps, hold +14.7 ps (core) and +19.0 ps (fabric).

``make signoff-own`` on the same database: scan shift (24 chains, 8,842
flops), four-state reset, final floorplan (53.9%), cells (53,828 placed,
+12.1% over 48,000; SLVT 15.3%), routing layers, each with its self-test:
10 of 10 pass.

The late change on the release base
-----------------------------------

``make flow-eco`` in the same clean clone (flow of commit ``05edbf0``, the
ECO files unchanged since ``cc2a58f``; 14 threads) on ``closure/6_final``
above, 47 minutes to GDS. From the stage's report (``eco.txt``):

* patch: 103 cells added, 2 of them the flops ``u_tlb.cmp_strict`` and
  ``u_tlb.sel_strict``; the same 20 gates removed as the [frozen] except
  list names. The flops joined the chains ahead of ``u_tlb.sel_op[94]`` and
  ``u_tlb.cmp_op[148]`` on their clock leaves, 3.7 and 1.2 um away.
* placement: new cells at the centre of their pins; no start cell moved; no
  output net needed a repeater.
* timing (238 touched nets estimated, the rest from
  ``closure/6_final.spef``): -20.7 ps before sizing, +38.2 ps after 3 new
  cells were resized, +42.5 ps after 1 start cell changed to SLVT (17,009
  cells with less than 40 ps of hold slack at the fast corner kept
  theirs); retimed: setup +42.5 ps, hold -6.2 ps in the stage's own
  two-corner view (the port paths that sign-off reads as met, as in the
  base's closure stage).
* route: every wire again from the guides; 0 markers.

====================  ===========  ===========
Router iteration      Markers      Minutes
====================  ===========  ===========
0                     16,328       12.1
1                     1,813        12.9
2                     898          7.4
3                     21           3.6
4 to 6                4, 4, 0      2.2
====================  ===========  ===========

38.1 minutes of detailed routing, peak 27.6 GB.

Project's own checks on ``eco/6_final``:

* ``make eco-targets``: start cells 58,773, added 103, moved 0, threshold
  swaps 1 (``_69695_`` AND2x2, RVT to SLVT), removed 20, resized 0; 104
  cells added, moved or swapped, 0.18% of the start's against 1%; both new
  flops on existing leaves: ``ECO TARGETS PASS``. Scan shift on
  ``eco/6_final.v``: ``SCAN PASS 24 chains 8844 flops``.
  ``make eco-targets-selftest``: the moved cell, the moved clock sink and
  the resized cell were caught.
* ``scripts/report_timing.tcl`` with ``eco/6_final.spef``: at SS ordering
  loop +42.0 ps (the change took 26.8 ps of the base's +68.8), core_clk
  +60.4 ps, fabric_clk +66.6 ps, hold +12.0 ps (core) and +19.8 ps
  (fabric); at FF hold -1.4 ps on 2 endpoints, both from the input
  ``req_addr[22]``, where sign-off reads +1.3 ps. The same script at FF on
  the base's ``closure/6_final`` reads -0.8 ps on the same path, 1
  endpoint, where sign-off reads +1.1 ps. The script also counts port
  budgets from the registers' mean arrival; why it reads this path 2 to 3
  ps worse than sign-off was not looked into.
* ``make view-files`` for both revisions (``build/views`` and
  ``build/views/eco``): GDS, LEF, both netlists, SPEF, Liberty at SS, TT
  and FF (one session a corner) and both SDC files were written.

Release run of the late change
------------------------------

``signoff run signoff/iommu_eco.toml --release -j 14`` in the clean clone
on ``eco/6_final`` (23 minutes, rtl the longest at 1,236 s): **SIGNOFF
PASS**, 30 checks passed; antenna, rebuilt, levels and faults not
applicable.

==========================  =================================================
Item                        Figure
==========================  =================================================
setup, func                 +42.0 ps SS (``u_missbuf.valid[6]`` to
                            ``u_missbuf.has_slot[10]/D``), +152.0 ps TT,
                            +207.4 ps FF
setup, shift                +173.5 ps SS, +237.2 ps TT, +275.4 ps FF
hold, both modes            +12.0 ps SS, +9.4 ps TT, +1.3 ps FF (FF:
                            ``req_addr[22]`` to
                            ``u_intake.g_skid[0].word[104]/D``)
output budget (setup)       +83.3 ps at SS (``egr_addr[8]``)
pulse width                 +512.0 ps at SS
slew, capacitance           0 pins over at any corner; worst slew 0.283 ns at
                            SS against 0.32 ns
clock slew                  47.3 ps at TT against 60 ps
port-register skew          37.1 ps at SS against 58.8 ps (core_clk)
frozen                      7 of 7: ports, pins, pin order, outline,
                            placement and clock tree as the start's; 103
                            added, 20 removed, 1 resized, 0 moved
routing                     0 opens, 0 shorts, 0 rule violations;
                            419,990 um of wire
DRC, LVS                    pass (258 rules run)
IR drop                     VDD 2.51%, VSS 2.13% against 3%
power                       65.68 mW at TT on the workload
rtl                         7 of 7; 36 of 28,123 compare points rest on
                            20,000 random cycles
equiv, gatesim              6 of 6, 24 of 24
bench, coverage, mutants    16 of 16 (12 runs, ``strict`` among them),
                            100% lines and branches, 30 of 30 and 20 of 20
record                      17 of 17 within the bounds of the
                            ``iommu_eco`` rows of ``runs/signoff.csv``
                            (the record of ``runs/eco-route-2.rst``)
==========================  =================================================

Second clean-clone ``make signoff``, after the hold swaps
--------------------------------------------------------

``git clone`` of commit ``8da9075`` (the flow of ``05edbf0``; later commits
changed records only) into an empty folder, ``build`` a link to an empty
folder, then ``make signoff SIGNOFF_FLAGS=--record`` (14 threads for the
flow, 8 for sign-off):

====================================  ======  =========
Step                                  Result  Seconds
====================================  ======  =========
flow-closure-final                    pass    6,735
signoff-full                          pass    1,652
scan-shift, with its self-test        pass    36, 67
fourstate, with its self-test         pass    0, 1
check-final-floorplan, self-test      pass    48, 47
check-cells, self-test                pass    2, 1
check-routing, self-test              pass    10, 10
====================================  ======  =========

``SIGNOFF PASS iommu: 28 passed``; frozen, antenna, rebuilt, levels, faults
and record not applicable (a recording run writes the record and does not
compare it). 12 steps passed, 0 failed.

The rebuild repeated the first clean clone's: base route 16,090, 1,762,
935, 31, 2, 2 and 0 markers; the closure stage's report line for line
(setup +58.0 ps, ordering loop +68.8 ps, hold -6.2 ps on 32 endpoints in
its own view), the same 11 hold swaps; ``closure/6_final.v`` and
``6_final.def`` (its header aside) are byte for byte those of the release
build above (compared with ``md5sum``). Sign-off's figures equal the release run's: setup +50.0 ps at
SS, hold +14.7, +12.1 and +1.1 ps at SS, TT and FF, IR drop 2.51%, 65.67
mW, 53,828 placed cells, SLVT 15.3%. The README's figures and status
stand as they were written from the release run.

The run renewed the base's rows of ``runs/signoff.csv`` (setup
0.049999 ns, hold 0.001124 ns, 65.6738 mW, 418,437 um of wire).

Record run of the late change
-----------------------------

``signoff run signoff/iommu_eco.toml --record -j 10`` on the same
``eco/6_final`` in the first clean clone (27 minutes, beside the own checks
of the run above): ``SIGNOFF PASS iommu_eco: 29 passed``; antenna, rebuilt,
levels, faults and record not applicable. Its figures equal the release
run's (setup 0.04199 ns, hold 0.001301 ns, 65.6838 mW, 419,990 um of wire),
and it renewed the ``iommu_eco`` rows of ``runs/signoff.csv``.

Not done
--------

* ``--release`` with ``--record`` is refused, so the release runs compared
  with the earlier records and renewed none; the records were renewed by
  the runs with ``--record`` named above.
