Top placement 5: south strip and lookup copies
==============================================

After run 4 the placement met 1,000 ps, but the trial global route overflowed in
the 12 um south strip under ``u_bank0`` and ``u_bank1`` (3,003 tracks, 2,469 of
them horizontal there), and the worst path at global route was the lookup bus to
``u_bank2``, 444 um from stage 1 on one net shared by all four banks.

- The south strip was widened from 12 to 16.2 um (5a), and then to 21.6 um (5c).
  The outline grows with it at 1.6:1, and the west strip takes the extra width.
- Each bank got its own copy of the stage-1 read pointer, its own lookup
  multiplexer and its own ``lk_region_ok`` flop (5b), so each lookup bus runs from
  its own driver to one bank. The copies cost about 400 cells and added three
  lookup buses to the south strip, which the wider strip takes.

Results
-------

===================  ==================  ========  =============  =============  ========  ========  =======
run                  outline (um)        cells     WNS/TNS (ps)   at route (ps)  hold ps   overflow  util.
===================  ==================  ========  =============  =============  ========  ========  =======
4e                   488.592 x 305.370   38,327    0 / 0          -82 / -613     -7        3,003     19.1%
5a, strip 16.2 um    495.504 x 309.690   38,327    -41 / -41      -108 / -305    -7        589       17.8%
5b, lookup copies    495.504 x 309.690   38,749    0 / 0          -10 / -17      -7        2,167     18.0%
5c, strip 21.6 um    504.144 x 315.090   38,749    0 / 0          0 / 0          -7        126       16.6%
===================  ==================  ========  =============  =============  ========  ========  =======

Run 5c is the committed floorplan. The layout flow repeated it from the Makefile
(``make synth-top``, ``make place-top``, then the flow's trial global route) with
the same figures, in checked mode with the one exception noted below::

   wns max 0.00
   tns max 0.00
   [INFO GRT-9038] Overflow: 126 tracks on 125 gcell edges, 0 edges short of tracks.
   PASSED: floorplan and scan check of rac_top, 0 failures

Of the 126 overflowed tracks, 109 lie in the south strip, 9 in the band, 6 near
the notch corner and 1 in the hub. The response slices sit where their quarters
leave the banks: quarters 1 and 2 of both merges in the south strip, quarter 3 of
the merge beside ``u_bank1`` in the channel east of it, quarter 0 of the merge
beside ``u_bank0`` west of that bank, and the west output stage at the response
pins. The fill slots sit in the top strip under the fill pins. The stage from
``u_bank3`` was placed beside the west output stage rather than beside
``u_bank3``, so its long wire is the one from the bank.

The worst setup slack at placement is +80 ps.

Hold, with ideal clocks: the worst is -7 ps, on the fill slot flops fed straight
from the fill pins (1,056 endpoints, -3,157 ps in all, and no other). At SS the SRAM inputs
have at least 68 ps of hold slack and the bank inputs 85 ps. With the fast-corner
cell views (the SRAMs have a typical view only, and the bank a slow view only)
the SRAM inputs keep at least 12 ps, with 161 of 690 under 50 ps, mostly the
translation macros' write data. All of it is for hold repair after the clock tree;
the alleys between the facing translation macros are 14.6 um wide.

Open points:

- The layout flow's first check (``check_setup`` at global placement) stops
  checked mode on ``rst_n`` and ``apb_rst_n``, which the constraints bound by
  ``set_max_delay`` as asynchronous inputs and give no input delay. The committed
  run was made with that one message (STA-9760) let pass on the command line.
- Timing at placement has no timing repair, so a long wire costs about 1.4 ps/um.
  Run-to-run spread on other floorplans was about 40 ps.
- Testbench, on the RTL of run 5c: with the bench as it stood when run 4 began,
  all twelve runs and random seeds 3 to 5 pass (1,000 hit lines per 1,000 cycles,
  hit latency 11 cycles, acknowledge after 270 cycles). With the bench in the tree
  at the end of this work, random seed 2 fails on a hit in ``u_bank0`` set 16 that
  the scoreboard cannot explain, while seeds 1 and 3 to 10 and the other eleven
  runs pass; the same bench fails seeds 7 and 10 with the earlier top RTL, on
  translation requests. Which side is at fault is not settled.
- Not run: clock tree, timing repair, detailed route, extraction, any corner but
  SS, and the bank's own fast view.
