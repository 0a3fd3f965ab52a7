Power of release 1.0.1, where it goes
======================================

Release 1.0.1 draws 65.67 mW at TT on the bench's workload run (sign-off of
``closure/6_final`` in the release run). Here we break that figure down, so
that the power-recovery release spends its effort where the power is.

Sign-off's power, by instance
-----------------------------

The 1.0.1 flow was rebuilt from 3145093, and ``signoff run
signoff/iommu.toml -D final=base/6_final --only power`` was run on its routed
database. That gave 65.656 mW. The closure stage of the rebuild was stopped
before it ended, so this is the database before closure. Closure adds 270
cells and resizes or moves 101 (its report of the release run), which moves
the total by 0.02 mW (65.67 mW on ``closure/6_final`` in the release run).
``make power-breakdown`` sorted sign-off's ``power/instances.tsv`` by kind
and by unit (``scripts/power_estimate.py --signoff``).

================================  ========  =========================================
Category                          mW        Notes
================================  ========  =========================================
SRAM, fixed by the specification  23.20     2.5, 1.8 and 1.2 mW a macro
SRAM, clock pin internal power    27.47     2.289 mW each, at every edge
SRAM, leakage                     1.55      0.129 mW each
SRAM, switching                   0.01
clock tree (1,822 cells)          5.56      buffers of both trees
clock gates (57)                  0.02
flops (8,886)                     5.74      of which u_tlb 2.56, u_window 1.37
combinational (42,793)            2.11      of which u_tlb 1.11
total                             65.66
================================  ========  =========================================

Flops and logic by unit (a cell with no unit in its name takes the unit of
most of its loads):

===============  ======  ========  ======  ========
Unit             Flops   mW        Logic   mW
===============  ======  ========  ======  ========
u_tlb            2,340   2.556     22,032  1.113
u_window         1,280   1.368     4,845   0.311
u_missbuf        1,769   0.600     3,520   0.178
u_walker         1,748   0.590     7,151   0.130
u_intake         426     0.258     1,931   0.145
u_data_fifo      414     0.120     263     0.068
u_egress         420     0.070     301     0.044
u_walk_bridge    65      0.065     873     0.026
u_config         70      0.073     194     0.006
u_addr_fifo      350     0.039     1,054   0.038
===============  ======  ========  ======  ========

The twelve SRAMs take 52.2 mW, and 27.5 mW of it is the internal power of
their clock pins. Their Liberty charges 1.345 pJ on each clock edge with no
condition on ``ce_in``, and no SRAM clock was gated, so every macro drew
2.29 mW whether it was accessed or not. The flops of ``u_tlb`` and
``u_window`` draw about 1.1 uW each against 0.34 uW in the miss buffer,
whose payload registers sit behind clock gates. They are the valid and
pseudo-LRU bits of the cache (1,792 flops) and the window's written masks
and descriptor valid bits (1,280), which load only on fills, touches,
clears and configuration writes but are clocked at every edge.

Access duty
-----------

``make power-duty DUTY_RTL=build/trace/ref/rtl`` runs the workload on the
RTL of 1.0.1 with a counter bound into each SRAM wrapper
(``tests/power/macro_duty.sv``). The run has 6,660 core_clk edges and
accepts 1,436 requests.

=====================  ==============  ======
SRAM                   Edges with ce   Duty
=====================  ==============  ======
descriptor, sub-window 1,934 to 1,940  29%
cache way 0            3,986           60%
cache ways 1 to 3      3,733 to 3,744  56%
pointer-cache ways     523 and 488     8%
=====================  ==============  ======

All twelve together are enabled on 34.8% of their edges, and their clock
pins see every edge. The cache ways are enabled on 2.6 times as many edges
as requests are accepted, and sorting their enables by the op that issues
shows why:

=========================  =====  ===========  ================
Op in rd                   Ops    Way reads    of invalid ways
=========================  =====  ===========  ================
new translation            1,366  5,464        4,794
replay with a walk result  448    1,792        1,480
other replay               115    460          399
page invalidation          12     48           41
stream sweep step          1,280  5,120        4,910
sweep step of all streams  512    2,048        1,905
fill (write)               264    264          264
=========================  =====  ===========  ================

Seven sweeps of 256 steps (five of one stream, two of all) are 48% of the
edges at which the ways are enabled. A sweep of all streams clears by the
valid bits alone, and a replay with a walk result takes its outcome from
the walk, so neither uses the words it reads. Of the 14,932 way reads, 91%
fall on ways whose valid bit is clear, whose words CMP never uses, and the
workload leaves ways 2 and 3 empty. Only 948 reads return a word that CMP
can use. The window SRAMs are different: 17 of 1,929 descriptor
reads and 68 of 7,716 sub-window reads find an invalid descriptor or an
unwritten sub-window, so gating them by those bits saves nothing.

Own estimate against sign-off
-----------------------------

``make power-estimate`` runs the same workload on the clock-tree netlist
and times its activity with placement parasitics, so that a change can be
judged before routing. On the 1.0.1 clock-tree database it gave 65.88 mW
(macros 52.22, clock 5.86, sequential 5.74, combinational 2.07), 0.2 mW
over sign-off's figure of the routed block. The clock tree reads 0.3 mW
high, from the wire estimate.

Not run
-------

Sign-off's power was not run on the rebuilt ``closure/6_final``, since the
rebuild's closure stage was stopped. The breakdown therefore has no row for
the closure stage's cells.
