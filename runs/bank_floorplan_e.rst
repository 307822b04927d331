Bank floorplan E: the line logic by quarter, in floorplan D
============================================================

Floorplan D overflowed in two places: the 6 um gap over the tag macro, which is
quarter 0's only way to the logic block, and the mouth of alley B. Most of the
traffic there was the diagnostic word. Its 128 bits gathered the read pins of all
four data macros and the check macro, and went back to the write pins of every data
macro, so every data pin was a net that crossed the bank. This attempt keeps the
outline, the macros and the pins of D and changes the RTL so that each quarter's
logic connects only to its own macro, its own line pins and a few control and check
nets.

First netlist
-------------

Every quarter held the word of a diagnostic read in its decoder registers, and a
write put it back from there in a second pass. It routed worse than the gather it
replaced:

::

    Total           971952        464540           47.79%             9 /  7 / 13875
    [INFO GRT-9011] Tightest area (43.3, 130.0) (45.6, 132.2) um: 202% of what
    detailed routing can fill; 12.1% of the die is above 100%.

Synthesis had merged the lane selection of all four quarters into shared AND-OR
cells (AO332 with read pins of ``u_data0`` and ``u_data2`` as inputs), so every read
pin still travelled to the middle of the bank, and the decoder registers now fed the
write pins as well as the skid, which doubled the vertical nets in each alley.

Changes that stayed
-------------------

- A diagnostic write of a data or check word is one operation. D reads the word and
  E writes it back in the next cycle with the lane replaced, straight from the macro
  outputs. Nothing issues in the cycle in which it leaves C, so the data stage is
  empty then and still holds the same address. No register holds the word, fills and
  lookups never wait for it, and ``dg_done`` follows the write in E.
- The lane that a read returns is picked in each quarter and kept as a wire of that
  quarter, and the write lane is selected by each quarter's own signals. Only 32 bits
  of each quarter reach ``dg_rdata``.
- The fill-line select of the check-bit encoders is registered once in every quarter
  as a copy of ``d_valid && d_fill``, and the check bits load at every edge that moves
  the pipeline. The select and enable no longer come from one flop through a tree
  over the whole bank.
- The fill entries, the skid entries and the decoder registers have a clock gate for
  each quarter.

The first two changes took D from 12,265 to 787, the third to 256. The testbench
passed with the first two netlists. The third was tested only as part of G.

===================================  ==================  ==================
figure                               D, base netlist     E, last netlist
===================================  ==================  ==================
outline (um)                         110.16 x 136.89     110.16 x 136.89
cells (um\ :sup:`2` placed)          3,536               3,443
utilization                          51.3%               50.0%
global-route overflow                12,265              256
die above 100%                       7.5%                1.0%
WNS / TNS at placement (ps)          0 / 0               0 / 0
WNS / TNS at global route (ps)       -39 / -117          -63 / -345
nets across the gap over the tag     267                 121
===================================  ==================  ==================

The nets across the gap are counted at x = 33 um between the two macro bands. Timing
is the slow corner with ideal clocks and no timing repair. The worst path ran from
``diag_wdata`` to the write pins of ``u_data0`` through a chain of load buffers.

What was left
-------------

The 256 overflow lay at the west end of the gap, where alley A turns into it. About
120 nets of quarter 0 must cross: the 32-bit read lane and write data of the
diagnostic port, 16 check bits each way, the data macro address and enables, the
clock gate enables and a few stall and error nets. The gap has about 160 horizontal
tracks. Quarter 0's decoder and skid cells that did not fit into alley A sat in the
gap or beyond it, and each of them added crossings. With the smaller netlist the
outline also fell to 50.0%, so the alleys had to get narrower, not wider.

The next attempts are F, which moves the tag macro out of alley A's way, and G, which
keeps the gaps for wires.
