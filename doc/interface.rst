Remote access cache: ports and registers
========================================

The remote access cache (RAC) of one NIC port keeps 64-byte host lines, tagged by
virtual address, process ID and region key, so that repeated remote reads skip the
host link. Every accepted request gets exactly one outcome:

- a hit returns its line on the response port with status ``OK``,
- a request that fails the region check is answered on the response port with
  status ``REGION_FAULT`` and no data,
- a miss leaves on the miss port with its physical address,
- a miss whose translation the host refuses is answered on the response port with
  status ``XLAT_FAULT`` and no data.

Outcomes leave on different ports and in no fixed order, so every outcome carries
the request's ``req_tag`` unchanged. The cache never looks at the tag, and the host
may reuse a tag value while an earlier request with it is outstanding.

This note is what the testbench is written from. Everything that is seen at the
ports and registers is defined here. Internal structure is in *Remote access cache:
implementation plan*.

Conventions
-----------

All ports except the APB ones are synchronous to ``clk``. A transfer on a
valid/ready pair happens at a rising edge of ``clk`` at which both are high. Once a
source raises valid it holds valid and the payload unchanged until the transfer.
This holds for the cache's outputs, and the cache relies on it for its inputs. A
ready may rise and fall freely while valid is low.

We count cycles by edges: the edge at which a request transfers is edge 0 of that
request.

Response codes on ``rsp_status``:

======  ================  ==========================================
code    name              meaning
======  ================  ==========================================
0       ``OK``            hit, ``rsp_data`` holds the line
1       ``REGION_FAULT``  region check failed, ``rsp_data`` is zero
2       ``XLAT_FAULT``    host refused the translation, data is zero
3       (none)            never sent
======  ================  ==========================================

Ports
-----

Clock and reset (west edge)

============  ===  ======================================================
signal        dir  meaning
============  ===  ======================================================
``clk``       in   core clock, 1.0 GHz
``rst_n``     in   core reset, active low, asynchronous assertion
============  ===  ======================================================

Request (west edge)

==================  ===  ==============================================
signal              dir  meaning
==================  ===  ==============================================
``req_valid``       in   request valid
``req_ready``       out  cache takes the request
``req_va[47:0]``    in   virtual address, bits [5:0] ignored
``req_pid[11:0]``   in   process ID
``req_key[7:0]``    in   memory-region key
``req_group[1:0]``  in   requester group
``req_tag[7:0]``    in   opaque tag, returned with the outcome
==================  ===  ==============================================

Response (west edge)

===================  ===  ============================================
signal               dir  meaning
===================  ===  ============================================
``rsp_valid``        out  response valid
``rsp_ready``        in   receiver takes the response
``rsp_data[511:0]``  out  the line, byte 0 in bits [7:0]
``rsp_tag[7:0]``     out  the request's tag
``rsp_status[1:0]``  out  response code
===================  ===  ============================================

Fill (notch edge)

====================  ===  ================================================
signal                dir  meaning
====================  ===  ================================================
``fill_valid``        in   fill valid
``fill_ready``        out  cache takes the fill
``fill_va[47:6]``     in   line address of the miss it answers
``fill_pid[11:0]``    in   process ID of the miss
``fill_key[7:0]``     in   region key of the miss
``fill_epoch[1:0]``   in   ``miss_epoch`` of the miss, returned unchanged
``fill_install``      in   the host read succeeded and the line may be kept
``fill_data[511:0]``  in   the line
====================  ===  ================================================

Miss (notch edge)

====================  ===  ===========================================
signal                dir  meaning
====================  ===  ===========================================
``miss_valid``        out  miss valid
``miss_ready``        in   host takes the miss
``miss_pa[51:6]``     out  physical line address
``miss_va[47:6]``     out  virtual line address
``miss_pid[11:0]``    out  process ID
``miss_key[7:0]``     out  region key
``miss_group[1:0]``   out  requester group
``miss_tag[7:0]``     out  the request's tag
``miss_epoch[1:0]``   out  epoch of the translation used
====================  ===  ===========================================

Translation (notch edge)

========================  ===  =======================================
signal                    dir  meaning
========================  ===  =======================================
``xlat_req_valid``        out  translation request valid
``xlat_req_ready``        in   host takes it
``xlat_req_vpn[47:12]``   out  virtual page
``xlat_req_pid[11:0]``    out  process ID
``xlat_req_key[7:0]``     out  region key
``xlat_req_epoch[1:0]``   out  epoch of the request (section Epochs and invalidation)
``xlat_rsp_valid``        in   translation response valid
``xlat_rsp_ready``        out  cache takes it
``xlat_rsp_vpn[47:12]``   in   page of the request it answers
``xlat_rsp_pid[11:0]``    in   process ID of that request
``xlat_rsp_key[7:0]``     in   region key of that request
``xlat_rsp_epoch[1:0]``   in   ``xlat_req_epoch`` returned unchanged
``xlat_rsp_ppn[51:12]``   in   physical page
``xlat_rsp_fault``        in   the host refuses the translation
========================  ===  =======================================

Shootdown (notch edge)

==================  ===  =============================================
signal              dir  meaning
==================  ===  =============================================
``inv_valid``       in   invalidation valid
``inv_ready``       out  cache takes it
``inv_pid[11:0]``   in   process to invalidate
``inv_key[7:0]``    in   region key to invalidate
``inv_ack``         out  one-cycle pulse, the invalidation is complete
==================  ===  =============================================

APB (south edge)

=====================  ===  ===========================================
signal                 dir  meaning
=====================  ===  ===========================================
``apb_clk``            in   APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``          in   APB reset, active low
``apb_psel``           in   APB select
``apb_penable``        in   APB enable
``apb_pwrite``         in   write
``apb_paddr[11:0]``    in   byte address, bits [1:0] ignored
``apb_pwdata[31:0]``   in   write data
``apb_prdata[31:0]``   out  read data
``apb_pready``         out  access complete
``apb_pslverr``        out  access refused, with no effect
=====================  ===  ===========================================

Scan (south edge)

=====================  ===  ===================================================
signal                 dir  meaning
=====================  ===  ===================================================
``scan_en``            in   shift enable, held low in functional use
``scan_in[8:0]``       in   chain inputs (chains 0 to 7 ``clk``, 8 ``apb_clk``)
``scan_out[8:0]``      out  chain outputs
=====================  ===  ===================================================

Requests
--------

The cache takes one request a cycle while ``req_ready`` is high. The line address
is ``req_va[47:6]``, and the line lives in bank ``req_va[7:6]``, set
``req_va[13:8]``.

Region check. The region table holds one entry per key. A request passes when the
entry of ``req_key`` is valid, its owner PID equals ``req_pid``, its base and limit
(line addresses, both inclusive) enclose ``req_va[47:6]``, and its permission bit
for ``req_group`` is set. A request that fails is answered with ``REGION_FAULT``,
changes no cache state and sends nothing to the host.

Lookup. A request that passes hits when its bank holds a valid line with the same
line address, PID and key when the request reaches the bank's compare stage. A hit
returns the line as it was last installed, corrected if a single bit of a 64-bit
word had flipped.

Miss. A request that misses leaves on the miss port with
``miss_pa = {ppn, req_va[11:6]}``, the physical page being the translation of
``req_va[47:12]`` under the request's PID and key. The translation cache supplies
it when it holds the page, otherwise the miss takes one of four translation-wait
entries and waits for the answer to an ``xlat_req``. A hit never waits for its own
translation, and a hit never sends ``xlat_req``, even when the translation cache
does not hold its page.

Translation fault. A current translation response with ``xlat_rsp_fault`` set
answers every miss waiting on its page, PID and key with ``XLAT_FAULT`` on the
response port. Nothing leaves on the miss port for them, and no fill follows.

Waiting misses. A miss that cannot leave yet waits inside the cache, and only other
misses can be held up behind it. This happens while ``miss_ready`` is low, while its epoch's count
is at its limit (section Epochs and invalidation), and while all four
translation-wait entries are taken by misses that wait for their ``xlat_rsp``.
Meanwhile hits and region faults are answered and fills are taken as usual, so a
host may hold ``miss_ready`` low until it has a fill taken. Waiting misses take
request slots, of which the cache has 16. When they are all taken, ``req_ready``
falls after at most five more requests, and it rises again when a waiting miss moves
on. Waiting misses leave in a free order.

Latency and throughput
----------------------

=============================================  =========  ==================
figure                                         limit      planned
=============================================  =========  ==================
hit latency without contention, edge 0 to the  12 cycles  11 (far bank)
response transfer with ``rsp_ready`` high
hit lines per 1,000 cycles, ``rsp_ready``      990 min    1,000
high, one bank or spread over all four
invalidation acknowledge on an idle cache,     600 max    about 260 to 520
``inv_valid`` transfer to ``inv_ack``
=============================================  =========  ==================

Throughput holds for a stream of hits all in one bank and for one spread at random,
less two cycles for each fill, invalidation sweep step or other tag write in the
bank. The host side sees a region fault after about 4 cycles and a translation
fault within a few cycles of the ``xlat_rsp`` transfer, but neither is bounded by a
limit.

Fills, misses and translations
------------------------------

The host answers every miss with exactly one fill, carrying the miss's line
address, PID, key and epoch. ``fill_install`` low means that the host read failed
or was superseded, and the line is not kept. The host answers every ``xlat_req``
with exactly one ``xlat_rsp`` carrying its page, PID, key and epoch. Responses may
come in any order. A fill or translation response that does not answer an
outstanding miss or translation request is a protocol error, and its effect is
undefined.

A fill is installed when ``fill_install`` is high and ``fill_epoch`` equals the
current epoch when the fill leaves the cache's fill input buffer, one or more
cycles after its transfer, and equals its bank's epoch when it reaches the bank's
compare stage. A bank takes the new epoch a few cycles after an invalidation
transfers, before its sweep starts. A fill taken shortly before an invalidation may
therefore be dropped, or installed and then cleared by the sweep if it matches the
invalidation's PID and key. Fills are applied in the order of their transfer. An
installed fill goes into the way that already holds the same line, else into the
lowest invalid way, else into the pseudo-LRU way, so a line is never held twice.
Otherwise the fill is taken and dropped.

A translation response is current when ``xlat_rsp_epoch`` equals the current epoch
when the response leaves the cache's translation response buffer, one or more cycles
after its transfer. An invalidation taken at the edge of the response's transfer
therefore makes it stale, and one taken at a later edge does so if the response
leaves the buffer after that edge.

A current translation response serves every waiting miss with the same page, PID and
key, including a miss whose own ``xlat_req`` has not been sent yet. Such a miss then
sends no request, but a request that already waits in the output stage of
``xlat_req`` still leaves. Each served miss leaves on the miss port with the
response's page and with ``miss_epoch`` equal to the response's epoch, or, for a
fault, on the response port with ``XLAT_FAULT``.

A translation response whose epoch is not current is not installed. Every miss of
its page, PID and key that has sent its ``xlat_req`` sends it again with the
current epoch, whatever epoch it sent with before. This holds for a stale response
with ``xlat_rsp_fault`` set too. Its waiting misses ask again and are not answered
with ``XLAT_FAULT``. The host can therefore see more
than one ``xlat_req`` outstanding for one page, and it answers each of them.

A current response without a fault is installed in set ``vpn[19:12]`` of the
translation cache, in the way that already holds the page, else in the lowest
invalid way, else in the way named by a 2-bit round-robin count shared by all sets.
The count is 0 after core reset and steps up by one after each install that finds
its set full without the page, even when the write is then dropped. The write is
made only if the response's epoch is still current when the translation cache gets
to it, so an invalidation taken in between drops the install. The misses it served
are answered all the same.

Epochs and invalidation
-----------------------

The epoch is a 2-bit count, 0 after core reset, advanced by one (modulo 4) at the
edge at which an invalidation transfers. A request takes the current epoch when it
reads the translation cache, and that value leaves as ``miss_epoch``, even if an
invalidation is taken before the miss leaves. An ``xlat_req`` carries the epoch that
is current when the request enters the cache's translation output buffer. If an
invalidation is taken while it waits there, ``xlat_req_epoch`` is one behind the
current epoch when it transfers, and its response is stale.

The cache counts the misses and translation requests outstanding for each epoch
value. A miss counts from when it enters the cache's miss output buffer, before its
transfer, until its fill is taken, and a translation request from its transfer
until its response is taken. The cache sends a miss or an ``xlat_req`` of an epoch
only while that epoch's count, as registered one cycle earlier, is below 1,019, so at
most 1,023 misses and translation requests of one epoch are outstanding. A host that
holds more than about 1,000 misses of one epoch unanswered therefore sees the misses
of that epoch wait.

``inv_ready`` is low during the init sweep, while an invalidation is in progress
(from its transfer to the edge at which ``inv_ack`` rises), and while the epoch
value that the next advance would reach is still in use. ``inv_ready`` may be high
in the cycle of ``inv_ack``, so the next invalidation can transfer at the edge that
ends it. The epoch value is in use while it has misses or translation requests
outstanding, and while a request that found its translation under that epoch, in the
translation cache or in an ``xlat_rsp``, has not yet been settled. An epoch value is
thus never reused while a fill or translation response may still carry it.

An invalidation names a PID and a key. Every bank and the translation cache clear
every entry that matches both. While the sweep runs, a translation-cache hit that
matches the invalidation counts as a translation miss, so the request is translated
again under the new epoch. ``inv_ack`` pulses for one cycle when every sweep is
done. On an idle cache this takes about 260 cycles from the transfer, plus about
one cycle for each set of the translation cache that holds a matching entry, about
520 when every entry matches. The limit is 600.

Under traffic the sweeps still get at least every other cycle of the translation
cache port and every other issue of each bank. While the banks keep moving, the
acknowledge therefore takes at most about twice its idle time. A bank that has
stopped because its responses cannot leave holds its sweep too, so ``rsp_ready``
held low can hold ``inv_ack`` back.

``inv_ack`` also waits until every miss whose translation was read before the
invalidation was taken, in the translation cache or in an ``xlat_rsp``, has left on
the miss port. Hits and translation faults decided before the acknowledge may be
answered on the response port after it. The miss port therefore never carries an
earlier epoch after the acknowledge: between ``inv_ack`` and the next ``inv_valid``
transfer every miss carries the current epoch, and while an invalidation is in
progress a miss carries the current epoch or the one before it. A ``miss_ready`` held
low can thus hold ``inv_ack`` back. The host must not wait for ``inv_ack`` before it
takes a miss or returns a fill or a translation response, because the miss that the
acknowledge waits for may itself wait for its epoch's count to fall.

A request taken at the same edge as ``inv_ack`` counts as taken before it.

What a user may rely on:

- No request taken after ``inv_ack`` hits a line of the named PID and key that
  was present, or whose fill was outstanding, when the invalidation was taken.
- No miss taken after ``inv_ack`` leaves with a translation of the named PID and
  key that the cache held, or had requested, when the invalidation was taken.
- No miss leaves after ``inv_ack`` with a translation read before the invalidation
  was taken, whenever its request was taken. A miss with such a translation leaves
  before the acknowledge, so the host can finish its read before it reuses the page.
- A request taken before ``inv_ack`` may still hit a line that the sweep has not
  reached yet. That outcome is free.
- A fill of another PID or key that was outstanding when the invalidation was
  taken is not installed (its epoch is no longer current). It is answered, counted
  and dropped.

Where requests meet
-------------------

============================================  ====================================================
case                                          outcome
============================================  ====================================================
two requests for one line                     each gets its own outcome. Misses are not merged, so
                                              both may leave on the miss port
responses of several requests                 order free between banks. Hits of one bank leave in
                                              the order the requests were taken
request for a line whose fill is in flight    hit or miss, free. On an otherwise idle cache a
                                              request taken 32 cycles or more after the fill
                                              transfer hits, if the fill was installed. Under
                                              traffic the bound is 236 cycles (304 in the final
                                              revision). It covers up to four earlier fills
                                              still in the cache at 3 cycles (4) each and one
                                              invalidation sweep in the fill's bank (192
                                              cycles, 256). Each double-error clear of that
                                              bank adds 2 cycles and each diagnostic command
                                              2 cycles a lane (16 for a tag word). A
                                              diagnostic command that holds the set of the
                                              fill or of an earlier fill of its bank adds the
                                              cycles it holds the set (row diagnostic access
                                              against traffic). Each time that bank, or the
                                              bank of an earlier fill, is held because its
                                              responses cannot leave adds the cycles held
                                              plus one
two fills for one line                        the second overwrites the way of the first
misses of one page waiting for a translation  each sends its own ``xlat_req`` unless a current
                                              response for the page comes first, which serves
                                              all of them. How many ``xlat_req`` the host sees
                                              for the page is free, from one to one per miss,
                                              plus the re-sends after stale responses
fill against invalidation of its PID and key  not present after ``inv_ack``, whatever the order
translation against invalidation              the rules above, free before ``inv_ack``
region table write against requests           requests taken after the APB write completes use the
                                              new entry, earlier ones either
diagnostic access against traffic             each lane takes one slot of its macro's port.
                                              Lookups, fills, invalidation steps and
                                              double-error clears of the set that a bank
                                              command addresses (the set of a tag word, the
                                              set of ``{set, way}`` of a data or check word)
                                              wait from the transfer of lane 0 to the end of
                                              the last lane: 52 cycles for a tag word, 32 for
                                              a data word and 14 for a check word on an
                                              otherwise idle bank, longer under traffic of
                                              that bank. Each is ordered wholly before or
                                              wholly after the command: a lookup sees the old
                                              or the new whole word, a read returns one whole
                                              word, old or new, and a write is seen whole by
                                              every lookup taken after ``DIAG_CMD`` completes.
                                              Lookups of the bank keep their order, so those
                                              behind a waiting lookup wait too, and their
                                              hits leave later than the hit latency
double error against a fill of the same set   the clear removes the way only if it still holds the
                                              failing line, and a fill installed into that way
                                              after the failing read, even of the same line,
                                              cancels it, so the newer line stays
============================================  ====================================================

Single and double errors
------------------------

Each 64-bit word of a line has 8 check bits of an extended Hamming (72,64) code
(SEC-DED). A single flipped bit is corrected in the returned line.
``ERR_CORRECTED`` counts one for each lookup that corrected at least one word, however
many of its eight words were corrected. A single flipped check bit counts as a
corrected word too. A lookup with any double error counts only in
``ERR_UNCORRECTED``. A double error is counted in ``ERR_UNCORRECTED``, the way is
cleared (if it still holds the failing line), and the request leaves as a miss.
Errors are injected by diagnostic writes of data or check words, which write the
bits as given, without new check bits.

The code word positions run from 1 to 71. Check bits 0 to 6 take the positions
that are powers of two (1, 2, 4 and so on up to 64). Data bit ``k`` takes the
``k``-th position that is not a power of two, counting from ``k`` = 0, so data bits 0,
1, 2 and 3 sit at positions 3, 5, 6 and 7, and data bit 63 at position 71. Check bit
``j`` of word ``i`` is the even parity of the data bits whose position has bit ``j``
set. Check bit 7 is the even parity of the other 71
bits of the code word. The check byte of word ``i`` is at bits ``[8i+7:8i]`` of
the check word.

Pseudo-LRU
----------

Each set keeps three bits. Bit 0 points at the pair of ways to replace next (0 for
ways 0 and 1, 1 for ways 2 and 3), bit 1 at the way within ways 0 and 1 (0 for way
0), bit 2 at the way within ways 2 and 3 (0 for way 2). A hit or an install of way
``w`` points every bit on its path away from ``w``. A lookup whose tag matches
counts as a hit here even when its data then shows a double error, because the bits
are updated at the tag compare, before the error is known. The bits are 0 after
reset and after the init sweep. In the final revision the LRU order of section Final
revision takes their place.

Resets
------

``rst_n`` and ``apb_rst_n`` each pass a reset synchronizer that asserts at once and
releases after two edges of its own clock. ``rst_n`` must stay low for at least two
cycles of ``clk``, because the banks take the core reset three cycles later than the
rest of the core. Every ready output (``req_ready``, ``fill_ready``, ``inv_ready``,
``xlat_rsp_ready``, ``apb_pready``) is forced low by its domain's reset
synchronizer, which asserts as soon as the reset pin falls, so no port takes a
transfer at an edge at which its reset pin is low. Every valid output
(``rsp_valid``, ``miss_valid``, ``xlat_req_valid``) and ``inv_ack`` is low within
three edges of ``clk`` after ``rst_n`` falls, and stays low while ``rst_n`` is low.

Core reset alone. All core state is cleared and the host interface is reset with
the cache, so nothing owed across the reset is returned: no outcome, fill or
translation response of a request from before the reset is sent or expected. After
release, the banks, the translation cache and the region table run an init sweep
that writes every entry invalid. It takes 256 cycles. All core input readies stay
low until the sweep ends (the first request can be taken about 260 cycles after
``rst_n`` rises). The epoch restarts at 0, which is safe because the host interface
restarts too. The region table must be programmed again. The APB side answers an
access with ``PSLVERR`` and no effect if the core is not ready when the access
starts. It sees the core's readiness through a two-stage synchronizer, so an access
that starts within three ``apb_clk`` cycles after the core becomes ready may end
either way. An access during which the core reset asserts ends with ``PSLVERR``, and
whether it took effect is free. The exception is an access that the core
acknowledged just before ``rst_n`` fell. It may end without ``PSLVERR``, having taken
effect, up to four ``apb_clk`` cycles after ``rst_n`` falls.

APB reset alone. The APB half returns to idle. An access in progress is abandoned
(the requester is reset too). The core half finishes the access it was doing, which
may therefore take effect, and returns to idle without acknowledging it. The first
access after the reset is started in the core only after that, so it is never
completed by the end of the abandoned one. No access is repeated. Core traffic is
not disturbed.

Registers
---------

Every access crosses to the core clock and back, so an access takes several
``apb_clk`` cycles with ``apb_pready`` low. An access to an offset not in the table
ends with ``apb_pslverr`` and no effect. A write of ``ID`` or ``STATUS`` completes
without ``apb_pslverr`` and has no effect. Reserved bits read 0.

==========  ===================  ====  =====================================================
offset      name                 type  fields
==========  ===================  ====  =====================================================
``0x000``   ``ID``               RO    ``0x5241_4301``: "RAC", revision 1. The final
                                       revision reads ``0x5241_4302``, revision 2
``0x004``   ``STATUS``           RO    [0] core ready (init sweep done), [1] invalidation
                                       in progress (from the ``inv_valid`` transfer to the
                                       edge at which ``inv_ack`` rises, so 0 in the cycle
                                       of ``inv_ack``), [3:2] current epoch
``0x010``   ``ERR_CORRECTED``    RW    [15:0] single errors corrected, saturating. A write
                                       clears it
``0x014``   ``ERR_UNCORRECTED``  RW    [15:0] double errors, saturating. A write clears it
``0x020``   ``DIAG_ADDR``        RW    [7:0] word address, [10:8] macro, [13:11] group.
                                       0 after core reset
``0x024``   ``DIAG_CMD``         WO    1: read the word into ``DIAG_DATA``. 2: write
                                       ``DIAG_DATA`` into the word. The access completes
                                       when the macro access has completed. Other values
                                       end with ``PSLVERR`` and no effect. Reads 0
``0x040``   ``DIAG_DATA0``       RW    word bits [31:0]
``0x044``   ``DIAG_DATA1``       RW    word bits [63:32], and so on in steps of 4 bytes
                                       and 32 bits up to ``DIAG_DATA6`` at ``0x058``
``0x05C``   ``DIAG_DATA7``       RW    word bits [255:224]
==========  ===================  ====  =====================================================

``DIAG_ADDR`` selects one of the 29 macros:

=====  =====  ===========================  =====  =========================================
group  macro  instance                     words  width
=====  =====  ===========================  =====  =========================================
0      0      region table                 256    128, ``DIAG_DATA0`` to ``DIAG_DATA3``
0      1-4    translation way 0 to 3       256    128
1-4    0      tag of bank (group - 1)      64     256, address bits [7:6] ignored
1-4    1-4    data 0 to 3 of that bank     256    128, address ``{set, way}``
1-4    5      check bits of that bank      256    64, ``DIAG_DATA0`` and ``DIAG_DATA1``
1-4    6      replacement state of that    64     64, read only, final revision only
              bank                                (section Final revision)
=====  =====  ===========================  =====  =========================================

The ``DIAG_DATA`` registers have no reset value. A read of one that has not been
written by the APB or by a diagnostic read since power-up returns an undefined
value.

Any other group and macro ends with ``PSLVERR``. For a word narrower than 256 bits
the higher ``DIAG_DATA`` registers are not written by a read and not used by a
write.

Region table entry (one 128-bit word per key):

==========  ====================================================
bits        field
==========  ====================================================
[41:0]      base line address, VA[47:6]
[83:42]     limit line address, VA[47:6], inclusive
[95:84]     owner PID
[99:96]     read permission, bit ``g`` for requester group ``g``
[100]       valid
[127:101]   zero
==========  ====================================================

Translation cache entry (way ``w`` of set ``VA[19:12]``):

==========  ==============================================
bits        field
==========  ==============================================
[27:0]      page tag VA[47:20]
[39:28]     PID
[47:40]     region key
[87:48]     physical page PA[51:12]
[88]        valid
[127:89]    zero
==========  ==============================================

Bank tag word (one per set, 64 bits per way ``w`` at ``[64w+63:64w]``):

==========  ==============================================
bits        field
==========  ==============================================
[33:0]      tag VA[47:14]
[45:34]     PID
[53:46]     region key
[57:54]     group marks, 0 in the base revision (section Final revision)
[58]        valid
[63:59]     zero
==========  ==============================================

In a way that an invalidation or a double-error clear made invalid, the tag, PID and
key that a diagnostic read returns are free. The init sweep writes them 0.

The data macro ``k`` of a bank holds line bits ``[128k+127:128k]`` and the check
macro the check bytes, both at address ``{set, way}``.

The region table is programmed by writing its entries through ``DIAG_DATA`` and
``DIAG_CMD``. A diagnostic write to a tag, translation or region word writes
exactly the given bits, so a test can plant any entry.

Final revision
--------------

The final revision has the ports, latency and limits of the base revision. Its banks
choose the way that a fill replaces from the requester groups of recent lookups, and
they keep the state for this. The rules of this section hold in the final revision
only, and there they replace section Pseudo-LRU. ``ID`` tells the revisions apart
(section Registers).

Group history
~~~~~~~~~~~~~

Each bank counts the requester groups (``req_group``) of its last 20 counted
lookups, in the order in which their requests were taken.

- A counted lookup is a request of that bank that passes the region check, whether
  it hits or misses. A request that hits and then shows a double error is counted.
- Region faults, fills, invalidations, diagnostic accesses and mark writes are not
  counted.
- A group is dominant while at least 10 of the counted lookups are its own. Until 20
  lookups have been counted since core reset, the counts are over those counted so
  far. Two groups are dominant together only at 10 each.
- Core reset empties the history. An invalidation and an APB reset leave it as it
  is.

LRU order
~~~~~~~~~

Each set keeps the order of its four ways in six bits, one for each pair of ways. A
bit is 1 when the lower-numbered way of its pair is the less recently used of the
two.

=====  ============
bit    pair
=====  ============
0      ways 0, 1
1      ways 0, 2
2      ways 0, 3
3      ways 1, 2
4      ways 1, 3
5      ways 2, 3
=====  ============

A request that passes the region check and whose tag matches, and every installed
fill, make their way the most recent. A request whose tag matches counts here even
when its data then shows a double error. Nothing else changes the order. After core
reset every bit is 1, which orders the ways 0 (least recent), 1, 2 and 3 (most
recent).

Group marks
~~~~~~~~~~~

Bits [57:54] of each way of the bank tag word are the group marks, bit 54 + g for
group g. In a diagnostic access to the tag word, the marks of ways 0 to 3 are bits
[25:22] of ``DIAG_DATA1``, ``DIAG_DATA3``, ``DIAG_DATA5`` and ``DIAG_DATA7``.

============================================  ============================================
event                                         marks of the way
============================================  ============================================
hit of group g, bit g clear                   bit g set (section Mark writes)
installed fill, new line or same line again   all 0
fill that spares the least recent way         the bits of P cleared (section Victim
                                              choice)
invalidation that clears the way              all 0
double error that clears the way              all 0
diagnostic tag write                          the bits as written
core reset (init sweep)                       all 0
============================================  ============================================

A hit adds its own group's bit and leaves the others. Nothing else changes the
marks. The marks of an invalid way have no effect.

Victim choice
~~~~~~~~~~~~~

A fill that is installed goes into the way that holds the same line, else into the
lowest invalid way. Into a full set without the line it goes into the way that this
rule gives, where A, B, C and D are the ways from least to most recently used:

1. P is the set of dominant groups whose mark A carries. If P is empty, the fill
   replaces A.
2. Otherwise it replaces B, if B carries no mark of a group in P.
3. Otherwise it replaces C, if C carries no mark of a group in P.
4. Otherwise it replaces A.

In cases 2 and 3 the same install clears the bits of P in the marks of A, so A is
spared once. D is never replaced by this rule. A fill that is not installed changes
no marks.

The history, order and marks that the rule reads are those left by every request of
the bank that reached the tag compare before the fill (section Where requests meet,
final revision).

Mark writes
~~~~~~~~~~~

A request that passes the region check and whose tag matches a way in which its
group's bit is clear sets that bit with a mark write. The marks therefore follow from
the order of the bank's requests alone: after a line is installed, the first hit of
group g on it sets bit g, and every later request of the bank sees the bit. A hit
whose data then shows a double error sets its bit like any other hit. A request that
finds the bit set writes nothing.

A mark write takes one tag cycle of its bank, in the cycle after the hit's tag
compare, and is never dropped. Throughput is one hit line per cycle less two cycles
for each fill, sweep step or other tag write and one cycle for each mark write, so a
stream of hits that each write a mark runs at one line every two cycles in one bank.
A hit that waits behind a mark write has contention in the sense of section Latency
and throughput. A hit's response does not depend on its mark write.

Sustained throughput. The limit of 990 hit lines per 1,000 cycles holds in steady
state, once every line that the stream hits has been filled and hit once by every
group that hits it, so that no mark writes remain. The workload of the testbench
reports the rate of a one-bank stream over freshly filled lines on its own line
(about 963 lines per 1,000 cycles planned), and that rate is not held to the limit.
The stream is 2,300 lookups of the 128 lines that the workload prefilled in bank 0,
the n-th of them to line 37n mod 128 (in address order) with group n mod 4. Each
line is thus hit 17 or 18 times, always by the same group, and each of the first 128
lookups writes a mark. The rate is taken over the 2,000 cycles that begin about 100
cycles after the first hit.

Replacement state
~~~~~~~~~~~~~~~~~

``DIAG_ADDR`` group 1 to 4 with macro 6 selects the replacement state of that bank,
and the word address is the set (address bits [7:6] ignored). It is read only. A
write command to it ends with ``PSLVERR`` and no effect.

==============  =======  ==========================================
register        bits     field
==============  =======  ==========================================
``DIAG_DATA0``  [5:0]    LRU order of the set (section LRU order)
``DIAG_DATA1``  [4:0]    count of group 0 in the history
``DIAG_DATA1``  [12:8]   count of group 1
``DIAG_DATA1``  [20:16]  count of group 2
``DIAG_DATA1``  [28:24]  count of group 3
==============  =======  ==========================================

The other bits read 0, and the read leaves ``DIAG_DATA2`` to ``DIAG_DATA7`` alone.
The read takes its place among the requests of its bank like a tag read, so it shows
the effect of every operation of the bank that came before it, a hit that reached
the tag compare in the cycle before the read included. ``DIAG_DATA0`` and
``DIAG_DATA1`` are read by two accesses of the bank, one after the other, so traffic
may fall between the order and the counts.

Where requests meet, final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================  ====================================================
case                                          outcome
============================================  ====================================================
fill against requests of its bank             on an otherwise idle cache, the fill's choice sees
                                              the requests of its bank taken 32 cycles or more
                                              before the fill transfer, and not those taken 32
                                              cycles or more after it. Between, free. Under
                                              traffic the 32 cycles after the transfer grow as
                                              for a request for a line whose fill is in flight
hit that needs a mark, in a busy bank         the mark is written, and requests of the bank
                                              that come after the hit see it
two hits of one group on one unmarked line    exactly one mark write, by the first. The line
                                              carries the mark after both
hits of two groups on one unmarked line       each sets its own bit, and the line carries both
mark write against a fill into the same set   the order of the hit and the fill is that of
                                              section Where requests meet (request against a
                                              fill in flight). A fill that comes after the hit
                                              keeps the mark, unless it installs into that way,
                                              or spares it and clears its bit as a bit of P
mark write against a sweep or a clear         a hit before the sweep step or clear of its set
                                              sets its bit, and the clear of the way then zeroes
                                              the marks. Order free, as for any request
mark write against a diagnostic tag write     order free. A mark written after the diagnostic
                                              write sets its bit in the word as written, and a
                                              diagnostic write after the mark replaces the
                                              whole word, marks included
hit with a double error                       the mark is written as for any hit, and the clear
                                              of the way then zeroes the marks
replacement state read against traffic        each lane takes one slot of the bank's tag port.
                                              The set waits as for a tag word (section Where
                                              requests meet), 10 cycles on an otherwise idle
                                              bank, so both lanes show one state
============================================  ====================================================
