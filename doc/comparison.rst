Base and final revision of the bank
===================================

The final revision makes the bank's victim choice requester-aware (*Remote access
cache: implementation plan*, Final revision). Both banks below were laid out by
the same flow, settings and frozen outline in the release run of release 1.1,
commit ``44af95e`` (record ``signoff_8``), from the base revision's RTL and
from that RTL with ``eco/final.patch`` applied. The figures of ``v1.0.2`` (records
``signoff_5`` and ``signoff_6``) stand beside them.

=========================================  ==============  ==============  ========  ==================
figure                                     base            final           change    v1.0.2 base / final
=========================================  ==============  ==============  ========  ==================
cells, synthesis                           19,913          21,143          +6.2%     19,121 / 20,753
cells, routed, spares included             24,631          24,468          -0.7%     23,961 / 24,721
cell area, routed, spares included         3,942.6 um2     4,038.3 um2     +2.4%     3,653.3 / 3,853.0
utilization after placement                55.8%           58.8%           +3.0      52.1% / 55.8%
worst slack, way-choice path, SS           +252.6 ps       +162.3 ps       -90.3     +217.6 / +243.3
setup slack at SS, whole bank              +14.9 ps        +60.2 ps        +45.3     +54.3 / +69.2
hold slack at FF, whole bank               +9.5 ps         +6.8 ps         -2.7      +9.8 / +8.5
SLVT share, routed                         2.1%            1.7%            -0.4      1.0% / 0.4%
power at TT, workload                      70.6 mW         71.8 mW         +1.7%     71.0 / 72.1
=========================================  ==============  ==============  ========  ==================

Utilization is the share of the 6,761 um\ :sup:`2` outside the macros that the
placed cells take, as the floorplan check counts it on the placed bank. The base
revision reached 51.1% at its freeze, and the plan's figure for the final revision
is about 55%. Both now lie some five points higher, because each macro keeps a
diagnostic copy of its word beside it (record ``diag_word_1``).

The way-choice path is the compare cycle behind the tag macro: the tag read data,
the compare, the hit and victim choice, and the data macros' address or enable
register. Its slack is the worst path through the tag macro's read pins at SS,
timed with sign-off's parasitics of each bank (``make way-choice``):

- base: from ``u_tag.u_macro/rd_out[58]`` to ``d_ce[3]$_DFF_P_/D``, +252.6 ps,
- final: from ``u_tag.u_macro/rd_out[58]`` to ``w_place[2]$_SDFF_PP0_/D``, +162.3 ps.

The final revision's victim choice adds about 35 ps of logic to the path (by the
estimate of the synthesized netlists). With the clock gating the compare stage's
results load into gated registers, and the final revision's worst path now ends at
the write stage's way, whose enable and data both come from the victim choice. The
two layouts were placed, buffered and sized apart, and we did not trace the
difference further. SLVT cells stay at about 2%, most of them the clock tree's
buffers and gates. The whole base bank's worst path at SS runs from the write
select into a data macro's write data, through the delay cells that pad the SRAM's
hold. Power rose by the new registers and the mark writes' tag cycles. All timing figures are estimates,
because the SRAM views are typical only.
