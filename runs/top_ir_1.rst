Top IR 1: the top's grid and bumps
==================================

Sign-off 1 read a static drop of 3.08% on VDD and 4.48% on VSS at the hub's
translation macros, against the top's share of 2.5% (``runs/signoff_1.rst``). This
record re-derives the top grid and the bump plan (*Remote access cache:
implementation plan*, Power grid and IR drop) and judges them with the sign-off
command's IR check alone.

Cause
-----

Three things were found.

- That run counted the banks at 0 mW. A hardened block's power comes from a run
  of its own on the same GDS, and the levels check of that run found none, because
  the bank's GDS had been merged again. A routed top with the same grid, checked
  here without a bank run, reads 3.08% and 4.48% again, and its IR script gives
  every bank 0.0 W. With a bank run on the bank's GDS (71.05 mW), the same layout
  reads 5.72% on VDD at ``u_bank1`` and 4.54% on VSS (the check before, below).
- The grid had M6 straps of 0.288 um every 5.4 um and M7 straps of 0.544 um every
  10.8 um, 7.1 and 8.0 ohm per square.
- The two rails' bumps were offset by 25 um in both axes. The rows of one rail
  passed 21 um from the middle of the banks, where the analysis draws the largest
  share of a bank's current, the VSS row above y = 188 um fell in the notch, and
  the VSS column nearest the hub's east macros stood 34 um from the notch edge.

The analysis draws a bank's current at the middle and at both ends of each of its
M5 supply straps (the nodes of its pin shapes), and the current then runs along
the 0.12 um strap to the nearest crossing with a top M6 strap. With every M7 strap
held at the supply, the banks still read 1.38% on VDD and 1.99% on VSS (estimate),
which is the floor that no top grid removes.

Signal tracks
-------------

The M6 and M7 wires of a routed top with the first grid, counted at the densest cut
across each region (M6 across the height, M7 across the width):

==================  ==========  ===========  ==========  ===========
region              M6 tracks   M6 wires     M7 tracks   M7 wires
==================  ==========  ===========  ==========  ===========
``u_bank1``         2,138       701          1,706       931
``u_bank0``         2,138       623          1,706       882
channels            2,138       712          187         96
south strip         421         240          7,978       2,373
band                186         125          7,978       1,685
top strip           354         195          4,351       947
hub                 2,226       682          1,733       226
west strip          2,138       418          2,111       246
==================  ==========  ===========  ==========  ===========

M7 is busiest over ``u_bank0`` and ``u_bank1``, where the fill and response buses
drop to the bank pins, and M6 in the band and the strips, which carry those buses
along the bottom leg. With the grid below the busiest cuts take at most 44% of the
M6 tracks that are left over a bank and 73% of those on M7 (``u_bank1``). The band
is the tightest place, where 125 M6 wires meet 130 free tracks, and the router moves
a few of them over the banks.

Fix
---

M6 and M7 straps of 0.544 um, each rail every 5.4 um, and bumps in shared rows
along the middle of the banks, VSS 25 um east of VDD, anchored at the notch, and
kept only where the whole pad lies on the L (42 VDD and 45 VSS bumps).

Both layout runs went from the top's synthesis to the final stage at four threads
against the routed bank's views. Layout run 1 kept the M6 pair 0.096 um apart.
Global routing had no edge short of tracks, but detailed routing left 28
violations besides the 1,770 notch markers, 26 of them shorts to VDD on M6 along
the south pin row of ``u_bank3`` (y = 176.96 to 177.3 um), which the 0.544 um VDD
strap covered::

  Viol/Layer          M4     M5     M6
  Corner Spacing       0      0      1
  EOL                306    579      1
  Short              306    579     26

Layout run 2 starts the pair at 2.46 um with a gap of 0.984 um, which keeps both
rails clear of every bank's pin rows, and routed with the notch markers alone. A
further try that set the M6 pitch to 5.316 um, so that both rails cross each bank
within 2.3 um of its edges, read worse on VDD in the estimate (3.06%) and was not
laid out.

Results
-------

Both checks are ``signoff run signoff/rac_top.toml --only ir -j 4``, the one
before on a routed top with sign-off 1's grid and feed points, the one after on
layout run 2 (``--out build/signoff/ir``). Both count each bank at 71.05 mW from
the bank's own run (``--only power,lvs``, which puts the bank's GDS among its
inputs). The estimates rebuild the grid on the placed top with the layout tool
and solve it with OpenROAD's ``analyze_power_grid``, as sign-off does, with its
layer resistances and fixed powers per instance (cells by area). The layout tool's
own solver read the hub's macros two to three times higher than sign-off, and
served only to compare bump plans quickly.

====================================  =============  =============  ==========================
case                                  VDD            VSS            worst at
====================================  =============  =============  ==========================
sign-off 1 (banks at 0 mW)            3.08%          4.48%          ``u_tlb_way0``, ``u_tlb_way3``
before, old grid, banks counted       5.72%          4.54%          ``u_bank1``, ``u_tlb_way3``
after, new grid and bumps             2.77%          3.16%          ``u_bank3``, ``u_bank2``
estimate, after, final bank power     2.97%          3.40%          ``u_bank3``, ``u_bank2``
estimate, M7 held at the supply       1.38%          1.99%          the banks
====================================  =============  =============  ==========================

::

  before  fail drop/VDD: 5.7196 % (at most 2.5), 40 mV at u_bank1 (320.702, 107.18)
          fail drop/VSS: 4.5403 % (at most 2.5), 31.8 mV at u_hub.u_tlb_way3.u_macro (221.946, 277.344)
  after   fail drop/VDD: 2.7747 % (at most 2.5), 19.4 mV at u_bank3 (64.43, 256.028)
          fail drop/VSS: 3.1556 % (at most 2.5), 22.1 mV at u_bank2 (440.943, 108.572)
          note: static, with ideal supplies: VDD at the 1989 points of power.sources; VSS at the 2040 points of power.sources

After the change the hub's macros read at most 2.16% (VDD) and 1.36% (VSS). The
estimate on the same layouts was within 0.1 point of sign-off (before 5.67% and
4.45%, after 2.75% and 3.15%).

=================================  ==========================  ==========================
figure                             sign-off 1 grid             layout run 2
=================================  ==========================  ==========================
global route, first pass           110 tracks over the         65 tracks over the
                                   adjusted capacity, no edge  adjusted capacity, no edge
                                   short of tracks             short of tracks
global route after repair          719 over, none short        943 over, none short
detailed route                     1,770 notch markers         1,770 notch markers
WNS, hold (own extraction)         0, +8.2 ps                  0, +3.6 ps
=================================  ==========================  ==========================

Not met, not run
----------------

The top still misses its 2.5% share on both rails, now at the banks. About 1.4 to 2
points of it lie on the path from the top's M6 crossings into the banks' pins,
inside the banks' outlines. Closing it needs the bank's abstract to carry more M5
supply pin nodes nearer the crossings, or a split of the limit that counts that
path to the bank's own 0.5%. Neither is a change of the top grid.

Only the IR check was run on the new layout: timing, routing, DRC and LVS were not,
and its GDS was not merged. The bank's feed points move with the M6 straps. The
bank's IR check, run on a copy of the project with the bank's feed file written
from layout run 2 (``power_sources.py bank``), reads 0.34% on VDD and 0.33% on VSS
(2.36 mV), as before, although the new M6 straps moved the crossings by up to
0.9 um. The bank's committed feed file still holds the old points,
and the bank's full sign-off was not run on the new ones.

M6 over the banks
-----------------

After layout run 2 the worst points were in the banks (``u_bank3`` on VDD,
``u_bank2`` on VSS). The core's M6 pairs fall on a bank wherever the core's pitch
puts them, so a node at the end of a bank's M5 strap could lie up to 4.8 um from
the nearest M6 crossing of its rail (the north ends of the bottom banks on VSS).

In a third grid the banks had M6 pairs of their own, set from each bank's south edge: VSS at
1.0 um, VDD 0.64 um above it, every 5.164 um, so that 27 pairs cross the straps
with the first and last just inside the pin rows and the 14th across the middle.
pdngen removed the core's M6 over a bank, joined the bank's pairs to the M5 pins
and to the core's M7 (cut pitch 0.078 um), and fed every bank at the same 675
points per rail. The pairs block the same 536 of 2,139 M6 tracks over a bank as
before.

Layout run 3 (a trial in a scratch folder) had no halo on the bank grid. Where an
M7 strap straddles a bank's east edge, the core's M6 stub and the bank's pair
both reached that strap, and pdngen stacked V6 arrays on top of each other.
Detailed routing left 714 cut spacing violations on V6 and 8 same-net spacing
violations on M6, all on VDD and VSS at the east edges of ``u_bank0``,
``u_bank2`` and ``u_bank3``, besides the notch markers. Layout run 4 keeps the
core's M6 at least 1.08 um from a bank's east and west edges and routed with the
notch markers alone. A check of the grid's own shapes found no M6 pair closer than
0.072 um and no V6 cuts closer than 0.046 um.

The halo costs the channels. pdngen trims a core M6 stub back to its last M7
crossing, so in the channel between ``u_bank0`` and ``u_bank1`` the VDD stubs lose
the M7 strap that straddles the bank's edge and end 3.3 um short of it. The cells
there read 2.48% on VDD in the estimate, against 2.06% without the halo. A halo of
0.6 um gives the same figure.

=============================================  =======  =======  ====================================
case                                           VDD      VSS      worst at
=============================================  =======  =======  ====================================
sign-off, layout run 2                         2.77%    3.16%    ``u_bank3``, ``u_bank2``
estimate, layout run 2 grid                    2.75%    3.15%    ``u_bank3``, ``u_bank2``
estimate, run 3 grid (no halo)                 2.16%    2.17%    ``u_tlb_way3``, ``u_bank2``
estimate, run 4 grid (halo 1.08 um)            2.48%    2.22%    channel cells
estimate, run 3 grid, banks at 76.7 mW         2.16%    2.34%    ``u_tlb_way3``, ``u_bank2``
sign-off, layout run 4                         3.00%    2.39%    clock buffers in the channels
=============================================  =======  =======  ====================================

The estimates of the grids of runs 2 to 4 were made on the placement of run 4.
The estimate at 76.7 mW was made on the placement of run 2. With the bank
grid, the banks' own worst points read 1.80% on VDD and 2.17% on VSS, against
2.75% and 3.15%.

Sign-off on layout run 4 (``--only ir -j 4 --out build/signoff/ir2``, banks at
71.05 mW)::

  fail drop/VDD: 2.9989 % (at most 2.5), 21 mV at clkbuf_0__14450_ (267.732, 90.45)
  pass drop/VSS: 2.3891 % (at most 2.5), 16.7 mV at clkbuf_3_3__f__14450_ (380.808, 105.84)

The banks then read at most 1.91% on VDD and 2.26% on VSS in sign-off (2.77% and
3.16% after layout run 2), and the hub's macros 2.16% and 1.36% as before. The
worst points moved to the clock buffers in the channels between the bottom banks
(``clkbuf_0__14450_`` between ``u_bank0`` and ``u_bank1``), which draw more than
the estimate's share by area. After layout run 2 the top's cells read at most
2.14% and 1.42%. With the core's M6 no longer running through the banks, a
channel is fed only by its own short M6 stubs and their M7 crossings, and the halo
shortens those stubs further.

=================================  ==========================  ==========================
figure                             layout run 3 (no halo)      layout run 4
=================================  ==========================  ==========================
global route, first pass           70 tracks over the          121 tracks over the
                                   adjusted capacity, no edge  adjusted capacity, no edge
                                   short of tracks             short of tracks
global route after repair          372 over, none short        173 over, none short
detailed route                     1,770 notch markers, 714    1,770 notch markers
                                   V6 cut spacing, 8 M6
                                   spacing
WNS, hold (own extraction)         -13.6 ps, +6.1 ps           0, +2.83 ps
=================================  ==========================  ==========================

This grid was not kept, because it moved the VDD miss into the channels
(3.00% against 2.77%). The committed grid is that of layout run 2.

Open after this attempt:

- The top misses its share with both grids. A grid that keeps the core's stubs
  on the M7 straps at a bank's edge without stacking V6 arrays, or denser M6 in the
  12 um channels, is the next step. Neither was tried, and run 3's grid, which
  reads 2.16% in the estimate, was not checked in sign-off.
- Only the IR check was run on layout run 4. Timing, routing, DRC and LVS
  sign-off were not, and its GDS was not merged.
