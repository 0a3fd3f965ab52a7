Hand-off notes
==============

Larvikite-IOMMU is handed to chip integration as the flat hard block
``iommu`` in two revisions with the same ports. This page says what is
delivered, how it is rebuilt, and what is still open. The ports and their
behaviour are in :doc:`interface`, and the clocks, resets, test modes, supply
feed points and SRAM assumptions in :doc:`integration`.

Revisions and views
-------------------

==========  ==============================================  ======================================
Revision    Database                                        Views (``make views``)
==========  ==============================================  ======================================
iommu       ``build/flow/results/asap7/iommu/closure/``     ``build/views/``
            ``6_final.odb``, the routed base after the
            closure ECO (``make flow-closure-final``)
iommu_eco   ``build/flow/results/asap7/iommu/eco/``         ``build/views/eco/``
            ``6_final.odb``, made from the base
            revision's by ``make flow-eco``
==========  ==============================================  ======================================

Each view folder holds the GDS (``iommu.gds``), the abstract
(``iommu.lef``), the netlist with and without supplies (``iommu.v``,
``iommu_pg.v``), the parasitics (``iommu.spef``), Liberty at the slow,
typical and fast corners (``iommu_slow.lib``, ``iommu_typical.lib``,
``iommu_fast.lib``, each written in a session with only its own corner
loaded) and the constraints of each mode at each corner
(``iommu_func_slow.sdc`` to ``iommu_shift_fast.sdc``). Each SDC is written
by a timing session of the routed database with only its corner loaded, so
every port delay stands as a number against its clock and the reference
register that the budget counts from at that corner, and the file loads
without the sign-off install. ``make views-timing`` times the views alone
with them (``runs/views-sdc.rst``). No view is committed; every one is rebuilt from the
repository.

Rebuilding
----------

From a clean checkout on a machine with the tools named in the README:

================================  ===========================================================
Command                           Result
================================  ===========================================================
``make flow-final``               the base to GDS, from synthesis (about 1 h 20 min on 14
                                  threads, most of it in the detailed router, 26 GB)
``make flow-closure-final``       the closure ECO on the routed base, routed again, its
                                  post-route hold and ordering-loop swaps, fill and GDS:
                                  the base revision (about 1 hour more)
``make flow-eco``                 the late change on the base revision's final database
                                  (about 1 hour on 14 threads)
``make views``                    both revisions' views, building what is missing first
``make signoff``                  both levels from a clean checkout to GDS: the base with
                                  its whole sign-off run and own checks, then the late
                                  change with its flow, its ECO targets, its whole sign-off
                                  run and the own checks of its database; one verdict line
                                  for each level (about 4 hours)
================================  ===========================================================

Nothing else may run beside the detailed router or a whole sign-off run on a
48 GB machine: each peaks at 26 to 27 GB.

Interface summary
-----------------

==============  =================================================================
Item            Value
==============  =================================================================
Clocks          ``core_clk`` 850 MHz, ``fabric_clk`` 800 MHz, asynchronous; both
                100 MHz in shift
Resets          ``core_rst_n`` and ``fabric_rst_n``, active low, asserted
                asynchronously, released inside the block
Modes           ``func`` (``scan_en`` 0, ``test_mode`` 0) and ``shift`` (both 1)
Scan            24 chains, ``scan_in[23:0]`` to ``scan_out[23:0]``; chains 0 to 22
                on ``core_clk``, chain 23 on ``fabric_clk``; each chain's data
                inverts at every flop
Port budgets    the part of the period that the chip may spend outside the
                block: ``req_*`` 530 ps in and 470 ps out, ``egr_*`` 765 ps,
                ``walk_*`` 560 ps, ``irq`` 590 ps, ``scan_*`` 200 ps, counted
                from the registers' mean clock arrival (:doc:`interface`)
==============  =================================================================

Whitespace in the floorplan
---------------------------

The floorplan holds a soft placement blockage of 30 by 16.2 um north-east
of the SRAM band, between way 3 and the egress buffer
(``flow/floorplan.tcl``). It was set aside as whitespace for a late
change, and it keeps the global placer out. The delivered late change (``iommu_eco``) does not
use it: its new cells are placed at the centre of the pins that they
connect to, next to the miss buffer's ORD logic about 150 um further west.
A trial with the new cells held in the blockage left the ordering loop at
-909.1 ps (``runs/eco-trial.rst``). The blockage stays, since taking it out
would move the signed-off base, and a later change can still use it for
logic that lands near the egress buffer.

What the chip must provide
--------------------------

- Whatever drives ``fabric_rst_n`` also resets the memory fabric's read
  path that serves the walk master (:doc:`integration`, Resets).
- The 24 supply bumps on the M9 straps at the places that
  :doc:`integration` lists: the IR-drop figure holds only for them.
- The fabric's AXI4 read timing within the ``walk_*`` budgets, and its
  clock on ``fabric_clk``.
- Compiled SRAMs that behave as the fakeram placeholders are assumed to
  (:doc:`integration`, SRAM models). Every timing figure through a macro
  rests on the placeholders' typical-only views and is an estimate.

Figures and open items
----------------------

The figures of the last runs and every open item with its reason stand in
the README's table and, while any is open, in ``signoff/pending``.

Release 1.1 (RTL ``361f04d``, flow ``eb3abd1``) is not released yet. Both
of its levels were laid out in a checkout of the repository and signed
off there with ``signoff run --record``: ``iommu`` **SIGNOFF PASS**, 28
checks passed (setup +41.2 ps at SS, hold +0.9 ps at FF on the SRAM pin
``u_window.u_subwin2.u_macro/wd_in[59]``, ordering loop +75.3 ps, 45.432
mW), and ``iommu_eco`` **SIGNOFF PASS**, 29 checks passed (setup +41.3 ps,
hold +1.2 ps at FF, loop +41.3 ps, 45.438 mW, 27 cells and 2 registers
added, none removed), with the own checks of both passing
(``runs/crossing-mend.rst``). The release run from a clean clone, which
applies the release bars, has not been run, so the databases that chip
integration receives are still release 1.0.1's, below.

Release 1.0.1 rebuilt both databases below with one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of ``d0e66fe``: SIGNOFF PASS
on both levels, every own check passing, and netlists, DEF and the ECO's
cell lists byte for byte those named below (``runs/release-1.0.1.rst``).

- ``iommu``: ``closure/6_final``, rebuilt from synthesis in a clean clone
  from the flow of commit ``05edbf0`` (``runs/release-1.0.rst``), with one
  whole ``signoff run --release`` in both modes at SS, TT and FF:
  **SIGNOFF PASS**, 29 checks passed. Setup +50.0 ps at SS, hold +1.1 ps at
  FF, the ordering loop +68.8 ps at SS (the 60 ps of review finding S5
  met), IR drop 2.51% at the 24 bump pads, DRC and LVS clean, rtl and equiv
  pass; 53,828 placed cells. The project's own checks pass on it.
  ``make signoff`` from a second clean clone (commit ``8da9075``) rebuilt
  the same database (the same netlist, and the same DEF apart from its
  header) and ended SIGNOFF PASS with all 12 steps passing.
- ``iommu_eco``: ``eco/6_final``, made by ``make flow-eco`` from the
  ``closure/6_final`` above in the same clone (``runs/release-1.0.rst``):
  103 cells added, 20 removed, 1 swapped, none moved, 0.18% of the start's
  cells; both new flops on existing clock leaves and in existing chains.
  One whole ``signoff run --release`` in both modes at SS, TT and FF:
  **SIGNOFF PASS**, 30 checks passed. Setup +42.0 ps at SS, hold +1.3 ps
  at FF, the ordering loop +42.0 ps at SS, frozen ports, pins, pin order,
  outline, placement and clock tree against the base, DRC and LVS clean,
  rtl and equiv pass, IR drop 2.51%. ``make eco-targets`` passes and all 24
  chains shift on its netlist.

Every timing figure through an SRAM rests on the placeholders'
typical-only views. Hold at FF is thin in both revisions: +1.1 ps (base)
and +1.3 ps (ECO) on the input ``req_addr[22]``, whose
budget counts from the registers' mean clock arrival (:doc:`interface`).
