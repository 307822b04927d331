Restart point: a restarted layout equals a clean run
====================================================

Record ``port_budget_reference`` found that a layout stage's result depends on what
ran before it in its session. With every stage key equal, a session that opened at
the clock tree or at global route on a clean run's database gave another layout
than the clean run, so figures from a build that restarted at a stage came from
another legal layout. This record finds the stage that leaves the state behind,
moves the restart point to it, and shows that a restarted layout now equals the
clean one byte for byte.

Every session below ran the layout tool at 8 threads, as ``make`` does, on the
databases of the release run of ``e58d540`` (clean checkout, ``make signoff
RELEASE=1 THREADS=7``, started 08:30). Its layouts equal those of the release run
of ``d8cbf99`` byte for byte at both levels of both revisions.

Where the state comes from
--------------------------

We first ran the bank's stages each in a session of its own, in order, each
session reading the database that the one before it wrote. For this run only, the
check hook held the sessions before detailed placement to clocked registers, since
they have no legal placement yet. The checks run after a stage writes its
database and change nothing in it.

=====================================  ==========================================
stages                                 DEF against the clean run
=====================================  ==========================================
floorplan to scan stitching (1 to 8)   equal
detailed placement to final (9 to 14)  different
=====================================  ==========================================

Then we restarted the bank's layout of ``e58d540`` on the clean run's own
databases, with only the stages behind the restart point removed:

======================================  ==========================================
session opens at                        result
======================================  ==========================================
scan swap (stage 6), to detailed place  detailed placement equal
global placement (7), to detailed       detailed placement equal
placement
global placement (7), to final          every DEF equal through the final stage
scan stitching (8), to detailed place   detailed placement different
======================================  ==========================================

So global placement leaves state in the session that the later stages use, and no
saved database holds it. The detailed placement stage shows it first. In a session
that did not run global placement, the timer announces its estimate set-up (the
extraction rules, the places where every signal layer is closed, clock trunk
pricing, clock gate enables under ideal clocks) at that stage's first estimate,
which the clean session had done during the timing-driven global placement. Its
``repair_design`` then resized 56 cells where the clean session resized 55, and
every later stage moved with it. What the tool keeps from global placement was not
read further.

The fix
-------

``flow/run.tcl`` keeps its stage keys, and when the first stale stage lies behind
global placement, the run restarts at global placement. A change to the clock tree,
routing, ECO or final settings then reruns global placement, scan stitching and
detailed placement as well. In the release run these stages took about 14 s of
the tool's command time at the bank and 27 s at the top. A clean run takes the
same path as before, since it starts at the floorplan.

Results
-------

With the fix, the clean layouts of every configuration equal those of the release
run of ``e58d540`` byte for byte, compared on the DEF written at detailed
placement, clock tree, global route and the final stage:

=====================  =================================================
configuration          clean layout against ``e58d540``'s release run
=====================  =================================================
bank, base             equal
top, base              equal
bank, final            equal
top, final             equal
=====================  =================================================

Restarts with the fix, each on the fixed flow's own clean databases with the
stages from the named one on removed, against that clean layout:

=====================  =====================  ================================
level, revision        first stale stage      final DEF against the clean run
=====================  =====================  ================================
bank, base             clock tree             equal
bank, base             global route           equal
bank, base             detailed route         equal
bank, base             ECO                    equal
bank, base             final                  equal
top, base              global route           equal
top, base              ECO                    equal
top, final             clock tree             equal
=====================  =====================  ================================

Every DEF that these runs wrote, from global placement on, equalled the clean
run's too. The same restarts with the flow of ``e58d540``, on its release run's own
databases, gave other layouts:

=====================  =====================  ================================  ==========================
level                  first stale stage      DEF against the clean run         final cells with fill,
                                                                                flow's worst hold
=====================  =====================  ================================  ==========================
bank, base             clock tree             differs from the clock tree on    50,083 against 50,712,
                                                                                +6.1 against +10.0 ps
top, base              global route           differs from global route on      289,397 against 289,323,
                                                                                +8.2 against +7.9 ps
=====================  =====================  ================================  ==========================

The bank's SPEF from the session that opened at global placement differs from the
clean run's in its name map alone. The session that started at the floorplan numbers the instances from 42,682, the
restarted one from 41,615, and with each file's map applied to its own nets the two
files are equal line for line. Sign-off extracts its own parasitics from the DEF.
The bank's timing views are written from the flow's SPEF, and their content key
follows the DEF.

Open
----

- What the tool carries from global placement was not identified inside it. The
  fix rests on the sessions above, at both levels, and a stage that later comes to
  carry state of its own would again make restarts differ. One session a stage
  would rule that out, and it would change every layout.
