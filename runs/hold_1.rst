Hold 1: delay cells of release 1.1, by class
============================================

Release 1.1 asks for at most half of ``v1.0.2``'s delay cells at each level, by
class, each class fixed at its cause: at most 1,353 in the base bank and 4,471 at
the base top, and 950 and 3,433 in the final revision. ``make hold-cells`` counts
every delay cell of a routed level by the class of the worst hold path through it
at FF in the functional mode, on the layouts of the release run of ``5f18325``
(record ``signoff_7``), against those of ``v1.0.2`` (record ``baseline_1_1``).

Causes and fixes
----------------

- The delay cells were let into every repair, so slew, wire-length and setup
  repair also took them as buffers: 2,205 of the base top's 8,943 and 68 of the
  bank's 2,707. The tree and routing stages now bar them from every repair but
  hold repair. Some 430 to 650 remain at the top under other repairs' names, from
  the routed repair stage, which mends hold and setup in one pass.
- An SRAM input asks about 50 ps of hold. The SRAMs were clocked two tree levels
  ahead of their leaf, which came to some 20 ps once most registers stood behind
  gates. Each SRAM is now aimed 40 ps ahead of the registers' mean, from a tree
  net of its own choice in the bank and from a trunk line of its own at the top.
  The bank's class fell from 396 to 298 delay cells and the top's from 131 to 18,
  where the fixed two levels had left 781 in the bank in a working build with the
  gating.
- The top's clock tree came from 574 to 403 ps at SS (record ``clock_tree_1``),
  so the derates' share of the hold that the top's inputs ask fell with it, and
  the fill slots are clocked 20 ps ahead of the other registers. The fill inputs'
  class fell from 3,835 to 1,694.
- Raising the bank's minimum input delay from 30 to 35 ps, the earliest launch
  that flat timing measured at FF (36.5 ps), took no delay cell out of the bank
  and put some 1,500 more into the top, whose hold repair then met the bank's
  views, and widened the port skew to 43.6 ps. It was taken back.

Results
-------

=====================================  ======  ======  ======  ======
class, delay cells                     bank    top     bank    top
                                       base    base    final   final
=====================================  ======  ======  ======  ======
inputs to registers of the level       1,812   3,835   1,436   3,003
  ``v1.0.2``
inputs to registers, release 1.1       1,138   1,694   1,225   1,879
registers to SRAM inputs, ``v1.0.2``   396     131     17      123
registers to SRAM inputs, 1.1          298     18      260     12
registers to scan inputs, ``v1.0.2``   249     680     180     580
registers to scan inputs, 1.1          78      564     96      685
registers to registers, ``v1.0.2``     207     2,910   246     1,933
registers to registers, 1.1            156     1,275   176     1,187
top registers to bank inputs,          \-      595     \-      500
``v1.0.2``
top registers to bank inputs, 1.1      \-      120     \-      125
bank outputs to top registers,         \-      392     \-      401
``v1.0.2``
bank outputs to top registers, 1.1     \-      805     \-      969
all delay cells, ``v1.0.2``            2,707   8,943   1,901   6,866
all delay cells, release 1.1           1,699   4,482   1,779   4,894
half of ``v1.0.2``                     1,353   4,471   950     3,433
=====================================  ======  ======  ======  ======

The smaller classes (SRAM outputs, outputs of the level and the scan enable) are
left out of the rows and counted in the totals.

No level meets the half. The base top misses it by 11 cells, the base bank by
346, the final bank by 829 and the final top by 1,461. What is left is mostly
the inputs of each level. A bank input's hold at FF asks for the uncertainty
(10 ps), the derates on the bank's tree (some 14 ps) and the spread of its
registers against the 30 ps that the top guarantees, so most of its some 900
input bits take one delay cell, and the bank's 674 port buffers are among them.
The top's fill data inputs ask the same against a minimum input delay of 0. The
bank outputs into the top grew, because the top's registers that capture them sit
late in their regions. The three trials at the cause were the delay cells barred
from other repairs, the SRAMs and fill slots clocked ahead, and the bank's input
budget; the next is to clock the top's registers that capture the bank outputs
ahead, as the fill slots are.

Not run: a count in the shift mode, whose cells on the scan enable and the resets
fall under "other".
