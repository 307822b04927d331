Runs
====

One line a run. Timing is the slow corner with the functional constraints. WNS
and TNS are at the last stage reached, and overflow is the global router's. Up to
the placement runs, hold is at placement with ideal clocks and the bank runs stop
at a trial global route. From the route runs on, hold is the worst of SS and FF
after repair, WNS, TNS and hold come from the flow's own extraction, and DRC is the
router's count at the end of detailed routing; the sign-off rows give the sign-off
command's figures.

Records ``synthesis_first``, ``final_trial``, ``verification_closure`` and
``clock_gating`` hold runs that laid out nothing, and ``hold_1`` counts the cells of
the release run of record ``signoff_7``, so they have no line here. Record ``releases`` gives the
history of the releases and their runs.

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
   * - E: D with the diagnostic word in each quarter's decoder registers
     - bank
     - global route
     - -0.129
     - -15.459
     - -0.008
     - 13,875
     - not run
     - 50.8%
     - bank_floorplan_e.rst
   * - E: one-pass diagnostic write, lanes kept in each quarter
     - bank
     - global route
     - -0.097
     - -0.250
     - -0.008
     - 787
     - not run
     - 50.0%
     - bank_floorplan_e.rst
   * - E: encoder select and check-bit load by quarter
     - bank
     - global route
     - -0.063
     - -0.345
     - -0.008
     - 256
     - not run
     - 50.0%
     - bank_floorplan_e.rst
   * - F: tag macro under the west pair, alleys 10, 20.55 and 10 um
     - bank
     - global route
     - -0.179
     - -0.380
     - -0.009
     - 19,357
     - not run
     - 51.6%
     - bank_floorplan_f.rst
   * - G: gaps soft-blocked, alleys 13.2, 18.68 and 9.21 um
     - bank
     - global route
     - 0.000
     - 0.000
     - -0.008
     - 50
     - not run
     - 50.0%
     - bank_floorplan_g.rst
   * - G: alleys 12.4, 18.68 and 10.0 um
     - bank
     - global route
     - 0.000
     - 0.000
     - -0.009
     - 748
     - not run
     - 50.1%
     - bank_floorplan_g.rst
   * - G: alleys 11.43, 18.68 and 10.0 um
     - bank
     - global route
     - -0.027
     - -0.056
     - -0.009
     - 4,619
     - not run
     - 51.1%
     - bank_floorplan_g.rst
   * - G: skid and fill selects by quarter, rows under alley A open
     - bank
     - global route
     - 0.000
     - 0.000
     - -0.008
     - 26
     - not run
     - 50.9%
     - bank_floorplan_g.rst
   * - G committed: stall copies by quarter, parity registered (19,121 cells)
     - bank
     - trial detailed route
     - 0.000
     - 0.000
     - -0.009
     - 12
     - 0
     - 51.1%
     - bank_floorplan_g.rst
   * - top 1: first placement, 133 x 157 um bank, 510 x 336 um outline
     - top
     - global route
     - -0.537
     - -122.458
     - 0.019
     - 54,217
     - not run
     - 24.9%
     - top_place_1.rst
   * - top 1: sliced response stages, fill slots, ready synchronizers
     - top
     - global route
     - -0.375
     - -64.026
     - -0.007
     - 64,616
     - not run
     - 24.3%
     - top_place_1.rst
   * - top 2: 110 x 137 um bank, 488.6 x 305.4 um outline, two-entry stage 1
     - top
     - global route
     - -0.196
     - -8.320
     - -0.007
     - 180
     - not run
     - 19.3%
     - top_place_2.rst
   * - top 3: stages held in placement regions
     - top
     - global placement
     - -1.745
     - -3296.398
     - not run
     - not run
     - not run
     - not placed
     - top_place_3.rst
   * - top 4a: merge registers behind clock gates, diagnostic copies
     - top
     - global route
     - -0.097
     - -2.516
     - -0.007
     - 82
     - not run
     - 18.7%
     - top_place_4.rst
   * - top 4b: diagnostic copies a cycle behind, response reset, chain order
     - top
     - global route
     - -0.108
     - -1.129
     - -0.007
     - 1,084
     - not run
     - 18.7%
     - top_place_4.rst
   * - top 4c: merge data steered by readies, fill pointer copies
     - top
     - global route
     - -0.150
     - -3.640
     - -0.007
     - 1,121
     - not run
     - 18.9%
     - top_place_4.rst
   * - top 4d: occupancy logic, fill header per bank, diagnostic answer copies
     - top
     - global route
     - -0.101
     - -1.593
     - -0.007
     - 1,631
     - not run
     - 19.1%
     - top_place_4.rst
   * - top 4e: region table turned to face stage 1
     - top
     - global route
     - -0.082
     - -0.613
     - -0.007
     - 3,003
     - not run
     - 19.1%
     - top_place_4.rst
   * - top 5a: south strip 16.2 um
     - top
     - global route
     - -0.108
     - -0.305
     - -0.007
     - 589
     - not run
     - 17.8%
     - top_place_5.rst
   * - top 5b: lookup bus per bank
     - top
     - global route
     - -0.010
     - -0.017
     - -0.007
     - 2,167
     - not run
     - 18.0%
     - top_place_5.rst
   * - top 5c: south strip 21.6 um, 504.1 x 315.1 um outline (committed)
     - top
     - global route
     - 0.000
     - 0.000
     - -0.007
     - 126
     - not run
     - 16.6%
     - top_place_5.rst
   * - top 6: make place-top on bank G, views written by the flow
     - top
     - placement
     - -0.007
     - -0.007
     - -0.007
     - not run
     - not run
     - 16.4%
     - top_place_6.rst
   * - bank route 1: hold margin 20 ps
     - bank
     - global route
     - 0.000
     - 0.000
     - -0.062
     - not kept
     - not run
     - 51.1% (placement)
     - bank_route_1.rst
   * - bank route 2: hold margin 5 ps
     - bank
     - global route
     - 0.000
     - 0.000
     - -0.004
     - not kept
     - not run
     - 51.1% (placement)
     - bank_route_1.rst
   * - bank route 3: delay cells freed for hold
     - bank
     - final
     - 0.000
     - 0.000
     - +0.006
     - not kept
     - 0
     - 51.1% (placement)
     - bank_route_1.rst
   * - bank route 4: a buffer on every port
     - bank
     - final
     - 0.000
     - 0.000
     - +0.007
     - not kept
     - 0
     - 52.2% (placement)
     - bank_route_1.rst
   * - bank route 5: SRAM leaf buffers, straps every 4.32 um (committed)
     - bank
     - final
     - 0.000
     - 0.000
     - +0.007
     - not kept
     - 0
     - 52.2% (placement)
     - bank_route_1.rst
   * - sign-off of bank route 5: SIGNOFF PASS, 27 checks
     - bank
     - sign-off
     - +0.048 (worst slack)
     - 0.000
     - +0.006
     - n/a
     - 0 (routing check)
     - 52.2% (placement)
     - signoff_1.rst
   * - top route 1a: south strip 21.6 um
     - top
     - detailed route, stopped
     - -0.002
     - -0.002
     - -0.006
     - 1,159
     - 264
     - not measured
     - top_route_1.rst
   * - top route 1b: south strip 27 um
     - top
     - final, with shorts
     - -0.007
     - -0.011
     - -0.009
     - 594
     - 2,026
     - not measured
     - top_route_1.rst
   * - top route 2a: scan enable timed, first top sign-off
     - top
     - final, with shorts
     - -0.006
     - -0.008
     - +0.001
     - 654
     - 2,008 (1,770 at the notch)
     - not measured
     - top_route_2.rst
   * - top route 2b: banks on the track pitch
     - top
     - final
     - 0.000
     - 0.000
     - -0.006
     - not kept
     - 1,770 at the notch only
     - not measured
     - top_route_2.rst
   * - top route 2c: chains enter each bank from the scan_in pin (committed)
     - top
     - final
     - 0.000
     - 0.000
     - -0.010
     - not kept
     - 1,770 at the notch only
     - 18.3% (routed)
     - top_route_2.rst
   * - sign-off of top route 2c: hold and IR miss
     - top
     - sign-off
     - +0.036 (worst slack)
     - 0.000
     - -0.010
     - n/a
     - 0 (routing check)
     - 18.3% (routed)
     - signoff_1.rst
   * - closure baseline: the committed flow rebuilt on this machine
     - bank
     - final
     - 0.000
     - 0.000
     - +0.007
     - not read
     - 0
     - 80% (routed)
     - closure_1.rst
   * - closure baseline, sign-off slack only
     - bank
     - sign-off
     - +0.048
     - 0.000
     - +0.006
     - n/a
     - not run
     - n/a
     - closure_1.rst
   * - closure baseline: the committed flow rebuilt on this machine
     - top
     - final
     - 0.000
     - 0.000
     - +0.004
     - not read
     - 1,770 at the notch only
     - 48% (routed)
     - closure_1.rst
   * - closure baseline, sign-off slack only: hold misses on fill inputs
     - top
     - sign-off
     - +0.040
     - 0.000
     - -0.018
     - n/a
     - not run
     - n/a
     - closure_1.rst
   * - closure run 2: input budget, SRAM lead, scan order by leaf, routed repair stage
     - bank
     - final
     - 0.000
     - 0.000
     - +0.007
     - not read
     - 0
     - 80% (routed)
     - closure_1.rst
   * - closure run 2
     - top
     - final
     - 0.000
     - 0.000
     - +0.009
     - not read
     - 1,770 at the notch only
     - 48% (routed)
     - closure_1.rst
   * - closure run 2, sign-off slack, clocks and structure
     - top
     - sign-off
     - passed
     - 0.000
     - passed
     - n/a
     - not run
     - n/a
     - closure_1.rst
   * - closure run 3: input-port leaves fed one level higher (not kept)
     - top
     - final
     - 0.000
     - 0.000
     - +0.008
     - not read
     - 1,770 at the notch only
     - 48% (routed)
     - closure_1.rst
   * - closure run 4: bank clock pins balanced
     - top
     - final
     - 0.000
     - 0.000
     - +0.008
     - not read
     - 1,770 at the notch only
     - 48% (routed)
     - closure_1.rst
   * - closure run 5: top grid of record top_ir_1
     - top
     - final
     - 0.000
     - 0.000
     - +0.008
     - not read
     - 1,770 at the notch only
     - 48% (routed)
     - closure_1.rst, top_ir_1.rst
   * - closure run 5, sign-off slack, clocks and structure
     - top
     - sign-off
     - -0.003
     - -0.003
     - passed
     - n/a
     - not run
     - n/a
     - closure_1.rst
   * - closure run 6: strong bank clock buffers
     - top
     - final
     - 0.000
     - 0.000
     - +0.008
     - not read
     - 1,770 at the notch only
     - 48% (routed)
     - closure_1.rst
   * - closure run 7: bank clock sources within 80 um
     - top
     - final
     - 0.000
     - 0.000
     - +0.008
     - not read
     - 1,770 at the notch only
     - 48% (routed)
     - closure_1.rst
   * - closure run 8: top tree at 25 ps of skew (committed)
     - top
     - final
     - 0.000
     - 0.000
     - +0.009
     - not read
     - 1,770 at the notch only
     - 48% (routed)
     - closure_1.rst
   * - closing run, sign-off of d83f18a from a clean checkout
     - bank
     - sign-off
     - +0.059
     - 0.000
     - +0.007
     - n/a
     - 0 (routing check)
     - 80% (routed)
     - signoff_2.rst
   * - closing run, sign-off of d83f18a from a clean checkout: IR misses
     - top
     - sign-off
     - +0.023
     - 0.000
     - +0.009
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_2.rst
   * - final revision's bank, flow of 0675528
     - bank
     - final
     - 0.000
     - 0.000
     - +0.006
     - not read
     - 0
     - 55.8% (placed)
     - ../doc/comparison.rst
   * - final revision's top, committed flow, against the final bank
     - top
     - final
     - 0.000
     - 0.000
     - +0.008
     - not read
     - 1,770 at the notch only
     - 48% (routed)
     - port_skew_2.rst
   * - final revision's top, banks aimed 15 ps earlier (trial, not kept)
     - top
     - final
     - not read
     - not read
     - not read
     - not read
     - 1,770 at the notch only
     - not read
     - port_skew_2.rst
   * - bank M5 straps 0.312 um (IR fix)
     - bank
     - sign-off, timing, IR
     - +0.057
     - 0.000
     - +0.010
     - 41 edges, all with free tracks
     - 0
     - not read
     - top_ir_2.rst
   * - top against the wide-strap banks, routed repair setup margin 10 ps
     - top
     - sign-off, IR and slack
     - -0.007
     - not read
     - +0.009
     - 194 edges, all with free tracks
     - 1,770 at the notch only
     - 48% (routed)
     - top_ir_2.rst
   * - the same top, routed repair setup margin 25 ps (committed)
     - top
     - sign-off, slack
     - +0.005
     - 0.000
     - +0.009
     - as above
     - 1,770 at the notch only
     - 48% (routed)
     - top_ir_2.rst
   * - release run of v1.0 (a344cc4) from a clean checkout, base revision
     - bank
     - sign-off, release bars
     - +0.057
     - 0.000
     - +0.010
     - n/a
     - 0 (routing check)
     - 52.1% (placed)
     - signoff_3.rst
   * - release run of v1.0 (a344cc4) from a clean checkout, base revision
     - top
     - sign-off, release bars
     - +0.005
     - 0.000
     - +0.009
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_3.rst
   * - release run of v1.0 (a344cc4) from a clean checkout, final revision
     - bank
     - sign-off, release bars
     - +0.071
     - 0.000
     - +0.008
     - n/a
     - 0 (routing check)
     - 55.8% (placed)
     - signoff_3.rst
   * - release run of v1.0 (a344cc4) from a clean checkout, final revision: record fails
     - top
     - sign-off, release bars
     - +0.035
     - 0.000
     - +0.007
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_3.rst
   * - release run of v1.0.1 (077c54a) from a clean checkout, base revision
     - bank
     - sign-off, release bars
     - +0.057
     - 0.000
     - +0.010
     - n/a
     - 0 (routing check)
     - 52.1% (placed)
     - signoff_4.rst
   * - release run of v1.0.1 (077c54a) from a clean checkout, base revision: own port skew check fails
     - top
     - sign-off, release bars
     - +0.005
     - 0.000
     - +0.009
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_4.rst
   * - release run of v1.0.1 (077c54a) from a clean checkout, final revision
     - bank
     - sign-off, release bars
     - +0.071
     - 0.000
     - +0.008
     - n/a
     - 0 (routing check)
     - 55.8% (placed)
     - signoff_4.rst
   * - release run of v1.0.1 (077c54a) from a clean checkout, final revision
     - top
     - sign-off, release bars
     - +0.035
     - 0.000
     - +0.007
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_4.rst
   * - banks' clock pins aimed on the routed base top, trial bound 6 ps on tree buffers (working build of c071f90): sign-off setup fails by 0.13 ps, hold from the router's report
     - top
     - sign-off, stopped after slack
     - -0.000
     - -0.000
     - +0.010
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - port_skew_3.rst
   * - the same with a bound of 3 ps: our port skew check fails (52.4 ps)
     - top
     - routed repair
     - 0.000
     - 0.000
     - +0.010
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - port_skew_3.rst
   * - the same with a bound of 6 ps and the routed repair spending area once setup is met: fill path +19.3 ps on the router's reading
     - top
     - routed repair
     - 0.000
     - 0.000
     - +0.010
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - port_skew_3.rst
   * - banks' clock pins aimed on the routed final top (working build of c071f90): 27 checks passed, slack among them, drc unfinished at the session's end; no report written, so no slack figure
     - top
     - sign-off, unfinished
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - port_skew_3.rst
   * - routed top of 077c54a read again with the SDC read on the router's extraction: the port budgets' reference 12 ps later, fill_data[163] setup +7.6 to -4.7 ps (before the routed repair)
     - top
     - detailed route, read only
     - -0.013
     - n/a
     - +0.007
     - n/a
     - n/a
     - 48% (routed)
     - port_budget_reference.rst
   * - working build of 451a1a9 (SDC read again on the wires), restarted at global route, base revision: our port skew check passes (38.9 / 45.1 ps at SS)
     - top
     - routed repair
     - 0.000
     - 0.000
     - +0.008
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - port_budget_reference.rst
   * - the same with the routed aim of the banks' clock pins on (three rounds): no edit gains, layout byte-identical
     - top
     - routed repair
     - 0.000
     - 0.000
     - +0.008
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - port_budget_reference.rst
   * - working build of 451a1a9, restarted at global route, final revision: our port skew check passes (30.8 / 27.7 ps at SS)
     - top
     - routed repair
     - 0.000
     - 0.000
     - +0.008
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - port_budget_reference.rst
   * - bank sessions opened at the clock tree or at global route on a clean run's databases: other layouts than the clean run's, with equal stage keys; a clean session of d8cbf99 repeats the release run's bank byte for byte
     - bank
     - global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - port_budget_reference.rst
   * - release run of d8cbf99 from a clean checkout, base revision
     - bank
     - sign-off, release bars
     - +0.054
     - 0.000
     - +0.010
     - n/a
     - 0 (routing check)
     - 52.1% (placed)
     - signoff_5.rst
   * - release run of d8cbf99 from a clean checkout, base revision: sign-off's record check fails on wire length (2.1% under the figure recorded for v1.0.1's layout); every own check passes, port skew 35.1 / 28.8 ps
     - top
     - sign-off, release bars
     - +0.037
     - 0.000
     - +0.008
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_5.rst
   * - release run of d8cbf99 from a clean checkout, final revision
     - bank
     - sign-off, release bars
     - +0.069
     - 0.000
     - +0.008
     - n/a
     - 0 (routing check)
     - 55.8% (placed)
     - signoff_5.rst
   * - release run of d8cbf99 from a clean checkout, final revision
     - top
     - sign-off, release bars
     - +0.034
     - 0.000
     - +0.008
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_5.rst
   * - sign-off of the release run's base top layouts again under the release bars, from c6be836 with the recorded figures: SIGNOFF PASS, 30 checks
     - top
     - sign-off, release bars
     - +0.037
     - 0.000
     - +0.008
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_5.rst
   * - flow of e58d540, the bank's stages each in a session of its own: floorplan to scan stitching equal the clean run, detailed placement on differs
     - bank
     - final
     - 0.000
     - 0.000
     - +0.008
     - n/a
     - 0
     - 80% (routed)
     - restart_point.rst
   * - flow of e58d540 restarted at the clock tree on the release run's databases: another layout from the clock tree on
     - bank
     - final
     - 0.000
     - 0.000
     - +0.006
     - n/a
     - 0
     - 80% (routed)
     - restart_point.rst
   * - flow of e58d540 restarted at global route on the release run's databases: another layout from global route on
     - top
     - final
     - 0.000
     - 0.000
     - +0.008
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - restart_point.rst
   * - restart point at global placement: clean layouts of all four configurations equal the release run of e58d540, and restarts at the clock tree, global route, detailed route, ECO and final stages equal the clean bank
     - bank
     - final
     - 0.000
     - 0.000
     - +0.010
     - n/a
     - 0
     - 80% (routed)
     - restart_point.rst
   * - restart point at global placement: restarts at global route and ECO (base) and at the clock tree (final) equal the clean top
     - top
     - final
     - 0.000
     - 0.000
     - +0.008
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - restart_point.rst
   * - release run of v1.0.2 (e58d540) from a clean checkout, base revision: SIGNOFF PASS, layouts equal to d8cbf99's
     - bank
     - sign-off, release bars
     - +0.054
     - 0.000
     - +0.010
     - n/a
     - 0 (routing check)
     - 52.1% (placed)
     - signoff_6.rst
   * - release run of v1.0.2 (e58d540) from a clean checkout, base revision: SIGNOFF PASS, 30 checks, record included; every own check passes
     - top
     - sign-off, release bars
     - +0.037
     - 0.000
     - +0.008
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_6.rst
   * - release run of v1.0.2 (e58d540) from a clean checkout, final revision: SIGNOFF PASS
     - bank
     - sign-off, release bars
     - +0.069
     - 0.000
     - +0.008
     - n/a
     - 0 (routing check)
     - 55.8% (placed)
     - signoff_6.rst
   * - release run of v1.0.2 (e58d540) from a clean checkout, final revision: SIGNOFF PASS, 31 checks; every own check passes
     - top
     - sign-off, release bars
     - +0.034
     - 0.000
     - +0.008
     - n/a
     - 0 (routing check)
     - 48% (routed)
     - signoff_6.rst
   * - baseline of release 1.1: v1.0.2 layouts rebuilt clean from 0d13348, base revision: power by group, clock latency and trees, 2,707 delay cells by hold class
     - bank
     - final
     - 0.000
     - 0.000
     - +0.010
     - n/a
     - 0
     - 80% (routed)
     - baseline_1_1.rst
   * - baseline of release 1.1: v1.0.2 layouts rebuilt clean from 0d13348, base revision: power by group, clock latency and trees, 8,943 delay cells by hold class, 3,420 behind fill_data
     - top
     - final
     - 0.000
     - 0.000
     - +0.008
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - baseline_1_1.rst
   * - baseline of release 1.1: v1.0.2 layouts rebuilt clean from 0d13348, final revision: power by group, clock latency and trees, 1,901 delay cells by hold class
     - bank
     - final
     - 0.000
     - 0.000
     - +0.009
     - n/a
     - 0
     - 82% (routed)
     - baseline_1_1.rst
   * - baseline of release 1.1: v1.0.2 layouts rebuilt clean from 0d13348, final revision: power by group, clock latency and trees, 6,866 delay cells by hold class, 2,448 behind fill_data
     - top
     - final
     - 0.000
     - 0.000
     - +0.007
     - n/a
     - 1,770 (notch contacts)
     - 48% (routed)
     - baseline_1_1.rst
   * - clock tree trials of release 1.1 on the RTL of v1.0.2: tree builder with SLVT cells, planned tree top down, trunk of 12 regions padded at three stages, drive-4 SLVT gates; top registers 574 to 396 ps at SS
     - top
     - final
     - 0.000
     - 0.000
     - +0.009
     - n/a
     - 0
     - n/a
     - clock_tree_1.rst
   * - release run of release 1.1 (5f18325): gating throughout, planned trunk, spare cells; record check failed on the figures the release changed
     - bank
     - sign-off
     - +0.070
     - 0.000
     - +0.008
     - n/a
     - 0
     - 53.2% (routed)
     - signoff_7.rst
   * - release run of release 1.1 (5f18325), final revision; record check failed on the figures the release changed
     - bank
     - sign-off
     - +0.069
     - 0.000
     - +0.008
     - n/a
     - 0
     - 56.5% (routed)
     - signoff_7.rst
   * - release run of release 1.1 (5f18325), base top: first run killed for memory, run again in the same build; record and levels checks failed on the figures the release changed
     - top
     - sign-off
     - +0.039
     - 0.000
     - +0.006
     - n/a
     - 0
     - n/a
     - signoff_7.rst
   * - release run of release 1.1 (5f18325), final top; record and levels checks failed on the figures the release changed
     - top
     - sign-off
     - +0.031
     - 0.000
     - +0.008
     - n/a
     - 0
     - n/a
     - signoff_7.rst
   * - diagnostic word 1: one word register for all macros (5952b16)
     - bank
     - detail route
     - n/a
     - n/a
     - n/a
     - > 11,500
     - 21,367
     - n/a
     - diag_word_1.rst
   * - diagnostic word 1: copies beside each macro with lane picks, density 0.62 (587dc7d)
     - bank
     - final
     - 0.000
     - 0.000
     - +0.009
     - 1,199
     - 0
     - n/a
     - diag_word_1.rst
   * - diagnostic word 1: copies one lane short, density 0.68 (6ca0367), base
     - bank
     - final
     - 0.000
     - 0.000
     - +0.010
     - 870
     - 0
     - 55.8% (placed)
     - diag_word_1.rst
   * - diagnostic word 1: copies one lane short, density 0.68 (6ca0367), final
     - bank
     - final
     - 0.000
     - 0.000
     - +0.007
     - 760
     - 0
     - 58.8% (placed)
     - diag_word_1.rst
   * - release run of release 1.1 with the diagnostic repair (44af95e), base
     - bank
     - sign-off
     - +0.015
     - 0.000
     - +0.010
     - n/a
     - 0
     - 59.4% (routed)
     - signoff_8.rst
   * - release run (44af95e), final
     - bank
     - sign-off
     - +0.060
     - 0.000
     - +0.007
     - n/a
     - 0
     - 60.8% (routed)
     - signoff_8.rst
   * - release run (44af95e), base
     - top
     - sign-off
     - +0.029
     - 0.000
     - +0.009
     - n/a
     - 0
     - n/a
     - signoff_8.rst
   * - release run (44af95e), final
     - top
     - sign-off
     - +0.043
     - 0.000
     - +0.010
     - n/a
     - 0
     - n/a
     - signoff_8.rst
   * - release run with the final bench's sixteen tests counted (6db1299), base
     - bank
     - sign-off
     - +0.015
     - 0.000
     - +0.010
     - n/a
     - 0
     - 59.4% (routed)
     - signoff_9.rst
   * - release run (6db1299), final
     - bank
     - sign-off
     - +0.060
     - 0.000
     - +0.007
     - n/a
     - 0
     - 60.8% (routed)
     - signoff_9.rst
   * - release run (6db1299), base
     - top
     - sign-off
     - +0.029
     - 0.000
     - +0.009
     - n/a
     - 0
     - n/a
     - signoff_9.rst
   * - release run (6db1299), final
     - top
     - sign-off
     - +0.043
     - 0.000
     - +0.010
     - n/a
     - 0
     - n/a
     - signoff_9.rst
   * - diagnostic hold 1: first release-style run of d3cc4bd, base
     - bank
     - sign-off
     - +0.059
     - 0.000
     - +0.008
     - 41
     - 0
     - 51.1% (placed), 53.2% (routed)
     - diag_hold_1.rst
   * - diagnostic hold 1: first release-style run of d3cc4bd, final
     - bank
     - sign-off
     - +0.069
     - 0.000
     - +0.008
     - 34
     - 0
     - 54.3% (placed), 56.5% (routed)
     - diag_hold_1.rst
   * - diagnostic hold 1: first release-style run of d3cc4bd, base
     - top
     - sign-off
     - +0.027
     - 0.000
     - +0.008
     - n/a
     - 0
     - n/a
     - diag_hold_1.rst
   * - diagnostic hold 1: first release-style run of d3cc4bd, final
     - top
     - sign-off
     - +0.025
     - 0.000
     - +0.009
     - n/a
     - 0
     - n/a
     - diag_hold_1.rst
   * - diagnostic hold 1: bank tree without drive-4 buffers (trial, not kept), base
     - bank
     - final
     - +0.047
     - 0.000
     - +0.008
     - 28
     - 0
     - n/a
     - diag_hold_1.rst
   * - diagnostic hold 1: bank tree without drive-4 buffers (trial, not kept), final
     - bank
     - final
     - +0.077
     - 0.000
     - +0.008
     - 37
     - 0
     - n/a
     - diag_hold_1.rst
   * - release run of release 1.1 (c5f0281), base
     - bank
     - sign-off
     - +0.059
     - 0.000
     - +0.008
     - n/a
     - 0
     - 53.2% (routed)
     - signoff_10.rst
   * - release run (c5f0281), final
     - bank
     - sign-off
     - +0.069
     - 0.000
     - +0.008
     - n/a
     - 0
     - 56.5% (routed)
     - signoff_10.rst
   * - release run (c5f0281), base
     - top
     - sign-off
     - +0.027
     - 0.000
     - +0.008
     - n/a
     - 0
     - n/a
     - signoff_10.rst
   * - release run (c5f0281), final
     - top
     - sign-off
     - +0.025
     - 0.000
     - +0.009
     - n/a
     - 0
     - n/a
     - signoff_10.rst
   * - clock tree 2: bank, tree builder's own leaf clusters (d3cc4bd), base
     - bank
     - final
     - +0.049
     - 0.000
     - +0.008
     - 41
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, tree builder's own leaf clusters (d3cc4bd), final
     - bank
     - final
     - +0.064
     - 0.000
     - +0.008
     - 34
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, slew aim 50 ps, base
     - bank
     - final
     - +0.056
     - 0.000
     - +0.009
     - 304
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, slew aim 50 ps, final
     - bank
     - final
     - +0.061
     - 0.000
     - +0.008
     - 33
     - 2
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, drive-12 leaf buffers, base
     - bank
     - final
     - +0.054
     - 0.000
     - +0.009
     - 32
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, drive-12 leaf buffers, final
     - bank
     - final
     - +0.084
     - 0.000
     - +0.007
     - 35
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, buffers at most 60 um apart, base
     - bank
     - final
     - +0.058
     - 0.000
     - +0.007
     - 36
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, buffers at most 60 um apart, final
     - bank
     - final
     - +0.063
     - 0.000
     - +0.010
     - 45
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, buffers at most 100 um apart, base
     - bank
     - final
     - +0.049
     - 0.000
     - +0.008
     - 41
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, buffers at most 100 um apart, final
     - bank
     - final
     - +0.064
     - 0.000
     - +0.008
     - 34
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, buffers at most 40 um apart, base
     - bank
     - final
     - +0.059
     - 0.000
     - +0.008
     - 239
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, buffers at most 40 um apart, final
     - bank
     - final
     - +0.048
     - 0.000
     - +0.009
     - 46
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 40 um (kept), base
     - bank
     - final
     - +0.062
     - 0.000
     - +0.009
     - 17
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 40 um (kept), final
     - bank
     - final
     - +0.074
     - 0.000
     - +0.008
     - 226
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 48 within 40 um, base
     - bank
     - final
     - +0.067
     - 0.000
     - +0.007
     - 605
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 48 within 40 um, final
     - bank
     - final
     - +0.064
     - 0.000
     - +0.007
     - 24
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 30 um, base
     - bank
     - final
     - +0.049
     - 0.000
     - +0.007
     - 35
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 30 um, final
     - bank
     - final
     - +0.052
     - 0.000
     - +0.008
     - 38
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 50 um, base
     - bank
     - final
     - +0.060
     - 0.000
     - +0.009
     - 277
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 50 um, final
     - bank
     - final
     - +0.054
     - 0.000
     - +0.011
     - 23
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 40 um, no drive-4 buffers, base
     - bank
     - final
     - +0.043
     - 0.000
     - +0.009
     - 291
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 40 um, no drive-4 buffers, final
     - bank
     - final
     - +0.046
     - 0.000
     - +0.009
     - 33
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 40 um, buffers at most 60 um apart, base
     - bank
     - final
     - +0.055
     - 0.000
     - +0.008
     - 48
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, leaf clusters of 64 within 40 um, buffers at most 60 um apart, final
     - bank
     - final
     - +0.059
     - 0.000
     - +0.008
     - 39
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, 5f18325's netlist, own leaf clusters, base
     - bank
     - final
     - +0.061
     - 0.000
     - +0.009
     - 48
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, 5f18325's netlist, own leaf clusters, final
     - bank
     - final
     - +0.061
     - 0.000
     - +0.008
     - 40
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, 5f18325's netlist, leaf clusters of 64 within 40 um, base
     - bank
     - final
     - +0.086
     - 0.000
     - +0.007
     - 49
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: bank, 5f18325's netlist, leaf clusters of 64 within 40 um, final
     - bank
     - final
     - +0.047
     - 0.000
     - +0.009
     - 65
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: top, tree builder's own leaf clusters, base
     - top
     - final
     - +0.027
     - 0.000
     - +0.008
     - 59
     - 1770
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: top, tree builder's own leaf clusters, final
     - top
     - final
     - +0.028
     - 0.000
     - +0.008
     - 103
     - 1770
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: top, leaf clusters of 64 within 40 um, base
     - top
     - final
     - +0.025
     - 0.000
     - +0.009
     - 59
     - 1770
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: top, leaf clusters of 64 within 40 um, final
     - top
     - final
     - +0.035
     - 0.000
     - +0.004
     - 105
     - 1770
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: top, leaf clusters of 32 within 40 um (kept), base
     - top
     - final
     - +0.030
     - 0.000
     - +0.009
     - 85
     - 1770
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: top, leaf clusters of 32 within 40 um (kept), final
     - top
     - final
     - +0.027
     - 0.000
     - +0.009
     - 91
     - 1770
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: top, own leaf clusters, regions of at least 90 sinks, base
     - top
     - final
     - +0.024
     - 0.000
     - +0.007
     - 67
     - 1770
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: layouts of 30f36a2, base
     - bank
     - sign-off
     - +0.068
     - 0.000
     - +0.009
     - n/a
     - 0
     - 52.8% (routed)
     - clock_tree_2.rst
   * - clock tree 2: layouts of 30f36a2, final
     - bank
     - sign-off
     - +0.088
     - 0.000
     - +0.008
     - n/a
     - 0
     - 56.3% (routed)
     - clock_tree_2.rst
   * - clock tree 2: layouts of 30f36a2, base
     - top
     - sign-off
     - +0.034
     - 0.000
     - +0.009
     - n/a
     - 0
     - n/a
     - clock_tree_2.rst
   * - clock tree 2: layouts of 30f36a2, final
     - top
     - sign-off
     - +0.032
     - 0.000
     - +0.009
     - n/a
     - 0
     - n/a
     - clock_tree_2.rst
   * - release run (cb9d91b), base
     - bank
     - sign-off
     - +0.068
     - 0.000
     - +0.009
     - n/a
     - 0
     - 52.8% (routed)
     - signoff_11.rst
   * - release run (cb9d91b), final
     - bank
     - sign-off
     - +0.088
     - 0.000
     - +0.008
     - n/a
     - 0
     - 56.3% (routed)
     - signoff_11.rst
   * - release run (cb9d91b), base
     - top
     - sign-off
     - +0.034
     - 0.000
     - +0.009
     - n/a
     - 0
     - n/a
     - signoff_11.rst
   * - release run (cb9d91b), final
     - top
     - sign-off
     - +0.032
     - 0.000
     - +0.009
     - n/a
     - 0
     - n/a
     - signoff_11.rst
