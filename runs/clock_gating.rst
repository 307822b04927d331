Clock gating: the register groups of both levels
================================================

This record lists every register group of both levels that loads under one
enable, for release 1.1's clock gating (*Remote access cache: implementation
plan*, section Clock gating). Column "today" is the RTL of ``v1.0.2``, which is the
baseline of record ``baseline_1_1``, and column "now" the RTL after the change.
Depth counts the cells from the launching flop or port to the gate's enable pin
on the synthesized netlist, inverters included.

The figures are from synthesis of both levels of both revisions, and the
testbench, coverage and mutants of the top, the bank and the final revision
passed on the changed RTL (``make test``, ``make final-bench`` and the bank's
configuration with the same checks).

Bank
----

The table lists every group of the base revision's bank that has a load enable,
for one bank (the top holds four). Depth counts the cells from the launching flop
or port to the gate's enable pin on the synthesized netlist, inverters included.
"Today" is the RTL before this change.

.. list-table::
   :header-rows: 1
   :widths: 18 24 11 22 13 6 6

   * - group
     - registers
     - bits
     - enable
     - from, depth
     - today
     - now
   * - lookup buffer head
     - ``u_lookups.out_data``
     - 72
     - ``head_free``
     - issue arbiter, 8
     - mux
     - gate
   * - lookup buffer spare
     - ``u_lookups.spare_data``
     - 72
     - ``!spare_valid || head_free``
     - issue arbiter, 9
     - mux
     - gate
   * - fill entries
     - ``u_fills.gen_slice[0..4].head``, ``.spare``
     - 2 x 574, in slices of 128
     - ``head_load``, ``spare_load``
     - port ``fl_valid``, 6 to 7
     - 10 gates
     - 10 gates
   * - sweep owner
     - ``sweep_pid``, ``sweep_key``
     - 20
     - ``iv_start``
     - port, 0
     - mux
     - gate
   * - diagnostic request
     - ``diag_write``, ``diag_sel``, ``diag_addr``, ``diag_lane``, ``diag_wdata``
     - 47
     - ``dg_valid``
     - port, 0
     - mux
     - gate
   * - installed address
     - ``installed_addr``
     - 8
     - ``install``
     - flops, 5
     - mux
     - gate
   * - clear queue entries
     - ``u_clears.g_entry[0..4]``
     - 5 x 62
     - ``!shifted[i] || out_take``
     - issue arbiter, 6 to 7
     - mux
     - 5 gates
   * - compare stage C
     - ``c_op``, ``c_set``, ``c_owner``, ``c_way``, ``c_id``, ``c_req_tag``,
       ``c_region_ok``, ``c_epoch``, ``c_last``
     - 81
     - ``issue``
     - flops, 5
     - mux
     - gate
   * - write stage W
     - ``w_set``, ``w_word``, ``w_place``, ``w_owner``, ``w_last``
     - 321
     - ``c_go && c_writes``
     - flops, 5
     - mux
     - gate
   * - data stage D
     - ``d_lookup`` to ``d_ce``
     - 83
     - ``c_go && c_to_data``
     - flops, 4
     - mux
     - gate
   * - fill check bits
     - ``gen_check_bits[0..3].bits`` (``d_check``)
     - 4 x 16
     - ``!quarter_hold[k]``
     - flop, 0
     - mux
     - 4 gates
   * - syndrome stage E
     - ``e_lookup`` to ``e_ce``
     - 82
     - ``!hold && d_valid && !d_fill``
     - flops, 3
     - mux
     - gate
   * - correction stage F
     - ``f_hit``, ``f_miss``, ``f_id``, ``f_req_tag``, ``f_owner``, ``f_addr``
     - 76
     - ``!hold && e_valid && e_lookup``
     - flops, 3
     - mux
     - gate
   * - line and syndrome of F
     - ``gen_decode[0..7].u_dec``
     - 4 x 144
     - ``!quarter_hold[k] && e_valid && e_hit``
     - flops, 2
     - 4 gates
     - 4 gates
   * - skid lines
     - ``u_skid.gen_slice[0..4].entry``
     - 3 x 520, in slices of 128
     - ``load[i]``
     - port ``rd_ready``, 4 to 6
     - 15 gates
     - 15 gates
   * - report queue entries
     - ``u_reports.gen_slice[0].entry``
     - 2 x 5
     - ``load[i]``
     - port ``rpt_ready``, 3 to 4
     - 2 gates
     - 2 gates
   * - diagnostic read data
     - ``dg_rdata``
     - 32
     - ``diag_tag_done || diag_read_done``
     - flops, 5
     - mux
     - gate
   * - pseudo-LRU rows
     - ``u_plru.bits``
     - 64 x 3, reset
     - ``pending && pending_set == s``
     - flops, 2
     - mux
     - mux
   * - sweep and init counters
     - ``sweep_pending``, ``sweep_set``; ``init_active``, ``init_set``
     - 7 and 7, reset
     - ``iv_start || sweep_take``; ``init_active``
     - flops
     - mux
     - mux
   * - small control
     - ``epoch``, ``e_rmw``, ``encode_spare``, the valid bits of C, D and E,
       ``diag_valid``, ``diag_issued``, ``other_turn``, the lookup buffer's
       valids and region bits, ``u_fills.head_valid``
     - 22 bits in groups of 1 to 5
     - own
     - flops
     - mux
     - mux

The report queue's two entries are under the width. Their gates come with the
skid module, which they share with the lines, and we leave them. The bank has 51
gates now, against 31.

Final revision
~~~~~~~~~~~~~~

The final revision's bank changes these groups and adds the last three. The
gates are those of the base, plus the history's.

.. list-table::
   :header-rows: 1
   :widths: 18 24 11 22 13 6 6

   * - group
     - registers
     - bits
     - enable
     - from, depth
     - today
     - now
   * - lookup buffer head and spare
     - ``u_lookups.out_data``, ``.spare_data``
     - 2 x 74, with the group
     - as in the base
     - issue arbiter, 8 and 9
     - mux
     - 2 gates
   * - compare stage C
     - as in the base, with ``c_group``
     - 83
     - ``issue``
     - flops, 5
     - mux
     - gate
   * - write stage W
     - as in the base, with ``w_mark``, ``w_group``, ``w_spare``,
       ``w_spared_groups``
     - 337
     - ``c_go``
     - flops, 3
     - mux
     - gate
   * - group history
     - ``u_history.valid``, ``.groups``
     - 60, reset
     - ``count || !rst_n``
     - flops, 5
     - gate
     - gate
   * - group counts and flags
     - ``u_history.group_count``, ``.dominant``
     - 24, reset
     - ``count`` under reset
     - flops, 5
     - mux
     - the history's gate
   * - LRU rows
     - ``u_lru.rows``
     - 64 x 6, reset
     - ``pending && pending_set == s``
     - flops, 2
     - mux
     - mux

The counts and flags load at exactly the edges at which the history loads, so
they join its gate and no gate is added for them. The 6-bit LRU rows stay under
the width, and the pseudo-LRU rows they replace are gone. The final revision's
bank has 52 gates.

Top
---

The final revision changes no register group at the top, so the table holds for
both. A group with a count in bits is one copy unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 24 11 22 13 6 6

   * - group
     - registers
     - bits
     - enable
     - from, depth
     - today
     - now
   * - input stage
     - ``u_req_pipe.u_input``
     - 2 x 72
     - ``head_load``, ``spare_load``
     - port ``req_valid``, 7 to 8
     - mux
     - 2 gates
   * - stage-1 entries
     - ``u_req_pipe.g_entry[0..1].value``
     - 2 x 76
     - ``advance && write_entry == i``
     - flops, 10
     - 2 gates
     - 2 gates
   * - region fault stage
     - ``u_req_pipe.u_fault``
     - 2 x 8
     - ``head_load``, ``spare_load``
     - flops, 4 to 5
     - mux
     - 2 gates
   * - region read data
     - ``u_req_pipe.rg_rdata``
     - 128
     - ``diag_read``
     - flop, 1
     - gate
     - gate
   * - region init counter
     - ``u_req_pipe.init_busy``, ``.init_address``
     - 9, reset
     - ``init_busy || !rst_n``
     - flop, 3
     - mux
     - gate
   * - bank report buffers
     - ``u_hub.g_report[0..3].u_buffer``
     - 4 x 2 x 5
     - ``head_load``, ``spare_load``
     - bank ports
     - mux
     - mux
   * - slot requests
     - ``u_hub.u_slots.g_slot[0..15].held_request``
     - 16 x 72
     - ``new_valid && new_id == i``
     - flops, 4
     - mux
     - 16 gates
   * - slot translation results
     - ``u_hub.u_slots.g_slot[0..15].held_result`` (``found``, ``stamp``, ``ppn``)
     - 16 x 43
     - ``result_current && result_id == i``
     - flops, 12
     - mux
     - 16 gates
   * - slot state and arrival order
     - ``live``, ``pending``, ``done``, ``missed``, ``generation``,
       ``first_older``
     - 80 + 120, one bit each
     - own
     - flops
     - mux
     - mux
   * - round-robin masks
     - ``u_hub.u_slots.u_miss_choice.after_last``, ``u_wait_choice``
     - 2 x 16, reset
     - ``advance && |request || !rst_n``
     - flops, 8 to 11
     - mux
     - 2 gates
   * - wait entry requests
     - ``u_hub.u_wait.g_entry[0..3].held_request``
     - 4 x 72
     - ``alloc_valid && free_pick[i]``
     - flops, 8
     - mux
     - 4 gates
   * - wait entry answers
     - ``u_hub.u_wait.g_entry[0..3].held_answer`` (``ppn``, ``stamp``)
     - 4 x 42
     - ``response_pop && answered[i]``
     - flops, 9
     - mux
     - 4 gates
   * - wait entry states
     - ``u_hub.u_wait.state``
     - 4 x 3, reset
     - own
     - flops
     - mux
     - mux
   * - translation compare, lookup fields
     - ``u_hub.u_tlb.compare_slot``, ``compare_epoch``, ``compare_guard``
     - 8
     - ``go_lookup``
     - flops, 10
     - mux
     - gate
   * - translation compare, page
     - ``u_hub.u_tlb.compare_page``
     - 28
     - ``go_lookup || go_install_read``
     - flops, 11
     - mux
     - gate
   * - translation compare, owner
     - ``u_hub.u_tlb.compare_pid``, ``compare_key``
     - 20
     - ``go_lookup || go_install_read || go_sweep_read``
     - flops, 12
     - mux
     - gate
   * - translation compare, swept set
     - ``u_hub.u_tlb.compare_set``
     - 8
     - ``go_sweep_read``
     - flops, 10
     - mux
     - gate
   * - translation lookup result
     - ``u_hub.u_tlb.result_slot``, ``result_hit``, ``result_ppn``,
       ``result_epoch``
     - 48
     - ``compare_kind == STAGE_LOOKUP``
     - flops, 2
     - mux
     - gate
   * - translation init counter
     - ``u_hub.u_tlb.init_set``, ``init_done``
     - 9, reset
     - ``go_init || !rst_n``
     - flop, 3
     - mux
     - gate
   * - install request
     - ``u_hub.u_tlb.install_page`` to ``install_stamp``
     - 98
     - ``install_ready && install_valid``
     - flops, 6
     - mux
     - gate
   * - sweep read counter
     - ``u_hub.u_tlb.sweep_set``, ``sweep_reading``
     - 9, reset
     - ``sweep_start || go_sweep_read || !rst_n``
     - flops, 11
     - mux
     - gate
   * - sets read ahead
     - ``u_hub.u_tlb.g_clear[0..1]`` (``clear_set``, ``clear_ways``)
     - 2 x 12
     - ``clear_load[k]``
     - way macros, 12 to 13
     - mux
     - 2 gates
   * - translation diagnostic request
     - ``u_hub.u_tlb.diag_write``, ``diag_way``, ``diag_addr``, ``diag_wdata``
     - 139
     - ``hd_valid``
     - flop, 1
     - mux
     - gate
   * - translation diagnostic read data
     - ``u_hub.u_tlb.hd_rdata``
     - 128
     - ``compare_kind == STAGE_DIAG && !diag_write``
     - flops, 2
     - mux
     - gate
   * - small translation control
     - ``compare_way``, ``install_way``, ``install_state``, ``replace_way``,
       ``sweep_active``, ``diag_pending``
     - 10 bits in groups of 1 and 2
     - own
     - flops
     - mux
     - mux
   * - translation response stage
     - ``u_hub.u_response``
     - 2 x 99
     - ``head_load``, ``spare_load``
     - port ``xlat_rsp_valid``, 8
     - mux
     - 2 gates
   * - miss stage
     - ``u_hub.stage``
     - 120
     - ``wait_miss_take || slot_miss_take``
     - flops, 11
     - mux
     - gate
   * - miss output stage
     - ``u_hub.u_miss``
     - 2 x 120
     - ``head_load``, ``spare_load``
     - port ``miss_ready``, 4 to 5
     - mux
     - 2 gates
   * - translation request stage
     - ``u_hub.u_request``
     - 2 x 58
     - ``head_load``, ``spare_load``
     - port ``xlat_req_ready``, 6 to 7
     - mux
     - 2 gates
   * - translation fault stage
     - ``u_hub.u_fault``
     - 2 x 8
     - ``head_load``, ``spare_load``
     - flops, 7
     - mux
     - 2 gates
   * - invalidation owner
     - ``u_hub.u_epochs.iv_pid``, ``iv_key``
     - 20
     - ``inv_take``
     - port ``inv_valid``, 2
     - mux
     - gate
   * - epoch
     - ``u_hub.u_epochs.epoch``, ``inv_busy``
     - 2 and 1, reset
     - own
     - flops
     - mux
     - mux
   * - fill slots
     - ``u_hub.u_fill.g_slot[0..2].value``
     - 3 x 577
     - ``push && free_slot[i]``
     - port ``fill_valid``, 3
     - 3 gates
     - 3 gates
   * - fill forwarding pointers
     - ``u_hub.u_fill.forward_slot``, ``header_slot``, ``quarter_slot``
     - 27, reset
     - ``forward_load || !rst_n``
     - bank ``fl_ready``, 7
     - mux
     - gate
   * - fill input pointers
     - ``u_hub.u_fill.head_slot``, ``spare_slot`` and their valids
     - 3 and 3, reset
     - own
     - flops
     - mux
     - mux
   * - response merges
     - ``u_rsp_path.g_quarter[0..3].u_merge1``, ``u_merge0``, ``u_west``
     - 4 x 3 x 2 entries of 128 to 138
     - ``head_free``, ``|push``
     - registered readies, port ``rsp_ready``, 2 to 4
     - 24 gates
     - 24 gates
   * - north response stage
     - ``u_rsp_path.g_quarter[0..3].u_north``
     - 4 x 2 x 128 to 136
     - ``head_load``, ``spare_load``
     - bank ``rd_valid``, west ready, 3 to 5
     - mux
     - 8 gates
   * - DIAG_DATA lanes
     - ``u_regs.g_lane[0..7].value``
     - 8 x 32
     - write decode or ``result_lanes[k]``
     - flops, 5
     - 8 gates
     - 8 gates
   * - register read result
     - ``u_regs.bus_rdata``, ``bus_error``
     - 33
     - ``start``
     - flops, 2
     - mux
     - gate
   * - DIAG_ADDR
     - ``u_regs.diag_addr``
     - 14, reset
     - write decode ``|| !rst_n``
     - flops, 4
     - mux
     - gate
   * - diagnostic command fields
     - ``u_regs.u_diag.write_held`` to ``lane_last``
     - 20
     - ``start``
     - flops, 6
     - mux
     - gate
   * - diagnostic lane
     - ``u_regs.u_diag.lane``, ``lane_data``
     - 35
     - ``start || answer``
     - flops, 7
     - mux
     - gate
   * - diagnostic answer data
     - ``u_regs.u_diag.answer_data``
     - 128
     - ``busy && !write_held``
     - flops, 2
     - gate
     - gate
   * - APB held access (``apb_clk``)
     - ``u_apb_slave.bus_write``, ``bus_addr``, ``bus_wdata``
     - 43
     - ``start``
     - port ``apb_psel``, 3
     - mux
     - gate
   * - APB read data (``apb_clk``)
     - ``u_apb_slave.prdata``
     - 32
     - ``state == WAIT_ACK && ack_seen``
     - flops, 2
     - mux
     - gate
   * - small control
     - the valids of every stage, the merges' ``last``, the handshake states of
       ``u_regs``, ``u_regs.u_diag.busy`` and ``u_apb_slave``, the west strip's
       ``fresh_entry`` and ``entry_region``
     - groups of 1 to 3
     - own
     - flops
     - mux
     - mux

The top has 123 gates now, against 39. What stays on a load enable is 337 flops
in groups of at most 5 bits: the slot table's state and arrival-order bits (200),
the report buffers (40), the wait entries' states and the control bits. In the
bank 228 stay, 192 of them the pseudo-LRU rows, and in the final revision's bank
420, with the 384 flops of the LRU rows.

The apb_clk gates shift on chain 8 like the rest of that domain, because their
test enable is ``scan_en`` too. Every gate adds a load to the ``scan_en`` tree: 20
more a bank and 84 more at the top.

Enables that arrive late
------------------------

A gate's enable must settle before the clock edge at the gate, which comes
earlier than the edge at its flops by the subtree behind it. The multiplexer that
the gate replaces had the whole cycle up to the flops. These enables are the ends
of long paths or of ports. Their slack is from static timing of the synthesized
netlists at SS with ideal clocks, with the banks' outputs taken at 550 ps, where
their port budget leaves them. A gate's own insertion delay must still come off
these figures:

- ``u_hub.u_fill.u_forward_gate``, +35 ps (+36 ps in the final revision). The
  enable is ``forward_load``, which waits for ``fl_ready`` from all four banks,
  and a bank's ready arrives with 450 ps of the period left. Before, the same
  ready drove the 27 pointer flops' multiplexers. It now drives one enable pin,
  but that pin wants it sooner.
- ``u_hub.u_tlb.g_clear[0]`` and ``g_clear[1]``, +81 ps and +193 ps (+108 ps and
  +149 ps). A set enters when its read finds a matching way, so the enables hold
  the compare of the way macros' outputs, behind the port choice.
- The translation compare gates (``u_owner_gate`` +194 ps, ``u_page_gate``
  +231 ps, ``u_set_gate`` +243 ps, ``u_lookup_gate`` +272 ps, and +147 ps to
  +286 ps in the final revision) and the sweep read counter (+171 ps). Their
  enables are the port choice, 10 to 12 levels behind the search for the oldest
  pending slot.
- The round-robin gate of the miss choice (+175 ps) and the miss stage
  (+343 ps, +237 ps in the final revision). The enable is the miss decision
  itself, 11 levels, whose recirculating multiplexer was the latest path of the
  top's synthesis before this change. The round-robin gate and the sweep read
  counter are timed worst from the reset term, which leaves its synchronizer
  early but spreads over the whole hub.
- ``u_rsp_path.g_quarter[*].u_north``, +185 ps and more. The enables take
  ``rd_valid`` from ``u_bank3`` and the west stage's registered ready.
- ``u_hub.u_slots.g_slot[*].u_result_gate``, +299 ps. The enable compares the
  result's generation bit, chosen by a 16-way multiplexer, 12 levels.
- In the bank, the lookup buffer's gates, +248 ps (spare) and +391 ps (head), with
  ``head_free`` behind the issue arbiter, 8 and 9 levels. The final revision's
  read data gate comes to +193 ps, the bank's tightest new gate.

The skid's gates on ``rd_ready`` remain the bank's latest enables. With ideal
clocks the first of them misses by 20 ps, and the synthesis estimate, which
allows for the tree, reads +40 ps (+7 ps before this change).

Enables that stay high
----------------------

Some groups were written to load whenever they can, so that a late valid
stays off their enable, and their enable is high while the group is empty. Their
gates remove the hold multiplexer, but save little clock power:

- the bank's lookup buffer (``head_free`` and ``!spare_valid || head_free`` are
  high while it is empty),
- the bank's clear queue (a free entry takes the input in every cycle, and the
  queue is nearly always empty),
- the bank's fill check bits (high whenever the pipeline moves).

Tying these enables to the valids would bring ``lk_valid`` and ``clear_push``,
which arrive late, onto the gates, so we leave them as they are.

Results
-------

Synthesis at SS with the slow Liberty, before and after this change, with the
bank as a black box at the top. Registers behind a gate are flops whose clock
pin is driven from a gate's output (``scripts/cell_report.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 12 18 18

   * - level
     - registers
     - behind a gate
     - gates
     - cells
     - area (um\ :sup:`2`)
   * - bank, base
     - 4,873
     - 3,294 (68%) to 4,562 (94%)
     - 31 to 51
     - 19,121 to 17,982
     - 2,916 to 2,800
   * - bank, final
     - 5,178
     - 3,354 (65%) to 4,668 (90%)
     - 32 to 52
     - 20,753 to 19,368
     - 3,134 to 2,993
   * - top, base
     - 11,514
     - 5,519 (48%) to 10,489 (91%)
     - 39 to 123
     - 38,706 to 31,554
     - 6,068 to 5,402
   * - top, final
     - 11,514
     - 5,519 (48%) to 10,489 (91%)
     - 39 to 123
     - 38,831 to 31,329
     - 6,040 to 5,404

The synthesis estimate still meets the clock at both levels of both revisions,
with 2 ps to spare in the base bank (2 ps before), 1 ps in the final bank (2 ps),
2 ps at the base top (8 ps) and 5 ps at the final top (3 ps). The miss stage's
recirculating multiplexer was the base top's latest path before. The latest
paths are now the response merges' round-robin state behind ``u_bank1``'s
``rd_valid`` and the slot table's round-robin masks.

Checks
------

Synthesis proves each netlist equal to its own RTL. To show that the gating
changed nothing at the ports, the equivalence checker compared the gated bank's
synthesized netlist with the bank's RTL before this change, with ``scan_en``
held low and registers free. Both revisions' banks are equivalent. The same
comparison of the top, whose four banks are boxes, found no answer in two tries
(the second with both resets named, 812 s), so the top rests on the testbench.

We ran the sign-off command's lock, design, bench, coverage and mutant checks
on the top of both revisions and on the bank, after copying the locked files
in, which changed none of them. Every check passed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - configuration
     - lines
     - branches
     - mutants
     - control mutants
     - RTL simulation
     - before
   * - top, base
     - 99.84%
     - 99.62%
     - 27 of 30
     - 18 of 20
     - 30.3 s
     - 100%, 99.66%, 28 of 30, 19 of 20, 15.2 s
   * - top, final
     - 99.85%
     - 99.65%
     - 27 of 30
     - 18 of 20
     - 33.6 s
     -
   * - bank, base
     - 100%
     - 100%
     - 29 of 30
     - 19 of 20
     - 21.5 s
     - 100%, 99.48%, 27 of 30, 18 of 20, 22.6 s

The top's RTL simulation takes twice as long, because the simulator now
evaluates 327 gated clocks (123 at the top and 51 in each bank) against 163. It
stays under the 40 s that the testbench is allowed.

The lines and branch that the top's testbench no longer reaches are the spare
load of ``rac_hop``'s held variant (``rtl/rac_hop.sv``, lines 91 and 92). Only
the hub's report buffers use that variant, and the hub takes every report at once,
so their spare entry never loads. The clear queue's fifth entry, which the bank
never fills, lost its unreached hold branch with its gate.

Survivors at the top, the same in both revisions:

- ``rac_hop.sv:57``, ``push`` stuck at 1 in ``spare_valid || push`` of
  ``u_rsp_path.g_quarter[3].u_north`` (all). The north stage's head then reloads
  whenever it is free, so while ``u_bank3``'s ``rd_valid`` is low it takes the
  bank's idle line. That data reaches ``rsp_data`` only in cycles with
  ``rsp_valid`` low, which the testbench does not compare. This is new.
- ``rac_hop.sv:57``, the same in ``u_hub.u_miss`` (control). The miss port's
  data fields follow the miss stage while ``miss_valid`` is low, and the testbench
  reads them only with ``miss_valid`` high. This is new.
- ``rac_bank_clear_queue.sv:54``, the reset value of the fifth entry's cancel bit
  inverted in ``u_bank2`` (all). The issue rule keeps at most three clears queued,
  so the fifth entry's cancel bit is cleared at the first edge after reset and
  never read, and the proof did not end in its time. The line did not change, but
  the draw reached it because the file's entries did. This is new to the draw.
- ``rac_bank_skid.sv:97``, ``take_valid[1]`` of ``u_bank2.u_reports`` stuck at 0,
  and ``rac_bank.sv``, ``iv_start`` stuck at 1 in the bank's epoch (control), as
  before.

In the bank, both survivors were survivors before: ``u_check.ce`` stuck at 1 and
``!clear_valid`` stuck at 1 in ``sweep_take``. Three survivors of the base bank
are no longer drawn, because their code went into gate enables: ``c_last``
inverted, a bit of ``u_clears.addr`` stuck at 0, and ``dg_valid`` stuck at 1 as
the load condition of the diagnostic request. The third is now the enable of
``u_diag_gate``, where the same fault would most likely survive again, because
the top holds ``dg_*`` steady while a bank works on an access. The bank's better
figures therefore come from the draw and not from a better testbench.
