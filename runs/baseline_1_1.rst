Baseline of release 1.1: the v1.0.2 layouts
===========================================

Release 1.1 is to take back power and area from the clock trees and from hold
repair, and to add clock gating. This record measures the routed layouts of
``v1.0.2`` at both levels of both revisions, so that every later figure of the
release can be set against the same layouts, read by the same scripts.

The layouts are a clean rebuild of both revisions from ``0d13348``, in a build
folder of their own. The flow of that commit differs from the release run's
(``e58d540``, record ``signoff_6``) in the restart point alone, which a clean run
does not reach. Cell counts, cell areas, delay cells and power of the rebuild equal
the figures of the release run. Every figure below comes from the runs of this
record on copies of the rebuild's files, unless a row names another record.

Runs
----

The power figures come from the sign-off command's power check, run from this
branch's checkout with ``build`` pointing at the copies. The top counts each bank
copy with the power of the bank's own run, which it finds by the bank's GDS among
the inputs of that run's report. The power check alone does not read the GDS, so
each bank ran its LVS check beside its power (``--only power,lvs``), and the top
ran power alone after it. All at ``-j 4``, one at a time:

===============================  ==========  =====
run                              checks      time
===============================  ==========  =====
``signoff/rac_bank.toml``        power       220 s
``signoff/rac_bank.toml``        power, lvs  265 s
``signoff/rac_bank_final.toml``  power, lvs  353 s
``signoff/rac_top.toml``         power       534 s
``signoff/rac_top_final.toml``   power       434 s
===============================  ==========  =====

The second run of the base bank replaced its first, and the base top read it::

  PASS  power        4 of 4 items passed, 531 s
        note: each rac_bank counts with the 71.03 mW of its own run
  figures: power_mw=366.24

The four totals equal those that ``runs/signoff.csv`` holds for the release run
(71.0258, 366.24, 72.1448 and 371.898 mW).

Our own figures come from new scripts that the layout tool runs on a level's
routed database and SPEF, one corner a session, reading the wires, then the SDC,
then the wires again, as sign-off does. Each fails on a file it cannot read, a
SPEF that leaves loaded nets without wires, or a report line it cannot parse.

- ``make clock-report`` (``scripts/clock_report.tcl``) gives the clock latency,
  the tree and the clock gates at SS and FF, in 15 s a revision.
- ``make hold-cells`` (``scripts/hold_cells.tcl``) sorts every delay cell at FF,
  in 8 s a revision.
- ``make cell-report-routed`` gives cells, flavours and area from the routed
  netlists and the LEF sizes, in 3 s.
- ``make port-skew``, the existing flat check, ran for the cross-check of the
  banks' latency below, in 25 s (base) and 29 s (final).
- ``make route-markers`` read each top's router markers for the run table: 1,770,
  every one a notch contact, in both revisions.
- ``make test-clock-report`` runs the clock report on a SPEF of one bank net
  (``tests/cases/clock_report_short_spef``), which must fail::

    failed as expected: FAULT: 25520 loaded nets have no parasitics in tests/cases/clock_report_short_spef/rac_bank.spef

Each target takes ``REVISION=final`` like the other own checks.

Power
-----

Power is sign-off's, on the bench's workload run (``test=workload``, 14,755 ns in
the base revision and 19,825 ns in the final one) at the typical corner in
functional mode. The clock group holds every cell that drives a clock net, which is
the tree buffers and the clock gates. The cells' share is the level's power less
its macros', the SRAMs and, at the top, the four banks.

====================  ==========  =========  ===========  ==========
mW                    bank, base  top, base  bank, final  top, final
====================  ==========  =========  ===========  ==========
power                 71.03       366.24     72.14        371.90
clock tree and gates  1.44        5.67       1.66         5.93
registers             2.77        10.85      3.30         11.22
combinational         1.41        6.22       1.67         6.82
macros                65.41       343.50     65.52        347.93
cells' share          5.61        22.74      6.63         23.97
====================  ==========  =========  ===========  ==========

The top's macros are its five SRAMs and the four banks at their own runs' power.
Over the whole block, the top's cells and four banks' cells take 45.2 mW in the
base revision and 50.5 mW in the final one, and the clock trees and gates 11.4 and
12.6 mW of it.

Register groups
---------------

Every register group of ``v1.0.2`` that loads under one enable, with its width,
its enable and whether a clock gate or a recirculating multiplexer holds it, is
listed in record ``clock_gating`` (column "today"). In ``v1.0.2`` gates held 3,294
of the bank's 4,873 registers and 5,519 of the top's 11,514, and the rest of the
groups recirculated through a multiplexer, among them the hub's slots, wait
entries and buffers and the stages of the response path.

Clock latency
-------------

Latency runs from the clock edge at the port to the clock pin, midway between the
early and the late arrival, as the port budgets count it. Levels count the cells
on the way from the port, clock gates included.

===============================  =====================  =====================  =====================  =====================
clk, ps: least / mean / largest  bank, base             top, base              bank, final            top, final
===============================  =====================  =====================  =====================  =====================
registers, SS                    292.3 / 305.1 / 316.5  549.6 / 573.7 / 607.6  264.5 / 281.2 / 294.5  598.1 / 619.2 / 666.8
registers, FF                    167.8 / 176.7 / 185.6  322.6 / 342.9 / 364.6  155.0 / 164.8 / 173.5  362.3 / 375.8 / 406.0
SRAMs, SS                        262.5 / 272.8 / 290.6  525.9 / 535.8 / 546.0  142.4 / 221.5 / 257.4  551.4 / 572.2 / 581.6
SRAMs, FF                        151.0 / 159.5 / 168.3  311.2 / 332.6 / 347.1  86.1 / 132.5 / 151.8   343.9 / 358.7 / 363.5
bank clock pins, SS                                     283.7 / 288.3 / 291.2                         342.9 / 352.5 / 359.8
bank clock pins, FF                                     172.5 / 178.5 / 184.0                         215.5 / 222.0 / 225.4
levels, registers                9 / 9.77 / 10          15 / 15.82 / 17        9 / 9.68 / 10          15 / 16.54 / 17
levels, SRAMs                    8 / 8 / 8              13 / 13.6 / 14         5 / 7.33 / 8           14 / 14.4 / 15
levels, bank clock pins                                 8                                             9
===============================  =====================  =====================  =====================  =====================

At the top, ``apb_clk`` reaches its 88 registers at 167.9 to 170.0 ps at SS and
100.1 to 101.4 ps at FF in the base revision, and at 153.1 to 155.7 ps and 88.8 to
91.7 ps in the final one, through 5 and 4 levels.

Through the top, each bank's registers lie the bank's own latency behind its clock
pin. We add the bank's register latency from its own report at the same corner to
the arrival at each bank's pin. The bank's own session drives its clock port
through the SDC's driving cell, not through the top's tree, so the sums are near
the flat figures but not equal to them (flat check below).

==========================  =====================  =====================  =====================  =====================
ps: least / mean / largest  base, SS               base, FF               final, SS              final, FF
==========================  =====================  =====================  =====================  =====================
``u_bank0``                 576.0 / 588.8 / 600.2  340.3 / 349.2 / 358.1  615.7 / 632.4 / 645.7  377.8 / 387.6 / 396.3
``u_bank1``                 579.7 / 592.5 / 603.9  341.8 / 350.7 / 359.6  624.3 / 641.0 / 654.3  380.4 / 390.2 / 398.9
``u_bank2``                 583.5 / 596.3 / 607.7  351.8 / 360.7 / 369.6  620.8 / 637.5 / 650.8  379.3 / 389.1 / 397.8
``u_bank3``                 583.2 / 596.0 / 607.4  351.2 / 360.1 / 369.0  607.4 / 624.1 / 637.4  370.5 / 380.3 / 389.0
==========================  =====================  =====================  =====================  =====================

The flat session of both routed levels, which the port skew check runs (``make
port-skew``), gives the mean over every ``clk`` register of the block: 582.3 ps at
SS and 349.0 ps at FF over 30,918 registers in the base revision, and 625.6 and
381.6 ps over 32,138 in the final one. With the top's own registers at the means
of its own session, the banks' registers then average 587.3 and 352.6 ps flat
(base) and 629.1 and 384.8 ps (final). The sums read them 6.1 and 2.6 ps later
(base) and 4.6 and 2.0 ps later (final). The check itself passed at both corners
of both revisions, with the figures of record ``signoff_6``::

  PORT SKEW func SS: worst side-to-side skew 35.1 ps, worst register off the mean 28.8 ps: PASS
  PORT SKEW func FF: worst side-to-side skew 33.6 ps, worst register off the mean 21.4 ps: PASS

Clock trees and gates
---------------------

The tree is every buffer and inverter between a clock port and its sinks. No
inverter is found in any tree.

=======================  =============  =============  =============  =============
                         bank, base     top, base      bank, final    top, final
=======================  =============  =============  =============  =============
tree cells, ``clk``      371            826            320            672
``BUFx12_ASAP7_75t_L``   45             167            88             315
``BUFx8_ASAP7_75t_L``    253            524            203            275
``BUFx6f_ASAP7_75t_L``   0              3              0              2
``BUFx4_ASAP7_75t_L``    73             132            29             80
tree area, ``clk``       62.21 um2      144.55 um2     59.01 um2      130.05 um2
tree cells, ``apb_clk``                 14 (2.68 um2)                 12 (1.92 um2)
clock gates              31             39             32             39
registers behind a gate  3,294 (67.6%)  5,519 (48.3%)  3,354 (64.8%)  5,519 (48.3%)
registers on ``clk``     4,873          11,426         5,178          11,426
=======================  =============  =============  =============  =============

Over the whole block the trees hold 2,324 cells in the base revision and 1,964 in
the final one, the top's and four banks'. No ``apb_clk`` register is behind a gate.

Hold cells
----------

Every delay cell (``HB*``) is counted, whatever step put it there, with the
buffers that hold repair names ``hold*``. Each cell takes the class of the worst
hold path through its output at FF in functional mode, by what captures it and
what launches it. A cell on the scan enable or on a reset, which that mode does not
time, is known by the cells at the ends of its chain and counted under other.

===================================  ==========  ==========  ===========  ===========
delay cells (buffers named hold*)    bank, base  top, base   bank, final  top, final
===================================  ==========  ==========  ===========  ===========
inputs to registers of the level     1,812       3,835 (28)  1,436        3,003 (15)
registers to SRAM inputs             396 (5)     131 (38)    17           123 (75)
registers to scan inputs             249         680 (1)     180          580
registers to registers of the level  207         2,910 (20)  246          1,933 (13)
top registers to bank inputs                     595                      500
bank outputs to top registers                    392                      401
SRAM outputs to registers            11          29          15           26
registers to outputs of the level    13          322         1            247
other                                19          49          6            53
total                                2,707 (5)   8,943 (87)  1,901        6,866 (103)
area of all                          163.47 um2  604.40 um2  110.97 um2   457.97 um2
===================================  ==========  ==========  ===========  ===========

So the block holds 4 x 2,707 + 8,943 = 19,771 delay cells in the base revision and
4 x 1,901 + 6,866 = 14,470 in the final one, as record ``port_budget_reference``
counted for the release run.

The inputs lead at both levels. In the bank, ``fl_data`` alone takes 1,380 of the
1,812 (1,186 of 1,436 in the final revision), and at the top ``fill_data`` takes
3,179 of 3,835 (2,237 of 3,003). The trees from the 512 ``fill_data`` ports to
the first cell of another kind hold 3,420 buffers and delay cells in the base
revision and 2,448 in the final one, 3,179 and 2,237 of them delay cells.

Not every delay cell carries a name of hold repair. The first repair buffers
every port with the smallest buffer that is let in, which is a delay cell, and at
the top some 2,000 delay cells carry the names of the slew, wire-length and setup
repairs (``load_slew*``, ``max_length*``, ``rebuffer*``). We did not trace which
step chose their master.

======================================  ==========  =========  ===========  ==========
delay cells by name                     bank, base  top, base  bank, final  top, final
======================================  ==========  =========  ===========  ==========
hold repair (``hold*``)                 1,956       6,296      1,169        4,340
port buffers (``input*``, ``output*``)  683         442        682          470
other repair                            68          2,205      50           2,056
======================================  ==========  =========  ===========  ==========

Cells and area
--------------

From the routed netlists (``make cell-report-routed``), which leave out taps,
fill and decaps. The timing is that of sign-off in the release run, from record
``signoff_6``.

==========================  ==================  ===================  ==================  ===================
                            bank, base          top, base            bank, final         top, final
==========================  ==================  ===================  ==================  ===================
standard cells              23,961              76,222               24,721              78,527
flip-flops and latches      4,873               11,514               5,178               11,514
LVT / RVT / SLVT            23.5 / 75.5 / 1.0%  27.2 / 60.7 / 12.2%  23.5 / 76.1 / 0.4%  29.9 / 54.9 / 15.2%
standard cell area          3,653.34 um2        10,323.65 um2        3,853.00 um2        10,411.67 um2
SRAM area                   7,876.26 um2        7,022.40 um2         7,876.26 um2        7,022.40 um2
setup at SS, ``signoff_6``  +54.3 ps            +36.8 ps             +69.2 ps            +34.0 ps
hold at FF, ``signoff_6``   +9.8 ps             +8.0 ps              +8.5 ps             +7.6 ps
==========================  ==================  ===================  ==================  ===================

The layout flow's own reading of the rebuild, at its final stage, is 0 ps of
worst setup slack at every level and a worst hold slack of +10.0 and +7.9 ps
(base bank and top) and +9.0 and +7.1 ps (final).

Not run
-------

- No timing, IR, DRC or other check of sign-off ran here but power and the banks'
  LVS. The slack figures above are the release run's.
- Power is at the typical corner only, as sign-off measures it, and leaves out
  glitches. The SRAMs count with their Liberty figures alone.
- Latency was read at SS and FF, not at the typical corner at which power is
  measured. The latency of each bank's registers through the top is a sum, whose
  mean over the four banks lies 2.0 to 6.1 ps above the flat session's. No flat
  figure was taken bank by bank.
- Hold cells were sorted in functional mode only. The shift mode's paths were not
  read, and the cells on the scan enable are counted under other.
- The scripts run on routed layouts only, so CI, which stops at placement, does
  not run them or ``make test-clock-report``. They are not part of ``make
  signoff``.
- The times above are wall times on a machine that ran other layouts and checks
  beside them.
