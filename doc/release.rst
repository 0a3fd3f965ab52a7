Releases
========

Release 1.1 (in progress)
-------------------------

Release 1.1 brings the block's power at TT on the workload under the
specification's new target of 50 mW, against 65.67 mW in release 1.0.1,
and mends the walk crossing, with the ports, outline and every other target
unchanged. It is not released yet:

- The RTL is frozen at ``361f04d``. Each SRAM is clocked through its own
  clock gate, and the cache ways are read only when they can hold a valid
  entry. ``make trace-compare`` shows every output equal on every clock
  edge of all 11 bench runs to 1.0.1's RTL with the same crossing mend.
- The crossing FIFOs move a pointer and its word on one decision at every
  edge, so a reset of one domain in mid-traffic can no longer let the other
  half pop a word that was never written (``make crossing-race``). Walk
  beats reach the core half two ``fabric_clk`` cycles later than in 1.0.1,
  and the walk master issues at most one read every second cycle.
- The flow places each SRAM's gate at its clock pin, sized to ICGx5, and
  the closure stage reads the flow SDC after the routed parasitics.
- The closure stage times the nets of the cells that it moves or adds on
  placement estimates spliced into the base SPEF, no longer moves skid
  entry 1's clock path to RVT, and after its route swaps cells on paths
  under 65 ps to the next faster flavour drawn alike
  (``eco/loop_swaps.tcl``).
- Both levels laid out from ``361f04d`` in a checkout of the repository
  are signed off: ``iommu`` **SIGNOFF PASS**, 28 checks passed, 45.432 mW,
  setup +41.2 ps, hold +0.9 ps at FF; ``iommu_eco`` **SIGNOFF PASS**, 29
  checks passed, 45.438 mW, setup +41.3 ps, hold +1.2 ps at FF. The own
  checks of both passed (``runs/crossing-mend.rst``).
- The base built from ``8cdb6d8``, before the mend, measured 44.06 mW in
  sign-off's power check.

Open: the release run from a clean clone (``make signoff
SIGNOFF_FLAGS=--release``), which applies the release bars, and the views
and hand-off notes from that build.

Release 1.0.1
-------------

Release 1.0.1 delivers the same two databases as release 1.0, rebuilt and
signed off by one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit ``d0e66fe`` (``runs/release-1.0.1.rst``): **SIGNOFF PASS**
on ``iommu`` (29 checks passed, 12 steps) and on ``iommu_eco`` (30 checks
passed, 9 steps). Both netlists, DEF files and the ECO's cell lists are
byte for byte release 1.0's. The changes are in how the block is built,
checked and handed off:

- ``make signoff`` builds and judges both levels and prints one verdict
  line for each.
- ``rtl/`` holds the freeze commit's RTL again. The late change to the RTL,
  the reference model and the testbench is ``eco/strict_reads.patch``,
  which ``make eco-src`` applies to a copy in ``build/eco/src``
  (``runs/eco-patch.rst``).
- The hand-off SDC of each mode and corner is written by a timing session
  of the routed database and loads without the sign-off install.
  ``make views-timing`` times the views alone (``runs/views-sdc.rst``).
- ``scripts/report_timing.tcl`` reads the SPEF before the SDC and now
  agrees with sign-off on the thinnest hold path. The closure stage's view
  is left as it is, since its fix would move the base
  (``runs/hold-three-timers.rst``).
- The plan and the hand-off notes say that the delivered late change does
  not use the soft blockage kept for it, and why.

Open: the closure view's fix waits for the next rebuild of the base. The
views of ``iommu_eco`` were timed on release 1.0's identical database, not
written again from this build.

Release 1.0
-----------

This note says what release 1.0 of Larvikite-IOMMU holds, from which commit
it is built, how far it is signed off, and what it leaves open.

Contents
~~~~~~~~

==========  ==============================================================
Revision    State in this release
==========  ==============================================================
iommu       the base revision: ``closure/6_final``, rebuilt from synthesis
            in a clean clone from the flow of commit ``05edbf0``;
            ``signoff run --release`` ended **SIGNOFF PASS** (29 checks
            passed), and the project's own checks pass
iommu_eco   the late change (strictly ordered reads) as a functional ECO:
            ``eco/6_final``, made by ``make flow-eco`` from the base above
            in the same clone; ``signoff run --release`` ended **SIGNOFF
            PASS** (30 checks passed), and its own targets pass
==========  ==============================================================

The views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC
of each mode) are not committed: ``make views`` writes them from the final
databases (:doc:`handoff`).

Changes since the figures of the previous whole runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The flops of the pointer cache's LRU array ``u_walker.pc_lru`` are named
  by set, as in the RTL (``scripts/name_arrays.py``,
  ``flow/scan_replace.tcl``): synthesis had named them by the bit of the
  vector that it packs the array into, the mirror order, and the rtl check
  compared each with its mirror image. The netlist is otherwise unchanged;
  the rtl check now passes.
- The closure stage swaps, after its route, the flops that launch paths
  with less than 5 ps of hold at the fast corner to the next slower
  threshold flavour where it is drawn alike (``eco/hold_swaps.tcl``): the
  route from the guides had taken up to 16 ps of hold from short scan links.
- The rebuild changed the placement from the clock tree on (some step
  depends on the renamed flops' names), so every layout figure is new
  (``runs/release-1.0.rst``).

Rebuilding
~~~~~~~~~~

``make signoff`` from a clean checkout runs the flow, the closure stage,
the whole sign-off run and the project's own checks
(``runs/release-1.0.rst`` records the runs of this release: 1 hour 52
minutes to 2 hours 10 minutes of flow on 14 threads, then about 28 minutes
of sign-off). From a clean clone of ``8da9075`` it ended **SIGNOFF PASS**,
all 12 steps passing, and rebuilt the released database: the same netlist,
and the same DEF apart from its header. A first one, run before the
post-route hold swaps were added, ended SIGNOFF FAIL on a 1.4 ps hold miss.
``make flow-eco`` builds the late change on the base's final database
(47 minutes here, most of it in the detailed router), and ``make views``
writes both revisions' views.

Open items and limits
~~~~~~~~~~~~~~~~~~~~~

- ``runs/signoff.csv`` holds both revisions' records from this release's
  builds; the release runs themselves compared with the earlier records,
  since ``--release`` with ``--record`` is refused.
- Hold at FF is +1.1 ps (base) and +1.3 ps (ECO), on a port path; the
  project's own timing script reads that path 2 to 3 ps worse, for a reason
  not looked into.
- Timing through the SRAMs rests on the placeholders' typical-only views;
  compiled SRAMs must behave as :doc:`integration` assumes.
- The IR-drop figure holds only for the 24 bump pads that
  :doc:`integration` lists.
- The rtl check settles 36 of its 28,117 compare points by 20,000 random
  cycles rather than by proof (its own note).
