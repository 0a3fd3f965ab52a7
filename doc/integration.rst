Integration notes
=================

Larvikite-IOMMU is placed once on the SoC as the flat hard block ``iommu``. It
sits between the DMA masters on its west edge and the coherency fabric on its
east edge, and it reads page tables from the memory fabric through a read
master on its north edge. The ports, their budgets and their behaviour are
given in :doc:`interface`.

Clocks
------

==========  ==========  =========  ==================================================
Clock       Functional  Shift      Drives
==========  ==========  =========  ==================================================
core_clk    850 MHz     100 MHz    the request and egress ports, the interrupt and
                                   the whole translation pipeline
fabric_clk  800 MHz     100 MHz    the fabric half of the walk master
==========  ==========  =========  ==================================================

The two clocks are asynchronous and must be treated as such at the chip level.
Either clock may run at any rate up to its functional one, in any ratio to the
other.
The block crosses between them only through its own two-flop synchronizers and
asynchronous FIFOs. ``fabric_clk`` is the clock of the memory fabric port that
the walk master connects to.

Resets
------

``core_rst_n`` resets the core domain and ``fabric_rst_n`` the fabric domain.
Both are active low and asserted asynchronously, and each is released inside
the block through a synchronizer on its own clock, so the chip may release
them at any time. Either domain may be reset alone while the other runs, and
both must be asserted at power-up.

The four handshake outputs are gated by the reset pins, so the chip sees
combinational paths from ``core_rst_n`` to ``req_ready`` and ``egr_valid`` and
from ``fabric_rst_n`` to ``walk_arvalid`` and ``walk_rready``. The rest of the
logic clears on clock edges, so both clocks should run while a reset is
asserted. After a reset of one domain the crossing restarts through a
handshake between its two halves, which needs both clocks running, and until
it runs again misses complete as faults (:doc:`interface`).

Whatever drives ``fabric_rst_n`` must also reset the memory fabric's read path
that serves the walk master, so that no response to a read issued before the
reset reaches the block afterwards. The block relies on this, because after a
fabric reset it no longer knows which reads were outstanding and reuses their
IDs at once. A core reset alone needs nothing from the fabric. Reads already
accepted are answered as usual, and the block drops the responses.

Walk master
-----------

The walk master is an AXI4 read master whose burst and attribute fields are
driven by tie cells with these values:

=============  =========  ==============================================
Field          Value      Meaning
=============  =========  ==============================================
walk_arlen     0          one beat
walk_arsize    3          eight bytes
walk_arburst   2'b01      INCR
walk_arcache   4'b0011    normal, non-cacheable, bufferable
walk_arprot    3'b001     privileged, secure, data access
=============  =========  ==============================================

The memory fabric answers each read with a single beat that has
``walk_rlast`` high and a response of OKAY, SLVERR or DECERR. The IDs, the
number of reads outstanding and the order of responses are given in
:doc:`interface`.

Edges and budgets
-----------------

==========  ============================================  ==========
Edge        Ports                                         Clock
==========  ============================================  ==========
west        request port                                  core_clk
east        egress port                                   core_clk
north       walk master                                   fabric_clk
north       interrupt                                     core_clk
north       clocks and resets                             none
south-west  scan and test                                 shift only
==========  ============================================  ==========

The budget of each port is in the port table of :doc:`interface`. It is the
part of the clock period that the chip may spend outside the block. Every
input is captured in a flop next to its pin, and every output comes from a
flop, apart from the reset gating of the handshake outputs, the 3:1 mux in
front of the egress payload and the tie cells.

The east budgets are much larger than the others because the coherency
fabric's port arbiter registers nothing at its boundary. Its logic and the
wires to the east edge share that budget, and inside the block ``egr_ready``
reaches only a few flops next to its pin.

Scan and test
-------------

======  ===========  =============  ====================
Mode    ``scan_en``  ``test_mode``  Clocks
======  ===========  =============  ====================
func    0            0              functional rates
shift   1            1              shift rate
======  ===========  =============  ====================

Every flop is a scan flop except the synchronizer stages and the reset
synchronizers. The flow stitches the chains between ``scan_in[23:0]`` and
``scan_out[23:0]``. Chains are split by clock domain, so each chain shifts on one
clock, and each holds at most 500 flops. Which chain belongs to which domain
is set when the flow stitches them. The clock gates are enabled by ``scan_en``
during shift. With ``test_mode`` high the reset synchronizers pass the reset
pins straight through, so the tester controls both resets.

Power
-----

The block is fed with VDD and VSS on its M8 and M9 straps. Signals route on
M7 and below, and M8 and M9 carry only the grid. The block's static IR-drop
limit is 3% per rail, measured from its feed points, so the drop of the chip
grid up to those points comes on top and has to be budgeted at the chip level.

Feed points
~~~~~~~~~~~

The block's supply pins are its M9 straps, 1.6 um wide on a 21.6 um pitch,
running north-south across the whole core. The chip grid is expected to land
on them at the points below, one bump of each rail on every third strap, 64.8
um apart in x and 45 um apart in y, with the VSS column 18.4 um east of the
VDD column. Each bump stands on a pad 16 um square whose vias join the M9
strap under it along 16 um, centred on the point in the table; the other
rail's strap that also runs under the pad is not joined.
The IR-drop figure of the sign-off run is measured from exactly these pads,
each given as five points on its strap, 4 um apart (y - 8 to y + 8 um).
Fewer or smaller pads, or pads elsewhere, need a new analysis. The
coordinates hold for the outline at RTL freeze.

======  ======  ==============================  =====================
Net     Layer   x (um)                          y (um)
======  ======  ==============================  =====================
VDD     M9      12.92, 77.72, 142.52, 207.32    22.5, 67.5, 112.5
VSS     M9      31.32, 96.12, 160.92, 225.72    22.5, 67.5, 112.5
======  ======  ==============================  =====================

SRAM models
-----------

The twelve SRAMs are fakeram placeholders from the ASAP7 kit, standing for
compiled single-port memories.

=========  =====  ======================================  ===============
Size       Count  Contents                                Power for IR
=========  =====  ======================================  ===============
256x128    4      translation cache ways                  2.5 mW each
256x64     6      descriptor words and sub-windows        1.8 mW each
128x64     2      level-one pointer cache ways            1.2 mW each
=========  =====  ======================================  ===============

The block assumes the following of them, and the compiled memories that
replace the placeholders must behave the same way:

- The read data holds its value while ``ce_in`` is low.
- A write returns the old word of the written address on the read data.
- The contents are not reset. The block qualifies every word with valid bits
  in flops that the core reset clears.

The kit's placeholder model drives X on the read data while ``ce_in`` is low,
so the block's simulation uses its own models of the macros. The placeholders
have typical-only timing views. Timing at the slow corner therefore adds a 10%
derate to their timing, and every figure that rests on them is an estimate.

Revisions
---------

Two revisions of the block are handed over, and the chip uses one of them.

===========  =================================================================
Revision     Difference
===========  =================================================================
iommu        The base revision. Bit 63 of DESC_HI is stored and has no effect.
iommu_eco    Reads of a stream whose DESC_HI bit 63 (strict) is set also wait
             behind that stream's pending write misses.
===========  =================================================================

Both revisions have the same ports and registers, so one driver serves both.
``iommu_eco`` is made from the routed database of ``iommu`` with the macros,
clock tree and placement frozen.
