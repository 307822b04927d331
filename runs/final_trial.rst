Final trial: the final revision sized before its layout
=======================================================

The final revision's compare-cycle budget, added logic and hit rate under mark
writes were first judged on the routed base bank, on trial and whole syntheses of
the new logic, and on the testbench's workload run on the patched RTL. This record
holds those runs. The plan keeps the decisions (*Remote access cache:
implementation plan*, Final revision).

Compare cycle on the routed base bank
-------------------------------------

We read the way-choice path of the base on the routed bank of record
``bank_route_1``, by static timing at SS with its extracted parasitics, propagated
clocks and the bank's functional constraints and derates. The path from ``u_tag`` to
``d_addr[0]`` meets with +148 ps. Times are from the launching edge. The base column
is measured and the final column estimated.

==========================================  ======  ===========  ===========
step                                        levels  base (ps)    final (ps)
==========================================  ======  ===========  ===========
tag macro clock, from its own leaf buffer   0       298          298
clock-to-output, with the 10% derate        0       538          538
forward multiplexer                         1       598          598
equality of tag, PID, key and valid         7       892          892
hit and way select                          3       954          about 974
way multiplexer into ``d_addr``             3       1,070        about 1,090
required at ``d_addr``                              1,218        1,218
slack                                               +148         about +128
==========================================  ======  ===========  ===========

The required time is the capture clock (248 ps) and the period, less 30 ps of
uncertainty and 18 ps of setup, plus 18 ps of clock reconvergence.

The final column adds one buffer level (about 20 ps) to the hit and way nets,
because in the final revision they also drive the mark test, the spare selects and
the one-hot way of the pending LRU update.

The LRU row of a fill or a state read cannot be addressed from the set that the
arbiter picks. In the base that set reaches the tag macro address at about 970 ps,
and six levels of row multiplexer after it would leave about 40 ps. The row is
therefore addressed from the set of the waiting fill or state read, which comes from
flops.

Trial synthesis of the new blocks
---------------------------------

The two new blocks were synthesized alone at SS, with the three threshold-voltage
flavours, the project's barred cells and a 1,000 ps clock. Their flops are counted
before the scan swap, which adds 0.073 um\ :sup:`2` to each. The branch figures of
the plan come from the same logic with a 650 ps clock and the macro output taken as
an input at 290 ps.

==================================================  =========  ===========  =========================
block                                               flops      cells        area (um\ :sup:`2`)
==================================================  =========  ===========  =========================
base pseudo-LRU, ``rac_bank_plru``                  202        952          123.5
LRU order with the victim rule                      420        1,741        240.6
group history, counts and flags                     84         234          42.1
other additions (estimate)                          about 21   about 150    about 20
scan swap of the added flops                                                about 24
added to the bank                                   about 323  about 1,170  about 203
==================================================  =========  ===========  =========================

The 24 orders of a set would fit in 5 bits, but the six pair bits need no decoding.
A way is the k-th oldest when it is older than exactly 3 - k of the other three.
For ranks 0 and 3 that is one product of the way's three pair bits. For ranks 1 and
2 it is a sum of three such products, one for each choice of the single other way
that is older (rank 1) or younger (rank 2), so these two ranks take one level more
than the other two.

The trial wrote ranks 1 and 2 as one product each, which misses two of the three
ways to be B or C, and its 15 levels and 619 ps are one level short. Written as sums
of three products, the rank logic takes one level more, about 25 ps. A form of the
RTL that counted the older ways instead made synthesis build adders for the count,
four levels deeper.

The patched bank synthesized whole
----------------------------------

The patched bank was synthesized whole with the settings of the base revision's
synthesis:

==================================  ============  ============
figure                              base          final
==================================  ============  ============
standard cells                      19,121        20,753
registers                           4,873         5,178
clock gates                         31            32
standard-cell area (um\ :sup:`2`)   2,916         3,134
SLVT share of cells                 1.7%          1.5%
==================================  ============  ============

The logic grows by 8.5% in cells and 7.5% in area, more than the trial above. With
the scan swap of the 305 added flops, the placed bank would come to about 3,692
um\ :sup:`2` in 6,761 um\ :sup:`2`, 54.6%, against about 55% (the placed base bank
holds 3,452 um\ :sup:`2`, 51.1%).

Static timing of the two synthesized netlists, at SS with ideal wires and clocks and
the bank's functional constraints, puts the end of the path from ``u_tag`` to
``d_addr`` at 652 ps in the base and 687 ps in the final revision, 46 ps less slack.
The final path has 13 levels after the macro output, through the forward
multiplexer and the marks into the victim rule, so the victim arrives after the hit
select and not before it. Taken off the routed base's +148 ps, this leaves about
+100 ps for the way-choice path (estimate), less than the +128 ps of the table
above.

Hit rate under mark writes
--------------------------

The measured figures of the plan's table come from the base testbench's workload on
the patched RTL, whose passes run on first touch, and from a second run of it with
the warm-up added before the passes. For these runs the reference model took the
LRU order in place of the pseudo-LRU bits and left the marks out of its tag
compares, and a copy of the patched RTL held its dominance flags at 0, so that the
victim was always the LRU way. Both runs gave a hit latency of 11 cycles and an
idle acknowledge of 270 cycles.

- One bank, first touch. The workload's one-bank pass sends 2,300 lookups to the 128
  lines that it prefilled in ``u_bank0``, line 37n mod 128 with group n mod 4. Since
  37 is odd and 128 a multiple of 4, each line always comes with the same group, and
  each of the first 128 lookups writes a mark. These run at one line every two
  cycles, for about 256 cycles. The window opens about 100 cycles after the first
  hit, so about 150 of its 2,000 cycles run at half rate and lose about 75 lines,
  which gives the planned 963 lines per 1,000 cycles. The run measured 961.
- Random banks, first touch. The pass draws 2,300 pairs of line and group from
  512 x 4, about 1,380 of them different. The measured loss is 11 lines per 1,000
  cycles, 989.
- Steady state. With every pair of line and group already marked, neither pass
  writes a mark, and both carry 1,000 lines per 1,000 cycles, as in the base.

The testbench's one-bank stream of the scenario ``bank_stream_rd_ready_drop`` is a
first touch too, and carried 1,044 lines in 1,081 cycles on the patched RTL.

Not run
-------

Neither the trial netlists nor the patched bank of these runs was placed. The final
revision's bank was laid out later by the release flow, at 55.8% (record
``signoff_5``). Every timing figure here rests on the typical-only macro views.
