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
- Each bank receives the synchronized core reset through two plain register stages
  in the top, which carry it over the long wires. The bank registers it once more inside, so that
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
low, drops it at C and reports it, which frees the request slot in order.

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

The bank's ports:

================  ===================================================================
port              contract
================  ===================================================================
``lk_*``          valid/ready. ``lk_region_ok`` comes on the edge after its lookup
``rpt_*``         valid/ready, one report per lookup, in order. ``rpt_miss`` is high
                  for a miss and for a hit with a double error, and low for a hit and
                  for a lookup dropped for its region result. ``rpt_ready`` may fall,
                  and the stall then holds the pipeline
``rd_*``          valid/ready, the clean or corrected hits in order, with ``rd_tag``
``fl_*``          valid/ready
``iv_*``          ``iv_start`` pulses with ``iv_pid``, ``iv_key`` and ``iv_epoch``.
                  ``iv_done`` pulses when the sweep is done
``dg_*``          ``dg_valid`` is a one-cycle pulse per access that carries
                  ``dg_write``, ``dg_sel``, ``dg_addr``, ``dg_lane`` and ``dg_wdata``.
                  ``dg_done`` pulses once per access, with a read's lane on
                  ``dg_rdata``. The next access comes only after ``dg_done``
``err_*``         ``err_single`` and ``err_double`` pulse for a hit that corrected a
                  single error or found a double one
================  ===================================================================

Stages:

- **P, port.** A two-entry lookup buffer behind ``lk_ready`` and a two-entry fill
  buffer behind ``fl_ready``, both readies from flops. The sweep counter, the
  diagnostic request and a five-entry queue of double-error clears also wait here.
  ``lk_region_ok`` is stored with its lookup.
- **I, issue (cycle 2).** An arbiter picks at most one operation and starts its tag
  read. A write-type operation (fill install, sweep step, double-error clear,
  diagnostic tag write) writes its word two cycles later in W, and nothing issues in
  that cycle. Lookups go first, but when a lookup issues while another operation
  waits, the next issue goes to that operation. Among the others a clear goes first,
  then a diagnostic access, a sweep step and a fill. Lookups wait while a clear is
  queued. While a diagnostic command holds a set, no lookup, fill, sweep step or
  clear of that set issues (paragraph Diagnostic access).
- **C, compare (cycle 3).** Directly behind the tag macro, each way is checked for
  valid and equal tag, PID and key. A lookup hits or misses, and a lookup with its
  region result low is dropped with no state change. A fill picks the way that
  already holds the same line, else the lowest invalid way, else the pseudo-LRU way,
  and a fill whose epoch is not the bank's current one (taken from ``iv_epoch`` at
  ``iv_start``) is dropped here. A sweep step clears each valid way with the
  invalidation's PID and key. A double-error clear clears its way only if it is still
  valid, still holds the failing line's tag, PID and key, and has not been cancelled.
  A diagnostic tag write replaces its 32-bit lane, and a diagnostic tag read picks
  its lane. The edited word is registered for W, and the way is registered for D.
- **W (cycle 4).** The reserved write of the tag word. A fill's own entry is placed
  into its way here, from the registered way, and not in C.
- **D, data (cycle 4).** The data and check macro addresses and enables come from
  flops loaded at C. A hit reads the four data macros and the check macro at
  {set, way}. A fill writes its line and the check bits, which are encoded in C from
  the fill buffer. A miss or a drop touches no data macro.
- **E, syndrome (cycle 5).** The Hamming syndrome of each word and the parity of the
  whole received word are computed from the macro outputs and registered with the data.
  A diagnostic read of a data or check word picks its lane here.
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

Invalidation. At ``iv_start`` the bank takes the new epoch, sweeps its 64 sets with
one write-type operation per set and pulses ``iv_done`` in the cycle after the last
sweep write. Sweep steps go before fills, so that under traffic the sweep keeps two
of every three tag cycles, three cycles a set. Fills wait meanwhile, at most for one
sweep. An idle bank sweeps two cycles a set. A fill in C in the cycle of
``iv_start`` still sees the old epoch, and a fill that is past C is an ordinary
install that the sweep will meet.

Diagnostic access. The hub's diagnostic engine sends the lanes of one command in
order, from lane 0 to the last lane of the macro (7 for a tag word, 3 for a data word
and 1 for a check word, and 1 for the replacement state of the final revision), each
as one access of the bank, and sends the next lane only after ``dg_done`` of the one
before. Each access reads or writes its own 32-bit lane of the macro:

- A read of a tag word picks its lane in C, and a read of a data or check word picks
  its lane in E.
- A write replaces its lane raw, without new check bits, which is how tests inject
  errors. A tag lane takes a read and write pair through I, C and W like any other
  tag write. A data or check lane takes the read-modify-write slot of the data port:
  it reads the word in D and writes it back from E in the next cycle with its lane
  replaced, so nothing lands in between. Nothing issues in the cycle in which it
  leaves C, which keeps the data port free for that write.

A command is kept whole by a hold at issue. From the edge that takes lane 0 to the end
of the last lane's macro operation, no lookup, fill, sweep step or clear of the
addressed set issues: the set ``dg_addr[5:0]`` of a tag word or of the replacement
state, and the set ``dg_addr[7:2]`` of a data or check word at ``{set, way}``. Traffic
of the set is thus ordered wholly before or wholly after the command: a lookup never
meets a word with some lanes written, and a read never returns lanes of two words.
Operations of other sets go on in the arbiter's order, but lookups keep their order,
so a held lookup also holds the lookups behind it, and a held clear holds lookups as
any queued clear does. The hold costs a flag, the held set, a last-lane flag and one
6-bit compare for each of the four kinds of operation at issue.

On an otherwise idle bank a command holds its set for 52 cycles for a tag word, 32
for a data word, 14 for a check word and 10 for the replacement state, from the edge
that takes lane 0 (runs diag and diag_traffic of the base revision and diag and
final_traffic of the final revision, counted in a copy of the bank that prints each
hold). Each lane takes 7 cycles on a tag word and 9 on a data or check word, most of
them the round trip to the hub's engine. Under traffic each lane can also wait for
its issue slot behind one lookup, that lookup's mark write in the final revision and
the queued clears, and for the cycles that the bank is held by its stall. The
longest holds seen in those runs were 35 cycles for a data word and 53 for a tag
word.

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

Misses and reports. The hub takes every bank report in the cycle it arrives. A hit
or drop ends its slot at once, and a miss marks its slot and stays there until it
leaves. A decided miss passes a one-entry stage before the two-entry miss output
buffer. Translated wait entries go to the stage first, because they free entries.
Behind them a round-robin over the slots picks a missed slot whose translation hit,
and a second one gives a free wait entry to a missed slot whose translation missed,
so one miss and one wait allocation are decided a cycle. A miss that waits for
``miss_ready``, its epoch's count or a wait entry thus holds only its own slot. The
bank never stalls on the miss port, and its fills, hits and sweep go on. When
waiting misses hold all 16 slots, the west strip stops taking requests. This is the
rule of the cache and host model, which takes a report at once and keeps the
request in its slot.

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
  entries and sends ``xlat_req``. A hit never waits for its own translation, nor for
  an earlier miss that cannot leave yet, which waits in its slot (section Hub).
- A bank stalls only when its responses cannot leave. Fills therefore pass while
  ``miss_ready`` is low, and a host that holds ``miss_ready`` low until it has a
  fill taken cannot deadlock the cache.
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
  stalled bank holds its sweep with everything else, so ``rsp_ready`` held low can
  hold the acknowledge back.
- The acknowledge also waits until no translation read under an earlier epoch is
  left in the cache: no slot holds a translation hit of an earlier epoch, and no
  translated wait entry, miss stage or miss output buffer entry carries one. The
  hub counts the misses in the output buffer and, at the advance, marks them all
  as old, which needs two 2-bit counters. The host may reuse a page after the
  acknowledge, so a miss with the old physical address must have left before it.
  ``miss_ready`` held low can therefore hold the acknowledge back.

The rules that a user sees are in *Remote access cache: ports and registers*, section
Epochs and invalidation.

Final revision
--------------

The final revision makes the victim choice of a fill requester-aware. It follows the
replacement policy of *Remote Cache Replacement Policy using Processor Locality in
Multi-Processor System* (section 3.2), with the history of 20 requests and the
threshold of 10 of its section 4.3.2, and applies it to the four requester groups.
It is built from a patch in ``eco/`` applied to a copy of the frozen RTL, in the
frozen outlines, pins and macro placement, with the same latency and limits. Both
revisions are delivered and signed off. The rules that a testbench sees are in
*Remote access cache: ports and registers*, section Final revision.

The change lies almost entirely in the bank:

- a history of the requester groups of the bank's last 20 counted lookups, with a
  count per group,
- full LRU order per set, 6 bits in flops, in place of the 3 pseudo-LRU bits,
- group marks in the four reserved bits of each way of the tag word,
- the requester-aware victim rule for a fill into a full set,
- a mark write by a hit whose group has not marked its line, in the tag cycle after
  its compare.

The bank already receives ``lk_group``, which the base revision leaves unused at the
port, so no pin and no top-level wire changes. At the top only two registers
change: ``ID`` reads revision 2, and the diagnostic engine accepts a read of each
bank's replacement state.

Group history
~~~~~~~~~~~~~

A counted lookup is a lookup that leaves C with its region result high, whether it
hits or misses. It is counted once, at the edge at which it leaves C, however long a
stall held it there, so a lookup whose data then shows a double error has been
counted already, like its LRU update. Region faults dropped at C, fills, sweep
steps, double-error clears, diagnostic accesses and mark writes are not counted. For
this the lookup buffer entry and the C register carry the 2-bit group, which the base
does not keep.

=================  ==========================  =======  ====================================
register           bits                        reset    update at a counted lookup
=================  ==========================  =======  ====================================
``history``        20 entries of a valid bit   all      {1, group} enters at entry 0, and
                   and a group, 60 flops       invalid  entry 19 falls out
``group_count``    4 x 5 bits                  0        +1 for the new group, -1 for the
                                                        group of entry 19 if it was valid
``dominant``       4 bits                      0        bit g is set when the new count of
                                                        group g is at least 10
=================  ==========================  =======  ====================================

The threshold is compared on the new counts and registered with them, so a fill in
C reads four flops, and no count logic lies in the compare cycle. Only one operation
is in C at a time, so a fill sees exactly the lookups that left C before it. Until 20
lookups have been counted, the counts cover those counted so far, and a group with 10
of them is already dominant. Two groups can be dominant together only with 10 each.
An invalidation sweep leaves the history as it is, because the history describes
requesters and not processes. Core reset empties the history and zeroes the counts
and flags, and the init sweep counts nothing.

The 60 history flops load together and sit behind one ``rac_clock_gate``, enabled by
a counted lookup or the reset, and the counts and flags, which load at the same
edges, share that gate (section Clock gating). The history, the counts and the
flags lie in the logic block beside the compare logic.

LRU order
~~~~~~~~~

Each set keeps the order of its four ways as six age bits, one for each pair of ways.
A bit is 1 when the lower-numbered way of its pair is the older, that is, the less
recently used.

=====  ==============
bit    pair
=====  ==============
0      ways 0 and 1
1      ways 0 and 2
2      ways 0 and 3
3      ways 1 and 2
4      ways 1 and 3
5      ways 2 and 3
=====  ==============

The pair form needs no decoding. Making way w the most recent writes constants into
its three pairs (1 where w is the higher way of the pair, 0 where it is the lower)
and leaves the other three, so an update needs no read of the row. A way is the k-th
oldest (k = 0 for the LRU way) when it is older than exactly 3 - k of the other
three ways. The RTL writes each rank as a sum of products of the way's pair bits,
not as a count of the older ways (record ``final_trial``).

The rows take 64 x 6 = 384 flops in the logic block, where the 192 pseudo-LRU flops
were, and ``rac_bank_lru`` replaces ``rac_bank_plru``. After reset every bit is 1,
which orders the ways 0 (LRU), 1, 2 and 3 (most recent).

- A lookup whose tag matches with its region result high, and every install, make
  their way the most recent. A lookup whose data then shows a double error has
  already done so.
- Misses, drops, sweep steps, clears, diagnostic accesses and mark writes leave the
  order as it is. A way made invalid keeps its place, which does no harm, because a
  fill takes the lowest invalid way before it looks at the order.

A hit or an install registers only its set and its way (one-hot), and the bits are
written one cycle later, as in the base, so the late way decision drives only the
four way flops of the pending update.

Only a fill and the diagnostic read of the replacement state use a row. The row is
read at issue, in cycle I, beside the tag read, and registered with the operation
for C, so the 64-to-1 row multiplexer stays out of the compare cycle. Its address is
the set of the waiting fill or state read, from flops, because the set that the
arbiter picks comes too late (record ``final_trial``). The pending update is applied
to the row read at issue when the sets match. A fill or a state read that issued
while the operation that made the update was in C read its row before the update
existed, so the pending update is applied to its row again in C when the sets match.
While a fill or a state read is held in C, its row register reloads its own updated
row at every edge, so that an update written during the hold is kept.

A lookup in C thus never waits for the order, and a fill or a state read sees the
order that every operation before it left. A state read right behind a hit of the
same set shows that hit's update, together with the counts that the same hit
changed.

Group marks
~~~~~~~~~~~

Bits [57:54] of each way in the tag word hold the group marks, bit 54 + g for group
g. The base revision keeps them reserved and writes them 0. The fill port carries no
group, so a line is installed unmarked, and each group marks it at its first hit. A
hit adds its own mark and leaves the others, as the requirements state, where the
paper sets the requester's bit at the load and clears the other bits at a hit.

=============================================  ==========================================
operation                                      marks
=============================================  ==========================================
hit by group g on a way without bit g          bit g set by the hit's mark write, in
                                               the cycle after its compare
install, of a new line or the same line again  0 in the installed way
install that spares the LRU way                the spared way loses the bits of P
                                               (section Victim choice)
sweep step that clears a way                   0, with the valid bit
double-error clear                             0, with the valid bit
diagnostic tag write                           the word as written, raw
init sweep                                     0
=============================================  ==========================================

The marks of an invalid way are never read. The mark test needs a hit, and the victim
rule needs a full set.

Sweep steps and clears zero the marks of the ways they clear in C, as the base
already does with the valid bit. The three late edits are applied in W from
registered selects: the fill entry in its way (as in the base), the bit of a mark
write, and the spare clear. The late hit and way decisions therefore drive about 15
flops and not the 256-bit word register. That register now loads at every operation
that leaves C, lookups included, with its enable from flops.

Victim choice
~~~~~~~~~~~~~

An installed fill goes into the way that holds the same line, else into the lowest
invalid way, as in the base. In a full set without the line, the way comes from the
order of the set (ways A, the LRU way, then B, C and D, the most recent) and from
their marks:

1. P is the set of dominant groups whose mark A carries. If P is empty, the fill
   replaces A.
2. Otherwise it replaces B, if B carries no mark of a group in P.
3. Otherwise it replaces C, if C carries no mark of a group in P.
4. Otherwise every candidate is marked, and it replaces A.

In cases 2 and 3, A is the spared line, and the install clears the bits of P in the
marks of A. The clear is part of the fill's own tag write in W, so it costs no tag
cycle, and it is forwarded with that word like any other fill write. D is never a
candidate. A fill with a stale epoch is dropped at C as before, so it makes no choice
and clears nothing.

With one dominant group, P is that group or empty, which is the rule of the
requirements. When two groups are dominant, at 10 each, A is kept for those of them
that marked it, a candidate is passed over when any of them marked it, and all of P
is cleared on A, so that A is spared once.

Mark writes
~~~~~~~~~~~

A lookup in C that hits with its region result high, on a way whose bit for its
group is clear in the word it compares, leaves C with a mark write. The lookup goes
on to D without waiting. The mark write is the second half of a read and write pair
like every other tag write. The W word register takes the compared word, and the
hit way (one-hot) and the group are registered beside it. W sets the bit, and the
tag port writes the word in the cycle after the compare.

The tag port order is that of the base:

1. the init sweep,
2. the write in W, which is either the reserved write of a write-type operation or a
   mark write,
3. the re-read of an operation held in C,
4. an issue.

Nothing issues while W writes, so a mark write takes the issue slot that follows its
lookup's compare. The reserved write of a fill is known at issue, but a mark write
is decided in C, so ``w_valid`` now takes the hit and the mark test as late inputs.
The issue in the W cycle is still decided from ``w_valid``, a flop.

Mark buffer. The W register is the mark buffer. It is one entry deep, and a mark
stays in it for exactly one cycle, because the cycle after a compare belongs to the
one operation that left C at that edge. The init sweep ends before the first lookup
is taken, and an operation held in C re-reads after the write, so no second mark
arrives while one waits, and none is dropped. Two lookups that both need a mark and
leave C on consecutive edges write in consecutive cycles, and the second compares
against the first one's word, so the marks follow from the order in which
operations leave C alone.

Forwarding. A mark write is a W write built from the newest word, so the base rule
covers it with the existing comparator of the W set against the C set and the
existing 256-bit word multiplexer. The bit is set in the written word from W flops,
before that multiplexer, so the forward adds no late logic. The only operation that
can meet a mark write is the one issued in the cycle of its lookup's compare. As a
result:

- a second lookup of the same group on the same line sees the mark and writes none,
- a lookup of another group adds its own bit to the word that carries the first mark,
- a fill or any other write-type operation keeps the mark in its own write,
- a diagnostic tag read returns the mark.

A mark write neither cancels nor blocks a double-error clear, which compares tag, PID
and key, and the mark changes none of them. The hit counts in the history and
updates the order at its compare like any counted hit, and its mark write counts in
neither.

Each mark write takes one tag cycle from the lookups of its bank. A lookup that
waits behind it has contention, so the hit latency without contention stays 11
cycles for the far banks.

Compare cycle
~~~~~~~~~~~~~

The base takes the victim into the last multiplexer of the way-choice path, from
``u_tag`` to ``d_addr``, and the final revision keeps it there, so the new logic
must deliver the victim before the hit select does. With one more buffer level on
the hit and way nets (about 20 ps), the hit select comes at about 974 ps from the
launching edge and the end of the path at about 1,090 ps, against 1,218 ps required
(record ``final_trial``). The new branches end at the way multiplexer or at flops of
W:

==========================================  =====================  ===========  ==============
branch                                      levels                 ready (ps)   source
==========================================  =====================  ===========  ==============
dominant groups P, candidate tests, victim  6 after the marks      about 880    trial, 257 ps
group-count threshold                       0, flops               about 330    registered
LRU ranks and the victim rule               16 from the row and    about 890    estimate, one
                                            pending flops                       level on the
                                                                                trial's 15
mark test into ``w_valid`` and the W        2 after the equality   about 955    estimate
selects
spare enable into the W selects             2 after the hit        about 1,035  estimate
==========================================  =====================  ===========  ==============

The victim is then ready about 85 ps before the hit select that passes it, and the
two branches that end in flops keep at least 170 ps. This budget of about +128 ps
was set on the routed base bank, whose path met with +148 ps. The release run's
routed banks meet the path with +217.6 ps in the base and +243.3 ps in the final
revision (record ``signoff_5``). All these figures rest on the typical-only macro
views.

Added logic
~~~~~~~~~~~

Synthesized whole with the base revision's settings, before the clock gating, the
patched bank has 20,753 cells, 5,178 registers and 32 clock gates, against 19,121,
4,873 and 31 in the base. The logic grows by 8.5% in cells and 7.5% in area, about
the 8% of the requirements, and the bank places at 55.8% of the 6,761 um\ :sup:`2`
outside the macros (records ``final_trial`` and ``signoff_5``).

Throughput under mark writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements put the hit rate at one line per cycle while the response port is
ready, less the cycles taken by fills and tag writes. A bank of the final revision
loses two tag cycles for each fill, sweep step, double-error clear and lane of a
diagnostic tag write, as in the base, and one for each mark write. The hit latency without
contention (11 cycles for the far banks) and the invalidation acknowledge on an idle
cache (262 to 517 cycles, with no lookups and so no mark writes) are those of the
base.

Mark writes come only from first hits. A bank writes at most one per line and group,
4 x 256 = 1,024 in all, until an install, sweep or clear makes a line new. Once every
line of a working set has been hit by every group that uses it, hits write no marks
and run at the rate of the base revision.

=======================================  ===============================  ========  ========
pass                                     mark writes                      planned   measured
=======================================  ===============================  ========  ========
one bank, first touch                    128, in the first 128 lookups    963       961
random banks, first touch                about 1,380, about 0.15 a cycle  below     989
                                         in each bank                     1,000
one bank or random banks, steady state   none                             1,000     1,000
=======================================  ===============================  ========  ========

The figures are hit lines per 1,000 cycles, measured by the workload on the patched
RTL (record ``final_trial``). A mark write delays only a lookup of the same bank that
is ready in its cycle, and the bank's two-entry lookup buffer takes up most of these
delays.

The sustained workload of the final revision is measured in steady state. After the
prefill of the base workload, the one-bank pass runs once on the unmarked lines, and
its rate is reported on its own figure line, ``first_touch_hit_lines_per_kcycle``.
That pass sends 2,300 lookups to the 128 prefilled lines of ``u_bank0``, each line
always with the same one of the four groups, and counts hits over 2,000 cycles from
about 100 cycles after the first hit. Its first 128 lookups each write a mark and run
at one line every two cycles for about 256 cycles, of which about 150 fall in the
window and lose about 75 lines, hence the planned 963 (record ``final_trial``). A
warm-up then hits every one of the 512 prefilled lines once with each of the four
groups (2,048 lookups). The one-bank and random-bank passes then run as in the base,
and the smaller of their two rates is the figure line ``hit_lines_per_kcycle``, held
to at least 990. The first-touch rate, 961 as measured, is not held to that goal,
because the cycles it loses are the tag writes that the requirements deduct. The
testbench's one-bank stream of the scenario ``bank_stream_rd_ready_drop`` is a first
touch too (1,044 lines in 1,081 cycles on the patched RTL) and needs the same
warm-up.

Patch and verification
~~~~~~~~~~~~~~~~~~~~~~

The patch changes ``rtl/rac_bank.sv`` (the group in the lookup entry and in C,
counted lookups, the row read for a fill, the W edits, the mark write in the tag port
order and its forward), ``rtl/rac_bank_compare.sv`` (the marks cleared with the valid
bit, the mark test and the victim rule), ``rtl/rac_pkg.sv``, ``rtl/rac_regs.sv`` and
``rtl/rac_regs_diag.sv`` (``ID`` and the read of the replacement state), adds
``rtl/rac_bank_lru.sv`` and ``rtl/rac_bank_history.sv`` and takes out
``rtl/rac_bank_plru.sv``. The testbench's cache model keeps the history, order and
marks of each bank.

``make final-rtl`` applies ``eco/final.patch`` to a copy of ``rtl/`` in
``build/final/rtl``, ``make final-bench`` runs the testbench on that copy under
``signoff/rac_top_final.toml``, and ``make final-synth-bank`` synthesizes the
patched bank. The base revision's RTL and scripts are not touched.

The bank pipeline model holds the mark write as a read and write pair of the tag
word, with its place in the port order and its forward. Its sequential reference
sets the mark at every hit that finds it clear, so a dropped or stale mark fails,
and a variant with the mark write of the first reviewed design must fail. This
section was reviewed with the plan (*Remote access cache: design review*, DR-19 to
DR-22).

Directed runs on an otherwise idle cache, each checked by diagnostic reads of the tag
word and of the replacement state:

- run ``final_history``: one group at 9, at 10 and at 11 of the last 20 counted
  lookups, with region faults mixed in that must not count, and the 21st lookup
  pushing out the first. Fewer than 20 lookups since core reset (a group at 9 of 12
  and at 10 of 15). A counted lookup held in C by a stall (``rsp_ready`` low), which
  counts once. An invalidation sweep and a core reset in the middle of the history,
  after which the counts read as kept and as emptied,
- run ``final_victim``: each case of the victim rule (P empty, B, C, every candidate
  marked) in each of the 24 orders of a set, and two dominant groups at 10 each,
- run ``final_marks``: the spare clear, seen in the marks of A after the install. Two
  hits of one group on one unmarked line on consecutive edges, which leave exactly
  the one mark. A mark write followed by a fill into the same set, which keeps the
  mark. A double error on a marked line, and a sweep over marked lines,
- run ``workload``: the figure lines of section Throughput under mark writes, with
  ``hit_lines_per_kcycle`` at least 990 in steady state and the first-touch rate on
  its own line.

A traffic run, ``final_traffic``, checks the policy against the testbench's reference
model, which keeps the history, order and marks of each bank and applies operations in
the order they reach C. Group 2 sends more than 10 of every 20 lookups of a bank, and
misses and fills go into full sets of a few hot sets per bank. It makes these
next-cycle races, each on the same set:

- a hit, then a fill on the next issue,
- a hit that writes a mark, then a sweep step, a double-error clear or a diagnostic
  tag write on the next issue,
- a hit, then a state read on the next issue. The read cannot be told from one that
  came before the hit at the ports, so the bank's assertion ``row_in_compare`` checks
  that a fill or state read in C holds the current order of its set.

Where the race is not certain from the ports, the reference model accepts each order
that the interface leaves free, and the run counts how often each race was reached.

With these four, the final revision's testbench has sixteen tests, and a bench has at
most twelve runs. Four runs of ``designs/rac_top_final.json`` and
``designs/rac_bank_final.json`` each hold two tests, named by ``+then`` and
``+then_seed``: random with seed 1 and then seed 2, region then xlat, core_reset then
apb_reset, and backpressure then models. Between the two, the testbench resets both
domains as at power-on, with both clocks in the phase of time 0, sets every host and
scoreboard setting back to its start value, and seeds the second test with its own
seed. ``make final-bench-pairs`` runs each such run and each of its tests alone, and
compares what they print line for line, with the second test's cycles counted from
the restart; ``tests/cases/bench_pair_reseed_dropped`` must fail it. In the gate-level
runs, the second test of a run starts from the state that the first left, not from
the initial values that sign-off gives each run.

Size
----

The first synthesis ran at SS, with the slow-corner Liberty and the synthesis tool's
layout estimate (record ``synthesis_first``).

==========================  ======  =========  ===========  =====  ========
level                       cells   registers  clock gates  SLVT   estimate
==========================  ======  =========  ===========  =====  ========
bank, skid of 3 lines       19,686  4,957      8            1.5%   22,000
top, banks as black boxes   43,049  10,936     10           1.4%   15,000
==========================  ======  =========  ===========  =====  ========

``RSP_SKID_LINES`` is 3, the depth nearest the partition estimate (18,971 cells with
2 lines), and the third line leaves a one-bank stream a line of slack against the
top's response stages. The bank stays about 10% under its estimate. The top is about
2.9 times its estimate, because the estimate did not count the 512-bit buffers that
full-rate valid/ready transfers need. The hub alone is about 22,000 cells, and the
522-bit two-line stages of the response path carry about 4,000 flops (record
``synthesis_first``). Nothing was padded or cut to move either count. The size check
of the sign-off allows the synthesized top 1.5 times the locked figure of 30,000
cells, that is 45,000, and the top is about 1,950 cells below it.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The planning estimate below set the target. Utilization is standard-cell area (taps
included, filler and decap excluded) over the core less the macros.

- Macros. Four data macros (4 x 16.72 x 84 = 5,617.92 um\ :sup:`2`), one check
  macro (16.72 x 42 = 702.24 um\ :sup:`2`) and one tag macro (33.25 x 46.8 =
  1,556.10 um\ :sup:`2`) take 7,876.26 um\ :sup:`2`.
- Cells. About 4,300 of the 22,000 planned cells are registers, SDFHx1 cells of
  0.365 um\ :sup:`2` after the scan swap. The other 17,700 are taken at 0.095
  um\ :sup:`2`, between NAND2xp5 (0.058) and the XOR2xp5 and AO22x1 cells (0.131)
  that dominate the syndrome, compare and multiplexer logic. The mean is 0.148
  um\ :sup:`2`, about 3,250 um\ :sup:`2` of cells, plus about 100 um\ :sup:`2` of
  taps (a tap every 25 um, end caps at row ends and macro edges).
- At 51% this asks for about 6,570 um\ :sup:`2` of placement area beside the macros.

The placed bank (record ``bank_floorplan_g``) holds 3,452 um\ :sup:`2` of cells and
taps in 6,761 um\ :sup:`2` of core outside the macros, which is **51.1%**, on a
netlist of 19,121 cells and 4,873 flops. Its outline is **109.188 x 136.89 um**
(core inset 1.08 um on each side). The height is the data macros, a 6 um gap and the
tag macro (84 + 6 + 46.8 um, rounded up to rows). The width is the four data macros
and the three alleys (4 x 16.72 + 11.43 + 18.68 + 10.0 um, rounded up to sites).
With 8% more logic in the final revision the estimate gives about 55%, and the
final bank places at 55.8% (record ``signoff_5``).

Partition arrangement
~~~~~~~~~~~~~~~~~~~~~

All macros stand upright, because their signal and supply pins are on M4 and their
M4 power stripes must cross the M5 straps. A data macro's 267 signal pins all lie on
one 84 um face, with the read data at its south end. The data macros stand along the
north edge as two back-to-back pairs, and each pin face looks into an alley of logic.
The tag macro stands in the southwest corner facing east onto the lookup logic, and
the check macro in the southeast corner facing west. The logic block lies between
them, under alley B.

Positions are the lower-left corners in the partition, in um.

=============  ===============  ======  ================  ==============================
instance       macro            orient  lower left        pin face
=============  ===============  ======  ================  ==============================
``u_data0``    fakeram_256x128  R0      12.51, 52.848     west, into alley A
``u_data1``    fakeram_256x128  MY      29.23, 52.848     east, into alley B
``u_data2``    fakeram_256x128  R0      64.63, 52.848     west, into alley B
``u_data3``    fakeram_256x128  MY      81.35, 52.848     east, into alley C
``u_tag``      fakeram7_64x256  MY      0, 0              east, onto the logic block
``u_check``    fakeram_256x64   R0      92.468, 0         west, onto the logic block
=============  ===============  ======  ================  ==============================

=============  ==================  ===============  ==================================
region         x (um)              y (um)           contents
=============  ==================  ===============  ==================================
alley A        1.08 to 12.51       52.848 to top    quarter 0 of the line (bits
                                                    [127:0])
alley B        45.95 to 64.63      52.848 to top    quarters 1 and 2
alley C        98.07 to 108.07     52.848 to top    quarter 3
tag gap        12.51 to 34.33      46.8 to 52.848   soft placement blockage, wires of
                                                    quarter 0
check gap      91.39 to 109.188    42.0 to 52.848   soft placement blockage, wires of
                                                    quarter 3
logic block    34.33 to 91.39      below 52.848     port buffers, arbiter, compare,
                                                    pseudo-LRU, sweep, diagnostic,
                                                    report, fill header
=============  ==================  ===============  ==================================

No horizontal layer crosses a macro, so the gap over the tag macro (6.05 um, about
160 tracks) is quarter 0's only way to the logic block, and the gap over the check
macro (10.85 um) quarter 3's. The soft blockages keep cells out of both gaps, so
that they hold wires. The rows directly under alley A stay open, because the low
bits of quarter 0 sit there next to the read pins at the foot of ``u_data0``.

The alleys were sized for 51%. Alley C is the 10 um that the floorplan check asks of
a face on the outline, alley B the 18.68 um that holds 256 fill pins at 1.5 tracks a
pin, and alley A takes the rest.

The line datapath is sliced by quarter, and each quarter keeps its own register
copies of the signals that would otherwise steer all four from one flop, so that
timing-driven placement keeps quarter 0 in alley A (record ``bank_floorplan_g``):

- the skid occupancy,
- the spare-entry valid of the fill buffer,
- the stall register,
- the lane select and the write select of a diagnostic access.

The skid writes on every hit, and only its occupancy waits for the double error. The
parity of each word is registered directly, and the check bits from the check macro
join the data trees at their ends.

Partition pins
~~~~~~~~~~~~~~

The bank has 1,296 signal pins, 1,024 of them line bits. The control edge is south,
where the logic block is. The top turns every bank so that this edge faces its
strip or band.

===========  ======  =========================================================
edge         layer   pins
===========  ======  =========================================================
west         M4      ``rd_data[127:0]`` and ``fl_data[127:0]``, each level with
                     its pin on ``u_data0``
east         M4      ``rd_data[511:384]`` and ``fl_data[511:384]``, level with
                     ``u_data3``
north        M5      ``fl_data[383:128]`` over alley B
south        M5      from the tag macro's face eastward: lookup, report, fill
                     header and handshake, invalidation, ``clk``, ``rst_n``, then
                     ``rd_data[383:128]`` with ``rd_valid``, ``rd_ready`` and
                     ``rd_tag``, then ``dg_*``, ``err_*`` and ``scan_*``
===========  ======  =========================================================

Partition results
~~~~~~~~~~~~~~~~~

At the freeze the placed bank (51.1%) met 1,000 ps with ideal clocks at placement
and at global route (WNS and TNS 0), with a worst hold of -9 ps, 12 tracks of trial
global route overflow and no violation in a trial detailed route (record
``bank_floorplan_g``). Routed with its clock tree, hold repair and port buffers, the
bank has no route violation, and the kit's delay cells, freed for hold repair
alone, halved the hold cells to about 6,400 (record ``bank_route_1``). The released
bank's sign-off figures are those of record ``signoff_5``.

Top outline
~~~~~~~~~~~

The top is an L. The bottom leg holds the west strip and ``u_bank0`` to
``u_bank2`` over a south strip. The north-west leg holds ``u_bank3`` and the hub.
The north-east corner is the notch, left to the host-interface block. All banks
stand in R0, so that every control edge faces south. The outline is sized on the
bank of record ``bank_floorplan_g``:

- Height: margin 1.08, south strip 27.0, bank 136.89, band 12, bank 136.89, north
  strip 5.4 and margin 1.08 um, rounded to the M4 pitch and to rows, 320.490 um.
- Width: 1.6 times the height, 512.784 um (1.60:1).
- Along the bottom leg, three banks of 109.188 um, two 12 um channels between them
  and a 12 um channel east of ``u_bank2`` leave the west strip the rest, 147.1 um.
- The top strip under the notch is 24 um high and holds the fill stage. The notch
  starts at x = 234.306 and y = 188.73 um.
- The south strip is 27 um, because narrower strips overflowed in the trial route or
  left the detailed route stuck over the banks' south faces (records
  ``top_place_5`` and ``top_route_1``).

All coordinates in um, origin at the south-west corner, rounded to 0.1 um:

================  ================  ================  ====================================
region            x                 y                 contents
================  ================  ================  ====================================
south strip       1.1 to 511.7      1.1 to 28.1       lookups to the bottom banks,
                                                      response slices of quarters 1
                                                      and 2, bank control nets
west strip        1.1 to 148.1      28.1 to 165.0     request and response pins, input
                                                      register, stage 1, ``u_region``,
                                                      west output stage, APB block
``u_bank0``       148.1 to 257.3    28.1 to 165.0     R0
channel           257.3 to 269.3    28.1 to 165.0     quarter 3 slice of the merge
                                                      beside ``u_bank1``
``u_bank1``       269.3 to 378.5    28.1 to 165.0     R0
channel           378.5 to 390.5    28.1 to 165.0     quarter 3 of ``u_bank1``
``u_bank2``       390.5 to 499.7    28.1 to 165.0     R0
east channel      499.7 to 511.7    28.1 to 165.0     quarter 3 of ``u_bank2``
band              1.1 to 234.3      165.0 to 176.9    control edge of ``u_bank3``
top strip         234.3 to 511.7    165.0 to 188.7    fill slots under the fill pins
``u_bank3``       13.1 to 122.3     176.9 to 313.8    R0, control edge on the band
north strip       13.1 to 122.3     313.8 to 319.4    north fill pins of ``u_bank3``
hub               134.3 to 230.3    176.9 to 319.4    translation macros and hub logic
================  ================  ================  ====================================

``u_region`` stands 12 um in from the west edge and 60 um up in the west strip,
turned MY, so that its pin face looks east onto the input register, the region check
and stage 1.

The four translation macros stand at the hub's north side in two facing pairs, the
inner faces of each pair sharing a 14.6 um alley that opens south onto the hub
logic. The last macro keeps 4 um from the notch.

Top pins
~~~~~~~~

==========================  =======================  ==================================
ports                       edge                     place
==========================  =======================  ==================================
``rsp_*``                   west, M4                 lowest 58 um of the edge
``req_*``, ``clk``,         west, M4                 above the responses
``rst_n``
``fill_*``                  notch south edge, M5     70 um from the notch corner
                                                     eastward
``miss_*``, ``xlat_*``,     notch west edge, M4      beside the hub
``inv_*``
``apb_*``                   south, M5                below the west strip
``scan_in[k]``,             south, M5                below the bank that chain k
``scan_out[k]``                                      visits, under its own scan pins
==========================  =======================  ==================================

Stage placement
~~~~~~~~~~~~~~~

The stages are placed by what they connect to, which the RTL sets, and not by
placement regions, which fence every other cell out (record ``top_place_3``):

- Every response stage is cut into four slices, one per line quarter. Each slice
  keeps its own copy of the stage's valid, ready and round-robin state, so a ready
  steers only its own quarter. Quarters 1 and 2 of both merges sit in the
  south strip, quarter 3 of the merge beside ``u_bank1`` in the channel east of it,
  quarter 0 of the merge beside ``u_bank0`` west of that bank, and the west output
  stage at the response pins. The stage from ``u_bank3`` sits beside the west
  output stage, so its long wire is the one from the bank.
- The fill path is three fill slots that stay put from arrival to departure. Only
  the slot pointers move, and the header, each line quarter and each bank's header
  multiplexer have their own pointer copy. The slots sit in the top strip under the
  fill pins.
- Stage 1 of the request pipeline has two entries read through pointers. Each bank
  has its own copy of the read pointer, its own lookup multiplexer and its own
  ``lk_region_ok`` flop, so each lookup bus runs from its own driver to one bank.
- Each bank gets its own copy of the diagnostic request, a cycle behind the engine.

Top results
~~~~~~~~~~~

The committed floorplan (record ``top_place_5``, run 5c) placed the 38,749
synthesized cells at 16.6% and met 1,000 ps at SS with ideal clocks, at placement
(+80 ps) and at global route, with 126 tracks of trial global route overflow and a
worst hold of -7 ps. The routed top's sign-off figures are those of record
``signoff_5``.

The constraints bound ``rst_n`` and ``apb_rst_n`` by ``set_max_delay`` alone, with no
input delay, and the layout flow's check lets that one message pass.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop limit is 3% per rail, shared as 2.5% for the top and 0.5% for a
partition, because the two drops add. Sign-off analyses the drop at the typical
corner, whose supply is 0.7 V, so these are 17.5 mV and 3.5 mV.

Power basis, from sign-off's workload at the typical corner:

- top: 82.7 mW, of which 59.4 mW in the five 256x128 macros (11.9 mW each, the
  9 mW of the targets and 2.9 mW from their Liberty views) and 23.2 mW in cells,
- bank: 71.05 mW, of which 65.4 mW in its six macros. The top's analysis counts
  every bank at the figure of a bank run that read the same GDS, and at 0 mW
  without such a run.
- final revision: each bank is planned at 8% above its whole power, 76.7 mW. That
  is 5.7 mW more, against 0.45 mW for 8% more logic, and leaves room for the
  tag-port cycles that the group marks take.

That is 390 mW in all, 556 mA on each rail.

The analysis draws a cell's current at its rail and a macro's along its M4 pins. A
bank has no rails of its own at the top, so its current is drawn where its M5
supply pins have their nodes, at the middle and at both ends of each strap, and
runs along the strap to the nearest crossing with a top M6 strap of the same rail.
This path lies inside the bank's outline, and the top's grid cannot shorten it
below the M6 pitch.

Grid:

- Partition: M1 and M2 rails on every row, and M5 straps 0.312 um wide, each
  rail every 4.32 um, with 0.072 um between VSS and VDD. The M5 straps are the
  partition's supply pins and strap the macros' M4 stripes.
- Top: M6 and M7 straps 0.544 um wide (the widest the LEF allows), each rail every
  5.4 um. A strap blocks 11 tracks, so the two rails take 26% of each layer. The
  top's own cells have M1, M2 and M5 straps as in a partition, and M6 and M7 are
  joined at a cut pitch of 0.078 um (V6 spacing).
- The M6 pitch is the one at which the banks' own drop was measured. The pair
  starts 2.46 um above the core edge with a gap of 0.984 um between VSS and VDD,
  so that neither rail covers the rows of M5 pins along a bank's north and south
  edges (record ``top_ir_1``).

The straps leave the signals enough tracks. On a routed top the busiest cuts take
at most 44% of the M6 tracks that are left over a bank and 73% of those on M7
(``u_bank1``), and in the band, the tightest place, 125 M6 wires meet 130 free
tracks (record ``top_ir_1``).

Bumps:

- Each rail's bumps lie on a 50 um grid, with 16 um pads. Each M7 strap of a rail
  that passes under a pad is joined to it along the pad.
- Both rails share the rows, VSS 25 um east of VDD. The rows run along the middle
  of the banks (y = 96.5 um for the bottom banks, and 148.8 um higher for
  ``u_bank3``, within 1.2 um of a row), where the largest share of a bank's
  current enters the grid.
- The columns are anchored 12.5 um inside the notch's west edge, at x = 221.8 um
  for VSS and 196.8 um for VDD. Every translation macro then has a bump of one rail
  over it and one of the other rail within 25 um.
- A bump is kept only where its whole pad lies on the L: 42 for VDD and 45 for
  VSS, none in the notch.

Top drop. A bump feeds a 50 x 50 um cell. At the final bank power the banks draw
76.7 mW / 14,947 um\ :sup:`2` = 5.13 W/mm\ :sup:`2`, so a cell takes 12.8 mW, 18.3 mA.
The mesh has 0.380 x 5.4 / 0.544 = 3.77 ohm per square on M6 and 3.98 on M7,
Rs = 3.88 (their geometric mean). Treating the cell as a disk of radius 28.2 um fed
over the 6 um of strap under a pad,

   drop = I Rs (ln(28.2 / 6) - 0.48) / (2 pi) = 18.3 mA x 3.88 x 1.07 / 6.28 = 12.1 mV,

1.73% of 0.7 V. This takes the load as uniform, and leaves out the path inside a
bank's outline described above.

No top grid removes that path. With every M7 strap held at the supply, the banks
still read 1.38% on VDD and 1.99% on VSS (estimate, record ``top_ir_1``). The
bank's straps are therefore 0.312 um wide, an entry of the M5 width table, which
cuts their resistance by 2.6 times against the 0.12 um straps that left the top
over its share. A strap pair then covers 0.70 um of every 4.32 um of M5, against
0.31 um, and the bank still routes without a violation (record ``top_ir_2``). The
hub's macros read at most 2.16% (VDD) and 1.36% (VSS). In the release run the top
reads 2.15% on VDD and 1.73% on VSS in the base revision and 2.25% and 1.76% in the
final (record ``signoff_5``).

Partition drop. The partition's own analysis feeds it at the crossings of the top's
M6 straps with its M5 straps. It reads 0.25% with the wide straps, against 0.34%
(2.36 mV at 71 mW) with the narrow ones (records ``bank_route_1``, ``top_ir_1`` and
``top_ir_2``).

Clock gating
------------

Every register group that loads together under one enable, and holds otherwise,
is clocked through ``rac_clock_gate`` where it is 8 bits wide or wider
(``GATE_MIN_BITS`` in ``rac_pkg``), at both levels and in both revisions. The
gate's enable is the group's load enable as it was, so every register holds the
same value in every cycle and nothing changes at the ports. A narrower group keeps
the free clock and its hold multiplexer. The groups, their widths, enables and
depths are listed in record ``clock_gating``.

We sized the gate against the flop and the multiplexer (``AO22x1``, since the kit
has no 2:1 multiplexer cell) that a load enable costs at each bit, from the TT
Liberty at 0.7 V with a 20 ps clock slew (``scripts/gate_width.py``). The RTL's
wrapper holds the drive-1 RVT gate, and the layout puts the drive-4 SLVT gate in
its place (section Clock tree), so both are given:

==============================================  ==================  ==================
figure                                          ``ICGx1_75t_R``     ``ICGx4_75t_SL``
==============================================  ==================  ==================
gate area                                       0.262 um\ :sup:`2`  0.306 um\ :sup:`2`
gate clock pin                                  2.191 fF            2.350 fF
gate with its enable low                        1.411 fJ a cycle    1.765 fJ a cycle
gate with its enable high, 8 flops behind it    2.449 fJ a cycle    3.816 fJ a cycle
==============================================  ==================  ==================

A flop and its multiplexer take 0.292 + 0.131 um\ :sup:`2`, the flop's clock pin
0.490 fF, and a held flop with its clock pin charged 1.455 fJ a cycle.

- Area pays from 2 bits, since a gate costs about two multiplexers.
- With the enable high in a share d of the cycles, a gate pays in energy from
  n = (E_on d + E_off (1 - d)) / (1.455 (1 - d)) bits. For the layout's gate that
  is 1.5 bits at d = 10%, 3.8 at 50%, 11.7 at 80% and 24.8 at 90%.
- The gate's clock pin loads the tree like about 5 flop clock pins, and every gate
  is a sink that the tree must balance and an enable path that must meet the
  gate's earlier edge.

So 8 bits is the minimum. The gate's pin then hides more than it adds, and 8 bits
pay in energy while the enable is high in fewer than 72% of the cycles with the
layout's gate (81% with the RTL's). Leakage is not counted here, and sign-off's
power figure holds it.

Groups with a synchronous reset are gated too, with ``enable || !rst_n``, so the
reset values load at exactly the edges at which they loaded before. The reset comes
from a flop at both levels (a reset synchronizer at the top, the bank's own
``reset_n`` register), so it adds one early term to the enable and no stage at its
end. In a run from unknown values that flop is unknown until its first edge, so a
gate with the reset term opens at the second edge under reset. The reset tree holds
the bank in reset for more than two bank edges.

In shift mode ``scan_en`` holds every gate open through its test enable, so every
chain shifts through gated groups as through free ones. The scan shift run and the
four-state run after reset go through every gate (``make scan-shift``, ``make
reset-x``), and the latter shows no control output unknown.

==================  ======  =========  ===============  ===============
level               gates   registers  behind a gate,   behind a gate,
                                       before           after
==================  ======  =========  ===============  ===============
bank, base          51      4,873      3,294 (67.6%)    4,562 (93.6%)
bank, final         52      5,178      3,354 (64.8%)    4,668 (90.2%)
top, both           123     11,514     5,519 (47.9%)    10,489 (91.1%)
==================  ======  =========  ===============  ===============

The figures are the synthesized netlists'. The layout's gate
(``ICGx4_ASAP7_75t_SL``) keeps the function and the test enable.

A gate's enable must arrive before the gate's clock edge, which leads the
registers' edge by the gate and its branch. Enables deeper than about ten cells
are the hub's slot translation results (12 cells) and the stage-1 entries of the
request pipeline (10). Their slack at SS on the routed layouts is given in record
``clock_gating``.

Clock tree
----------

- The ``clk`` pin is on the west edge at the middle of the strip, next to the
  request pins, and ``apb_clk`` on the south edge. All four bank clock pins lie on
  their port edges, about 46 um from the bank's west edge, beside the tag macro.
- Each bank balances its own tree to its registers and six macros, and its timing
  view carries the tree's mean latency behind the pin. The top balances its own
  registers and the banks' to one mean, so the flop-to-flop crossings at the bank
  ports see the same skew as other paths.
- In shift mode both clocks run at 100 MHz through the same trees.

Latency
~~~~~~~

The latency of a tree is set by its farthest sinks, the layers that the level may
route on and the buffers that carry the edge there. The tree builder alone branches
in two at each level and balances the whole tree to its farthest sink, which gave
the bank's registers 9 levels and 305 ps at SS and the top's 16 levels and 574 ps
(record ``baseline_1_1``).

- Bank. The farthest register lies about 200 um from the pin along x and y. The
  bank routes on M1 to M5, so its tree runs on M5 (19 ohm/um) and stays with the
  tree builder, built of SLVT buffers. Almost every register stands behind one of
  the 51 gates, so every branch carries a gate stage, and the drive-4 SLVT gate in
  place of the RTL's drive-1 RVT gate took some 20 ps off it. The tree builder sets
  the tree's depth by its leaf clusters, so the flow bounds them, at most 64 sinks
  within 40 um in the bank. The routed bank has 8
  to 10 levels, 23 ps a level on average, and 208 ps (base) and 207 ps (final) of
  latency at SS in sign-off's figure, against the aim of about 200 ps (records
  ``clock_tree_1`` and ``clock_tree_2``). Sign-off's goals hold it to at most
  217.3 and 214.3 ps, the figures of release 1.1 before the diagnostic repair.
- Top. The top may route on M6 and M7 over the partitions. A repeated line there
  under a rule of twice the width and spacing, with a drive-24 SLVT buffer every
  120 um, carries the edge at about 0.32 ps/um at SS as routed (0.4 ps/um at 160 to
  220 um, since the wire's delay grows with the square of the step). The farthest
  sink is the clock pin of ``u_bank2``, some 480 um from the root along x and y,
  which the line from the root itself reaches at about 200 ps. With the bank's
  207 ps behind its pin the banks' registers come out at about 395 to 410 ps, and
  every register of the top is balanced to them, against an aim of at most 420 ps,
  which sign-off's goals hold. The routed base top's registers came out at 389 ps
  at SS and 266 ps at FF (sign-off's figure at SS 395 ps; final top 386 and
  392 ps).

The top's latency is the far bank's line plus the bank's own tree, so every
picosecond taken off the bank's tree comes off the top too.

Top trunk
~~~~~~~~~

- The sinks of the top's ``clk`` pin (gates and ungated registers, without the
  banks and SRAMs) are cut by count into regions of at least 400 sinks and at
  most 12, each cut across the longer side of its region's box, with a tap buffer
  at its centre. With the gating the pin drives 1,130 such sinks, so the top has
  two regions, each of some 4,000 to 5,800 registers behind its gates (record
  ``clock_tree_2`` gives the trial of more regions). The fill slots' gates form a region of their own, aimed
  20 ps ahead of the rest for the hold of the fill inputs (section Hold).
- Every tap, every bank's clock pin and every SRAM's clock pin is reached by a
  line of its own on M6 and M7 under the trunk's rule, with a repeater every
  120 um, laid round the corner that keeps its repeaters off the blocks. The root
  buffer stands at the clock pin, drives the farthest line itself, and drives
  four splitters beside it, which start the other lines in four directions. Each
  bank's and SRAM's pin gets a strong buffer at the pin, so that the bank sees the
  sharp edge that its view assumes.
- The tree builder then builds the gated branches under their gates and then each
  region's tree under its tap, with SLVT buffers and leaf clusters of at most 32
  sinks within 40 um, so each region's tree allows for the gates inside it.
- Each line that arrives early is padded at its start with drive-4 SLVT buffers of
  about 21 ps and at most one drive-2 trim buffer of about 12 ps, until the mean
  arrival of each region's registers, and of each bank's registers counted as the
  pin's arrival plus the view's mean latency, meets the latest line within about
  6 ps. An SRAM counts 40 ps later than its pin, so that it is aimed that far
  ahead. Arrivals are taken midway between early and late at SS, as the port
  budgets count them, and the port skew is checked at SS and FF (``make
  port-skew``).
- The placement estimate reads the trunk's wide upper-layer lines slower than they
  route, and not alike for every line, so the lines are padded on the placement
  estimate, again on the global routes, and last on the router's extraction in the
  routed repair stage, where each edit is placed, routed and extracted before the
  next round.
- ``apb_clk`` has 88 registers in the south of the strip, one region under one tap.

SRAMs
~~~~~

- The SRAMs come off the clock while the tree is built. In the bank each then
  gets a buffer of its own beside its pin, fed from the net of the ungated tree
  within 40 um whose arrival puts the SRAM 40 ps ahead of the registers' mean at
  SS. At the top each has a trunk line of its own, aimed the same 40 ps ahead.
  An SRAM hung on a leaf made that leaf's registers late (record ``bank_route_1``),
  and one fed a fixed two levels above its leaf came only some 20 ps ahead once
  most registers stood behind gates.
- An SRAM input asks about 50 ps of hold at every corner, and the earlier clock
  gives most of it. The read paths gain the same time. The SRAM input paths had
  133 ps of setup slack in the bank and 85 ps at the top at SS, so they keep enough.

Port registers across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's limit is 50 ps off the mean at each level, and our own check holds the
two sides of every bank port to the same figure (``make port-skew``). The trunk's
lines put each bank's registers on the regions' mean, and the regions lie within
8 ps of each other by the balance, so the spread at a port comes mostly from the
region trees themselves (the tree builder's 25 ps at the top and 40 ps in the
bank).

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
  near the bank its chain visits. A chain enters its bank straight from its
  ``scan_in`` pin, as the RTL wires the bank's scan inputs, and the top's segment
  follows the bank's ``scan_out`` to the top's ``scan_out`` pin, so the bank's inputs
  match the RTL in the sign-off comparison. Chain 8 holds the ``apb_clk`` flops of
  the APB block.
- Flops become scan flops after the floorplan and are stitched after the first global
  placement. The asynchronous flops of the two reset synchronizers are the only flops
  off the chains, and the macros are not on them.
- ``scan_en`` is buffered as a tree from its south-edge pin. Hold on the shift paths
  is repaired like any other hold path. No lockup latches are needed, because no chain
  crosses a clock domain and the bank trees are balanced to the top.
- Once the tree is built, each chain is ordered again leaf by leaf, in the order in
  which it first met each leaf, with its first and last flop kept, because each hop
  between two leaves is a short path across their skew. The top's hold misses on
  scan inputs before repair fell from 1,203 to 58 (record ``closure_1``).
- Stitching takes each bank's ``scan_out`` off the net that placement buffered, and
  removes the buffers it leaves without a driver or a load, with their nets, since
  they would fail the top's structure check.

Spare cells
-----------

Both levels of both revisions carry groups of spare cells, so that a later fix can
be made in metal only. The layout's spares stage places them after the scan stitch
and before detailed placement, when global placement has spread the logic, so each
group takes sites that the logic left free. The groups are fixed before
legalization, so that detailed placement, the clock tree and repair leave them in
place.

We chose the cells for the fixes that this design is likely to need: a state or
pipeline bit in the bank's control or the hub, a decode or qualifying term, a
parity, check-bit or compare bit, a two-way select, and a polarity, fanout or hold
fix. A group holds eleven cells, 5.778 um of row or 1.56 um\ :sup:`2`:

=======================  =====  ======================================================
cell                     count  use
=======================  =====  ======================================================
``SDFHx1_ASAP7_75t_L``   2      a register, or a register with enable, whose D
                                comes from the AOI22 and an inverter (below)
``NAND2x1_ASAP7_75t_R``  2      decode and qualifying terms
``NOR2x1_ASAP7_75t_R``   1      decode and qualifying terms
``XOR2x2_ASAP7_75t_R``   1      parity, check-bit and compare fixes
``AOI22x1_ASAP7_75t_R``  1      a two-way select with inverted output, or an AND-OR
``INVx2_ASAP7_75t_R``    2      polarity, and the feedback of the enable register
``BUFx4_ASAP7_75t_R``    1      a long or heavily loaded net, or a hold delay
``TIELOx1_ASAP7_75t_R``  1      holds every input of the group low
=======================  =====  ======================================================

The flops are LVT, like the scan flops that the swap puts in, because flops of the
other flavours are barred. XOR2x2 is used because it is narrower than XOR2x1 in
this kit (0.594 against 0.648 um).

A spare flop used in a change keeps SE on ``scan_en`` and SI on a chain: the change
cuts one chain hop in metal and passes it through the flop, so the design stays
full scan. A register with enable takes D from the AOI22, with the enable and the
inverted new data on one side and the inverted enable and QN on the other, and an
inverter after it. Its clock comes from a leaf of the free clock, or from the leaf
of the gate whose enable covers the new function, found by query. Hold is checked
again at FF after the change, the new shift hop included.

Every input of a group is on the net of the group's tie cell, the flops' clock and
scan pins included, so the flops are no sinks of the clock tree and no links of a
scan chain. The outputs are left open. The cells and the tie net are marked
dont_touch, so repair neither sizes nor removes them, and a change in metal clears
that mark on the cells it uses before it rewires them.

Grid and pitch
~~~~~~~~~~~~~~

The core is cut into squares of one pitch from its lower left corner. Every square
whose rows cover at least 5% of it gets a group, aimed at the middle of those rows.
Aims closer than half a pitch are merged, because a narrow alley split by a square's
edge would otherwise get two groups side by side. Each cell then takes the free
stretch of row nearest the aim, within half a pitch. The stage finds free sites by
querying the rows and the placed instances, and it treats macros, halos and
placement blockages as taken, so a square over the bank's tag or check gap puts its
group beside the gap.

We derived the pitch from the number of groups. For about 1.5% of a level's cells
in groups of eleven, N groups over the core area A outside the macros give a pitch
of sqrt(A / N) for whole squares. The bank's rows lie in alleys 10 to 18.7 um wide
and the top's in 12 um channels and strips, so many squares are only partly rows
and still earn a group. The pitch was therefore raised to the row multiple at which
the grid gives N groups. In trials, 14.58 um gave the bank 47 groups and 27.0 um
gave the top 113.

====================================  ======================  ======================
figure                                ``rac_bank``            ``rac_top``
====================================  ======================  ======================
core outside the macros               6,761 um\ :sup:`2`      59,047 um\ :sup:`2`
cells of the routed level, no spares  23,298                  75,311
groups aimed at                       32                      96
pitch for whole squares               14.5 um                 24.8 um
pitch                                 17.28 um (64 rows)      31.32 um (116 rows)
groups                                32                      96
spare cells, of them flops            352, 64                 1,056, 192
spare area                            49.9 um\ :sup:`2`       149.8 um\ :sup:`2`
share of the routed level's cells     1.6% base, 1.5% final   1.6% base, 1.6% final
====================================  ======================  ======================

Distance to a group
~~~~~~~~~~~~~~~~~~~

We measure distance along x and y to the centre of the group's cells. With a group
in the middle of a full square, the farthest point of that square is a corner, half
a pitch away along x and along y, so a full square is reached within one pitch. A
square whose rows fall under the 5% threshold gets no group, and its rows are
reached from the next square's group, up to about one pitch and the width of those
rows (18.1 um in the bank in the worst case of the rules). The check's limits,
18.5 um in the bank and 34 um at the top, stand over that and over the measured
worst cases. Over every row site of the placed layouts, the farthest point lies
17.0 um from a group in the bank and 32.8 um at the top.

=================================  ============  ============
reach                              ``rac_bank``  ``rac_top``
=================================  ============  ============
bound, one pitch                   17.28 um      31.32 um
worst row site, placed             17.0 um       32.8 um
worst logic cell, routed base      17.1 um       32.2 um
worst logic cell, routed final     17.3 um       32.1 um
limit of the floorplan check       18.5 um       34 um
=================================  ============  ============

The floorplan and scan check holds every logic cell within the limit, every group
whole and fixed, no spare input open, and the spares at 1 to 2.5% of the layout's
cells. The band reaches 2.5% because a placed level has no tree or hold buffers yet,
and the placed top reads 1.93%. With group ``spare_02`` taken out of the placed
bank, the check reads 25.6 um and fails.

The routed figures are those of release 1.1's release run (record ``signoff_7``),
and the placed ones of a working build of the same flow. The final revision has the
same floorplan, so its groups are aimed at the same points, and both revisions'
layouts pass the check at both levels.

Hold
----

The endpoints that miss hold at FF before repair are sorted by what launches and
captures them (``scripts/hold_classes.tcl``, on the placed database clocked as the
tree stage does it), and each class is fixed at its cause where it can be. The delay
cells serve hold repair alone, since slew, wire-length and setup repair would also
take them as buffers. Record ``closure_1`` counts the classes of the first routed
layouts and record ``hold_1`` the delay cells of release 1.1 by class.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - cause and fix
   * - bank inputs to bank registers
     - The top launches these inputs later than the bank's mean clock, and the
       registers' clocks come up to 26 ps after it. The bank budgets a minimum
       input delay (below).
   * - registers to SRAM inputs
     - An SRAM input asks about 50 ps of hold at every corner. Each SRAM is clocked
       40 ps ahead of the registers' mean (section Clock tree).
   * - registers to scan inputs
     - Chain hops between leaves of the tree, fixed by ordering each chain leaf by
       leaf once the tree is built (section Scan). 9 and 119 remain.
   * - top inputs to top registers
     - The input delay counts from a register near the mean clock at its early
       arrival, and the capturing register at its late one, with no common path to
       take back, so the 5% derates ask a share of the tree's latency. The top's
       tree of about 400 ps at SS, against 600 ps in the first layouts, shrinks
       that share, and the fill slots are clocked 20 ps ahead of the other
       registers (section Top trunk).
   * - top registers to top registers
     - Paths inside ``u_rsp_path`` between neighbouring leaves, left to repair.

The bank's minimum input budget follows from the top's fastest launch at FF, read
by the flat timing session of both routed levels (``make flat-timing`` with
``CHECKS=budget``): from each bank's mean register clock, the earliest data at
the lookup, fill, invalidation and ready inputs came 40.9 ps later (``fill_data``
at ``u_bank2``), the diagnostic bus 10.0 ps later, and the chains' entries up to
33.8 ps earlier. The bank keeps 30 ps on the first group and none on the rest,
since 35 ps moved the delay cells to the top and widened the port skew (record
``hold_1``). Flat timing's hold at FF and SS, which times both levels as one
netlist, is the proof across the levels, and the budget check reads the same
figures again on each new pair of layouts. The inputs of both levels remain the
largest class.

Margins. The flow times the slow and fast corners in one session, and sign-off
times each corner alone. An input delay counts from the register nearest the mean
clock arrival, which the SDC picks as it is read. Each stage therefore reads the SDC
again on its own wires (the global routes, the router's extraction, the final
SPEF), and the views and our timing scripts read the wires before the SDC and again
after it, as sign-off does (record ``port_budget_reference``). On sign-off's worst
endpoints of the release run of ``d8cbf99`` the flow read the top's setup from
15.8 ps below sign-off to 1.0 ps above it, and hold within 1 ps at FF at both
levels. The flow repairs hold with a margin of 5 ps in the tree and routing stages,
and the routed repair stage (``flow/eco.tcl``) mends what is left with 2 ps on the
router's own extraction.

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
     - first synthesis 19,686 per partition (skid of 3 lines) and 43,049 at the
       top, routed 22,969 and 73,838 (record ``closure_1``)
   * - partition utilization
     - 51% base, about 55% final
     - 51.1% at the freeze, placed by the closing flow 52.1% base and 55.8% final,
       and in release 1.1 51.1% and 54.3% (*Base and final revision of the bank*)
   * - channels between partitions
     - at most 12 um
     - 12 um
   * - SLVT cells
     - at most 32% of cells, at each level and overall
     - bank 1.5% and top 1.4% in first synthesis, 0.3% and 13.1% routed
   * - static IR drop per rail
     - 2.5% top, 0.5% partition
     - top 2.18% VDD and 1.73% VSS base, 2.15% and 1.76% final, bank 0.25%
       (release run, record ``signoff_3``)
   * - top routing
     - trial global route without blocking overflow
     - 126 tracks of overflow (run 5c), bank 12 tracks and 0 detailed-route
       violations
   * - clock uncertainty
     - setup 30 ps, hold 10 ps
     - as the target
   * - derates
     - 5% OCV, 10% on the typical-only macro views
     - as the target
   * - port delays
     - west 500/500 ps, host interface 400/400 ps, APB 4 ns
     - bank ports with 450 ps outside the partition on each side, and a minimum
       input delay of 30 ps on the lookup, fill, invalidation and ready inputs
   * - setup at SS
     - 1,000 ps
     - WNS 0 at global route in the bank and the top, ideal clocks (placement
       estimate)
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

RTL freeze
----------

The RTL is frozen from the commit that records this section. Later changes to
``rtl/`` need a reason from a sign-off report, a review finding or a failing test,
named in the commit. The last changes before the freeze were DR-13 and DR-14 of
*Remote access cache: design review*. The way-choice path stays one cycle, because
the bank closes setup with +69 ps at SS in sign-off.

==========  ==================================  ==================================
level       die                                 core
==========  ==================================  ==================================
rac_bank    109.188 x 136.890 um                107.028 x 134.730 um, inset 1.08
rac_top     L, 512.784 x 320.490 um, notch      the outline inset 1.08 um
            from x 234.306 and y 188.730 um
==========  ==================================  ==================================

The outlines are derived in sections Partition outline and Top outline. The final
revision's 8% of logic must fit the same outlines (about 55%).

Open items
----------

``v1.0.2`` passes sign-off under the release bars and every check of our own
(record ``signoff_6``). Release 1.1 brings clock gating throughout, the planned
trunk, clock trees of bounded leaf clusters, the recovery of hold cells, the spare
cells and the whole diagnostic command. Record ``releases`` gives the history of
the release runs. What is open:

- The bank's clock latency is 208 ps (base) and 207 ps (final) at SS against the
  aim of about 200 ps, after the trials of records ``clock_tree_1``,
  ``diag_hold_1`` and ``clock_tree_2``. The tree builder still chooses the depth
  under the bounded clusters: on the netlists of release 1.1 before the
  diagnostic repair the same bound gave 210 and 224 ps. Sign-off's goals fail a
  bank above 217.3 ps (base) or 214.3 ps (final) and a top above 420 ps.
- Three levels miss half of ``v1.0.2``'s delay cells (records ``hold_1`` and
  ``clock_tree_2``): 1,573 against 1,353 in the base bank, 1,591 against 950 in
  the final bank and 3,679 against 3,433 at the final top. The base top's 4,142
  is within its 4,471. The inputs of both levels remain the largest class.
- The final bank's cells take 9.8% less power than in ``v1.0.2`` against the aim
  of 10% (5.98 mW against 5.97), because the gates and the SLVT tree added to the
  clock group what the registers saved. The base bank's take 11.0% less.
- The final revision's first-touch hit rate, in the workload's one-bank pass while
  each line gets its first mark, is 961 lines per 1,000 cycles, under the goal of
  990. The goal is met in steady state (1,000), after a warm-up in which every line
  of the working set is hit once by every group that uses it (section Throughput
  under mark writes).
- The clear queue, the block on lookups while a clear is queued and the order of
  sweep steps before fills are not in the bank pipeline model.
- The compare-cycle budget, the way-choice slack and every slack through a macro
  rest on the typical-only macro views.
