Larvikite-IOMMU specification
=============================

Larvikite-IOMMU translates the I/O virtual addresses of every DMA master of
the SoC into 40-bit physical addresses and attaches a stash target and a
cache-level hint. A request enters on the west edge, is checked against the
window of its stream, looks up a 4-way translation cache and leaves on the
east edge toward the coherency fabric. Misses wait in a miss buffer while up
to eight two-level table walks run over an AXI4 read master on the north
edge, in the memory-fabric clock domain. Configuration packets share the
request port and complete on the egress port.

The block is one flat hardened level, ``iommu``, closed in ASAP7 at 850 MHz at
the SS corner (0.63 V, 100 C) with 12 SRAM macros. This page is the
specification: formats, the pipeline cycle by cycle, the miss buffer and its
ordering rules, the walker and the clock-domain crossing, resets, and the
floorplan and clocking. Ports and registers are tabulated in
:doc:`interface`. What chip integration must provide is in
:doc:`integration`.

Clocks, resets and modes
------------------------

=============  ==========  ==============================  =====================================
Name           Kind        Rate                            Domain
=============  ==========  ==============================  =====================================
core_clk       clock       850 MHz (1.176 ns); 100 MHz     everything but the fabric half
                           in shift
fabric_clk     clock       800 MHz (1.25 ns); 100 MHz      fabric half of the walk master
                           in shift
core_rst_n     reset       active low                      asserted asynchronously, released
                                                           through ``reset_sync`` in core_clk
fabric_rst_n   reset       active low                      the same in fabric_clk
=============  ==========  ==============================  =====================================

The two clocks are asynchronous. The functional mode ``func`` holds
``scan_en`` and ``test_mode`` at 0. The shift mode ``shift`` holds both at 1
and runs both clocks at 100 MHz. Setup uncertainty is 35 ps and hold
uncertainty 8 ps in both modes.

Every register except the synchronizer stages and the reset synchronizers is
a scan flop. ASAP7 has no scan flop with an asynchronous reset, so all logic
resets synchronously from the synchronized reset of its domain. With
``test_mode`` high the reset synchronizers pass the reset pin straight
through, so that scan controls every reset.

The flow stitches the chains by location after detailed placement
(``flow/scan_stitch.tcl``), so that the chain nets do not pull the placement.
Chains 0 to 22 hold the 8,413 core_clk flops, about 366 each, and chain 23 the
459 fabric_clk flops, so no chain crosses a domain and none exceeds 500
flops. Each chain runs north through the west half of its strip of the core
and back south through the east half, so both of its ends lie near the test
pins. Once the clock tree is built, ``flow/scan_reorder.tcl`` regroups each
chain's flops by clock leaf, which leaves far fewer links between leaves for
the hold repair. Within a leaf the flops follow nearest first, and the next
leaf is the one closest to the chain's end so far. A hop that still spans
more than 30 um, such as the entry from a test pin, is cut into pieces of at
most 30 um by buffers, so that no flop output drives a long scan wire beside
its functional loads. ``scan_in[k]`` feeds the ``SI`` pin of chain k's first flop
and each ``QN`` feeds the next ``SI``. The ASAP7 scan flop has only an
inverted output, so the data inverts at every stage, and a chain of odd
length shows the loaded pattern inverted at ``scan_out[k]``.
Synchronizer stages are not scan flops, so no chain ends on one.

The netlist names every register as the RTL does. The one exception that
synthesis makes is an unpacked register array: with ``--no-implicit-memories``
it packs ``pc_lru [128]`` (the pointer cache's LRU bits) into a vector whose
bit 127-s holds set s, and names each flop by its bit. The scan swap
(``flow/scan_replace.tcl``) therefore renames these flops by set in the
database, in place so that the cells keep their order, and
``scripts/name_arrays.py`` writes the same names into the copy of the
synthesized netlist that sign-off reads (``1_2_yosys_named.v``). The flop
``u_walker.pc_lru[s]`` then holds set s in both. The arrays are listed in
``SYNTH_ELEMENT_ARRAYS`` (``mk/flow.mk``); the swap stops when an array has
another number of flops.

Parameters
----------

=============  =======  =========================================================
Name           Value    Meaning
=============  =======  =========================================================
MISS_ENTRIES   12       miss-buffer entries (12 to 20 accepted)
WALK_SLOTS     8        concurrent table walks, fixed (ARID is the slot number)
SCAN_CHAINS    24       width of ``scan_in`` and ``scan_out``
=============  =======  =========================================================

Size
~~~~

The requirements ask for about 48,000 placed cells and let MISS_ENTRIES
range from 12 to 20. We counted cells in the database after synthesis and
after placement with repair (tap cells left out), at two sizes:

============  ==================  ===============
MISS_ENTRIES  Synthesized cells   Placed cells
============  ==================  ===============
16            54,505              53,266
12            50,271              49,403
============  ==================  ===============

Each entry costs about (53,266 - 49,403) / 4 = 966 placed cells, so 12
entries, the smallest size accepted, come nearest to 48,000 (13 would give
about 50,400). The block stays 1,403 cells (3%) above the planned figure; we
neither pad nor cut function to close that gap. The runs behind the table are
recorded in ``runs/``. The block
therefore ships with 12 entries, and ``make test-sizes`` repeats the credits
case at 12, 16 and 20. The miss tolerance is 12 pending misses plus the two
skid words.

The frozen RTL (with the fill set registered in the walker) synthesizes to
49,596 cells and places 48,184. Placed cells are the standard cells of a
database without its tap, filler and decap cells and without the macros, so
clock-tree, repair and tie cells count. After the tree and its hold repair
the count is 52,182. The count is reported against the planned 48,000 and is
no pass or fail target, since the requirements give cell counts as
estimates. The floorplan targets are checked on the final database with its
filler and decap cells removed.

Formats
-------

Request kinds
~~~~~~~~~~~~~

``req_kind`` selects a translation (0), a configuration write (1), a
configuration read (2) or an invalidation (3). Kinds 1 to 3 are called
configuration packets below. ``req_len`` is the byte count minus one.

For a configuration read or write, ``req_addr[5:3]`` selects the register and
``req_stream`` the stream. For an invalidation, ``req_data[1:0]`` gives the
scope: 0 by page (``req_stream`` and ``req_addr[47:12]``), 1 by stream, 2 or 3
all.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

=====  ============  ===========================================================
Index  Name          Access
=====  ============  ===========================================================
0      DESC_LO       stream's descriptor low word (SRAM)
1      DESC_HI       stream's descriptor high word (SRAM)
2-5    SUBWIN0-3     stream's sub-window words (SRAM)
6      FAULT_STATUS  fault record; any write clears it
7      FAULT_ADDR    faulting address; writes are ignored
=====  ============  ===========================================================

A write of DESC_LO clears the stream's descriptor valid bit and its four
sub-window mask bits. A write of SUBWINk sets mask bit k. A write of DESC_HI
sets the valid bit. Software therefore writes the low word, then the
sub-windows, then the high word. Every write of DESC_LO or DESC_HI also
clears all 256 valid bits of the pointer cache, because a new table root must
not be reached through a level-one pointer cached under the old one.

FAULT_STATUS holds valid in bit 0, overflow in bit 1, the cause in bits 4:2
and the stream in bits 15:8. FAULT_ADDR holds the faulting VA in bits 47:0.
Other bits read as zero. Any write of FAULT_STATUS clears the whole record,
and registers 6 and 7 ignore ``req_stream``.

The SRAMs are not reset. A read of a word that was never written since power-up
returns undefined data.

Descriptor low word
~~~~~~~~~~~~~~~~~~~

=======  ===============  ==================================================
Bits     Field            Meaning
=======  ===============  ==================================================
0        key              stream key (0 or 1)
6:1      size             log2 of the window size; 14 to 40 legal
11:7     reserved
47:12    base             window base, VA[47:12], aligned to the size
55:48    stash            stash target
57:56    cache            cache-level hint
63:58    reserved
=======  ===============  ==================================================

Descriptor high word
~~~~~~~~~~~~~~~~~~~~

=======  ===============  ==================================================
Bits     Field            Meaning
=======  ===============  ==================================================
27:0     translated base  PA[39:12] of the window's linear mapping
55:28    table root       PA[39:12] of the level-one table
62:56    reserved
63       strict           marks the stream for strictly ordered reads in
                          ``iommu_eco``; stored and unused in ``iommu``
=======  ===============  ==================================================

Sub-window word
~~~~~~~~~~~~~~~

=======  ===============  ==================================================
Bits     Field            Meaning
=======  ===============  ==================================================
0        enable
1        paged            0 linear, 1 translated by table walk
3:2      key              page key of a linear sub-window
63:4     reserved
=======  ===============  ==================================================

The window is ``[base, base + 2^size)`` and holds four equal sub-windows;
sub-window ``k = VA[size-1:size-2]``. A linear sub-window maps
``PA[39:12] = translated_base | (VA[39:12] & M)`` where ``M`` keeps the bits
below ``size``, and ``PA[11:0] = VA[11:0]``. Because the translated base is
aligned to the window, the OR is the sum, and no adder sits in the hit path.

Page tables
~~~~~~~~~~~

A paged sub-window translates through two levels of 512 eight-byte entries.
The level-one index is ``VA[29:21]`` and the level-two index ``VA[20:12]``;
a paged window larger than 1 GB aliases in the tables (not in the cache,
whose tag is the whole page number).

=========  =======  ====================================================
Entry      Bits     Field
=========  =======  ====================================================
level one  0        valid
           39:12    PA[39:12] of the level-two table
level two  0        valid
           39:12    physical page number, PA[39:12]
           41:40    page key
           43:42    cache-level hint
           44       cache-level override (1: take 43:42, 0: descriptor's)
           52:45    stash target
           53       stash override (1: take 52:45, 0: descriptor's)
=========  =======  ====================================================

The level-one entry address is ``{root, VA[29:21], 3'b000}`` and the
level-two entry address ``{level_one[39:12], VA[20:12], 3'b000}``. Other
bits are ignored.

Translation cache entry
~~~~~~~~~~~~~~~~~~~~~~~

Set index ``VA[19:12] ^ stream``. The 128-bit word is:

=======  ==========================================
Bits     Field
=======  ==========================================
7:0      stream
43:8     page number, VA[47:12]
71:44    physical page number, PA[39:12]
79:72    stash target (merged)
81:80    cache-level hint (merged)
83:82    page key
127:84   zero
=======  ==========================================

The attributes are merged when the walk completes, with the descriptor's
stash target and cache level as they were when the miss reached ORD.

Pointer cache entry
~~~~~~~~~~~~~~~~~~~

Two ways of 128 sets, set index ``VA[27:21] ^ stream[6:0]``. The word holds
the tag ``{stream, VA[29:21]}`` in bits 16:0 and the level-two table's
PA[39:12] in bits 44:17; bits 63:45 are zero. Valid bits and one LRU bit per
set are flops. Two walks under one level-one entry that both miss can fill
both ways with the same tag; a lookup that matches both ways takes way 0.
Lookup hits and fills point the LRU bit away from the way they used. When a
fill and a lookup hit meet one set at the same edge, the fill's value is
written.

Key check
~~~~~~~~~

The stream key is one bit and the page key two, in the System/370-style
scheme of "IBM RT Personal Computer Technology", article "The IBM RT PC ROMP
and Memory Management Unit Architecture", section "Memory Protection". A DMA
read counts as a load and a DMA write as a store.

========  ================  ===========  ============
Page key  Page              Stream key   Allowed
========  ================  ===========  ============
00        key 0 protected   0 / 1        rw / none
01        key 0 read/write  0 / 1        rw / read
10        public            0 / 1        rw / rw
11        public read-only  0 / 1        read / read
========  ================  ===========  ============

Fault causes
~~~~~~~~~~~~

=====  ================================  =====================================
Code   Cause                             Found
=====  ================================  =====================================
1      outside the window                descriptor invalid, size illegal or
                                         VA beyond the window
2      sub-window disabled               enable clear or mask bit clear
3      crosses a 4 KB page               ``VA[11:0] + len > 4095``
4      key forbids the access            cache hit, walk result or linear
5      walk found an invalid entry       level one or level two
6      walk got an AXI error             SLVERR or DECERR at either level
7      walk aborted                      fabric side not running
=====  ================================  =====================================

Causes 1, 2 and 3 are checked in that priority before anything else. For a
paged sub-window a walk fault (5 to 7) comes next, then the key (4). Faults
are never cached.

Egress fields
~~~~~~~~~~~~~

==============  ==================  ==================  ======================
Field           Translated (0)      Faulted (1)         Configuration (2)
==============  ==================  ==================  ======================
egr_status      0                   cause               0
egr_addr        PA                  VA[39:0]            req_addr[39:0]
egr_stash       stash target        0                   0
egr_cache       cache-level hint    0                   0
egr_data        0                   {16'b0, VA}         read data, else 0
==============  ==================  ==================  ======================

``egr_stream``, ``egr_write``, ``egr_len`` and ``egr_ordered`` echo the
request in every kind. Stash and cache come from the descriptor for a linear
sub-window and from the merged cache entry or walk result for a paged one.

Hit pipeline
------------

=====================  ======  =================================================
Register loaded at     Stage   Work in the cycle before the edge
=====================  ======  =================================================
edge 0 (skid)          IN      request accepted from the port
edge 1 (``rd``)        RD      op select, SRAM addresses and enables
edge 2 (``cmp``)       CMP     window, sub-window and length checks, tag compare
edge 3 (``sel``)       SEL     way select, key check, PA, attributes, faults
edge 4 (egress/miss)   ORD     ordering loop; write egress buffer or miss buffer
=====================  ======  =================================================

A hit accepted at edge 0 is written to the egress buffer at edge 4, so
``egr_valid`` is high in the cycle after edge 4, and with ``egr_ready`` high
the transfer completes at edge 5: five cycles, inside the bound of six.

Intake
~~~~~~

The intake is a two-entry skid FIFO whose storage flops load straight from
the port. ``req_ready`` is a flop, ``ready <= (entries after this edge) < 2``.
``req_ready``, ``egr_valid``, ``walk_arvalid`` and ``walk_rready`` are flops
AND-ed with the reset pin of their domain and with the output of its reset
synchronizer. The second term matters for a reset pulse that ends before the
next edge: the synchronizer output is still low at that edge, which clears
the logic, so no transfer may complete there. The head of the skid is the IN
stage.

Op select
~~~~~~~~~

In every cycle in which ``hold`` is low, one op may enter ``rd``, chosen in
this priority:

1. a fill: the lowest walk slot with a pending fill;
2. a replay: the oldest miss-buffer entry in state READY (age matrix);
3. the skid head:

   - a translation issues while no configuration op is in ``rd``, ``cmp`` or
     ``sel``, and while the new translations in ``rd``, ``cmp`` and ``sel``
     are fewer than the registered count of free miss-buffer entries
     (credits);
   - a configuration packet issues when ``rd``, ``cmp`` and ``sel`` hold no op,
     the miss buffer is empty, every walk slot is idle and no fill is
     pending. A sweep then issues its 256 steps on consecutive free cycles
     (sets 0 to 255), and the skid head is removed when its last op issues.

A replay changes its entry from READY to REPLAY at the edge at which it enters
``rd``. While ``hold`` is high nothing issues and ``rd``, ``cmp`` and ``sel``
keep their contents.

SRAM access
~~~~~~~~~~~

Every SRAM access belongs to the op that enters ``rd`` at that edge. All
enables are low in a cycle in which nothing issues, including every cycle with
``hold`` high, and a macro's ``rd_out`` then keeps its last value. A way is
read only for an op whose word CMP can use, and only if the way may hold a
valid entry: it held one in some set at the last edge (a flop for each way
keeps the OR of its 256 valid bits), or the last fill wrote it.

=======================  =======================================================
Op                       Macros
=======================  =======================================================
translation, replay      read the six window macros at the stream and each
without a walk result    occupied way at the set
replay with a walk       read the six window macros at the stream
result
fill                     write the victim way at the set
configuration write      write the addressed word (registers 0 to 5)
configuration read       read the addressed word (registers 0 to 5)
page invalidation,       read each occupied way at the set
stream sweep step
sweep step of all        none (the valid bits alone are cleared)
streams
=======================  =======================================================

A way that is not read keeps an old word in ``rd_out``, which CMP never uses:
every use of a word is qualified by the way's valid bit as read one edge
later, and a way that is not read has no valid bit set at that time. Its
occupancy flop is clear, so it held no valid entry before the last edge,
the last edge's fill did not write it, and between that edge and CMP a
valid bit can only be cleared, since a fill sets one only at the edge at
which it enters ``rd`` itself. A lookup therefore reads every occupied way,
whatever its valid bit at the set, and the workload, which fills ways 0
and 1 only, never reads ways 2 and 3.

Each macro wrapper clocks its macro through a clock gate of its own, enabled
by the macro's ``ce`` and opened by ``scan_en`` in shift, so a macro sees a
clock edge only at an access. This saves the macro clock pin's internal power
at every other edge (section Power).

The fill's victim is chosen at issue: the lowest invalid way of the set, else
the pseudo-LRU way. Its valid bit is set and the pseudo-LRU state points away
from it at the same edge. The pseudo-LRU state is three bits per set
(``b0``: 0 victim among ways 0 and 1, 1 among 2 and 3; ``b1``: 0 way 0,
1 way 1; ``b2``: 0 way 2, 1 way 3). A touch of way ``w`` sets the bits to
point away from it. Hits touch at the edge at which they enter ``sel``. When
a fill and a hit touch the same set at the same edge, the fill's value is
written. An op whose SEL outcome comes from a cache way touches the lowest
matching way, even when the key check then faults. Linear sub-windows and
replays that carry a walk result do not touch.

Steps 1 to 255 of a sweep issue in every cycle with ``hold`` low after the
first. The skid head is removed when step 255 issues, and the completion is
written when step 255 passes ORD.

A configuration write updates the SRAM and its qualifying flops (descriptor
valid, sub-window mask, pointer-cache valid bits, fault record) at the edge at
which it enters ``rd``. A configuration read samples the SRAM at that edge and
the fault record at that edge.

CMP
~~~

Descriptor valid bits, sub-window masks and cache valid bits are read in the
cycle after ``rd`` loads, at the stream and set held in ``rd``. CMP finds the
window, sub-window and page-crossing faults, the sub-window kind and the
four-way tag match (valid and ``{stream, VA[47:12]}`` equal). For an
invalidation it finds the ways to clear: for a page, valid and tag equal; by
stream, valid and stream field equal; all, valid.

SEL
~~~

SEL selects the hitting way (the lowest, should there be several), checks the
key, forms the physical address and attributes and settles the outcome of a
translation: FAULT with its cause, HIT, or MISS (paged, no cache hit, no walk
result). A replay that carries a walk result uses that result whatever the
cache holds. Invalidations clear the matching valid bits at the edge at which
they enter ``sel``. A page invalidation also clears both pointer-cache ways of
the set of its stream and level-one index, and the first step of a sweep
clears every pointer-cache valid bit, at the same edge.

Egress buffer and hold
~~~~~~~~~~~~~~~~~~~~~~

The egress buffer has three entries with one-hot write and read pointers and
a registered count. ``egr_valid`` is a flop, ``(count after this edge) != 0``,
gated by reset as the intake describes, and the payload outputs are the entry at
the read pointer through a 3:1 AND-OR mux. ``egr_ready`` reaches only the read
pointer, the count and the ``egr_valid`` flop.

``hold <= count + (sel holds an op) >= 3``, both taken before the edge.
After the hold has been set, ``egr_valid`` may be low in one of the first
four cycles with ``egr_ready`` high again; from the fifth such cycle on, a
result is offered in every cycle while hits keep arriving. It
reads registered state only.
In a cycle with ``hold`` low the count is at most two, so the op in ``sel``
always finds room; with ``egr_ready`` high the count never exceeds one and
nothing stalls.

Miss buffer and ordering
------------------------

Each of the MISS_ENTRIES entries holds the request (stream, VA, write, len,
ordered), the descriptor's table root, stash target and cache level, its
state, its walk link and a row of the age matrix.

========  ===================================================================
State     Meaning
========  ===================================================================
LEAD      leads a walk of its page
FOLLOW    waits on a walk that another entry leads
WAIT      an ordered write waiting for an older entry of its stream
READY     waits for its replay
REPLAY    its replay is in the pipeline
========  ===================================================================

The walk link names the leader entry until the leader gets a walk slot, and
then the slot. An entry with a walk link (``has_walk``) keeps it through READY
and REPLAY; an ordered write stored by the ordering rule has none. A new
entry's age row marks every valid entry as older, and at the same edge its
bit is cleared in every other row.

ORD decision
~~~~~~~~~~~~

ORD decides the op in ``sel`` and writes at the next edge on which ``hold``
is low. It sees the walk completions and slot assignments of the same cycle.
An older entry counts as READY in rule 1 if it is READY or REPLAY, or LEAD or
FOLLOW on a slot that completes in this cycle. A WAIT entry released in this
cycle still counts as WAIT. For a translation of stream ``s`` and page ``p``,
let ``O`` be the valid
entries of ``s`` older than the op (for a new request, every valid entry of
``s``; for a replay of entry ``e``, those that its age row marks, ``e``
itself excluded).

1. An ordered write (``ordered`` and ``write``) with ``O`` not empty is stored
   whatever its outcome: READY if every entry of ``O`` is READY or REPLAY,
   else WAIT. A new one takes the lowest free entry; a replay stays in its
   entry and keeps its walk link.
2. Otherwise a HIT or FAULT goes to the egress buffer, and a replay frees its
   entry.
3. Otherwise (MISS) the op merges with a valid entry ``j != e`` of the same
   stream and page that has a walk link, if one exists (the lowest). It joins
   as READY linked to the slot if that walk has completed or completes in this
   cycle, else as FOLLOW with ``j``'s link. With no such entry it becomes
   LEAD of a new walk. A new op takes the lowest free entry, a replay stays in
   its entry.

Configuration ops and the last sweep step write their completion to the egress
buffer. Fills write nothing and mark their slot's fill as passed.

Every cycle, independently of ``hold``, a WAIT entry whose older entries of its
stream are all READY or REPLAY (registered state) becomes READY. A walk
completion moves every LEAD and FOLLOW entry linked to its slot to READY.

Credits make sure ORD always finds a free entry: translations are counted
from the moment they issue, and entries free only at ORD. A replay never
needs a new entry, so the buffer always drains.

With every walk stalled the block holds exactly MISS_ENTRIES + 2
translations (the entries and the two skid words) before ``req_ready`` stays
low.

These rules give:

- at most one walk of any page, and a fill never duplicates a tag;
- a stream's ordered write never leaves, nor starts a walk, while an older
  entry of its stream remains in any state;
- reads and unordered writes that hit pass pending misses; order between
  streams is free;
- a chain of N ordered writes behind one miss leaves in N consecutive cycles,
  counted from the result of the write that missed.

Strictly ordered reads (iommu_eco)
----------------------------------

The revision ``iommu_eco`` adds one ordering rule. A read of a stream whose
DESC_HI bit 63 (strict) is set leaves only after every older write of its
stream that is pending in the miss buffer. Below, such a stream is called
marked and its reads marked reads. Everything else in this specification
holds for both revisions, and ``iommu`` stores bit 63 without using it.

Rule
~~~~

A pending write is a valid miss-buffer entry whose request is a write,
ordered or not, in any state (LEAD, FOLLOW, WAIT, READY or REPLAY). For a
marked read, ORD looks for writes in the set ``O`` of the ORD decision, that
is every valid entry of the stream for a new read and the entries of its age
row for a replay. A write that hit or faulted has already gone to the egress
buffer ahead of the read, so only writes in the miss buffer need the rule.

In ``iommu_eco`` rule 1 of the ORD decision reads:

1. An ordered write with ``O`` not empty, or a marked read with a write in
   ``O``, is stored whatever its outcome: READY if every entry of ``O`` is
   READY or REPLAY, else WAIT. A new one takes the lowest free entry without
   a walk link. A replay stays in its entry and keeps its walk link.

Rules 2 and 3 are unchanged, and a marked read with no write in ``O`` is
decided like any other read.

The choice between READY and WAIT, and the release of a WAIT entry, look at
every entry of ``O``, reads included, exactly as for an ordered write. A
stored marked read therefore also waits for older read misses of its stream
to complete. This costs latency only while read and write misses of a marked
stream are pending together, and it keeps the change to a single term of the
decision.

A stored read waits in its entry. It becomes READY once every older entry of
its stream is READY or REPLAY, and it replays oldest first like any entry.
At the ORD of its replay the rule is applied again with its age row. The
older writes replay ahead of it and have normally left by then, so the read
is decided by rule 2 or 3. An older ordered write that was itself stored
without a walk can miss on its replay and lead a walk instead of leaving. It
is then still a pending write, and the read is stored again in its own
entry.

A read that passes ORD with no write in ``O`` never meets one later, because
an age row only loses bits. A marked read with a walk link is therefore never
stored by the rule, and no walk slot is held by a waiting read.

The mark
~~~~~~~~

The mark of an op is bit 63 of the DESC_HI word that the op reads in RD, for
a new request and for every replay. CMP takes it with the rest of the
descriptor, and it travels with the op in two flops beside the ``cmp`` and
``sel`` registers. It is not stored in the miss buffer or the cache.

The mark needs no qualification by the descriptor valid bit. An entry of a
stream can only exist while the stream's descriptor is valid and unchanged,
because the first one is a miss, which needs a valid descriptor, and a
configuration packet issues only with the miss buffer empty. A request that
reads an invalid descriptor thus finds no entry of its stream and nothing to
wait for, whatever the bit says. In simulation, bit 63 of a word never
written is unknown, and the AND with the all-zero write term keeps the
decision known.

A DESC_HI write changes the mark. Since configuration packets act only with
the miss buffer, the walk slots and the stages empty, the mark of a stream
never changes while one of its requests is inside, and a new value applies to
requests accepted after the write's completion.

Interactions
~~~~~~~~~~~~

===================  =========================================================
Case                 Behaviour in ``iommu_eco``
===================  =========================================================
merging              Rule 1 comes before rule 3, so a marked read that misses
                     behind a pending write neither merges with a walk nor
                     leads one. It is stored without a walk link, and on its
                     replay it can hit that walk's fill, merge with a walk
                     still running or lead a new one. A later miss of its page
                     does not merge with it. A write that follows a walk is
                     pending just as its leader is.
ordered writes       A stored marked read is an older entry of its stream for
                     rule 1, so a younger ordered write waits behind it, and
                     an ordered write stored by rule 1 is a pending write for
                     a younger marked read. Both are released by the same
                     term, so a chain of them behind one miss replays back to
                     back once the walk completes.
full miss buffer     A marked read that hits needs an entry when it is stored.
                     Credits already count every new translation from its
                     issue, so ORD finds the entry, and a replay needs none.
                     With every entry taken the intake stops after
                     MISS_ENTRIES + 2 translations, as in ``iommu``. An entry
                     waits only for older entries of its stream and the
                     oldest never waits, so the buffer always drains.
configuration        A waiting read holds back a configuration packet like
                     any entry. No packet acts while a marked read is inside.
invalidation         An invalidation is a configuration packet, and neither
                     the cache nor the miss buffer holds the mark, so
                     invalidations are unchanged.
core reset           The miss buffer, the stages and the descriptor valid bits
                     clear. A stream is set up again before its requests
                     translate, and that DESC_HI write sets its mark.
fabric reset         Walks in flight abort with cause 7, their entries become
                     READY and replay with the fault, and a stored marked read
                     replays behind them. The write's fault still leaves ahead
                     of the read.
===================  =========================================================

Latency
~~~~~~~

The rule adds no stage, stall or issue condition. Unmarked streams, and the
writes of marked streams, keep the hit latency of five cycles and one
translation per cycle. A marked read with no pending write of its stream also
behaves as in ``iommu``. The cost falls on marked reads behind a pending
write W of their stream:

===========================  ===================================================
Marked read                  Leaves
===========================  ===================================================
hit or fault                 after W's walk completes, at best one cycle after
                             W, because the fill, W's replay and the read's
                             replay issue on consecutive free cycles
miss of W's page             the same, since its replay hits W's fill
miss of another page         after W's walk, then its own walk and a second
                             replay; the two walks do not overlap
===========================  ===================================================

Every stored read holds an entry while it waits, which lowers the miss
tolerance of the other streams for that time.

Implementation
~~~~~~~~~~~~~~

The base revision is built from ``rtl/``, which holds the frozen RTL of the
base revision (the README names its commit) unchanged. The change is one patch,
``eco/strict_reads.patch``, to the RTL, the reference model and the
testbench (the run ``strict``). ``make eco-src`` applies it with
``patch -p1`` to a copy of ``rtl/``, ``model/`` and ``tb/`` in
``build/eco/src``, and the ECO's synthesis, lint, four-state check, bench
and sign-off configuration (``designs/iommu_eco.json``) all read that copy.
The change adds two flops in
``iommu_tlb``, ``cmp_strict`` and ``sel_strict``, loaded with the ``cmp``
and ``sel`` registers from DESC_HI bit 63, and one term in the ORD decision
of ``iommu_missbuf``: the entries' write bits AND-ed with ``O``, OR-reduced
and AND-ed with the mark and the op's read bit. In the flattened netlist the
flops are named ``u_tlb.cmp_strict`` and ``sel_strict``. The term stands
beside the reduction of ``O`` that rule 1 already makes, so the loop gains
about one gate level, which the 60 ps kept for the change in the timing
budget covers. The term is a kept net of its own, ``strict_rule``
(``(* keep *)``), so that the ECO netlist holds it apart from rule 1 and the
patch can OR it into the start netlist's wait term with one gate; without
it, synthesis merged both rules and the patch rebuilt the whole wait term
behind the start's reduction of ``O`` (``runs/eco-keep-trial.rst``).

``make eco-base-unchanged`` synthesizes the RTL of the freeze commit and
``rtl/`` with one Yosys script (``read_slang``, ``synth -flatten``,
``opt_clean -purge``, ``write_verilog -noattr``) and compares the two
netlists as text. They are identical, 52,895 generic cells.
``make eco-base-unchanged-selftest`` runs the same comparison with the
patched copy on the working side, and it must fail.
``make eco-size`` compares those two netlists by cell kind.

==============================================  ==========  ==========  =======
Measure (generic Yosys cells)                   ``iommu``   iommu_eco   Added
==============================================  ==========  ==========  =======
flops, whole block (``make eco-size``)          8,930       8,932       2
cells, whole block (``make eco-size``)          52,895      53,144      249
cells, ``iommu_missbuf`` alone, 12 entries      9,769       9,800       31
cells, the new term alone                                               27
==============================================  ==========  ==========  =======

The whole-block count follows ABC's restructuring of the logic around the
change, so it does not measure the patch. It changes even with the source
text. The module and term rows come from one-off Yosys runs with the same
script, made when the change stood in the shared sources under a define.
``iommu_missbuf`` has not changed since. Mapped alone to
the LVT SS libraries, the term takes 10 cells (two AO222, three AO22, two
OR3, an AND3, an AO21 and an inverter). Each new flop also needs the hold
multiplexer of its stage register, since the kit has no flop with an enable,
which brings the patch to about 14 cells and two flops.

ECO targets
~~~~~~~~~~~

The change is applied to the base revision's final database by
``eco/strict_reads.tcl`` (``make flow-eco``). Against that start database
the ECO database keeps these targets:

=================================  ==============================================
Item                               Target
=================================  ==============================================
cells added, moved or swapped      at most 1% of the start's cells (fill cells
                                   not counted)
macros                             place and orientation unchanged
unchanged cells                    place, orientation and master unchanged; a
                                   start cell may change only its threshold
                                   flavour (same footprint and pins), and then
                                   counts toward the 1%
clock tree                         every clock cell and net of the start stays,
                                   with its driver and sinks; only the change's
                                   new flops join existing leaves
ports, pins, pin order, outline    unchanged
scan                               every chain still shifts, with the new flops
                                   in it
=================================  ==============================================

``make eco-targets`` measures the first four rows (``scripts/eco_targets.py``
on snapshots of both databases) and runs the scan shift simulation on the ECO
netlist. ``make eco-targets-selftest`` moves an unchanged cell, moves a flop
to another clock leaf and resizes an unchanged inverter on a copy of the ECO
database, and the check must report all three. Sign-off's ``frozen`` check
holds ports, pins, pin order, outline, placement and clock tree against the
same start (``signoff/iommu_eco.toml``).

The closure stage of the base revision gives each output net whose driver
lies more than 150 um from its port a repeater at the midpoint
(``eco/port_repeaters.tcl``), since scan_out[21] missed the 0.32 ns slew
limit at SS by 2.6 ps over a 267 um wire. The ECO stage runs the same step,
which finds nothing more to do on the base's final database.

The stage times its edits with the start database's extracted parasitics
for every net that the patch left as it was, and with the placement
estimate for every net whose pins changed (``scripts/spef_drop_nets.py``
leaves those out of a copy of the SPEF). New cells are sized, and start
cells may change threshold flavour, to a setup margin of 40 ps at SS.

Verification
~~~~~~~~~~~~

The bench runs ``+test=strict`` on ``iommu_eco``. The Murphi model of the
ORD pipeline (``model/iommu_ord_pipeline.m``) checks the rule with its
constant STRICT_READS set to 1, and ``make model`` runs it next to the base
configuration. With the switch at 0 the model explores exactly the states it
explored before the switch was added.

In the model a marked read is a request kind of its own, and so is an
unordered write, since both revisions treat reads and unordered writes alike
except for this rule. The mark is thus a property of each read, which covers
every mark a stream can have, because it cannot change while a request of
the stream is inside. The ``iommu_eco`` configuration keeps one stream, which
holds it under five minutes. The rule compares entries of one stream only,
and the ``iommu`` configuration checks two streams sharing the buffer. At
ORD the model raises an error when a marked read leaves while a write that
was accepted before it is still in the miss buffer. Review cases 12 to 14
each remove one part of the rule and must end in that error
(``make model-review``).

The runs below used two threads (``make model MODEL_THREADS=2``).

======================  ============  ==========  ===========  ======  ==================
Model                   STRICT_READS  States      Rules fired  Time    Result
======================  ============  ==========  ===========  ======  ==================
``iommu_ord_pipeline``  0             2,380,555   11,187,457   243 s   no error, as before
``iommu_ord_pipeline``  1             957,845     4,115,386    78 s    no error
``iommu_messages``      (none)        4,020,985   27,095,074   277 s   no error
review case 12          1                                              counterexample
review case 13          1                                              counterexample
review case 14          1                                              counterexample
======================  ============  ==========  ===========  ======  ==================

The counterexamples are short. In case 12 a read of page P1 and an
unordered write of page P0 miss, and a marked read of P1 merges with the
read's walk. That walk faults first, and the marked read leaves with the
fault while the write still waits. In case 13 an ordered write of P1 waits
behind a read miss of P1, and a marked read of P1 reaches ORD just as the
write becomes READY. Counting only writes that are not yet READY, it merges
with the completed walk and leaves ahead of the write. In case 14 a read
miss of P1, an ordered write of P0 (stored behind it) and a marked read of
P1 (stored behind the write) are released by one completion. The write's
replay misses and leads a walk of P0, and the read's replay hits P1 and
leaves unless the rule is applied again. These three sequences are cases of
the bench run ``strict``.

Before the run ``strict`` was written, the eleven runs of the bench were
built with the changed RTL and run against the unchanged reference model. All pass,
and the ``workload`` run measures 1.000 hit translations per cycle and a hit
latency of 5 cycles on ``iommu_eco``. Their descriptors leave bit 63 clear,
so these runs show only that unmarked streams behave as in ``iommu``.

Two decisions came from the model. The rule has to be applied again at every
replay (case 14), and a write counts in every state (case 13), so the term
uses the same set ``O`` as rule 1 and nothing narrower.

Walker and the fabric crossing
------------------------------

Slot assignment
~~~~~~~~~~~~~~~

In every cycle, if a LEAD entry has no slot and a slot is IDLE, the oldest such
entry gets the lowest idle slot at the next edge. The slot copies stream, VA,
table root, stash and cache; the entry and every FOLLOW linked to it switch
their link to the slot at the same edge.

Slot states
~~~~~~~~~~~

=========  ==================================================================
State      Leaves at the next edge
=========  ==================================================================
IDLE       to START when assigned
START      to PC_WAIT when granted the pointer-cache port (lowest START slot,
           and only when no pointer-cache fill is pending)
PC_WAIT    to AR_L2 on a pointer-cache hit, else AR_L1; a hit touches LRU
           as the slot moves to AR_L2 (an aborted slot touches nothing)
AR_L1/L2   to WAIT_L1/L2 when pushed into the address FIFO (lowest slot,
           FIFO not full)
WAIT_L1    on its beat: OKAY and valid, queue a pointer-cache fill and go to
           AR_L2; error, DONE with cause 6; invalid, DONE with cause 5
WAIT_L2    on its beat: OKAY and valid, DONE with the result; error, DONE 6;
           invalid, DONE 5
DONE       to IDLE when its fill has passed ORD (or it has none) and no valid
           entry links to it
=========  ==================================================================

In any cycle in which the core half's crossing state is not RUN, every slot in
START, PC_WAIT, AR or WAIT moves to DONE with cause 7 at the next edge. This
covers both a fabric reset during a walk and a miss that would start a walk
while the fabric side is down, so the miss buffer drains and configuration
packets and hits go on.

The core half pops one beat per cycle while it is RUN and the data FIFO is not
empty; a beat whose slot is not waiting is dropped. A pending pointer-cache
fill writes at the next edge into the lowest invalid way of its set, else the
LRU way, and takes the port ahead of lookups. Entering DONE is the completion:
its entries become READY at that edge and a valid result sets a pending fill,
which the op select issues ahead of every replay.

The result merges the level-two entry with the stash target and cache level
that the slot copied: ``stash = override ? pte_stash : descriptor stash``, and
likewise for the cache level.

AXI read master
~~~~~~~~~~~~~~~

Each slot has at most one read outstanding and uses its number as ARID. Any
``walk_rresp`` other than OKAY is an AXI error (cause 6). The fabric drives
``walk_rlast`` on every beat, and the core half takes each beat as the whole
response. ``walk_araddr`` and ``walk_arid`` change only when the AR register loads,
and keep their value after the handover. Every read is a single 8-byte
beat: ``arlen`` 0, ``arsize`` 3, ``arburst`` INCR (1),
``arcache`` 4'b0011 and ``arprot`` 3'b001, driven by tie cells. Responses may
return in any order across IDs. ``walk_arvalid`` and ``walk_rready`` are
gated by reset as the intake describes.

The fabric half loads its AR register from the address FIFO while it is RUN,
the register is empty and the head's ID is not stale. The load never depends
on ``walk_arready``, so the register issues at most one read every second
cycle. It accepts every R beat while it is not RUN and
drops it. While RUN it pushes each beat ``{rid, rdata, rresp}`` into the data
FIFO, with ``rready`` registered from the FIFO's room after the edge.

The stale-ID tracker keeps one outstanding and one stale bit per ID. An AR
handshake sets outstanding, and also stale when the half is not RUN in that
cycle or leaves RUN at that edge, or when the read was in the AR
register just after the half last left RUN, whether it loaded at that edge or
earlier (a mark on the register, set at that edge and cleared by the
handshake); an R beat with ``rlast`` clears both (the
clear applies before a set in the same cycle). The checks use the registered
bits. Leaving RUN makes every outstanding ID
stale. A beat with a stale ID is dropped, and a new read on a stale ID waits.
An AR handshake under way when the core half stops is completed.

Crossing state
~~~~~~~~~~~~~~

Two asynchronous FIFOs of eight entries cross the domains: addresses
``{id, araddr}`` core to fabric and data ``{id, rdata, rresp}`` fabric to core,
with Gray pointers through two-flop synchronizers. Their pointers are never
cleared by a domain reset directly. Instead each half runs a four-state
machine, Gray-coded so that every step changes one bit, and sends its state
to the other half through a two-flop synchronizer:

========  ======  =============================================================
State     Code    Leaves
========  ======  =============================================================
STOP      01      to CLR when the other half is seen not RUN; clears this
                  half's FIFO pointers at that edge
CLR       11      to READY when the other half is seen in CLR or READY and
                  its synchronized pointers of both FIFOs read zero
READY     10      to RUN when this domain is out of reset and the other half
                  is seen in READY or RUN
RUN       00      to STOP when the other half is seen in STOP
========  ======  =============================================================

The domain's own synchronized reset forces STOP. A half pushes and pops only
in RUN, and in a cycle that is not RUN the core half grants no pointer-cache
lookup and pushes nothing. The state synchronizers reset to 00, so a half
leaves STOP only once the other half's real state has passed both stages.

Pointers and words have no reset, and one half keeps reading them while the
other half's domain is reset. A pointer and the word it covers must therefore
move on one decision at every edge, whatever a reset pin or a port input does
between edges. The address FIFO is the conventional Gray-pointer design. A
push writes the word and advances the binary and Gray pointers at the core
edge, and its push, pop and clear terms come from registers alone, so they
are settled at every edge. ``empty`` is read Gray equal to the second
synchronizer stage of the write Gray, and ``full`` is write Gray equal to the
second stage of the read Gray with its two top bits inverted. Both are
combinational from the current registers, and the reader takes the word at
its binary pointer combinationally.

The data FIFO's push holds ``walk_rvalid``, ``walk_rid`` and the fabric
reset, which can all change between edges when ``fabric_rst_n`` falls. Its
write side works in three steps:

#. Every edge in RUN with ``rready`` high writes the port's beat into the next
   free word, unless the pushes taken so far fill the FIFO. That enable comes
   from registers, and the free word is not yet shown to the core half, so a
   write without a push is harmless.
#. One flop (``w_taken``) takes the push, and the write pointer counts it at
   the next edge.
#. A second flop (``w_kept``) takes ``w_taken`` at the next edge only while
   ``fabric_rst_n`` and the synchronized fabric reset are high, and only that
   flop advances the Gray pointer that the core half reads.

A beat taken at an edge around which ``fabric_rst_n`` fell is therefore
never shown. The reset pin's paths are bounded to 1,176 ps, less than a
``fabric_clk`` period, so a pin that fell before one edge is low at the next.
Each push is decided by one flop with a whole cycle to settle, and a beat
reaches the core half two ``fabric_clk`` edges later than a plain FIFO would
show it. The ``walk_rready`` flop loads 1 when the next state is not RUN,
else whether the FIFO has room after the edge, counting the pushes taken. The indication thus always reaches the other half before a pointer
is cleared, and neither half restarts before both pointers are clear and seen
clear. A READY half reset to STOP changes two bits; a half that sees the
passing code RUN may start early, sees STOP a cycle later and stops again,
which only aborts walks.

Configuration, invalidation and faults
--------------------------------------

A configuration packet issues alone (see op select), so every older request
has left and no walk is in flight when it acts, and nothing issues behind it
until it has passed ORD. Its completion therefore leaves the egress after all
older results and before all younger ones, and every request accepted after
the packet sees its effect. Software may rely only on the weaker rule that a
descriptor change applies to requests accepted after its completion. Cached translations that
merged the old attributes remain until an invalidation.

The first fault that ORD writes to the egress buffer is recorded with stream,
address and cause. An ordered write stored by rule 1 records nothing.
``irq`` is the record's valid flop and stays high until a write of
FAULT_STATUS clears the record; later faults set the overflow bit.

Resets of one domain
--------------------

A core reset alone clears the core domain: skid, pipeline, miss buffer,
slots, valid bits, fault record. ``req_ready`` and ``egr_valid`` drop as soon
as ``core_rst_n`` falls. The fabric half sees the core half in STOP, stops
pulling addresses, completes an AR handshake already under way, drops every R
beat of a read issued before, and holds a new read on such an ID until its
stale response has arrived.

A fabric reset alone clears the fabric half and drops ``walk_arvalid`` and
``walk_rready`` at once. The memory fabric's read path must be reset with it
(:doc:`integration`), so no response to an earlier read survives. The core
half sees STOP, aborts every walk (cause 7) and, until the crossing is RUN
again, completes each new walk at once as aborted.

After a core reset alone the crossing restarts as well, and a walk that
starts before it runs again is aborted (cause 7).

While its synchronized reset is low, every flop that a port can show clears
to zero: the egress buffer with its payload, the AR register with address and
ID, the crossing synchronizers, and all valid and control bits, the
pseudo-LRU and pointer-cache LRU bits included. Skid words, stage payloads,
miss-buffer and walk-slot payloads and FIFO words have no reset. Nor have the
miss-buffer entry states, walk links and age rows, whose every use is
qualified by the entry's valid bit, which clears. During that time no op
issues and no macro is enabled. A FIFO push, pop or clear that registers
decided before the first edge with the synchronized reset low still takes
place at that edge, and no FIFO word or pointer changes after it until the
reset is released. A data FIFO beat taken at that edge is never shown.

Each ``reset_sync`` has two stages. A domain's flops leave reset at the third
rising edge of its clock after its reset pin rises, and ``req_ready`` (core)
or ``walk_rready`` (fabric) is first high after that edge. With ``test_mode``
high, a domain's flops leave reset at the first rising edge of its clock
after its reset pin rises.

No port accepts a transfer while the logic behind it is in reset: the
handshake outputs are gated by the reset pins, and the flops stay cleared
until the synchronizer releases them.

Timing budget at SS
-------------------

A flop costs about 60 ps from clock to Q and 35 ps of setup at SS, and a
two-input gate about 25 ps, so a 1,176 ps cycle less 35 ps of uncertainty
holds some 30 gate levels. The SRAMs give ``rd_out`` 218 ps after the clock
in their typical view, 240 ps with the 10% derate.

=====================  ===========================================================
Path                   Plan
=====================  ===========================================================
``egr_ready`` in       765 ps of input delay leave about 270 ps after uncertainty,
                       setup, the port-register offset and OCV. The pin reaches
                       only the egress read pointer, count and ``egr_valid``.
``egr_*`` out          flop and a 3:1 mux by a one-hot read pointer
``req_*`` in,          skid flops only; ``req_ready`` from a flop through the
``req_ready`` out      reset gate
``walk_*``             fabric-side flops only
``irq``                straight from a flop
SRAM read              240 ps to ``rd_out``, wire, then the tag compare in CMP
ordering loop          one cycle: compare, decide, free select from a registered
                       free vector, entry write. A walk completion enters it from
                       the response beat or the abort, never from the
                       pointer-cache lookup.
fill update            the walker registers the set of the next cycle's fill, so
                       the set decode and the victim choice over the 256 sets
                       start from flops
hold fan-out           register copies near their loads, never reading
                       ``egr_ready``
=====================  ===========================================================

In the shift mode every port keeps its functional budget. ``scan_in`` and
``scan_out`` have 200 ps each way against the clock of their chain (core_clk
for chains 0 to 22, fabric_clk for chain 23), a figure of our own, since the
requirements give none.

Paths through the ORD decision keep at least 60 ps of setup slack at SS in the
base revision. The late change adds a term to that decision inside a frozen
placement, and one more gate with its wire costs about that much.

Floorplan, power and clock
--------------------------

The block is flat: a partition boundary would cut the hit pipeline or the
ordering loop. The outline is a 2:1 rectangle, long side east-west, sized at
RTL freeze for 52% starting utilization and since then fixed by its
coordinates in ``flow/config.mk``: die 269.313 x 134.657 um, core from
(4.32, 2.16) to (264.978, 132.3) um. Requests enter on the west edge and
leave on the east edge, and the walk master, the interrupt, clocks and resets
sit on the north edge, with the test pins in the south-west corner.

The ten lookup macros stand in one band along the south edge, west to east:
the descriptor pair, the two sub-window pairs (the 256x64 macros stacked in
twos), then ways 0 to 3. All pins of a macro are on one vertical edge, so
neighbours are mirrored (MY and R0) around shared pin channels. The two
macros of a stacked pair stand 10.8 um apart, so that a pair reaches 95 um
against the 84 um of a 256x128: the miss buffer's entry flops and their
gates land in the pin channels on both sides of the sub-window pairs, and
over an SRAM only M6 runs east-west, so its nets need a channel across the
column (``runs/signoff-second.rst`` gives the figures of the 1.2 um gap that
stood there before). The two pointer-cache macros stand at the north edge,
mirrored around one channel, near the walk pins. A soft placement blockage
of 30 by 16.2 um north-east of the band, between the ways and the egress
buffer, was set aside at floorplan as whitespace for a late change. The
delivered change does not use it. Its new cells are placed at the centre
of the pins that they connect to, next to the miss buffer's ORD logic,
which stands about 150 um further west by the sub-window pin channels. A
trial that held the new cells in the blockage left the ordering loop at
-909.1 ps, because every path through the new term then crossed the block
twice (``runs/eco-trial.rst``). The blockage stays in the floorplan, since
taking it out would move the signed-off base. Macros
are placed by ``flow/floorplan.tcl`` and pins by ``flow/pins.tcl``, both
finding objects by name.

M1 and M2 carry the rails, M5 and M6 the lower straps and the macro grid over
the SRAMs' M4 supply bars, and M7 to M9 the upper straps, with the block's
supply pins on M9. Signals route on M2 to M7. The M5 straps over the cells
stand 10.8 um apart. Each crossing of a rail and an M5 strap holds a via
stack through M3 and M4, and at the 2.16 um of the first passes these stacks
took a track on each of those layers every micron, where a quarter of the
detailed router's markers lay. A rail then carries its current at most
5.4 um to a stack, which adds well under a millivolt of drop.

The egress buffer's flops are held in a 20 um strip along the east edge by a
placement region (``flow/floorplan.tcl``), so that ``egr_ready`` reaches its
read pointer, count and valid flops over a short wire and the ``egr_*``
outputs leave from flops next to their pins.

Both clock trees are built by the flow's tree builder from BUFx12 cells, with
wire estimates for M5. The builder left leaves whose sinks spread over up to
152 um, and their wire alone broke the 60 ps clock slew limit at TT, so
``flow/clock_leaf_split.tcl`` splits every leaf whose sinks span more than
30 um (half the perimeter of their box) into halves of equal count, each
with its own copy of the leaf buffer at the centre of its sinks. Each SRAM
is clocked through a clock gate of its own, placed beside the SRAM's clock
pin (section Power). The tree builder would put these gates on a tree of
their own, which would clock the SRAMs well before the flops that read
them. ``flow/cts_pre.tcl`` therefore takes the twelve gates' clock pins off
the net, and ``flow/cts_post.tcl`` hangs each on the nearest ungated
core_clk leaf once the tree is built, so an SRAM is clocked with the flops
around it, one gate delay (55 ps at SS) later. The other clock gates sit on
a tree of their own, and the builder balances the gated flops against the
free ones. The fabric_clk tree serves only the walk bridge
and the fabric half of the two FIFOs in the north-east. Nets of either tree
that drive no register are trunks and get a rule of double spacing. Their
width stays at the layer's minimum, because the kit's width table allows
only 18, 90 and 162 nm on M2 and M3 and 24, 120 and 216 nm on M4 and M5; a
doubled width is off the table.

Global routing counts on less room on M2 (adjustment 0.50) and M3 (0.40)
than the platform's 0.25 (``flow/grt_pre.tcl``), so that the detailed
router keeps those layers for the cells' pin access.

Setup and hold misses that remain after detailed routing are to be mended
on the routed database by ``eco/closure.tcl`` (``make flow-closure`` and
``flow-closure-final``): extraction with the kit's rules, repair at both
corners by sizing, threshold swaps and hold buffers, legalization of the new
and resized cells only, and a detailed route of the nets whose pins changed.
Its database is the closure variant, from which the flow's own fill, final
report and GDS stages run, and which sign-off reads with
``-D final=closure/6_final``. Where nothing misses, the stage writes the
routed database unchanged.

After the tree, ``cts_post.tcl`` sets ``clock_tree_built``, reads the SDC
again so that the port budgets count from the registers' mean arrival, and
repairs setup and hold at the slow and fast corners together, with 10 ps of
hold margin. ``make macro-clocks`` (``scripts/macro_clocks.tcl``) gives each
SRAM's clock latency and gate, and the skew to the flops around it.

The flow is flat, so sign-off's own timing is the flat timing and no separate
flat-timing script is needed.

Power
-----

The specification's target for release 1.1 is at most 50 mW at TT on the
bench's workload run, for both revisions, measured by sign-off on the routed
block. Release 1.0.1 drew 65.67 mW. The workload accepts 1,436 requests in
6,660 core_clk cycles, and sign-off adds a fixed power to each SRAM (2.5,
1.8 and 1.2 mW by size, 23.2 mW in all) whatever the SRAM does.

Most of the rest was the SRAMs' clock pins. Their Liberty charges 1.345 pJ
at every clock edge, with no condition on ``ce_in``, so each SRAM drew
2.29 mW (27.5 mW for the twelve) although together they were enabled on
only 35% of their edges (``runs/power-baseline.rst``). Each SRAM wrapper
therefore clocks its SRAM through a clock gate on its own ``ce``, and a
cache way is read only for an op that uses its word and only while the way
holds some valid entry (section SRAM access). The way reads were the worst
case, because 91% of them fell on invalid ways and seven sweeps of 256
steps made up half of the cycles with the ways enabled.

======================  =============  ==========  ============================
Category                1.0.1 (mW)     Budget      Where the saving comes from
======================  =============  ==========  ============================
SRAM, fixed             23.20          23.20       none (specification)
SRAM clock pins         27.47          6.0         gates on ``ce`` (-17.9),
                                                   way reads (-3.6)
SRAM leakage            1.55           1.55
clock tree and gates    5.58           6.0         12 more gates, more leaves
flops                   5.74           5.8
combinational           2.11           2.2
total                   65.66          45.0        target 50.0
======================  =============  ==========  ============================

The 1.0.1 column is sign-off's ``power/instances.tsv`` of the 1.0.1 rebuild.
The saving of the gates alone was estimated from the duty of each SRAM's
``ce`` (``make power-duty``), and the way reads from the same count after
the change: the gated SRAMs see 17,274 of their 79,920 edges on the
workload. ``make power-estimate`` then measured 44.32 mW on the clock-tree
netlist of the frozen RTL (SRAM clock pins 5.95 mW, clock 5.78,
sequential 5.74, combinational 2.11), which leaves 5.7 mW of margin. On an
earlier version with the same gates, the estimate at the tree was 43.79 mW
and sign-off's power of the routed, closed block 43.788 mW
(``runs/power-recovery.rst``).

Each gate is the kit's ICGx1 in the RTL, as the bench models it. The flow
sizes it to ICGx5 and places it beside its SRAM's clock pin
(``flow/macro_gates.tcl``), since ICGx1 drives the 25 fF pin with a slew of
151 ps at TT, over the 60 ps limit. The gate's enable is set up against the
gate's own clock, which arrives before the SRAM's by the gate's delay. The
cache ways' enables therefore come from registers: a flop for each way
holds the OR of its 256 valid bits at the last edge, and a second the way
that the last fill wrote. An earlier version looked up the valid bits at
the op's set, by skid entry and sweep counter, which read fewer ways but
added some 3,000 cells, slowed the cache's own paths by 100 to 200 ps after
routing, and raised the starting utilization to 53.8%, above the 52%
target. ``make macro-clocks`` reports each gate's worst enable
path at SS, with each SRAM's clock latency and its skew to the flops that
launch into it and capture from it.

Further savings were weighed and left out. The cache's valid and
pseudo-LRU bits and the window's written masks are 3,070 flops that load
only on fills, touches, clears and configuration writes but are clocked at
every edge, about 3.2 mW of flop clock power. Gating them in groups would
save most of it, for some 20 more clock gates and their enable paths, and
the target holds without it. Only one of the four sub-windows that a
translation reads is used, but which one depends on the descriptor read in
the same cycle, so choosing it earlier would need a copy of each stream's
window size in 1,536 flops.
