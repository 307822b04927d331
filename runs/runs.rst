Runs
====

One line a run. Timing is the slow corner with the functional constraints. WNS
and TNS are at the last stage reached, hold is at placement with ideal clocks,
and overflow is the global router's. Bank runs stop at a trial global route, so
no DRC count exists for them yet.

.. list-table::
   :header-rows: 1
   :widths: 30 7 12 8 9 7 8 6 10 12

   * - run
     - level
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - utilization
     - record
   * - data macros in a row, 7.2 um alleys
     - bank
     - global route
     - -0.217
     - -3.691
     - -0.008
     - 20,317
     - not run
     - 51.3%
     - bank_floorplan_a.rst
   * - A: back-to-back pairs, three alleys
     - bank
     - global route
     - -0.301
     - -21.402
     - -0.009
     - 62,912
     - not run
     - 49.4%
     - bank_floorplan_a.rst
   * - B: tag and check macros in the corners
     - bank
     - global route
     - -0.415
     - -18.836
     - -0.008
     - 26,776
     - not run
     - 48.8%
     - bank_floorplan_b.rst
   * - B with a trial netlist, diagnostic word in every quarter
     - bank
     - global route
     - -0.424
     - -24.040
     - -0.008
     - 22,514
     - not run
     - 48.7%
     - bank_floorplan_b.rst
   * - C: macros on the outline, middle responses south
     - bank
     - global route
     - -0.387
     - -59.988
     - -0.008
     - 23,777
     - not run
     - 47.8%
     - bank_floorplan_c.rst
   * - C with the trial netlist
     - bank
     - global route
     - -0.483
     - -41.697
     - -0.008
     - 22,974
     - not run
     - 47.7%
     - bank_floorplan_c.rst
   * - D: data band north, at the outline of C
     - bank
     - global route
     - -0.128
     - -14.856
     - -0.008
     - 10,927
     - not run
     - 47.7%
     - bank_floorplan_d.rst
   * - D, alleys 10.26, 21.4 and 10.26 um
     - bank
     - global route
     - -0.128
     - -0.560
     - -0.009
     - 13,481
     - not run
     - 50.4%
     - bank_floorplan_d.rst
   * - D, alleys 12.42, 19.22 and 10.26 um
     - bank
     - global route
     - -0.554
     - -151.717
     - -0.008
     - 10,679
     - not run
     - 50.4%
     - bank_floorplan_d.rst
   * - D, alleys 12.15, 18.68 and 10.26 um (committed)
     - bank
     - global route
     - -0.254
     - -4.676
     - -0.010
     - 10,778
     - not run
     - 51.1%
     - bank_floorplan_d.rst
   * - D committed, trial netlist with a lane register in every quarter
     - bank
     - global route
     - -0.235
     - -2.432
     - -0.009
     - 9,440
     - not run
     - 52.4%
     - bank_floorplan_d.rst
   * - D, 9 um gap, outline 109.62 x 139.86 um
     - bank
     - global route
     - -0.146
     - -93.001
     - -0.008
     - 6,999
     - not run
     - 49.4%
     - bank_floorplan_d.rst
   * - D committed, netlist with elaborated SEC-DED masks (19,605 cells)
     - bank
     - global route
     - -0.039
     - -0.117
     - -0.008
     - 12,265
     - not run
     - 51.3%
     - bank_floorplan_d.rst
