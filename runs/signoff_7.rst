Sign-off 7: the release run of release 1.1
==========================================

``make signoff RELEASE=1 THREADS=7`` ran unattended from a clean checkout of
``5f18325`` in a build folder of its own, from 18:18. It laid out both levels of
both revisions in six minutes, and ran ``signoff run --release`` on all four
configurations and every check of our own. The lock check had its reference
beside this checkout and passed. The commit holds clock gating throughout, the
planned clock trunk, the recovery of hold cells and the spare cells (records
``clock_gating``, ``clock_tree_1``, ``hold_1``). ``runs/signoff.csv`` still held the
figures of ``v1.0.2``'s layouts, so the record check was bound to fail on the
figures that the release meant to change.

Verdicts
--------

::

  SIGNOFF FAIL rac_bank-base (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL rac_top-base (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL rac_bank-final (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL rac_top-final (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

The banks failed the record check alone, and the tops the record check and the
levels check, which needs each bank's run to say PASS. Every other check passed at
all four configurations, DRC, LVS, IR drop, timing at every corner in both modes,
equivalence, gate-level simulation, coverage and mutants among them.

The first sign-off run of the base top was killed by the kernel for memory at about
18:50, after its structure, RTL and crossings checks had passed, because four sign-off
runs of the tops then shared the machine: the release run's two and two runs that
recorded the figures of a copy of the same layouts. The run of the base top was made
again in the same build from 19:40 to 20:42, under the release bars, with nothing
else running but the final top's, and it is the one given here. The final top's run
had ended by 19:56, and ``make handoff`` then wrote and read back the views of every
level of both revisions (exit 0, 19:57).

Some lines of the reports::

  PASS  drc          3 of 3 items passed, 3697 s      (base top)
  PASS  ir           2 of 2 items passed, 2177 s      (base top)
  PASS  clocks       16 of 16 items passed, 1687 s    (base top)
  PASS  mutants      2 of 2 items passed, 3103 s      (base top)
  FAIL  levels       0 of 1 items passed, 0 s         (base top)
        fail rac_bank: build/signoff/rac_bank/report.json says FAIL
  FAIL  record       16 of 19 items passed, 0 s       (base top)
        fail synth_cells: 31543, recorded as 38236 (within 765)
  PASS  drc          3 of 3 items passed, 4162 s      (final top)
  clock_latency_ns 0.4086 (base top), 0.4030 (final top), 0.2173 and 0.2143 (banks)
  drop/VDD 2.0841 %, drop/VSS 1.7213 % (base top); 2.0839 % and 1.7463 % (final top)

The bank's record check failed on cell area (3,522.6 against 3,653.3 um2) and
synthesized cells (17,982 against 19,121), and the final bank's also on wire length
(216,568 against 222,640 um), all within the change that the release made. The
figures of these layouts were then recorded from a byte-identical copy of the
build (``signoff run --record --only``, commit ``4595d62``).

Own checks
----------

================================  =====================================  =====================================
check                             base                                   final
================================  =====================================  =====================================
floorplan and scan, routed        pass, both levels (bank 53.2%)         pass, both levels (bank 56.5%)
spare groups, routed bank         32 groups, reach 17.1 um, 1.60%        pass
flat timing, both modes, SS / FF  pass (setup +35.6, hold +7.4 ps)       pass (setup +26.6, hold +7.7 ps)
port skew, SS                     pass: sides 24.2 ps, mean 31.4 ps      pass: sides 28.0 ps, mean 28.2 ps
port skew, FF                     pass: sides 24.8 ps, mean 34.6 ps      pass: sides 19.2 ps, mean 19.9 ps
router markers                    pass, notch contacts only              pass
scan shift, every chain           pass (2 and 9 chains)                  pass
four-state run after reset        pass                                   pass
way-choice path, SS               +203.8 ps                              +161.3 ps
routed bank against its RTL       equivalent                             equivalent
SLVT share, bank / top            1.9% / 15.5%                           2.2% / 14.1%
bad inputs                        every case but one failed as expected  every case failed as expected
================================  =====================================  =====================================

The one own check that failed is ``make sim-bad-inputs`` of the base revision: the
script that plants the clock fault looked for a scan flop on a net of the old
tree's names, found none on the planned trunk's region nets, and stopped, so the
check could not run. Commit ``5b091cd`` lets it find such a flop, and the check
then passed on a copy of these layouts, every case failing as expected.

Release 1.1 against v1.0.2
--------------------------

Clock latency is sign-off's figure at SS where it is named so, and otherwise the
mean of the registers midway between early and late arrival (``make
clock-report``). Delay cells come from ``make hold-cells``, cells and areas from
``make cell-report-routed`` and power from sign-off's power check at its workload
and typical corner.

================================  ==============  ==============  ==============  ==============
figure                            bank base       top base        bank final      top final
================================  ==============  ==============  ==============  ==============
clock latency at SS, v1.0.2       305 ps          582 ps          281 ps          627 ps
clock latency at SS, 1.1          217.3 ps        408.6 ps        214.3 ps        403.0 ps
registers behind a gate, v1.0.2   67.6%           47.9%           64.8%           47.9%
registers behind a gate, 1.1      93.6%           91.1%           90.2%           91.1%
delay cells, v1.0.2               2,707           8,943           1,901           6,866
delay cells, 1.1                  1,699           4,482           1,779           4,894
cells, routed, v1.0.2             23,961          76,222          24,721          78,527
cells, routed, 1.1 (and spares)   21,603 (352)    65,716 (1,056)  23,144 (352)    66,855 (1,056)
cell area, v1.0.2                 3,653.3 um2     10,323.7 um2    3,853.0 um2     10,411.7 um2
cell area, 1.1, with spares       3,522.6 um2     9,644.6 um2     3,749.7 um2     9,757.8 um2
clock tree and gates, v1.0.2      1.44 mW         5.67 mW         1.66 mW         5.93 mW
clock tree and gates, 1.1         1.71 mW         5.74 mW         1.97 mW         5.67 mW
registers, v1.0.2                 2.77 mW         10.85 mW        3.30 mW         11.22 mW
registers, 1.1                    2.02 mW         5.33 mW         2.65 mW         5.71 mW
power, v1.0.2                     71.03 mW        366.24 mW       72.14 mW        371.90 mW
power, 1.1                        70.68 mW        359.20 mW       71.71 mW        364.30 mW
cells' power, v1.0.2              5.61 mW         22.74 mW        6.63 mW         23.97 mW
cells' power, 1.1                 5.15 mW         17.05 mW        6.27 mW         18.10 mW
cells' power, change              -8.2%           -25.0%          -5.4%           -24.5%
setup at SS, v1.0.2               +54.3 ps        +36.8 ps        +69.2 ps        +34.0 ps
setup at SS, 1.1                  +69.9 ps        +39.0 ps        +69.1 ps        +31.5 ps
hold, v1.0.2                      +9.8 ps         +8.0 ps         +8.5 ps         +7.6 ps
hold, 1.1                         +8.2 ps         +5.7 ps         +7.7 ps         +7.9 ps
================================  ==============  ==============  ==============  ==============

At the top the registers' power halved and the cells' power fell by a quarter,
against the aim of 15%. In the bank the registers fell by a quarter, but the
clock group, which holds the gates, grew by 0.27 and 0.31 mW, so the cells' power
fell by 8.2% and 5.4% against the aim of 10%. The top's and the final bank's setup
stay within 3 ps of ``v1.0.2``'s, and the base bank's gained 15.6 ps; hold is met
at every corner in both modes.

Not run in this run
-------------------

- Our routed-bank equivalence proof, scan shift and four-state runs ran in the
  release run of both revisions and passed. ``make sim-bad-inputs`` of the base
  revision could not run there (above), and passed on a copy of the layouts with
  the fixed script.
- The release run's record check compared against ``v1.0.2``'s figures, and
  ``runs/signoff.csv`` now holds this run's (``4595d62``), so the next release run
  can pass it. The levels check then follows.
- Latency was read at SS, TT and FF by sign-off (clock arrival figures); power at
  TT only, as sign-off's workload gives it, without glitch power.
