Sign-off 8: the release run of release 1.1 with the diagnostic repair
=====================================================================

``make signoff RELEASE=1 THREADS=7`` ran unattended from a clean checkout of
``44af95e`` in a build folder of its own, from 06:45, with the lock beside the
checkout. The commit adds to the first release run's (record ``signoff_7``) the
bank's whole-word diagnostic access with a copy of the word beside each macro
(record ``diag_word_1``), the bank placed at a density of 0.68, the report check
that holds what the stall guards, and the figures of these layouts recorded in
``runs/signoff.csv`` (``0efa7df``, from the same layouts built in the working
build). The four routed DEFs of the release build were byte for byte those of the
working build.

Verdicts
--------

::

  SIGNOFF PASS rac_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rac_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-final: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the reports::

  PASS  drc          3 of 3 items passed, 3235 s      (base top)
  PASS  mutants      2 of 2 items passed, 2547 s      (base top)
  PASS  ir           2 of 2 items passed, 1324 s      (base top)
  setup_slack_ns 0.014915 (base bank), 0.029174 (base top), 0.060168 (final bank)
  hold_slack_ns 0.009543 (base bank), 0.008615 (base top), 0.006764 (final bank)
  clock_latency_ns 0.2140 (base bank), 0.3962 (base top), 0.2079 (final bank)
  drop/VDD 0.33814 % (base bank), 2.0833 % (base top); drop/VSS 0.27271 % and 1.7189 %
  setup_slack_ns 0.043208, hold_slack_ns 0.009545, clock_latency_ns 0.3972 (final top)
  lines 99.558 %, branches 99.293 % (final top, the twelve counted runs)

The base bank's worst setup path at SS runs from the data write select
``e_rmw[1]`` through four HB delay cells into ``u_data1.u_macro/wd_in[94]``
(+14.9 ps). Those cells pad the SRAM's hold on the write data, which now also
comes from the quarter's diagnostic copy.

Own checks
----------

Every check of our own passed in the release run but one, the floorplan check of
the routed final bank (60.8% against its band of 46 to 60%), so ``make signoff``
ended with exit code 2. ``make handoff`` then wrote and read back every level's
views (exit 0). The same checks gave the same figures in the working build on the
same layouts (``make judge-both`` on ``d295edf``).

================================  =====================================  =====================================
check                             base                                   final
================================  =====================================  =====================================
floorplan and scan, routed        pass, both levels (bank 59.4%)         fails on the bank: 60.8%, band 46-60%
spare groups, routed bank         32 groups, reach 17.2 um, 1.41%        32 groups, reach 17.1 um, 1.42%
flat timing, both modes, SS / FF  pass (setup +3.1, hold +9.3 ps)        pass (setup +23.3, hold +7.5 ps)
port skew, SS                     pass: sides 35.9 ps, mean 37.9 ps      pass: sides 27.5 ps, mean 25.8 ps
port skew, FF                     pass: sides 21.3 ps, mean 29.0 ps      pass: sides 18.4 ps, mean 21.4 ps
scan shift, every chain           pass (2 and 9 chains)                  pass
four-state run after reset        pass                                   pass
way-choice path, SS               +252.6 ps                              +162.3 ps
routed bank against its RTL       equivalent                             equivalent
bad inputs                        every case failed as expected          every case failed as expected
================================  =====================================  =====================================

The flat timing's worst path at SS is the base bank's write-data path above, at
+3.1 ps in every copy of the bank.

The testbench after the release commit
--------------------------------------

The diag run's scenario of diagnostic accesses against traffic of their set
(``8428d1f``) landed after this commit, so this run did not simulate it. On the
same RTL, sign-off's bench and coverage checks of the base and final tops passed
with it (``signoff run --only lock,design,bench,coverage``): 16 of 16 bench items,
coverage unchanged at 99.8% of lines and 99.6% of branches (base). Mutants and the
gate-level runs were not run with it.

Not run in this run
-------------------

- Latency at SS, TT and FF by sign-off; power at TT only, without glitch power.
- The release run's coverage and mutants of the final revision count only the
  twelve runs of its design file, without ``[[extra_bench]]``.
