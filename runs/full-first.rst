First pass to routing
=====================

This pass took the frozen RTL of commit ``eb8e5d2`` through synthesis, scan
swap, floorplan, placement, scan stitching, the clock tree with its repair,
and global routing, with the flow of commit ``6b54034``. Timing figures are
from ``scripts/report_timing.tcl`` at SS in the functional mode, one corner
loaded, with placement parasitics; after the tree the clocks are propagated.

==========================  ===============  ===============  ===============
Figure                      Placement        Clock tree       Global route
==========================  ===============  ===============  ===============
cells (taps aside)          48,184           52,182           52,619
core_clk setup WNS          +40.2 ps         +30.3 ps         -261.6 ps
core_clk hold WNS           -3.3 ps          +18.9 ps         +26.6 ps
fabric_clk setup / hold     +69.0 / +34.9    +37.8 / +30.2    +37.8 / +30.2
ordering loop               +110.9 ps        +86.1 ps         -261.6 ps
SRAM read                   +214.0 ps        +121.3 ps        +121.2 ps
egr_ready                   +92.5 ps         +76.2 ps         +76.2 ps
SLVT share                  18.9 %           18.1 %
==========================  ===============  ===============  ===============

Synthesis gave 49,596 cells, 8,916 flops of which 8,872 became scan flops,
and the egress region held its 423 cells east of x = 245 um. The placed
count of 48,184 is the nearest yet to the 48,000 planned. The clock tree
and its hold repair added about 4,000 cells, 2,333 of them hold buffers.

The tree's hold repair found 1,545 failing endpoints once the chains had been
regrouped by leaf (``flow/scan_reorder.tcl``), against 3,930 and about 5,400
buffers in the run before without the regrouping, which was stopped after
the tree. The flow's repair after the tree ended at setup +37.5 ps and hold
+9.4 ps at its two corners.

Global routing had no overflow. Usage peaked at 31.7% on M3, and M7 carried
0.9%::

    M2   672194   205698   30.60%   0 / 0 / 0
    M3   833105   263719   31.65%   0 / 0 / 0
    M7   599420     5558    0.93%   0 / 0 / 0
    Total wirelength: 548595 um

The flow's repair at global routing then broke the ordering loop. Its hold
repair, with global-route parasitics, saw a 377 ps hold miss on the scan
input of ``u_missbuf.entry_stash[74]``, which the placement estimate shows
at +175 ps after the repair, and it threaded chains of up to 37 hold buffers
through functional paths into the miss-buffer payload::

    u_tlb.sel_result[3]$_DFFE_PP_/QN        62.9   440.2 v
    hold12826/Y (BUFx2_ASAP7_75t_R)         38.7   479.0 v
    ...                                      (37 hold buffers)
    u_missbuf.entry_stash[73]$_DFF_P_/D           1655.4 ^
    slack (VIOLATED)                               -261.6

The cause of the false miss was not found in this pass. Repair at global
routing is now off (``SKIP_INCREMENTAL_REPAIR``), since the tree's repair
already meets setup and hold, and the routed database is to be mended by
ECO.

The first detailed route of that database had 31,994 violations after its
first iteration (52 minutes on 10 threads, with other runs beside it) and
needed about 65 minutes for each further one. It was stopped, and global
routing was run again without the repair (commit ``404ae32``). Timing then
stays as after the tree: core_clk +30.3 ps setup and +18.9 ps hold, the
ordering loop +86.1 ps, with placement parasitics and no overflow.

The second detailed route was given ``DETAILED_ROUTE_END_ITERATION=1`` on
the command line, to reach a GDS in this pass, but that setting still runs
two iterations. Its first took 46 minutes on 12 threads and left 32,016
violations, nearly the same as before::

    Viol/Layer     M2     M3     M4     M5
    eolKeepOut   7272   1053    930    163
    Recheck      3345   2341    743    113
    Short        2036   1127    491    449
    Rect Only     540    464   1635   1698
    Metal Spac    582   1937   1115    625

The second iteration had not ended when the pass was stopped, so this pass
has no routed database, no GDS and no sign-off run. Where the 3,300
``Rect Only`` markers on M4 and M5 and the 7,272 end-of-line keep-outs on M2
lie was not read in this pass. The clock trunks' double-width rule and the
pin access of densely placed cells are the first suspects, to be read in the
router's report before the next route.

The scan shift simulation (``make scan-shift``) passes on the netlist written
from the globally routed database, with the tree, the regrouped chains and
the hold buffers: ``SCAN PASS 24 chains 8872 flops`` in 91 s. Its self-test
(``make scan-shift-selftest``) on the same netlist caught both broken copies
by name, chain 23 with a scan input tied low and chain 7 with a scan enable
tied low.

``signoff run --only size`` on the synthesized netlist passed, with
``synth_cells`` at 49,584 against the ceiling of 96,000.
