Bank floorplan B: tag and check macros in the corners
=====================================================

The data band is that of attempt A: two back-to-back pairs, alleys A and C at the
side edges, alley B between the pairs, quarter 0 and quarter 3 line bits level
with their macro pins on the side edges. The tag macro now stands in the
northwest corner over alley A (MY, facing east) and the check macro in the
northeast corner over alley C (R0, facing west). The logic between them is one
block 62 um wide over alley B, and the north edge above it holds the line bits of
quarters 1 and 2 and the control pins. No alley is open beside a macro's back.

Results
-------

===================================  ==================  ==================
figure                               attempt A           attempt B
===================================  ==================  ==================
outline (um)                         113.89 x 136.89     113.89 x 136.89
utilization                          49.4%               48.8%
global-route overflow                62,912              26,776
die above 100%                       57.9%               22.9%
WNS / TNS at placement (ps)          -42 / -296          0 / 0
WNS / TNS at global route (ps)       -301 / -21,402      -415 / -18,836
===================================  ==================  ==================

::

    [INFO GRT-9011] Tightest area (31.9, 96.9) (34.2, 99.2) um: 211% of what
    detailed routing can fill; 22.9% of the die is above 100%.

The map is ``/var/cache/rac/bankfp-work/run_b/congestion.png``.

Diagnosis
---------

The overflow fell by 58% but has two sources left.

- Alleys A and C reach the logic block only through the 3.8 um rows under the tag
  and check macros. Across the gap under the tag macro the router has 127 tracks
  and puts 174 there, and the rest of quarter 0's traffic goes over the macros.
  Its 128 read pins also feed the diagnostic word (``diag_word``, one 128-bit
  register for all four data macros and the check macro), whose 128 bits return to
  the write pins of every data macro, and its syndrome registers landed in alley B.
  The router takes the rest over the data macros, where no horizontal layer is free
  (the orange band over the west pair's read pins).
- Alley B carries both middle quarters up to the north edge. Where it opens onto the
  logic block, 1,718 vertical gcell edges are over capacity, most with a usage of 22
  to 28 against 20 or 21. Its busiest classes are skid to ``rd_data``, decoder to skid and
  ``fl_data`` to the fill buffer.

To see how much of this the diagnostic word causes, we built a trial netlist
outside the repository in which every quarter keeps its own word. The decoder's
data register holds the word read for a read-modify-write, lookups wait while one
is in flight, and only a 32-bit lane is gathered for ``dg_rdata``. It has the same
area (10,655 against 10,657 um\ :sup:`2` before scan). In this floorplan it gave
22,514, 16% less: the side alleys gained, alley B did not.

What followed
-------------

Alley B's read side needs room next to it, and the middle quarters' response
bits need not go up the whole alley. Attempt C moves those bits to the south edge
under alley B and stands all macros on the outline to make the gaps under the
corner macros taller.
