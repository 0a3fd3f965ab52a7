Power recovery: RTL and clock tree, judged before routing
=========================================================

The SRAM clock gates and the gated cache-way reads (``runs/power-baseline.rst``
gives the causes) went through four RTL versions before the freeze at
``c20d733``. Each was taken through the flow to the clock tree, and its
worst enable path, SRAM clocks and power were read there with placement
parasitics. The bench and ``make trace-compare`` passed on every version,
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

``make power-estimate`` on the tree of c20d733 (annotated 100% of pins):

======================  ===========  ==========
Category                1.0.1 (mW)   c20d733
======================  ===========  ==========
SRAM fixed              23.20        23.20
SRAM Liberty            29.02        6.45
clock tree and gates    5.86         6.00
flops                   5.74         5.75
combinational           2.07         2.39
total                   65.88        43.79
======================  ===========  ==========

The SRAM clock pins fall from 27.47 to 4.91 mW. Ways 2 and 3 now draw
0.17 mW each (leakage 0.13), way 0 0.54 and the window SRAMs 0.80 each.
Combinational logic rises by 0.32 mW, mostly the three valid-bit lookups
in ``u_tlb``. The estimate leaves 6.2 mW to the 50 mW target, so the block
went on to routing.

Routed
------

The route of c20d733 ended with no marker, but the routed block is slower
than its clock tree promised. Read with the flow's SPEF and the sign-off
SDC at SS (``base/6_final``), against the same endpoints of the 1.0.1
rebuild's ``base/6_final``:

==============================================  ===========  ==========
Endpoint (SS, routed, before closure)           1.0.1 (ps)   c20d733
==============================================  ===========  ==========
worst setup                                     +5.2         -81.2
way 3 gate enable (1.0.1: the SRAM's ``ce_in``) +110.0       -81.2
way 0 gate enable (1.0.1: the SRAM's ``ce_in``) +80.1        -67.8
``u_tlb.valid[790]``                            +149.5       -48.4
``u_tlb.plru[659]``                             +123.5       -44.6
``u_tlb.cmp[64]``                               +68.7        -25.1
setup violations (closure stage's view)         0            161
global-route wire length                        522 mm       616 mm
==============================================  ===========  ==========

The worst path starts at ``u_config.sweep_step[4]``, whose SDFHx1 drives
28 fF with 364 ps of slew into the lookup by the sweep counter, and ends at
way 3's gate. Of the 199 failing endpoints, 153 are the cache's valid,
pseudo-LRU and CMP flops, none of whose paths the change touched: in 1.0.1
they had 69 to 150 ps to spare. The three 256-way lookups of the valid
bits (the sweep counter's and one for each skid entry) add some 3,000
cells with fan-out trees across the valid array, and the array's wires
grew with them (616 mm against 522 mm at global route). The tree's
placement estimate did not show it.

A cheaper enable keeps most of the saving. A way that holds no valid
entry in any set needs no read, and that is known a cycle ahead from the
OR of the way's 256 valid bits, plus the way that the last fill wrote. The
enable then comes from four flops, and the lookups and the skid's set flops
go. On the workload it reads ways 0 and 1 on 2,997 and 1,650 edges and
never reads ways 2 and 3, about 1 mW more than c20d733 by the count of
edges. Bench, ``make trace-compare`` (all 11 runs equal to 1.0.1),
``make power-duty`` and ``make fourstate`` pass on it in a worktree; it has
not been committed or taken through the flow beyond the clock tree.
