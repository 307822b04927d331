Bank route 1: clock tree, hold repair and routing of the bank
=============================================================

The bank of record G was taken through the new stages of ``flow/run.tcl`` (clock
tree, global route, detailed route, extraction) at eight threads, with the slow and
fast corners loaded together. Four runs were made on the same netlist and
floorplan, each changing one thing that the previous run showed.

Run 1 repaired hold with a margin of 20 ps. Before repair 6,894 endpoints missed
hold at FF. Hold repair stopped at its buffer cap (4,618 buffers, 20% of the cells)
in the clock-tree stage, and the global-route stage added 4,847 more. A probe of the
fast corner before repair showed why so many: 1,348 of the 2,025 endpoints under
0 ps are flops behind bank inputs, whose budget allows an arrival at the mean clock
edge while their own clock comes up to 26 ps later, 494 are SRAM input pins, which
ask about 50 ps of hold, and only 183 are scan inputs.

::

  u_fills.gen_slice[3].spare[23]$_DFF_P_/D   required 207.44   arrival 167.21   -40.23
    clock network delay (propagated)  165.90 launch (mean, port budget), 191.66 capture

Run 2 lowered the margin to 5 ps, since the hold uncertainty of 10 ps is already in
the constraints. The count hardly moved (8,926 buffers at the tree and 911 more at
global route): the inputs and SRAM pins need their delay whatever the margin. Run 3
freed the kit's delay cells (HB1 to HB4, which the platform bars with the other xp
sizes) for hold repair, and the count halved. Run 4 put a buffer on every port,
after the sign-off run of run 3 found 55 ports that met logic directly. Run 5 gave
each SRAM its own leaf buffer, after the same run found the first register of scan
chain 1, beside a data macro, clocked 95 ps after the mean (limit 50), and set the
M5 straps every 4.32 um in place of 5.4 um, after the IR check dropped 0.54% on VDD
(limit 0.5).

========================  =========  =========  =========  =========  ===================
figure                    run 1      run 2      run 3      run 4      run 5 (committed)
========================  =========  =========  =========  =========  ===================
hold margin               20 ps      5 ps       5 ps       5 ps       5 ps
delay cells allowed       no         no         yes        yes        yes
hold cells added          ~9,600     ~9,900     ~5,500     not kept   5,531 delay cells
detailed route            not run    not run    0 DRC      0 DRC      0 DRC
WNS, SS, own extraction   0          0          0          0          0
worst hold, own extract.  -62 ps     -3.8 ps    +5.7 ps    +7.0 ps    +6.6 ps
========================  =========  =========  =========  =========  ===================

The hold cell counts of runs 1 to 3 add up the repair reports of the clock-tree and
global-route stages, and that of run 5 counts the delay cells in its DEF.

The clock tree of runs 1 to 3 reached 4,873 flops with 303 buffers, 290 to 313 ps of
latency and 23 ps of skew at the tree's own reading. Detailed routing takes about
20 seconds and ends with no violation. The routed bank of run 5 holds 26,712 cells
without fillers and taps (21,181 logic and 5,531 delay cells), against 19,121 in
synthesis, and 0.2% of them are SLVT.

The figures above come from the flow's own extraction with the flow's constraints,
in which the scan enable is free. Sign-off's figures for run 5 are in
``runs/signoff_1.rst``.
