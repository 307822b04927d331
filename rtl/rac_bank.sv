// One bank partition: 16 KiB in 4 ways of 64 sets, with SEC-DED data and a response skid.
module rac_bank
  import rac_pkg::*;
#(
  parameter int RSP_SKID_LINES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,          // synchronous, from the top's reset tree

  // LOOKUP
  input  logic                        lk_valid,
  output logic                        lk_ready,
  input  logic [ID_BITS-1:0]          lk_id,
  input  logic [47:8]                 lk_va,
  input  logic [PID_BITS-1:0]         lk_pid,
  input  logic [KEY_BITS-1:0]         lk_key,
  input  logic [GROUP_BITS-1:0]       lk_group,
  input  logic [REQTAG_BITS-1:0]      lk_tag,
  input  logic                        lk_region_ok,   // for the lookup taken on the previous edge

  // OUTCOME REPORT
  output logic                        rpt_valid,
  input  logic                        rpt_ready,
  output logic [ID_BITS-1:0]          rpt_id,
  output logic                        rpt_miss,

  // RESPONSE LINE
  output logic                        rd_valid,
  input  logic                        rd_ready,
  output logic [LINE_BITS-1:0]        rd_data,
  output logic [REQTAG_BITS-1:0]      rd_tag,

  // FILL
  input  logic                        fl_valid,
  output logic                        fl_ready,
  input  logic [47:8]                 fl_va,
  input  logic [PID_BITS-1:0]         fl_pid,
  input  logic [KEY_BITS-1:0]         fl_key,
  input  logic [EPOCH_BITS-1:0]       fl_epoch,
  input  logic [LINE_BITS-1:0]        fl_data,

  // INVALIDATION
  input  logic                        iv_start,
  input  logic [PID_BITS-1:0]         iv_pid,
  input  logic [KEY_BITS-1:0]         iv_key,
  input  logic [EPOCH_BITS-1:0]       iv_epoch,       // the epoch after the advance
  output logic                        iv_done,

  // DIAGNOSTIC ACCESS
  input  logic                        dg_valid,
  input  logic                        dg_write,
  input  logic [2:0]                  dg_sel,
  input  logic [7:0]                  dg_addr,
  input  logic [2:0]                  dg_lane,
  input  logic [31:0]                 dg_wdata,
  output logic                        dg_done,
  output logic [31:0]                 dg_rdata,

  // ERROR EVENTS
  output logic                        err_single,
  output logic                        err_double,

  // SCAN
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // OPERATIONS
  typedef enum logic [2:0] {
    OP_LOOKUP,
    OP_FILL,
    OP_SWEEP,
    OP_CLEAR,
    OP_TAG_READ,
    OP_TAG_WRITE,
    OP_DATA_READ,
    OP_DATA_WRITE
  } op_t;

  typedef struct packed {
    logic [ID_BITS-1:0]     id;
    logic [47:8]            va;
    logic [PID_BITS-1:0]    pid;
    logic [KEY_BITS-1:0]    key;
    logic [REQTAG_BITS-1:0] req_tag;
  } lookup_t;

  typedef struct packed {
    logic [47:8]            va;
    logic [PID_BITS-1:0]    pid;
    logic [KEY_BITS-1:0]    key;
    logic [EPOCH_BITS-1:0]  epoch;
  } fill_address_t;

  typedef struct packed {
    fill_address_t          address;
    logic [LINE_BITS-1:0]   data;
  } fill_t;

  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [PID_BITS-1:0]    pid;
    logic [KEY_BITS-1:0]    key;
  } owner_t;

  localparam int CLEAR_DEPTH  = 5;   // one double error and the four lookups behind it
  localparam int REPORT_DEPTH = 2;
  localparam int QUARTER_BITS = LINE_BITS / 4;   // one data macro

  // RESET
  // The reset arrives late in the cycle from the top, so it is registered once
  // more here and its tree in the bank gets a whole cycle.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // Sign-off's gate-level runs of the top start the bank from random values before
  // the reset reaches it, so the checks below hold only once this reset has been seen.
  logic reset_seen = 1'b0;   // read by assertions alone

  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // INIT SWEEP
  logic       init_active;
  logic [5:0] init_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_set    <= '0;
    end else if (init_active) begin
      init_set <= init_set + 6'd1;
      if (init_set == 6'd63)
        init_active <= 1'b0;
    end
  end

  // LOOKUP BUFFER
  logic    lookup_valid;
  logic    lookup_take;
  logic    lookup_region_ok;
  lookup_t lookup;

  rac_bank_lookup_buffer #(
    .WIDTH($bits(lookup_t))
  ) u_lookups (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .open         (!init_active),
    .in_valid     (lk_valid),
    .in_ready     (lk_ready),
    .in_data      ({lk_id, lk_va, lk_pid, lk_key, lk_tag}),
    .in_region_ok (lk_region_ok),
    .out_valid    (lookup_valid),
    .out_take     (lookup_take),
    .out_data     (lookup),
    .out_region_ok(lookup_region_ok)
  );

  // FILL BUFFER
  logic          fill_next_valid;
  logic          fill_next_is_spare;
  logic          fill_take;
  logic          fill_retire;
  fill_t         fill_head;
  fill_t         fill_spare;
  fill_address_t fill_next;

  rac_bank_fill_buffer #(
    .WIDTH($bits(fill_t)),
    .SLICE(QUARTER_BITS)
  ) u_fills (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .open         (!init_active),
    .in_valid     (fl_valid),
    .in_ready     (fl_ready),
    .in_data      ({fl_va, fl_pid, fl_key, fl_epoch, fl_data}),
    .next_valid   (fill_next_valid),
    .next_is_spare(fill_next_is_spare),
    .take         (fill_take),
    .retire       (fill_retire),
    .head_data    (fill_head),
    .spare_data   (fill_spare)
  );

  assign fill_next = fill_next_is_spare ? fill_spare.address : fill_head.address;

  // INVALIDATION SWEEP
  logic                  sweep_pending;
  logic                  sweep_take;
  logic [5:0]            sweep_set;
  logic [PID_BITS-1:0]   sweep_pid;
  logic [KEY_BITS-1:0]   sweep_key;
  logic [EPOCH_BITS-1:0] epoch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_pending <= 1'b0;
      sweep_set     <= '0;
      epoch         <= '0;
    end else if (iv_start) begin
      sweep_pending <= 1'b1;
      sweep_set     <= '0;
      epoch         <= iv_epoch;
    end else if (sweep_take) begin
      sweep_set <= sweep_set + 6'd1;
      if (sweep_set == 6'd63)
        sweep_pending <= 1'b0;
    end
  end

  logic sweep_clk;

  rac_clock_gate u_sweep_gate (
    .clk    (clk),
    .enable (iv_start),
    .scan_en(scan_en),
    .gclk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_pid <= iv_pid;
    sweep_key <= iv_key;
  end

  // DIAGNOSTIC REQUEST
  // The hub sends a word's lanes one access at a time, lane 0 first, and each
  // access reads or writes its own lane of the macro.
  logic        diag_valid;
  logic        diag_issued;
  logic        diag_write;
  logic [2:0]  diag_sel;
  logic [7:0]  diag_addr;
  logic [2:0]  diag_lane;
  logic [31:0] diag_wdata;
  logic [4:0]  diag_macros;    // data 0 to 3, check
  logic        diag_on_tag;
  logic        diag_take;
  logic        diag_tag_done;
  logic        diag_read_done;
  logic        diag_write_done;
  logic        diag_at_e;      // a data or check access in the syndrome stage
  logic        diag_last;      // the access is its command's last lane
  logic [5:0]  held_set;       // the set that the command addresses
  logic        diag_end;       // the access's macro operation ends
  logic [2:0]  last_lane;

  assign diag_on_tag = diag_sel == DIAG_TAG;
  assign diag_end    = diag_tag_done || diag_read_done || diag_write_done;

  always_comb begin
    diag_macros = '0;
    for (int k = 0; k < 5; k++)
      diag_macros[k] = diag_sel == DIAG_DATA0 + 3'(k);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      diag_valid  <= 1'b0;
      diag_issued <= 1'b0;
    end else if (dg_valid) begin
      diag_valid  <= 1'b1;
      diag_issued <= 1'b0;
    end else if (diag_end) begin
      diag_valid <= 1'b0;
    end else if (diag_take) begin
      diag_issued <= 1'b1;
    end
  end

  logic diag_clk;

  rac_clock_gate u_diag_gate (
    .clk    (clk),
    .enable (dg_valid),
    .scan_en(scan_en),
    .gclk   (diag_clk)
  );

  always_comb begin
    if (dg_sel == DIAG_TAG)
      last_lane = 3'd7;
    else if (dg_sel == DIAG_CHECK)
      last_lane = 3'd1;
    else
      last_lane = 3'd3;
  end

  always_ff @(posedge diag_clk) begin
    diag_write <= dg_write;
    diag_sel   <= dg_sel;
    diag_addr  <= dg_addr;
    diag_lane  <= dg_lane;
    diag_wdata <= dg_wdata;
    diag_last  <= dg_lane == last_lane;
    held_set   <= dg_sel == DIAG_TAG ? dg_addr[5:0] : dg_addr[7:2];
  end

  // DOUBLE-ERROR CLEARS
  logic       clear_valid;
  logic       clear_take;
  logic       clear_push;
  logic [7:0] clear_addr;
  owner_t     clear_owner;
  logic       clear_cancel;
  logic       install;
  logic [7:0] install_addr;
  logic       installed;      // a fill was installed at the last edge
  logic [7:0] installed_addr;
  logic [7:0] f_addr;
  owner_t     f_owner;

  // CANCEL
  // A fill installed into a way after a lookup read it holds a newer line, which
  // that lookup's clear must leave in place. The install is registered first, and
  // one cycle later every such lookup or clear is in E, F, the queue or C.
  always_ff @(posedge clk) begin
    if (!reset_n)
      installed <= 1'b0;
    else
      installed <= install;
  end

  logic installed_clk;

  rac_clock_gate u_installed_gate (
    .clk    (clk),
    .enable (install),
    .scan_en(scan_en),
    .gclk   (installed_clk)
  );

  always_ff @(posedge installed_clk)
    installed_addr <= install_addr;

  rac_bank_clear_queue #(
    .DEPTH(CLEAR_DEPTH),
    .WIDTH($bits(owner_t))
  ) u_clears (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (clear_push),
    .in_addr       (f_addr),
    .in_owner      (f_owner),
    .installed     (installed),
    .installed_addr(installed_addr),
    .out_valid     (clear_valid),
    .out_take      (clear_take),
    .out_addr      (clear_addr),
    .out_owner     (clear_owner),
    .out_cancel    (clear_cancel)
  );

  // DIAGNOSTIC HOLD
  // From the edge that takes a command's lane 0 to the end of its last lane's
  // macro operation, lookups, fills, sweep steps and clears of the addressed set
  // wait at issue. Traffic of the set is then ordered wholly before or wholly
  // after the command, so a lookup never meets a word half written and a read
  // never returns lanes of two different words. Traffic of other sets goes on,
  // but lookups keep their order, so a held lookup also holds those behind it.
  logic       set_held;
  logic       lookup_held;
  logic       fill_held;
  logic       sweep_held;
  logic       clear_held;

  always_ff @(posedge clk) begin
    if (!reset_n)
      set_held <= 1'b0;
    else if (dg_valid && dg_lane == 3'd0)
      set_held <= 1'b1;
    else if (diag_end && diag_last)
      set_held <= 1'b0;
  end

  assign lookup_held = set_held && lookup.va[13:8] == held_set;
  assign fill_held   = set_held && fill_next.va[13:8] == held_set;
  assign sweep_held  = set_held && sweep_set == held_set;
  assign clear_held  = set_held && clear_addr[7:2] == held_set;

  // ISSUE ARBITER
  // Lookups go first, but a waiting operation of another kind takes at least
  // every other issue. Lookups wait while clears are queued, which bounds the
  // clear queue to the lookups already past issue. Sweep steps go before fills,
  // so that under traffic the sweep keeps two of every three tag cycles.
  // Operations of a held set wait, and the rest go on in the same order.
  // A diagnostic write of a data or check word writes it back from E in the
  // cycle after its read, so nothing issues as it leaves C, and the data
  // stage is empty in that cycle.
  logic hold;
  logic [3:0] quarter_hold;   // copies of hold, one per quarter
  logic c_valid;
  logic c_fresh;
  logic c_go;
  logic w_valid;
  logic can_issue;
  logic issue;
  logic lookup_ready;
  logic diag_ready;
  logic clear_ready;
  logic sweep_ready;
  logic fill_ready_now;
  logic other_ready;
  logic pick_other;
  logic other_turn;

  assign c_go           = c_valid && c_fresh && !hold;
  assign can_issue      = !init_active && !hold && !w_valid && (!c_valid || c_fresh)
                       && !(c_go && c_op == OP_DATA_WRITE);
  assign lookup_ready   = lookup_valid && !clear_valid && !lookup_held;
  assign clear_ready    = clear_valid && !clear_held;
  assign diag_ready     = diag_valid && !diag_issued;
  assign sweep_ready    = sweep_pending && !sweep_held;
  assign fill_ready_now = fill_next_valid && !fill_held;
  assign other_ready    = clear_ready || diag_ready || sweep_ready || fill_ready_now;
  assign pick_other     = other_ready && (other_turn || !lookup_ready);
  assign issue          = can_issue && (lookup_ready || other_ready);

  assign lookup_take = issue && !pick_other;
  assign clear_take  = issue && pick_other && clear_ready;
  assign diag_take   = issue && pick_other && !clear_ready && diag_ready;
  assign sweep_take  = issue && pick_other && !clear_ready && !diag_ready && sweep_ready;
  assign fill_take   = issue && pick_other && !clear_ready && !diag_ready && !sweep_ready;

  always_ff @(posedge clk) begin
    if (!reset_n)
      other_turn <= 1'b0;
    else if (issue)
      other_turn <= lookup_take && other_ready;
  end

  // OPERATION AT ISSUE
  op_t        i_op;
  logic [5:0] i_set;
  owner_t     i_owner;
  logic [1:0] i_way;

  always_comb begin
    i_op    = OP_LOOKUP;
    i_set   = lookup.va[13:8];
    i_owner = '{tag: lookup.va[47:14], pid: lookup.pid, key: lookup.key};
    i_way   = clear_addr[1:0];
    if (clear_take) begin
      i_op    = OP_CLEAR;
      i_set   = clear_addr[7:2];
      i_owner = clear_owner;
    end else if (diag_take) begin
      i_set = diag_addr[5:0];
      if (diag_on_tag)
        i_op = diag_write ? OP_TAG_WRITE : OP_TAG_READ;
      else
        i_op = diag_write ? OP_DATA_WRITE : OP_DATA_READ;
    end else if (sweep_take) begin
      i_op        = OP_SWEEP;
      i_set       = sweep_set;
      i_owner.pid = sweep_pid;
      i_owner.key = sweep_key;
    end else if (fill_take) begin
      i_op    = OP_FILL;
      i_set   = fill_next.va[13:8];
      i_owner = '{tag: fill_next.va[47:14], pid: fill_next.pid, key: fill_next.key};
    end
  end

  // COMPARE STAGE
  op_t                    c_op;
  logic [5:0]             c_set;
  owner_t                 c_owner;
  logic [1:0]             c_way;        // way of a clear
  logic                   c_cancel;     // clear overtaken by a fill
  logic                   c_cancel_now;
  logic [ID_BITS-1:0]     c_id;
  logic [REQTAG_BITS-1:0] c_req_tag;
  logic                   c_region_ok;
  logic [EPOCH_BITS-1:0]  c_epoch;
  logic                   c_last;       // last step of a sweep
  logic                   c_stale;
  logic                   c_writes;
  logic                   c_to_data;
  logic                   c_lookup_hit;
  logic                   hit;
  logic [1:0]             way;
  logic [1:0]             victim;
  logic [255:0]           tag_rdata;
  logic [255:0]           edited;
  logic [31:0]            lane_word;
  logic [5:0]             w_set;
  logic [255:0]           w_word;
  logic [WAYS-1:0]        w_place;      // way of a fill's entry, one-hot
  owner_t                 w_owner;
  logic                   w_last;
  logic [255:0]           written;
  logic                   compare_clk;
  logic                   write_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
      c_fresh <= 1'b0;
    end else begin
      if (issue)
        c_valid <= 1'b1;
      else if (c_go)
        c_valid <= 1'b0;
      c_fresh <= !init_active && !w_valid;
    end
  end

  rac_clock_gate u_compare_gate (
    .clk    (clk),
    .enable (issue),
    .scan_en(scan_en),
    .gclk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    c_op        <= i_op;
    c_set       <= i_set;
    c_owner     <= i_owner;
    c_way       <= i_way;
    c_id        <= lookup.id;
    c_req_tag   <= lookup.req_tag;
    c_region_ok <= lookup_region_ok;
    c_epoch     <= fill_next.epoch;
    c_last      <= sweep_set == 6'd63;
  end

  assign c_cancel_now = c_cancel || installed && installed_addr == {c_set, c_way};

  always_ff @(posedge clk)
    c_cancel <= issue ? clear_cancel : c_cancel_now;

  rac_bank_plru u_plru (
    .clk   (clk),
    .rst_n (reset_n),
    .set   (c_set),
    .touch (c_lookup_hit && c_go || install),
    .way   (way),
    .victim(victim)
  );

  rac_bank_compare u_compare (
    .read_word   (tag_rdata),
    .written_word(written),
    .forward     (w_valid && w_set == c_set),
    .tag         (c_owner.tag),
    .pid         (c_owner.pid),
    .key         (c_owner.key),
    .sweep       (c_op == OP_SWEEP),
    .clear       (c_op == OP_CLEAR && !c_cancel_now),
    .lane_write  (c_op == OP_TAG_WRITE),
    .clear_way   (c_way),
    .victim      (victim),
    .lane        (diag_lane),
    .lane_data   (diag_wdata),
    .hit         (hit),
    .way         (way),
    .edited      (edited),
    .lane_word   (lane_word)
  );

  assign c_stale      = c_epoch != epoch;
  assign c_lookup_hit = c_op == OP_LOOKUP && c_region_ok && hit;
  assign c_writes     = c_op == OP_FILL && !c_stale || c_op == OP_SWEEP || c_op == OP_CLEAR
                     || c_op == OP_TAG_WRITE;
  assign c_to_data    = c_op == OP_LOOKUP || c_op == OP_FILL || c_op == OP_DATA_READ || c_op == OP_DATA_WRITE;
  assign install      = c_go && c_op == OP_FILL && !c_stale;
  assign install_addr = {c_set, way};

  // FILL CHECK BITS
  // A fill in the compare stage is the spare entry exactly when the data stage
  // holds the head. That select is registered once in every quarter, beside
  // the 128 multiplexers that it drives, as a copy of d_valid && d_fill.
  logic                 d_valid;
  logic                 d_fill;
  logic [3:0]           encode_spare;
  logic [LINE_BITS-1:0] fill_line;
  logic [63:0]          fill_check;

  for (genvar k = 0; k < 4; k++) begin : gen_fill_line
    always_ff @(posedge clk) begin
      if (!reset_n)
        encode_spare[k] <= 1'b0;
      else if (!quarter_hold[k])
        encode_spare[k] <= c_go && c_op == OP_FILL;
    end

    assign fill_line[QUARTER_BITS*k +: QUARTER_BITS] =
      encode_spare[k] ? fill_spare.data[QUARTER_BITS*k +: QUARTER_BITS] : fill_head.data[QUARTER_BITS*k +: QUARTER_BITS];
  end

  for (genvar i = 0; i < 8; i++) begin : gen_encode
    rac_secded_enc u_enc (
      .data (fill_line[64*i +: 64]),
      .check(fill_check[8*i +: 8])
    );
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!reset_n)
      w_valid <= 1'b0;
    else
      w_valid <= c_go && c_writes;
  end

  rac_clock_gate u_write_gate (
    .clk    (clk),
    .enable (c_go && c_writes),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    w_set   <= c_set;
    w_word  <= edited;
    w_place <= {WAYS{c_op == OP_FILL}} & WAYS'(1 << way);
    w_owner <= c_owner;
    w_last  <= c_op == OP_SWEEP && c_last;
  end

  // A fill's entry goes into its way here rather than in C, which keeps the
  // late way choice off the 256-bit word.
  always_comb begin
    written = w_word;
    for (int w = 0; w < WAYS; w++) begin
      if (w_place[w])
        written[64*w +: 64] = {5'd0, 1'b1, 4'd0, w_owner.key, w_owner.pid, w_owner.tag};
    end
  end

  // TAG PORT
  // The init sweep and the reserved write come first. An operation stuck in the
  // compare stage reads its set again whenever the port is free, since the
  // macro output is lost after any cycle without a read.
  logic         tag_ce;
  logic         tag_we;
  logic [5:0]   tag_addr;
  logic [255:0] tag_wdata;

  always_comb begin
    tag_ce    = 1'b1;
    tag_we    = 1'b0;
    tag_addr  = i_set;
    tag_wdata = written & {256{!init_active}};
    if (init_active) begin
      tag_we   = 1'b1;
      tag_addr = init_set;
    end else if (w_valid) begin
      tag_we   = 1'b1;
      tag_addr = w_set;
    end else if (c_valid && !c_go) begin
      tag_addr = c_set;
    end else if (!issue) begin
      tag_ce = 1'b0;
    end
  end

  rac_sram_64x256 u_tag (
    .clk  (clk),
    .ce   (tag_ce),
    .we   (tag_we),
    .addr (tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  // DATA STAGE
  logic                   d_lookup;
  logic                   d_hit;
  logic                   d_miss;
  logic [ID_BITS-1:0]     d_id;
  logic [REQTAG_BITS-1:0] d_req_tag;
  owner_t                 d_owner;
  logic [7:0]             d_addr;
  logic [4:0]             d_ce;
  logic [63:0]            d_check;
  logic                   data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      d_valid <= 1'b0;
    else if (!hold)
      d_valid <= c_go && c_to_data;
  end

  rac_clock_gate u_data_gate (
    .clk    (clk),
    .enable (c_go && c_to_data),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    d_lookup  <= c_op == OP_LOOKUP;
    d_fill    <= c_op == OP_FILL;
    d_hit     <= c_lookup_hit;
    d_miss    <= c_op == OP_LOOKUP && c_region_ok && !hit;
    d_id      <= c_id;
    d_req_tag <= c_req_tag;
    d_owner   <= c_owner;
    if (c_op == OP_LOOKUP || c_op == OP_FILL) begin
      d_addr <= {c_set, way};
      d_ce   <= {5{c_lookup_hit || c_op == OP_FILL && !c_stale}};
    end else begin
      d_addr <= diag_addr;
      d_ce   <= diag_macros;
    end
  end

  assign fill_retire = !hold && d_valid && d_fill;

  // Only a fill in D uses the check bits, so they load at every edge that
  // moves the pipeline, which keeps the late compare-stage enable off them.
  // The bits of each quarter follow that quarter's copy of the stall.
  for (genvar k = 0; k < 4; k++) begin : gen_check_bits
    logic        check_clk;
    logic [15:0] bits;

    rac_clock_gate u_gate (
      .clk    (clk),
      .enable (!quarter_hold[k]),
      .scan_en(scan_en),
      .gclk   (check_clk)
    );

    always_ff @(posedge check_clk)
      bits <= fill_check[16*k +: 16];

    assign d_check[16*k +: 16] = bits;
  end

  // SYNDROME STAGE
  logic                   e_valid;
  logic                   e_lookup;
  logic                   e_hit;
  logic                   e_miss;
  logic                   e_cancel;     // a fill went into the way after this read
  logic                   e_cancel_now;
  logic [ID_BITS-1:0]     e_id;
  logic [REQTAG_BITS-1:0] e_req_tag;
  owner_t                 e_owner;
  logic [7:0]             e_addr;
  logic [4:0]             e_ce;
  logic                   syndrome_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      e_valid <= 1'b0;
    else if (!hold)
      e_valid <= d_valid && !d_fill;
  end

  rac_clock_gate u_syndrome_gate (
    .clk    (clk),
    .enable (!hold && d_valid && !d_fill),
    .scan_en(scan_en),
    .gclk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    e_lookup  <= d_lookup;
    e_hit     <= d_hit;
    e_miss    <= d_miss;
    e_id      <= d_id;
    e_req_tag <= d_req_tag;
    e_owner   <= d_owner;
    e_addr    <= d_addr;
    e_ce      <= d_ce;
  end

  assign e_cancel_now = e_cancel || installed && installed_addr == e_addr;

  always_ff @(posedge clk)
    e_cancel <= !hold && d_valid ? 1'b0 : e_cancel_now;

  // DATA PORT
  // Under the stall the syndrome stage reads its line again, so that its data
  // is there in the cycle it moves on. A diagnostic write puts its word back
  // from the syndrome stage, raw and with one lane replaced, in the cycle
  // after its read. The data stage is empty then and still holds the same
  // address, so the address needs no third choice. Otherwise the data stage
  // uses the port.
  logic                 e_write;
  logic [4:0]           e_rmw;          // a copy for each data macro and the check macro
  logic [7:0]           data_addr;
  logic [4:0]           data_ce;
  logic                 data_we;
  logic [LINE_BITS-1:0] line_rdata;
  logic [63:0]          check_rdata;
  logic [LINE_BITS-1:0] line_wdata;
  logic [63:0]          check_wdata;
  logic [63:0]          check_edited;

  assign diag_at_e = e_valid && !e_lookup;
  assign e_write   = !hold && diag_at_e && diag_write;

  // E holds a diagnostic write. The select of the write data is registered
  // beside each macro, since it chooses 128 bits there.
  always_ff @(posedge clk) begin
    if (!reset_n)
      e_rmw <= '0;
    else if (!hold)
      e_rmw <= {5{d_valid && !d_fill && !d_lookup && diag_write}};
  end

  assign data_addr = hold ? e_addr : d_addr;
  assign data_ce   = hold ? e_ce & {5{e_valid}} : d_ce & {5{d_valid}} | e_ce & {5{e_write}};
  assign data_we   = e_write || !hold && d_valid && d_fill;

  // QUARTERS
  // Each data macro has its own slice of the diagnostic logic, with its own
  // register of the lane that an access picks. The request registers are
  // steady for at least three cycles before the access reaches E, so that
  // copy may follow them a cycle late. The lane that a read picks is kept as
  // a wire of each quarter, because synthesis would otherwise share that
  // logic between the quarters and send 128 bits of every quarter across the
  // bank.
  logic [4:0][31:0] lane_read;

  for (genvar k = 0; k < 4; k++) begin : gen_quarter
    logic [3:0]              lane_pick;
    (* keep *) logic [31:0]  lane;
    logic [QUARTER_BITS-1:0] word;

    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++)
        lane_pick[l] <= diag_macros[k] && !diag_lane[2] && diag_lane[1:0] == 2'(l);
    end

    always_comb begin
      word = line_rdata[QUARTER_BITS*k +: QUARTER_BITS];
      lane = '0;
      for (int l = 0; l < 4; l++) begin
        if (lane_pick[l]) begin
          word[32*l +: 32] = diag_wdata;
          lane             = line_rdata[QUARTER_BITS*k + 32*l +: 32];
        end
      end
    end

    assign lane_read[k] = lane;
    assign line_wdata[QUARTER_BITS*k +: QUARTER_BITS] =
      e_rmw[k] ? word : fill_head.data[QUARTER_BITS*k +: QUARTER_BITS];

    picked_lane : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      reset_seen && diag_at_e |-> lane_pick == ({4{diag_macros[k] && !diag_lane[2]}} & 4'(1 << diag_lane[1:0])));
  end

  // A lane beyond the 64-bit check word reads 0 and writes nothing.
  logic [1:0]  check_pick;
  logic [31:0] check_lane;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++)
      check_pick[l] <= diag_macros[4] && !diag_lane[2] && diag_lane[1:0] == 2'(l);
  end

  always_comb begin
    check_edited = check_rdata;
    check_lane   = '0;
    for (int l = 0; l < 2; l++) begin
      if (check_pick[l]) begin
        check_edited[32*l +: 32] = diag_wdata;
        check_lane               = check_rdata[32*l +: 32];
      end
    end
  end

  assign lane_read[4] = check_lane;
  assign check_wdata = e_rmw[4] ? check_edited : d_check;

  rac_sram_256x128 u_data0 (
    .clk  (clk),
    .ce   (data_ce[0]),
    .we   (data_we),
    .addr (data_addr),
    .wdata(line_wdata[127:0]),
    .rdata(line_rdata[127:0])
  );

  rac_sram_256x128 u_data1 (
    .clk  (clk),
    .ce   (data_ce[1]),
    .we   (data_we),
    .addr (data_addr),
    .wdata(line_wdata[255:128]),
    .rdata(line_rdata[255:128])
  );

  rac_sram_256x128 u_data2 (
    .clk  (clk),
    .ce   (data_ce[2]),
    .we   (data_we),
    .addr (data_addr),
    .wdata(line_wdata[383:256]),
    .rdata(line_rdata[383:256])
  );

  rac_sram_256x128 u_data3 (
    .clk  (clk),
    .ce   (data_ce[3]),
    .we   (data_we),
    .addr (data_addr),
    .wdata(line_wdata[511:384]),
    .rdata(line_rdata[511:384])
  );

  rac_sram_256x64 u_check (
    .clk  (clk),
    .ce   (data_ce[4]),
    .we   (data_we),
    .addr (data_addr),
    .wdata(check_wdata),
    .rdata(check_rdata)
  );

  // CORRECTION STAGE
  logic                   f_valid;
  logic                   f_hit;
  logic                   f_miss;
  logic                   f_cancel;
  logic                   f_cancel_now;
  logic [ID_BITS-1:0]     f_id;
  logic [REQTAG_BITS-1:0] f_req_tag;
  logic [3:0]             f_clk;        // one gate per quarter
  logic                   correct_clk;
  logic [LINE_BITS-1:0]   corrected;
  logic [7:0]             single;
  logic [7:0]             double;
  logic                   any_single;
  logic                   any_double;

  always_ff @(posedge clk) begin
    if (!reset_n)
      f_valid <= 1'b0;
    else if (!hold)
      f_valid <= e_valid && e_lookup;
  end

  rac_clock_gate u_correct_gate (
    .clk    (clk),
    .enable (!hold && e_valid && e_lookup),
    .scan_en(scan_en),
    .gclk   (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    f_hit     <= e_hit;
    f_miss    <= e_miss;
    f_id      <= e_id;
    f_req_tag <= e_req_tag;
    f_owner   <= e_owner;
    f_addr    <= e_addr;
  end

  for (genvar k = 0; k < 4; k++) begin : gen_line_gate
    rac_clock_gate u_gate (
      .clk    (clk),
      .enable (!quarter_hold[k] && e_valid && e_hit),
      .scan_en(scan_en),
      .gclk   (f_clk[k])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : gen_decode
    rac_secded_dec u_dec (
      .clk      (f_clk[i / 2]),
      .data     (line_rdata[64*i +: 64]),
      .check    (check_rdata[8*i +: 8]),
      .corrected(corrected[64*i +: 64]),
      .single   (single[i]),
      .double   (double[i])
    );
  end

  assign any_single   = |single;
  assign any_double   = |double;
  assign f_cancel_now = f_cancel || installed && installed_addr == f_addr;
  assign clear_push   = !hold && f_valid && f_hit && any_double && !f_cancel_now;

  always_ff @(posedge clk)
    f_cancel <= !hold && e_valid ? e_cancel_now : f_cancel_now;

  // RESPONSE SKID AND REPORTS
  logic skid_full_next;
  logic report_full_next;

  // A line is written into the skid on a hit and kept there only without a
  // double error, which is known late in the cycle.
  rac_bank_skid #(
    .DEPTH(RSP_SKID_LINES),
    .WIDTH(LINE_BITS + REQTAG_BITS),
    .SLICE(QUARTER_BITS)
  ) u_skid (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .in_write (!hold && f_valid && f_hit),
    .in_valid (!hold && f_valid && f_hit && !any_double),
    .in_data  ({f_req_tag, corrected}),
    .full_next(skid_full_next),
    .out_valid(rd_valid),
    .out_ready(rd_ready),
    .out_data ({rd_tag, rd_data})
  );

  rac_bank_skid #(
    .DEPTH(REPORT_DEPTH),
    .WIDTH(ID_BITS + 1)
  ) u_reports (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .in_write (!hold && f_valid),
    .in_valid (!hold && f_valid),
    .in_data  ({f_id, f_miss || f_hit && any_double}),
    .full_next(report_full_next),
    .out_valid(rpt_valid),
    .out_ready(rpt_ready),
    .out_data ({rpt_id, rpt_miss})
  );

  // STALL
  // Every stage holds on the stall, so only the correction stage can still push
  // after it rises. The stall rises when the skid will be full and a line will
  // wait in the correction stage, or the same for reports.
  logic f_line_next;
  logic f_report_next;

  assign f_line_next   = hold ? f_valid && f_hit : e_valid && e_lookup && e_hit;
  assign f_report_next = hold ? f_valid : e_valid && e_lookup;

  // Each quarter has its own copy of the stall for the registers beside its
  // data macro, which keeps the stall's own fan-out in the middle of the bank.
  logic hold_next;

  assign hold_next = skid_full_next && f_line_next || report_full_next && f_report_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold         <= 1'b0;
      quarter_hold <= '0;
    end else begin
      hold         <= hold_next;
      quarter_hold <= {4{hold_next}};
    end
  end

  // EVENTS AND DIAGNOSTIC RESULTS
  assign diag_tag_done   = c_go && (c_op == OP_TAG_READ || c_op == OP_TAG_WRITE);
  assign diag_read_done  = !hold && diag_at_e && !diag_write;
  assign diag_write_done = e_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      iv_done    <= 1'b0;
      dg_done    <= 1'b0;
      err_single <= 1'b0;
      err_double <= 1'b0;
    end else begin
      iv_done    <= w_valid && w_last;
      dg_done    <= diag_tag_done || diag_read_done || diag_write_done;
      err_single <= !hold && f_valid && f_hit && any_single && !any_double;
      err_double <= !hold && f_valid && f_hit && any_double;
    end
  end

  logic rdata_clk;

  rac_clock_gate u_rdata_gate (
    .clk    (clk),
    .enable (diag_tag_done || diag_read_done),
    .scan_en(scan_en),
    .gclk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (diag_tag_done)
      dg_rdata <= lane_word;
    else
      dg_rdata <= lane_read[0] | lane_read[1] | lane_read[2] | lane_read[3] | lane_read[4];
  end

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

  // CHECKS
  one_invalidation : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen && iv_start |-> !sweep_pending);
  one_diagnostic   : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen && dg_valid |-> !diag_valid);
  free_write_slot  : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen && e_write |-> !d_valid && d_addr == e_addr);
  spare_select     : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> encode_spare == {4{d_valid && d_fill}});
  stall_copies     : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> quarter_hold == {4{hold}});
  write_select     : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> e_rmw == {5{diag_at_e && diag_write}});

  // Away from an invalidation's start, the epoch differs from the hub's only after
  // the hub has been reset and before the reset reaches this bank.
  epoch_in_step    : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
                                      reset_seen && !iv_start && epoch != iv_epoch |=> !rst_n);

endmodule
