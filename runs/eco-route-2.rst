eco-route-2: the late change on the base revision's final database, second run
==============================================================================

The first routed ECO (``runs/eco-route.rst``) missed setup at SS by
164.5 ps. Two causes were found and fixed before this run:

* the ECO netlist had no net for the strict-read term alone, so the patch
  rebuilt the whole wait term behind the start's older-set reduction. The
  ECO RTL now keeps ``strict_rule`` as a net of its own, and the patch ORs
  it into the start's wait term (``runs/eco-keep-trial.rst``);
* the stage timed its edits as if the touched nets had no wires. It now
  splices their placement estimate into the start's SPEF
  (``scripts/spef_splice.py``), sizes new cells to a 40 ps margin, and
  swaps start cells' flavour only where their hold slack allows.

``make flow-eco`` (commit ``cc2a58f``, 14 threads) on ``closure/6_final`` of
``runs/closure-vt.rst``, as a file target with ``make -o`` on the start
database. Before the route, ``ECO_EDIT_ONLY=1`` on the previous closure
database gave +41.8 ps, and a session with one corner and the spliced SPEF
read the same (worst path ``u_missbuf.valid[3]`` through the new term's
reduction and ``eco_cell_22``, now ``OR2x6``, to
``u_missbuf.has_slot[2]/D``).

Stage
-----

From the stage's report (``eco.txt``):

* patch: 103 cells added (2 flops, ``u_tlb.cmp_strict`` and
  ``u_tlb.sel_strict``), 20 gates left without a load removed. The flops
  joined the chains of ``u_tlb.sel_op[95]`` and ``u_tlb.cmp_op[148]`` on
  their clock leaves, 2.8 and 1.2 um away.
* placement: new cells at the centre of their pins, only new cells
  legalized; no start cell moved. No output net needed a repeater (the
  base now has them).
* timing (238 touched nets estimated, the rest from
  ``closure/6_final.spef``): -26.4 ps before sizing, +23.8 ps after 3 new
  cells were resized, +41.6 ps after 2 start cells changed to SLVT
  (17,045 cells with less than 40 ps of hold slack at the fast corner kept
  theirs); retimed from fresh parasitics: setup +41.3 ps, hold +1.8 ps.
* route: every wire again from the guides.

====================  ===========  ===========
Router iteration      Markers      Minutes
====================  ===========  ===========
0                     16,622       10.5
1                     1,841        14.1
2                     1,156        7.4
3                     43           3.7
4 to 6                1, 1, 0      1.2
====================  ===========  ===========

36.9 minutes of detailed routing, peak 27.0 GB.

Project's own checks
--------------------

* ``make eco-targets``: start cells 58,804 (fill excluded), added 103,
  moved 0, threshold swaps 2 (``_69695_`` AND2x2 and ``_76397_`` NAND2x1,
  RVT to SLVT), removed 20, resized 0; 105 cells added, moved or swapped,
  0.18% of the start's against 1%; both new flops on existing leaves:
  ``ECO TARGETS PASS``. Scan shift on ``eco/6_final.v``: ``SCAN PASS 24
  chains 8844 flops``. ``make eco-targets-selftest``: the moved cell, the
  moved clock sink and the resized cell were caught.
* Own timing (``scripts/report_timing.tcl`` with ``eco/6_final.spef``): at SS
  ordering loop +35.0 ps, core_clk +35.0 ps, fabric_clk +80.1 ps; hold at FF
  +1.2 ps (core_clk), +4.6 ps (fabric_clk).
* ``make view-files VIEWS_DIR=build/views/eco`` wrote GDS, LEF, netlists,
  SPEF, Liberty at SS, TT and FF (one session each) and both SDC files.

Sign-off
--------

Before the whole run, ``signoff run signoff/iommu_eco.toml --only
slack,parasitics,lvs -j 3``: LVS and parasitics pass; slack passes every
item (setup +35.0 ps at SS, hold +1.2 ps) and failed only on the pending
row of the first run's setup miss, which was then removed.

Whole ``signoff run signoff/iommu_eco.toml --record -j 12`` on
``eco/6_final`` (23 minutes, ``build/signoff/iommu_eco``): **SIGNOFF
OPEN**, 28 checks passed, open only ``rtl`` on its two listed rows (the same
``u_walker.pc_lru`` pairing as the base revision); antenna, rebuilt, levels
and faults not applicable. Figures, from the report:

==========================  =================================================
Item                        Figure
==========================  =================================================
setup, func                 +35.0 ps SS (``u_missbuf.valid[6]`` to
                            ``u_missbuf.has_slot[2]/D``), +161.9 ps TT,
                            +210.7 ps FF
hold, both modes            +7.6 ps SS, +7.7 ps TT, +1.2 ps FF
                            (``u_walker.g_slot[5].result_q[14]`` to
                            ``u_tlb.u_way0.u_macro/wd_in[83]``)
output budget (setup)       +74.2 ps at SS
pulse width                 +517.9 ps at SS
slew, capacitance           0 pins over at any corner, both modes
clock slew                  45.4 ps at TT against 60 ps
port-register skew          53.7 ps at SS against 58.8 ps
frozen                      7 of 7: ports, pins, pin order, outline,
                            placement and clock tree as the start's, with
                            the except list of the two flops and 20 gates
routing, DRC, LVS           pass; 421,240 um of wire
IR drop                     VDD 2.50%, VSS 2.28%, at the bump pads
power                       65.74 mW at TT on the workload
equiv, gatesim              6 of 6, 24 of 24
bench, coverage, mutants    16 of 16, pass, pass
==========================  =================================================

The stage's timing called setup +41.3 ps before the route; sign-off reads
+35.0 ps, 6.3 ps less. The shift mode's slack and electrical checks and IR
with the bump pads ran in this run, which the first ECO run lacked.
