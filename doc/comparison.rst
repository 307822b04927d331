Base and final revision of the bank
===================================

The final revision makes the bank's victim choice requester-aware (``doc/plan.rst``,
Final revision). Both banks below were laid out by the same flow, settings and
frozen outline, from the RTL of the base revision and from that RTL with
``eco/final.patch`` applied (``make route-bank`` and ``make final-route-bank``).

=====================================  ==============  ==============  ========
figure                                 base            final           change
=====================================  ==============  ==============  ========
cells, synthesis                       19,121          20,753          +8.5%
registers                              4,873           5,178           +305
cells, routed                          22,969          24,632          +7.2%
utilization after placement            52.1%           55.8%           +3.7
worst slack through the tag macro, SS  +213.8 ps       +246.5 ps       +32.7
SLVT share, routed                     0.3%            0.3%            0
hold, routed, flow's extraction        +8.5 ps         +6.4 ps
detailed route violations              0               0
=====================================  ==============  ==============  ========

Utilization is the share of the 6,761 um\ :sup:`2` outside the macros that the
placed cells take, as the floorplan check counts it. The base revision reached
51.1% at its freeze, and the plan's figure after the drop is about 55%.

The way-choice path is the compare cycle behind the tag macro: the tag read data,
the compare, the hit and victim choice and the data address or enable. Its slack
is the worst path through the tag macro's read pins (``scripts/way_choice.tcl``) on
each routed bank, with the flow's own extraction at SS. The base's worst path ends
at a data macro's enable, the final's at the data address. The final revision's
path is longer in logic (about 35 ps by the estimate of the synthesized netlists),
and placement gave it more room, so its slack came out larger. Both figures are
estimates, because the macro views are typical only.

These figures come from the bank layouts of commit ``0675528`` with the patch of
``eco/final.patch`` as in this commit. The final revision has not been through
sign-off, and the top has not been laid out with it.
