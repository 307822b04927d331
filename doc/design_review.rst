Remote access cache: design review
==================================

The first plan of the cache was reviewed before design work began. The review was by
reading only, against the requirements, and it worked concrete cases through the plan
step by step from three sides:

- ordinary operation,
- limits, errors and mode changes,
- area, pin, timing and power budgets.

A further general pass found one more budget fault. Only faults that could be shown
with a failing case were reported. Each was fixed in the plan, and the fixes are part
of *Remote access cache: implementation plan*. The table gives each finding with its
failing case, its severity, the fix and the test or run that covers it.

Testbench runs are named by their test (the testbench run inval is ``+test=inval``),
and the run random is made with two seeds. The bank pipeline model and the cache and
host model are the two protocol models that ``make model`` runs, and a variant is one
of their old-design variants, which must fail. Both are described in *Remote access
cache: protocol models*, with the scenarios that the testbench run models replays.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - An invalidation of PID 5, key 3 is taken at cycle 0. At cycle 300 a request of
       that process reads translation set 200, which the sweep reaches only at cycle
       400, and gets the old page. Its bank set was swept at cycle 20, so the miss
       leaves with the old physical address and the new epoch, its fill is installed,
       and hits after ``inv_ack`` return data read through the dead mapping.
     - high
     - The epoch is taken at the translation read. While an invalidation runs, a
       translation hit that matches its PID and key counts as a miss.
     - Cache and host model, and its variant ``dr01_sweep_hit``. Testbench runs inval
       (no hit or miss after the acknowledge uses the old page) and models (scenario
       ``dr01_translation_hit_during_sweep``).
   * - DR-02
     - A request waits for ``xlat_rsp`` with epoch e, and an unrelated invalidation
       moves the epoch to e+1. The response comes back with e and is dropped, nothing
       asks again, and the request never gets an outcome. Four such requests fill the
       wait entries and ``req_ready`` stays low for good.
     - high
     - A stale response is not installed, and each wait entry it answered sends its
       request again with the current epoch.
     - Cache and host model, outcome and deadlock checks, and its variant
       ``dr02_stale_response``. Testbench runs inval (an invalidation while
       translations are outstanding), xlat (a fault that comes back stale is asked
       again) and models (scenario ``dr02_stale_translation_response``).
   * - DR-03
     - A lookup reserved a skid slot at issue and freed it when its line left, about
       six cycles later. With two slots a stream in one bank (any 256-byte stride)
       returns about 333 lines per 1,000 cycles and a stream over random banks about
       800, against one line a cycle.
     - high
     - Flow control by stall. Every bank stage from I to F holds on one registered
       stall, set when the skid will be full with a hit in F or the report queue will
       be full with a lookup in F, and stalled macro reads are repeated. A skid of 2
       or 3 lines then carries one line a cycle. The response chain is a series of
       registered valid/ready stages with two-line buffers.
     - Bank pipeline model (no line lost, no buffer overflow). Testbench runs
       workload (lines per 1,000 cycles, at least 990 in a one-bank and in a
       random-bank window), backpressure and models (scenario
       ``bank_stream_rd_ready_drop``).
   * - DR-04
     - Five processes whose pages share a translation set all hit in their banks but
       miss the translation cache. Each took a wait entry before its bank answered,
       the fifth stalls the request pipeline for a host round trip, and hit latency
       and throughput fail.
     - medium
     - The translation result waits in the hub until the bank reports. Only a bank
       miss takes a wait entry and sends ``xlat_req``.
     - Testbench run xlat (hits whose translations are not cached, latency at most
       12 and no ``xlat_req``).
   * - DR-05
     - After an unmap, a request passes the region check, misses its bank and the
       translation cache, and the host refuses the translation. The request is
       neither a hit, a region fault nor a miss, and it stays in the wait buffer.
     - medium
     - A fourth outcome, ``rsp_status`` XLAT_FAULT on the response port, merged at the
       west output stage.
     - Testbench runs xlat (every miss waiting on a refused page ends as
       XLAT_FAULT) and random, both seeds (exactly one outcome per accepted request).
   * - DR-06
     - A miss held by ``miss_ready`` low across an invalidation leaves with the new
       epoch, and its stale fill is installed. With a small epoch, a miss outstanding
       across enough invalidations matches again after the count wraps. After a core
       reset the epoch restarts and an old translation response passes as new.
     - high
     - The epoch is taken at the translation read. Misses and translation requests
       are counted per epoch value, and ``inv_ready`` stays low while the value that
       the next advance reaches is live. Every miss gets exactly one fill
       (``fill_install``), translation responses are matched by page, PID and key, and
       the host interface is reset with ``rst_n``.
     - Cache and host model, and its variants ``dr06_late_epoch``,
       ``dr06_epoch_wrap`` and ``dr06_held_miss``. Testbench runs inval
       (``miss_ready`` low across an invalidation, no epoch value reused while it is
       outstanding), core_reset (a reset with fills, translations and an invalidation
       owed) and models (the three ``dr06`` scenarios).
   * - DR-07
     - Lookup A reads set S at cycle 3. A fill reads the same word at cycle 4 and
       installs a new line in way 3. A's double error, found at cycle 6, rewrites the
       word read at cycle 3 and puts the old tag back over the new data, and the next
       lookup returns another process's line with a clean syndrome.
     - high
     - Each tag write is the second half of a read and write pair through the compare
       stage, built from the newest word of its set. A double-error clear removes its
       way only while the way still holds the failing line, and a fill installed
       into the way after the failing read cancels the clear. The final revision's
       mark writes follow the same rule.
     - Bank pipeline model, and its variants without forwarding and without the
       cancel bit. Testbench runs ecc (a double error injected by diagnostic write,
       then a fill that lands in the same way and a lookup) and models (scenarios
       ``bank_back_to_back_fill_evict`` and ``bank_clear_after_reinstall``).
   * - DR-08
     - After an odd number of APB accesses both toggles of the handshake are 1. An
       APB reset alone returns the request toggle to 0, and the core takes it as a new
       request and replays the last write. A core reset alone clears the acknowledge,
       and an access is replayed after the init sweep or reported complete without
       effect.
     - high
     - A four-phase request and acknowledge with each half reset to idle. The core
       half ignores requests until its init sweep ends, and the APB half answers
       PSLVERR when core-ready is low at the start of an access or falls during it.
     - Testbench runs core_reset and apb_reset (each reset alone in mid-access, and an
       access in the first cycle after the reset ends).
   * - DR-09
     - ``rst_n`` falls 0.2 ns after an edge. Readies driven by synchronously reset
       flops stay high through the next edge, a request, a fill and an invalidation
       are handed over while the capturing registers reset, and the invalidation is
       never acknowledged.
     - medium
     - Each ready output is forced low by its domain's reset synchronizer, which
       asserts at once, and the host interface is reset with ``rst_n``.
     - The testbench's protocol checker, active in every run, which fails the run
       when a ready is not low while its reset pin is low. The runs core_reset and
       apb_reset exercise it in mid-traffic and mid-access.
   * - DR-10
     - In a 420 x 262 um outline the northwest leg less its bank leaves a hub of
       85 x 131 um. Five upright 16.72 x 84 um macros in a row take 83.6 um and leave
       1.4 um for five pin faces of 267 pins each, which need about 21 um of alleys.
     - high
     - The region table moves to the west strip. The four translation macros stand in
       two facing pairs in a hub 100 um wide, and the outline grows to
       456.336 x 285.24 um, to be recomputed from the synthesized cell counts and
       frozen at RTL freeze.
     - The floorplan check of the top (macro orientation, keep-outs, channels),
       and the routed top of record ``top_route_2``, whose hub and its four
       translation macros route with the rest of the top.
   * - DR-11
     - With the data and check macros along the outer edge of a 125 x 119 um
       partition and the tag macro at the port edge, 24.9 um of free width remains at
       the macros' top edge. Its roughly 1,250 vertical tracks must carry about
       1,333 nets and the macros' hold buffers.
     - high
     - The macros stand upright with logic in front of each pin face, and the tag
       macro stands beside the lookup logic. The plan derives the crossing, about
       680 nets on about 2,630 tracks (26%), and 69% in the busiest alley.
     - The bank of record ``bank_floorplan_g`` at 51.1% utilization, routed in
       record ``bank_route_1`` with no router violation, and signed off
       (``runs/signoff_1.rst``, routing, drc and lvs among its 27 checks).
   * - DR-12
     - 233 mW of macro power on about 82,500 um\ :sup:`2` is about 2.8 W/mm\ :sup:`2`.
       Fed at one point per bump on a 50 um grid, 2.0% at the top needs at least 30%
       of M6 and M7 for straps, and a cut over the bottom leg then has fewer M6 tracks
       than its 1,171 bus nets. The partition, fed over whole M5 pins, would read
       about 0.2% of its 1.0%.
     - medium
     - Each rail is fed at every M7 strap under each 16 um pad, and the limit is
       split as 2.5% for the top and 0.5% for a partition. The partition is analysed
       with its feed at the crossings of the top's M6 straps. The response chain and
       the fill bus run over different halves of the partitions.
     - The sign-off IR checks of both routed levels (``runs/signoff_1.rst``). The
       bank drops 0.34% against 0.5%, fed at the top's M6 crossings. The top's
       figure and whether it meets 2.5% are given there and in the README.

Second review
-------------

A second reading of the plan against the requirements found six more cases. Each
was worked through the RTL and given a directed test before any change. Two were
faults of the design and were fixed. Three were handled by the design already, and
the plan's text now says how. One concerned the top's power analysis.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - A miss that hit the translation cache waits at the miss port with its old
       physical address. An invalidation of its page is taken, both sweeps end and
       ``inv_ack`` is given. The host reuses the page, ``miss_ready`` rises and the
       miss reads another process's data.
     - high
     - ``inv_ack`` also waits until no request that read its translation under an
       earlier epoch remains in a request slot, a translation-wait entry or the miss
       output stage. The host must not wait for ``inv_ack`` before taking a miss.
     - Testbench runs inval (``held_misses_across_ack``, one miss held at the port
       and six in the cache) and models (scenarios ``dr06_miss_held_across_invalidation`` and
       ``dr06_held_miss_three_invalidations``), and every run's check that a miss
       after ``inv_ack`` carries the current epoch. Cache and host model, variant
       ``ack_before_held_miss``. Failed on the design before the fix.
   * - DR-14
     - A host that keeps N reads outstanding holds ``miss_ready`` low until a fill
       is taken. A bank's next miss waited at the head of its report buffer, so the
       bank stalled, the fill for that bank could not pass its compare stage, and
       the cache deadlocked.
     - high
     - The hub takes every bank report at once. A miss waits in its request slot,
       and round-robin choices over the 16 slots feed the miss stage and the
       translation-wait entries. Hits, region faults and fills go on while
       ``miss_ready`` is low, and ``req_ready`` falls when every slot is taken.
     - Testbench run backpressure (``limited_reads``, a host with 4, 2 and 1 reads
       outstanding, then random traffic with 3), and the stall check of every run.
       Failed on the design before the fix. In every run the report buffer's check
       ``overflow`` fails if a report is pushed into a full buffer.
   * - DR-15
     - A hit whose syndrome shows a double error two cycles after the hit was
       reported has lost its translation to a later request, and leaves as a miss
       with that request's physical address.
     - high
     - Already so in the design: a bank reports a lookup only after its syndrome
       check, and the hub frees a slot and its translation only on the final
       outcome.
     - Testbench run ecc (``double_error_in_stream``, the failing request at four
       places of a back-to-back stream).
   * - DR-16
     - A fill passes the epoch check in the hub, a matching invalidation is taken in
       the next cycle, and the fill is installed behind the sweep in set 0, so that
       a request after ``inv_ack`` hits the stale line.
     - high
     - Already so in the design: the bank compares a fill's epoch at its compare
       stage against its own epoch, which changes as its sweep starts. A fill taken
       just before an invalidation is dropped, or installed and then swept.
     - Testbench run inval (``fill_before_sweep``, 46 fills taken 0 to 7 cycles
       before the invalidation, in sets 0, 1 and 63 of the banks). The bank's check
       ``epoch_in_step``, in every run, fails if a bank's epoch ever differs from
       the hub's outside the start of an invalidation or a core reset.
   * - DR-17
     - An APB reset while a diagnostic read waits in a stalled bank. The first
       access after the reset is a region-table write, and the core half's
       acknowledge of the old read completes it without the write being done.
     - high
     - Already so in the design: the core half marks an access whose request fell
       as abandoned, ends it without an acknowledge, and only then takes a new
       request.
     - Testbench run apb_reset (``reset_during_stalled_read``, four rounds with
       ``rsp_ready`` low for 30 to 400 cycles, and the written word read back).
   * - DR-18
     - The top's IR-drop analysis has no power for the four partitions, so the
       2.5% check passes with 45 of the 233 mW of macro power.
     - medium
     - A partition's power in the top's analysis is the total of its own sign-off
       run, drawn at its M5 supply pins, which is the sign-off command's rule for a
       hardened block. The top is fed at the M7 straps under its bumps.
     - The top's sign-off power and IR checks.
   * - DR-19
     - The workload's one-bank pass hits 128 unmarked lines of ``u_bank0`` on
       back-to-back cycles. A lookup issues in every tag cycle, and a mark write
       that gives way to an issue is dropped, so none of the 128 marks is written
       while the stream lasts. A fill into one of these full sets after the stream
       then finds A unmarked and replaces the line of the dominant group, against the
       rule of the requirements that a hit writes its mark. The plan also kept the
       990 goal only by not charging the tag cycles that the requirements deduct.
     - high
     - A mark write takes the W slot in the cycle after its compare, like a reserved
       write, and is never dropped. The W register is the one-entry mark buffer, and
       the existing W-to-C comparator forwards it. Throughput is stated as one line a
       cycle less fills and tag writes. The sustained workload is measured in steady
       state after a warm-up that hits every prefilled line with every group, and the
       first-touch rate (about 963) has its own figure line and an open item.
     - Bank pipeline model with mark writes, and its variant ``bank_drop_marks``.
       Testbench runs final_marks, final_traffic and workload
       (``first_touch_hit_lines_per_kcycle`` and ``hit_lines_per_kcycle``).
   * - DR-20
     - Way 0 is B when exactly one of ways 1, 2 and 3 is older. The plan wrote rank
       1 as one product of three pair bits, which covers one of these three cases.
       With a product for way 1 older, the order 2, 0, 3, 1 from the LRU way has no
       way at rank 1, and a fill with P not empty skips B and replaces C. The
       trial's level count on the way-choice budget is one level short for the same
       reason.
     - low
     - Ranks 0 and 3 are one product of three pair bits, ranks 1 and 2 a sum of
       three products. The LRU branch of the compare-cycle budget is 16 levels,
       about 890 ps (estimate), still ahead of the hit select.
     - Testbench run final_victim (each case of the rule in each of the 24 orders of
       a set), and the synthesis of the patched bank.
   * - DR-21
     - A fault in the forwarded order or marks, for example a fill on the issue after
       a hit of its set that reads the order before that hit, or a lookup held in C
       by a stall that is counted twice, passes every planned run. The directed runs
       keep traffic idle, and no run has a dominant group while fills go into full
       sets.
     - low
     - A traffic run with one group above 10 of 20, misses and fills into full sets,
       and next-cycle races on one set (hit then fill, mark write then sweep step,
       clear or diagnostic tag write, hit then state read), checked against the
       reference model. Directed cases at 11 of 20, with fewer than 20 lookups since
       reset, with a counted lookup held in C, and with a sweep or core reset in the
       middle of the history.
     - Testbench runs final_traffic and final_history.
   * - DR-22
     - A hit of set 5 is in C, and a replacement-state read of set 5 issues in the
       same cycle. The read takes its row at issue, before the hit's update is
       pending, and the plan applied the pending update in C only to a fill. The
       read returns the order before the hit, although the interface promises the
       effect of every earlier operation.
     - low
     - The pending update is applied in C to the row of a state read as to that of a
       fill, and a held state read reloads its updated row. Plan and interface state
       it.
     - The bank's assertion ``row_in_compare`` (a fill or state read in C holds the
       current order of its set) in every testbench run, and run final_traffic,
       which makes state reads on the issue after a hit of their set.
   * - DR-23
     - The trunk's lines are padded in whole pads of about 21 ps. Three lines
       that arrive at 0, -7 and -14 ps against the latest can only be brought to
       spans of 14 ps or more, so the 8 ps tolerance of the balance cannot always
       be met, and the lines are balanced at SS alone while the far lines are
       partly wire, which does not speed up at FF as the pad cells do.
     - medium
     - A trim pad of about 12 ps takes the remainder over half its delay, so a
       line lies within about 6 ps of its aim. Port skew across the levels is
       checked at SS and at FF on every pair of routed layouts, and the bank's
       views carry their latency at each corner.
     - ``make port-skew`` (SS and FF) on the routed levels of both revisions, and
       sign-off's clocks check at every corner.
   * - DR-24
     - A change in metal turns a spare flop into a control bit with enable by
       putting the enable on SE and the new data on SI, as the plan's cell list
       said. The flop then cannot shift and stands off every chain, against full
       scan, and its clock pin must move from the tie net to a clock leaf that the
       plan does not name, where most leaves are gated by unrelated enables.
     - medium
     - The recipe keeps SE on ``scan_en`` and SI on a chain, by cutting one chain
       hop in metal, and builds the enable from the group's AOI22 and inverters.
       The clock is taken from a free leaf, or from the leaf of the gate whose
       enable covers the new function, found by query, and hold is checked again
       at FF, the new shift hop included. The spare check counts a spare wired
       into the logic as in use.
     - The integration notes' procedure and its trial on the routed bank, and the
       floorplan check with its spare case (``tests/cases/spares_group_removed``).
   * - DR-25
     - The plan gave the bank's tree 8 levels of about 22 ps, "about 190 ps",
       which is 176 ps, and of the changes named only the gate swap had a figure.
       From the old 33.9 ps a level the quantified changes give about 251 ps, and
       the top would then reach 471 ps against its aim of 420.
     - medium
     - The delay a level and the latencies are taken from the routed layouts of
       the flow (section Clock tree, Latency), with the margin to the aim at SS and
       the latency at FF.
     - ``make clock-report`` on the routed levels, and sign-off's
       clock_latency figure.
   * - DR-26
     - The spare groups' reach was stated as one pitch, but a square whose rows
       fall under the 5% threshold gets no group, and its corner can lie 18.09 um
       from the nearest group in the bank, over the bound and the check's limit.
     - low
     - The reach limit is derived from the pitch, half a pitch of offset and the
       strips under the threshold, and the check's limits (18.5 um in the bank, 34
       um at the top) stand over the measured worst cases of both revisions.
     - The floorplan check's reach lines on every placed and routed level, and its
       bad input with one group removed.
   * - DR-27
     - The gate width was sized with the RTL's drive-1 RVT gate, while the layout
       places the drive-4 SLVT gate; the top's gated share before was 47.9%, not
       48.3%; and a gate with the reset term opens at the second edge of a run from
       unknown values, not the first.
     - low
     - The sizing gives both gates (8 bits pay under 72% enable activity with the
       layout's gate), the share is corrected, and the reset sentence states the
       second edge and that the reset lasts more than two bank edges.
     - ``scripts/gate_width.py`` for both gates, and ``make reset-x`` and ``make
       scan-shift`` on the routed netlists of both revisions.

The protocol models pass, and every variant fails as it should, as recorded in
*Remote access cache: protocol models*. Every testbench run named here passes in
the sign-off runs of ``runs/signoff_1.rst``, and the layout rows rest on the routed
layouts recorded there.

Later changes to the architecture are reviewed in the same way before their design
work, and their findings are added to this table. DR-19 to DR-22 come from the review
of the final revision in *Remote access cache: implementation plan*, section Final
revision, and their runs belong to the final revision's testbench, which is not
written yet.

DR-23 to DR-27 come from the review of the sections Clock gating, Clock tree and
Spare cells of *Remote access cache: implementation plan* for release 1.1. The
reviewer had no part in them and was given the requirements and those sections
alone, and worked a late gate enable, a spare flop's clock, the tree's latency at FF
against the port budgets, and scan shift through gated groups through them.
