eco-keep-trial: the strict-read term as a net of its own
=======================================================

The routed late change (``runs/eco-route.rst``) missed setup at SS by
164.5 ps through five patch cells behind the start netlist's older-set
reduction. The patch (``scripts/eco_patch.py``) mends the start netlist at
one point by a function of that point and one net of the ECO netlist, or by
an ECO net alone. Synthesis of the ECO RTL merged the strict-read term with
the ordered-write rule, so the ECO netlist held no net for the new term by
itself, and the patch replaced the whole wait term with a copy of the ECO
netlist's (``_14173_ <- not eco net _14208_``).

In the ECO RTL (under ``IOMMU_STRICT_READS``, so the base netlist is
unchanged) the term ``strict_rule`` is now a kept net. Each variant below
was synthesized with ``make eco-synth`` and applied to the same placed base
database with ``make eco-trial`` (the ECO stage with its sizing of new
cells, no route). Timing is ``scripts/report_timing.tcl`` at SS with
placement parasitics and ideal clocks. Inputs: ``base/3_place.odb``
rebuilt from the committed flow on this machine (14 threads), the ECO RTL
of each variant.

====================================  ===========================================  =====  =======  =============
Variant                               Point in the start netlist                   Cells  Removed  ordering_loop
====================================  ===========================================  =====  =======  =============
start (no change)                     none                                         0      0        +88.8 ps
earlier RTL, no kept net              ``_14173_`` takes not ECO net ``_14208_``    88     33       +15.0 ps
``strict_rule`` kept (landed)         ``_14173_`` takes itself or ``strict_rule``  103    20       +51.5 ps
``strict_rule`` and the 16 operand    ``_14173_`` takes itself or not ECO net      99     32       +31.0 ps
ANDs kept (not kept)                  ``_15287_``
====================================  ===========================================  =====  =======  =============

The kept net halves the change's cost in the loop: 37.3 ps instead of
73.8 ps. The worst path of the landed variant now runs from
``u_missbuf.valid[6]`` through the start netlist's older-set gate
``_49200_`` into the new term's own reduction (``eco_cell_18``, ``19``,
``21``, 4 gates, 200 ps) and one ``OR2`` at the point (``eco_cell_22``),
then the unchanged ORD logic to ``u_missbuf.has_slot[10]/D``. Keeping the
operand ANDs as well made synthesis build the reduction in inverted form,
and the loop lost 57.8 ps, so that variant was dropped.

The earlier variant gave +10.7 ps in ``runs/eco-trial.rst`` on the
placed database of an earlier flow; on this rebuild it gave +15.0 ps.

What was not run: the trial stops at placement (no tree, route or
extraction, SS only). The change on the routed base database is in
``runs/eco-route.rst``.
