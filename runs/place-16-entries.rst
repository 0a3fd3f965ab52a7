First placement at 16 miss-buffer entries
=========================================

The first full-size run took the RTL of commit ``ae6422a`` (MISS_ENTRIES 16)
through synthesis, scan-flop swap, floorplan, global placement with
``repair_design`` and detailed placement, with a working draft of the flow
settings that were later committed in ``873dee0``. Timing is at SS in the
functional mode with placement parasitics and ideal clocks
(``scripts/report_timing.tcl``).

An earlier attempt stopped in detailed placement with ``[ERROR DPL-0033]
detailed placement checks failed``, listing tap cells of the rows beside the
macro band. ``flow/floorplan.tcl`` now puts the macros on the site grid in x
and on a 2.16 um grid in y, a multiple of the row height, so that the rows
beside them stay whole, and the next run placed cleanly.

============================  ==================
Figure                        Value
============================  ==================
synthesized cells             54,505
placed cells (taps aside)     53,266
tap cells                     4,970
flops / scan flops            9,623 / 9,579
core_clk setup WNS / TNS      -18.5 ps / -2,214 ps (365 endpoints)
core_clk hold WNS             +19.1 ps
fabric_clk setup / hold WNS   +78.5 ps / +22.3 ps
SLVT share                    11.6 %
============================  ==================

By group, the ordering loop had 36.1 ps of slack, the SRAM read path 63.5 ps,
the hold fan-out 158.8 ps and the crossings 208.1 ps. The one failing
``egr_ready`` path missed by 4.3 ps, through the input buffer, a 2-input AND
and two XNORs of the count update into the ``egr_valid`` flop.

The placed count was 5,266 cells over the 48,000 planned. That decided the
miss-buffer size: see ``place-12-entries.rst``.
