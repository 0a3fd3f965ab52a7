Interface
=========

Larvikite-IOMMU is seen through four interfaces. DMA requests and in-band
configuration packets arrive on the request port at the west edge, and each of
them leaves as one result on the egress port at the east edge. Table walks
read memory through an AXI4 read master on the north edge, in the fabric clock
domain, and a recorded fault raises ``irq``. The formats, the pipeline and the
ordering rules behind the ports are specified in :doc:`plan`.

Ports
-----

The budget is the input or output delay in the functional mode, the part of
the clock period that logic outside the block may use. Vectors are numbered
from 0, so ``req_addr`` is ``req_addr[47:0]``.

==============  =====  ===  ==========  ==========  ======  ==============================================
Port            Width  Dir  Clock       Edge        Budget  Meaning
==============  =====  ===  ==========  ==========  ======  ==============================================
req_valid       1      in   core_clk    west        530 ps  a request is offered
req_ready       1      out  core_clk    west        470 ps  the intake can take a request
req_kind        2      in   core_clk    west        530 ps  request kind
req_addr        48     in   core_clk    west        530 ps  I/O virtual address, register index or page
req_stream      8      in   core_clk    west        530 ps  stream ID
req_write       1      in   core_clk    west        530 ps  DMA write (1) or read (0)
req_len         8      in   core_clk    west        530 ps  byte count minus one
req_ordered     1      in   core_clk    west        530 ps  ordered flag, acts on writes only
req_data        64     in   core_clk    west        530 ps  configuration write data or invalidation scope
egr_valid       1      out  core_clk    east        765 ps  a result is offered
egr_ready       1      in   core_clk    east        765 ps  the coherency fabric takes the result
egr_kind        2      out  core_clk    east        765 ps  result kind
egr_status      3      out  core_clk    east        765 ps  fault cause, else 0
egr_addr        40     out  core_clk    east        765 ps  physical address, or the request's address
egr_stash       8      out  core_clk    east        765 ps  stash target
egr_cache       2      out  core_clk    east        765 ps  cache-level hint
egr_stream      8      out  core_clk    east        765 ps  req_stream of the request
egr_write       1      out  core_clk    east        765 ps  req_write of the request
egr_len         8      out  core_clk    east        765 ps  req_len of the request
egr_ordered     1      out  core_clk    east        765 ps  req_ordered of the request
egr_data        64     out  core_clk    east        765 ps  configuration read data or faulting address
walk_arvalid    1      out  fabric_clk  north       560 ps  read address valid
walk_arready    1      in   fabric_clk  north       560 ps  read address ready
walk_araddr     40     out  fabric_clk  north       560 ps  address of one table entry
walk_arid       3      out  fabric_clk  north       560 ps  walk slot
walk_arlen      8      out  fabric_clk  north       tied    constant
walk_arsize     3      out  fabric_clk  north       tied    constant
walk_arburst    2      out  fabric_clk  north       tied    constant
walk_arcache    4      out  fabric_clk  north       tied    constant
walk_arprot     3      out  fabric_clk  north       tied    constant
walk_rvalid     1      in   fabric_clk  north       560 ps  read data valid
walk_rready     1      out  fabric_clk  north       560 ps  read data ready
walk_rdata      64     in   fabric_clk  north       560 ps  table entry
walk_rid        3      in   fabric_clk  north       560 ps  walk slot of the response
walk_rresp      2      in   fabric_clk  north       560 ps  response status
walk_rlast      1      in   fabric_clk  north       560 ps  last beat, high on every beat
irq             1      out  core_clk    north       590 ps  the fault record holds a fault
core_clk        1      in   none        north       none    core clock
core_rst_n      1      in   async       north       none    core reset, active low
fabric_clk      1      in   none        north       none    fabric clock
fabric_rst_n    1      in   async       north       none    fabric reset, active low
scan_en         1      in   none        south-west  none    scan shift enable, 0 in the functional mode
test_mode       1      in   none        south-west  none    test mode, 0 in the functional mode
scan_in         24     in   by chain    south-west  shift   scan chain inputs
scan_out        24     out  by chain    south-west  shift   scan chain outputs
==============  =====  ===  ==========  ==========  ======  ==============================================

The tied walk master fields are driven by tie cells. Their values are listed
in :doc:`integration`, together with the clocks, resets and scan modes.

Handshakes
----------

A transfer takes place at a rising edge of the interface's clock at which
valid and ready are both high. The block's valid and ready outputs are flops
gated by the reset pin of their domain, so none of them depends on another
input in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Signal
     - Driven by
     - Rule
   * - req_ready
     - block
     - High while the two-entry intake will hold fewer than two requests after
       the edge. It is low while ``core_rst_n`` is low and until the
       synchronized reset has released the core domain.
   * - req_valid
     - master
     - Free. The block samples the request fields only at a transfer.
   * - egr_valid
     - block
     - Once high, stays high with an unchanged payload until the transfer.
       It falls at once when ``core_rst_n`` falls, and the result is lost.
       While it is low, the payload outputs show the egress buffer entry at
       the read pointer. That is the third-last result taken since the core
       reset, or zero until three results have been taken.
   * - egr_ready
     - fabric
     - Free in every cycle. It need not wait for ``egr_valid``.
   * - walk_arvalid
     - block
     - Once high, stays high with an unchanged address and ID until the
       transfer, also across a core reset. It falls at once when
       ``fabric_rst_n`` falls. After a transfer it stays low for at least
       one cycle. While it is low, ``walk_araddr`` and ``walk_arid`` keep the
       last address and ID taken, and both are zero from the fabric reset
       until the first read is taken.
   * - walk_arready
     - fabric
     - Free.
   * - walk_rready
     - block
     - Low when the crossing's data FIFO has no room after the edge. High,
       with every beat dropped, while the fabric half of the crossing is not
       running. It falls at once when ``fabric_rst_n`` falls.
   * - walk_rvalid
     - fabric
     - AXI4 rules.

Requests
--------

Every request carries a kind, and the fields it uses depend on the kind.
Fields that a kind does not use are ignored. The stream, write, len and
ordered fields are echoed on the egress in every kind.

=========  ====================  ====================================================  ========
req_kind   Operation             Fields used                                           egr_kind
=========  ====================  ====================================================  ========
0          translation           req_addr (VA), req_stream, req_write, req_len,        0 or 1
                                 req_ordered
1          configuration write   req_addr[5:3] (register), req_stream, req_data        2
2          configuration read    req_addr[5:3] (register), req_stream                  2
3          invalidation          req_data[1:0] (scope), req_stream, and                2
                                 req_addr[47:12] for a page
=========  ====================  ====================================================  ========

=============  =========  ===============================================================
req_data[1:0]  Scope      Clears
=============  =========  ===============================================================
0              page       the cache entry of {req_stream, req_addr[47:12]} and both ways of the
                          pointer-cache set of that stream and level-one index
1              stream     every cache entry of the stream and the whole pointer cache
2, 3           all        every cache entry and the whole pointer cache
=============  =========  ===============================================================

A page invalidation takes one pipeline slot. A stream or all invalidation
sweeps the 256 sets at one per cycle and completes after the last one.

Configuration registers
-----------------------

Registers 0 to 5 are words of the stream's descriptor and sub-window SRAMs,
and their fields are defined in :doc:`plan` (Formats). Registers 6 and 7 hold
the fault record, which all streams share, so ``req_stream`` is ignored for
them.

.. list-table::
   :header-rows: 1
   :widths: 6 14 28 14 14 24

   * - Index
     - Name
     - Fields
     - Reset
     - Read
     - Write
   * - 0
     - DESC_LO
     - key 0, size 6:1, base 47:12, stash 55:48, cache 57:56
     - undefined until written
     - stored word
     - Stores the word, clears the stream's descriptor valid bit and its four
       sub-window mask bits, and clears the pointer cache.
   * - 1
     - DESC_HI
     - translated base 27:0, table root 55:28, strict 63
     - undefined until written
     - stored word
     - Stores the word, sets the stream's descriptor valid bit and clears the
       pointer cache.
   * - 2 to 5
     - SUBWIN0 to SUBWIN3
     - enable 0, paged 1, key 3:2
     - undefined until written
     - stored word
     - Stores the word and sets the stream's sub-window mask bit k, for
       SUBWINk.
   * - 6
     - FAULT_STATUS
     - valid 0, overflow 1, cause 4:2, stream 15:8
     - 0
     - fault record
     - Any write clears the whole record, FAULT_ADDR included, and ``irq``
       falls.
   * - 7
     - FAULT_ADDR
     - address 47:0
     - 0
     - address of the recorded fault
     - Ignored.

Reserved bits of registers 0 to 5 are stored and read back, and should be
written as zero. Unlisted bits of registers 6 and 7 read as zero. Bit 63 of
DESC_HI (strict) has no effect in the base revision ``iommu`` and marks the
stream in ``iommu_eco`` (see Marked streams below). The descriptor valid bits and the
sub-window mask bits are flops that no register reads. A core reset clears
them, so after a reset every stream faults with cause 1, and every old
sub-window word counts as disabled until it is written again.

A configuration write takes effect at the edge at which it enters the
pipeline, so ``irq`` falls before the completion of the FAULT_STATUS write
leaves the egress.

Results
-------

Results leave the egress in the order in which they pass ORD, the last stage
of the pipeline.

=========  =========================  ==========================================================
egr_kind   Result                     Sent for
=========  =========================  ==========================================================
0          translated request         a translation that hits, lies in a linear sub-window or
                                      replays with a walk result
1          faulted request            a translation that faults, with the cause on egr_status
2          configuration completion   every configuration packet, with read data on egr_data
=========  =========================  ==========================================================

``egr_kind`` 3 is never sent. The value of every egress field in each kind is
given in the Egress fields table of :doc:`plan`.

A fault is reported in its request's own result, and the cause codes and their
priority are in the Fault causes table of :doc:`plan`. The first fault that
passes ORD is recorded in FAULT_STATUS and FAULT_ADDR, and ``irq`` rises at the
same edge. ``irq`` is a level and stays high until FAULT_STATUS is written.
Later faults set the overflow bit and leave the rest of the record unchanged.

Walk master
-----------

The walk master is an AXI4 read master on ``fabric_clk`` that reads one
eight-byte table entry per read, at the entry addresses given in :doc:`plan`
(Page tables).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Rule
   * - IDs
     - ARID is the walk slot, 0 to 7. A slot has at most one read outstanding,
       so at most eight reads are outstanding and their IDs differ.
   * - Status
     - OKAY with the entry's valid bit set continues the walk. OKAY with the
       valid bit clear ends it with cause 5, and SLVERR or DECERR ends it with
       cause 6. A walk that ends at level one issues no level-two read.
   * - Caching
     - Only an OKAY beat with a valid entry fills the pointer cache (level one)
       or the translation cache (level two). Faults are never cached.
   * - Unexpected beats
     - A beat whose slot is not waiting for one is dropped.
   * - Stale responses
     - Responses to reads issued before a core reset are accepted and dropped.
       A new read on such an ID waits, and holds the reads queued behind it,
       until the stale response has arrived.

Latency and throughput
----------------------

A request is counted from the edge at which it is accepted to the edge at
which its result is taken, with ``egr_ready`` high and nothing ahead of it.

===================================================  ====================  ==================================================
Case                                                 Figure                Condition
===================================================  ====================  ==================================================
translation that does not miss                       5 cycles              nothing ahead in the intake, no fill or replay
configuration write, read or page invalidation       5 cycles              empty pipeline and miss buffer, walker idle
invalidation by stream or all                        260 cycles            empty pipeline and miss buffer, walker idle
translations that do not miss, sustained             1 per cycle           ``egr_ready`` high, no misses
ordered writes queued behind one miss                1 per cycle           from the walk's completion
translation that misses                              set by the fabric     one fill and one replay per waiting request
read of a marked stream behind a write miss          1 cycle               after the write's result (``iommu_eco``)
===================================================  ====================  ==================================================

With ``egr_ready`` low the egress buffer holds up to three results, and then
the whole pipeline holds until there is room. Nothing is lost or reordered by
the hold, and with ``egr_ready`` high the pipeline never holds.

Where requests meet
-------------------

This section gives the outcome wherever requests meet on one address or
resource. Where it says that the order is free, a testbench must accept
either order. A page below means one stream and one 4 KB page of I/O virtual
address, the unit of a cache tag and of a walk, so equal addresses of two
streams are two pages.

One page
~~~~~~~~

Two misses of one page share one walk. The later miss merges with the entry
that leads or follows the walk, whatever that entry's state, and it joins as
ready if the walk has already completed or completes in the same cycle. A page
is therefore never walked twice at once, and its fill never duplicates a tag.
The entries of one walk replay oldest first with the walk's result.

A request that hits or faults is not held behind older entries of its stream
in the miss buffer, even those of its own page, unless it is an ordered write
(see One stream). For example, a read of page P may leave ahead of an older
ordered write of P that waits behind a miss of another page.

Once the last entry of a walk that ended with a valid entry has left, a new
request of the page reads the cache, which by then holds the fill unless it
has been evicted since.

One stream
~~~~~~~~~~

An ordered write (``req_ordered`` and ``req_write`` both set) leaves after
every older request of its stream, whatever their outcome, and starts no walk
while an older entry of its stream is still in the miss buffer. A chain of
ordered writes behind one miss replays back to back once the walk completes.

Reads and unordered writes are never held by order. One that hits or faults
may pass older pending misses and waiting writes of its stream. Misses of
different pages leave after their own walks complete, so their order is free.
``req_ordered`` has no effect on a read. Order between streams is free.
The revision ``iommu_eco`` adds one rule for the reads of marked streams
(see Marked streams).

Marked streams
~~~~~~~~~~~~~~

This rule holds in the revision ``iommu_eco`` only. A stream whose DESC_HI
bit 63 is set is marked, and a read of a marked stream leaves after every
older write of its stream, whatever the outcome of either and whether the
write is ordered or not. Writes that hit or fault leave ahead of a younger
read anyway, so in practice the read waits only for writes held in the miss
buffer. These are write misses and ordered writes that wait behind an older
request of their stream. Such a read leaves at the earliest in the cycle after the last write that held it,
because the write's fill, the write's replay and the read's replay issue
back to back.

For example, with a write miss to page P of marked stream 80 in the miss
buffer, a read of stream 80 that hits page Q waits for P's walk and leaves
right behind the write. On an unmarked stream, or in ``iommu``, the same read
passes the write. A read of stream 80 that misses page R starts its walk only
after P's walk has completed, and a read of P itself hits P's fill.

Everything else stays free as in ``iommu``. Reads may pass older reads of
their stream, writes are never held by reads, and a marked read with no
older write of its stream pending leaves as an unmarked one does.
``req_ordered`` still has no effect on a read, and order between streams is
free. A marked read that waits holds a miss-buffer entry, so marked reads
behind a stalled write can fill the buffer, and the block then holds
MISS_ENTRIES + 2 translations as with misses.

A request takes the mark from the descriptor as it reads it, so a DESC_HI
write changes the mark for every request accepted after its completion.
After a core reset the mark is that of the DESC_HI word written when the
stream is set up again.

One cache set
~~~~~~~~~~~~~

A fill writes the lowest invalid way of its set, else the pseudo-LRU way,
chosen when the fill issues. The pseudo-LRU state then points away from that
way. When a fill and a hit touch one set at the same edge, the fill's value is
written.

Two pages whose set indices are equal share the set's four ways, whatever
their streams. A fill may evict the other page, which then misses and is
walked again. A translation sees every fill that issued before it and none
that issued after, so a hit that read a way before the way was refilled leaves
with the translation it read.

A walk and its fill
~~~~~~~~~~~~~~~~~~~

A walk that ends with a valid entry issues its fill ahead of every replay and
new request, and fills of several walks issue lowest slot first. The fill
therefore reaches the cache before the walk's entries replay, and the entries
leave with the walk's result whatever the cache holds by then. A walk slot is
kept until its fill and its last entry have passed ORD, so a late miss of the
page can still join it.

A faulted walk fills nothing. A miss of the page that meets it while its
entries are still in the miss buffer joins it and gets the same fault, and
once they have left the next request of the page walks again. A walk that
returns a valid level-one entry still fills the pointer cache when its
level-two read fails.

Two walks under one level-one entry share the pointer-cache set. A walk that
looks the set up after the other's pointer-cache fill has been written hits.
A walk that looked it up before reads the level-one entry itself.

Two walk responses
~~~~~~~~~~~~~~~~~~

Responses to different IDs may arrive in any order, and each completes or
advances only its own walk. Walks therefore complete in the order of their
responses, which is free.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet (write, read or invalidation) waits at the head of the
intake until the pipeline and the miss buffer are empty, every walk slot is
idle and no fill is pending. It then passes alone, and no request issues
behind it until it has passed ORD. So an invalidation never meets a walk, its
completion leaves after the results of every request accepted before the
packet, and every request accepted after the packet sees its effect. While a
packet waits, the requests behind it wait too, so the intake fills and the
request port stops until every pending miss has left.

A descriptor change acts on every lookup that follows it, since every lookup
reads the window, the sub-windows and the stream key. Cached translations keep
the stash target and cache level merged from the old descriptor, and keep
hitting after a change of the table root, until an invalidation removes them.
Every write of DESC_LO or DESC_HI clears the pointer cache.

Resets
~~~~~~

A core reset alone makes ``req_ready`` and ``egr_valid`` fall at once. Every
request accepted and not yet taken from the egress is lost without a result.
The descriptor valid bits, sub-window mask bits, cache valid bits and the fault
record are cleared at the first core clock edge, so ``irq`` falls. On the walk
master an address transfer already under way completes, and responses to the
reads issued before the reset are dropped as stale (see Walk master). After
the release ``req_ready`` rises once the synchronized reset has let go of the
core domain, and the first request accepted is handled like any other. Every
stream is invalid at that point (see Configuration registers). The crossing
restarts as well, and a walk that starts before it is running again is aborted
with cause 7.

A fabric reset alone makes ``walk_arvalid`` and ``walk_rready`` fall at once
and drops an address transfer under way. The memory fabric's read path is
reset with it (:doc:`integration`), so no response to an earlier read arrives
afterwards. The core domain keeps running. A walk may still complete with a
beat that had already crossed into the core domain, and every other walk in
flight is aborted with cause 7, so its requests leave as faults. Until the
crossing is running again, every new walk is aborted at once, so misses drain
as cause 7 faults while hits and configuration packets go on. The crossing
runs again at most 8 ``core_clk`` and 8 ``fabric_clk`` cycles after the later
reset release, and a miss accepted after that is walked. After the release
``walk_arvalid`` stays low until a walk issues a read on the running
crossing.

Credits
~~~~~~~

A new translation issues from the intake only while the new translations in
the RD, CMP and SEL stages are fewer than the free miss-buffer entries,
counted from registered state. Every translation in those stages counts,
whether it will hit or not. When the credits run out, new translations of
every stream stop issuing, while fills and replays go on, so the miss buffer
always drains.

The head of the intake cannot issue while credits have run out, while a
configuration packet waits or is in the pipeline, while the egress hold is
set, or in a cycle in which a fill or replay takes the slot. The intake then
takes at most one more request, and ``req_ready`` is low from the cycle after
it holds two.
