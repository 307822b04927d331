Bank floorplan F: tag macro under the west pair
===============================================

With the netlist of attempt E, quarter 0 still reached the logic block only through
the gap over the tag macro. The tag macro is 33.25 um wide, the width of a
back-to-back pair of data macros (33.44 um). Standing under ``u_data0`` and
``u_data1`` instead of in the southwest corner, it would leave alley A open down to
the south edge, so that quarter 0 gets a column of the full height and alley A can be
narrower. The tag macro faces east (MY) onto the mouth of alley B, the check macro
stays in the southeast corner, and the pins are those of D.

With alleys of 10.0, 20.55 and 10.0 um (109.62 x 136.89 um, 51.6%) it failed:

::

    Total           962816        417225           43.33%             9 /  6 / 19357
    [INFO GRT-9011] Tightest area (41.0, 26.2) (43.3, 28.5) um: 205% of what
    detailed routing can fill; 15.8% of the die is above 100%.

===================================  ==================  ==================
figure                               E, last netlist     F
===================================  ==================  ==================
outline (um)                         110.16 x 136.89     109.62 x 136.89
utilization                          50.0%               51.6%
global-route overflow                256                 19,357
die above 100%                       1.0%                15.8%
WNS / TNS at global route (ps)       -63 / -345          -179 / -380
===================================  ==================  ==================

Nearly all of the overflow is horizontal, over the tag macro at every height and over
the west pair. The pocket under alley A, 10 um wide and 47 um high, took 168 um\
:sup:`2` of quarter 0 but also 51 um\ :sup:`2` of the logic block (the tag write word
``w_word`` among it) and 18 um\ :sup:`2` of quarter 1. Placement prices a net by its
bounding box and does not see that no horizontal layer crosses a macro, so cells on
the far side of the tag macro look close. Their nets then cross the tag macro, where
only M5 is free:

::

     663  10.3%    18 nets  w_word  ->  dg_rdata+u_tag/wd_in+w_word
     616   9.6%    11 nets  w_owner+w_place+w_word  ->  d_addr+d_ce+d_hit+d_miss+..(11)
     571   8.9%    12 nets  c_set+u_tag/rd_out+w_owner+w_place+..(7)  ->  w_word

A pocket behind a macro draws whatever placement needs room for, so the tag macro
goes back to the corner, where nothing stands behind it. The gap over it stays the
only way out of alley A, and attempt G keeps that gap for wires.
