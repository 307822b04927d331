Sign-off 10: the release run of release 1.1 with the diagnostic hold
====================================================================

``make signoff RELEASE=1 THREADS=7`` ran unattended from a clean checkout of
``c5f0281`` in a build folder of its own, from 22:21, with the lock beside the
checkout, and ``make handoff`` followed. The commit adds to the last release run's
(record ``signoff_9``) the bank's diagnostic hold in place of the copies of its
words and the bank placed at a density of 0.62 (``d3cc4bd``, record
``diag_hold_1``), the diag run's tag write under traffic also in way 3
(``e267fc8``), and the figures of the layouts of ``d3cc4bd`` recorded in
``runs/signoff.csv`` (``c5f0281``). The first run of ``d3cc4bd``'s build was
deleted before this one, so the routed DEFs were not compared byte for byte; every
figure of sign-off's record check at the four configurations (cell area, setup,
hold, power, wire length, synthesized cells) equals the recorded one to its last
digit.

Verdicts
--------

::

  SIGNOFF PASS rac_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rac_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-final: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the reports::

  setup_slack_ns 0.059467 (base bank), 0.02735 (base top), 0.068844 (final bank), 0.025287 (final top)
  hold_slack_ns 0.008081 (base bank), 0.007651 (base top), 0.007627 (final bank), 0.008635 (final top)
  clock_latency_ns 0.2358 (base bank), 0.4241 (base top), 0.2341 (final bank), 0.4166 (final top)
  power_mw 70.572 and macro_power_mw 65.480 (base bank); 71.708 and 65.423 (final bank)
  power_mw 358.46 and macro_power_mw 341.70 (base top); 364.27 and 346.20 (final top)
  drop/VDD 0.25 %, drop/VSS 0.24 % (both banks); 2.09 % and 1.72 % (base top); 2.08 % and 1.75 % (final top)
  lines 99.846 %, branches 99.629 %; mutants 27 of 30, 18 of 20 (base top)
  lines 99.855 %, branches 99.652 %; mutants 27 of 30, 18 of 20 (final top)
  mutants 28 of 30, 20 of 20 (base bank and final bank)

The whole bank's worst setup path at SS runs, in both revisions, from a quarter's
spare-entry select ``encode_spare`` through the fill's check-bit encoder into the
data stage's check bits (+59.5 and +68.8 ps). The final bank's mutant that ended a
tag command's hold after lane 3, which survived the first run of ``d3cc4bd``, is
caught by the diag run's tag write in way 3.

Own checks
----------

Every check of our own passed but ``make sim-bad-inputs``, so ``make signoff``
ended with exit code 2; ``make handoff`` wrote and read back every level's views
(exit 0)::

  bench +test=diag_traffic on build/sim/bad_inputs/bank_diag_unheld/rtl/rac_pkg.sv
  the check failed, but not with 'lookups met a check write with a double error'
  FAILED: sim-bad-inputs

The bad input ``bank_diag_unheld`` failed the diag run as it should, from cycle
3,172. With the tag write in way 3 added by ``e267fc8``, the run on it reached the
testbench's stop at 12 errors during the data write, before the check write that
the expectation also named. The expectation now names the parts that the run
reaches (both tag writes and the data write), and ``make sim-bad-inputs`` with it
passed on this run's build, every case failing as expected.

================================  =====================================  =====================================
check                             base                                   final
================================  =====================================  =====================================
floorplan and scan, routed        pass, both levels (bank 53.2%)         pass, both levels (bank 56.5%)
spare groups, routed bank         32 groups, reach 17.1 um, 1.61%        32 groups, reach 17.2 um, 1.51%
flat timing, both modes, SS / FF  pass (setup +24.9, hold +7.7 ps)       pass (setup +28.0, hold +8.3 ps)
port skew, SS                     pass: sides 28.7 ps, mean 27.9 ps      pass: sides 38.7 ps, mean 36.7 ps
port skew, FF                     pass: sides 19.7 ps, mean 21.6 ps      pass: sides 24.1 ps, mean 36.1 ps
scan shift, every chain           pass (2 and 9 chains)                  pass
four-state run after reset        pass                                   pass
way-choice path, SS               +245.8 ps                              +195.4 ps
routed bank against its RTL       equivalent                             equivalent
runs of two tests                 \-                                     pass, and fails on its bad input
bad inputs                        every case but ``bank_diag_unheld``    every case failed as expected
                                  failed as expected
================================  =====================================  =====================================

The figures of ``make hold-cells``, ``make clock-report`` and ``make
cell-report-routed`` in record ``diag_hold_1`` were read on the first run's build
of ``d3cc4bd``, whose sign-off figures this run repeats.

Not run in this run
-------------------

- Latency at SS, TT and FF by sign-off; power at TT only, without glitch power.
- In the gate-level runs, the second test of a paired run starts from the state
  that the first left, not from the initial values that sign-off gives each run.
- The corrected expectation of ``make sim-bad-inputs`` ran on this run's build
  after the run, not inside a release run.
