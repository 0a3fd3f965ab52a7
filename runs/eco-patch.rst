eco-patch: the late change as a patch to a copy
===============================================

The late change used to sit in ``rtl/``, ``model/iommu_model.sv`` and
``tb/iommu_tb.sv`` under the define ``IOMMU_STRICT_READS``. It is now one
patch, ``eco/strict_reads.patch``, and ``rtl/`` holds the freeze commit's
RTL again (``git diff eb8e5d2 -- rtl`` is empty). The reference model is
back at its freeze content too, and the testbench at its content before the
run ``strict`` was added (commit ``a19f5cd``), since every later bench
change was part of the late change.

The patch was made by resolving the define in each changed file (the code
under it kept, the other branch and the define lines dropped) and taking
the difference to the base files. With the define left undefined instead,
the same resolution gives the freeze commit's files, apart from one blank
line in ``iommu_tlb.sv``, so the patch holds the whole change and nothing
else. ``make eco-src`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/eco/src`` and applies the patch there with ``patch -p1``.

Same ECO netlist
----------------

``make eco-synth`` now passes the copy's files to the flow's synthesis.
Its netlists were compared with those of the release 1.0 build, where the
same step ran on the sources with the define:

=================================================  ==================================
File (variant ``eco_synth``)                       Against release 1.0
=================================================  ==================================
``1_2_yosys.v``                                    same once ``src`` attributes are
                                                   removed (they name the file path
                                                   and line)
``1_2_yosys_named.v`` (sign-off's ``synth``)       same once ``src`` attributes are
                                                   removed
``eco_synth.v``, written from ``1_synth.odb`` by   byte-identical (md5 ``f16eaa4f``)
``scripts/eco_netlist.tcl`` and read by the patch
=================================================  ==================================

The layout stage reads only ``eco_synth.v``, so ``make flow-eco`` starts
from the same netlist as in release 1.0.

Function checks
---------------

The two ``signoff`` rows ran ``--only lock,design,bench,mutants,coverage``.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
``signoff run`` on ``iommu``           PARTIAL with 5 of 5 groups passing:
                                       bench 15/15, mutants 2/2, coverage 3/3
``signoff run`` on ``iommu_eco``       PARTIAL with 5 of 5 groups passing:
                                       bench 16/16 (``strict`` among them),
                                       mutants 2/2, coverage 3/3
``make lint``, ``make eco-lint``       pass at 12, 16 and 20 entries
``make eco-base-unchanged``            PASS, identical netlists, 51,968 cells
``make eco-base-unchanged-selftest``   the patched copy is caught (89,620
                                       differing lines)
``make fourstate``, ``eco-fourstate``  PASS on ``rtl/`` and on the copy
``make test-sizes``                    credits pass at 12, 16 and 20 entries
=====================================  =======================================

``make eco-size`` now counts 450 generic cells more in the patched copy
than in the base (51,968 and 52,418), where the same script counted 49
fewer on the sources with the define. The generic netlist of this check is
written without ``src`` attributes but follows ABC's restructuring of the
logic, which moves with the source text, so the whole-block count does not
measure the patch. The flow's own synthesis, compared above, is unchanged.

Not run here: the layout stage and sign-off of the ECO on the copy; the
release build of ``runs/release-1.0.1.rst`` runs both.
