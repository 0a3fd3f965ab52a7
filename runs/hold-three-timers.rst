hold-three-timers: one port hold path in sign-off, report_timing.tcl and the closure view
=========================================================================================

The thinnest hold path of the base revision at FF runs from the input port
``req_addr[22]`` through four hold buffers and the input buffer to
``u_intake.g_skid[0].word[104]/D``. Sign-off gives it +1.1 ps. Our own
``scripts/report_timing.tcl`` (``REPORT_CORNER=FF``, ``REPORT_SPEF`` set)
gave -0.8 ps, and the closure stage's two-corner view gave -6.2 ps, with 27
port-launched endpoints at about that figure. We timed the one path in each
session on the release 1.0 build's databases and compared them point by
point.

The path
--------

Every session reads the same input delay (0 ps for ``-min``, rising edge of
``core_clk``, counted from a register's clock pin), the same port drive
(``BUFx2_ASAP7_75t_L``, input transition 0, 5.1 ps of slew and 1.3 ps at
the port) and the same derates (0.95 early and 1.05 late on cells and nets).
The cells come from the FF views of the kit: ``BUFx2_ASAP7_75t_R`` from
INVBUF RVT 220122, ``BUFx2_ASAP7_75t_L`` and the clock buffers from INVBUF
LVT 220122, ``SDFHx1_ASAP7_75t_L`` and the clock gate from SEQ LVT 220123.
Sign-off reads its own copy of the SEQ views, in which the clock gates'
arcs have no ``when`` condition. On this path that makes no difference.

The data nets carry the same parasitics in the flow's SPEF, in the closure
stage's extraction and in sign-off's own extraction:

===================  ===========  =========
Net                  C (fF)       R (ohm)
===================  ===========  =========
``req_addr[22]``     0.477        220.5
``net13160``         0.484        219.9
``net12732``         0.671        285.4
``net13161``         0.680        289.1
``net284``           0.028        76.0
``net12733``         0.090        97.8
===================  ===========  =========

From the reference pin to the D pin the data takes 61.0 ps in every
session. The capture clock reaches ``word[104]/CLK`` at 214.6 ps in every
session, and uncertainty (8 ps), reconvergence credit (0 ps) and hold time
(5.1 ps) agree, so the required time is 227.7 ps throughout. Only the
register that the input delay counts from differs:

=======================  ==================  ===================  ==================  ==============  ===================
Figure (ps)              sign-off            report before        report after        closure before  closure after
=======================  ==================  ===================  ==================  ==============  ===================
reference register       ``entry_addr[87]``  ``desc_valid[232]``  ``entry_addr[87]``  ``state[31]``   ``entry_addr[567]``
reference clock arrival  167.8               165.8                167.8               160.5           167.6
data arrival             228.8               226.9                228.8               221.5           228.6
capture clock latency    214.6               214.6                214.6               214.6           214.6
data required            227.7               227.7                227.7               227.7           227.7
hold slack, base         +1.12               -0.83                +1.12               -6.18           +0.91
hold slack, ECO          +1.30               -1.37                +1.30               not run         not run
=======================  ==================  ===================  ==================  ==============  ===================

The register names are those of ``u_missbuf`` and ``u_window``. The two
report columns time ``closure/6_final`` and ``eco/6_final`` with their own
SPEF. The closure columns time ``closure/5_route`` after the hold swaps with
the stage's ``after.spef`` at the fast corner. The fixed view on
``closure/6_final`` with its SPEF gives +0.91 ps as well. The sign-off
figures come from the release 1.0 build's sign-off runs of the same two
databases (checked by checksum).

Cause and fix
-------------

The port budgets count from the register nearest the mean clock arrival,
and ``at_mean_arrival`` picks that register while the SDC is read.
``report_timing.tcl`` read the SDC before the SPEF, so the choice was made
on a timer without wire parasitics and fell on a register 2 ps earlier at
FF than sign-off's. The script now reads the SPEF first, then the SDC, and
the SPEF again after the SDC's loads. It then picks exactly sign-off's
registers in both revisions (``entry_addr[87]`` in the base,
``entry_addr[67]`` and ``u_data_fifo.g_word[4].word[39]`` in the ECO) and
agrees with sign-off to 0.01 ps on this path. The whole report moves with
it: core_clk hold goes from -0.8 to +1.1 ps in the base and from -1.4 to
+1.3 ps in the ECO.

The closure stage loads ``5_route.sdc``, in which the register was chosen
at the clock tree, before any route (``u_missbuf.state[31]``). On the
routed wires it is 7.3 ps early at the fast corner, which takes 7.3 ps from
every port-launched hold path. OpenSTA can't replace an input delay that
has a reference pin, so the change we propose reads the flow SDC afresh
after the parasitics in ``eco/closure.tcl`` and ``eco/hold_swaps.tcl``,
instead of ``5_route.sdc``. It is not applied. In a session with both
corners ``at_mean_arrival`` picks the register closest to the mean at both corners
together (``entry_addr[567]``), which sits 0.2 ps from sign-off's FF choice.
That is the remaining difference on this path.

The change would alter the closure repairs. On the stage's input
(``base/5_route`` with the base SPEF), the worst hold stays -15.8 ps on a
scan link and the hold violations stay 27. But the endpoints under the
10 ps hold margin drop from 280 to 250 (port-launched 82 to 52), and the
endpoints under the 65 ps margin of the threshold swaps drop from 458 to
399, all 59 of them output ports. So the stage would add fewer hold buffers
behind the input ports and swap fewer cells on output paths. A rebuild with
the change would not reproduce the signed-off base layout. The view was
pessimistic, and sign-off's figure is the one that holds for the delivered
SDC, so the base is not rebuilt for it. The change waits for the next
rebuild of the base, where its repairs can be signed off with it.

Commands
--------

Each session ran with one to four threads and used at most 2 GB::

  REPORT_DB=closure/6_final.odb REPORT_SPEF=closure/6_final.spef REPORT_CORNER=FF \
    openroad -threads 4 -no_init -no_splash -exit scripts/report_timing.tcl
  REPORT_DB=eco/6_final.odb REPORT_SPEF=eco/6_final.spef REPORT_CORNER=FF \
    openroad -threads 4 -no_init -no_splash -exit scripts/report_timing.tcl

Both ran before and after the fix, each followed by
``report_checks -from req_addr[22] -to u_intake.g_skid[0].word[104]$_DFF_P_/D
-path_delay min -format full_clock_expanded``. The closure view ran through
ORFS's ``make run`` with a script that loads the design as the stage does
(``load_design 5_route.odb 5_route.sdc``, then ``read_spef -corner`` for
slow and fast) or in the proposed order. It timed ``base/5_route``,
``closure/5_route`` and ``closure/6_final``, with the same path report at
the fast corner and the endpoints under the stage's margins.

Not run
-------

The patched ``eco/closure.tcl`` and ``eco/hold_swaps.tcl`` were not run
themselves, and neither the closure stage nor sign-off was run again. The
effect on the repairs rests on the endpoint counts above, not on a repair
run. The closure view was not timed on the ECO database.
