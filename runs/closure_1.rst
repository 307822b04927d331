Closure 1: the misses of the first full pass, class by class
============================================================

The first full pass (``runs/signoff_1.rst``) left the top with hold, IR, structure,
gate-level and level misses, and the project's own flat timing and port skew
checks failing. Each class was taken to its cause on layouts built on this machine
from commit ``7ff3147`` onwards, eight top layouts in all (runs 1 to 8 below), and
the closing ``make signoff`` ran from a clean checkout of ``d83f18a``
(``runs/signoff_2.rst``). The figures here come from the run named in each line.

Build reproducibility
---------------------

Two causes let a make rewrite what a sign-off run was reading. A make with the
placed bank's views (as CI builds) in the same build folder rewrote the routed
views, and with them the top's synthesis and layout. The thread count of the
layout came from ``THREADS``, so a make with another count gave another layout.

- The layout and synthesis thread count is fixed (``LAYOUT_THREADS`` = 8) and is
  part of the first stage key.
- A build folder records which views it holds, and a make that asks for the other
  kind stops.
- ``make signoff`` holds a lock on the build folder while the sign-off command
  reads it, and every recipe that writes a netlist, layout, GDS or view takes the
  lock first.

A second ``make route-bank bank-views`` right after the first rewrote nothing (no
file's date moved, 6.7 s). The bank was laid out four times over the day from the
same netlist and gave the same DEF each time its scripts had not changed.

Undriven repair buffers
-----------------------

``rebuffer3614`` and ``rebuffer3616`` (``rebuffer3661`` and ``3663`` in the first
pass) are buffers that timing-driven global placement put on ``u_bank3/scan_out``.
Stitching then took ``scan_out`` off that net, and the buffers were left driving
and driven by nothing. Stitching and the later scan order now remove every buffer
that they leave without a driver or a load (6 at stitching and 36 at the scan
order on the top). The flow's own check finds no undriven input at either level,
and sign-off's structure check passes (run ``top_check_3``).

Hold: classes and causes
------------------------

Hold repair added 5,531 delay cells to each bank and some 10,800 to the top in the
first routed layouts, a fifth of all cells. ``scripts/hold_classes.tcl`` sorts the
endpoints that miss hold at FF before repair.

=========================  ===============  ================  =============  ===============
class                      bank, first      bank, closure     top, first     top, closure
=========================  ===============  ================  =============  ===============
inputs to registers        654, -22.4 ps    1, -4.0 ps        not seen       1,578, -63.2 ps
registers to SRAM inputs   584, -26.1 ps    0                 240, -51.8 ps  26, -8.2 ps
registers to scan inputs   132, -12.4 ps    9, -12.0 ps       1,203, -38.1   119, -35.9 ps
registers to outputs       0                0                 326, -22.6 ps  0
registers to registers     0                0                 72, -12.4 ps   286, -23.0 ps
=========================  ===============  ================  =============  ===============

- Bank inputs: budgeted at 0 from the mean clock, while their registers are clocked
  up to 26 ps later. The flat timing session of both routed levels
  (``make bank-input-budget``) read the earliest input at 40.9 ps after each bank's
  mean at FF (``fill_data`` of ``u_bank2``), the diagnostic bus at 10.0 ps and the
  chains' entries up to 33.8 ps before it. The bank now budgets 30 ps on the
  lookup, fill, invalidation and ready inputs and 0 on the rest, in its SDC and its
  sign-off configuration. Flat timing's hold at FF and SS, which times both levels
  as one netlist, passes with it (+8.5 ps at FF on run 8).
- SRAM inputs: each SRAM is clocked two tree levels ahead of its registers. The
  SRAM input paths had 133 ps of setup in the bank and 85 ps at the top at SS
  before, and the earlier clock takes about 55 ps of it (an estimate from the tree's
  levels, not measured path by path).
- Scan inputs: each chain is ordered again leaf by leaf once the tree exists. The
  bank's chains changed leaf 1,359 and 1,372 times before and 130 and 135 after;
  the top's eight ``clk`` chains 503 to 1,014 times before and 74 to 97 after.
- Top inputs: the first pass's analysis, in the flow's two-corner session, showed
  none of them, while sign-off read ``fill_data`` into the fill slots at -18.4 ps at
  FF. Of the top's 1,578 input endpoints, 1,536 are ``fill_data``. Their hold comes
  from the 5% derates on a 600 ps tree, which alone ask about 60 ps (the reference
  register counted at its early arrival, the capturing one at its late arrival,
  with no common path to take back) and from the fill slots' gated branches, 20 to 40 ps
  after the mean. Feeding the slots' clock gates two levels higher made the branch
  some 500 ps later through its new wire (a trial on run 3's placement), so the
  class keeps its delay cells.

========================  ==========  ======  ===================
delay cells (HB1 to HB4)  first pass  run 8   closing run
========================  ==========  ======  ===================
bank                      5,531       1,817   1,967
top                       16,649      6,326   7,379
all                       38,773      13,594  15,247
========================  ==========  ======  ===================

The top's count moved between 6,103 and 10,191 over runs 3 to 8, with the same
classes, as the clock tree and the grid changed. The closing run's routed design
has 168,361 cells (4 x 23,168 + 75,689), against 190,172 in the first pass.

Correlation and margins
-----------------------

``scripts/slack_correlation.tcl`` sets the flow's slack, on its own database and
extraction at one corner, beside sign-off's on sign-off's five worst endpoints of
each check. On the baseline layouts of this machine:

=================  ===================  ===================
flow - sign-off    bank                 top
=================  ===================  ===================
setup SS           -9.0 to -2.7 ps      -36.7 to -11.1 ps
setup FF           -3.7 to -0.9 ps      -43.5 to +6.5 ps
hold SS            -0.1 to +1.0 ps      -0.1 to +19.9 ps
hold FF            +0.3 to +1.0 ps      -6.3 to +0.5 ps
=================  ===================  ===================

Register-to-register paths agree within 1 ps on hold at both levels. The wide
figures at the top are all on paths from or to ports, whose delays count from a
reference register that each session picks near its own mean: the flow picks one
near the mean of both corners at once, and sign-off one near each corner's mean
(``u_regs.u_diag.bank_answer[23]`` in the flow, ``u_hub.u_fill.g_slot[0].value[87]``
at SS and ``u_hub.g_report[1].u_buffer.out_data[2]`` at FF in sign-off). The flow
therefore keeps 5 ps of hold margin in the tree and routing stages, and the new
routed repair stage (``flow/eco.tcl``) mends hold with 2 ps and setup with 10 ps
at the top, where the flow read setup up to 4 ps above sign-off (run 5:
+1.5 ps against -2.8 ps on one fill data path).

Flat timing
-----------

The first pass's -45.9 ps of setup at SS did not come back on this machine's
layouts: flat timing read +4.3 ps on the baseline, and +1.2 to +20.4 ps on runs 2
to 8. On the baseline its hold at FF read -16.9 ps on ``fill_data`` into the fill
slots, where the top's own sign-off read -18.4 ps on the same endpoints. Term by
term the two reports differed only in the input delay's reference register, as
above. Flat timing passes setup at SS and hold at SS and FF in both modes on run 8
(``make flat-timing``).

Skew at port registers
----------------------

The tree builder left the four banks' clock pins 48 ps apart at SS, and the top's
own registers spread 70 ps. Each bank's clock pin now gets its own buffer, fed from
the tree net near the bank whose arrival puts the bank's registers on the top's
mean, with the bank's mean latency behind its pin written with its views
(273.0 ps at SS, 161.9 ps at FF). The top's tree is built with a skew limit of
25 ps.

=====================  ===================  ======================  ======================
run                    routed bank pins     worst register off the  worst between the two
                       at SS                mean, SS                sides of a port, SS
=====================  ===================  ======================  ======================
2 (no balancing)       not measured         50.6 ps                 68.1 ps
5 (first balancing)    not measured         54.4 ps                 67.9 ps
6 (strong buffers)     268 to 314 ps        56.8 ps                 61.7 ps
7 (short sources)      280 to 300 ps        49.9 ps                 73.5 ps
8 (tree at 25 ps)      not measured         35.4 ps                 53.3 ps
=====================  ===================  ======================  ======================

At FF every run stayed under 35 ps. Run 8 passes the limit for every register,
with 14.6 ps to spare, but the report ports of ``u_bank1`` and ``u_bank2`` keep the
bank's register 53.3 ps after the top's. That stays open in ``signoff/pending``.

Router markers
--------------

All 1,770 markers are pins of the notch's edges touching the notch, which the router
treats as an obstruction (885 end-of-line spacing and 885 shorts, each on the edge
itself or one database unit to either side). ``make route-markers`` checks every
marker and fails on any other; it fails on a report with a short between two nets
(``tests/cases/route_markers_bad``).

Static IR drop
--------------

See ``runs/top_ir_1.rst``. The first pass's figures counted the banks at 0 mW. With
the banks counted, the first grid read 5.72% and 4.54%, the present grid 2.77% and
3.16%, and a third grid with the banks' own M6 pairs 3.00% and 2.39%. The top's
share is 2.5%, and the drop stays open.

What was not run
----------------

- The hold class analysis runs the clock tree stage of the flow without its
  repair, so its figures are those of the flow's session, not sign-off's.
- The correlation was measured on the baseline layouts, not on run 8.
