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
every register, macro and port input by random simulation. 277 register
inputs differ, all in the miss buffer's entry update behind the ORD
decision (``age``, ``same_older``, ``state``, ``link_*``, ``has_slot``,
``valid``, ``free_count``) and the fault record it feeds. One net of the
start netlist, the one that the ORD decision's wait term fans out from,
takes the ECO netlist's new term (27 new cells) and mends all but a few
of them. Fresh pattern sets then found four inputs that differ only in
rare patterns (``has_slot`` of four entries). Each took the ECO netlist's
data cone, built from existing nets where they match, and two more fresh
sets found nothing:

    eco_patch: 277 register, macro and port inputs differ
    eco_patch: round 0: 277 inputs differ; _14173_ takes not eco net _14208_, 27 new cells, 703 input-patterns mended
    eco_patch: fresh patterns 1: 1 inputs mended
    ...
    eco_patch: fresh patterns 6: 0 inputs mended
    eco_patch: 12 points, 58 new cells; the patched start netlist matches the ECO netlist at every register, macro and port

The patch adds 58 gates (15 of them inverters) and the two flops
``u_tlb.cmp_strict`` and ``u_tlb.sel_strict``, and removes 20 gates left
without a load. Each new cell starts at the centre of the pins that it
connects to, and only new cells are legalized (largest move 19 um). The
two flops joined the chains of ``u_intake.rd_op[18]`` and
``u_tlb.sel_op[102]``, 1.2 um away, on the same clock net.

None of the new cells landed in the whitespace that the floorplan keeps
for the change (30 x 16.2 um at x = 215 um, y = 102 um). The ORD logic
was placed 150 um west of it, by the sub-window pin channels: the miss
buffer's ``state`` flops at x = 51 to 67 um and ``age`` at 36 to 51 um,
y = 109 to 127 um. The new gates went to x = 59 to 79 um, y = 100 to 124
um, beside them, and the two flops and their gates to x = 102 to 106 um
by the ``u_tlb`` stage registers. Cells forced into the whitespace would
add about 300 um of wire to the loop, so the stage places by connection
and the whitespace stays unused (``ECO_PLACE = whitespace`` keeps the
other choice; it was not timed).

The new cells come with the ECO netlist's sizes. With them the ordering
loop was at -105.1 ps (the flow's own timing in the ECO script). The
stage then lets ``repair_timing`` resize the new cells only, every start
cell being dont_touch; five cells were resized.

Timing at SS
------------

================  ==============  ==============
Group             Before          After
================  ==============  ==============
ordering_loop     +88.8 ps        +11.2 ps
core_clk setup    +29.7 ps        +11.2 ps
core_clk hold     +9.2 ps         +9.2 ps
sram_read         +136.5 ps       +136.5 ps
hold_fanout       +158.8 ps       +147.6 ps
fabric_clk setup  +64.5 ps        +64.5 ps
================  ==============  ==============

The loop loses 77.6 ps, more than the 60 ps that the plan keeps for the
change, and no endpoint fails at placement. The worst path after the
change starts at ``u_missbuf.valid[6]``, passes the older-set reduction
(``_49200_``, 342 ps) and then five new cells (``eco_cell_7``,
``eco_cell_17``, ``eco_cell_25``, ``eco_cell_26`` and ``eco_cell_27``, 257
ps) before the unchanged ORD logic, and ends at
``u_missbuf.has_slot[10]/D`` at 1,105.6 ps. The new term is a second
reduction of the older set behind the first one, not beside it, because
the patch takes the ECO netlist's term as synthesis built it.

Checks on the trial database
----------------------------

``make eco-targets`` (start ``base/3_place.odb``): 60 cells added, none
moved (0.11% of 54,312, limit 1%), 20 removed, none resized, both new
flops on existing clock nets: ``ECO TARGETS PASS``. The scan shift through
the trial netlist: ``SCAN PASS 24 chains 8844 flops``.
``make eco-targets-selftest`` on the same database moved one unchanged
cell by two sites and one egress flop onto a gated leaf, and the check
failed with both findings, as it must.

What was not run
----------------

The trial stops at placement: no tree, no route, no extraction, and no FF
corner. S5 stays open until the routed ECO database of the base is timed
with extracted parasitics. Sign-off's frozen and equiv checks on this
database are recorded below if they ended.
