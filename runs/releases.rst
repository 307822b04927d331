Releases: the releases and their runs
=====================================

A release is judged by one release run: ``make signoff RELEASE=1 THREADS=7``,
unattended, from a clean checkout in a build folder of its own. It lays out both
levels of both revisions side by side, runs ``signoff run --release`` on the four
configurations and every check of our own, and ``make handoff`` follows.

=======  ===========  ==============  ==============================================
release  commit       release run     result
=======  ===========  ==============  ==============================================
v1.0     ``a344cc4``  ``signoff_3``   three configurations pass, the final top fails
                                      the record check, our port skew check fails on
                                      the base top
v1.0.1   ``077c54a``  ``signoff_4``   all four pass, our port skew check fails on the
                                      base top
none     ``d8cbf99``  ``signoff_5``   three pass, the base top fails the record check
                                      on wire length alone, every check of our own
                                      passes
v1.0.2   ``e58d540``  ``signoff_6``   all four pass, every check of our own passes
none     ``5f18325``  ``signoff_7``   release 1.1: none passes, the banks fail the
                                      record check and the tops follow them
none     ``44af95e``  ``signoff_8``   release 1.1 with the diagnostic repair: all
                                      four pass, our floorplan check fails on the
                                      routed final bank's utilization
none     ``6db1299``  ``signoff_9``   release 1.1 with all sixteen final tests
                                      counted: all four pass, our floorplan check
                                      fails on the routed final bank's utilization
none     ``c5f0281``  ``signoff_10``  release 1.1 with the diagnostic hold: all four
                                      pass, our bad-input check expects a part of
                                      the diag run that its new case no longer
                                      reaches
1.1      ``cb9d91b``  ``signoff_11``  all four pass, every check of our own passes
=======  ===========  ==============  ==============================================

Before the first release
------------------------

The first full sign-off of both levels (record ``signoff_1``) left the top with hold,
IR, structure, gate-level and level misses. Record ``closure_1`` took each class to
its cause, and the closing run from a clean checkout of ``d83f18a`` (record
``signoff_2``) left the top's static IR drop over its share. We derived the top's
grid and bumps again (record ``top_ir_1``) and widened the banks' M5 supply straps
to 0.312 um (record ``top_ir_2``), after which the top met its share.

v1.0
----

The release run of ``a344cc4`` (record ``signoff_3``) passed both banks and the base
top under the release bars. The final top failed the record check alone, because
the run that had recorded its layout figures left the bench out. Its bench figures
were recorded on the release build afterwards.

Our own port skew check failed on the base top, with the two sides of ``u_bank0``'s
ports 72.0 ps apart at SS against 50 ps. Record ``port_skew_2`` had traced this to
the flow, which balances the banks' clock pins and the top's tree on the
placement's estimate, while the routed layout drifts from it.

v1.0.1
------

``077c54a`` differs from ``v1.0`` in documents, pictures and recorded figures alone.
Its release run (record ``signoff_4``) gave the layouts of ``v1.0`` byte for byte
and SIGNOFF PASS at all four configurations. Our port skew check failed on the base
top as before, so ``make signoff`` ended with exit code 2.

The base top's port skew
------------------------

On the routed base top of the release run, three bank clock pins on long tree wires
came out 20 to 25 ps later than on the placement's estimate and the fourth 20 ps
earlier, while the top's registers came out 18 ps earlier. The top's registers on
one bank's ports also spread over some 50 ps, with the lookup registers before the
mean and the fill registers after it (record ``port_skew_3``).

``c071f90`` added a step to the routed repair stage that aims each bank's pin again
on the router's extraction, at the middle of the means of the top's register groups
on its ports. It tries feeding each buffer of the pin's own chain from another tree
net and other buffer sizes, routes and extracts each try, takes it back, and keeps
the best, worst bank first. On the release run's base top it brought the pins from
+29 to +35 ps off that aim to within 13 ps, and our check from 72.0 to 46.2 ps. It
also brought the clock of the hub's fill slot registers 4.8 ps earlier, and
sign-off then missed setup on a fill data input by 0.13 ps. ``64cccd9`` left the
step out.

Record ``port_budget_reference`` found why the router had read those fill inputs 19
to 23 ps better than sign-off. Every stage after the clock tree chose the port
budgets' reference register before any wire had parasitics, 12 ps before the routed
mean. ``451a1a9`` reads the SDC again on each stage's own wires. In a working build
the routed pins then came out within 13.2 ps of their aims, the step found no edit
that gained, and our port skew check passed on both tops. The same record found
that a stage restarted on a saved database gives another legal layout than a clean
run.

The release run of d8cbf99
--------------------------

``d8cbf99`` differs from ``451a1a9`` in a comment. Its release run (record
``signoff_5``) passed every check of our own on both revisions, with 35.1 ps between
the sides of a bank port at SS on the base top, and passed sign-off at three
configurations. The base top failed the record check alone, on a wire length 2.1%
under the figure recorded for ``v1.0.1``'s layout, because the change had been
judged on a working build whose sessions opened at global route. The figures of all
four configurations were then recorded from that run's build (``a13a947``), and a
second sign-off of the same base top layouts, from ``c6be836``, passed 30 checks with
the record among them.

v1.0.2
------

``e58d540`` holds the flow, constraints and configurations of ``d8cbf99`` and the
figures recorded from its layouts. Its release run (record ``signoff_6``) ended
with exit code 0. Every configuration gave SIGNOFF PASS under the release bars,
every check of our own passed, and the layouts equal those of ``d8cbf99``'s release
run byte for byte.

After v1.0.2
------------

The commits after ``v1.0.2`` change no layout.

- Record ``restart_point`` traced the state that a layout session carries to global
  placement. A layout whose first stale stage comes later now restarts at global
  placement (``7dbbbe7``). Its clean layouts of all four configurations equal
  ``v1.0.2``'s byte for byte, and so do the restarts at later stages.
- ``make signoff`` proves the routed bank equal to its RTL (``b59fb91``), and ``make
  handoff`` reads every level's views back against its netlist (``a220a07``).
  Neither was part of ``v1.0.2``'s release run. The proof passed on a working build
  whose banks equal that run's, and the read-back on that run's own views (record
  ``signoff_6``).

Not run
-------

The protocol models are outside ``make signoff`` and were not part of any release
run. After ``v1.0.2`` the one release run recorded is that of release 1.1, below.

Release 1.1, not yet released
-----------------------------

The release run of ``5f18325`` (record ``signoff_7``) laid out release 1.1, with clock
gating throughout, the planned clock trunk and the spare cells, and passed every
sign-off check at all four configurations but the record check, whose figures were
those of ``v1.0.2``, and at the tops the levels check that follows the banks'
verdict. The figures were then recorded (``4595d62``), and the aims that it missed
stand in ``signoff/pending``.

The release runs of ``44af95e`` (record ``signoff_8``, with the bank's diagnostic
repair) and of ``6db1299`` (record ``signoff_9``, which also runs all sixteen tests of
the final bench among its counted runs) gave SIGNOFF PASS at all four
configurations, with the same layouts. In both, our floorplan check failed on the
routed final bank's utilization (60.8% against 46 to 60%), so ``make signoff`` ended
with exit code 2 and the release is not named.

The diagnostic copies of that repair had put the bank over its utilization. The
mend holds the traffic of the addressed set from a command's first lane to its
last instead (``d3cc4bd``, record ``diag_hold_1``). Its first release-style run
passed every check of our own and every sign-off check but the banks' record check,
against the figures of the layouts with the copies. With the new figures recorded
(``c5f0281``), the release run of ``c5f0281`` (record ``signoff_10``) gave SIGNOFF PASS at
all four configurations under the release bars. Every check of our own passed but
``make sim-bad-inputs``, whose expectation for the new bad input
``bank_diag_unheld`` named the check write of the diag run; the run of that bad
input stopped at the testbench's 12 errors before it. ``make signoff`` ended with
exit code 2 and ``make handoff`` with 0. The expectation now names the parts that
the bad input reaches and passed on the same build, and the release waits for a
release run of a commit with it. The aims that release 1.1 misses stand in
``signoff/pending``.

The layouts of ``d3cc4bd`` had left the bank's clock trees some 20 ps later than
before the diagnostic repair and the base top over its 420 ps. The tree builder's
leaf clusters are now bounded at both levels (``8661bfc``), sign-off's goals hold
the clock latency and the bank's cells' power and ``make hold-cells`` the delay
cells at release 1.1's figures before that repair (``30f36a2``), and the new
figures are recorded (record ``clock_tree_2``). The release run of ``cb9d91b``
(record ``signoff_11``) gave SIGNOFF PASS at all four configurations under the
release bars, every check of our own passed, ``make signoff`` and ``make handoff``
ended with exit code 0, and release 1.1 is that commit. The aims that it misses
stand in ``signoff/pending``.
