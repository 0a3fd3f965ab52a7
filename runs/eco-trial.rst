eco-trial: the strict-read change on the placed base database
===============================================================

Review finding S5 asks whether the ordering loop keeps enough setup slack
for the late change once placement is frozen. We applied the change of
``iommu_eco`` to the base's placed database with the ECO stage itself
(``make eco-trial``) and timed the ordering loop at SS before and after.

Inputs: the base's ``3_place.odb`` of the closure rebuild (flow of commit
``c1a16c4``), and the ECO RTL of commit ``3d49d0a`` synthesized with the same
settings and ``IOMMU_STRICT_READS`` (``make eco-synth``, 4 threads), with
the flow's scan swap. Timing is ``scripts/report_timing.tcl`` with
placement parasitics and ideal clocks, functional mode, as for the placed
rows of ``runs.rst``.

Patch
-----

``scripts/eco_patch.py`` compares the start netlist with the ECO netlist at
every register, macro and port input by random simulation. 352 register
inputs differ, all in the miss buffer's entry update behind the ORD
decision (``age``, ``same_older``, ``state``, ``link_*``, ``has_slot``,
``valid``, ``free_count``) and the fault record it feeds. One net of the
start netlist, the one that the ORD decision's wait term fans out from,
takes the inverse of the ECO netlist's new term (27 new cells) and mends
all but a few of them:

    eco_patch: 352 register, macro and port inputs differ
    eco_patch: round 0: 352 inputs differ; _14173_ takes not eco net _14208_, 27 new cells, 1667 input-patterns mended

Fresh pattern sets then found ``has_slot`` entries whose next state still
differed in rare patterns. Each took the ECO netlist's data cone, built
from existing nets where they match, and so did the two entries that no
pattern had caught, once four fresh sets in a row found nothing more.
The first version of the stage stopped after two clean sets and copied no
further entries: sign-off's equiv then failed on that database with three
entries (``u_missbuf.has_slot[9]`` to ``[11]``, ``--out /tmp/ecoflow-1``),
which is why the stage now does both.

The patch adds 86 gates (15 of them inverters) and the two flops
``u_tlb.cmp_strict`` and ``u_tlb.sel_strict``, and removes 33 gates left
without a load. Each new cell starts at the centre of the pins that it
connects to, and only new cells are legalized (largest move 19 um). The
two flops joined the chains of ``u_intake.rd_op[18]`` and
``u_tlb.sel_op[102]``, 1.2 and 1.4 um away, on the same clock net.

None of the new cells landed in the whitespace that the floorplan keeps
for the change (30 x 16.2 um at x = 215 um, y = 102 um). The ORD logic
was placed 150 um west of it, by the sub-window pin channels: the miss
buffer's ``state`` flops at x = 51 to 67 um and ``age`` at 36 to 51 um,
y = 109 to 127 um. The new gates went to x = 48 to 137 um, most of them
beside those flops and the rest by the ``u_tlb`` stage registers. The same patch with its cells held in
the whitespace (``ECO_PLACE = whitespace``, variant ``eco_trial_ws``) put
57 of the 88 there and legalized 31 just outside it, and the ordering loop
fell to -909.1 ps on 533 endpoints (core_clk -432.4 ps on 1,602) even
after sizing, because every path through the new term now crosses the
block twice. The stage therefore places by connection, and the whitespace
stays unused.

The new cells come with the ECO netlist's sizes. With them the worst
setup slack was -123.3 ps (the flow's own timing in the ECO script). The
stage then lets ``repair_timing`` resize the new cells only, every start
cell being dont_touch; five cells were resized.

Timing at SS
------------

================  ==============  ==============
Group             Before          After
================  ==============  ==============
ordering_loop     +88.8 ps        +10.7 ps
core_clk setup    +29.7 ps        +10.7 ps
core_clk hold     +9.2 ps         +9.2 ps
sram_read         +136.5 ps       +136.5 ps
hold_fanout       +158.8 ps       +147.6 ps
fabric_clk setup  +64.5 ps        +64.5 ps
================  ==============  ==============

The loop loses 78.1 ps, more than the 60 ps that the plan keeps for the
change, and no endpoint fails at placement. The worst path after the
change starts at ``u_missbuf.valid[6]``, passes the older-set reduction
(``_49200_``, 343 ps) and then five new cells (``eco_cell_7``,
``eco_cell_17``, ``eco_cell_25``, ``eco_cell_26`` and ``eco_cell_27``, 269
ps) before the unchanged ORD logic, and ends at
``u_missbuf.link_entry[9]/D`` at 1,101.2 ps. The new term is a second
reduction of the older set behind the first one, not beside it, because
the patch takes the ECO netlist's term as synthesis built it.

Checks on the trial database
----------------------------

``make eco-targets`` (start ``base/3_place.odb``): 88 cells added, none
moved (0.16% of 54,312, limit 1%), 33 removed, none resized, both new
flops on existing clock nets: ``ECO TARGETS PASS``. The scan shift through
the trial netlist: ``SCAN PASS 24 chains 8844 flops``.
``make eco-targets-selftest`` on the same database moved one unchanged
cell by two sites and one egress flop onto a gated leaf, and the check
failed with both findings, as it must.

What was not run
----------------

Sign-off on this database, ``signoff run signoff/iommu_eco.toml --only
frozen,equiv -D eco=eco_trial/3_place -D start=base/3_place --out
/tmp/ecoflow-2``:

    PASS  frozen       7 of 7 items passed, 63 s
            note: placement: frozen.except allows 33 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 88 s
            note: compared only with scan_en = 0, test_mode = 0

What was not run
----------------

The trial stops at placement: no tree, no route, no extraction, and no FF
corner. S5 stays open until the routed ECO database of the base is timed
with extracted parasitics; the base's final database did not exist yet.
The stage's route was tried on the routed database of the channel
floorplan (``pass3/6_final.odb``, with the ECO RTL synthesized by the flow
of that pass): the patch, placement, sizing and scan went through, and
the detailed router, which walks the whole block in each iteration, was
20% through its first iteration after 24 minutes on 4 threads and held
18.8 GB. It was stopped there, since the first iteration alone would have
taken about two hours, and that patch came from the stage's first version,
the one that equiv failed.
