Port skew 2: the two sides of a bank port
==========================================

``make port-skew`` holds every register on a bank port path within 50 ps of the
mean clock arrival of all registers, and holds the two sides of each port group
to the same figure (the mean of the bank's registers against the mean of the top's).
The final revision's top, laid out by the committed flow against the final bank
(``make REVISION=final route-top``), passed the first reading and failed the
second at SS::

  PORT SKEW func SS: worst side-to-side skew 56.9 ps, worst register off the mean 41.6 ps: FAIL
  failing: u_bank0 fl_valid on clk; u_bank0 rd_ready on clk; u_bank0 scan_out on clk; u_bank2 fl_valid on clk

The sign-off command's own check of the registers on port paths, level by level,
is not affected.

Cause
-----

The tree step aims each bank's clock pin so that the bank's registers meet the
top's mean on the placement's estimate (*Remote access cache: implementation plan*,
Clock tree). We compared the two sides of every port group in four routed tops
(``scripts/port_skew.tcl`` reports, SS):

==========================================  =========  =========  ==========  ==========
layout                                      top side   bank side  bank late,  bank early,
                                            mean, ps   mean, ps   worst, ps   worst, ps
==========================================  =========  =========  ==========  ==========
base, closing run (record ``signoff_2``)    579.4      593.1      38.1        25.1
base, working build of the same scripts     557.5      578.8      53.3        17.3
final, committed flow                       586.8      599.8      56.9        20.3
final, banks aimed 15 ps earlier (trial)    566.6      559.8      27.6        54.3
==========================================  =========  =========  ==========  ==========

Two terms add up. The banks' registers came out 13 to 21 ps behind the top's port
registers once routed, and the pins missed their aim by up to 17 ps in the tree
step's own estimate. The top's own port registers spread over about 40 ps: the
hub's fill valid flops sat 37 ps before the mean and the diagnostic write data
flops 34 ps after it. A shift of the banks alone moves the worst group from one
end of that spread to the other, as the trial shows: aimed 15 ps earlier, the
banks cleared ``fl_valid`` and failed ``dg_wdata`` and ``rst_n`` of ``u_bank1``
by 54.3 ps. The trial was not kept.

A pass that moved early top port registers onto a buffer of their own was also
tried in the tree step. On the placement's estimate it found no register more
than 20 ps before the mean (the fill valid flops read 10.8 ps early there, and
22 ps after routing), so it changed nothing, and it was not kept.

A third pass, tried in the tree step and not kept, fed each clock gate from the
tree net that would bring its registers onto the mean. On the placement's
estimate no gate's registers lay more than 10 ps from the mean, so it changed
nothing. On a routed base top of the same flow, in the working build, the gates'
registers lay from 21 ps before to 45 ps after the mean, and the free ones 7.5 ps
before it, so the drift comes after the tree step.

Release run
-----------

The release run laid out both tops again, with the banks' wider supply straps and
the committed flow (record ``signoff_3``):

======================  ========================  ======================  =========
top                     sides, SS                 register to mean, SS    verdict
======================  ========================  ======================  =========
base revision           72.0 ps (``u_bank0``)     45.1 ps                 fail
final revision          28.7 ps                   23.8 ps                 pass
======================  ========================  ======================  =========

Open
----

The side-to-side reading fails on the base revision's top by 22.0 ps, and the
register-to-mean reading passes on both with 4.9 ps to spare or more. Closing it
needs the banks' clock pins and the top's port registers balanced after routing,
which the flow does not do. The sign-off command's own port skew check passed at
both tops (44.0 and 18.2 ps).
