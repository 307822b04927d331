Top placement 2: floorplan for the 110 x 137 um bank
====================================================

The bank was reworked to 110.16 x 136.89 um with pins on all four edges. We wrote
its abstract and slow timing view ourselves from the placed bank
(``build/rac_bank/place``): the abstract with every used layer blocked, and the
timing view at SS from the bank's functional constraints without their driving
cell, with placement parasitics and ideal clocks. Figures that rest on this view
are estimates.

=====================  ======  =========================================================
bank edge (as drawn)   layer   pins
=====================  ======  =========================================================
south                  M5      lookup, report, fill header and handshake, invalidation,
                               clock and reset, ``rd_data[383:128]`` with its handshake,
                               diagnostic, error and scan
north                  M5      ``fl_data[383:128]``
west                   M4      ``rd_data[127:0]`` and ``fl_data[127:0]``
east                   M4      ``rd_data[511:384]`` and ``fl_data[511:384]``
=====================  ======  =========================================================

Floorplan
---------

Every bank stands in R0, which turns its control edge south. The flow finds the
edge of ``lk_valid`` on the bank's abstract: a bank drawn with it on the north edge
would stand in MX, and one with it on a side edge stops the flow.

- The bottom banks face a south strip, which carries the lookups from the west
  strip, the response stages of quarters 1 and 2 and the banks' control nets.
  Quarters 0 and 3 leave the banks into the channels, where their response stage
  slices sit.
- The bottom banks' fill pins of quarters 1 and 2 face a top strip under the
  notch, 24 um high. The fill stage sits there, under the fill pins on the notch's
  south edge.
- ``u_bank3`` stands one 12 um channel in from the west edge and one 12 um band
  above the bottom banks, so its control edge faces the band, toward the west strip.
  A 5.4 um strip above it takes its north fill pins.
- The hub lies between ``u_bank3``'s east channel and the notch. Its four
  translation macros stand in two facing pairs at its north side.
- The outline height is the two banks, the band and the strips. The width is 1.6
  times the height, and the west strip takes what is left after three banks, two
  channels and an east channel for ``u_bank2``'s quarter 3: 488.592 x 305.370 um
  with a 12 um south strip, a west strip of 119.952 um, and the notch from
  x = 235.278 um and y = 173.880 um.
- Responses leave on the lower part of the west edge, requests enter above them.
  Misses, translations and shootdowns use the notch's west edge beside the hub.
  APB and the ``apb_clk`` chain sit on the south edge below the west strip, and
  each bank's two chains have their pins on the south edge below that bank's own
  scan pins.

RTL changed with it: stage 1 of the request pipeline became two entries read
through pointers. A bank's ``lk_ready`` now steers only the pointers and the four
lookup valids, and the decision to take a request from the input buffer depends
on no bank. The fault-room rule was generalised from one entry to two (every
lookup in stage 1, and the fault being pushed, has a place reserved in the fault
buffer), which leaves it unchanged for a stage of one.

Results
-------

=====================================  ==================  ==================
figure                                 run 1 (fixed RTL)   this run
=====================================  ==================  ==================
bank outline (um)                      133.1 x 156.9       110.16 x 136.89
top outline (um)                       510.354 x 336.150   488.592 x 305.370
WNS / TNS at placement (ps)            -261 / -8,788       -107 / -392
WNS / TNS at global route (ps)         -375 / -64,026      -196 / -8,320
worst hold at placement (ps)           -7                  -7
global-route overflow (tracks)         64,616              180
standard-cell utilization              24.3%               19.3%
=====================================  ==================  ==================

::

   u_rsp_path.g_quarter[0].u_merge1.last   from g_quarter[0].u_merge0.in_ready   -106.9 ps  104 um  logic 281 ps  buffers 556 ps
   u_rsp_path.g_quarter[0].u_merge0.in_ready  (to itself)                          -34.3 ps
   u_bank2/dg_wdata                        from u_regs.u_diag.dg_wdata           -12.5 ps  479 um  buffers 725 ps

The global route overflowed on 169 gcell edges, none short of tracks. The notch
corner and the hub were clean. Run 4 takes up the remaining misses.
