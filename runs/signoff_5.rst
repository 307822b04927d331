Sign-off 5: the release run with the port budgets' reference chosen on the wires
================================================================================

``make signoff RELEASE=1 THREADS=7`` ran unattended from a clean checkout of
``d8cbf99`` in a build folder of its own, from 03:16 to 06:10, and ``make handoff``
followed (exit 0, 06:11). That commit differs from ``v1.0.1`` in the flow's reading
of the SDC: every stage after the clock tree, the views and our timing scripts
choose the port budgets' reference register on their own wires (record
``port_budget_reference``). The run laid out both levels of both revisions side by
side from the floorplan, ran ``signoff run --release`` on the four configurations,
bank before top in each revision, and ran every check of our own. The lock check
had its reference in this checkout and passed in all four runs.

Verdicts
--------

::

  SIGNOFF PASS rac_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL rac_top-base (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rac_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-final: 31 passed; not applicable: antenna, rebuilt, faults

The base top failed the record check alone, on one figure::

  FAIL  record       18 of 19 items passed, 0 s
        wire_length_um: 1.3924e+06, recorded as 1.4224e+06 (within 2.84e+04)

``runs/signoff.csv`` held the figures of ``v1.0.1``'s layouts, and the new top came
out with 2.1% less wire. We had judged the change on a working build whose
sessions opened at global route (record ``port_budget_reference``), where the
router's wire length moved by 0.8%; the clean run's layout is another one. So this
run does not sign off the base top. Every other check of it passed under the
release bars, drc, lvs, slack, clocks and ir among them.

Since the run, the figures of all four configurations are recorded again in
``runs/signoff.csv`` by ``signoff run ... --record --only`` on a copy of this run's
build (size, placement, routing, power, slack, constrained and exceptions for the
banks; placement, routing, slack, power and size for the tops, whose endpoint and
exception counts equal this run's). The routed layouts are this run's, byte for
byte, and so are the recorded figures.

The base top again, with its figures recorded
---------------------------------------------

``signoff run signoff/rac_top.toml --release -j 15`` then ran unattended from a
checkout of ``c6be836`` (the same flow, constraints and configurations as
``d8cbf99``, with the renewed ``runs/signoff.csv``) on the same copy of the release
run's build, from 07:09 to 08:13, with the bank's release-run report beside it::

  SIGNOFF PASS rac_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       19 of 19 items passed, 0 s

So the four configurations of the layouts of ``d8cbf99``'s clean run are signed off
under the release bars: three in the release run, the base top in this second run
of it, whose figures equal the release run's (setup +36.8 ps, hold +8.0 ps, drc 0).
One ``make signoff`` that gives all four at once is still to be run.

Figures
-------

====================================  ==================  ==================  ==================  ==================
figure                                bank, base          top, base           bank, final         top, final
====================================  ==================  ==================  ==================  ==================
setup at SS                           +54.3 ps            +36.8 ps            +69.2 ps            +34.0 ps
hold at FF                            +9.8 ps             +8.0 ps             +8.5 ps             +7.6 ps
skew at port registers (clocks)       12.5 ps             27.5 ps             16.5 ps             34.8 ps
static IR drop, VDD / VSS             0.25% / 0.24%       2.15% / 1.73%       0.25% / 0.24%       2.25% / 1.76%
power                                 71.0 mW             366.2 mW            72.1 mW             371.9 mW
cells, synthesis / routed             19,121 / 23,961     38,236 / 76,222     20,753 / 24,721     38,386 / 78,527
cell area, routed                     3,653.3 um2         10,323.6 um2        3,853.0 um2         10,411.7 um2
wire length                           212,533 um          1,392,381 um        222,636 um          1,410,816 um
DRC                                   0                   0                   0                   0
====================================  ==================  ==================  ==================  ==================

The top's worst setup path is no longer a fill data input: it runs from
``u_bank0``'s ``rd_valid`` to ``u_rsp_path.g_quarter[0].u_merge0.in_ready[1]``. The
fill data inputs' worst setup at SS is +59.6 ps (+4.7 ps in ``v1.0.1``). The final
top's drop on VDD, 2.25%, leaves 0.25 points under the limit, at the clock buffer of
the region table's macro. The top's netlist from synthesis has 38,236 cells where
``v1.0.1``'s had 38,490, because the top is synthesized against the bank's views,
which changed with the bank's layout.

Own checks
----------

================================  =====================================  =====================================
check                             base                                   final
================================  =====================================  =====================================
floorplan and scan, routed        pass, both levels (bank 55.1%)         pass, both levels (bank 58.0%)
flat timing, func SS / FF         pass: setup +38.5 ps, hold +7.9 ps     pass: setup +26.8 ps, hold +7.1 ps
flat timing, shift SS / FF        pass: setup +99.3 ps, hold +7.9 ps     pass: setup +84.9 ps, hold +7.1 ps
port skew, SS                     pass: sides 35.1 ps, mean 28.8 ps      pass: sides 37.7 ps, mean 41.2 ps
port skew, FF                     pass: sides 33.6 ps, mean 21.4 ps      pass: sides 20.2 ps, mean 24.4 ps
router markers                    pass, 1,770 notch contacts             pass, 1,770 notch contacts
scan shift, every chain           pass (2 and 9 chains)                  pass (2 and 9 chains)
four-state run after reset        pass                                   pass
way-choice path, SS               +217.6 ps                              +243.3 ps
SLVT share, bank / top            1.0% / 12.2%                           0.4% / 15.2%
supply feeds                      written, equal to the committed ones   equal to the base revision's
bad inputs                        every case failed as expected          every case failed as expected
================================  =====================================  =====================================

Every check of our own passed on both revisions. ``make signoff`` ended with exit
code 2, on the base top's record check alone. The utilization in the first row is
the floorplan check's on the routed bank; the placed bank's figures (52.1% and
55.8%) are unchanged, since the stages up to the clock tree are.
