Spare cells
-----------

Both levels of both revisions carry groups of spare cells, so that a later fix can
be made in metal only. The layout's spares stage places them after the scan stitch
and before detailed placement. At that point global placement has spread the logic,
so each group takes sites that the logic left free, and the groups are fixed before
legalization, so that detailed placement, the clock tree and repair leave them in
place.

We chose the cells for the fixes that this design is likely to need: a state or
pipeline bit in the bank's control or the hub, a decode or qualifying term, a
parity, check-bit or compare bit, a two-way select, and a polarity, fanout or hold
fix. A group holds eleven cells, 5.778 um of row or 1.56 um\ :sup:`2`:

=======================  =====  ======================================================
cell                     count  use
=======================  =====  ======================================================
``SDFHx1_ASAP7_75t_L``   2      a register, or a register with enable: SE is the
                                enable, the new data goes to SI, and QN returns to D
                                through a spare inverter
``NAND2x1_ASAP7_75t_R``  2      decode and qualifying terms
``NOR2x1_ASAP7_75t_R``   1      decode and qualifying terms
``XOR2x2_ASAP7_75t_R``   1      parity, check-bit and compare fixes
``AOI22x1_ASAP7_75t_R``  1      a two-way select with inverted output, or an AND-OR
``INVx2_ASAP7_75t_R``    2      polarity, and the feedback of the enable register
``BUFx4_ASAP7_75t_R``    1      a long or heavily loaded net, or a hold delay
``TIELOx1_ASAP7_75t_R``  1      holds every input of the group low
=======================  =====  ======================================================

The flops are LVT, like the scan flops that the swap puts in, because flops of the
other flavours are barred. XOR2x2 is used because it is narrower than XOR2x1 in
this kit (0.594 against 0.648 um).

Every input of a group is on the net of the group's tie cell, the flops' clock and
scan pins included. The flops are therefore no sinks of the clock tree and no links
of a scan chain. The outputs are left open. The cells and the tie net are marked
dont_touch, so repair neither sizes nor removes them, and a change in metal clears
that mark on the cells it uses before it rewires them.

Grid and pitch
~~~~~~~~~~~~~~

The core is cut into squares of one pitch from its lower left corner. Every square
whose rows cover at least 5% of it gets a group, aimed at the middle of those rows.
Aims closer than half a pitch are merged, because a narrow alley split by a square's
edge would otherwise get two groups side by side. Each cell then takes the free
stretch of row nearest the aim, within half a pitch. The stage finds free sites by
querying the rows and the placed instances, and it treats macros, halos and
placement blockages as taken. A square over the bank's tag or check gap therefore
puts its group beside the gap.

We derived the pitch from the number of groups. For about 1.5% of a level's cells
in groups of eleven, N groups over the core area A outside the macros give a pitch
of sqrt(A / N) for whole squares. The bank's rows lie in alleys 10 to 18.7 um wide
and the top's in 12 um channels and strips, so many squares are only partly rows
and still earn a group. The pitch was therefore raised to the row multiple at which
the grid gives N groups. In trials, 14.58 um gave the bank 47 groups and 27.0 um
gave the top 113.

====================================  ======================  ======================
figure                                ``rac_bank``            ``rac_top``
====================================  ======================  ======================
core outside the macros               6,761 um\ :sup:`2`      59,047 um\ :sup:`2`
cells of the routed level, no spares  23,298                  75,311
groups aimed at                       32                      96
pitch for whole squares               14.5 um                 24.8 um
pitch                                 17.28 um (64 rows)      31.32 um (116 rows)
groups                                32                      96
spare cells, of them flops            352, 64                 1,056, 192
spare area                            49.9 um\ :sup:`2`       149.8 um\ :sup:`2`
share of the routed level's cells     1.5% base, 1.4% final   1.4% base, 1.3% final
====================================  ======================  ======================

Distance to a group
~~~~~~~~~~~~~~~~~~~

With a group in the middle of a full square, the farthest point of that square is
a corner, half a pitch away along x and along y, so the bound is one pitch. Over
every row site of the placed layouts, the farthest point lies 17.0 um from a group
in the bank and 32.8 um at the top. We measure distance along x and y to the
centre of the group's cells.

=================================  ============  ============
reach                              ``rac_bank``  ``rac_top``
=================================  ============  ============
bound, one pitch                   17.28 um      31.32 um
worst row site, placed             17.0 um       32.8 um
worst logic cell, routed base      17.0 um       32.5 um
worst logic cell, routed final     17.3 um       32.5 um
limit of the floorplan check       18 um         34 um
=================================  ============  ============

The floorplan and scan check holds every logic cell within the limit, every group
whole and fixed, no spare input open, and the spares at 1 to 2.5% of the layout's
cells. The band reaches 2.5% because a placed level has no tree or hold buffers yet,
and the placed top reads 1.93%. With group ``spare_02`` taken out of the placed
bank, the check reads 25.6 um and fails.

The figures are from layouts of both revisions built by this flow, not from a
release run. The final revision has the same floorplan, so its groups are aimed at
the same points, and both revisions' layouts pass the check at both levels.
