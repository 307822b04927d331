Sign-off 4: the release run repeated
====================================

``make signoff RELEASE=1 THREADS=7`` ran unattended from a clean checkout of
``077c54a`` (tag ``v1.0.1``) in a build folder of its own, from 21:23 to 00:42. That
commit differs from ``v1.0`` (record ``signoff_3``) only in documents, pictures and
``runs/signoff.csv``, which holds the final revision's bench figures since. The run
laid out both levels of both revisions side by side, ran ``signoff run --release``
on the four configurations, bank before top in each revision, and ran every check
of our own. ``make handoff`` followed. The lock check had its reference in this
checkout and passed in all four runs.

Verdicts
--------

::

  SIGNOFF PASS rac_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rac_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-final: 31 passed; not applicable: antenna, rebuilt, faults

So both revisions are signed off under the release bars, from one run of one
clean checkout.

Figures
-------

Every routed DEF came out byte-identical to the release run of ``v1.0``, and every
figure of ``signoff_3`` stands (setup at SS +56.8, +4.7, +70.6 and +34.7 ps; hold
at FF +9.7, +9.3, +8.0 and +6.8 ps, for the base bank, base top, final bank and
final top). The final top's record check passed on the bench figures recorded
after ``signoff_3``::

  rac_top-final: setup_slack_ns 0.03465, hold_slack_ns 0.006803, port_skew_ns 0.0182,
  ir_drop_pct 2.153, power_mw 371.908, synth_cells 38573, placed_cells 76494

Own checks
----------

================================  =====================================  =====================================
check                             base                                   final
================================  =====================================  =====================================
floorplan and scan, routed        pass, both levels                      pass, both levels
flat timing, func and shift       pass                                   pass
port skew, SS                     **fail**: sides 72.0 ps, mean 45.1 ps  pass: sides 28.7 ps, mean 23.8 ps
port skew, FF                     not run, make stopped at SS            pass: sides 21.8 ps, mean 18.8 ps
router markers                    pass, 1,770 notch contacts             pass, 1,770 notch contacts
scan shift, every chain           pass                                   pass
four-state run after reset        pass                                   pass
way-choice path, SS               +227.1 ps                              +243.7 ps
supply feeds                      written, equal to the committed ones   equal to the base revision's
bad inputs                        every case failed as expected          every case failed as expected
================================  =====================================  =====================================

``make signoff`` therefore ended with exit code 2, on the base top's port skew
alone. Record ``port_skew_3`` adds the step that closes it; that step came after
this run and is not in ``v1.0.1``.
