Bank floorplan C: macros on the outline, middle responses on the south edge
===========================================================================

This keeps attempt B's arrangement and changes two things.

- All six macros stand on the outline, in the core margin: the data macros on the
  south edge, the tag and check macros in the north corners. place_macro keeps
  macros inside the core, so the macro script sets their places in the database.
  The gap over the data band grows from 3.8 to 6.0 um under the tag macro and to
  10.9 um under the shorter check macro.
- The response bits of quarters 1 and 2 leave on the south edge under alley B,
  next to the read pins at the foot of both faces. Their fill bits enter on the
  north edge over alley B. The control pins lie on the north edge between the tag
  macro's face and the fill bits, the diagnostic, error and scan pins east of them.

Results
-------

===================================  ==================  ==================
figure                               attempt B           attempt C
===================================  ==================  ==================
outline (um)                         113.89 x 136.89     113.89 x 136.89
utilization                          48.8%               47.8%
global-route overflow                26,776              23,777
die above 100%                       22.9%               18.8%
WNS / TNS at placement (ps)          0 / 0               -182 / -4,816
WNS / TNS at global route (ps)       -415 / -18,836      -387 / -59,988
===================================  ==================  ==================

Utilization is lower at the same outline because the macros now stand partly in
the core margin, which leaves more of the core to cells. The map is
``/var/cache/rac/bankfp-work/run_c/congestion.png``.

Diagnosis
---------

The side alleys improved and alley B got worse. Its vertical overflow now runs its
whole height (3,764 gcell edges over capacity, usage 22 to 25 against 20 or 21).
In the box over alley B the largest classes are:

::

    13774  11.7%   123 nets  u_data0/rd_out  ->  dec.data_q+dec.syndrome+dg_rdata+diag_word
     9905   8.4%    99 nets  u_data3/rd_out  ->  dec.data_q+dec.syndrome+dg_rdata+diag_word
     8820   7.5%   185 nets  u_skid.entry  ->  port:rd_data+u_skid.entry
     7542   6.4%    69 nets  diag_sel+u_check/rd_out+u_data0/rd_out+...  ->  dg_rdata+diag_word

A data macro's read pins fill the lowest 37 um of its face, under the write pins,
and the read side (decoder registers, syndrome, three skid lines) is about two
thirds of a quarter's cells. With the data band on the south edge, the read side
of two quarters, the diagnostic gather of all four and the response pins all
crowd the foot of a 22 um alley, which has no room beside it. The trial netlist
with a diagnostic word in every quarter gave 22,974, only 3% less, so in this
arrangement alley B, not the diagnostic word, sets the overflow.

What followed
-------------

Attempt D swaps the bands. The data band goes to the north edge and the tag band
to the south edge, so the read pins of every face end at the logic block, and
the gaps under the data band lie beside the read pins, where quarter 0 and
quarter 3 cross to the middle.
