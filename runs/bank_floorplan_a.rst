Bank floorplan A: back-to-back pairs with three alleys
======================================================

The bank holds four data macros (16.72 x 84 um, 267 pins on one M4 face), the
tag macro (33.25 x 46.8 um, 521 pins on one face) and the check macro (16.72 x
42 um). The first floorplan put the four data macros in a row, each with its own
alley to the west, under a 10.8 um port band and over a 12.96 um read band. At
51% that floorplan is 97.8 x 156.9 um, taller than the top's L can take, and it
does not route. We reproduced its 7.2 um alley case with the present netlist
(19,686 cells, 4,957 flops):

::

    Outline 97.848 x 156.870 um, core 95.688 x 154.710 um
    [INFO GRT-9011] Tightest area (57.0, 137.9) (59.3, 140.2) um: 200% of what
    detailed routing can fill; 18.2% of the die is above 100%.
    Total  997013  495794  49.73%  7 / 9 / 20317

Its map shows vertical overflow in every alley, at the write pins near the top and
the read pins near the bottom of each face, and horizontal overflow in the read
band under the two middle alleys. Every quarter of the line runs the full height of
its own narrow alley to the port pins on the north edge.

What we tried
-------------

The arrangement of *Remote access cache: implementation plan*, section Partition
arrangement, which no run had tried. The data macros stand as two back-to-back
pairs (R0 and MY). Alleys A and C lie at the side edges and alley B is shared by
the two inner faces. The tag macro stands over the west pair facing east, and the
check macro in the port region facing west.

We changed two things from the plan. The quarter 0 and quarter 3 line bits sit on
the west and east edges level with their own macro pins (``rd_data[k]`` beside
``rd_out[k]``, ``fl_data[k]`` beside ``wd_in[k]``), so those quarters run straight
across their alleys. A 3.78 um gap separates the data macros from the tag band.
With 2.7 um, near the plan's 2.58 um, no row survived the halos there, and pdngen
cut the grid over the tag macro and alley A off from the rest (PDN-0259,
PSM-0069).

Results
-------

===================================  ==================  ==================
figure                               row, 7.2 um alleys  attempt A
===================================  ==================  ==================
outline (um)                         97.85 x 156.87      113.89 x 136.89
utilization                          51.3%               49.4%
global-route overflow                20,317              62,912
die above 100%                       18.2%               57.9%
WNS / TNS at placement (ps)          -5 / -5             -42 / -296
WNS / TNS at global route (ps)       -217 / -3,691       -301 / -21,402
===================================  ==================  ==================

Timing is the slow corner with the functional constraints, with ideal clocks and
placement or global-route parasitics. The map is
``/var/cache/rac/bankfp-work/run_a/congestion.png``.

Diagnosis
---------

- Alley A is a column 11.3 um wide and the full 134 um high. Beside the tag
  macro's back it reaches the rest of the bank only through the 3.8 um gap and the
  core margin. Placement filled its upper half with tag-side logic (``w_word``, the
  tag write word), whose nets then cross the tag macro, where M2 and M4 are
  blocked.
- Quarter 0's syndrome registers went to alley B, so ``u_data0/rd_out`` crosses
  both macros of the west pair (46% of the overflow under those macros).
- The 28 um between the tag and check macros takes the tag's 512 pins with their
  compare logic, the check macro's pins, and the 512 line bits of quarters 1 and 2
  on their way to the north edge (19,500 congested net crossings in that box).

What followed
-------------

The tag and check macros go to the corners, over alleys A and C, so that no strip
is left beside a macro's back and the logic between them forms one block
(attempt B).
