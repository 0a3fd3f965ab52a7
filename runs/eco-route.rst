eco-route: the late change on the base revision's final database
================================================================

``make flow-eco`` (commit ``5727295``; ``eco/strict_reads.tcl``, 14
threads) applied ``iommu_eco`` to ``closure/6_final``, routed the block again
from its guides, and ran the flow's fill, final report and GDS (variant
``eco``). It was run as a file target with ``make -o`` on the start
database, so that make did not rebuild the base.

Stage
-----

From the stage's own report (``eco.txt``):

* patch: 88 cells added (2 flops, ``u_tlb.cmp_strict`` and
  ``u_tlb.sel_strict``), 33 gates left without a load removed; the same 33
  names as the trial on the placed database. The flops joined the chains of
  ``u_intake.rd_op[18]`` and ``u_tlb.sel_op[102]`` on their clock leaves,
  0.8 and 1.1 um away.
* placement: new cells at the centre of their pins, only new cells
  legalized (largest move 9.7 um); no start cell moved.
* ports: 11 midpoint repeaters (``BUFx4_ASAP7_75t_R``) on scan_out[13] to
  [23], whose port buffers stood 185 to 286 um from the ports.
* sizing: no new cell resized; 3 start cells swapped to SLVT. The stage's
  timing, with ``closure/6_final.spef`` read over a placement estimate, gave
  +20.6 ps before and +34.1 ps after the swaps.
* route: every wire removed and routed again from the guides.

====================  ===========  ===========
Router iteration      Markers      Minutes
====================  ===========  ===========
0                     11,053       28.7
1                     1,571        40.1
2                     935          22.1
3                     13           10.6
4 to 6                1, 1, 0      2.6
====================  ===========  ===========

The whole make took 115 minutes; peak memory of the router 26.8 GB.

Project's own checks
--------------------

* ``make eco-targets``: start cells 58,787 (fill excluded), added 99, moved
  0, threshold swaps 3, removed 33, resized 0; 102 cells added, moved or
  swapped, 0.17% of the start's against 1%; both new flops on existing
  leaves: ``ECO TARGETS PASS``. Scan shift on ``eco/6_final.v``: ``SCAN PASS
  24 chains 8844 flops``.
* ``make eco-targets-selftest``: the faulty copy (a NAND2 moved two sites,
  an inverter resized, an egress flop on a gated leaf) failed with all four
  findings.
* ``make view-files VIEWS_DIR=build/views/eco`` wrote GDS, LEF, netlists,
  SPEF, Liberty at SS, TT and FF (one session each) and both SDC files in
  6.3 minutes.

Sign-off
--------

``signoff run signoff/iommu_eco.toml --record -j 11`` on ``eco/6_final``,
38 minutes: **SIGNOFF FAIL**, 23 passed; failed rtl, structure, crossings,
slack, sdc and constrained.

* slack: setup at SS in func -164.5 ps, 516 of 18,717 endpoints. The worst
  path runs from ``u_missbuf.valid[4]`` through ``eco_cell_22``, ``23``,
  ``25``, ``26`` and ``27`` (about 365 ps) and the unchanged ORD logic to
  ``u_missbuf.link_entry[47]/D``. Setup at TT +135.8 ps and FF +195.9 ps;
  hold +14.0, +9.9 and +1.9 ps at SS, TT and FF. The stage's own timing
  called the same database +34.1 ps: reading the start database's SPEF
  over nets whose loads the patch moved did not time the new term as it
  is. This is the cost that the trial predicted (78 ps at placement), and
  more: the new term is a second reduction of the older set behind the
  first one. Not mended in this run.
* structure, crossings, constrained, sdc: the configuration carried none of
  the base's modes, allowed ports, crossings, shift-mode budgets or supply
  feed points, so only the func mode ran and IR used the default feed. Those
  settings now sit in ``signoff/iommu.common.toml``, which both
  configurations include.
* rtl: the same 128 ``u_walker.pc_lru`` registers and 4 pointer-cache macro
  inputs as in the base revision (``runs/closure-eco.rst``).
* passed: frozen (7 of 7; 33 removed cells and 2 clock sinks allowed),
  equiv 6 of 6, gatesim 24 of 24, electrical 7 of 7 (the scan_out slew
  miss of the base revision is gone), clocks (clock slew 46.0 ps, port
  skew 53.7 ps), routing, DRC, LVS, IR (1.27%, default feed), power
  65.73 mW, bench, mutants, coverage.

What was not run
----------------

After the configuration was split, ``signoff run signoff/iommu_eco.toml
--only structure,crossings,constrained,sdc -j 8 --out build/signoff/eco-config``
on the same database (12 minutes) passed all four: structure 7 of 7,
crossings 7 of 7, constrained 19 of 19 and sdc 23 of 23. The ECO was not run again
with a fix for the setup miss. The shift mode's slack and electrical checks,
and IR with the bump feed points, have not run on ``eco/6_final``. No ``--release`` run was made on either revision, and
``make signoff`` was not run from a clean clone.

Later
-----

The causes of the setup miss were mended and the ECO was routed again on
the new base revision: ``runs/eco-keep-trial.rst`` and
``runs/eco-route-2.rst``.
