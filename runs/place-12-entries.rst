Placement at 12 miss-buffer entries
===================================

After the first placement came out at 53,266 cells against the 48,000
planned, MISS_ENTRIES was set to 12 (commit ``2371474``). A scratch run of
that RTL without the scan-flop swap placed 48,127 cells. The run recorded here
is the CI flow of commit ``873dee0`` in a clean clone (``bash .ci/run``),
through synthesis, scan-flop swap, floorplan, global placement with
``repair_design`` and detailed placement. Timing is at SS in the functional
mode with placement parasitics and ideal clocks (``scripts/report_timing.tcl``).

==============================  =========================  =========================
Figure                          16 entries (first run)     12 entries (this run)
==============================  =========================  =========================
synthesized cells               54,505                     50,271
placed cells (taps aside)       53,266                     49,403
tap cells                       4,970                      4,914
flops / scan flops              9,623 / 9,579              8,908 / 8,864
core_clk setup WNS / TNS        -18.5 ps / -2,214 ps       -26.1 ps / -1,814 ps
core_clk hold WNS               +19.1 ps                   +15.9 ps
fabric_clk setup / hold WNS     +78.5 ps / +22.3 ps        +60.8 ps / +22.2 ps
SLVT share                      11.6 %                     10.5 %
die                                                        269.67 x 134.83 um
utilization (cells and macros)                             53 %
==============================  =========================  =========================

Worst setup slack by group at 12 entries:

==============  ==========
Group           WNS
==============  ==========
ordering loop   +49.4 ps
SRAM read       +86.5 ps
egr_ready       +28.9 ps
hold fan-out    +143.3 ps
crossings       +198.8 ps
==============  ==========

The worst core_clk path runs from a walk slot's pending-fill flop
(``u_walker.fill_need``) through the fill select and the set decode into a
pseudo-LRU flop of the translation cache (``u_tlb.plru[101][1]``), 26.1 ps
short. Both clocks are within 5% of their periods (59 ps and 62 ps), the
target for this stage. The ordering loop keeps 49.4 ps here, 11 ps short of
the 60 ps that the specification reserves for the late change; placement
slack with ideal clocks says little about the routed figure, so this stays
open until the routed run.

The first ``signoff run --early`` on this database failed its ``sdc`` check:
the shift mode had port delays but no ``[[timing.port]]`` entries for that
mode. Adding shift-mode entries with the functional budgets to
``signoff/iommu.toml`` made it pass (placement, constrained, exceptions and
sdc: 4 passed).

Not run at this stage: clock trees, scan stitching, routing and everything
after it.
