Bank route 1: clock tree, hold repair and routing of the bank
===========================================================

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
the constraints. The count hardly moved (8,926 and 911 buffers): the inputs and
SRAM pins need their delay whatever the margin. Run 3 freed the kit's delay cells
(HB1 to HB4, which the platform bars with the other xp sizes) for hold repair, and
the count halved. Run 4 put a buffer on every port, after the sign-off run of run 3
found 55 ports that met logic directly.

========================  =========  =========  =========  ===================
figure                    run 1      run 2      run 3      run 4 (committed)
========================  =========  =========  =========  ===================
hold margin               20 ps      5 ps       5 ps       5 ps
delay cells allowed       no         no         yes        yes
hold cells added          ~9,600     ~9,800     5,500      about 5,700
detailed route            not run    not run    0 DRC      0 DRC
WNS, SS, own extraction   0          0          0          0
worst hold, own extract.  -62 ps     -3.8 ps    +5.7 ps    +7.0 ps
========================  =========  =========  =========  ===================

The clock tree of run 4 reaches 4,873 flops with 303 buffers, 290 to 313 ps of
latency and 23 ps of skew at the tree's own reading, and the six SRAMs are clocked
from the register tree's nearest leaves. Detailed routing takes about 20 seconds and
ends with no violation. The routed bank holds 21,302 logic cells and 6,446 delay
cells (27,748 without fillers and taps, against 19,121 in synthesis).

The figures above come from the flow's own extraction with the flow's constraints,
in which the scan enable is free. Sign-off's figures for run 3 and run 4 are in
``runs/runs.rst``.
