Base and final revision of the bank
===================================

The final revision makes the bank's victim choice requester-aware (*Remote access
cache: implementation plan*, Final revision). Both banks below were laid out by
the same flow, settings and frozen outline in the release run of release 1.1,
commit ``5f18325`` (record ``signoff_7``), from the base revision's RTL and from
that RTL with ``eco/final.patch`` applied. The figures of ``v1.0.2`` (records
``signoff_5`` and ``signoff_6``) stand beside them.

=========================================  ==============  ==============  ========  ==================
figure                                     base            final           change    v1.0.2 base / final
=========================================  ==============  ==============  ========  ==================
cells, synthesis                           17,982          19,368          +7.7%     19,121 / 20,753
cells, routed, spares aside                21,603          23,144          +7.1%     23,961 / 24,721
cell area, routed, spares included         3,522.6 um2     3,749.7 um2     +6.4%     3,653.3 / 3,853.0
utilization after placement                51.0%           54.3%           +3.3      52.1% / 55.8%
worst slack, way-choice path, SS           +203.8 ps       +161.3 ps       -42.5     +217.6 / +243.3
setup slack at SS, whole bank              +69.9 ps        +69.1 ps        -0.8      +54.3 / +69.2
hold slack at FF, whole bank               +8.2 ps         +7.7 ps         -0.5      +9.8 / +8.5
SLVT share, routed                         1.9%            2.2%            +0.3      1.0% / 0.4%
power at TT, workload                      70.7 mW         71.7 mW         +1.5%     71.0 / 72.1
=========================================  ==============  ==============  ========  ==================

Utilization is the share of the 6,761 um\ :sup:`2` outside the macros that the
placed cells take, as the floorplan check counts it on the placed bank. The base
revision reached 51.1% at its freeze, and the plan's figure for the final revision
is about 55%.

The way-choice path is the compare cycle behind the tag macro: the tag read data,
the compare, the hit and victim choice, and the data macros' address or enable
register. Its slack is the worst path through the tag macro's read pins at SS,
timed with sign-off's parasitics of each bank (``make way-choice``):

- base: from ``u_tag.u_macro/rd_out[51]`` to ``u_plru.pending$_SDFF_PP0_/D``, +203.8 ps,
- final: from ``u_tag.u_macro/rd_out[58]`` to ``w_place[3]$_SDFF_PP0_/D``, +161.3 ps.

The final revision's victim choice adds about 35 ps of logic to the path (by the
estimate of the synthesized netlists). With the clock gating the compare stage's
results load into gated registers, and the final revision's worst path now ends at
the write stage's way, whose enable and data both come from the victim choice. The
two layouts were placed, buffered and sized apart, and we did not trace the
difference further. SLVT cells stay at about 2%, most of them the clock tree's
buffers and gates, since the bank meets its clock with room. Power rose by the new
registers and the mark writes' tag cycles. All timing figures are estimates,
because the SRAM views are typical only.
