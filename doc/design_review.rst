Design review
=============

The plan was reviewed before any RTL was written, by working concrete cases
through it. A second reading of the plan against the requirements added the
cases S1 to S6. Each row gives the failing case in short, its severity, what
the specification now says, and the bench run or flow step that covers it.
Bench runs are named by their ``+test`` argument (see ``design.json``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 14 entries pending and the fabric stalled, the registered free
       count admits one translation too many, which reaches ORD with no free
       entry.
     - high
     - Credits are checked where a translation issues into RD, counting the
       new translations in RD to SEL against the registered free count.
     - run ``credits``; ``make test-sizes`` repeats it at MISS_ENTRIES 12
       and 20; assertion in ``iommu_missbuf``
   * - R2
     - An SLVERR level-two beat is written into a way and set valid, and a
       level-one error fills the pointer cache.
     - high
     - A level-one error or invalid entry ends the walk. Only OKAY beats with
       valid entries fill either cache. Faults only wake their entries.
     - run ``faults``
   * - R3
     - core_rst_n falls 0.4 ns before an edge with req_valid and req_ready
       high, so the master retires a request that the skid clears.
     - high
     - The handshake outputs are AND-ed with the reset pins.
     - runs ``core_reset`` and ``fabric_reset``
   * - R4
     - After a core reset a stream is set up again with one sub-window, and a
       request in sub-window 2 uses the old SRAM word.
     - high
     - A four-bit written mask per stream in flops qualifies the sub-window
       words.
     - run ``config``
   * - R5
     - A held fabric reset stops every miss, then the configuration packet
       behind them, then all traffic.
     - medium
     - While the crossing is not RUN, a walk completes at once as aborted.
     - run ``fabric_reset``
   * - R6
     - A miss meets its page's walk just after completion and is either
       stranded or walks again, leaving two copies of a tag.
     - high
     - A miss merges with any entry of its page that has a walk link and
       joins as READY when the walk has completed. A slot lives until its
       fill and last entry pass ORD, and fills go ahead of replays.
     - run ``merge``
   * - R7
     - Ordered writes behind one miss are released one at a time and drain at
       one per four or five cycles.
     - high
     - A waiting write becomes READY once all older entries of its stream are
       READY or REPLAY, so the chain replays back to back.
     - run ``ordering`` (cycles from completion to the last write)
   * - R8
     - A page invalidation leaves the pointer cache pointing to a freed
       level-two table.
     - high
     - A page invalidation also clears both ways of the pointer-cache set.
     - run ``config``
   * - R9
     - egr_ready has about 50 ps of margin once it fans out to hold flops
       spread over the die.
     - medium
     - A three-entry egress buffer with a hold flop that reads only
       registered state. egr_ready reaches only the read pointer, count and
       valid flops.
     - run ``egress``; placed timing of the egr_ready group in ``runs/``
   * - S1
     - An ordered write that hits passes an older miss of its stream that is
       READY but not yet replayed. A released write that joins a completed
       walk as READY is passed by the next write.
     - high
     - An ordered write, new or replayed, leaves or starts a walk only when no
       older entry of its stream remains in any state. Otherwise it is
       stored, READY if all older entries are READY or REPLAY.
     - run ``ordering``; Murphi model ``iommu_ord_pipeline``
   * - S2
     - After a fabric reset alone, an old AXI response with a reused ARID
       answers a new walk.
     - high
     - fabric_rst_n must also reset the memory fabric's read path. The bench
       memory model drops its queue on a fabric reset.
     - run ``fabric_reset``; :doc:`integration`
   * - S3
     - A descriptor is rewritten with a new table root, and the next miss
       under the same level-one index walks from the old root through the
       pointer cache.
     - high
     - Every write of DESC_LO or DESC_HI clears all pointer-cache valid bits.
     - run ``config``
   * - S4
     - A one-domain reset clears the FIFO pointers, and the other domain sees
       the cleared pointer before the reset indication and pops a stale beat.
     - high
     - The crossing state machine stops both halves, clears the pointers only
       after the other half is seen stopped, and restarts only when both
       pointers are seen clear. A pointer and its word move on one decision
       at every edge (S6).
     - run ``fabric_reset`` (reset at several offsets). The bench runs
       without delays, so it shows the protocol, not the skew between two
       synchronizers; the structure is left to the ``crossings`` check,
       which passed (7 of 7 items) in the whole sign-off runs on the routed
       database of both passes (``runs/signoff-first.rst``,
       ``runs/signoff-second.rst``).
   * - S6
     - A reset pin, or ``walk_rvalid`` falling with the fabric's reset,
       changes a push term inside the setup window of the write edge. The
       pointer flops take the push and the word gate does not, and the half
       still in RUN pops a word that was never written: a walk completes
       with an old beat (wrong page), or an old address is read again on an
       ID with a read outstanding.
     - high
     - The address FIFO's push, pop and clears come from registers alone,
       and the AR register loads only when empty. The data FIFO writes the
       next free word under a registered enable, takes the push in one flop
       and shows it to the core half one edge later only while the
       synchronized fabric reset is high (the raw pin there failed
       sign-off's ``crossings`` check on the 4bc7eb1 layout).
     - ``make crossing-race`` (800 trials, each with one reset edge at which
       the word gates see the reset and the pointers do not): passes;
       ``make crossing-race-selftest`` shows both cases on the RTL before
       the mend; runs ``core_reset`` and ``fabric_reset``; sign-off's
       ``crossings`` check passed (7 of 7) on both levels of the 361f04d
       layout (``runs/crossing-mend.rst``)
   * - M1
     - A read waits in the fabric half's AR register with walk_arready low
       across a core reset and is accepted after the crossing restarts. Its
       ID is not stale, so its response answers a new walk in the same slot.
       Found by the Murphi message model.
     - high
     - A read in the AR register as the fabric half leaves RUN, held or
       loaded at that edge, is marked, and its handshake makes its ID stale.
     - run ``core_reset`` (held read across the reset); Murphi model
       ``iommu_messages``
   * - S5
     - The base revision can freeze with no setup slack in the ordering loop,
       and the late change then misses setup with placement frozen.
     - medium
     - Paths through the ORD decision keep 60 ps of setup slack at SS in the
       base revision.
     - met: +75.3 ps at SS through the ORD decision on the release 1.1
       base laid out from ``361f04d`` (``scripts/report_timing.tcl`` with
       ``closure/6_final.spef``, ``runs/crossing-mend.rst``). Its closure
       swapped 69 cells before its route (+65.0 ps in the stage's view), the
       route left +45.2 ps, and the post-route swaps of
       ``eco/loop_swaps.tcl`` (147 cells to a faster flavour drawn alike)
       gave +75.3 ps. Release 1.0: +68.8 ps on the base revision's final
       database (``runs/release-1.0.rst``), after the closure stage swapped
       84 cells on paths under 65 ps to a faster threshold flavour before
       its route. Earlier figures: +67.3 ps on the
       build of ``runs/closure-vt.rst`` (73 swaps); +110.9 ps after placement
       and +86.1 ps after the clock tree (``runs/full-first.rst``); +45.7 ps
       and +34.4 ps on the first two routed passes
       (``runs/signoff-first.rst``, ``runs/signoff-second.rst``); +70.6 ps
       on the channel floorplan (``runs/route-channel.rst``); +36.0 ps and
       +34.1 ps after the closure pass and the first closure ECO
       (``runs/closure-pass.rst``, ``runs/closure-eco.rst``), where the flow
       SDC's fan-out bound and a 5 ps setup repair did not reach it; a swap
       trial on that database reached +64.7 ps (``runs/loop-vt-trial.rst``).
       The late change costs the loop 37.3 ps on the placed base
       (``runs/eco-keep-trial.rst``), and on the routed ECO revision the loop
       keeps +42.0 ps at SS on the release base, setup met in sign-off
       (``runs/release-1.0.rst``; +35.0 ps on the earlier base,
       ``runs/eco-route-2.rst``)

Strictly ordered reads
----------------------

The rule of ``iommu_eco`` (see the specification, Strictly ordered reads) got
the same review, with cases worked through the ORD decision of both
revisions. The bench run ``strict`` runs on ``iommu_eco``. Murphi runs are
named by the model and the value of its STRICT_READS constant, and review
cases by their number in the model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A marked read hits while an older write of its stream waits in the
       miss buffer for its walk, and leaves first.
     - high
     - Rule 1 also stores a marked read with a write among its older entries
       of the stream, whatever its outcome.
     - run ``strict``; Murphi ``iommu_ord_pipeline`` with STRICT_READS 1
   * - E2
     - A marked read counts only ordered writes and passes an older unordered
       write miss of its stream.
     - high
     - Every write entry counts, ordered or not.
     - run ``strict``; Murphi review case 12
   * - E3
     - A marked read counts only writes in LEAD, FOLLOW or WAIT and passes a
       write that is READY but not yet replayed.
     - high
     - A write entry counts in every state.
     - run ``strict``; Murphi review case 13
   * - E4
     - A stored marked read is released when the older write miss completes.
       The write was an ordered write stored without a walk, misses on its
       replay and leads a walk, and the read replays and leaves ahead of it.
     - high
     - The rule is applied again at the ORD of every replay, with the age
       row, and stores the read again in its own entry.
     - run ``strict``; Murphi review case 14
   * - E5
     - A marked read misses behind a write miss of its stream and merges with
       a walk of its page led by an older read. That walk completes first and
       the read replays with its result ahead of the write.
     - high
     - Rule 1 comes before merging, so the read is stored without a walk
       link and merges or walks only on a replay that finds no older write.
     - run ``strict``; Murphi ``iommu_ord_pipeline`` with STRICT_READS 1,
       whose review case 12 also ends in this merge
   * - E6
     - Ordered writes and marked reads wait in a chain behind one miss. If a
       stored read were released only when the older writes have left, the
       chain would drain at one entry per replay round trip.
     - medium
     - A stored read is released by the ordered writes' term, once every
       older entry of its stream is READY or REPLAY.
     - run ``strict``; Murphi invariant that a chain of waiting entries
       replays without a gap
   * - E7
     - A marked read that hits takes an entry when it is stored. If only
       misses were counted, a full buffer would leave ORD without an entry.
     - high
     - None needed: credits count every new translation from its issue.
     - run ``strict`` (full buffer); Murphi credit invariant with
       STRICT_READS 1
   * - E8
     - A DESC_HI write clears bit 63 while a marked read waits, and its replay
       reads the mark clear and passes the write.
     - medium
     - None needed: a configuration packet acts only with the miss buffer,
       the slots and the stages empty, so no marked read is inside. The mark
       is read again on every pass.
     - run ``strict`` (mark set and cleared between bursts)
   * - E9
     - After power-up bit 63 of a stream never written is unknown, and the
       ORD decision of its requests becomes unknown in simulation.
     - low
     - None needed: such a stream has no entry, and the all-zero write term
       keeps the AND known. An entry of a stream exists only while its
       descriptor is valid and unchanged.
     - run ``strict``; four-state reset simulation of ``iommu_eco``
       (``make eco-fourstate``, passed)
   * - E10
     - A core reset or a fabric reset arrives while a marked read waits
       behind a write walk.
     - medium
     - None needed: a core reset clears the entries and the descriptor valid
       bits, and a fabric reset aborts the walk with cause 7, so the write's
       fault leaves ahead of the read.
     - run ``strict`` (each reset alone in mid-traffic)
   * - E11
     - The new term lengthens the ORD loop for every stream inside a frozen
       placement.
     - medium
     - The term is reduced beside rule 1's reduction of the same set and
       adds about one gate level, inside the 60 ps kept by S5. Unmarked
       streams gain no stall or stage.
     - ECO timing at SS on the routed ECO database: the first routed
       version missed setup by 164.5 ps, with the new term rebuilt behind
       rule 1's reduction (``runs/eco-route.rst``); with the term kept as a
       net of its own it is OR-ed in beside it and setup at SS is +35.0 ps
       in sign-off (``runs/eco-route-2.rst``), and +42.0 ps on the release
       base, SIGNOFF PASS (``runs/release-1.0.rst``); on the 1.1 base from
       ``361f04d`` the loop keeps +41.3 ps at SS, 34.0 ps less than the
       base's +75.3 ps, and setup is +41.3 ps in sign-off, SIGNOFF PASS
       (``runs/crossing-mend.rst``); run ``workload`` on
       ``iommu_eco`` gives 1.000 hits per cycle and a hit latency of 5
       cycles

Hand-off
--------

The delivered repository was read again as chip integration receives it,
after release 1.0. The findings H1 to H5 change no signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``make signoff`` builds and judges the base only, so a clean-clone
       run can pass while the late change no longer builds or signs off.
     - high
     - ``make signoff`` also runs ``flow-eco``, the whole sign-off run of
       ``iommu_eco``, its ECO targets and base-unchanged proof with their
       self-tests, and the own checks of its database, and prints one
       verdict line per level.
     - ``make signoff`` from a clean clone of ``d0e66fe``: SIGNOFF PASS and
       every step passing on both levels (``runs/release-1.0.1.rst``)
   * - H2
     - The late change sits in the frozen RTL, model and bench under a
       define, so the frozen design's sources are no longer those of the
       freeze.
     - medium
     - ``rtl/`` holds the frozen RTL unchanged. The change is one patch
       (``eco/strict_reads.patch``) that ``make eco-src`` applies to a copy
       in ``build/eco/src``, which the ECO's synthesis, checks and design
       file read.
     - ``make eco-base-unchanged`` passes against the freeze commit that
       the README names; the copy's synthesis gives the released ECO netlist; both
       revisions' bench, mutants, coverage, lint and four-state checks pass
       (``runs/eco-patch.rst``)
   * - H3
     - The hand-off SDC sources the sign-off install's SDC helper, so a
       timing session without that install stops.
     - high
     - Each mode's SDC at each corner is written by a timing session of
       the routed database, with every port delay resolved to a number, its
       clock and its reference register.
     - ``make views-timing`` on both revisions: the functional mode equals
       sign-off's setup and hold at SS and FF, and a view SDC with a
       ``source`` line or without a clock fails (``runs/views-sdc.rst``)
   * - H4
     - Sign-off, ``scripts/report_timing.tcl`` and the closure stage's view
       give +1.1, -0.8 and -6.2 ps of hold at FF on the path from
       ``req_addr[22]``.
     - medium
     - The input delays count from a reference register that the SDC picks
       when it is read. ``report_timing.tcl`` now reads the SPEF first and
       agrees with sign-off to 0.01 ps. The closure view keeps the register
       picked before the route (7.3 ps early at FF); its fix would change
       the stage's repairs and so the base, and waits for the next rebuild.
     - path reports of the three sessions side by side
       (``runs/hold-three-timers.rst``)
   * - H5
     - The plan says that the soft blockage north-east of the band keeps
       whitespace for the late change, which did not use it.
     - low
     - The plan and the hand-off notes say what the blockage is and why the
       delivered change places its cells by connection. The floorplan stays.
     - the trial held in the blockage, ordering loop -909.1 ps
       (``runs/eco-trial.rst``)

Power recovery
--------------

Release 1.1 adds the specification's power target of 50 mW at TT on the
workload. The plan's power section was read again against these cases
before the flow ran on the new RTL, and the rows P1 to P7 came out of it or
out of the runs that followed (``runs/power-baseline.rst``,
``runs/power-recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Every SRAM draws 2.29 mW of clock-pin power at every edge, accessed
       or not: 27.5 of 65.66 mW, with the twelve enabled on 35% of edges.
     - high
     - Each SRAM wrapper clocks its SRAM through a clock gate on its own
       ``ce``, opened by ``scan_en`` in shift.
     - ``make power-duty`` (clock edges at the pins equal the ``ce`` count);
       ``make trace-compare`` (every output equal to 1.0.1 on every edge of
       all 11 runs); sign-off power
   * - P2
     - The cache ways are enabled on 56% to 60% of edges, 2.6 times the
       accepted requests; 91% of the reads land on invalid ways, and sweeps
       of all streams and walked replays read words that are never used.
     - high
     - A way is read only for an op that uses its word, and only if it held
       a valid entry in some set at the last edge or the last fill wrote
       it. Between the enable and CMP a valid bit can only be cleared, so
       an unread way's word is never used.
     - ``make power-duty`` (way edges from 15,196 to 4,647; ways 2 and 3
       never clocked on the workload); ``make trace-compare``; sign-off
       mutants and coverage
   * - P3
     - A stale word in an unread way could be compared if its valid bit
       were set between the edge that skipped the read and CMP, or if the
       way's occupancy flop, a cycle late, missed a fill.
     - high
     - Only a fill sets a valid bit, at the edge at which the fill itself
       enters ``rd``, so no other op can enter at that edge, and the way
       that the last fill wrote is added to the occupancy flops. No
       assertion checks this in the RTL; the argument stands in the plan.
     - ``make trace-compare`` on all 11 runs, including the random runs
       and ``core_reset``
   * - P4
     - The kit's ICGx1 drives an SRAM clock pin of 25 fF with a slew of
       151 ps at TT, over the 60 ps clock slew limit, and adds 152 ps of
       delay at SS.
     - high
     - The flow sizes each SRAM's gate to ICGx5 (35 ps of slew, 55 ps of
       delay) and places it beside the clock pin.
     - placed-block measurement in ``flow/macro_gates.tcl``; sign-off
       clocks
   * - P5
     - Enabling a way by its valid bit at the op's set put a 256-way lookup
       into each cache gate's enable path. Kept there (c20d733, with a
       lookup for each skid entry and one for the sweep counter), the
       lookups added some 3,000 cells, the routed block missed setup by
       81.2 ps with the cache's own flops 100 to 200 ps slower than in
       1.0.1, and the starting utilization rose to 53.8% against 52%.
     - high
     - The enables come from four occupancy flops and the last fill's way
       (8cdb6d8). Their paths start at flops and pass two gates.
     - ``make macro-clocks`` (+99 and +119 ps at SS at the clock tree);
       ``make check-floorplan`` (52.3%); sign-off slack
       (``runs/power-recovery.rst``)
   * - P6
     - Icarus 13 aborts on a member select of an element of an unpacked
       struct array, so the four-state check could not compile the RTL of
       f02f4a9.
     - medium
     - The skid entry's set was taken inside the skid's generate loop
       (c20d733); 8cdb6d8 has no such select.
     - ``make fourstate``
   * - P7
     - The closure stage's timing view kept the port budgets' reference
       register chosen before the route, 7.3 ps early at FF (finding H4).
     - medium
     - The closure stage and its hold swaps read the flow SDC after the
       routed parasitics (``eco/load_routed.tcl``).
     - closure report against sign-off on the port hold paths
       (``runs/power-recovery.rst``)
