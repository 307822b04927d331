Remote access cache: protocol models
====================================

Two Murphi models check the ordering rules of the cache before the RTL of the paths
they cover is written. The bank pipeline model follows one bank's tag pipeline cycle
by cycle, with its tag word, forwarding, reserved write slot, stall and the final
revision's mark writes. The cache and
host model follows the messages between the cache and the host interface: requests,
misses, translations, fills and invalidations with their epochs. Both are written for
rumur and run with ``make model``, outside CI.

Each model has the smallest size at which its operations collide. Every rule that
the models needed and that no other document fixed is listed under its model and is
part of the specification. Each counterexample is listed as a scenario for the
testbench, under the name its test case should carry.

Running the models
------------------

``make model`` installs rumur from the Debian archive when it is missing, generates
the checkers into ``/var/cache/rac/model-work`` (``WORK=`` moves it), compiles them
with ``-O2 -mcx16`` and runs them with two threads. It then builds each old-design
variant, in which one constant switches a rule of the reviewed design off, and
requires it to fail with the expected message. The variant's trace is kept in
``WORK/NAME.log``.

Deadlock is checked by rumur's stuttering test. Both models bound the number of
requests they accept, and every idle state may return to the start state, so a
state from which no cycle or message changes anything is a real deadlock. Each model
also has ``cover`` properties for the collisions it is meant to reach, and a cover
that is never reached fails the run.

Bank pipeline model
-------------------

``model/bank_pipeline.m`` advances one clock edge per rule firing. Every firing
chooses the inputs of that cycle: a lookup or none, a fill or none, ``rd_ready`` and
the report path's ready. ``iv_start`` and a double-error injection act at the end of
a cycle, as separate rules. A sequential reference model applies every operation
alone, in the order the operations leave C, and the pipeline is checked against it.

Size
~~~~

=====================  ===========================================================
item                   in the model
=====================  ===========================================================
sets                   2 (set 0 sees three tags, set 1 one tag)
ways                   2, with the invalid-way and victim choice of the 4-way bank
tags                   3, tags 0 and 1 belong to the swept PID and key
lookups                2, at most one of them with ``lk_region_ok`` low
group marks            one group, one mark bit per way, set by every hit that finds
                       it clear
fills                  2, of either epoch (the old one only after an invalidation)
invalidations          1, a sweep of both sets
double errors          1, injected into the data of a valid way at any time
response skid          1 line (``RSP_SKID_LINES`` at its lowest legal value)
report buffer          1 report
start state            set 0 full of the swept process's lines, set 1 empty
=====================  ===========================================================

The skid and the report buffer are one deep, so that two lookups can fill them and
raise the stall. With two lines two lookups never stall the bank, which we saw when a
broken re-read rule still passed at that depth.

The pseudo-LRU of two ways is one bit per set that names the victim. The 4-way tree
is read and written at the same point (C, on a hit and on an install), so the
ordering that the model checks is the same. Tag, PID and key are folded into one tag
value, because the model compares them together.

Left out: diagnostic accesses (a diagnostic tag write is a write-type operation of
the same shape as a sweep step, but its raw lane can break every property on
purpose), the init sweep (the start state is its end), single errors, the SEC-DED
arithmetic (a double error is a flag on the stored line), and the timing of
``lk_region_ok`` (stored with its lookup). Of the final revision the model keeps the
mark write and leaves out the rest:

- The second to fourth groups. A mark write that is lost or built from a stale word
  already shows in the one bit. A run with two groups had passed 4.5 million states
  after about three minutes, with its queue still growing, and was stopped.
- The LRU order, the group history and the victim rule. With two ways there is no
  way between the LRU way and the most recent one, so the rule always falls back to
  LRU. These are state in flops read at C and written one cycle later, and the
  testbench checks them.
- A mark write under a stall. The stall needs a lookup in F and a full report
  buffer behind a lookup that is still in C, which takes three lookups. A mark write
  takes the same slot as a fill's reserved write, which the model reaches under a
  stall.

Properties
~~~~~~~~~~

- The word that C compares against equals the sequential model's word of that set,
  marks included, for every operation. This is the check that no lookup sees a stale
  word and that every tag write is built from the newest word.
- The sequential model sets the mark of every hit that finds it clear, so a mark
  write that is lost shows as a difference between the tag macro and the model.
- The tag macro equals the sequential model in every set, except the set that W is
  writing, whose W word equals it.
- No line is held in two ways of a set, in the macro or in the sequential model.
- A hit reads the data of the line that it hit, unless a double error was injected.
- A double-error clear never removes a line that was installed after the failing
  lookup.
- At ``iv_done`` no way holds a line of the swept PID and key that was valid at
  ``iv_start`` or installed by a fill of the old epoch.
- Lookups are reported in order, each exactly once, the skid and the report buffer
  never overflow, and an idle bank has reported every lookup it accepted.
- No deadlock.

The ``cover`` properties show that the run reached a stall with a write in W, a
re-read after a stall, a lookup and a fill that took their word from W, a clear
cancelled by a fill, an eviction, an old-epoch fill at C during a sweep, a full
skid and report buffer at once, a lookup and a fill that took their word from a mark
write in W, the eviction of a marked line, and a hit of a marked line.

Results
~~~~~~~

======================  =====================================================
item                    result
======================  =====================================================
states                  4,638,675
rules fired             18,277,012
run time                203 s, two threads, on a shared machine
memory                  333 MB
errors                  none
covers                  all 12 reached
======================  =====================================================

Rules decided in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

These add to the pipeline in *Remote access cache: implementation plan*, section
Bank pipeline, and replace it where noted. The bank RTL follows them.

- **Every stage holds on the stall.** This replaces the rule that E and F drain. The
  stall register is set at an edge when, after that edge, the skid is full and F
  holds a hit, or the report buffer is full and F holds a lookup. I, C, D, E and F
  hold, and only the line in F can still need room, so the skid never overflows. A
  two-line skid carries one line a cycle in a one-bank stream and a one-line skid one
  line every other cycle. With E and F draining, the lines in D, E and F at the
  decision can all still reach the skid, and a two-line skid carries only about 500
  lines per 1,000 cycles.
- **Tag port order.** In each cycle the port serves, in this order, the write in W,
  a re-read by the operation held in C, and the read of a newly issued operation.
  Nothing issues while C holds an operation, so the reserved write slot follows from
  this order.
- **Mark write in the W slot.** A lookup that hits a line without its group's mark
  leaves C with a mark write in W, built from the word it compared, and nothing
  issues in the next cycle. A mark write that waited behind an issue or a re-read and
  was then dropped leaves the macro without the mark that later requests expect
  (variant ``bank_drop_marks``).
- **Re-read after a stall.** The operation in C re-reads its set in every stall cycle
  in which the port is free. It advances only in a cycle whose macro output comes from
  a read in the cycle before, so a stall that ends right after a W write costs one
  more cycle for the re-read. Forwarding is then never needed, because no write can
  follow a re-read before C advances.
- **Forwarding.** The operation in C takes the W word when W holds a write to the
  same set. Only the operation issued in the cycle after the writer meets this.
- **Every write-type operation writes its slot.** A fill dropped for its epoch, a
  sweep step that clears nothing and a cancelled clear write their compared word back
  unchanged. Skipping these writes is equally correct as long as the slot stays
  reserved.
- **Arbiter.** Lookups go first. When a lookup issues while a write-type operation
  waits, the next issue goes to a write-type operation. Among them the double-error
  clear goes first, and fills and sweep steps alternate.
- **Double-error clear is cancelled by a later install.** When a fill is installed
  at C into {set, way}, it sets a cancel bit on every older lookup in D, E and F that
  hit that {set, way}, on a pending clear of it, and on a clear of it in C. A
  cancelled clear changes nothing. Without the bit the clear removes a fresh copy of
  the same line, whose data is clean (scenario ``bank_clear_after_reinstall``).
- **One clear at a time.** A double error found while a clear is pending raises no
  second clear. The line stays bad and its next lookup finds it again. A queue of
  clears is equally correct when every entry carries its own cancel bit.
- **Epoch at C.** A fill compares its epoch with the bank's epoch at C. A fill in C
  in the cycle of ``iv_start`` still sees the old epoch, is installed and is met by
  the sweep.
- **End of the sweep.** ``iv_done`` pulses in the cycle after the last sweep write
  reached the macro.

Scenarios for the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_back_to_back_fill_evict``, from the variant without forwarding:

1. Set 0 holds line A in way 0 and line B in way 1, with way 0 the pseudo-LRU way.
2. Fill C into set 0, and fill A into set 0 in the next issue slot.
3. Expected: C replaces A in way 0, then A replaces B in way 1. Lookups of C and A hit
   and a lookup of B misses. Without forwarding the second fill compares against the
   word read before the first write and finds A still present.

``bank_clear_after_reinstall``, from the variant without the cancel bit:

1. Line A is in set 0, way 0.
2. A lookup of A hits way 0 at C. Before its data read, a diagnostic data write puts
   a double error into A's line.
3. A fill of A is installed into way 0 before the clear issues.
4. Expected: the lookup is reported as a miss with one ``err_double`` pulse. The
   clear is cancelled, and the next lookup of A hits with clean data and no error
   pulse.

``bank_marks_under_stream``, from the variant with the dropped mark write:

1. Set 0 holds line A unmarked. A lookup of A by group g hits, and a fill (in the
   trace, of A again) or another lookup of the bank waits to issue in the next cycle.
2. Expected: the mark write goes first and the waiting operation issues one cycle
   later. Read through the diagnostic port, A carries bit g until a later install
   into its way clears it. At full size, a stream of back-to-back hits on unmarked
   lines of one bank leaves every line with its group's mark.

``bank_stream_rd_ready_drop``, from the stall rule:

1. Stream hits in one bank with ``rd_ready`` high, then hold ``rd_ready`` low for a
   few cycles, and repeat with ``RSP_SKID_LINES`` at 1, 2 and 3.
2. Expected: every hit returns exactly once and in order, the report path stays in
   order, and with ``rd_ready`` high a skid of 2 or 3 carries one line a cycle.

Cache and host model
--------------------

``model/cache_host.m`` has one rule per message or internal step, and any enabled
step may come next. A request is taken, reads the translation cache, is compared in
its bank and reported to the hub, which answers it as a hit, sends it to the miss
port or gives it a translation-wait entry. The host answers misses with fills and
translation requests with responses at any time, and raises invalidations. The hub
checks each fill's epoch when it takes the fill, and the bank checks it again at its
compare step against its own epoch, which changes at ``iv_start``.

The host changes the page mapping before it raises ``inv_valid``, and every
translation response carries the mapping that was current when the host answered.
The model numbers the mappings, and each request remembers the mapping that the last
``inv_ack`` before it promised. A line remembers the mapping its data was read
through, and a miss the mapping of its physical address. This is how a stale hit or
a stale miss is recognised.

Size
~~~~

=====================  ===========================================================
item                   in the model
=====================  ===========================================================
requests               2 request slots, 2 requests in a run, at most one of them
                       a region fault
lines                  2, in one page and in different bank sets
process and key        1 pair, so every invalidation matches
translation-wait       2 entries (4 in the design)
epoch                  2 bits
invalidations          2 in the run, after 3 acknowledged before the start
messages in flight     2 misses, 2 fills, 2 translation responses
start states           translation cache holding the page or not, line 0 present
                       or not, and no old miss, an old miss at the host or an
                       old miss still queued at the miss port
=====================  ===========================================================

The start states come after three invalidations, so that an old miss can carry the
epoch value that the next advance would reach. This shows epoch reuse with two
invalidations in the run instead of four.

Left out: several pages, processes and keys (an invalidation that matches nothing
changes only the epoch), translation-cache replacement, the bank pipeline (a lookup
is one compare step here, and the bank pipeline model covers the rest), the region
table and its writes, the response port and its back-pressure, ``req_tag``, core and
APB resets, and every latency, including the 600-cycle acknowledge. The host sends
only what the interface allows. Every handler takes its message in any state of the
cache, so a message that a state does not expect ends in a failed assertion or a
stuck state.

Properties
~~~~~~~~~~

- Every taken request gets exactly one outcome (hit, region fault, miss or
  translation fault), and an idle cache has answered every request it took.
- No request is stranded, and every miss is answered by its fill (no deadlock,
  with a host that answers every message sooner or later).
- No request taken after ``inv_ack`` hits a line whose data was read through a
  mapping from before the invalidation, and no miss taken after it leaves with such
  a translation.
- When an invalidation is taken, nothing outstanding carries the new epoch value.
- No more translation-wait entries are used than exist.

Covers reached: a stale response that makes its entry send again, a miss held at
the miss port across an invalidation, ``inv_ready`` held low by an old epoch, an
old-epoch fill at the bank compare, a hit after an acknowledge, a translation hit
refused during the sweep, an acknowledge held back by a translation that has not
left yet, and a fill installed into a set the sweep had passed.

Results
~~~~~~~

======================  =====================================================
item                    result
======================  =====================================================
states                  1,002,705
rules fired             5,840,410
run time                18 s, two threads, on a shared machine
memory                  75 MB
errors                  none
covers                  all 8 reached
======================  =====================================================

``make model`` as a whole, with both models and the nine old-design variants, took
5 minutes 52 seconds, of which the bank pipeline model took 203 seconds.

Rules decided in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

- **The epoch count includes held requests.** A request holds its epoch from its
  translation-cache read until its miss leaves, including the time it waits for its
  bank report and for ``miss_ready``. The count per epoch value is the sum of these
  requests, the misses whose fill has not been taken and the translation requests
  whose response has not been taken. Counting only what left the cache lets a miss
  held at the miss port across three invalidations leave with a reused epoch
  (scenario ``dr06_held_miss_three_invalidations``).
- **Acknowledge after held translations.** ``inv_ack`` waits, besides the sweeps,
  until no request that read its translation under an earlier epoch is still in a
  request slot, a translation-wait entry or the miss output stage. A miss held by
  ``miss_ready`` therefore holds the acknowledge back, and no miss leaves after
  ``inv_ack`` with a mapping from before it (variant ``ack_before_held_miss``).
- **Invalidation in progress** means from the ``inv_valid`` transfer to ``inv_ack``.
  A translation hit of the invalidation's PID and key counts as a miss in that whole
  window, also after the translation cache sweep has passed its set.
- **Current translation response.** It is installed unless it is a fault, and it
  serves every waiting entry of its page, also one that has not sent its own
  ``xlat_req`` yet. Each served entry leaves on the miss port with the response's
  epoch. A fault answers every waiting entry of the page with ``XLAT_FAULT``.
- **Stale translation response.** It is not installed. Every entry that sent its
  request with that epoch sends it again with the current epoch. Entries that sent
  with a later epoch keep waiting.
- **Wait entry allocation.** A bank miss whose translation missed stays in its
  request slot, with its report taken, until a translation-wait entry is free. Other
  requests go on.
- **Miss outcome.** The miss is the request's outcome when it leaves on the miss
  port, and the request slot is free from then. Its epoch stays counted until the
  fill is taken.
- **Bank epoch.** The bank takes the new epoch at ``iv_start``, which may come after
  the hub's advance. A fill that passed the hub's check before the advance and
  reaches the bank compare before ``iv_start`` is installed and then cleared by the
  sweep. After ``iv_start`` the bank drops it.

Scenarios for the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each scenario below failed in the old-design variant named with it and passes in
the model.

``dr01_translation_hit_during_sweep`` (variant ``dr01_sweep_hit``):

1. The translation cache holds page P of PID 5, key 3. The host remaps P and sends
   an invalidation for PID 5, key 3, which is taken.
2. Before the translation cache sweep reaches P, request A for line L of P misses
   its bank. Its translation read matches the invalidation.
3. Expected: the hit counts as a translation miss, A sends ``xlat_req`` with the new
   epoch and leaves with the new physical address. After ``inv_ack`` a request for L
   hits only data read through the new mapping. In the old design A left with the old
   address and the new epoch, its fill was installed behind the bank sweep, and a
   request after ``inv_ack`` hit it.

``dr02_stale_translation_response`` (variant ``dr02_stale_response``):

1. Request A misses its bank and the translation cache and sends ``xlat_req`` with
   epoch e.
2. The host answers with epoch e, and an invalidation is taken before the cache
   takes the response.
3. Expected: the response is not installed, A sends ``xlat_req`` again with epoch
   e+1 and then leaves on the miss port with ``miss_epoch`` e+1. In the old design A
   was never answered and its wait entry stayed taken.

``dr06_miss_held_across_invalidation`` (variant ``dr06_late_epoch``):

1. Request A hits the translation cache, misses its bank and waits with
   ``miss_ready`` low.
2. The host remaps the page, and an invalidation is taken and acknowledged while A
   waits.
3. ``miss_ready`` rises. Expected: ``inv_ack`` does not come while A waits. A
   leaves with the epoch of its translation read, the host answers it with that
   epoch, and the fill is not installed. ``inv_ack`` follows, and a request after it
   misses. In the old design A took the new epoch as it left and its stale fill was
   installed, and in the first reviewed design ``inv_ack`` came while A still waited
   with the old physical address.

``dr06_epoch_wrap_outstanding_fill`` (variant ``dr06_epoch_wrap``):

1. A miss leaves with epoch e and the host holds its fill.
2. Three invalidations are taken and acknowledged, so the epoch is e+3 and the
   next advance would reach e.
3. Expected: ``inv_ready`` stays low until the fill with epoch e is taken, and
   that fill is not installed. The fourth invalidation is taken after it.

The recorded trace of this variant is the shorter one in which the old miss is
still queued at the miss port. The same check fails for a fill held by the host.

``dr06_held_miss_three_invalidations`` (variant ``dr06_held_miss``):

1. Request A takes epoch e at its translation read and waits at the miss port with
   ``miss_ready`` low.
2. In the first reviewed design, three invalidations were taken and acknowledged
   while A waited, and a count of only the misses that left let a fourth one in, so
   that A left with epoch e while e was current again.
3. Expected now: the first invalidation is taken, and neither its ``inv_ack`` nor a
   second invalidation comes while A waits. Once ``miss_ready`` rises, A leaves with
   epoch e and the acknowledge follows. The variant, with held requests left out of
   the count, still fails with the expected message.

Open points
-----------

- The models check order, not time. The 600-cycle acknowledge, the hit latency and
  the throughput of the stall rule are for the testbench.
- The bank pipeline model holds one double-error clear. A queue of clears is
  correct by the same argument when every entry carries its own cancel bit, but that
  is not checked here.
- The reset part of DR-06 (an epoch that restarts at core reset) rests on the host
  interface being reset with ``rst_n`` and is left to the reset tests.
- Diagnostic accesses and resets are in neither model. The final revision's LRU
  order, group history and victim rule are left to the testbench.
