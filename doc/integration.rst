Remote access cache: integration
================================

The remote access cache (RAC) of one 400 Gb/s NIC port is delivered as one hardened
block, ``rac_top``, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). The top holds
the request pipeline, the region table, the hub with its translation cache, the
response path, the APB registers and four copies of the hardened bank partition
``rac_bank``, with 29 SRAM macros in all. The ports and registers are specified in
*Remote access cache: ports and registers*, and the build in *Remote access cache:
implementation plan*.

.. image:: images/rac_top_floorplan.png
   :width: 480
   :alt: floorplan of rac_top, an L shape with the four bank partitions, the hub's four translation macros and the region table

The figures come from the release run of ``d8cbf99`` (record ``signoff_5``) where
the text says so, and otherwise from the closing sign-off run of the base revision
(record ``signoff_2``), whose layouts differed from the release's in the banks'
supply straps and in what was laid out after them. The release run of ``v1.0.2``
(record ``signoff_6``) gave the layouts of ``d8cbf99``'s byte for byte, with the
same figures, and signed off all four configurations. Pins and outlines were read
from the routed DEF of each level, and the outline, pins and pin order are the
same in both runs and in both revisions. Release 1.1 changes the clock trees, the
clock gates, the spare cells and the bank's diagnostic access, in the same outline
and pins. Its figures come from its release run of ``cb9d91b`` (record
``signoff_11``), whose layouts are those of record ``clock_tree_2``, where the text
names release 1.1.

Outline and pins
----------------

The top is an L whose north-east corner is cut out for the host-interface block.
Coordinates are in um from the south-west corner.

=======================  ==============================================================
item                     value
=======================  ==============================================================
die corners              (0, 0), (512.784, 0), (512.784, 188.730), (234.306, 188.730),
                         (234.306, 320.490), (0, 320.490)
notch                    278.478 x 131.760, from x = 234.306 and y = 188.730
area                     127,650 um\ :sup:`2` (bounding box 164,342 um\ :sup:`2`)
core                     the outline inset by 1.08 on each side, 125,855 um\ :sup:`2`
rows                     asap7sc7p5t, 0.270 high on a 0.054 site
routing                  M1 to M7, with M6 and M7 over the banks
banks, R0, lower left    ``u_bank0`` (148.224, 28.080), ``u_bank1`` (269.376, 28.080),
                         ``u_bank2`` (390.528, 28.080), ``u_bank3`` (13.104, 176.928)
=======================  ==============================================================

All 1,593 signal pins are rectangles of 0.024 x 0.4 um that touch the outline, on M4
along edges that face east or west and on M5 along edges that face north or south.
Within a row the ports follow the order of the table, alphabetically within each
prefix, and each bus starts with bit 0 at the lower coordinate. The east edge and
both north edges carry no pins.

==================  =====  ====================================  ====  ================  ============
edge                layer  ports                                 pins  span              pitch
==================  =====  ====================================  ====  ================  ============
west, x = 0         M4     ``rsp_*``                             524   y 2.2 to 58.0     0.096, 0.144
\                          ``clk``, ``rst_n``, ``req_*``         82    y 60.7 to 163.3   1.248, 1.296
notch, y = 188.730  M5     ``fill_*``                            579   x 235.4 to 305.2  0.096, 0.144
notch, x = 234.306  M4     ``miss_*``, ``xlat_*``, ``inv_*``     306   y 189.9 to 318.2  0.384, 0.432
south, y = 0        M5     ``apb_*``                             83    x 2.7 to 97.2     1.152
\                          ``scan_en``, ``scan_*[8]``            3     x 98.3 to 100.6   1.152
\                          ``scan_*[7:6]``, below ``u_bank3``    4     x 103.7 to 106.7  about 1.0
\                          ``scan_*[1:0]``, below ``u_bank0``    4     x 238.8 to 241.8  about 1.0
\                          ``scan_*[3:2]``, below ``u_bank1``    4     x 360.0 to 362.9  about 1.0
\                          ``scan_*[5:4]``, below ``u_bank2``    4     x 481.1 to 484.1  about 1.0
==================  =====  ====================================  ====  ================  ============

The 885 notch pins touch the notch edges, where the host-interface block abuts. The
router takes the empty notch for an obstruction and reports two markers at each of
these pins, 1,770 in all. Sign-off's routing and DRC checks find no fault there.

The bank partition is a rectangle of 109.188 x 136.890 um with its core inset by
1.08 um. Its abstract blocks M1 to M5 over the whole outline and leaves M6 and M7
to the level above. Its control edge is south, and all four banks stand in R0.

=====  =====  ========================================================  ====  ================
edge   layer  ports                                                     pins  span
=====  =====  ========================================================  ====  ================
south  M5     lookup, report, fill header and handshake, invalidation,  528   x 33.6 to 92.1
              ``clk``, ``rst_n``, ``rd_data[383:128]`` with its
              handshake and tag, diagnostic, error and scan ports
west   M4     ``rd_data[127:0]``, then ``fl_data[127:0]``               256   y 52.9 to 128.7
east   M4     ``rd_data[511:384]``, then ``fl_data[511:384]``           256   y 52.9 to 128.7
north  M5     ``fl_data[383:128]``                                      256   x 46.1 to 64.5
=====  =====  ========================================================  ====  ================

The supply pins of the bank are its M5 straps, 25 per rail, 0.312 um wide and
4.32 um apart, over the full height. Its ports leave or enter registers, and its
constraints leave 450 ps of the period to the level above on each side. The minimum
input delay is 30 ps on the lookup, fill, invalidation and ready inputs and 0 on the
diagnostic, reset and scan inputs. The mean clock arrival at its registers, which
the level above must match at its own registers, is written beside its timing views
(208.2, 161.6 and 137.0 ps at SS, TT and FF for the base bank of release 1.1).
The top's own registers on one bank's ports can spread over some 50 ps, so an
integrator who balances the two sides of each port should aim each bank's
registers at the middle of the mean arrivals of the top's register groups on that
bank's ports (record ``port_skew_3``).

Clocks and resets
-----------------

===========  ============  ================================  ===========================
pin          edge          clock                             mean arrival, SS / TT / FF
===========  ============  ================================  ===========================
``clk``      west, y 60.7  1.0 GHz, 100 MHz in shift mode    408.6 / 325.0 / 280.8 ps
``apb_clk``  south, x 2.7  100 MHz, asynchronous to ``clk``  184.8 / 146.0 / 125.8 ps
===========  ============  ================================  ===========================

The mean arrival is the insertion delay of the clock from its pin to the registers,
and the port budgets below count from it. The table gives sign-off's figures for
the base top of release 1.1 (``v1.0.2``: 582.3 / 435.8 / 351.7 ps on ``clk``). Both
clocks carry 30 ps of setup and
10 ps of hold uncertainty. The port registers of both levels on ``clk`` lie within
31.4 ps of the mean at SS and 34.6 ps at FF in release 1.1, against 50 ps.

Both resets are active low:

- ``rst_n`` (west, y = 62.0) resets the core and ``apb_rst_n`` (south, x = 97.2)
  the APB half. Each asserts at once and is released after two edges of its own
  clock by a synchronizer, so the SoC may release it at any time. ``rst_n`` must
  stay low for at least two cycles of ``clk``. The only constraint on a reset pin
  is a maximum delay of 1,000 ps from the pin, and hold is not timed.
- The ready outputs are forced low as soon as the reset pin of their domain falls,
  so no port takes a transfer at an edge at which its reset pin is low. The valid
  outputs and ``inv_ack`` are low within three ``clk`` edges after ``rst_n`` falls.
- A core reset alone clears all core state. The host interface must be reset with
  the cache, because nothing owed across the reset is sent or expected. An init
  sweep of 256 cycles follows, and the first request is taken about 260 cycles
  after ``rst_n`` rises. The region table must then be programmed again. An APB
  access that starts before the core is ready, or during which ``rst_n`` asserts,
  ends with ``PSLVERR``, except within a few ``apb_clk`` cycles after the core
  becomes ready or after ``rst_n`` falls, where the synchronizers allow either
  outcome.
- An APB reset alone returns the APB half to idle and abandons the access in
  progress. The core half finishes that access, which may take effect, and core
  traffic goes on undisturbed.

Register accesses cross between the clocks by a four-phase handshake through
synchronizers. The paths between the clocks are bounded to 1,000 ps with hold not
timed, so ``clk`` and ``apb_clk`` need no phase relation. The rules are in *Remote
access cache: ports and registers*, section Resets.

Port budgets
------------

The budgets are the SoC's share of the period, outside the pins, in ps. An input
delay is the latest arrival of data at the pin after the clock edge at the block's
mean register, and an output delay is the time that the SoC needs after the pin.
The block keeps the rest of the period, less the uncertainty.

===============================================  ===========  =============  =============
ports                                            clock        func, in/out   shift, in/out
===============================================  ===========  =============  =============
``req_*``, ``rsp_*``                             ``clk``      500 / 500      500 / 500
``fill_*``, ``miss_*``, ``xlat_*``, ``inv_*``    ``clk``      400 / 400      400 / 400
``apb_*``                                        ``apb_clk``  4,000 / 4,000  4,000 / 4,000
``scan_in[7:0]``, ``scan_out[7:0]``              ``clk``      500 / 500      4,000 / 4,000
``scan_in[8]``, ``scan_out[8]``                  ``apb_clk``  500 / 500      4,000 / 4,000
===============================================  ===========  =============  =============

- The minimum input and output delay is 0 at all ports. The interface registers
  of the SoC must therefore be clocked no earlier than the block's mean register,
  that is, balanced to the insertion delay above. This matters most at the fill
  inputs, whose hold at FF is met with delay cells against a minimum delay of 0.
- The SDC of each mode gives each delay against a reference register near the
  mean (``-reference_pin``). A Liberty view written from the routed layout carries
  the insertion delay in its arcs, as the bank's views do.
- The inputs are timed with a ``BUFx4_ASAP7_75t_R`` as driver and the outputs
  with a load of 10 fF, in both modes and at all corners. Each port meets a buffer
  before any logic. A weaker driver or a larger load must be timed again.
- ``rst_n`` and ``apb_rst_n`` have the maximum delay given above. ``scan_en`` is
  a constant in both modes (0 in func, 1 in shift), so none of its transitions is
  timed.

With these budgets the top met setup at SS with +39.0 ps and hold with +5.7 ps in
release 1.1 (sign-off's figures on its layouts), the worst of both modes and all
corners.

Scan
----

The block has nine scan chains. Shift mode holds ``scan_en`` at 1 and runs both
clocks at 100 MHz through their functional trees. ``scan_en`` is also the test
enable of the clock gates, so all gates are open while it is high, and there is no
other test-mode pin. Since ``scan_en`` is timed only as a constant, the test
program should change it while the clocks are stopped.

Chains 0 to 7 shift on ``clk`` and chain 8 on ``apb_clk``, and no chain crosses a
clock domain, so there are no lockup latches. Top chain k enters chain k mod 2 of
bank k div 2 straight from its ``scan_in`` pin, and its top segment then runs from
the bank's ``scan_out`` to the top's ``scan_out`` pin. Chain 8 holds the APB
block's flops and passes no bank. The lengths below were read by the scan shift
simulation of release 1.1's release run (record ``signoff_11``), on the routed netlists
of the base revision.

=====  ===========  ======================  =====  ========================
chain  clock        bank chain              flops  scan_out against scan_in
=====  ===========  ======================  =====  ========================
0      ``clk``      ``u_bank0`` chain 0     3,869  inverted
1      ``clk``      ``u_bank0`` chain 1     3,867  inverted
2      ``clk``      ``u_bank1`` chain 0     3,869  inverted
3      ``clk``      ``u_bank1`` chain 1     3,867  inverted
4      ``clk``      ``u_bank2`` chain 0     3,868  not inverted
5      ``clk``      ``u_bank2`` chain 1     3,867  inverted
6      ``clk``      ``u_bank3`` chain 0     3,868  not inverted
7      ``clk``      ``u_bank3`` chain 1     3,867  inverted
8      ``apb_clk``  none                    86     not inverted
=====  ===========  ======================  =====  ========================

Each bank chain holds 2,441 or 2,440 flops and each top segment 1,428 or 1,427.
Only the ten asynchronous flops of the two reset synchronizers and the unused
spare flops (section Spare cells) are off the chains (*Remote access cache: implementation
plan*, Scan). The SRAM macros are on no chain
and can be reached through the diagnostic registers.

Spare cells
-----------

Both levels of both revisions carry groups of spare cells for a change in metal
only. A group holds two ``SDFHx1_ASAP7_75t_L`` scan flops, two ``NAND2x1``, one
``NOR2x1``, one ``XOR2x2``, one ``AOI22x1``, two ``INVx2`` and one ``BUFx4`` (all
``_ASAP7_75t_R``), and a ``TIELOx1_ASAP7_75t_R`` that holds every input of the
group low. The groups stand on a square grid over the rows outside the macros, one
near the middle of the rows of each square, fixed in place.

==========  ======  =====  =====  ====================  ========  ===================
level       groups  cells  flops  area                  pitch     reach
==========  ======  =====  =====  ====================  ========  ===================
rac_bank    32      352    64     49.9 um\ :sup:`2`     17.28 um  18.5 um (17.1 worst)
rac_top     96      1,056  192    149.8 um\ :sup:`2`    31.32 um  34 um (32.7 worst)
==========  ======  =====  =====  ====================  ========  ===================

The figures are from release 1.1's layouts of ``30f36a2`` (record ``clock_tree_2``).
The spares are 1.6% of the routed bank's cells and of the top's, and are counted
apart in our cell report. The final revision has the same groups, at 1.5% and 1.6%
of its cells, with the farthest logic 17.2 and 31.8 um from a group. The reach is measured along
x and y from any logic
cell to the centre of its nearest group, and the floorplan and scan check holds it.
Each bank copy carries its own 32 groups. Cells are named ``spare_G_KINDn`` (for
example ``spare_07_nand1``), the tie cell ``spare_G_tie`` and its net
``spare_G_low``. The layout's spares report lists each group's centre. The spare
flops' clock, data and scan pins are tied low, so they are on no scan chain and are
no sinks of the clock tree, and the chain lengths above leave them out.

A change in metal only uses them as follows:

- Take cells from the groups nearest the logic to be changed. A used cell keeps its
  name, so that one pattern, ``spare_*``, names every spare in the frozen comparison
  of the changed layout, which holds the placement and base layers of the released
  one and lists ``spare_*`` as its exception for the netlist.
- On the routed database, clear dont_touch on each cell to be used and on its
  group's ``spare_G_low`` net, since a pin of a dont_touch cell cannot be
  disconnected. Then take each input to be used off that net, connect it to its new
  net, and connect the outputs to their loads. Inputs that the change does not need
  stay tied.
- A spare flop's clock pin goes to a leaf net near the group: a leaf of the free
  clock, or the leaf of the gate whose enable covers the new function (``clk``, or
  ``apb_clk`` at the top). Its SE goes to ``scan_en`` and its SI onto a chain, by
  cutting one chain hop near the group in metal, so the design stays full scan.
  For a register with enable, D comes from the group's AOI22, with the enable and
  the inverted new data on one side and the inverted enable and QN on the other,
  through a spare inverter. The flop's output is QN. Hold is timed again at FF
  after the change, the new chain hop included.
- Route only the changed nets: incremental global routing, the wires of each
  changed net removed, and detailed routing. No cell moves, so only metal and via
  layers change. The layout is then extracted and timed again, since a new sink on
  the tree and the new wires move the skew and slack near the group.
- The floorplan and scan check counts the spare cells that are wired into the
  logic as in use, and fails on a spare input left open.

A trial on the routed base bank wired ``spare_02_buf0`` onto a logic net this way.
The incremental route left no violation, and sign-off's routing check passed. A
frozen comparison with the bank before the change, keeping the placement, the base
layers and the netlist with ``spare_*`` as its exception, passed with one change
allowed, no cell added, moved or resized, and two nets rerouted. The floorplan and
scan check counted one spare cell in use.

Supply and IR drop
------------------

The supply pins ``VDD`` and ``VSS`` are the top's M7 straps, 95 per rail, 0.544 um
wide and 5.4 um apart. The VDD straps lie at x = 3.72 + 5.4 k and the VSS straps
0.64 um west of them, for k = 0 to 94. The 43 straps of each rail west of the notch
run from y = 1.07 to 319.42, and the other 52 end at 188.66. Below M7 the top has an
M6 grid of the same width and pitch, M5 straps of 0.12 um every 5.4 um over its own
cells, and M1 and M2 rails. The M5 straps of the banks are joined to the M6 straps
where they cross.

The block is fed from bumps, 16 um square, on a 50 um grid for each rail. Both rails
share the rows, VSS 25 um east of VDD. The rows run along the middle of the bottom
banks, and the columns are set 12.5 um inside the notch's west edge, so each
translation macro has a bump of one rail over it and one of the other within 25 um.
A bump is kept only where its whole pad lies on the L, so none falls in the notch.

=====  =================================  ===================================  =====
rail   columns, x                         rows, y                              bumps
=====  =================================  ===================================  =====
VDD    46.8 to 496.8, every 50            46.5, 96.5, 146.5, and 196.5,        42
                                          246.5, 296.5 for x up to 196.8
VSS    21.8 to 471.8, every 50            46.5, 96.5, 146.5, and 196.5,        45
                                          246.5, 296.5 for x up to 221.8
=====  =================================  ===================================  =====

An M7 strap that passes under a pad of its rail is joined to the pad along its
length. The analysis takes a feed point every 1 um of that length (1,989 on VDD and
2,040 on VSS) and holds each at the ideal supply. Any drop above M7, in the SoC's
upper metal, bumps and package, is not counted and must come out of the SoC's
budget. A bank is analysed alone with its feed at the crossings of the top's M6
straps with its M5 straps (625 points per rail).

The specification's limit is a static drop of 3% per rail, shared as 2.5% for the
top and 0.5% for a partition because the two drops add. The analysis runs at the
typical corner, 0.7 V, so the shares are 17.5 mV and 3.5 mV.

=============  ===============  ===============  ===================================  =====
level          VDD              VSS              worst at                             limit
=============  ===============  ===============  ===================================  =====
rac_bank       0.25% (1.74 mV)  0.24% (1.70 mV)  the tag macro                        0.5%
rac_top        2.09% (14.6 mV)  1.72% (12.0 mV)  ``u_hub.u_tlb_way3`` on VDD,         2.5%
                                                 ``u_bank2`` on VSS
rac_top final  2.09% (14.6 mV)  1.74% (12.2 mV)  ``u_hub.u_tlb_way3`` on VDD,         2.5%
                                                 ``u_bank2`` on VSS
=============  ===============  ===============  ===================================  =====

These are the figures of release 1.1's layouts of ``30f36a2`` (record ``clock_tree_2``). Both
levels meet their shares in both revisions. The banks' M5 straps are 0.312 um wide:
with 0.12 um straps the top read 2.78% and 3.16%, most of it along the straps inside
the banks (records ``top_ir_1`` and ``top_ir_2``). ``v1.0.2`` read 2.15% and 1.73%
at the base top and 2.25% and 1.76% at the final top, whose worst VDD point was then
the clock buffer of the region table's macro (record ``signoff_5``).

Views
-----

``make handoff`` builds the hand-off views of each level and revision into
``build/handoff/REVISION/LEVEL/``, where REVISION is ``base`` or ``final`` and LEVEL
is ``rac_top`` or ``rac_bank``. Nothing that it builds is committed.

=========================================  ================================================
file                                       contents
=========================================  ================================================
``LEVEL.gds``                              layout merged with the cells and macros, and
                                           for the top with the banks
``LEVEL.lef``                              abstract with outline, signal pins, supply
                                           straps and obstructions
``LEVEL_ss.lib``, ``_tt``, ``_ff``         timing models at SS (0.63 V, 100 C), TT
                                           (0.7 V, 25 C) and FF (0.77 V, 0 C)
``LEVEL.v``                                routed netlist, at the top with the banks as
                                           instances of ``rac_bank``
``LEVEL_ss.spef``, ``_tt``, ``_ff``        extracted parasitics of each corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``    constraints of each mode
=========================================  ================================================

The kit gives one set of RC rules for the three corners, so the three
SPEF files hold the same wire parasitics. The SDC files are written from the
routed layout, with every port's reference register named, and need none of the
project's scripts. The top's timing views leave out the exceptions between
``clk`` and ``apb_clk``, so they are tighter than the top on those paths. The bank's LEF and Liberty views are the
ones that the top was laid out and signed off against. ``make handoff`` reads every
level's views back (``scripts/handoff_check.py``): the pins and directions of the LEF
and of each Liberty view against the netlist's ports, the LEF's supply pins, the
design of each SPEF, the clock of each SDC, the GDS cell and the manifest's digests.
It compares no timing arc or value, and the top's own LEF and Liberty views are
used by no later step of ours.

Estimates
---------

The kit's SRAM macros (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_64x256``) have a single Liberty view, at TT. Both levels time them at
all three corners with a derate of 10% (0.90 early, 1.10 late) in place of the 5% on
cells and wires. In that view the clock-to-output delay is 218 ps and the setup
time 50 ps. These figures rest on it and are estimates:

- the setup and hold slacks at SS and FF of both levels and flat timing across them,
- the way-choice slack of the bank (+213.8 ps base, +246.5 ps final, by the flow's
  extraction at SS),
- the SS and FF Liberty views of both levels, which were written with the same
  derated macro view.

Power and IR drop are estimates too. Sign-off takes the activity of the workload
run of the testbench at TT (14,755 ns, without cell delays, so glitches are left
out). It counts each macro at the specification's assumed power (9 mW for a 256x128,
5 mW for a 256x64 and 6 mW for a 64x256 macro) plus what its Liberty view states.
In the release run the top draws 366.2 mW in the base revision, about 523 mA on
each rail, of which 284.1 mW are the four banks at 71.03 mW each from the bank
run, and 371.9 mW in the final revision, with banks at 72.14 mW.

Final revision
--------------

The final revision makes the victim choice of each bank requester-aware. It is the
frozen RTL with the patch of ``eco/final.patch``, built in the frozen outlines.
Its sign-off configurations hold the ports, pin shapes, pin order and outline of
both levels to those of the routed base revision, and both levels passed sign-off
with them in the release runs of ``v1.0.1`` and ``d8cbf99``. The latency, the limits, the port budgets and the clocking are
those of the base. What differs for an integrator:

- ``ID`` reads ``0x5241_4302`` (revision 2) in place of ``0x5241_4301``.
- ``req_group`` now steers replacement. Each bank keeps the groups of its last 20
  counted lookups, a full LRU order per set and group marks in the tag word.
- Diagnostic reads of the tag word of a bank show the marks of ways 0 to 3 in bits
  [25:22] of ``DIAG_DATA1``, ``DIAG_DATA3``, ``DIAG_DATA5`` and ``DIAG_DATA7``. They
  read 0 in the base revision. A diagnostic tag write sets them as written.
- ``DIAG_ADDR`` group 1 to 4 with macro 6 reads the replacement state of that bank,
  the LRU order of the set in ``DIAG_DATA0`` and the group counts in ``DIAG_DATA1``.
  It is read only, and a write command to it ends with ``PSLVERR``. In the base
  revision macro 6 ends with ``PSLVERR`` as well.
- The first hit of a group on a line writes its mark and takes one tag cycle of the
  bank. A one-bank stream over freshly filled lines runs at 961 hit lines per 1,000
  cycles, and at 1,000 once each line has been hit by all groups that use it.
- The bank has 305 more flops, so the chain lengths differ from the table above.
  The scan shift passes through every chain of the final netlists.
- Each bank draws 71.4 mW in release 1.1, 1.3% above the base.

The rules are in *Remote access cache: ports and registers*, section Final revision,
and the final bank layout in *Base and final revision of the bank*.

Open items
----------

- The final revision's first-touch rate (961 lines per 1,000 cycles) is under 990.
  The goal is met in steady state, where it reads 1,000.
- The fill inputs keep 1,050 delay cells for hold in the base top and 1,091 in the
  final in release 1.1 (record ``clock_tree_2``), because the input delay's
  reference register and the capturing register take opposite derates on a clock
  tree of about 400 ps, and the minimum input delay is 0 (record ``hold_1``).
- Three mutants survive and two branches are not covered, in states that no run
  reaches. Each is bounded by an assertion, and none is excluded.
