closure-vt: repeaters and threshold swaps in the base revision's closure stage
=============================================================================

The base revision kept two misses after ``runs/closure-eco.rst``: one
scan_out buffer at 0.3226 ns of slew against 0.32 ns at SS, and the
ordering-loop reserve of review finding S5 (+34.1 ps against 60 ps). Both
had a tried fix outside the base: the ECO stage's midpoint repeaters
(``runs/eco-route.rst``) and a threshold-swap trial
(``runs/loop-vt-trial.rst``). This pass puts both into the closure stage
(``eco/closure.tcl``), ahead of its route, so they are part of the base
revision's final database ``closure/6_final``.

The machine had been replaced, so the base was rebuilt from the committed
flow (14 threads). The base route repeated the recorded one exactly:
16,739, 1,689, 1,062, 29, 9, 2, 2 and 0 markers, as in
``runs/closure-pass.rst``, in 44.7 minutes (97 before, on the earlier
machine).

What the stage now does
-----------------------

From ``closure.txt`` of the stage:

* repeaters: a ``BUFx4_ASAP7_75t_R`` at the midpoint of each output net whose
  driver lies more than 150 um from its port (``eco/port_repeaters.tcl``,
  shared with the ECO stage): 11 nets, scan_out[13] to [23], drivers 185 to
  286 um away.
* repair: as before (repair_design, setup and hold repair), 220 cells added.
* threshold swaps: every path with less than 65 ps of setup slack at SS
  (``repair_timing -sequence vt_swap``); cells whose output has less than
  40 ps of hold slack at the fast corner keep their flavour
  (``eco/vt_guard.tcl``, 16,998 cells). 73 cells swapped; the ordering loop
  went from +36.0 to +67.8 ps in the stage's timing (base SPEF).
* SRAM hold: ``u_intake.g_skid[1].word[1]`` and its clock path up to its
  clock gate (leaf buffer, gate's buffer, ICG) change to RVT, which
  launches it later.
* route: every wire again from the guides: 16,700, 1,746, 1,128, 25 and 0
  markers in 8.9, 13.1, 6.8, 3.4 and 0.5 minutes (32.7 minutes, peak 27.0
  GB).
* after the route, with OpenRCX parasitics: worst setup +59.8 ps at the slow
  corner, hold +1.8 ps at the fast corner, no slew or capacitance pin over,
  ordering loop +67.3 ps.

Two attempts that did not stand
-------------------------------

1. Swaps after the route. The first version swapped in a session of its
   own on the routed database, timed with its extraction (85 swaps, loop
   +67.3 ps). Sign-off's LVS then found 196 nets open and its parasitics
   check 196 nets without wires: the swapped cells' pins are not drawn
   alike in every flavour (``_50779_``, OA222x2 RVT to SLVT, for one), so
   the old wires no longer reached them. The swaps now come before the
   route.
2. Hold at an SRAM pin. The same database missed hold at FF by 22.0 ps and
   at TT by 6.7 ps from ``u_intake.g_skid[1].word[1]`` to
   ``u_window.u_desc_hi.u_macro/wd_in[1]`` (``signoff run --only
   slack,clocks``), where the flow's fast corner read +1.8 ps: sign-off
   times the SRAMs with their typical view and 50 ps of hold at every
   corner. One of the path's cells had been swapped; with the hold guard
   it kept RVT, and the miss was still -14.5 ps at FF. Its data cells are
   all RVT already. A trial that swapped the launching register and its
   clock path to the gate to RVT on that database gave +1.5 ps (slack and
   clocks passing, ``--out build/signoff/holdtry``), which the stage now
   does before the route.

Checks on closure/6_final
-------------------------

``signoff run signoff/iommu.toml --only slack,parasitics,lvs,electrical,clocks
-j 4`` (before the whole run): all five pass.

Own timing (``scripts/report_timing.tcl`` with ``closure/6_final.spef``):

=================  ===========  ===========
Group              SS           FF
=================  ===========  ===========
ordering_loop      +67.3 ps     hold +7.8 ps
core_clk setup     +59.8 ps     +202.9 ps
core_clk hold      +8.1 ps      +1.8 ps
fabric_clk setup   +79.7 ps     +363.5 ps
fabric_clk hold    +16.9 ps     +3.6 ps
egr_ready          +78.8 ps     hold +25.5 ps
=================  ===========  ===========

S5's 60 ps at SS through the ORD decision is met (+67.3 ps).

``make signoff-own``: scan shift, four-state reset, final floorplan
(utilization 53.9%), cells (53,859 placed, SLVT 15.2%), routing layers,
each with its self-test. The scan shift first failed to compile: the
clock gate swapped to RVT (``ICGx1_ASAP7_75t_R``) got a generated model
whose instance was named ``cell``, a SystemVerilog keyword;
``scripts/scan_shift.py`` now names it ``u_gate``, and the check passes
(24 chains, 8,842 flops) and its self-test catches both broken chains.

Worst path of each group on closure/6_final (``scripts/report_timing.tcl``,
functional mode, ``closure/6_final.spef``; setup at SS, hold at FF):

================  =============================================================================  ========
Group             Worst path                                                                     Slack
================  =============================================================================  ========
ordering_loop     SS setup: ``u_data_fifo.r_bin[1]`` to ``u_missbuf.state[42]``                     +67.3 ps
ordering_loop     FF hold: ``u_missbuf.entry_stash[72]`` to ``entry_stash[32]``                      +7.8 ps
sram_read         SS setup: ``u_window.u_desc_lo.u_macro`` to ``u_tlb.cmp[158]``                     +94.6 ps
sram_read         FF hold: ``u_walker.u_pc_way0.u_macro`` to ``g_slot[2].pointer_q[26]``                     +183.7 ps
egr_ready         SS setup: ``egr_ready`` to ``u_egress.valid``                                     +78.8 ps
egr_ready         FF hold: ``egr_ready`` to ``u_egress.read_ptr[0]``                                +25.5 ps
hold_fanout       SS setup: ``u_tlb.hold`` to ``u_tlb.cmp[71]``                                     +145.3 ps
hold_fanout       FF hold: ``u_tlb.hold`` to ``u_tlb.cmp[58]``                                      +83.9 ps
crossing          SS setup: ``u_data_fifo.g_word[0].word[66]`` to ``u_walker.fill_set[0]``                     +277.0 ps
crossing          FF hold: ``u_addr_fifo.g_word[7].word[40]`` to ``g_word[5].word[40]``                     +10.1 ps
core_clk          SS setup: ``u_intake.read_ptr`` to ``u_tlb.u_way3.u_macro``                        +59.8 ps
core_clk          FF hold: ``u_walker.g_slot[7].result_q[28]`` to ``g_slot[3].result_q[28]/SI``                     +1.8 ps
fabric_clk        SS setup: ``walk_rid[1]`` to ``u_walk_bridge.rready``                             +79.7 ps
fabric_clk        FF hold: ``walk_rdata[48]`` to ``u_data_fifo.g_word[0].word[50]``                     +3.6 ps
================  =============================================================================  ========

Whole sign-off run
------------------

``signoff run signoff/iommu.toml --record -j 12`` on ``closure/6_final``
(22 minutes, ``build/signoff/iommu``): **SIGNOFF OPEN**, 27 checks passed,
open only ``rtl`` on its two listed rows (128 ``u_walker.pc_lru`` registers
and the pointer cache's 4 enables, ``signoff/pending``); frozen, antenna,
rebuilt, levels and faults not applicable. Figures, from the report:

==========================  =================================================
Item                        Figure
==========================  =================================================
setup, func                 +59.8 ps SS, +159.1 ps TT, +207.2 ps FF
setup, shift                +170.9 ps SS, +237.1 ps TT, +276.6 ps FF
hold, both modes            +8.1 ps SS, +8.0 ps TT, +1.8 ps FF
output budget (setup)       +70.7 ps at SS (egr_data[31])
pulse width                 +518.5 ps at SS
slew, capacitance           0 pins over at any corner; worst slew 0.283 ns at
                            SS against 0.32 ns
clock slew                  44.7 ps at TT against 60 ps
port-register skew          53.6 ps at SS against 58.8 ps (core_clk)
routing                     0 opens, 0 shorts, 0 rule violations;
                            419,697 um of wire
DRC, LVS                    pass (258 rules run)
IR drop                     VDD 2.50%, VSS 2.28% against 3%
power                       65.73 mW at TT on the workload
equiv, gatesim              6 of 6, 22 of 22
bench, coverage, mutants    15 of 15, 100% lines and branches, pass
==========================  =================================================

Release run
-----------

``signoff run signoff/iommu.toml --release -j 10 --out
build/signoff/iommu-release`` on the same database, after the whole run
(29 minutes): **SIGNOFF FAIL**, 28 passed, failed ``rtl``: under the
release bars an open item fails, and the rtl check's two listed rows (128
``u_walker.pc_lru`` registers, 4 pointer-cache enables) are the only ones.
No ``--release`` run was made on ``iommu_eco``.
