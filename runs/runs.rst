Runs
====

==================  ===========  =======  ==================  ===========  ============  ========  =====  ==================
Run                 Stage        Entries  core_clk WNS / TNS  fabric WNS   Hold WNS      Overflow  DRC    Cells / area
==================  ===========  =======  ==================  ===========  ============  ========  =====  ==================
place-16 (failed)   3_5 dp       16       not reached         not reached  not reached   n/a       n/a    DPL-0033 on taps
place-16            3_place      16       -18.5 / -2,214 ps   +78.5 ps     +19.1 ps      n/a       n/a    53,266 cells
place-12 scratch    3_place      12       -33.9 / -5,893 ps   +69.6 ps     +10.6 ps      n/a       n/a    48,127 cells, no
                                                                                                          scan swap
place-12 (CI)       3_place      12       -26.1 / -1,814 ps   +60.8 ps     +15.9 ps      n/a       n/a    49,403 cells,
                                                                                                          17,880 um2 (53%)
==================  ===========  =======  ==================  ===========  ============  ========  =====  ==================

All timing is at SS in the functional mode after placement, with placement
parasitics and ideal clocks. No run has reached global routing, so overflow
and DRC have no figure yet. Records: ``place-16-entries.rst``,
``place-12-entries.rst`` and ``mutants-first.rst``.
