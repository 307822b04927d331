Base and final revision of the bank
===================================

The final revision makes the bank's victim choice requester-aware (``doc/plan.rst``,
Final revision). Both banks below were laid out by the same flow, settings and
frozen outline in the release run of commit ``d8cbf99`` (record ``signoff_5``), from
the base revision's RTL and from that RTL with ``eco/final.patch`` applied. Both
passed sign-off with its release bars, and the release run of ``v1.0.2`` (record
``signoff_6``) gave the same layouts and figures again.

=========================================  ==============  ==============  ========
figure                                     base            final           change
=========================================  ==============  ==============  ========
cells, synthesis                           19,121          20,753          +8.5%
cells, routed                              23,961          24,721          +3.2%
cell area, routed                          3,653.3 um2     3,853.0 um2     +5.5%
utilization after placement                52.1%           55.8%           +3.7
worst slack, way-choice path, SS           +217.6 ps       +243.3 ps       +25.7
setup slack at SS, whole bank              +54.3 ps        +69.2 ps        +14.9
hold slack at FF, whole bank               +9.8 ps         +8.5 ps         -1.3
SLVT share, routed                         1.0%            0.4%            -0.6
power at TT, workload                      71.0 mW         72.1 mW         +1.6%
=========================================  ==============  ==============  ========

Utilization is the share of the 6,761 um\ :sup:`2` outside the macros that the
placed cells take, as the floorplan check counts it on the placed bank. The base
revision reached 51.1% at its freeze, and the plan's figure for the final revision
is about 55%.

The way-choice path is the compare cycle behind the tag macro: the tag read data,
the compare, the hit and victim choice, and the data macros' address or enable
register. Its slack is the worst path through the tag macro's read pins at SS,
timed with sign-off's parasitics of each bank (``make way-choice``):

- base: from ``u_tag.u_macro/rd_out[49]`` to ``d_ce[0]$_DFFE_PP_/D``, +217.6 ps,
- final: from ``u_tag.u_macro/rd_out[182]`` to ``d_addr[0]$_DFFE_PP_/D``, +243.3 ps.

The final revision's victim choice adds about 35 ps of logic to the path (by the
estimate of the synthesized netlists), yet its slack came out larger, and its
worst path ends at a data address register where the base's ends at an enable.
The two layouts were placed, buffered and sized apart, and we did not trace the
difference further. SLVT cells stayed at 1% or under at both, since the bank meets
its clock with room. The routed cell count grew less than the synthesized one, because the final
bank needed fewer repair and hold cells. Power rose by the new registers and the
mark writes' tag cycles. All timing figures are estimates, because the SRAM views
are typical only.
