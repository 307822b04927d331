Base and final revision of the bank
===================================

The final revision makes the bank's victim choice requester-aware (*Remote access
cache: implementation plan*, Final revision). Both banks below were laid out by
the same flow, settings and frozen outline in release 1.1's layouts of
``30f36a2`` (record ``clock_tree_2``), from the base revision's RTL and
from that RTL with ``eco/final.patch`` applied. The figures of ``v1.0.2`` (records
``signoff_5`` and ``signoff_6``) stand beside them.

=========================================  ==============  ==============  ========  ==================
figure                                     base            final           change    v1.0.2 base / final
=========================================  ==============  ==============  ========  ==================
cells, synthesis                           18,014          19,355          +7.4%     19,121 / 20,753
cells, routed, spares included             21,389          22,961          +7.3%     23,961 / 24,721
cell area, routed, spares included         3,497.9 um2     3,736.1 um2     +6.8%     3,653.3 / 3,853.0
utilization after placement                51.1%           54.3%           +3.2      52.1% / 55.8%
worst slack, way-choice path, SS           +238.5 ps       +226.5 ps       -12.0     +217.6 / +243.3
setup slack at SS, whole bank              +67.5 ps        +88.1 ps        +20.6     +54.3 / +69.2
hold slack at FF, whole bank               +8.5 ps         +8.3 ps         -0.2      +9.8 / +8.5
SLVT share, routed                         2.0%            2.9%            +0.9      1.0% / 0.4%
power at TT, workload                      70.5 mW         71.4 mW         +1.3%     71.0 / 72.1
=========================================  ==============  ==============  ========  ==================

Utilization is the share of the 6,761 um\ :sup:`2` outside the macros that the
placed cells take, as the floorplan check counts it on the placed bank. The base
revision reached 51.1% at its freeze, and the plan's figure for the final revision
is about 55%. After routing the banks take 52.8% and 56.3%.

The way-choice path is the compare cycle behind the tag macro: the tag read data,
the compare, the hit and victim choice, and the data macros' address or enable
register. Its slack is the worst path through the tag macro's read pins at SS,
timed with sign-off's parasitics of each bank (``make way-choice``):

- base: from ``u_tag.u_macro/rd_out[218]`` to ``d_addr[0]$_DFF_P_/D``, +238.5 ps,
- final: from ``u_tag.u_macro/rd_out[182]`` to ``w_place[3]$_DFF_P_/D``, +226.5 ps.

The final revision's victim choice adds about 35 ps of logic to the path (by the
estimate of the synthesized netlists). With the clock gating the compare stage's
results load into gated registers. In the base revision the way-choice path ends
at the data macros' address register, and in the final revision at the write
stage's one-hot way of a fill, which the victim choice sets. The two layouts were
placed, buffered and sized apart, and the difference was not traced further. SLVT
cells stay at 2 to 3%, most of them the clock tree's buffers and gates. The whole
bank's worst path at SS runs in the base revision from a quarter's spare-entry
select (``encode_spare``) through the fill's check-bit encoder into the check bits
of the data stage, and in the final revision from the compare stage's set
(``c_set``) into the write stage's one-hot way. Power rose by the new registers and the mark writes' tag cycles. All
timing figures are estimates, because the SRAM views are typical only.
