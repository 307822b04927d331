Bank floorplan D: data band north, tag band south
=================================================

This is the committed bank floorplan. The data band stands along the north edge
as two back-to-back pairs (``u_data0`` R0, ``u_data1`` MY, ``u_data2`` R0,
``u_data3`` MY). Alley A lies at the west edge, alley B between the pairs and
alley C at the east edge. The tag macro stands in the southwest corner (MY, facing
east onto the lookup logic), the check macro in the southeast corner (R0, facing
west), and the logic block between them lies under alley B. Every macro stands on
the outline. The read pins at the foot of every face now end at the logic block.

===========  ======  ======================================================
edge         layer   pins
===========  ======  ======================================================
west         M4      ``rd_data[127:0]``, ``fl_data[127:0]``, each level with its pin
                     on ``u_data0``
east         M4      ``rd_data[511:384]``, ``fl_data[511:384]``, level with
                     ``u_data3``
north        M5      ``fl_data[383:128]`` over alley B
south        M5      from the tag macro's face eastward: lookup, report, fill
                     header, invalidation, ``clk``, ``rst_n``, then
                     ``rd_data[383:128]`` with ``rd_valid``, ``rd_ready``,
                     ``rd_tag``, then ``dg_*``, ``err_*``, ``scan_*``
===========  ======  ======================================================

Sizing
------

At the outline of attempts B and C (113.89 x 136.89 um, 47.7%) this arrangement
gave 10,927, less than half of attempt C. We then sized it for 51%.

- With symmetric alleys (10.26, 21.4 and 10.26 um) it gave 13,481. Most of the
  overflow lay on the tag side: over the tag macro, in the 6 um between it and the
  data band, and over the west pair. Alley C, over the shorter check macro, had a
  10.9 um gap and little overflow.
- Alley A was widened at alley B's expense (12.42, 19.22 and 10.26 um): 10,679 at
  50.4%.
- Alley A was then trimmed to 12.15 um and alley B to 18.68 um, the least that
  holds the 256 fill pins at 1.5 tracks a pin: 51.1%, 10,778.

The outline is 110.16 x 136.89 um (core 108.0 x 134.73 um), with 3,524 um\ :sup:`2`
of cells and taps over 6,892 um\ :sup:`2` of core outside the macros.

Results
-------

All attempts used the same netlist of 19,686 cells and 4,957 flops.

===================================  ==================  ==================
figure                               attempt C           attempt D
===================================  ==================  ==================
outline (um)                         113.89 x 136.89     110.16 x 136.89
utilization                          47.8%               51.1%
global-route overflow                23,777              10,778
die above 100%                       18.8%               7.2%
WNS / TNS at placement (ps)          -182 / -4,816       -196 / -1,347
WNS / TNS at global route (ps)       -387 / -59,988      -254 / -4,676
worst hold at placement (ps)         -8                  -10
===================================  ==================  ==================

::

    [INFO GRT-9010] ... gcell edges exceed the adjusted capacity by 10778 tracks
    [INFO GRT-9011] Tightest area (30.8, 37.6) (33.1, 39.9) um: 202% of what
    detailed routing can fill; 7.2% of the die is above 100%.

Timing is the slow corner with the functional constraints, ideal clocks, and
placement or global-route parasitics, before any timing repair. The worst 20
paths all run from ``d_valid`` through the fill-line select (512 bits, in all four
alleys) and the check-bit encoders to ``d_check`` by the check macro, across the
whole bank. Hold is not repaired at this stage.

The SEC-DED encoder and decoder then changed to masks computed at elaboration,
and synthesis gave 19,605 cells (10,663 um\ :sup:`2` before scan) in place of 19,686.
The committed flow on that netlist, with the same floorplan, gives:

::

    PASS  utilization                  51.3% of 6892 um2 (cells 3536 um2), band 46-60%
    Total           971504        430099           44.27%             9 /  9 / 12265
    [INFO GRT-9011] Tightest area (28.5, 43.3) (30.8, 45.6) um: 206% of what
    detailed routing can fill; 7.5% of the die is above 100%.

WNS and TNS are 0 at placement and -39 / -117 ps at global route, and the worst
hold at placement is -8 ps. The overflow lies where it did, with more of it in
alley B (4,726 against 3,271). The figures below are those of the first netlist.

The pictures of the current run are ``build/rac_bank/place/rac_bank_congestion.png``
(overflow over macros and cell density) and ``build/rac_bank/place/rac_bank_placed.png``.

Where the overflow is
---------------------

=================================================  ==========  ========
region                                             direction   overflow
=================================================  ==========  ========
over the tag macro and the 6 um gap above it       H           4,036
alley A and over the west pair                     H           2,209
alley B, mostly where it meets the logic block     V           3,271
logic block                                        H           485
alley C and the gap over the check macro           H           459
rest                                               H and V     318
=================================================  ==========  ========

The largest classes over the tag macro, and where alley B meets the logic block:

::

    over the tag macro
     4786  43.1%   128 nets  u_data0/rd_out  ->  dec.data_q+dec.syndrome+dg_rdata+diag_word
     2479  22.3%   114 nets  d_data_write+diag_word  ->  u_data0/wd_in
    alley B at the logic block
     3002  13.3%   128 nets  u_data2/rd_out  ->  dec.data_q+dec.syndrome+dg_rdata+diag_word
     2385  10.6%   124 nets  u_data1/rd_out  ->  dec.data_q+dec.syndrome+dg_rdata+diag_word
     1533   6.8%    72 nets  d_data_write+diag_word  ->  u_data3/wd_in
     1498   6.7%    82 nets  d_data_write+diag_word  ->  u_data0/wd_in

Diagnosis
---------

- The outline's height is the two macro bands and 6.05 um. That gap over the tag
  macro is the only way from alley A to the logic block. Across it the router has
  about 190 tracks and puts about 265 there, with more over the tag macro itself.
  Quarter 0 needs about 300: its 128 read pins feed the diagnostic gather in the
  logic block, the 128-bit diagnostic word returns to its 128 write pins, and its
  check bytes, addresses and controls come the same way. Part of its own decoder
  logic also spills into the gap.
- Alley B meets the logic block with the read side of quarters 1 and 2, the
  diagnostic gather of all four data macros and the check macro, and the
  diagnostic word on its way to ``u_data0`` and ``u_data3``.
- The address, chip-enable and write-enable pins are at the north end of every
  face, the end away from the address register in the logic block. Those nets, with
  a fanout of five, cross the data macros (464 congested gcell crossings over the
  west pair alone).

Two measurements bound what a change elsewhere would give. Neither is committed.

- A trial netlist in which every quarter keeps its own diagnostic word, in the
  decoder's data register, and registers its own 32-bit lane for ``dg_rdata``
  (71 um\ :sup:`2` more before scan) gave 9,440 in this floorplan, 12% less. Its
  remaining overflow is the lane-replace multiplexer for quarter 0's write pins and
  quarter 0's decoder logic in the gap over the tag macro, and alley B.
- A gap of 9 um instead of 6 (outline 109.62 x 139.86 um, 49.4%) gave 6,999 with
  the same netlist.

What failed or went unchecked
-----------------------------

No detailed route was run, since global routing did not end without overflow.
The floorplan therefore does not route at 51%. Timing was not repaired, the clock
tree was not built and hold was not fixed. The figures rest on the typical-only
SRAM views with their 10% derate, so timing figures are estimates.

The three attempts and this one share one cause. Only two data macros can face
the side edges and run their quarters straight across. At a height of 136.9 um the
tag macro, 33 um wide and 47 um high, must close one of those alleys off from the
logic block but for a 6 um gap, and the RTL's single diagnostic word makes that
alley's quarter send about 300 nets through it. The other two quarters share one
alley, whose read side meets the logic block in a 19 um mouth.
