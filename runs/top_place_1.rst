Top placement 1: causes of the first placement's misses
========================================================

The first placement of the top used the first synthesis (43,049 cells), the
510 x 336 um outline and an abstract and slow timing view written from the first
placed bank (133.1 x 156.9 um, placement parasitics, ideal clocks). It missed
1,000 ps by 365 ps at SS. We read every failing endpoint by where its time goes
(logic, buffers, wire) and how far it runs, and found five causes.

- The response merge beside ``u_bank1`` took its ``out_ready`` from the merge
  beside ``u_bank0``, 168 um away, and that one net steered the enables of all
  522 head flops. The net ran 894 um through 15 buffers.
- The fill forwarding register in the hub loaded its 580 bits when a bank's
  ``fl_ready`` said the previous fill was taken, so ``fl_ready`` of ``u_bank2``
  crossed 210 to 410 um and then fanned out to 580 enables, and on through the
  input buffer's 1,160 enables.
- ``fill_ready``, ``inv_ready`` and ``xlat_rsp_ready`` were gated by the core
  reset synchronizer in the west strip, 310 to 440 um from their pins, on a net
  that also carried the core's synchronous resets.
- The hub's report buffer for ``u_bank2`` was placed beside the bank, so its
  ready came back from the hub's slot logic over 683 um in the same cycle.
- Inside ``u_regs`` the OR of the four bank selects steered 256 DIAG_DATA
  flops.

::

   u_rsp_path.u_merge1.out_data   from u_rsp_path.u_merge0.in_ready   -365.0 ps  110 ends  168 um  buffers 719 ps  wire 345 ps
   u_hub.u_fill.fl_data           from u_bank2/fl_ready               -183.9 ps  115 ends  212 um  buffers 615 ps
   u_hub.u_fill.u_input.out_data  from u_bank2/fl_ready               -174.4 ps  534 ends  411 um
   inv_ready                      from u_core_reset.rst_out_n         -152.7 ps  324 um
   u_hub.g_report[2].u_buffer.in_ready  (to itself)                    -57.6 ps  683 um of wire

Fixes
-----

- Every response stage is cut into four slices, one per line quarter. Each slice
  keeps its own copy of the stage's valid, ready and round-robin state; all see
  the same inputs and make the same decisions, so a ready steers only its own
  quarter's 128 to 138 flops.
- The fill input buffer and the forwarding register became three fill slots that
  stay put from arrival to departure. Only slot pointers move, so a bank's
  ``fl_ready`` reaches a few pointer flops, and the forwarded slot reaches the
  bank buses through a one-hot multiplexer. It also saved about 1,300 cells.
- The ready gates got two synchronizers of their own, one beside the request pins
  and one for the host-interface readies, both from ``rst_n``.
- Each DIAG_DATA lane got its own copy of the bank-access flag.

Results
-------

The fixed RTL was placed in the same floorplan and with the same bank views.

=====================================  ==================  ==================
figure                                 first placement     fixed RTL
=====================================  ==================  ==================
synthesized cells                      42,169              40,851
WNS / TNS at placement (ps)            -365 / -40,717      -261 / -8,788
WNS / TNS at global route (ps)         -537 / -122,458     -375 / -64,026
worst hold at placement (ps)           +19                 -7
global-route overflow (tracks)         54,217              64,616
standard-cell utilization              24.9%               24.3%
=====================================  ==================  ==================

The remaining misses were the lookup ready of ``u_bank2`` into stage 1 of the
request pipeline (-166 ps over 220 um), the forwarded fill from the new slot
pointer to ``u_bank2`` (-158 ps), the scan output of ``u_bank2`` to its port on
the far south edge (-261 ps) and the quarter-0 slice of the merge beside
``u_bank1``, whose flops the placer spread over 157 um. The overflow lay in the
12 um channels and the 12 um strip above the bottom banks, which carried every
line bus. The bank was then reworked to 110.16 x 136.89 um with pins on all four
edges, so the floorplan was redone (run 2).

The hold miss of 7 ps is the fill port's data entering the slot flops with no
logic between pin and flop. Hold is repaired after the clock tree.
