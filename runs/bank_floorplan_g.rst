Bank floorplan G: the gaps kept for wires
=========================================

This is the committed bank floorplan. It is floorplan D with narrower alleys A and C,
soft placement blockages over the two gaps that lead out of them, and the netlist of
attempt E with the changes below. The data band stands along the north edge as in D
(``u_data0`` R0, ``u_data1`` MY, ``u_data2`` R0, ``u_data3`` MY), the tag macro in the
southwest corner (MY) and the check macro in the southeast corner (R0), and the pins
are those of D.

==================  ========  ========  ========  ====================  ===========
floorplan           alley A   alley B   alley C   outline (um)          utilization
==================  ========  ========  ========  ====================  ===========
D                   12.15     18.68     10.26     110.16 x 136.89       51.3%
G                   11.43     18.68     10.00     109.188 x 136.89      51.1%
==================  ========  ========  ========  ====================  ===========

Cause and fix
-------------

No horizontal layer crosses a macro, so the gap over the tag macro (6.05 um, about
160 horizontal tracks) is quarter 0's only way to the logic block, and the gap over
the check macro (10.85 um) quarter 3's. After attempt E quarter 0 needs 110 to 120 of
those tracks. Each of its cells that lands in the gap or beyond it adds crossings,
and the overflow grows fast: at the outline of G, with E's netlist, it was 4,619.

- The gaps are covered by soft placement blockages, from the east face of alley A to
  the tag macro's face and over the check macro, so that they hold wires. The rows
  directly under alley A stay open, because the low bits of quarter 0 sit there next
  to the read pins at the foot of ``u_data0``.
- Quarter 0 left alley A because timing-driven placement pulled its cells toward the
  middle of the bank. The same netlist placed without timing overflowed by only 330
  but missed timing by 317 ps. The pulls came from single flops or late ports that
  drove every quarter, and each now meets a register or a short net inside the
  quarter:

  =============================================  ================================
  late path across the bank                      change
  =============================================  ================================
  double error to the 520-bit skid select        the skid writes on a hit and
                                                 only its occupancy waits for the
                                                 double error
  ``rd_ready`` to the skid loads                 every quarter slice of the skid
                                                 keeps its own occupancy copy
  ``spare_valid`` to the fill head select        a copy in every quarter slice
  stall to the check bits, encoder select and    a copy of the stall register in
  decoder gates                                  every quarter
  lane select of a diagnostic access             a register in every quarter,
                                                 a cycle behind the request
  write select of a diagnostic write             a copy in every quarter
  check bits from the far check macro to the     the word's parity is registered
  syndrome and parity trees                      directly, and the check bits
                                                 join the data trees at their ends
  =============================================  ================================

- The alleys were then sized for 51%: alley C at the 10 um that the floorplan check
  asks of a face on the outline, alley B at the 18.68 um that holds 256 fill pins,
  and alley A at the rest.

Results
-------

The committed flow (``make place-bank`` and the trial global route of
``flow/congestion.tcl``) on the netlist of 19,121 cells and 4,873 flops:

::

    PASS  utilization                  51.1% of 6761 um2 (cells 3452 um2), band 46-60%
    Total           952274        360392           37.85%             1 /  2 / 12
    [INFO GRT-9011] Tightest area (61.6, 50.2) (63.8, 52.4) um: 109% of what
    detailed routing can fill; 0.8% of the die is above 100%.

===================================  ==================  ==================
figure                               D                   G
===================================  ==================  ==================
outline (um)                         110.16 x 136.89     109.188 x 136.89
utilization                          51.3%               51.1%
global-route overflow                12,265              12
die above 100%                       7.5%                0.8%
WNS / TNS at placement (ps)          0 / 0               0 / 0
WNS / TNS at global route (ps)       -39 / -117          0 / 0
worst hold at placement (ps)         -8                  -9
nets across the gap over the tag     267                 107
trial detailed route                 not run             0 violations
===================================  ==================  ==================

Four more placements with other seeds of the global placer gave 9, 5, 43 and 27 of
overflow, all with WNS 0 at global route. What overflow is left lies at the mouth of
alley B.

The trial detailed route ran the router on the trial global route of the placed
design, with all signal nets and the clock net as one net without its tree, in 1 min
23 s on four threads:

::

    Total wire length = 208295 um.
    Total number of vias = 235008.
    TRIAL DETAILED ROUTE VIOLATIONS 0

The congestion map is ``build/rac_bank/place/rac_bank_floorplan_g.png``.

What was left unchecked
-----------------------

- No clock tree, timing repair, hold repair or fill was run, so the figures are those
  of a placed design with ideal clocks. Timing rests on the typical-only SRAM views
  with their 10% derate, and is an estimate.
- The router ran once, on the default seed. The tree, the hold buffers at the data
  macros' pin faces and the repair buffers will take some of the margin in the alleys.
- The outline is 0.97 um narrower than D, so the top's outline and bus plan must
  follow it.
- The final revision's 8% of logic was not placed. Alley A has the least room for it.
