release-1.0.1: both levels rebuilt and signed off by one make signoff
=====================================================================

Release 1.0.1 changes no signed-off layout. It makes ``make signoff`` build
and judge both levels, moves the late change out of the frozen sources into
``eco/strict_reads.patch`` (``runs/eco-patch.rst``), writes hand-off SDC
files that load without the sign-off install (``runs/views-sdc.rst``), finds
why three timers disagreed on the thinnest hold path
(``runs/hold-three-timers.rst``), and says in the plan that the soft
blockage was not used by the late change. This record is the release run.

The run
-------

``git clone`` of commit ``d0e66fe`` into an empty folder, ``build`` a link
to an empty folder, then ``make signoff SIGNOFF_FLAGS=--release`` (14
threads for the flow, 8 for sign-off). With ``--release`` each level's
whole sign-off run is ``signoff run ... --release`` on the database that
the same make built, so the release bars and the comparison with
``runs/signoff.csv`` are made in one run; ``--record`` was not given. The
later commits of this release change records, documents and the view
scripts, none of which ``make signoff`` runs. CI (``.ci/run`` with an empty
``HOME``) ran on a second clean clone of the same commit while the flow
ran: 16 of 16 steps passed in 2,163 s.

==================================  ======  =========
Step (level ``iommu``)              Result  Seconds
==================================  ======  =========
flow-closure-final                  pass    8,500
signoff-full (``--release``)        pass    1,729
scan-shift, with its self-test      pass    35, 70
fourstate, with its self-test       pass    1, 0
check-final-floorplan, self-test    pass    46, 43
check-cells, self-test              pass    1, 2
check-routing, self-test            pass    8, 10
==================================  ======  =========

``level iommu: SIGNOFF PASS iommu: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, 12 steps passed, 0 failed``. The flow
took 2 h 22 min, 30 minutes more than in release 1.0, because CI's
placement and mutants shared the machine during its first hour.

==================================  ======  =========
Step (level ``iommu_eco``)          Result  Seconds
==================================  ======  =========
flow-eco                            pass    3,175
signoff-full-eco (``--release``)    pass    1,657
eco-base-unchanged, self-test       pass    79, 77
eco-targets, self-test              pass    57, 11
eco-fourstate                       pass    1
check-cells-eco                     pass    3
check-routing-eco                   pass    15
==================================  ======  =========

``level iommu_eco: SIGNOFF PASS iommu_eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults, 9 steps passed, 0 failed``.
``make eco-targets`` printed ``ECO TARGETS PASS`` and
``SCAN PASS 24 chains 8844 flops``. The whole ``make signoff`` took
15,520 s (4 h 19 min) and ended with both verdict lines.

Against release 1.0
-------------------

Both databases were compared with release 1.0's build:

=================================  =========================================
File                               Against release 1.0
=================================  =========================================
``closure/6_final.v``              byte-identical (md5 ``6c66ad23``)
``closure/6_final.def``            byte-identical apart from its header
``closure/6_final.odb``            same checksum in sign-off's inputs
``base/6_final.v``, ``.def``       byte-identical (DEF header aside)
``eco/6_final.v``                  byte-identical (md5 ``6e5bdb95``)
``eco/6_final.def``                byte-identical apart from its header
``eco/eco_patch.txt``              identical: the same cells added and
                                   removed
=================================  =========================================

The base route repeated release 1.0's marker for marker (16,090, 1,762,
935, 31, 2, 2 and 0 in 49.8 minutes), and the closure stage's report is the
same line for line (setup +58.0 ps, ordering loop +68.8 ps, hold -6.2 ps on
32 endpoints in its own view, the cause of which is in
``runs/hold-three-timers.rst``), with the same 11 hold swaps. The base
synthesis netlist differs from release 1.0's only in its ``src``
attributes, which name the checkout's path and the RTL's line numbers; the
lines of the define are no longer in ``rtl/``. The GDS files differ in
their bytes but not in any shape: KLayout's ``LayoutDiff`` finds both
layouts identical (the bytes that differ are the libraries' and cells'
time stamps).

Figures
-------

Sign-off's figures, from the two release runs above.

=========================  ======================  ======================
Item                       ``iommu``               ``iommu_eco``
=========================  ======================  ======================
setup, func, SS            +50.0 ps                +42.0 ps
setup, shift, SS           +175.5 ps               +173.5 ps
hold, SS / TT / FF         +14.7 / +12.1 / +1.1    +12.0 / +9.4 / +1.3
                           ps                      ps
placed cells               53,828                  53,911
IR drop                    2.51%                   2.51%
power at TT, workload      65.67 mW                65.68 mW
wire                       418,437 um              419,990 um
record                     17 of 17 within bounds  within bounds
=========================  ======================  ======================

Views
-----

``make view-files views-timing`` on the base's database (VIEWS_DIR under
the build, the view scripts of commit ``b2a8d5e``, 398 s): every view
written, and the view sessions gave the figures of ``runs/views-sdc.rst``
(func +50.0 / +14.7 ps at SS and +207.1 / +1.1 ps at FF, equal to
sign-off). The netlists, LEF, Liberty and func SDC files equal those
written from release 1.0's database; the shift SDC differs only in the
order of two ``set_timing_derate`` lines. The views of ``iommu_eco`` were
not written from this build; its database is byte-identical to release
1.0's, whose views ``runs/views-sdc.rst`` timed.

Not done
--------

* No separate ``signoff run --release`` followed ``make signoff``: its own
  sign-off runs were the release runs.
* The closure stage's own view still counts the port budgets from the
  register chosen before its route. Its fix changes the stage's repairs and
  waits for the next rebuild of the base (``runs/hold-three-timers.rst``).
