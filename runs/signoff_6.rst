Sign-off 6: the release run of v1.0.2
=====================================

``make signoff RELEASE=1 THREADS=7`` ran unattended from a clean checkout of
``e58d540`` (release ``v1.0.2``) in a build folder of its own, from 08:30 to 11:25,
and ``make handoff`` followed (exit 0, 11:26). ``make signoff`` ended with exit code
0. The flow, constraints and configurations are those of ``d8cbf99`` (record
``signoff_5``), and ``runs/signoff.csv`` holds the figures recorded from that run's
layouts. The lock check had its reference in this checkout and passed in all four
runs.

Verdicts
--------

::

  SIGNOFF PASS rac_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rac_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-final: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the reports (base top, then final top)::

  PASS  record       19 of 19 items passed, 0 s
  PASS  slack        42 of 42 items passed, 1368 s
  PASS  ir           2 of 2 items passed, 4410 s
  PASS  drc          3 of 3 items passed, 7620 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  PASS  drc          3 of 3 items passed, 7779 s

The banks' runs ended at 09:08 and 09:11, the tops' at 11:15 and 11:21. Each top's
run read the bank GDS that its bank's run had judged (the same SHA-256 in both
reports).

Same layouts as the release run of d8cbf99
------------------------------------------

The routed DEF of every level of both revisions equals that of the release run of
``d8cbf99`` byte for byte, and so does each GDS once the date fields of its library
and structure records are set aside. Every figure in the four reports equals that
run's, but for the wall time of the RTL simulation. So the figures of record
``signoff_5`` stand for this run too (setup at SS +54.3 / +36.8 ps base and +69.2 /
+34.0 ps final, hold at FF +9.8 / +8.0 ps and +8.5 / +7.6 ps, top drop 2.15% /
1.73% and 2.25% / 1.76%, DRC 0).

Own checks
----------

================================  =====================================  =====================================
check                             base                                   final
================================  =====================================  =====================================
floorplan and scan, routed        pass, both levels (bank 55.1%)         pass, both levels (bank 58.0%)
flat timing, both modes, SS / FF  pass                                   pass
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

The checkout stayed clean: the base revision's supply feeds, written again from
the layouts, equalled the committed lists.

Routed bank against its RTL
---------------------------

Sign-off's comparison of the routed bank with its RTL passed, with a note that 66
of its 16,080 compare points (64 of 16,995 in the final revision) rest on 20,000
random cycles, all of them check bits (``d_check``). The top's comparison is a full
proof. The routed bank is now also proved by our own equivalence job (``make
equiv-bank-routed``, in ``make signoff`` from ``b59fb91``). It was not part of this
run, so it ran in a working build whose banks were laid out again from the
floorplan with the flow of ``b59fb91`` and equal this run's byte for byte: both revisions proved
equivalent, and the same job on a copy with one XOR turned into an XNOR found the
two different (``make test-equiv-bank``).

Hand-off views
--------------

The run's ``make handoff`` wrote the views and no check read them back. The check
that ``make handoff`` now ends with (``scripts/handoff_check.py``, added after the
run) was then run on this run's views: all four levels passed, with 1,296 bank and
1,593 top ports equal in the netlist, the LEF and the three Liberty views.
