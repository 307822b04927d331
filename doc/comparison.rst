Base and final revision of the bank
===================================

The final revision makes the bank's victim choice requester-aware (*Remote access
cache: implementation plan*, Final revision). Both banks below were laid out by
the same flow, settings and frozen outline in the release run of release 1.1,
commit ``c5f0281`` (record ``signoff_10``), from the base revision's RTL and
from that RTL with ``eco/final.patch`` applied. The figures of ``v1.0.2`` (records
``signoff_5`` and ``signoff_6``) stand beside them.

=========================================  ==============  ==============  ========  ==================
figure                                     base            final           change    v1.0.2 base / final
=========================================  ==============  ==============  ========  ==================
cells, synthesis                           18,014          19,355          +7.4%     19,121 / 20,753
cells, routed, spares included             21,577          22,915          +6.2%     23,961 / 24,721
cell area, routed, spares included         3,525.7 um2     3,745.1 um2     +6.2%     3,653.3 / 3,853.0
utilization after placement                51.1%           54.3%           +3.2      52.1% / 55.8%
worst slack, way-choice path, SS           +245.8 ps       +195.4 ps       -50.4     +217.6 / +243.3
setup slack at SS, whole bank              +59.5 ps        +68.8 ps        +9.3      +54.3 / +69.2
hold slack at FF, whole bank               +8.1 ps         +7.6 ps         -0.5      +9.8 / +8.5
SLVT share, routed                         2.0%            1.7%            -0.3      1.0% / 0.4%
power at TT, workload                      70.6 mW         71.7 mW         +1.6%     71.0 / 72.1
=========================================  ==============  ==============  ========  ==================

Utilization is the share of the 6,761 um\ :sup:`2` outside the macros that the
placed cells take, as the floorplan check counts it on the placed bank. The base
revision reached 51.1% at its freeze, and the plan's figure for the final revision
is about 55%. After routing the banks take 53.2% and 56.5%.

The way-choice path is the compare cycle behind the tag macro: the tag read data,
the compare, the hit and victim choice, and the data macros' address or enable
register. Its slack is the worst path through the tag macro's read pins at SS,
timed with sign-off's parasitics of each bank (``make way-choice``):

- base: from ``u_tag.u_macro/rd_out[221]`` to ``w_place[2]$_DFF_P_/D``, +245.8 ps,
- final: from ``u_tag.u_macro/rd_out[122]`` to ``w_word[118]$_DFF_P_/D``, +195.4 ps.

The final revision's victim choice adds about 35 ps of logic to the path (by the
estimate of the synthesized netlists). With the clock gating the compare stage's
results load into gated registers. In the base revision the way-choice path ends
at the write stage's one-hot way of a fill, and in the final revision at the write
stage's word, which the victim choice edits. The two layouts were placed, buffered
and sized apart, and we did not trace the difference further. SLVT cells stay at
about 2%, most of them the clock tree's buffers and gates. The whole bank's worst
path at SS, in both revisions, runs from a quarter's spare-entry select
(``encode_spare``) through the fill's check-bit encoder into the check bits of the
data stage. Power rose by the new registers and the mark writes' tag cycles. All
timing figures are estimates, because the SRAM views are typical only.
