Sign-off 3: the release run
===========================

``make signoff RELEASE=1 THREADS=7`` ran unattended from a clean checkout of
``a344cc4`` (tag ``v1.0``) in a build folder of its own, from 17:55 to 21:04. It laid
out both levels of the base and the final revision side by side (17:55 to 18:05),
ran ``signoff run --release`` on the four configurations, bank before top in each
revision, and ran every check of our own on the routed layouts. ``make handoff``
followed from 21:04 to 21:06 and wrote, for both levels of both revisions, the GDS,
LEF, netlist, Liberty at SS, TT and FF, SPEF per corner and SDC per mode, with a
manifest of their checksums (exit 0). ``make pictures`` then drew the pictures in
``doc/images`` from this run's layouts. The lock check had its reference in this
checkout and passed in all four runs.

Verdicts
--------

::

  SIGNOFF PASS rac_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_bank-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rac_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL rac_top-final (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The final revision's top failed only ``record``::

  fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_cycles, bench_first_touch_hit_lines_per_kcycle, bench_hit_latency_cycles, bench_hi...

The run that recorded its layout figures before the release (``--only`` the layout
and timing checks) had left the bench out. Its bench figures were recorded after
the release run, on the release build (``--only bench --record``).

Figures
-------

=====================================  ===============  ===============  ===============  ===============
figure                                 bank, base       bank, final      top, base        top, final
=====================================  ===============  ===============  ===============  ===============
setup slack, SS                        +56.8 ps         +70.6 ps         +4.7 ps            +34.7 ps
hold slack, FF                         +9.7 ps          +8.0 ps          +9.3 ps            +6.8 ps
port skew (sign-off's)                 13.2 ps          16.2 ps          44.0 ps            18.2 ps
cells, synthesis                       19,121           20,753           38,490            38,573
cells, routed                          23,906           24,696           76,364            76,494
wire length                            212,562 um       222,942 um       1,412,571 um            1,391,349 um
power, TT                              71.03 mW         72.14 mW         366.27 mW            371.91 mW
static IR drop                         0.25%            0.25%            2.18%, 1.73%            2.15%, 1.76%
routing and DRC violations             0                0                0            0
line and branch coverage               100%, 99.5%      100%, 99.6%      100%, 99.7%            99.7%, 99.4%
mutants caught, all and control        27/30, 18/20     27/30, 18/20     28/30, 19/20            28/30, 19/20
=====================================  ===============  ===============  ===============  ===============

The banks' layouts in this checkout came out byte-identical to those of the
working build from the same commit.

Own checks
----------

================================  =====================================  =====================================
check                             base                                   final
================================  =====================================  =====================================
floorplan and scan, routed        pass, both levels                      pass, both levels
flat timing, func and shift       pass: setup +4.7 ps, hold +9.5 ps FF   pass: setup +21.4 ps, hold +8.2 ps FF
port skew, SS                     **fail**: sides 72.0 ps at             pass: sides 28.7 ps, mean 23.8 ps
                                  ``u_bank0``, mean 45.1 ps
port skew, FF                     not run, make stopped at SS            pass: sides 21.8 ps, mean 18.8 ps
router markers                    pass, 1,770 notch contacts             pass, 1,770 notch contacts
scan shift, every chain           pass, 2 and 9 chains                   pass, 2 and 9 chains
four-state run after reset        pass                                   pass
way-choice path, SS               +227.1 ps                              +243.7 ps
SLVT share, bank / top            0.7% / 14.3%                           0.4% / 12.5%
supply feeds                      written, equal to the committed ones   equal to the base revision's
bad inputs                        every case failed as expected          every case failed as expected
================================  =====================================  =====================================

The port skew failure is the one described in record ``port_skew_2``: the flow
balances the banks' clock pins and the top's tree on the placement's estimate, and
the routed layout drifts from it.

Not run
-------

The protocol models (``make model``) are outside ``make signoff`` and were not run
here. They last passed on the final revision's model with mark writes.
