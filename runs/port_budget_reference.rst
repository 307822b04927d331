Port budget reference: the register that the port budgets count from
====================================================================

Our port skew check failed on the base revision's top in both release runs: the two
sides of ``u_bank0``'s ports lay 72.0 ps apart at SS, against 50 ps (records
``port_skew_2``, ``port_skew_3``, ``signoff_4``). Record ``port_skew_3`` left one
question open: why the router read the fill data inputs into the hub's fill slots
19 to 23 ps better than sign-off did, so that the routed repair, with its 25 ps
setup margin, could not give them the margin that a move of the hub's tree needed.
This record finds the cause in the flow's reading of the SDC, fixes it, and gives
the layouts and checks that follow.

The cause
---------

The SDC's port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off command's SDC helper). The
register is chosen while the SDC is read, on whatever wires the timer has then. The
layout script reads the SDC when a session opens, ahead of any parasitics, so in
every stage after the clock tree the reference was chosen on a tree without wires.
The clock tree stage reads the SDC again once the tree stands, with that stage's
placement estimate in the timer; the global route, routed repair and final stages
chose theirs on no wires.

We read the routed base top of ``v1.0.1`` (its detailed-route database, before the
routed repair) in the layout tool at both corners, once with the SDC as the session
read it and once with the SDC read again on the router's extraction:

=========================================  =============================  =============================
                                           SDC read on no wires           SDC read on the extraction
=========================================  =============================  =============================
mean clock arrival when read, SS / FF      364.9 / 214.8 ps               592.2 / 357.5 ps
reference register                         ``u_rsp_path.g_quarter[0]``    ``u_hub.u_slots.``
                                           ``.u_merge0.spare_data[101]``  ``request[1][30]``
``fill_data[163]`` setup, SS               +7.6 ps                        -4.7 ps
``fill_data[163]`` hold, FF                +90.7 ps                       +102.4 ps
worst setup / worst hold, whole top        -0.8 / +1.2 ps                 -13.0 / +7.4 ps
=========================================  =============================  =============================

The stale reference sat 12.3 ps (late, at SS) before the register nearest the routed
mean, and 11.7 ps (early, at FF) before it. So every stage from global route on read
the top's inputs as arriving 12 ps early: setup on them 12 ps better than true, hold
12 ps worse, so hold repair put delay cells on them that setup then paid for.
What remains of the 19 to 23 ps gap lies between the router's extraction and
sign-off's (Correlation, below).

The fix
-------

- The global route stage reads the SDC again once the global routes are estimated,
  and estimates again after it, since a load set after the parasitics is timed
  wrongly until they are read again.
- The routed repair stage extracts the routed layout and reads the SDC again before
  it edits anything.
- The final stage reads the SDC again after the SPEF, and the SPEF after it.
- The bank's views, the hand-off views, and our own slack correlation and way
  choice scripts read the wires first, then the SDC, then the wires again, which is
  the order in which sign-off reads them. Flat timing already did.

The stages up to the clock tree are unchanged, so a build from before the fix is
laid out again from global route on, at both levels of both revisions.

Layouts with the fix
--------------------

Two builds laid out the fix with the committed flow, at 8 threads:

- a working build of ``451a1a9`` (the fix; ``d8cbf99`` differs from it in a comment
  only), which started from the layouts of the clean checkout of ``64cccd9`` (the
  same layouts as ``v1.0.1``), so that its banks' sessions opened at global route
  (1.5 minutes a bank); its tops, laid out against the new banks' views, ran from
  the floorplan in one session (about 8 minutes a top);
- the release run of ``d8cbf99`` from a clean checkout (record ``signoff_5``),
  whose sessions ran every stage of a level in one.

The banks' stage keys were equal in the two builds, but their layouts are not
(next section), and each top follows its own bank's views. In the working build the
routed repair stage's step read the routed banks' clock pins at -13.2, -1.4, -2.4
and -4.5 ps off their aims (record ``port_skew_3``: +29.0, +25.9, +35.1, -11.8). A
second working build with the step on (three rounds) tried seven edits on
``u_bank0``, none of which gained, and came out byte-identical, so the step stays
left out. We did not trace which stage brought the pins nearer their aims: the top
was laid out anew from the floorplan against the new bank's views.

Our checks on both builds, SS and FF with extracted parasitics, and the run of
``v1.0.1`` (record ``signoff_4``) beside them:

==========================================  ==================  ==================  ==================
base revision                               ``v1.0.1``          working build       release run
==========================================  ==================  ==================  ==================
port skew SS, sides / off the mean          72.0 / 45.1 ps,     38.9 / 45.1 ps      35.1 / 28.8 ps
                                            fail
port skew FF, sides / off the mean          not run             29.1 / 27.1 ps      33.6 / 21.4 ps
flat timing, setup SS / hold FF             +4.7 / +9.5 ps      +26.9 / +7.7 ps     +38.5 / +7.9 ps
cells, routed top                           76,364              75,008              76,222
delay cells (HB), routed top / bank         8,420 / 2,629       7,563 / 2,272       8,943 / 2,707
buffers and delay cells behind fill_data    3,834               2,064               3,420
==========================================  ==================  ==================  ==================

==========================================  ==================  ==================  ==================
final revision                              ``v1.0.1``          working build       release run
==========================================  ==================  ==================  ==================
port skew SS, sides / off the mean          28.7 / 23.8 ps      30.8 / 27.7 ps      37.7 / 41.2 ps
port skew FF, sides / off the mean          21.8 / 18.8 ps      22.1 / 20.5 ps      20.2 / 24.4 ps
flat timing, setup SS / hold FF             +21.4 / +8.2 ps     +27.4 / +8.1 ps     +26.8 / +7.1 ps
cells, routed top                           76,494              73,847              78,527
delay cells (HB), routed top / bank         8,266 / 1,877       6,284 / 1,899       6,866 / 1,901
buffers and delay cells behind fill_data    1,939               2,436               2,448
==========================================  ==================  ==================  ==================

The cell counts are from the final netlists (``build/*/final/*.v``), the last row
from a trace of each ``fill_data`` port through buffers and delay cells to the first
other cell. The supply feeds written from the working build's layouts equalled the
committed ones.

Restarted stages are not a clean run
------------------------------------

The release run's routed layouts differ from the working build's at every level,
though every stage key was equal. We read the bank to find where:

- Two sessions that opened at global route on the same clock tree database gave
  byte-identical global routes, and a clean session of ``d8cbf99`` from the
  floorplan gave the release run's bank byte for byte (its DEF and SPEF). So a
  session repeats exactly.
- A session that opened at the clock tree, on the detailed placement database
  that the clean run had saved, built another tree than the clean run's session,
  which had run every stage before it in the same process. A session of
  ``64cccd9``'s flow that opened at global route gave another global route than
  ``64cccd9``'s clean run, so this is older than the fix.
- On the same clock tree, with 813 of the hold repair's delay cells, the clean
  run's global route stage ended with 1,961 of them and the session that opened
  there with 1,540.

So a stage's result depends on what ran before it in its session, and not only on
the content that its key covers. What carries over was not found: it is not in the
saved database, and the timer's parasitics, the repair's state and the tools' random
draws are candidates. The keys still do what they were made for: a second make
redoes nothing, and clean checkouts give the same layouts. But a build that
restarts at a stage holds another legal layout than a clean run of the same commit,
so figures from a restarted build are from that other layout. The fix is one
session a stage, so that a clean run is itself a chain of restarts; it is not made
yet. Every figure of the release and of the README is from the clean run.

Correlation
-----------

``scripts/slack_correlation.tcl`` set the flow's slack, on its own database and
extraction at one corner, beside sign-off's on sign-off's worst endpoints of each
path group, on the release run's layouts (flow minus sign-off):

=================  ===================  ===================
                   bank                 top
=================  ===================  ===================
setup SS           -9.1 to -3.7 ps      -15.8 to +1.0 ps
setup FF           -1.5 to +2.5 ps      -6.5 to +1.0 ps
hold SS            +0.3 to +5.2 ps      -0.1 to +1.0 ps
hold FF            0.0 to +0.3 ps       -0.1 to +0.7 ps
=================  ===================  ===================

The flow now reads the top's setup at most 1.0 ps above sign-off on those endpoints,
where record ``port_skew_3`` found it 19 to 23 ps above on the fill data inputs.
No fill data input is among them. Sign-off's worst setup path at the top now runs
from ``u_bank0``'s ``rd_valid`` output to ``u_rsp_path.g_quarter[0].u_merge0.in_ready[1]``
(+36.8 ps at SS). On the 1,536 fill data endpoints sign-off read, in the two release
runs:

==================================  ====================  ====================
fill data inputs                    ``v1.0.1``            ``d8cbf99``
==================================  ====================  ====================
setup at SS, worst / mean           +4.7 / +32.6 ps       +59.6 / +102.4 ps
hold at FF, worst / mean            +39.0 / +91.3 ps      +26.8 / +77.9 ps
==================================  ====================  ====================
