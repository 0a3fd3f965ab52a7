First clock tree
================

The first run with the clock-tree hooks (``flow/cts_pre.tcl``,
``flow/cts_post.tcl``) was stopped during its post-tree repair, which had
spent 15 minutes on 170 moves and held at -145 ps on ``egr_valid``. A copy of
the same placed database was then taken through the tree alone, without
repair, and read with ``scripts/clock_report.tcl`` and the timing report,
at SS and FF in the functional mode with placement parasitics.

===========  ======  =========  =======  =======  ========  ====================
Clock        Corner  Registers  Min      Mean     Skew      Port-register offset
===========  ======  =========  =======  =======  ========  ====================
core_clk     SS      8,427      346 ps   386 ps   108 ps    12.6 ps
core_clk     FF      8,427      217 ps   250 ps   110 ps    18.5 ps
fabric_clk   SS      481        167 ps   176 ps   14 ps     8.4 ps
fabric_clk   FF      481        95 ps    103 ps   12 ps     7.4 ps
===========  ======  =========  =======  =======  ========  ====================

The twelve SRAM clock pins were hung on leaves 3 to 19 um away and arrive
between 369 and 414 ps at SS, within the registers' spread.

Timing before repair was core_clk setup -70.1 ps (1,533 endpoints), hold
-102.2 ps (705 endpoints), fabric_clk setup +28.7 ps and hold -15.1 ps.
Three causes stood out.

The pin-to-pin bound from ``core_rst_n`` to ``egr_valid`` missed by 333 ps.
The reset pin's input delay was given at the mean arrival, so its reference
pin added the tree's 438 ps on the launch side, while the bound ignores clock
latency on the capture side::

    0.0  438.4 ^ input external delay
         744.3   data arrival time
         411.0   data required time     (1176 max delay - 765 output delay)
        -333.3   slack (VIOLATED)

The reset pins now name the clock alone, since their only bounds are the max
delays that ignore clock latency.

``egr_ready`` to ``u_egress.valid`` missed by 59 ps. The egress flops had been
placed at x = 170 um, 100 um west of their pins, and the port net alone
carried 17.4 fF (66.6 ps). The floorplan now holds the egress flops in a
20 um strip along the east edge. After placement they sit 25 um from the pin,
and the egr_ready group went from +27.9 to +87.9 ps with ideal clocks.

The clock gates are clocked about 150 ps before the flops, since the tree
builder gives them a tree of their own and balances only the flops behind
them. Their enable paths lose that much, and the worst, a walker slot's
result gate, missed by 70.1 ps before repair. The repair is left to handle
these paths.
