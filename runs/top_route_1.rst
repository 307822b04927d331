Top route 1: the first routes of the top, and the south strip
=============================================================

The top of record ``top_place_6`` was taken through the new stages at eight threads,
against the views of the routed bank (``runs/bank_route_1.rst``). Two runs were
made on the first netlist. Both were stopped in detailed routing.

Run 1a, with the 21.6 um south strip. The clock tree reached 11,430 sinks with 682
buffers, and the four bank clock pins were balanced against the bank views'
latency (232 to 617 ps from the root, the bank pins earliest). Global routing
started with 11,845 tracks of overflow and ended with 102 after nine extra rounds,
and the repair after it left 1,159. Repair added 3,181 hold cells. WNS was -1.8 ps
and hold -5.6 ps at global route. Detailed routing fell from 4,725 violations to
294 in five rounds and then stayed between 264 and 294 for ten minutes, so the run
was stopped.

::

  Viol/Layer          M2     V3     M4     V4     M5     V5     M6     V6     M7
  Cut Spacing          0      1      0      2      0      2      0     43      0
  Metal Spacing        4      0      5      0      2      0    110      0    125

The violations sat on M6, V6 and M7 over the south pin face of ``u_bank1`` (x 300
to 340 um, y 20 to 40 um) and over the north faces of ``u_bank1`` and ``u_bank2``.
The nets were the read data of ``u_bank1``'s south face and the repair buffers on
them. The global router's congestion, by 25 um bins, was packed into the south
strip under ``u_bank0`` and ``u_bank1`` (x 175 to 300 um, y 0 to 30 um): the strip
carries the lookups, the read data of quarters 1 and 2 from all three bottom banks
and their merge stages, so the router spilled onto M6 over the banks' south edges,
among the top's straps and their vias. The strip had been sized on placement
congestion alone (12, 16.2 and 21.6 um in records ``top_place_4`` and
``top_place_5``), before the tree, the port buffers and 3,181 hold cells.

Run 1b, with the south strip at 27 um, and the RTL of the second review's fixes. The
outline grew to 320.5 um high. Global routing ended with 60 tracks over (594 after
repair), WNS 0 and hold +3.0 ps. Detailed routing fell to 153 violations, still on
M6 and M7 at the same faces, and stayed between 150 and 210. It ended at its new time
limit of 30 minutes in a restart that counted 2,026, of which the router placed
1,770 between the ``fill_*`` pins and the notch of the die, which it treats as an
obstruction.

===========================  ==================  ==================
figure                       run 1a (21.6 um)    run 1b (27 um)
===========================  ==================  ==================
global route overflow        102 / 1,159         60 / 594
  (before / after repair)
WNS / hold at global route   -1.8 / -5.6 ps      0 / +3.0 ps
detailed route, best round   264                 153
detailed route, at stop      stopped by hand     2,026 (time limit)
===========================  ==================  ==================

The extraction of run 1b found 206 nets touching another net and refused to keep
parasitics. The flow now extracts such a layout anyway, so that it reaches
sign-off with its shorts listed, and gives the scan enable an input delay once it
is freed, since the top's constraints time it by case analysis alone.
