Power recovery: RTL and clock tree, judged before routing
=========================================================

The SRAM clock gates and the gated cache-way reads (``runs/power-baseline.rst``
gives the causes) went through five RTL versions before the freeze at
``8cdb6d8``. Each was taken through the flow to the clock tree, and its
worst enable path, SRAM clocks and power were read there with placement
parasitics. One of them, ``c20d733``, was routed and closed before its
starting utilization was found over the target. The bench and ``make trace-compare`` passed on every version,
with every output equal to release 1.0.1's on every clock edge of all 11
runs.

Versions
--------

=========  ==================================  ============  ==============  ========
Commit     Change                              Tree WNS      Worst gate      Estimate
                                               setup / hold  enable at SS    (mW)
=========  ==================================  ============  ==============  ========
7f3d881    gates on ``ce``, ways by valid bit  +4.6 / +5.4   +4.2 ps         -
           (ICGx1, as in the RTL)
7f3d881    the same, gates sized to ICGx5      +0.7 / +8.3   -12.0 ps        -
501911a    valid bits looked up by op source   +7.9 / +8.4   -6.3 ps         43.64
c20d733    each skid entry's own lookup,       +6.2 / +5.4   +17.5 ps        43.79
           head select last
8cdb6d8    ways by occupancy flops, no         +3.4 / +5.7   +98.7 ps        44.32
           lookups
=========  ==================================  ============  ==============  ========

Tree WNS is the flow's own figure after the tree's repair (both corners,
flow SDC). The enable column is ``make macro-clocks`` at SS with the
sign-off SDC, which read up to 10 ps below the flow's figure on these
databases. Estimates are ``make power-estimate`` on the tree's netlist.

With ICGx1 driving an SRAM clock pin (25 fF), the pin saw 151 ps of slew at
TT, over the 60 ps limit, and the SRAM was clocked 152 ps after its gate at
SS. Sized to ICGx5 in the flow the slew is 35 ps and the delay 55 ps
(measured by swapping the gate of way 0 on the placed block, through ICGx2
at 78 ps, ICGx3 at 54 ps and ICGx4 at 42 ps of slew). The later SRAM clock
made the enables of the cache ways the worst paths of the block: the path
of 501911a ran from the skid read pointer through the head select and its
fan-out buffers (309 ps) into the lookup of 256 valid-bit groups (nine gate
levels) and missed by 6.3 ps. With the set kept in each skid entry and each
entry's lookup ahead of the head select, the path starts at the set flops,
and its worst is +17.5 ps.

An RTL version between 501911a and c20d733 (f02f4a9) read
each skid entry's set by a member select of the unpacked struct array, on
which Icarus 13 aborted, so ``make fourstate`` failed to compile. Its flow
run was stopped before the tree, and c20d733 takes the set inside the
skid's generate loop.

Power before routing
--------------------

``make power-estimate`` on the trees (annotated 100% of pins):

======================  ===========  ==========  ==========
Category                1.0.1 (mW)   c20d733     8cdb6d8
======================  ===========  ==========  ==========
SRAM fixed              23.20        23.20       23.20
SRAM Liberty            29.02        6.45        7.50
clock tree and gates    5.86         6.00        5.78
flops                   5.74         5.75        5.74
combinational           2.07         2.39        2.11
total                   65.88        43.79       44.32
======================  ===========  ==========  ==========

In c20d733 the SRAM clock pins fall from 27.47 to 4.91 mW. Ways 2 and 3
draw 0.17 mW each (leakage 0.13), way 0 0.54 and the window SRAMs 0.80
each, and the three valid-bit lookups add 0.32 mW of logic. In 8cdb6d8
the pins draw 5.95 mW: ways 0 and 1 take 1.16 and 0.70 mW, and ways 2 and
3 only their leakage. Both leave more than 5 mW to the 50 mW target, so
both went on to routing.

Routed
------

The route of c20d733 ended with no marker, but the routed block is slower
than its clock tree promised. Read with the flow's SPEF and the sign-off
SDC at SS (``base/6_final``), against the same endpoints of the 1.0.1
rebuild's ``base/6_final``:

============================================  ===========  ==========
Endpoint (SS, routed, before closure)         1.0.1 (ps)   c20d733
============================================  ===========  ==========
worst setup                                   +5.2         -81.2
way 3 gate enable (1.0.1: SRAM ``ce_in``)     +110.0       -81.2
way 0 SRAM ``ce_in``                          +80.1        -67.8
``u_tlb.valid[790]``                          +149.5       -48.4
``u_tlb.plru[659]``                           +123.5       -44.6
``u_tlb.cmp[64]``                             +68.7        -25.1
setup violations (closure stage's view)       0            161
global-route wire length                      522 mm       616 mm
============================================  ===========  ==========

The worst path starts at ``u_config.sweep_step[4]``, whose SDFHx1 drives
28 fF with 364 ps of slew into the lookup by the sweep counter, and ends at
way 3's gate. Of the 199 failing endpoints, 153 are the cache's valid,
pseudo-LRU and CMP flops, none of whose paths the change touched: in 1.0.1
they had 69 to 150 ps to spare. The three 256-way lookups of the valid
bits (the sweep counter's and one for each skid entry) add some 3,000
cells with fan-out trees across the valid array, and the array's wires
grew with them (616 mm against 522 mm at global route). The tree's
placement estimate did not show it.

The closure stage still mended it. With the flow SDC read after the
routed parasitics (``eco/load_routed.tcl``) it swapped 131 cells to faster
flavours, added 313 cells, resized or moved 170 and routed the block again:

=============================  ============  ============
Closure of c20d733             before        after
=============================  ============  ============
worst setup (SS)               -81.2 ps      +43.0 ps
setup violations               161           0
worst hold (FF)                -16.4 ps      -12.2 ps
hold violations                25            16
slew or capacitance pins over  38            1
ordering loop                  +80.7 ps      +78.2 ps
=============================  ============  ============

Hold is the closure view's (the flow SDC leaves ``scan_en`` free, so shift
paths count there at the functional clock). Sign-off's power run on
``closure/6_final`` (``--only power``) gave **43.788 mW**, against the
43.79 mW estimated at the clock tree. Its whole sign-off run was stopped
after the next finding, so c20d733 has no sign-off verdict.

The floorplan check then failed in CI on the placed c20d733: its starting
utilization is 53.8%, against the specification's 52% (-1/+1) on the
frozen outline. The lookups' cells are what moved it (1.0.1: 52.1%). Since
the outline and the die area may not change in this release, the lookups
had to go.

Occupancy enables (8cdb6d8)
---------------------------

A way that holds no valid entry in any set needs no read, and that is
known a cycle ahead from the OR of the way's 256 valid bits, plus the way
that the last fill wrote. The enable then comes from four flops through
two gates, and the lookups and the skid's set flops go. On the workload it
reads ways 0 and 1 on 2,997 and 1,650 edges and never clocks ways 2 and 3
(4,647 way edges, against 1,611 for c20d733 and 15,196 for 1.0.1).

======================================  ============  ============
At the clock tree (SS, sign-off SDC)    c20d733       8cdb6d8
======================================  ============  ============
way 0 gate enable                       +17.5 ps      +98.7 ps
way 3 gate enable                       +24.2 ps      +119.4 ps
``u_tlb.cmp[64]``                       -             +127.4 ps
``u_tlb.valid[790]``                    -             +171.2 ps
starting utilization                    53.8%         52.3%
global-route wire length                616 mm        546 mm
flow's tree WNS setup / hold            +6.2 / +5.4   +3.4 / +5.7
======================================  ============  ============

The flow of 8cdb6d8 was started from the same flow scripts as c20d733.
Routed with no marker, 8cdb6d8 reads -5.2 ps of setup (one endpoint) and
+0.1 ps of hold in the closure stage's view before its repairs, against
-81.2 ps and 161 endpoints for c20d733 and +5.2 ps for the 1.0.1 rebuild.
Its closure stage was running when this record was written.

Closure and sign-off of 8cdb6d8
-------------------------------

The closure stage swapped 45 cells to faster flavours, added 166 cells,
resized or moved 73 and routed the block again to no marker. Its view then
read +51.4 ps of setup, no slew or capacitance pin over, and an ordering
loop of +77.6 ps. The hold swaps took the two flops that launched the last
hold misses to RVT, which left one miss of -5.4 ps at FF.

``signoff run signoff/iommu.toml`` on ``closure/6_final`` (built from the
files of ``c04636c``, 1,639 s) ended **SIGNOFF FAIL**: 27 passed, failed
``slack`` and ``record``.

- slack: 40 of 42 items pass, setup +51.4 ps at SS. Hold misses by 5.4 ps
  at FF in both modes on one scan link, ``u_walker.g_slot[6].result_q[40]``
  (QN) to ``u_walker.g_slot[1].result_q[40]`` (SI), 1 of 18,739 endpoints,
  the miss that the closure view showed. The launching flop is already
  RVT, the slowest flavour, so the next step is a hold buffer at that SI
  pin by a routed ECO.
- record: the figures differ from release 1.0.1's ``runs/signoff.csv``,
  as this release means them to: power 44.057 against 65.674 mW, wire
  length 440.2 against 418.4 mm, excepted endpoints 12,864 against 12,824.
  The record is renewed with ``--record`` by the release build.
- power: **44.06 mW** at TT on the workload (SRAMs 30.71 with the fixed
  23.20, clock 5.46, sequential 5.74, combinational 2.14, by
  ``make power-breakdown``), against 44.32 estimated at the tree and 65.66
  for the 1.0.1 rebuild. goals passes, ``power_mw`` among them.
- passed as well: lock, placement, size, structure, grid, design,
  crossings, equiv, electrical, parasitics, corners, lvs, macros, coverage,
  clocks, constrained, exceptions, sdc, bench, routing, ir, gatesim, drc,
  mutants, rtl.
- the project's own checks on the same database all pass (scan shift,
  four-state, final floorplan, cells and SLVT share, routing layers, each
  with its self-test).

The flow stages before the clock tree were rebuilt once in the same folder
before the sign-off, after a checkout touched the RTL's dates; the
synthesized netlist came out the same apart from file paths in its
attributes, and the placed database byte for byte equal to CI's. The
routed and closed databases were not touched.

SRAM clocks at SS on the routed databases (``make macro-clocks`` with each
database's SPEF; 1.0.1 before its closure stage):

==================================  ============  ============
SS, routed                          1.0.1         8cdb6d8
==================================  ============  ============
SRAM clock latency                  312 to 354    365 to 390
gate clock latency                  (no gate)     308 to 333
skew to launching flops             -50 to +51    0 to +98
skew to capturing flops             -42 to +45    -103 to -15
worst gate enable                   (no gate)     +106.3 ps
==================================  ============  ============

The SRAMs are clocked about 55 ps later than before, one ICGx5 delay, so
that launches into them gain and reads out of them lose that time.
