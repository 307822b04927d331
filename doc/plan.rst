Remote access cache: implementation plan
========================================

The remote access cache (RAC) keeps recently read 64-byte lines of registered host
memory for one 400 Gb/s port of the NIC, so that repeated remote reads skip the host
link. It takes one request a cycle, checks it against a 256-entry region table and
looks it up in one of four bank partitions. A hit returns its line on the response
port. A miss leaves on the miss port with the physical address from a 1,024-entry
translation cache, and the host answers it with a fill. The block is built in ASAP7
for 1.0 GHz at SS, 0.63 V, 100 C.

What is seen at the ports and registers is specified in *Remote access cache: ports
and registers*. This note specifies how the block is built. The protocol models and
what they found are in *Remote access cache: protocol models*.

Data flow
---------

- The west strip registers a request at the pins and, at the same edge, starts the
  region table read of its key. In the next cycle it checks owner, bounds and
  permission, gives the request one of 16 request slots and sends it to its bank
  (VA[7:6]) as a lookup and to the hub.
- The hub reads the translation cache while the bank looks the line up. The result
  waits in the hub, under the request slot, until the bank reports.
- The bank compares the tag, reads the line and its check bits, corrects a single
  error and reports hit, miss or drop, in order. A hit line goes through the bank's
  response skid onto the response chain, which takes it west to the output stage at
  the pins.
- On a hit the hub drops the translation. On a miss it sends the miss with its
  physical address, or first asks the host for the translation and parks the miss in
  one of four translation-wait entries.
- The host answers each miss with one fill. The hub checks its install flag and
  epoch and passes it to the bank, which checks the epoch again and installs the
  line.
- Region faults are answered from the west strip and translation faults from the hub.
  Both join the response path at the west output stage.

Levels
------

========  ========  ====================  ==================================================
level     module    instances             contents
========  ========  ====================  ==================================================
top       rac_top   1                     west strip (request pipeline, region table, west
                                          output stage, APB registers), hub (``rac_hub``:
                                          translation cache, miss, translation, invalidation
                                          and epochs, fill input), response stages and
                                          repeaters in the band and channels
bank      rac_bank  u_bank0 to u_bank3    one hardened partition: tag, data and check
                                          macros, bank pipeline, response skid, pseudo-LRU
========  ========  ====================  ==================================================

Each stream that crosses a bank boundary is a valid/ready pair with a registered
ready and a two-entry buffer on the receiving side (``rac_hop`` in the top, the port
buffers in the bank). A crossing thus runs flop to flop and carries one transfer a
cycle without credits. The same two-entry stage forms the hops of the response
chain.

Clocks, resets and modes
------------------------

Clocks:

- ``clk``, 1.0 GHz, enters on the west edge. It clocks all core flops and all 29
  macros.
- ``apb_clk``, 100 MHz and asynchronous to ``clk``, enters on the south edge. It
  clocks the APB slave and the APB half of the register crossing.
- The crossing is a four-phase request and acknowledge through ``rac_sync``. Address,
  data and read result stay stable while the request is up, and the constraints bound
  their skew to one core period.

Resets:

- ``rst_n`` (west) and ``apb_rst_n`` (south) each pass their own ``rac_reset_sync``,
  which asserts at once and releases after two edges of its clock. All other flops
  use a synchronous reset from it, because the ASAP7 scan flops have no asynchronous
  reset.
- Each bank receives the synchronized core reset through one register stage in the
  band or top strip at its port edge. The bank registers it once more inside, so that
  its own reset tree gets a whole cycle, and it therefore leaves reset one cycle after
  the top's tree.
- Each ready output is forced low by the output of its domain's synchronizer, which
  asserts as soon as the pin falls. No port therefore transfers at an edge at which
  its reset pin is low.
- A core reset alone clears all core state and is followed by the init sweep of 256
  cycles (set by the 256 translation-cache sets, with the 64 bank sets and 256 region
  words swept in parallel). An APB reset alone returns the APB half to idle, and core
  traffic goes on. The outcomes are specified in *Remote access cache: ports and
  registers*, section Resets.

Modes:

=======  ============  ============  =========  ===================================
mode     clk           apb_clk       scan_en    notes
=======  ============  ============  =========  ===================================
func     1,000 ps      10,000 ps     0          functional timing
shift    10,000 ps     10,000 ps     1          all clock gates open (test enable)
=======  ============  ============  =========  ===================================

The clock names stay ``clk`` and ``apb_clk`` in both modes.

Memories
--------

==================  ===============  =====  ==============================================
instance            macro            count  place
==================  ===============  =====  ==============================================
``u_region``        fakeram_256x128  1      west strip
``u_tlb_way0..3``   fakeram_256x128  4      hub, two facing pairs
``u_tag``           fakeram7_64x256  4      each bank, beside the lookup logic
``u_data0..3``      fakeram_256x128  16     each bank, macro k holds line bits
                                            [128k+127:128k] at {set, way}
``u_check``         fakeram_256x64   4      each bank, check byte of word i at
                                            [8i+7:8i], at {set, way}
==================  ===============  =====  ==============================================

The word layouts of the region table, the translation cache and the bank tag word are
given in *Remote access cache: ports and registers*, section Registers. Each macro
sits behind its wrapper (``rac_sram_256x128``, ``rac_sram_64x256``,
``rac_sram_256x64``), and the simulation models behind the wrappers are our own,
because the delivered views are a stub or merge writes.

A macro does a read or a write in a cycle, and its output is undefined in any cycle
after one without a read. A stage that is held therefore repeats its read.

The macros have typical-only timing views, which we use with a 10% derate. In those
views the clock-to-output delay is 218 ps and the setup time 50 ps. Figures below
that rest on them are estimates.

Request pipeline and hit latency
--------------------------------

Edges are counted from the transfer of the request (edge 0). The table follows a hit
in the far bank, ``u_bank2``.

=====  ==========================  ======================================================
edge   place                       work
=====  ==========================  ======================================================
0      west strip                  request taken into the input register, region table
                                   read of ``req_key``
1      west strip                  stage-1 register with its request slot, region check
                                   in cycle 1, lookup sent to the bank and copy to the hub
2      bank port (P, I)            lookup in the port buffer, issued in cycle 2 to the tag
                                   macro, request copy registered in the hub
3      bank C                      tag word out, compare, way choice, forwarding, region
                                   result joins, way registered for D
4      bank D                      data and check addresses driven from flops, macros read
5      bank E                      syndrome of the eight words from the macro outputs
6      bank F                      correction
7      skid                        line in the skid, offered on ``rd_valid``, report in the
                                   report queue
8      merge near ``u_bank1``      line taken by the first response stage
9      merge near ``u_bank0``      second stage
10     west output stage           ``rsp_valid`` high after this edge
11     west pins                   response transfers with ``rsp_ready`` high
=====  ==========================  ======================================================

The hub reads the translation cache for the request from cycle 3, as described under
Hub. A hit does not use the result, and a miss needs it only when its report reaches
the hub.

The far banks ``u_bank2`` and ``u_bank1`` take 11 cycles. ``u_bank0`` joins at the
stage near it and takes 10, and ``u_bank3`` reaches the west strip through its own
stage and also takes 10. The limit is 12, which leaves one cycle spare.

A region fault is formed in the west strip after the check and reaches the pins about
four cycles after the request. The bank still gets the lookup with its region result
low, drops it at C and reports it as dropped, which frees the request slot in order.

The compare cycle is the tightest. It starts at the tag macro output and ends at
flops, because the hit and way bits are its only late outputs. They go into the D
address register, the fill placement of W and the pseudo-LRU update register, and
the wire to the data and check macros belongs to cycle D. Behind a 1,000 ps period
the cycle has 30 ps of uncertainty and 240 ps of tag macro output (218 ps plus 10%),
which leaves 1,000 - 30 - 240 = 730 ps, less the setup of those flops, for compare,
way choice and forwarding (an estimate).

Bank pipeline
-------------

The tag macro holds one set per word, 64 bits per way (tag VA[47:14], PID, key, four
group marks written 0 in the base revision, valid). Set is VA[13:8] and bank VA[7:6].
Pseudo-LRU is 3 bits per set in flops, as specified in *Remote access cache: ports
and registers*, section Pseudo-LRU. After reset the bank writes its 64 tag words
invalid, one a cycle, and keeps ``lk_ready`` and ``fl_ready`` low until then.

Stages:

- **P, port.** A two-entry lookup buffer behind ``lk_ready`` and a two-entry fill
  buffer behind ``fl_ready``, both readies from flops. The sweep counter, the
  diagnostic request and a five-entry queue of double-error clears also wait here.
  ``lk_region_ok`` arrives on the edge after its lookup and is stored with it.
- **I, issue (cycle 2).** An arbiter picks at most one operation and starts its tag
  read. A write-type operation (fill install, sweep step, double-error clear,
  diagnostic tag write) writes its word two cycles later in W, and nothing issues in
  that cycle. Lookups go first, but when a lookup issues while another operation
  waits, the next issue goes to that operation. Among the others a clear goes first,
  then a diagnostic access, a sweep step and a fill. Lookups wait while a clear is
  queued.
- **C, compare (cycle 3).** Directly behind the tag macro, each way is checked for
  valid and equal tag, PID and key. A lookup hits or misses, and a lookup with its
  region result low is dropped with no state change. A fill picks the way that
  already holds the same line, else the lowest invalid way, else the pseudo-LRU way,
  and a fill whose epoch is not the bank's current one (taken from ``iv_epoch`` at
  ``iv_start``) is dropped here. A sweep step clears each valid way with the
  invalidation's PID and key. A double-error clear clears its way only if it is still
  valid, still holds the failing line's tag, PID and key, and has not been cancelled.
  A diagnostic tag write replaces its 32-bit lane. The edited word is registered for
  W, and the way is registered for D.
- **W (cycle 4).** The reserved write of the tag word. A fill's own entry is placed
  into its way here, from the registered way, and not in C.
- **D, data (cycle 4).** The data and check macro addresses and enables come from
  flops loaded at C. A hit reads the four data macros and the check macro at
  {set, way}. A fill writes its line and the check bits, which are encoded in C from
  the fill buffer. A miss or a drop touches no data macro.
- **E, syndrome (cycle 5).** The Hamming syndrome of each word and the parity of the
  whole received word are computed from the macro outputs and registered with the data.
- **F, correct (cycle 6).** A single error is corrected and pulses ``err_single``. A
  double error pulses ``err_double``, queues a double-error clear of its way and is
  reported as a miss. Every lookup enters the two-entry report queue here, in order,
  and leaves it on ``rpt``. A clean or corrected hit enters the skid with its tag, at
  edge 7.

Forwarding. A tag write is always the second half of a read and write pair that
passed through C, and is built from the newest word of its set. The operation in C
takes the word that W is writing, fill entry included, instead of the macro output
when W writes the same set. Because of the reserved slot, only the operation issued
in the cycle after the writer can meet this, and one comparator with one word
multiplexer covers it. The pseudo-LRU update of a hit or an install is registered and
written one cycle later, and the pending update is forwarded to an operation of the
same set in the same way. Placing the fill entry in W and writing the pseudo-LRU bits
late keeps everything but the hit and way bits off the compare cycle.

Stall. The skid holds ``RSP_SKID_LINES`` lines (3, legal 1 to 3) and drives
``rd_valid`` from a flop. Every stage from I to F holds on one registered stall. The
stall register is set at an edge when, after that edge, the skid will be full and F
holds a hit, or the report queue will be full and F holds a lookup. Since every stage
holds, only the entry in F can still need room, and neither buffer overflows. A
stream of hits in one bank runs at one line a cycle with a skid of 2 or 3 lines, and
at one line every two cycles with 1.

While the stall is up nothing issues, and a write already in W completes. The
operation in C reads its set again whenever the tag port is free, because the macro
output is lost after any cycle without a read. C advances only in a cycle whose
macro output comes from a read in the cycle before, so a stall that ends right after
a W write costs one more cycle. D keeps its address, and the operation in E reads
its line again in every stall cycle, so that its data is at the macro outputs in the
cycle it moves on.

Double-error clears. A double error queues a clear of its {set, way} with the failing
line's tag, PID and key. A fill installed into that {set, way} after the failing read
holds a newer line, possibly a new copy of the same one, with clean data. It
therefore cancels the older clears of that way, in the queue and in C, and marks the
older lookups of that way, which are in E or F by then, so that their clears are not
queued. Lookups wait
while a clear is queued, which bounds the queue to the failing lookup and the four
that can be past issue behind it.

Invalidation. ``iv_start`` pulses with ``iv_pid``, ``iv_key`` and ``iv_epoch``. The
bank takes the new epoch, sweeps its 64 sets with one write-type operation per set
and pulses ``iv_done`` in the cycle after the last sweep write. Sweep steps go before
fills, so that under traffic the sweep keeps two of every three tag cycles, three
cycles a set. Fills wait meanwhile, at most for one sweep. An idle bank sweeps two
cycles a set. A fill in C in the cycle of ``iv_start`` still sees the old epoch, and a
fill that is past C is an ordinary install that the sweep will meet.

Diagnostic access. One at a time. A read returns the 32-bit lane ``dg_lane`` of the
word at ``dg_addr`` in macro ``dg_sel``. A write replaces that lane raw, without new
check bits, which is how tests inject errors. For the tag macro the write is a read
and write pair through I and C like any other tag write. For a data or check macro
the write is one operation that reads the word in D and writes it back from E in the
next cycle, raw with the lane replaced, so nothing lands in between. Nothing issues in
the cycle in which it leaves C, which keeps the data port free for that write.

The stall rule, the tag port order, the re-read after a stall, the forwarding and the
clear cancel were checked in the bank pipeline model. Its size, its properties and
what it leaves out are given in *Remote access cache: protocol models*, section Bank
pipeline model. The RTL goes beyond the model in three points, which the model does
not cover:

- Clears wait in a five-entry queue, each entry with its own cancel bit, where the
  model holds one clear and drops a second double error.
- Lookups wait while a clear is queued, where the model lets them issue.
- Sweep steps go before fills, where the model alternates them.

Hub
---

The hub holds the slot table, the translation cache with its four way macros, the
four translation-wait entries, the miss and translation ports, the epochs with the
invalidation handshake, and the fill input. The request copy ``hq_*`` comes a long
way from the west strip, so the hub registers it once before it spreads over the
slots.

Slot table. Each of the 16 request slots has a 119-bit entry in the hub: the request
fields, the translation result (hit, physical page, epoch) and its state. The
translation cache is read for the slots in arrival order, oldest pending slot first.
A slot that ends before its read, because its bank reported a hit or a drop first,
drops the read. Each slot has a one-bit generation that flips at every new use, and
a translation result that comes back with the old generation is dropped.

Translation cache port. The four way macros share one address and do one operation a
cycle, given in this order:

1. the init sweep after reset,
2. the invalidation sweep, whenever it did not have the port in the cycle before,
3. an install write,
4. a diagnostic access,
5. an install read,
6. a lookup,
7. the invalidation sweep again, when the port is otherwise free.

The invalidation sweep thus takes at least every other cycle, and every idle one.

Sweep. The sweep reads every set and compares every way with the invalidation's PID
and key. It writes only the sets that hold matching ways, and it keeps at most two
sets read ahead of their writes. An idle sweep therefore takes one cycle for a set
without a match and two for a set with one. On an idle cache the acknowledge was
measured in simulation at 262 cycles with nothing matching and 517 with every entry
matching.

Install. A current translation response without a fault is installed. The hub reads
the set and picks the way that already holds the page, else the lowest invalid way,
else the way named by a round-robin counter shared by all sets, which moves at each
install into a full set. The write is made only while the response's epoch is still
current, because an invalidation taken after the read may already have swept the set.
Otherwise the install is dropped.

Translation-wait entries. A bank miss whose translation missed takes one of the four
entries, which sends ``xlat_req`` with the current epoch. A current response serves
every waiting entry of its page, PID and key, including one that has not sent its own
request yet. Each served entry leaves as a miss with the response's page and epoch,
or as a translation fault. A stale response is not installed, and only the entries of
its page that have sent their request send it again with the current epoch. This
includes an entry that sent with a later epoch than the response, which the cache and
host model leaves waiting. Its extra request is answered like any other.

Misses and reports. A decided miss passes a one-entry stage before the two-entry miss
output buffer. Translated wait entries go to the stage first, because they free
entries. Behind them the bank reports take turns for the stage, and a second
round-robin gives a free wait entry, so one miss and one wait allocation are decided
a cycle. A hit or drop report
ends its slot at once. A miss report waits at the head of its bank's report buffer
until its translation result is there and it gets the miss stage or a wait entry.
Later reports of that bank, hits included, wait behind it. The cache and host model
takes such a report at once and keeps the request in its slot instead.

Epoch counts. The hub keeps one 10-bit count per epoch value. A miss is counted when
it enters the miss output buffer, and a translation request when it is sent. A fill
is subtracted when it leaves the fill input buffer, and a translation response when
it is taken. A miss or translation request of an epoch is sent only while that
epoch's count is below 1,019, which leaves room for the additions that land after
the registered room flag was read, so a count never overflows. The miss stage waits
while its epoch's count is at that limit. Fills and responses are subtracted one
cycle late, which only keeps a count high for longer. Translation requests are added
one cycle late, which is safe because they carry the current epoch and the next
advance cannot reach it.

``inv_ready`` is high when the core is ready, no invalidation is in progress and the
epoch value that the next advance would reach has a count of zero. It is also held
low while that value is carried by an undecided translation: a slot that holds a
translation hit, a translated wait entry or the miss stage.

Fill input. Fills enter a two-entry input buffer and pass one forwarding register
that drives all four bank ports. The install flag and the epoch are checked when the
fill leaves the input buffer, against the epoch current then, and a fill that fails
is dropped there. A kept fill waits in the forwarding register until its bank takes
it, and the bank checks the epoch again at C.

Flow control and throughput
---------------------------

- All interfaces inside the top and across a bank boundary are valid/ready. No
  credits are kept.
- The west strip gives each accepted request one of 16 request slots. A hit or a drop
  frees its slot when its bank reports, about 8 cycles after edge 0. Sixteen slots
  therefore carry one request a cycle with about 8 left for misses that wait on the
  miss port or on a translation. ``req_ready`` falls when no slot is free.
- Only a bank miss whose translation missed takes one of the 4 translation-wait
  entries and sends ``xlat_req``. A hit never waits for its own translation, but it
  waits behind an earlier miss of its bank that cannot leave yet (section Hub).
- The response chain is a series of two-entry stages with registered readies, merging
  the banks round-robin, and the west output stage is a two-entry buffer behind
  ``rsp_ready``. It carries one line a cycle for a stream in one bank and for one
  spread over all four.
- Each fill, sweep step and other tag write takes two tag cycles from the lookups of
  its bank, its read and its reserved write.

Invalidation and epochs
-----------------------

- The epoch is 2 bits and advances when ``inv_valid`` is taken. One invalidation runs
  at a time.
- A request takes the current epoch at its translation-cache read and carries it to
  ``miss_epoch``. While an invalidation runs, a translation hit that matches its PID
  and key counts as a translation miss.
- A fill or translation response whose epoch is not current is not installed. The
  hub checks the fill when it leaves the fill input buffer, and the bank checks it
  again at C. A stale translation response makes each wait entry of its page that
  has sent its request send it again with the current epoch.
- The hub counts outstanding misses and translation requests for each epoch value.
  ``inv_ready`` stays low while the value that the next advance would reach still has
  any outstanding, or is carried by an undecided translation. A value is thus not
  reused while a fill or response may still carry it.
- Each bank sweeps its 64 sets in 128 cycles and the translation cache its 256 sets
  in one or two cycles a set, in parallel, so on an idle cache the translation cache
  sets the time (section Hub).
- Under traffic both sweeps keep a fixed share of their ports (sections Bank pipeline
  and Hub), so the acknowledge stays bounded as long as the banks are not stalled. A
  stalled bank holds its sweep with everything else, so ``rsp_ready`` or
  ``miss_ready`` held low can hold the acknowledge back.

The rules that a user sees are in *Remote access cache: ports and registers*, section
Epochs and invalidation.

Final revision
--------------

The final revision makes victim choice requester-aware and is delivered later as a
patch to a copy of the frozen design. The requirements fix the following.

- Each bank keeps the requester groups of its last 20 lookups and a count per group.
- When the LRU way holds a line marked by a group that has at least 10 of those 20,
  the bank evicts the next-oldest way that is neither the most recent nor marked by
  that group, and clears that group's mark on the spared line. If every candidate is
  marked, plain LRU applies.
- Replacement state grows to full LRU order per set.
- A hit from an unmarked group writes its mark into the reserved group-mark field of
  the tag word, which takes a tag-port cycle from lookups. The mark write is a tag
  write like the others, built from the newest word of its set.
- The drop adds about 8% to partition logic, on the one-cycle way-choice path.
- Outline, pins, SRAM shapes, latency and targets stay as frozen. Both revisions are
  delivered and signed off.

Size
----

The first synthesis ran at SS, with the slow-corner Liberty and the synthesis tool's
layout estimate.

==========================  ======  =========  ===========  =====  ========
level                       cells   registers  clock gates  SLVT   estimate
==========================  ======  =========  ===========  =====  ========
bank, skid of 3 lines       19,686  4,957      8            1.5%   22,000
top, banks as black boxes   43,049  10,936     10           1.4%   15,000
==========================  ======  =========  ===========  =====  ========

With a skid of 2 lines the bank has 18,971 cells. ``RSP_SKID_LINES`` is therefore 3,
the depth nearest the partition estimate. The third line also leaves a one-bank
stream a line of slack against the top's response stages. The bank stays about 10%
under its estimate, because its logic is what the function needs and nothing was
added to reach the figure.

The top is about 2.9 times its estimate of 15,000 cells. The estimate did not count
the 512-bit buffers that full-rate valid/ready transfers need. The hub alone is about
22,000 cells, and most of its registers hold requests and lines:

==================================================  =====
hub block                                           flops
==================================================  =====
slot table, 16 slots of 119 bits                    2,125
fill input buffer and forwarding register           1,735
translation cache control                           538
translation-wait entries                            468
==================================================  =====

The two-line stages of the response path are 522 bits wide and carry about 4,000
flops. Nothing was padded or cut to move either count. The size check of the sign-off
allows the synthesized top 1.5 times the locked figure of 30,000 cells, that is
45,000, and the top is about 1,950 cells below it.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The outline follows from the macros and from the cell estimate at 51% utilization,
where utilization is standard-cell area (taps included, filler and decap excluded)
over the core less the macros. The derivation below rests on the planning estimate.

Macro area:

- four data macros, 4 x 16.72 x 84 = 5,617.92 um\ :sup:`2`
- one check macro, 16.72 x 42 = 702.24 um\ :sup:`2`
- one tag macro, 33.25 x 46.8 = 1,556.10 um\ :sup:`2`
- total 7,876.26 um\ :sup:`2`

Mean cell area. About 4,300 of the 22,000 cells are registers: lookup buffer 150,
fill buffer 1,148 and its check bits 64, stage registers of I, W and D 367, E and F
1,192, skid 1,040, report queue 12, pseudo-LRU 192, sweep, diagnostic and error state
about 150. After the scan swap they are SDFHx1 cells of 1.350 x 0.270 = 0.365
um\ :sup:`2`. The other 17,700 cells are taken at 0.095 um\ :sup:`2`, a cell about
0.35 um wide, between NAND2xp5 (0.058) and the XOR2xp5 and AO22x1 cells (0.131) that
dominate the syndrome, compare and multiplexer logic. The mean is
(4,300 x 0.365 + 17,700 x 0.095) / 22,000 = 0.148 um\ :sup:`2`, and the cells take
about 3,250 um\ :sup:`2`.

Taps. With a tap every 25 um and end caps at each row end and macro edge, the rows
below hold about 3,450 tap cells of 0.108 x 0.270 um, or 100 um\ :sup:`2`.

Core. (3,250 + 100) / 0.51 = 6,569 um\ :sup:`2` of placement area, plus the macros,
gives 14,445 um\ :sup:`2`. The height is set by the tag macro standing above the data
macros: 84 + 2.58 + 46.8 = 133.38 um, which is 494 rows of 0.27 um. The width is
14,445 / 133.38 = 108.30 um, rounded up to 2,008 sites of 0.054 um, 108.432 um.

Outline. A core inset of 1.08 um (4 rows) on each side gives a partition of
**110.592 x 135.54 um**. Utilization is 3,350 / (108.432 x 133.38 - 7,876.26) = 50.9%,
and with 8% more logic in the final revision (3,250 x 1.08 + 100) / 6,586 = 54.8%.

The first placement of the bank did not hold this. To route, it needed alleys of
16 um at the data macros' pin faces, in an outline of 133.1 x 156.9 um, and it reached
26% utilization. A floorplan that reaches 51% is being worked on, and the partition
outline, with the top outline that follows from it, is frozen at RTL freeze.

Partition arrangement
~~~~~~~~~~~~~~~~~~~~~

All macros stand upright, because its signal and supply pins are on M4 and its M4
power stripes must cross the M5 straps. A data macro's 267 signal pins all lie on one
84 um face (read data low, write data in the middle, address and controls at the top).
We place the data macros as two back-to-back pairs with each pin face looking into an
alley of logic, and the tag macro stands above the west pair with its pins facing the
lookup logic.

Positions are the lower-left corners in the partition, for the unmirrored bank.

=============  ===============  ======  ================  ==============================
instance       macro            orient  lower left (um)   pin face
=============  ===============  ======  ================  ==============================
``u_data0``    fakeram_256x128  R0      11.08, 1.08       west, into alley A
``u_data1``    fakeram_256x128  MY      27.80, 1.08       east, into alley B
``u_data2``    fakeram_256x128  R0      66.072, 1.08      west, into alley B
``u_data3``    fakeram_256x128  MY      82.792, 1.08      east, into alley C
``u_tag``      fakeram7_64x256  MY      11.27, 87.66      east, into the port region
``u_check``    fakeram_256x64   R0      72.92, 87.66      west, into the port region
=============  ===============  ======  ================  ==============================

=============  ==================  ===============  ==================================
region         x (um)              y (um)           contents
=============  ==================  ===============  ==================================
alley A        1.08 to 11.08       1.08 to 134.46   quarter 0 of the line (bits
                                                    [127:0]): E, F, skid, fill data
                                                    and encoder
alley B        44.52 to 66.072     1.08 to 85.08    quarters 1 and 2
alley C        99.512 to 109.512   1.08 to 134.46   quarter 3
gap row        1.08 to 109.512     85.08 to 87.66   addresses, check bytes and controls
                                                    of alleys A and C
port region    44.52 to 109.512    87.66 to 134.46  port buffers, arbiter, compare,
                                                    pseudo-LRU, sweep, diagnostic,
                                                    report, fill header
=============  ==================  ===============  ==================================

Alley widths follow from the logic of a quarter: about 816 register bits (E and F
registers with their check bytes, two skid lines, two fill entries) and the syndrome,
correction and encoder logic of two words, about 430 um\ :sup:`2` of cells, which
needs about 845 um\ :sup:`2` at 51%. Alleys A and C are 10 um wide and hold one
quarter each (840 um\ :sup:`2` in the macro band, more along the edge above it).
Alley B is 21.552 um wide and holds two. The compare logic drives the address pins of
``u_data1`` and ``u_data2``, which sit at the top of alley B directly below it, and
reaches ``u_data0``, ``u_data3`` and ``u_check`` through the gap row in about 40 um.

Standard cells keep 1.08 um from each macro edge that faces logic, to leave room for
the pin stubs and the strap vias. Back-to-back macro edges abut.

Pin escape
~~~~~~~~~~

The technology LEF gives the routing pitches: M3 0.036 um (vertical), M4 0.048 um
(horizontal), M5 0.048 um (vertical), M6 and M7 0.064 um (horizontal and vertical).

- At a data macro's face, 84 / 0.048 = 1,750 M4 tracks meet 267 pins, 15% of them, and
  each pin leaves on a track of its own.
- If the nets had to turn and run along the face, one macro would need
  267 x 0.048 = 12.8 um of M5, and a pair sharing an alley 25.6 um. The logic that uses
  the pins (E registers, write data, address drivers) therefore sits in the alley, and
  most nets end within a few micrometres of their pin.
- Into the port region, across the top of the macro band (y = 85), cross only the
  line data of alley B, the check bytes and the addresses. Alleys A and C keep their
  quarters in their own columns up to the side pins. The crossing nets are 512 line
  bits, 64 check bits each way and about 40 addresses and controls, about 680. They
  have 2,259 M5 tracks over the core width less 9.3% for straps, 2,049, plus half the
  M3 tracks of the alleys, 41.55 / 0.036 / 2 = 577, in all about 2,630 tracks, a use
  of 26%.
- The busiest column is alley B: about 600 nets on 407 M5 tracks over the alley, 299
  M3 tracks (half of them) and 158 M5 tracks over the west half of ``u_data2``, 864 in
  all, a use of 69%.

Partition pins
~~~~~~~~~~~~~~

The bank has 1,296 signal pins, 1,024 of them line bits. The line quarters leave on
the edge next to their alley, and the rest on the north (port) edge, away from the tag
macro.

.. list-table::
   :header-rows: 1
   :widths: 8 7 18 8 43 8 8

   * - edge
     - layer
     - span (um)
     - tracks
     - ports
     - pins
     - use
   * - north
     - M5
     - x 44.52 to 109.512
     - 1,354
     - ``rd_data[383:128]``, ``rd_valid``, ``rd_ready``, ``rd_tag``,
       ``fl_data[383:128]``, fill header and handshake, ``lk_*``, ``rpt_*``, ``iv_*``,
       ``clk``, ``rst_n``
     - 696
     - 51%
   * - west
     - M4
     - y 1.08 to 134.46
     - 2,778
     - ``rd_data[127:0]`` in the north half, ``fl_data[127:0]`` in the south half
     - 256
     - 9%
   * - east
     - M4
     - y 1.08 to 134.46
     - 2,778
     - ``rd_data[511:384]`` in the north half, ``fl_data[511:384]`` in the south half,
       ``dg_*``, ``err_*``, ``scan_*``
     - 344
     - 12%

Putting the line quarters on the side edges keeps the north edge at about one pin per
two tracks. All 1,296 pins on the free 65 um of the north edge would need 96% of its
M5 tracks.

Top outline
~~~~~~~~~~~

The top is an L: a bottom leg holding the west strip and ``u_bank0`` to ``u_bank2``,
and a northwest leg holding ``u_bank3`` and the hub. The northeast corner is left to
the host-interface block.

- The height is 1.08 + 135.54 (bottom leg) + 12 (band between the legs) + 135.54
  (northwest leg) + 1.08 = 285.24 um.
- The outline is 1.6:1, which makes it 1.6 x 285.24 = 456.38 um wide. Three
  partitions and three 12 um channels (between the banks and east of ``u_bank2``)
  take 3 x 110.592 + 3 x 12 = 367.78 um and leave 88.6 um for the west strip, set to
  88.56 um. The outline is **456.336 x 285.24 um** (1.60:1).
- The northwest leg holds a 12 um channel at the west edge, ``u_bank3``, a 12 um
  channel and the 100 um hub, 12 + 110.592 + 12 + 100 = 234.592 um.
- The notch is 456.336 - 234.592 = 221.744 um wide and runs from y = 160.62 (the top
  of the 24 um top strip) to the top, 124.62 um. That is 48.6% of the width and 43.7%
  of the height, a little less than a quarter, because the top strip takes 12 um of
  it. The outline covers 102,532 um\ :sup:`2`.

All coordinates in um, origin at the southwest corner:

================  ======================  ==================  ===============================
region            x                       y                   contents
================  ======================  ==================  ===============================
west strip        0 to 88.56              0 to 136.62         request and response pins,
                                                              input register, ``u_region``,
                                                              west output stage, APB block,
                                                              reset synchronizers, clock root
``u_bank0``       88.56 to 199.152        1.08 to 136.62      R0
channel           199.152 to 211.152      1.08 to 136.62      response stage slices
``u_bank1``       211.152 to 321.744      1.08 to 136.62      R0
channel           321.744 to 333.744      1.08 to 136.62      response stage slices
``u_bank2``       333.744 to 444.336      1.08 to 136.62      R0
east channel      444.336 to 456.336      1.08 to 136.62      quarter 3 of ``u_bank2``
band              0 to 234.592            136.62 to 148.62    channel between the legs,
                                                              stages near ``u_bank0``
top strip         234.592 to 456.336      136.62 to 160.62    stages near ``u_bank1``, fill
                                                              to ``u_bank1`` and ``u_bank2``
west channel      0 to 12                 148.62 to 284.16    quarter 3 of ``u_bank3``
``u_bank3``       12 to 122.592           148.62 to 284.16    R180, port edge facing south
hub channel       122.592 to 134.592      148.62 to 284.16    quarter 0 of ``u_bank3``
hub               134.592 to 234.592      148.62 to 284.16    translation macros and hub
                                                              logic
================  ======================  ==================  ===============================

``u_bank3`` is mirrored about both axes (R180), so that its port edge faces the band
and its north-edge pins lie above the west strip. Its macros then stand in MX and R180,
which keep them upright (no 90 degree turn), with the same pin layer and stripe
direction as R0 and MY.

The channels between partitions, and between a partition and the outline, are 12 um.
The top strip is not a channel. Its 24 um carry the fill header and quarters 1 and 2
to ``u_bank1`` and ``u_bank2`` and the lookups of ``u_bank1`` (399 nets) on M6 and
M4, about 514 usable tracks after straps, and hold the stages near ``u_bank1``.

West strip and hub
~~~~~~~~~~~~~~~~~~

The west strip is 88.56 x 136.62 um. Its request and response pins (606 on the west
edge, 2,846 M4 tracks, 21%) face the input register and the west output stage.
``u_region`` stands upright (R0) 12 um in from the west edge at the height of the
request pins, where ``req_key`` reaches its address pins within the input cycle. APB
and scan pins (102) sit on the south edge below the strip, next to the APB block. The
strip holds far less logic than its area, because its width is set by the outline.

The hub is 100 x 135.54 um. The four translation macros stand in two facing pairs at
its north end, each pair sharing a 12 um alley that holds the way compare and the
page-number select: 4.56 + (16.72 + 12 + 16.72) x 2 + 4.56 = 100 um. The macros take
y = 200.16 to 284.16, and the hub logic takes the 51.54 um below them, next to the
band and the inner corner of the L.

==================  ======  ==================
instance            orient  lower left (um)
==================  ======  ==================
``u_tlb_way0``      MY      139.152, 200.16
``u_tlb_way1``      R0      167.872, 200.16
``u_tlb_way2``      MY      184.592, 200.16
``u_tlb_way3``      R0      213.312, 200.16
==================  ======  ==================

The fill port (579 pins) sits on the notch's south edge from the inner corner
eastward (x = 234.6 to 299.6, 1,354 M5 tracks, 43%). The miss, translation and
shootdown ports (306 pins) sit on the notch's west edge next to the hub logic
(y = 160.62 to 200.16, 823 M4 tracks, 37%).

Bus routes
~~~~~~~~~~

The response chain and the fill bus each carry 512 line bits. The response chain runs
over the north halves of the bottom partitions and the fill bus over their south
halves, so the two never share an M6 track range. Each stage of the response chain is
split by line quarter and placed where its quarter leaves the banks, with its valid,
ready and merge state kept in each slice, and all slices make the same decision.

- Quarters 0 and 3 of the response leave a bank's side edges into the channel or
  strip beside it. Their stage slices sit in the channels, and they cross partitions
  on M6 in the north halves. The stage near ``u_bank1`` has its quarter 0 slice in
  the channel west of ``u_bank1`` and its quarter 3 slice in the channel east of it.
  The stage near ``u_bank0`` has them in the west strip and in the channel east of
  ``u_bank0``.
- Quarters 1 and 2 leave the north edge into the band or top strip, where their stage
  slices sit. Between stages they drop on M7 to M6 over the north halves and rise
  again near the next stage.
- ``u_bank3`` has its own stage, with slices in the west channel, the hub channel and
  the band above the west strip. Its hub-side quarter crosses ``u_bank3`` on M6 to
  the west channel.
- The fill quarters 0 and 3 drop from the hub on M7 over the east part of
  ``u_bank0``, run on M6 over the south halves and enter the channels at the side
  pins. Quarters 1 and 2 and the fill header reach ``u_bank0`` straight from the hub,
  ``u_bank1`` and ``u_bank2`` along the top strip, and ``u_bank3`` over its port-side
  half.
- The lookups of ``u_bank0`` and ``u_bank1``, the request copy to the hub, the
  reports and the invalidation run in the band and top strip (about 200 nets at the
  busiest point of the band, of about 257 usable tracks). The lookup of ``u_bank2``
  and the diagnostic, error and scan nets of ``u_bank1`` and ``u_bank2`` run over the
  south halves of ``u_bank0`` and ``u_bank1``.

A hop of the response chain runs at most about 300 um from flop to flop, and the
longest fill path (hub to the east side of ``u_bank2``) about 400 um, inside the
450 ps that the bank constraints leave outside the partition. Repeaters sit only in
the strip, band, channels and hub. A channel comes at least every 123 um along the
bottom leg, so no unbuffered run is longer than one partition.

Track budget over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's power straps take 22.9% of M6 and of M7 (derived under Power grid and IR
drop below). A half partition is 67.77 um high, 1,059 M6 tracks, and a partition is
110.592 um wide, 1,728 M7 tracks. The limit is about 80% of either layer, straps
included.

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 30 10

   * - partition
     - M6, north half (signals)
     - M6
     - M6, south half (signals)
     - M6
   * - ``u_bank0``
     - response chain, 522
     - 72.2%
     - fill quarter 0 (128), lookup of ``u_bank2``, diagnostic, error and scan of
       ``u_bank1`` and ``u_bank2`` (205), 333 in all
     - 54.3%
   * - ``u_bank1``
     - response chain, 522
     - 72.2%
     - fill quarters 0 and 3 (256), lookup, diagnostic, error and scan of ``u_bank2``
       (165), 421 in all
     - 62.7%
   * - ``u_bank2``
     - own quarters 1 to 3 with tag and handshake, 394
     - 60.1%
     - fill quarter 3, 128
     - 35.0%
   * - ``u_bank3``
     - port half: fill header and quarters 1 and 2 (322), own hub-side quarter (128),
       450 in all
     - 65.4%
     - far half: fill quarter 3, 128
     - 35.0%

.. list-table::
   :header-rows: 1
   :widths: 12 78 10

   * - partition
     - M7, signals across the width
     - M7
   * - ``u_bank0``
     - fill quarters 0 and 3 dropping from the hub (256), risers of the stage near
       ``u_bank0`` (532), 788 in all
     - 68.5%
   * - ``u_bank1``
     - risers of the stage near ``u_bank1``, 532
     - 53.7%
   * - ``u_bank2``
     - own quarters 1 and 2 down to M6, 266
     - 38.3%
   * - ``u_bank3``
     - fill header and quarters 1 and 2 down to the port edge, 322
     - 41.5%

Each share is signals over tracks plus 22.9%, for example 522 / 1,059 + 22.9% = 72.2%.
The fill drop and the risers over ``u_bank0`` crowd its east 64.6 um (1,009 tracks),
where the local use is 522 / 1,009 + 22.9% = 74.6%.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop limit is 3% per rail, shared as 2.5% for the top and 0.5% for a
partition, because the two drops add. At 0.63 V these are 15.75 mV and 3.15 mV.

Power basis:

- macros at 9 mW per 256x128, 5 mW per 256x64 and 6 mW per 64x256, 233 mW in all and
  47 mW per bank,
- standard cells at 1 uW per cell (22 mW per bank, 103 mW in all), our planning
  allowance until the workload run gives the activity,
- the densest region is a bank, 69 mW on 14,990 um\ :sup:`2` = 4.60 W/mm\ :sup:`2`
  (the whole outline averages 3.28).

Grid:

- Partition: M1 and M2 rails on every row, and M5 straps 0.12 um wide, each rail
  every 5.184 um (9.3% of M5). The M5 straps are the partition's supply pins and
  strap the macros' M4 stripes.
- Top: M6 and M7 straps 0.544 um wide (the widest the LEF allows), each rail every
  6.144 um. A strap blocks 11 tracks, and the two rails take 22 / 96 = 22.9% of each
  layer. The top's own cells have the same M1, M2 and M5 structure as a partition.
- Feed: each rail's bumps lie on a 50 um grid, and each M7 strap of that rail that
  passes under a 16 um pad is joined to it (two or three straps per pad). A partition
  is fed at the crossings of the top's M6 straps with its M5 straps.

Top drop. A bump feeds a 50 x 50 um cell, 4.60 W/mm\ :sup:`2` / 0.63 V x 2,500
um\ :sup:`2` = 18.3 mA. The platform's layer resistances (M6 11.9 and M7 12.5 ohm
per um at 32 nm width) give 0.380 and 0.401 ohm per square, and at 8.85% metal per
rail 4.29 and 4.53, with Rs = 4.41 ohm per square for the mesh (their geometric
mean). We treat the cell as a disk of radius 50 / sqrt(pi) = 28.2 um fed at its
centre over an equivalent radius of 6 um (the fed strap segments under a 16 um pad):

   drop = I Rs (ln(28.2 / 6) - 0.48) / (2 pi) = 18.3 mA x 4.41 x 1.07 / 6.28 = 13.7 mV,

where 0.48 = (1 - 6\ :sup:`2` / 28.2\ :sup:`2`) / 2 accounts for the load spread over
the disk. This is 2.18% of 0.63 V, which leaves 0.3% for vias and pads. Fed at a
single point per bump (about 0.5 um), the same grid would drop 45 mV (7.2%).

Partition drop. The rails carry the logic current (22 mW on 6,586 um\ :sup:`2`,
5.3 uA/um\ :sup:`2`) to the M5 straps: 5.3e-6 x 0.54 um x 27.9 ohm/um (M1 and M2 in
parallel) x 5.184\ :sup:`2` / 8 = 0.27 mV. The M5 straps (0.463 ohm per square,
3.86 ohm/um at 0.12 um) carry the macro current (47 mW on 7,876 um\ :sup:`2`,
9.5 uA/um\ :sup:`2`) to the M6 crossings: 9.5e-6 x 5.184 x 3.86 ohm/um x
6.144\ :sup:`2` / 8 = 0.89 mV. The sum is 1.16 mV, 0.18%.

Both figures are estimates until the first routed layouts are analysed.

Clock tree
----------

- The ``clk`` pin is on the west edge at the middle of the strip, next to the request
  pins. The top tree starts at a root buffer there, runs north through the strip to
  the band and along the band and top strip to the east channel, and branches into
  the strip, the channels, the hub and the five top macros.
- All four bank clock pins lie on their port edges, which face the band or top strip
  (about 46 um from the bank's west edge, beside the tag macro), and the trunk passes
  each of them.
- Each bank balances its own tree to its 4,957 registers and six macros. Its timing
  view carries the tree's insertion delay, and the top balances its own sinks to that
  latency. The flop-to-flop crossings at the bank ports then see the same skew as
  other paths.
- Register groups that load together sit behind ``rac_clock_gate``. In the bank
  these are the skid lines, the report queue entries, the two fill entries and the
  line register of F, 8 gates in all, and the top has 10 after the first synthesis.
  The hub's slots, wait entries and buffers use load enables. The gate's test enable
  is ``scan_en``.
- ``apb_clk`` enters on the south edge and drives a small tree in the south of the
  strip for the APB slave and its half of the crossing.
- In shift mode both clocks run at 100 MHz through the same trees.

Scan
----

- Chains stay within one clock domain. The top has ``scan_in[8:0]`` and
  ``scan_out[8:0]`` on the south edge. Chains 0 to 7 shift on ``clk`` and chain 8 on
  ``apb_clk``.
- Each bank has two chains, ``scan_in[1:0]`` and ``scan_out[1:0]``, of about 2,480
  flops each, stitched by location inside the partition. Top chain k passes through
  chain k mod 2 of bank k div 2, so chains 0 and 1 run through ``u_bank0`` and chains
  6 and 7 through ``u_bank3``.
- The top's ``clk`` flops are split into eight segments, each stitched by location
  near the bank its chain visits, before and after the bank chain. Chain 8 holds the
  ``apb_clk`` flops of the APB block.
- Flops become scan flops after the floorplan and are stitched after the first global
  placement. The asynchronous flops of the two reset synchronizers are the only flops
  off the chains, and the macros are not on them.
- ``scan_en`` is buffered as a tree from its south-edge pin. Hold on the shift paths
  is repaired like any other hold path. No lockup latches are needed, because no chain
  crosses a clock domain and the bank trees are balanced to the top.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - item
     - target
     - plan or result
   * - cells
     - about 22,000 per partition (skid of 2 lines), about 15,000 at the top
     - 19,686 per partition (skid of 3 lines) and 43,049 at the top, first synthesis
   * - partition utilization
     - 51% base, about 55% final
     - 50.9% and 54.8% planned, 26% in the first placement
   * - channels between partitions
     - at most 12 um
     - 12 um
   * - SLVT cells
     - at most 32% of cells, at each level and overall
     - 1.5% in the bank and 1.4% at the top, first synthesis
   * - static IR drop per rail
     - 2.5% top, 0.5% partition
     - 2.18% and 0.18% (estimates)
   * - M6 or M7 over a partition cut
     - at most about 80%, straps included
     - at most 72.2% (74.6% locally)
   * - clock uncertainty
     - setup 30 ps, hold 10 ps
     - as the target
   * - derates
     - 5% OCV, 10% on the typical-only macro views
     - as the target
   * - port delays
     - west 500/500 ps, host interface 400/400 ps, APB 4 ns
     - bank ports with 450 ps outside the partition on each side
   * - hit latency
     - at most 12 cycles
     - 11 (``u_bank1``, ``u_bank2``), 10 (``u_bank0``, ``u_bank3``)
   * - hit throughput
     - at least 990 lines per 1,000 cycles
     - 1,000, with every bank stage held by the stall and a skid of 3 lines
   * - invalidation acknowledge
     - at most 600 cycles on an idle cache
     - 262 to 517, measured in simulation
   * - compare cycle
     - one cycle behind the tag macro
     - 730 ps less flop setup for the logic (estimate)

Utilization, channel width, SLVT share, flat timing across the levels, scan shift
through every chain and the four-state check after reset are measured by our own
scripts, because the sign-off command does not measure them across the hierarchy.

Open items
----------

- The partition outline rests on a mean cell area of 0.148 um\ :sup:`2`. The first
  placement needed 16 um alleys and reached 26% utilization. A floorplan for 51% is
  being worked on, and the outline, with the top outline that follows it, is frozen
  at RTL freeze.
- The top has about 2.9 times its estimated cells, and the hub alone about 22,000.
  The hub region and the strips were sized for the estimate, so the top floorplan has
  to be checked against the synthesized count.
- The clear queue, the block on lookups while a clear is queued and the order of
  sweep steps before fills are not in the bank pipeline model.
- Hits of a bank wait behind an earlier miss of that bank that cannot get the miss
  stage or a wait entry. The cache and host model takes such a report at once, so
  this case was not model-checked.
- The IR estimate rests on our allowance of 1 uW per cell and on the 6 um feed
  radius. The first routed layouts and the workload's activity replace both.
- The band and top strip loads, and the M7 risers over ``u_bank0``, are checked in
  the first global route of the top.
- The compare-cycle budget rests on the typical-only macro views.
