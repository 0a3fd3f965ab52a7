views-sdc: hand-off constraints that load without the sign-off install
=======================================================================

The hand-off SDC of each mode was the mode file and
``constraints/iommu_common.sdc`` put end to end. The common file sources the
sign-off install's SDC helper by its install path and calls
``at_mean_arrival`` for every port budget, so a timing session without that
install stops at the ``source`` line.

Fix
---

``scripts/write_view_sdc.tcl`` now writes the view SDC of each mode and
corner from a timing session of the routed database after the clock tree
(``iommu_func_slow.sdc`` to ``iommu_shift_fast.sdc``). It reads the
corner's Liberty of the cells and SRAMs, the database, the view SPEF and
the mode's own constraints with ``clock_tree_built`` set, propagates the
clocks and writes the result with OpenSTA's ``write_sdc``. Every port delay
then stands as a number against its clock and a reference pin, for
example (the slow corner of the base)::

  set_input_delay 765.000000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_missbuf.entry_addr[128]$_DFF_P_/CLK}] [get_ports {egr_ready}]

The budgets count from the register nearest the mean clock arrival, and
that register is not the same at every corner, so one SDC a mode cannot
serve both. A first version wrote one SDC a mode from the slow corner and
missed hold at FF by 0.4 ps (base) and 1.2 ps (ECO) in the view session,
where sign-off passes: the slow corner's reference pin arrives 1.5 ps
early (hold) at FF. Each corner's session now picks its own register, as
sign-off does, and the view SDCs name these reference pins:

========  ==========  ===============================  ===============================
Revision  Clock       Slow corner                      Fast corner
========  ==========  ===============================  ===============================
base      core_clk    ``u_missbuf.entry_addr[128]``    ``u_missbuf.entry_addr[87]``
base      fabric_clk  ``u_data_fifo.g_word[2]``        ``u_data_fifo.g_word[3]``
                      ``.word[18]``                    ``.word[19]``
ECO       core_clk    ``u_missbuf.entry_addr[133]``    ``u_missbuf.entry_addr[67]``
========  ==========  ===============================  ===============================

``write_sdc`` writes values in the session's unit (ps) with no
``set_units`` line, so the script puts ``set_units -time ps`` ahead of its
text. The derates (5% early and late, 10% on the three SRAM cells) are
written out as ``set_timing_derate`` lines. The make rule fails when the
written file holds a ``source`` command, the install path or ``sdc.tcl``,
and the script fails when a port delay is not a number with a clock.

``make views-timing`` checks that the views stand alone.
``scripts/views_timing.tcl`` reads only ``iommu.v``, ``iommu.spef``, the
corner's cell and SRAM Liberty and the view SDC of that mode and corner, in
one session for each mode and corner. It fails when either clock is missing
or ideal, and the target fails when a figure is missing or unparsed. The
session is OpenSTA (``sta``, 3 threads) rather than OpenROAD, because
OpenROAD's ``read_verilog`` needs the technology LEF, which a timing
session of the views should not need.

Figures
-------

Slack in ns, view session against the sign-off run of the same database
(the release 1.0 build's ``--release`` runs, matched by checksum).

========  =====  ======  ==========  ==========  ==========  ==========
Revision  Mode   Corner  Setup       Setup       Hold        Hold
                         (views)     (sign-off)  (views)     (sign-off)
========  =====  ======  ==========  ==========  ==========  ==========
base      func   SS      0.049999    0.049999    0.014658    0.014658
base      func   FF      0.207148    0.207148    0.001124    0.001124
base      shift  SS      0.175545    0.175545    0.029279    0.014658
base      shift  FF      0.276299    0.276299    0.008865    0.001124
ECO       func   SS      0.041990    0.041990    0.011976    0.011976
ECO       func   FF      0.207405    0.207405    0.001301    0.001301
ECO       shift  SS      0.173493    0.173493    0.030283    0.011976
ECO       shift  FF      0.275448    0.275448    0.009147    0.001301
========  =====  ======  ==========  ==========  ==========  ==========

Both sessions apply the same derates, because sign-off reads the same
committed SDC and the view SDC carries its ``set_timing_derate`` lines. The
SRAMs are read from the platform's only (typical) Liberty in both. Every
figure of the functional mode matches at both corners, and so does setup in
shift. Hold in shift differs.

Sign-off's copy of the sequential Liberty has the
``when : "(ENA) + (!ENA * SE)"`` condition of the ICG clock arcs removed.
The view session reads the platform's Liberty as it is, and with scan_en
held at 1 the condition changes which arc times the gated clock, so the
gated branches differ from the functional mode. With the condition deleted
from the three slow sequential files (a copy in the scratch area), the base
shift SS session gives 0.175545 ns setup and 0.014658 ns hold, the
sign-off figures. A session on the platform's Liberty therefore reads
shift-mode hold with more slack than sign-off (+29.3 against +14.7 ps at
SS on the base); sign-off's figure is the lower bound that the block meets.

Bad input
---------

A view folder with ``source /opt/signoff/sdc.tcl`` put into
``iommu_func_slow.sdc``, and with the ``create_clock`` of fabric_clk
deleted from ``iommu_shift_slow.sdc``, fails both sessions (``make -k``)::

  2:source /opt/signoff/sdc.tcl
  .../iommu_func_slow.sdc reads a file outside the views
  make: *** [mk/views.mk:95: .../timing/func_slow.txt] Error 1
  Warning 351: iommu_shift_slow.sdc line 927, clock 'fabric_clk' not found.
  Error: views_timing.tcl, 33 fabric_clk is missing or ideal in iommu_shift_slow.sdc
  make: *** [mk/views.mk:97: .../timing/shift_slow.txt] Error 1

OpenSTA only warns about the missing clock and still times the rest, which
is why the script checks both clocks. With the first version, a result file
with ``hold_ns n/a`` gave ``func_fast: unparsed figures`` and exit 2.

Commands
--------

::

  make views-timing VIEWS_DIR=DIR VIEWS_DB=closure/6_final.odb VIEWS_GDS=closure/6_final.gds
  make views-timing VIEWS_DIR=DIR/eco VIEWS_DB=eco/6_final.odb VIEWS_GDS=eco/6_final.gds

Both ran on the release 1.0 build's databases. They wrote ``iommu.v``,
``iommu_pg.v``, ``iommu.lef`` and ``iommu.spef`` from those databases, then
the SDC of each mode at the slow and fast corners and the four timing
sessions of each revision (about 3 minutes a revision).

Not run
-------

The TT corner's SDC is written by ``make views`` but was not timed. The
Liberty models and the GDS copy of ``view-files`` were not part of these
runs, nor was any sign-off run. The shift hold with the ICG condition
removed was run on the base at SS only. No timer other than OpenSTA 3.1.0
has loaded the view SDC.
