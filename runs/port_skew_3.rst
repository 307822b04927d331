Port skew 3: the banks' clock pins aimed on the routed layout
=============================================================

The release run of ``v1.0`` (record ``signoff_3``) failed our own port skew check on
the base revision's top: the two sides of ``u_bank0``'s ports lay 72.0 ps apart at
SS, against 50 ps, while every port register lay within 45.1 ps of the mean
(record ``port_skew_2``). This record finds where the routed layout leaves the
placement's estimate, and adds a step to the routed repair stage that aims the
banks' clock pins again on the router's extraction.

Where the estimate and the routed layout part
---------------------------------------------

We read the release run's routed base top with its own SPEF and with the
placement's estimate, in the layout tool, at SS (arrivals in ps):

==================================  ==========  ==========  ==========  ==========
                                    ``u_bank0``  ``u_bank1``  ``u_bank2``  ``u_bank3``
==================================  ==========  ==========  ==========  ==========
clock pin, placement's estimate     315.6       316.7       316.9       314.4
clock pin, routed                   337.2       333.8       341.2       294.3
bank's registers, flat, routed      635.8       632.7       640.3       592.9
==================================  ==========  ==========  ==========  ==========

The mean of the top's own registers was 610.2 ps on the estimate and 592.2 ps
routed. The bank's registers lie 298 ps behind its pin in the flat reading, and
the bank's timing view gives 295.3 ps, so the view is right; the pins are not.
Three pins hang on long tree wires: ``u_bank2``'s feed, a BUFx4 leaf that serves the
pin alone, reads 251.7 ps at its input routed against 239.0 on the estimate, and its
output 305.9 against 285.4. The short leaf nets of the registers came out faster
than estimated, the long feeds of the banks slower, so three banks' registers lay
37 to 48 ps behind the top's mean.

The top's own registers on a bank's ports are not at the top's mean either. Read
through the timer's fan-in and fan-out, by port, they spread over some 50 ps on one
bank: ``u_bank1``'s lookup registers sit at about 579 ps and its fill registers at
about 624 ps. So no single aim at the mean can hold the two sides of every port
together; the best a bank can do is sit at the middle of that spread.

The step
--------

``flow/eco.tcl`` now starts with the step *bank clock pins on the routed layout*,
ahead of the routed repair:

- The layout is timed on the router's extraction. Each bank's registers are aimed
  at the middle of the range of the means of the top's register groups on its ports
  (a group is the registers on the bits of one port), which puts its clock pin that
  aim less the bank's mean latency (the view's figure).
- A pin is fed by a chain of buffers that serve it alone. The edits tried are
  feeding a buffer of that chain from another tree net within 160 um (the three
  whose arrival fits best, and, for a late pin, the net above the buffer's own feed,
  which passes one buffer by) and another size for a buffer of it (the buffer at the
  pin stays strong).
- Each try is placed, routed and extracted, then taken back. The one that brings
  its bank nearest its aim stays, worst bank first, if no other bank ends more than
  2 ps farther off (beyond the 6 ps tolerance) and no other tree buffer's output
  moves by more than 6 ps, for up to three rounds.
- The routed repair then mends setup and hold as before.

The layout tool's own commands for the tries (placing, routing and timing an edit,
and taking a try back) stand in ``tools/pnr_edits.tcl``, with the routed repair and
the extraction the stages call. The first trials taught three things, each kept in
the step: an aim at the top's mean left ``u_bank1``'s ``rd_valid`` port 47.5 ps
apart, because the top registers there sit 24 ps after that mean; a feed high up
the tree slows that net's own registers too (other tree buffers moved up to 36 ps
in one try), hence the bound on the tree; and counting the sum of all banks'
errors let one bank's try win by what it did to the others.

Figures
-------

The step ran on the release run's routed base top (the same database as the flow's
detailed-route stage in a working build of this change, whose bank came out
byte-identical to the release's). Pins off their aim at SS, in ps:

===============================  ==========  ==========  ==========  ==========
                                 ``u_bank0``  ``u_bank1``  ``u_bank2``  ``u_bank3``
===============================  ==========  ==========  ==========  ==========
aim for the bank's registers     603.5       603.2       601.4       601.4
routed, before the step          +29.0       +25.9       +35.1       -11.8
after the step                   -0.4        +13.1       -6.4        -2.4
===============================  ==========  ==========  ==========  ==========

Edits kept: ``u_bank2``'s pin buffer fed from ``clknet_4_1__f_clk`` (its BUFx4 leaf
passed by); ``u_bank0``'s leaf fed from the same net (one buffer passed by);
``u_bank1``'s pin buffer BUFx6f; ``u_bank3``'s leaf BUFx4. No edit within the bounds
gained on ``u_bank1`` in the second round: fed from ``clknet_4_1__f_clk`` it lands
36.9 ps early, and every other try was worse. A buffer added in series behind that
feed is the next edit to try; the step does not add buffers.

Our port skew check (``make port-skew``) on that layout:

=======================  ===============================  ===============================
                         release run (``signoff_3``)      with the step
=======================  ===============================  ===============================
SS, sides / off mean     72.0 / 45.1 ps, fail             46.3 / 33.9 ps, pass
FF, sides / off mean     not run                          37.8 / 31.0 ps, pass
=======================  ===============================  ===============================

The worst side at SS is now ``u_bank1``'s ``lk_key`` (top 578.7 ps, bank 624.9 ps),
which the 13 ps left on ``u_bank1``'s pin accounts for.

The flow with the step
----------------------

A working build of ``c071f90`` laid out both levels of both revisions with the
committed flow (``make route-top``, ``make REVISION=final route-top``). Both banks
came out byte-identical to the release run's. The base top's step took the same
four edits as above (12 minutes with the routed repair, at 8 threads); the final
top's pins were +5.1, -2.0, +13.4 and +0.2 ps off their aims, and one edit
(``u_bank2``'s pin buffer BUFx6f) brought ``u_bank2`` to +4.5 ps.

Our checks on those layouts, with the release run's figures beside them:

==========================================  ========================  ========================
check                                       base top                  final top
==========================================  ========================  ========================
port skew SS, sides / off the mean          46.2 / 33.9 ps (72.0 /    26.1 / 24.1 ps (28.7 /
                                            45.1)                     23.8)
port skew FF, sides / off the mean          37.8 / 31.0 ps (not run)  17.0 / 17.8 ps (21.8 /
                                                                      18.8)
flat timing, setup SS / hold FF             +2.4 / +9.5 ps (+4.7 /    +32.0 / +8.2 ps (+21.4 /
                                            +9.5)                     +8.2)
flat timing, shift mode, setup / hold       +194.2 / +9.5 ps          +151.0 / +8.2 ps
floorplan and scan, both levels             pass                      pass
router markers                              1,770, all notch          1,770, all notch
                                            contacts                  contacts
scan shift, every chain                     pass (2 and 9 chains)     pass (2 and 9 chains)
four-state run after reset                  pass                      pass
way-choice path, SS                         +227.1 ps                 +243.7 ps
supply feeds                                equal to the committed    equal to the base
                                            ones                      revision's
cells, routed top                           76,359 (76,364)           76,491 (76,494)
SLVT share, top                             14.3%                     12.5%
==========================================  ========================  ========================

The base top's flat setup slack fell from +4.7 to +2.4 ps. Its worst paths are the
same as in the release run, the fill data inputs into the hub's fill slots
(``fill_data[163]`` to ``u_hub.u_fill.g_slot[0].value[163]``), which no bank clock
pin times; we did not trace which of the step's moves or the repair's cells cost
the 2.3 ps.

Sign-off of the base top with the step
--------------------------------------

``signoff run signoff/rac_top.toml`` on that working build (not under the release
bars) failed setup by 0.13 ps::

  FAIL  slack        41 of 42 items passed, 1478 s
        fail setup/func/SS: -0.000131 ns (at least 0), fill_data[163] to u_hub.u_fill.g_slot[0].value[163]$_DFF_P_/D; 1 of 26642 endpoints miss, by 0.000131 ns in all

It had passed lock, size, structure, placement, design, equiv, grid, crossings,
rtl, macros, bench, electrical, parasitics, corners, lvs and coverage by then, and
was stopped there. The path is the one that binds the base top in the release runs
(+4.7 ps at sign-off there). The router's own report shows why: the capturing
register's clock came 4.8 ps earlier (580.05 ps before, 575.28 ps with the step),
with the same input delay reference (610.85 ps), so the router read the path at
+19.3 ps against +23.4 ps before. The fill slot registers hang below
``clknet_4_1__f_clk`` (through ``clkbuf_5_3_0_clk`` and a clock gate of the slot),
the tree net that the step took as the new feed of ``u_bank0``'s leaf and
``u_bank2``'s pin buffer. The edits changed that net's loads, and its branch came
out faster, within the 6 ps bound on tree buffers.

Two more tries on the base top, each laid out by the flow in the working build:

- The bound on tree buffers at 3 ps: the step kept smaller edits (pins +7.3,
  +19.2, +16.2 and -2.4 ps off their aims), our check failed at 52.4 ps between
  the sides at SS, and the router read the fill path at +18.9 ps.
- The bound at 6 ps with the routed repair asked to spend area on the worst paths
  once setup is met: the router read the fill path at +19.3 ps, flat timing +1.7 ps.
  The repair does not reach its 25 ps margin on those paths, so that option never
  acts on them.

The step is therefore left out of the flow (``bank_clock_routed_rounds`` 0, which
skips it): the top's layout is then as in ``v1.0.1``, and our port skew check fails
on the base top as in record ``signoff_4``. The fill input paths need more setup
margin at sign-off before the hub's tree can move at all; they are the paths whose
input delay reference and capturing register take opposite derates (*Remote access
cache: implementation plan*, Hold).

The final top of that working build, with the step (one edit, ``u_bank2``'s pin
buffer BUFx6f, no tree buffer moved), went through ``signoff run
signoff/rac_top_final.toml`` (not under the release bars) from 00:41. By 02:25 it
had passed 27 checks, slack among them (lock, size, structure, placement, design,
grid, frozen, equiv, crossings, parasitics, electrical, slack, corners, power,
macros, coverage, lvs, rtl, bench, ir, exceptions, clocks, constrained, sdc,
routing, gatesim, mutants); drc, goals and record had not ended when the session
closed, so that run has no verdict. The final top is not what the committed flow
builds, since the step is left out.
