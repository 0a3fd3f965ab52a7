Scan stitching and placement
============================

The first stitched run placed the chains in the hook after the global
placement that ignores the pins (``POST_GLOBAL_PLACE_SKIP_IO_TCL``), as the
scan chains then take part in the timing-driven placement. The run was stopped
at the clock-tree stage once its placed timing had been read. All figures are
at SS in the functional mode with placement parasitics and ideal clocks
(``scripts/report_timing.tcl`` on ``3_place.odb``), at MISS_ENTRIES 12.

====================  ==================  ====================  ====================
Figure                Without chains      Stitched after the    Stitched after
                      (``873dee0``, CI)   first placement       detailed placement
====================  ==================  ====================  ====================
core_clk WNS / TNS    -26.1 / -1,814 ps   -167.6 / -229,559 ps  -29.7 / -2,520 ps
failing endpoints     264                 2,230                 369
ordering loop         +49.4 ps            -11.5 ps              +39.1 ps
egr_ready             +28.9 ps            -51.7 ps              +27.9 ps
SRAM read             +86.5 ps            +100.2 ps             +86.5 ps
fabric_clk WNS        +60.8 ps            +64.9 ps              +57.0 ps
core_clk hold WNS     +15.9 ps            +23.8 ps              +12.7 ps
====================  ==================  ====================  ====================

Each chain runs through a strip of the core about 11 um wide and 130 um
tall. With the chain nets present during global placement, the placer pulled
each strip's flops toward one another, away from the logic they serve, and
every group lost between 40 and 140 ps. The worst path became the fill select
into the PLRU flops with a placement buffer tree of 21 and 14 loads on it::

    u_walker.slot_state[2][0]$_SDFF_PN0_/QN   64.6   64.6 ^
    place14945/Y (BUFx5_ASAP7_75t_L)          98.7  572.8 v   fanout 21
    place12044/Y (BUFx2_ASAP7_75t_L)          87.9 1204.2 ^   fanout 13
    u_tlb.plru[4][1]$_DFFE_PP_/D                     1285.1 v
    slack (VIOLATED)                                 -167.6

The chains carry no functional timing, so they were moved to the hook after
detailed placement (``POST_DETAIL_PLACE_TCL``), followed by an incremental
``detailed_placement`` for the 24 ``scan_out`` buffers. Placement is then the
same as without chains within run-to-run noise, and ``scripts/check_scan.tcl``
finds 24 chains of 8,864 flops, each in one domain and at most 459 long.

The chains are not ordered against the clock tree, which is built after
them. Their hold paths are repaired after the tree.
