loop-vt-trial: threshold swaps for the ordering-loop reserve (S5)
================================================================

Review finding S5 asks for 60 ps of setup slack at SS through the ORD
decision in the base revision. The base's final database
(``closure/6_final``) keeps +34.1 ps by the project's own timing
(``runs/closure-eco.rst``). Two attempts were behind that figure: the flow
SDC's fan-out bound and the closure ECO's setup repair with 5 ps of margin.
This is the third: cells on every path with less than 60 ps of slack change
threshold flavour (``repair_timing -sequence vt_swap``), which keeps each
footprint, pin and wire, so the routed database needs no new route.

Command (two threads, about two minutes a corner)::

    REPORT_DB=build/flow/results/asap7/iommu/closure/6_final.odb \
    REPORT_SPEF=build/flow/results/asap7/iommu/closure/6_final.spef \
    REPORT_VT_SWAP=60 REPORT_WRITE_DB=/tmp/closure_vt60.odb FLOW_HOME=/opt/orfs/flow \
      openroad -no_init -no_splash -threads 2 -exit scripts/report_timing.tcl

then ``REPORT_CORNER=FF`` on the written database with the same SPEF, and
``REPORT_CORNER=FF`` on ``closure/6_final`` itself for comparison. Timing is
``scripts/report_timing.tcl``: functional mode, the flow's SPEF of the final
database, OCV derates of the SDC.

=================  ==================  ==================  =============
Group              6_final, SS         after swaps, SS     after, FF
=================  ==================  ==================  =============
ordering_loop      +34.1 ps            +64.7 ps            hold +6.0 ps
core_clk setup     -11.8 ps            +60.7 ps            +187.3 ps
core_clk hold      +13.1 ps            +13.1 ps            +2.1 ps
fabric_clk setup   n/a here            +65.5 ps            +360.1 ps
egr_ready          n/a here            +61.5 ps
=================  ==================  ==================  =============

49 cells change flavour (0.09% of the 53,842 placed cells), none changes
size, and the worst FF hold stays at +2.1 ps, as on ``6_final`` before the
swaps (ordering-loop hold +6.0 ps at FF both ways). The worst loop path
then runs from ``u_missbuf.valid[3]`` to ``u_missbuf.has_slot[2]/D``.
The -11.8 ps of core_clk before the swaps is the egr_ready port path, which
this script times with the SDC's OCV derate where sign-off reads +8.8 ps.

What limits it: the trial does not write the base revision. Applying it
would change the base's final database, which then needs a new GDS, a new
whole sign-off run, and the late change applied again on top of it; none of
that was run. No sign-off check has seen the swapped database; the figures
are the project's own timing only.

Later: the closure stage now makes such swaps before its route, with cells
on short paths kept (``runs/closure-vt.rst``); swapping after the route, as
this trial did, leaves nets open, because a cell's pins are not drawn alike
in every flavour. This trial's database was never checked by sign-off's
LVS.
