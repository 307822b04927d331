Sign-off 9: the release run with all sixteen tests of the final bench counted
============================================================================

``make signoff RELEASE=1 THREADS=7`` ran unattended from a clean checkout of
``6db1299`` in a build folder of its own, from 14:25 to 15:55, with the lock beside
the checkout, and ``make handoff`` followed. The commit adds to the last release
run's (record ``signoff_8``) the diag run's scenario of diagnostic accesses against
traffic of their set (``8428d1f``), and the final revision's sixteen tests in its
twelve counted runs: four runs each hold two tests, the second after a reset of both
domains as at power-on (random 1 then random 2, region then xlat, core_reset then
apb_reset, backpressure then models). ``[[extra_bench]]`` is gone from both final
configurations. The RTL and the flow did not change, and the four routed DEFs of
this run are byte for byte those of ``signoff_8``'s.

Verdicts
--------

::

  SIGNOFF PASS rac_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rac_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-final: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the reports::

  PASS  bench        (final top) 12 runs, 984 s with compile and figures
  PASS  gatesim      (final top) 1673 s; (final bank) 951 s
  lines 99.853 %, branches 99.647 % (final top, twelve runs that hold all sixteen tests)
  mutants 27 of 30, 19 of 20 (final top); 30 of 30, 19 of 20 (final bank)
  lines 99.843 %, branches 99.625 %; mutants 27 of 30, 18 of 20 (base top)
  setup_slack_ns 0.014915 (base bank), 0.029174 (base top), 0.060168 (final bank), 0.043208 (final top)
  hold_slack_ns 0.009543 (base bank), 0.008615 (base top), 0.006764 (final bank), 0.009545 (final top)

The layout figures equal ``signoff_8``'s. The final revision's gate-level runs now
take a core reset in mid-traffic, an APB reset alone, the region run and the second
random run on both netlists of both final configurations.

Own checks
----------

As in ``signoff_8``, every check of our own passed but the floorplan check of the
routed final bank (60.8% against its band of 46 to 60%), so ``make signoff`` ended
with exit code 2; ``make handoff`` ended with 0. The new check of the final
revision's paired runs passed, and failed as expected on its bad input::

  random_1_random_2: BENCH PAIR PASSED (restart at cycle 12720)
  region_xlat: BENCH PAIR PASSED (restart at cycle 9500)
  core_reset_apb_reset: BENCH PAIR PASSED (restart at cycle 14110)
  backpressure_models: BENCH PAIR PASSED (restart at cycle 16770)
  failed as expected: second test: line [0-9]+ of [0-9]+ differs

Before the release run
----------------------

On the same tree, in a working build, sign-off's bench of the final top took 28.6 s
for its twelve runs together (the Verilator wall times in the run logs; the bench's
limit is 40 s), and its gate-level runs passed on the working build's netlists.

Not run in this run
-------------------

- Latency at SS, TT and FF by sign-off; power at TT only, without glitch power.
- In the gate-level runs, the second test of a paired run starts from the state
  that the first left, not from the initial values that sign-off gives each run.
