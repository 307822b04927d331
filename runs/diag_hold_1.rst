Diagnostic hold 1: a whole diagnostic command without copies of the words
==========================================================================

The repair of record ``diag_word_1`` kept each diagnostic command of a bank word
whole by keeping a copy of the word beside each macro (640 flops a bank). It put
the bank's placed utilization at 55.8% (base) and 58.8% (final), above the
specification's 51% and about 55%, and the routed final bank at 60.8%, above our
floorplan check's band of 46 to 60%. It also raised the base bank's delay cells
to 2,722 and the banks' cell power to 5.63 and 6.77 mW.

``d3cc4bd`` removes the copies. Each lane of a command is again one access of its
macro, as in release 1.1 before the repair, and the bank holds lookups, fills,
sweep steps and clears of the addressed set at issue from the edge that takes lane
0 to the end of the last lane's macro operation (*Remote access cache:
implementation plan*, Bank pipeline). The hold costs a flag, the 6-bit held set, a
last-lane flag and four 6-bit compares. The bank is placed at a density of 0.62
again.

Simulation
----------

The diag run, whose scenario of diagnostic accesses against traffic of their set
had failed on the lane-by-lane RTL without the hold (``8428d1f``), passes on both
revisions in the simulator, and so do the base revision's workload and random
seed 1 runs. On a copy of the RTL whose hold never rises
(``tests/cases/bank_diag_unheld``) the scenario fails in each of its parts, and
``make sim-bad-inputs`` expects that. The final bank's mutant draw in the run below
left one mutant of the new logic alive (a tag command's hold ended after lane 3),
because the tag write under traffic used way 0, which lanes 0 and 1 write.
``e267fc8`` runs that write also in way 3 of another bank, and the mutant's copy
then fails from cycle 7,556.

Holds counted in a copy of the bank that prints each one (runs diag and
diag_traffic of the base revision, diag and final_traffic of the final one), from
the edge that takes lane 0:

==================  ===========  ===========================
word                idle bank    longest seen under traffic
==================  ===========  ===========================
tag                 52 cycles    53 cycles
data                32 cycles    35 cycles
check               14 cycles    14 cycles
replacement state   10 cycles    11 cycles
==================  ===========  ===========================

Layout and sign-off of ``d3cc4bd``
----------------------------------

``make signoff RELEASE=1 THREADS=7`` ran from a clean checkout of ``d3cc4bd`` in a
build folder of its own, from 19:50. Synthesis and layout of all four levels took
four minutes, and the bank routed clean in both revisions with no ECO. Every
sign-off check passed at all four configurations but the banks' record check,
which compares with ``runs/signoff.csv`` and still held the figures of the layouts
with the copies; the tops' levels check followed the banks::

  FAIL  record  (base bank)
        fail cell_area_um2: 3525.7, recorded as 3942.6 (within 78.9)
        fail setup_slack_ns: 0.059467, recorded as 0.014915 (within 0.02)
        fail synth_cells: 18014, recorded as 19913 (within 398)
        fail timed_endpoints: 22540, recorded as 25128 (within 503)
  FAIL  record  (final bank)
        fail cell_area_um2: 3745.1, recorded as 4038.3 (within 80.8)
        fail synth_cells: 19355, recorded as 21143 (within 423)
        fail timed_endpoints: 23762, recorded as 26350 (within 527)

Every check of our own passed, the floorplan check of the routed final bank among
them (56.5% against the band of 46 to 60%), so ``make signoff`` ended with exit
code 2 for the record check alone. The figures of these layouts were then recorded
with ``signoff run --record --only
design,size,placement,routing,slack,constrained,exceptions,power`` on the same
build, one configuration at a time, and committed.

==============================  ==============  ==============  ==============  ==============
figure                          base bank       final bank      base top        final top
==============================  ==============  ==============  ==============  ==============
synthesized cells               18,014          19,355          31,435          31,465
placed utilization              51.1%           54.3%           \-              \-
routed utilization              53.2%           56.5%           17.2%           17.1%
cell area, routed               3,525.7 um2     3,745.1 um2     9,787.3 um2     9,724.9 um2
setup at SS                     +59.5 ps        +68.8 ps        +27.4 ps        +25.3 ps
hold at FF                      +8.1 ps         +7.6 ps         +7.7 ps         +8.6 ps
clock latency at SS             235.8 ps        234.1 ps        424.1 ps        416.6 ps
delay cells                     1,605           1,710           5,308           4,274
power                           70.57 mW        71.71 mW        358.46 mW       364.27 mW
cells' power                    5.09 mW         6.29 mW         16.76 mW        18.07 mW
==============================  ==============  ==============  ==============  ==============

Utilization is the floorplan check's, on the placed and on the routed DEF. Setup,
hold, latency, area and power are sign-off's; delay cells come from ``make
hold-cells`` and the cells' power is the level's power less its macros'. Against
release 1.1 before the copies (record ``signoff_7``: 51.0% and 54.3% placed,
1,699 delay cells in the base bank, 5.15 and 6.27 mW of bank cells' power) the
bank is back at its utilization, the base bank has fewer delay cells, and the base
bank's cells' power is lower, while the final bank's is 0.02 mW higher. Against the
layouts with the copies (``signoff_8``) every bank figure of the table improved.

The clock trees
---------------

The bank's clock latency at SS rose from 217.3 ps (``signoff_7``) to 235.8 ps, and
the base top's followed it to 424.1 ps, over the aim of at most 420 ps, because
the top's registers are balanced to the banks'. A rebuild of ``5f18325`` on this
machine gave ``signoff_7``'s bank tree again (217.5 ps mean at SS, 28 drive-4 and
72 drive-8 buffers), while ``d3cc4bd``'s bank tree holds 55 drive-4 and 47 drive-8
buffers in 9.94 levels on average. The tree builder had built weaker and deeper
branches for a netlist that differs by the hold's few cells.

One trial took the drive-4 buffer out of the bank's tree buffers, in a working
build, to detailed routing of all four levels (``make clock-report`` and ``make
hold-cells``):

==============================  ==============  ==============  ==============  ==============
figure                          base bank       final bank      base top        final top
==============================  ==============  ==============  ==============  ==============
clock latency at SS (mean)      197.0 ps        233.9 ps        378.0 ps        408.0 ps
delay cells                     2,132           1,554           4,354           4,402
==============================  ==============  ==============  ==============  ==============

The base bank met its aim of about 200 ps and the base top came well under 420 ps,
but the base bank's delay cells rose to 2,132, over the 1,699 that this mend must
not pass, mostly at its inputs (1,417 against 1,159), and the final bank's tree did
not change. The trial was not kept, and the latencies stay open in
``signoff/pending``.

Not run
-------

- The trial's layouts were not put through sign-off; their latencies are the mean
  of ``make clock-report``, not sign-off's figure.
- The holds above were counted in the RTL simulation, not in gate-level runs.
