Runs
====

==================  ===========  =======  ===================  ===========  ============  ========  ======  ==================
Run                 Stage        Entries  core_clk WNS / TNS   fabric WNS   Hold WNS      Overflow  DRC     Cells / area
==================  ===========  =======  ===================  ===========  ============  ========  ======  ==================
place-16 (failed)   3_5 dp       16       not reached          not reached  not reached   n/a       n/a     DPL-0033 on taps
place-16            3_place      16       -18.5 / -2,214 ps    +78.5 ps     +19.1 ps      n/a       n/a     53,266 cells
place-12 scratch    3_place      12       -33.9 / -5,893 ps    +69.6 ps     +10.6 ps      n/a       n/a     48,127 cells, no
                                                                                                            scan swap
place-12 (CI)       3_place      12       -26.1 / -1,814 ps    +60.8 ps     +15.9 ps      n/a       n/a     49,403 cells,
                                                                                                            17,880 um2 (53%)
scan-stitch         3_place      12       -167.6 / -229,559    +64.9 ps     +23.8 ps      n/a       n/a     chains stitched
(stopped)                                 ps                                                                before placement
cts-first           4_1 tree,    12       -70.1 / -36,725 ps   +28.7 ps     -102.2 ps     n/a       n/a     tree before repair
(stopped)           no repair
full-first          3_place      12       +40.2 / 0 ps         +69.0 ps     -3.3 ps       n/a       n/a     48,184 cells
full-first          4_cts        12       +30.3 / 0 ps         +37.8 ps     +18.9 ps      n/a       n/a     52,182 cells
full-first          5_1 grt      12       -261.6 / -3,523 ps   +37.8 ps     +26.6 ps      0         n/a     52,619 cells
full-first          5_2 route    12       not timed            not timed    not timed     0         31994   first iteration,
(stopped)                                                                                                   stopped in the next
full-first          5_1 grt, no  12       +30.3 / 0 ps         +37.8 ps     +18.9 ps      0         n/a     52,619 cells
                    repair
full-first          5_2 route    12       not timed            not timed    not timed     0         32016   first iteration,
(stopped)                                                                                                   stopped in the next
signoff-first       5_1 grt      12       not timed            not timed    not timed     0         n/a     trunks at minimum
                                                                                                            width, M2/M3 0.50/0.40
signoff-first       6_final      12       -161.3 / -938.5 ps   +45.8 ps     -249.1 ps     0         3200    52,182 cells, two
                                          (extracted)                                                       router iterations
signoff-second      6_final      12       -163.4 / -1,759.1    +45.3 ps     -346.4 ps     0         3152    52,195 cells, scan
                                          ps (extracted)                                                    port buffers
gap trial           5_1 grt      12       -38.4 / -1,211.5     not read     -31.9 ps      0         n/a     10.8 um channel
                    estimate              ps (GRT RC)                       (GRT RC)                        between stacked
                                                                                                            SRAMs
route-channel       6_final      12       -17.4 / -172.4 ps    +60.0 ps     +0.3 ps       0         3294    10.8 um channel,
                                          (extracted)                                                       flow of fa09078
closure-pass        3_place      12       +29.7 / 0 ps         +64.5 ps     +9.2 ps       n/a       n/a     54,312 cells, flow
                                                                                                            of c1a16c4
closure-pass        5_1 grt      12       not timed            not timed    not timed     0         n/a     522,968 um
closure-pass        route        12       not timed            not timed    not timed     0         n/a     killed by the OOM
(stopped)           iteration 1                                                                             handler, 24.4 GB
closure-pass        6_final      12       -12.7 / -19.7 ps     +40.0 ps     +3.9 ps       0         0       converged in 8
                                          (extracted)                                                       iterations
closure ECO         5_route      12       not reached          not reached  not reached   0         686789  whole block rerouted
(stopped)           repair                                                                                  from guides
closure-eco         5_route      12       not reached          not reached  not reached   0         1791    incremental, 3
(stopped)           sweep 0                                                                                 sweeps scheduled
closure-eco         5_route      12       not reached          not reached  not reached   0         1579    M1, M2 spacing
(stopped)           repair 1                                                                                kept
closure-eco         6_final      12       -11.8 / -18.3 ps     +44.4 ps     +13.1 ps      0         0       whole reroute, 5
                                          (extracted)                                                       iterations
eco-route           6_final      12       -164.5 ps (sign-off   not read     +14.0 ps      0         0       iommu_eco, 53,908
(iommu_eco)                               SS, 516 endpoints)                (sign-off)                      placed cells
loop-vt-trial       6_final,     12       +60.7 / 0 ps         +65.5 ps     +13.1 ps      n/a       n/a     49 threshold swaps,
(not written)       swaps                 (extracted)                                                       no wire changed
eco-keep-trial      3_place      12       +29.7 / 0 ps         +64.5 ps     +9.2 ps       n/a       n/a     iommu_eco on the
                                                                                                            placed base, loop
                                                                                                            +51.5 ps
closure-vt          6_final      12       +59.8 / 0 ps         +79.7 ps     +8.1 ps       0         0       base revision,
                                          (sign-off)                                                        53,859 cells
eco-route-2         6_final      12       +35.0 / 0 ps         +80.1 ps     +7.6 ps       0         0       iommu_eco, 105
                                          (sign-off)                                                        cells changed
release-1.0         6_final      12       +50.0 / 0 ps         +67.2 ps     +14.7 ps      0         0       base revision,
                                          (sign-off)                                                        53,828 cells,
                                                                                                            SIGNOFF PASS
release-1.0 eco     6_final      12       +42.0 / 0 ps         +66.6 ps     +12.0 ps      0         0       iommu_eco, 104
                                          (sign-off)                                                        cells changed,
                                                                                                            SIGNOFF PASS
release-1.0.1       6_final      12       +50.0 / 0 ps         +67.2 ps     +14.7 ps      0         0       base, one make
                                          (sign-off)                                                        signoff, same DB
                                                                                                            as 1.0, PASS
release-1.0.1 eco   6_final      12       +42.0 / 0 ps         +66.6 ps     +12.0 ps      0         0       iommu_eco, same
                                          (sign-off)                                                        DB as 1.0, PASS
power c20d733       4_cts        12       +6.2 / 0 ps          -            +5.4 ps       n/a       n/a     43.79 mW estimated
power c20d733       5_1 grt      12       not timed            -            -             0         n/a     616 mm of wire
power c20d733       6_final      12       -81.2 / -4,321 ps    -            -16.4 ps FF   0         0       closure's view
power c20d733       closure      12       +43.0 / 0 ps         -            -12.2 ps FF   0         0       43.788 mW (sign-off
                                                                                                            power); 53.8% start
power 8cdb6d8       4_cts        12       +3.4 / 0 ps          -            +5.7 ps       n/a       n/a     44.32 mW estimated
power 8cdb6d8       5_1 grt      12       not timed            -            -             0         n/a     546 mm of wire
power 8cdb6d8       6_final      12       -5.2 / -5 ps         -            +0.1 ps FF    0         0       closure's view
power 8cdb6d8       closure      12       +51.4 / 0 ps         -            -5.4 ps FF    0         0       44.06 mW (sign-off
                                                                                                            power); 52.3% start
mend 4bc7eb1        4_cts        12       +8.0 / 0 ps          -            -0.6 ps       n/a       n/a     52.5% start
mend 4bc7eb1        5_1 grt      12       not timed            -            -             0         n/a     559 mm of wire
mend 4bc7eb1        6_final      12       -12.4 / -49 ps       -            -14.9 ps FF   0         0       closure's view
mend 4bc7eb1        closure      12       +47.8 / 0 ps         -            -9.1 ps FF    0         0       45.336 mW (sign-off
                                                                                                            power); sign-off
                                                                                                            FAIL, 4 checks
mend 361f04d        4_cts        12       +15.7 / 0 ps         -            +8.9 ps       n/a       n/a     52.3% start
mend 361f04d        5_1 grt      12       not timed            -            -             0         n/a     553 mm of wire
mend 361f04d        6_final      12       -12.1 / -78 ps       -            -12.3 ps FF   0         0       closure's view
mend 361f04d        closure      12       +41.2 / 0 ps         -            +0.9 ps FF    0         0       45.432 mW; loop
                                                                                                            +75.3 ps; sign-off
                                                                                                            PASS, 28 checks
mend 361f04d        eco          14       +41.3 / 0 ps         -            +1.2 ps FF    0         0       late change; loop
                                                                                                            +41.3 ps; sign-off
                                                                                                            PASS, 29 checks
==================  ===========  =======  ===================  ===========  ============  ========  ======  ==================

All timing is at SS in the functional mode with placement parasitics, from
``scripts/report_timing.tcl``: with ideal clocks up to placement and
propagated clocks from the tree on. The DRC column is the detailed router's
own count. Records: ``place-16-entries.rst``, ``place-12-entries.rst``,
``mutants-first.rst``, ``scan-stitch.rst``, ``cts-first.rst``,
``full-first.rst``, ``signoff-first.rst``, ``signoff-second.rst``,
``route-channel.rst``, ``closure-pass.rst``, ``closure-eco.rst``,
``loop-vt-trial.rst``, ``eco-route.rst`` (its row is sign-off's figure),
``eco-keep-trial.rst``, ``closure-vt.rst``, ``eco-route-2.rst``,
``release-1.0.rst``, ``release-1.0.1.rst`` and ``power-recovery.rst`` (their
6_final rows give sign-off's setup at SS and the own script's fabric
figure; hold is sign-off's at SS for closure-vt and both release-1.0 rows and
the own script's at SS for eco-route-2). The ``6_final`` row is timed
with the flow's extraction (OpenRCX), not placement parasitics; its hold
figure is at SS (FF: -256.1 ps). The ``signoff-second`` row is timed the
same way (FF hold: -334.4 ps), and so are ``route-channel`` (FF hold:
-13.0 ps) the ``closure-pass`` 6_final row (FF hold: -12.8 ps) and the
``closure-eco`` 6_final row (FF hold: +2.1 ps) and the ``loop-vt-trial``
row, which reuses that SPEF (FF hold: +2.1 ps). The ``gap trial`` row is timed with
global-route parasitics (``estimate_parasitics -global_routing``) on the
tree database of a trial floorplan; it is not routed.
The ``power`` rows (``power-recovery.rst``) and the ``mend`` rows
(``crossing-mend.rst``) give the flow's own figures
after the tree's repair at 4_cts, and the closure stage's view (flow SDC
after the routed parasitics, hold at FF) at 6_final and after closure.
