Sign-off 11: the release run of release 1.1
===========================================

``make signoff RELEASE=1 THREADS=7`` ran unattended from a clean checkout of
``cb9d91b`` in a build folder of its own, from 03:19, with the lock beside the
checkout, and ``make handoff`` followed; both ended at 04:46. The commit adds to the
last release run's (record ``signoff_10``) the clock trees of bounded leaf clusters
(``8661bfc``), sign-off's goals on the clock latency and the bank's cells' power
and the ceilings of ``make hold-cells`` (``30f36a2``), the figures of the layouts of
``30f36a2`` in ``runs/signoff.csv`` (record ``clock_tree_2``), the corrected
expectation of ``make sim-bad-inputs`` (``ec76193``) and the documents. The routed
DEFs of all four levels equal those of record ``clock_tree_2``'s working build byte
for byte.

Verdicts
--------

::

  SIGNOFF PASS rac_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rac_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-final: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the reports::

  setup_slack_ns 0.067536 (base bank), 0.033582 (base top), 0.088124 (final bank), 0.031859 (final top)
  hold_slack_ns 0.008541 (base bank), 0.008666 (base top), 0.008345 (final bank), 0.008799 (final top)
  clock_latency_ns 0.2079 (base bank), 0.3948 (base top), 0.2072 (final bank), 0.3919 (final top)
  power_mw 70.473 and macro_power_mw 65.478 (base bank); 71.409 and 65.429 (final bank)
  power_mw 358.105 and macro_power_mw 341.322 (base top); 362.757 and 345.011 (final top)
  drop/VDD 0.25 %, drop/VSS 0.24 % (both banks); 2.09 % and 1.72 % (base top); 2.09 % and 1.74 % (final top)
  lines 99.846 %, branches 99.629 %; mutants 27 of 30, 18 of 20 (base top)
  lines 99.855 %, branches 99.652 %; mutants 27 of 30, 18 of 20 (final top)
  mutants 28 of 30, 20 of 20 (base bank and final bank)

Every goal passed at every configuration, those on the clock latency and the
bank's cells' power among them, and so did the record check against the figures
of record ``clock_tree_2``.

Own checks
----------

Every check of our own passed in both revisions, so ``make signoff`` ended with exit
code 0, and ``make handoff`` wrote and read back every level's views (exit 0).
Among them::

  DELAY CELL CEILING rac_bank: 1573 of at most 1699      (base; final 1591 of 1779)
  DELAY CELL CEILING rac_top: 4142 of at most 4482       (base; final 3679 of 4894)
  failed as expected: FAULT: 1573 delay cells in rac_bank, more than the 1572 allowed
  failed as expected: returns data of no mapping;bank 2 set 21;bank 1 set 37;lookups met a data write with a double error
  PORT SKEW func SS: worst side-to-side skew 32.6 ps, worst register off the mean 34.7 ps: PASS   (base)
  PORT SKEW func SS: worst side-to-side skew 30.1 ps, worst register off the mean 37.9 ps: PASS   (final)
  WAY CHOICE base: worst slack 238.5 ps at SS, u_tag.u_macro/rd_out[218] to d_addr[0]$_DFF_P_/D

The floorplan check of the routed final bank reads 56.3% against its band of 46 to
60%. The scan shift on the routed netlists of the base revision returned every
chain's bits after exactly its length: 3,869, 3,867, 3,869, 3,867, 3,868, 3,867,
3,868 and 3,867 flops on ``clk`` and 86 on ``apb_clk``.

Surviving mutants
-----------------

The mutant draws survive as in record ``signoff_10``, since the RTL and testbench
did not change: in the banks a queued clear that an install never cancels
(``rac_bank_clear_queue.sv``, ``cancel_now``) and the check macro enabled in every
cycle (``u_check.ce``); at the tops the north stage's and the miss stage's push,
the report buffer's take, the clear queue's reset value and the epoch register's
load (README, Open).
