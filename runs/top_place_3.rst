Top placement 3: response and fill stages held in placement regions
===================================================================

On the floorplan of run 2 we tried to hold each response stage slice, the fill
stage, the hub, the west strip and the west output stage in their areas by
placement regions, found by query from the bank and notch positions, with each
group's registers added by name. The regions were created as inclusive (other
cells may enter), and the scan swap was made to keep a swapped flop in its group.

It failed. The placer treats every region as a fence for all other cells: the
cells outside the groups, which are the logic cells (the netlist is flat, so only
registers and instantiated cells carry their module's name), were left only the
area that no region covered.

::

   [INFO GPL-0014] Region name: top-level.   [INFO GPL-0019] Utilization: 41.474 %
   [INFO GPL-0014] Region name: west.        [INFO GPL-0019] Utilization:  7.885 %
   [INFO GPL-0014] Region name: hub.         [INFO GPL-0019] Utilization: 18.435 %
   wns max -1744.76                          (global placement)
   [INFO RSZ-9935] Room is short: the rows, or -max_utilization, leave 0 um^2 for buffers and larger cells.
   [ERROR DPL-0036] Detailed placement failed, 29069 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

Repair buffers join no group either, so every buffer on a net inside a region
would also have to move outside it. Regions were therefore dropped. The stages are
placed by what they connect to instead: the bank edges that their line quarters
leave from, the pins, the macros' pin faces and the slicing of the RTL (runs 2, 4
and 5). Where each slice landed is checked after every run.

=====================================  ==================
figure                                 regions
=====================================  ==================
stage reached                          global placement
WNS / TNS at global placement (ps)     -1,745 / -3,296,398
detailed placement                     failed, DPL-0036
=====================================  ==================

Not tried: adding the logic cells to the groups by connectivity. It would still
leave the repair buffers outside the regions.
