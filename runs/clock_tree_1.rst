Clock tree 1: the planned trunk and the latency of both levels
==============================================================

Release 1.1 asks for about 200 ps of clock latency in the bank and at most 420 ps
at the top, at SS, against 305 ps and 574 ps in ``v1.0.2`` (record
``baseline_1_1``). The runs below are working builds of the flow, read on the
routed layout's SPEF at SS unless they say otherwise, with the latency taken
midway between early and late arrival at the registers (``make clock-report``, or
the same reading in a session of its own for the trials that stopped at the tree).

Cause
-----

The tree builder branches in two at each level, so the bank's tree had 9 or 10
levels and the top's 15 to 17, and it balances the whole tree to its farthest
sink. On the top that is the hub and the far end of the bottom leg, some 480 um
from the clock pin, and the tree reached them through chains of buffers on the
estimate's M5 wire. Its buffers were LVT, and every gated branch carried the RTL's
drive-1 RVT gate, about 40 ps, one stage deep.

Trials
------

======================================================  ==========  ==========  ================================
trial                                                   bank (ps)   top (ps)    outcome
======================================================  ==========  ==========  ================================
v1.0.2, tree builder, LVT buffers (``baseline_1_1``)    305         574
tree builder, SLVT buffers, tree stage estimate         227         521         kept for the bank
planned tree top down: sinks cut by count into          210 mean,   not run     not kept: gated and free
branches of six, gates hung high, tree stage            100 apart               registers 100 ps apart, and
estimate                                                                        padding took all to 290 ps
trunk of 12 regions under taps, builder under each      not used    443         kept, padded again on the
tap, lines padded on the placement estimate                                     wires (below)
trunk, lines padded again on the global routes and      not used    443         port skew 32.1 / 28.1 ps at SS
on the router's extraction
drive-4 SLVT gates, farthest line with its own          190         396         kept (RTL of v1.0.2)
splitter
bank under a trunk of 4 or 8 regions                    297 to 302  \-          not kept
trunk rule at three times the width                     \-          426         no gain over twice (424)
gating throughout, spare cells, SRAM and fill lines,    217         403         the layouts of this release
repeater every 120 um, farthest line from the root
======================================================  ==========  ==========  ================================

The estimate at the tree stage read the trunk's wide upper-layer lines slower than
they routed, and not alike for every line: after routing the lines that the
estimate had balanced within 20 ps lay 415 to 480 ps apart at their registers, the
heavily padded short lines latest. So the lines are padded again on the global
routes and last on the router's extraction, where each edit is placed, routed and
extracted before the next round. Pads of about 21 ps leave lines up to 20 ps
apart (design review DR-23), and a trim pad of about 12 ps halves that.

On M6 and M7 under a rule of twice the width and spacing, a line with a drive-24
SLVT buffer every 160 to 220 um ran at about 0.4 ps/um, and every 100 to 125 um at
about 0.32 ps/um, since the wire's delay grows with the square of the step. So the
step is 120 um. The far bank's line, from the root itself, reaches the pin of
``u_bank2`` at about 200 ps, and the bank's own tree adds its latency.

The bank stays with the tree builder. Once the RTL put 94% of the bank's
registers behind 51 gates, every gated branch carries a gate stage, and the bank
came to 217 ps, against 190 ps before the gating. Trunks of 4 and 8 regions in the
bank were slower (297 to 302 ps), because the tree builder built deep trees under
the few taps that the gates' clock pins formed.

Results
-------

Layouts of both revisions with gating throughout and the spare cells, at SS:

===================================  ===================  ===================
figure                               base                 final
===================================  ===================  ===================
bank registers                       205.7 / 217.5 /      200.5 / 213.7 /
(least / mean / largest)             231.2 ps             228.5 ps
bank SRAMs, mean                     186.5 ps             183.2 ps
top registers                        376.5 / 403.3 /      378.5 / 401.7 /
(least / mean / largest)             435.1 ps             436.8 ps
top SRAMs, mean                      362.2 ps             359.5 ps
bank clock pins at the top           195.0 to 201.4 ps    192.6 to 202.9 ps
port skew at SS, sides / off mean    24.2 / 31.4 ps       24.1 / 32.8 ps
port skew at FF, sides / off mean    24.8 / 34.6 ps       19.3 / 34.0 ps
===================================  ===================  ===================

The top's aim of at most 420 ps is met, with some 11 ps to spare in sign-off's
figure. The bank's aim of
about 200 ps is missed by some 17 ps, after three trials (the tree builder with
SLVT cells and drive-4 gates, a planned tree top down, and trunks of regions in
the bank). The top's latency is the far bank's line plus the bank's tree, so the
bank's latency is also what bounds the top's.

Sign-off's own clock_latency figure at SS, in the release run of ``5f18325``
(record ``signoff_7``), is 217.3 and 214.3 ps in the banks and 408.6 and 403.0 ps at
the tops (base and final), and its clock arrival at TT is 167.8 ps in the base bank
and 325.0 ps at the base top. The trials that stopped at the tree were read on the
tree stage's estimate, not on routed wires.
