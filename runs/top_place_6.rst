Top placement 6: the committed flow on the routable bank
========================================================

The top was placed by ``make place-top`` at commit ``8780cd9``, from committed files
alone: the bank of record G (109.188 x 136.89 um), its abstract and its SS, TT and
FF timing views written by the flow's own views step from the placed bank without
the ports' driving cell, and the top's floorplan of run 5c. Figures are at SS with
the functional constraints, ideal clocks and placement parasitics, so they are
estimates.

===========================  ==============================  ==============================
figure                       run 5c (views of bank D)        this run (views of bank G)
===========================  ==============================  ==============================
outline                      504.144 x 315.090 um            504.144 x 315.090 um
WNS / TNS at placement       0 / 0 ps                        -6.7 / -6.7 ps
worst hold at placement      -7 ps                           -6.8 ps
standard-cell utilization    16.6%                           16.4% (8,977 of 54,723 um2)
channels                     12.00 um                        12.00 um
===========================  ==============================  ==============================

The one failing endpoint is the scan output ``scan_out[7]``, which the functional
constraints give a port budget of 500 ps; its last flop sits 476.7 ps from the pin
in time. It is the scan chain's end, placed by the stitch order, and the clock tree
and the pin's buffer will move it. The floorplan and scan check passes with nine
chains (eight on ``clk``, one on ``apb_clk``), and sign-off's early check passes on
this placed top with 54,630 endpoints timed. No global route was run on it.
