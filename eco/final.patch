diff -ruN a/rtl/rac_bank.sv b/rtl/rac_bank.sv
--- a/rtl/rac_bank.sv	2026-12-22 19:31:57.292843870 +0000
+++ b/rtl/rac_bank.sv	2026-12-22 19:32:01.170015105 +0000
@@ -83,6 +83,7 @@
     logic [47:8]            va;
     logic [PID_BITS-1:0]    pid;
     logic [KEY_BITS-1:0]    key;
+    logic [GROUP_BITS-1:0]  group;
     logic [REQTAG_BITS-1:0] req_tag;
   } lookup_t;
 
@@ -107,6 +108,7 @@
   localparam int CLEAR_DEPTH  = 5;   // one double error and the four lookups behind it
   localparam int REPORT_DEPTH = 2;
   localparam int QUARTER_BITS = LINE_BITS / 4;   // one data macro
+  localparam int MARK_LSB     = 54;              // group marks of a way in the tag word
 
   // RESET
   // The reset arrives late in the cycle from the top, so it is registered once
@@ -155,7 +157,7 @@
     .open         (!init_active),
     .in_valid     (lk_valid),
     .in_ready     (lk_ready),
-    .in_data      ({lk_id, lk_va, lk_pid, lk_key, lk_tag}),
+    .in_data      ({lk_id, lk_va, lk_pid, lk_key, lk_group, lk_tag}),
     .in_region_ok (lk_region_ok),
     .out_valid    (lookup_valid),
     .out_take     (lookup_take),
@@ -243,6 +245,7 @@
   logic [31:0] diag_wdata;
   logic [4:0]  diag_macros;    // data 0 to 3, check
   logic        diag_on_tag;
+  logic        diag_on_state;  // replacement state, read only
   logic        diag_take;
   logic        diag_tag_done;
   logic        diag_read_done;
@@ -253,7 +256,8 @@
   logic        diag_end;       // the access's macro operation ends
   logic [2:0]  last_lane;
 
-  assign diag_on_tag = diag_sel == DIAG_TAG;
+  assign diag_on_tag   = diag_sel == DIAG_TAG;
+  assign diag_on_state = diag_sel == DIAG_STATE;
   assign diag_end    = diag_tag_done || diag_read_done || diag_write_done;
 
   always_comb begin
@@ -288,7 +292,7 @@
   always_comb begin
     if (dg_sel == DIAG_TAG)
       last_lane = 3'd7;
-    else if (dg_sel == DIAG_CHECK)
+    else if (dg_sel == DIAG_CHECK || dg_sel == DIAG_STATE)
       last_lane = 3'd1;
     else
       last_lane = 3'd3;
@@ -301,7 +305,7 @@
     diag_lane  <= dg_lane;
     diag_wdata <= dg_wdata;
     diag_last  <= dg_lane == last_lane;
-    held_set   <= dg_sel == DIAG_TAG ? dg_addr[5:0] : dg_addr[7:2];
+    held_set   <= dg_sel == DIAG_TAG || dg_sel == DIAG_STATE ? dg_addr[5:0] : dg_addr[7:2];
   end
 
   // DOUBLE-ERROR CLEARS
@@ -455,7 +459,7 @@
       i_owner = clear_owner;
     end else if (diag_take) begin
       i_set = diag_addr[5:0];
-      if (diag_on_tag)
+      if (diag_on_tag || diag_on_state)
         i_op = diag_write ? OP_TAG_WRITE : OP_TAG_READ;
       else
         i_op = diag_write ? OP_DATA_WRITE : OP_DATA_READ;
@@ -480,6 +484,8 @@
   logic                   c_cancel_now;
   logic [ID_BITS-1:0]     c_id;
   logic [REQTAG_BITS-1:0] c_req_tag;
+  logic [GROUP_BITS-1:0]  c_group;
+  logic [3:0]             c_group_hot;
   logic                   c_region_ok;
   logic [EPOCH_BITS-1:0]  c_epoch;
   logic                   c_last;       // last step of a sweep
@@ -487,15 +493,28 @@
   logic                   c_writes;
   logic                   c_to_data;
   logic                   c_lookup_hit;
+  logic                   c_counted;
   logic                   hit;
   logic [1:0]             way;
-  logic [1:0]             victim;
+  logic [WAYS-1:0]        mark;
+  logic [WAYS-1:0]        spare;
+  logic [3:0]             spared_groups;
+  logic [5:0]             order;
+  logic [WAYS-1:0]        oldest;
+  logic [WAYS-1:0]        second;
+  logic [WAYS-1:0]        third;
+  logic [3:0]             dominant;
+  logic [3:0][4:0]        group_count;
   logic [255:0]           tag_rdata;
   logic [255:0]           edited;
   logic [31:0]            lane_word;
   logic [5:0]             w_set;
   logic [255:0]           w_word;
   logic [WAYS-1:0]        w_place;      // way of a fill's entry, one-hot
+  logic [WAYS-1:0]        w_mark;       // way of a mark write, one-hot
+  logic [3:0]             w_group;      // its group, one-hot
+  logic [WAYS-1:0]        w_spare;      // the LRU way that a fill passed over
+  logic [3:0]             w_spared_groups;
   owner_t                 w_owner;
   logic                   w_last;
   logic [255:0]           written;
@@ -529,6 +548,7 @@
     c_way       <= i_way;
     c_id        <= lookup.id;
     c_req_tag   <= lookup.req_tag;
+    c_group     <= lookup.group;
     c_region_ok <= lookup_region_ok;
     c_epoch     <= fill_next.epoch;
     c_last      <= sweep_set == 6'd63;
@@ -539,33 +559,66 @@
   always_ff @(posedge clk)
     c_cancel <= issue ? clear_cancel : c_cancel_now;
 
-  rac_bank_plru u_plru (
-    .clk   (clk),
-    .rst_n (reset_n),
-    .set   (c_set),
-    .touch (c_lookup_hit && c_go || install),
-    .way   (way),
-    .victim(victim)
+  // REPLACEMENT STATE
+  // Only a fill and a state read use a row, so the row is read for the waiting
+  // one of them, whose set comes from flops. The arbiter never takes a fill
+  // while a state read waits.
+  logic [5:0] row_set;
+
+  assign row_set     = diag_ready && diag_on_state ? diag_addr[5:0] : fill_next.va[13:8];
+  assign c_group_hot = 4'(1) << c_group;
+  assign c_counted   = c_go && c_op == OP_LOOKUP && c_region_ok;
+
+  rac_bank_lru u_lru (
+    .clk      (clk),
+    .rst_n    (reset_n),
+    .issue    (issue),
+    .issue_set(row_set),
+    .set      (c_set),
+    .touch    (c_lookup_hit && c_go || install),
+    .way      (way),
+    .order    (order),
+    .oldest   (oldest),
+    .second   (second),
+    .third    (third)
+  );
+
+  rac_bank_history u_history (
+    .clk        (clk),
+    .rst_n      (reset_n),
+    .scan_en    (scan_en),
+    .count      (c_counted),
+    .group      (c_group),
+    .dominant   (dominant),
+    .group_count(group_count)
   );
 
   rac_bank_compare u_compare (
-    .read_word   (tag_rdata),
-    .written_word(written),
-    .forward     (w_valid && w_set == c_set),
-    .tag         (c_owner.tag),
-    .pid         (c_owner.pid),
-    .key         (c_owner.key),
-    .sweep       (c_op == OP_SWEEP),
-    .clear       (c_op == OP_CLEAR && !c_cancel_now),
-    .lane_write  (c_op == OP_TAG_WRITE),
-    .clear_way   (c_way),
-    .victim      (victim),
-    .lane        (diag_lane),
-    .lane_data   (diag_wdata),
-    .hit         (hit),
-    .way         (way),
-    .edited      (edited),
-    .lane_word   (lane_word)
+    .read_word    (tag_rdata),
+    .written_word (written),
+    .forward      (w_valid && w_set == c_set),
+    .tag          (c_owner.tag),
+    .pid          (c_owner.pid),
+    .key          (c_owner.key),
+    .sweep        (c_op == OP_SWEEP),
+    .clear        (c_op == OP_CLEAR && !c_cancel_now),
+    .lane_write   (c_op == OP_TAG_WRITE),
+    .clear_way    (c_way),
+    .oldest       (oldest),
+    .second       (second),
+    .third        (third),
+    .dominant     (dominant),
+    .lookup       (c_op == OP_LOOKUP && c_region_ok),
+    .group        (c_group_hot),
+    .lane         (diag_lane),
+    .lane_data    (diag_wdata),
+    .hit          (hit),
+    .way          (way),
+    .mark         (mark),
+    .spare        (spare),
+    .spared_groups(spared_groups),
+    .edited       (edited),
+    .lane_word    (lane_word)
   );
 
   assign c_stale      = c_epoch != epoch;
@@ -606,33 +659,45 @@
   end
 
   // WRITE STAGE
+  // A hit whose way lacks its group's mark writes the mark in the cycle after
+  // its compare, in the slot that a write-type operation would have reserved,
+  // so nothing issues then. The word register loads at every operation that
+  // leaves C, which keeps the late hit and mark decisions off its gate.
   always_ff @(posedge clk) begin
     if (!reset_n)
       w_valid <= 1'b0;
     else
-      w_valid <= c_go && c_writes;
+      w_valid <= c_go && (c_writes || |mark);
   end
 
   rac_clock_gate u_write_gate (
     .clk    (clk),
-    .enable (c_go && c_writes),
+    .enable (c_go),
     .scan_en(scan_en),
     .gclk   (write_clk)
   );
 
   always_ff @(posedge write_clk) begin
-    w_set   <= c_set;
-    w_word  <= edited;
-    w_place <= {WAYS{c_op == OP_FILL}} & WAYS'(1 << way);
-    w_owner <= c_owner;
-    w_last  <= c_op == OP_SWEEP && c_last;
+    w_set           <= c_set;
+    w_word          <= edited;
+    w_place         <= {WAYS{c_op == OP_FILL}} & WAYS'(1 << way);
+    w_mark          <= mark;
+    w_group         <= c_group_hot;
+    w_spare         <= {WAYS{c_op == OP_FILL}} & spare;
+    w_spared_groups <= spared_groups;
+    w_owner         <= c_owner;
+    w_last          <= c_op == OP_SWEEP && c_last;
   end
 
-  // A fill's entry goes into its way here rather than in C, which keeps the
-  // late way choice off the 256-bit word.
+  // A fill's entry, a mark and the clear of a spared way go into the word here
+  // rather than in C, which keeps the late way choice off the 256-bit word.
   always_comb begin
     written = w_word;
     for (int w = 0; w < WAYS; w++) begin
+      if (w_mark[w])
+        written[64*w + MARK_LSB +: 4] = w_word[64*w + MARK_LSB +: 4] | w_group;
+      if (w_spare[w])
+        written[64*w + MARK_LSB +: 4] = w_word[64*w + MARK_LSB +: 4] & ~w_spared_groups;
       if (w_place[w])
         written[64*w +: 64] = {5'd0, 1'b1, 4'd0, w_owner.key, w_owner.pid, w_owner.tag};
     end
@@ -1075,7 +1140,18 @@
     end
   end
 
-  logic rdata_clk;
+  logic [31:0] state_lane;
+  logic        rdata_clk;
+
+  always_comb begin
+    state_lane = '0;
+    if (diag_lane == 3'd0)
+      state_lane = 32'(order);
+    else if (diag_lane == 3'd1) begin
+      for (int g = 0; g < 4; g++)
+        state_lane[8*g +: 5] = group_count[g];
+    end
+  end
 
   rac_clock_gate u_rdata_gate (
     .clk    (clk),
@@ -1086,7 +1162,7 @@
 
   always_ff @(posedge rdata_clk) begin
     if (diag_tag_done)
-      dg_rdata <= lane_word;
+      dg_rdata <= diag_on_state ? state_lane : lane_word;
     else
       dg_rdata <= lane_read[0] | lane_read[1] | lane_read[2] | lane_read[3] | lane_read[4];
   end
@@ -1102,6 +1178,8 @@
   spare_select     : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> encode_spare == {4{d_valid && d_fill}});
   stall_copies     : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> quarter_hold == {4{hold}});
   write_select     : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> e_rmw == {5{diag_at_e && diag_write}});
+  row_in_compare   : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+    reset_seen && c_valid && (c_op == OP_FILL || c_op == OP_TAG_READ && diag_on_state) |-> order == u_lru.current);
 
   // Away from an invalidation's start, the epoch differs from the hub's only after
   // the hub has been reset and before the reset reaches this bank.
diff -ruN a/rtl/rac_bank_compare.sv b/rtl/rac_bank_compare.sv
--- a/rtl/rac_bank_compare.sv	2026-12-22 19:31:57.293046259 +0000
+++ b/rtl/rac_bank_compare.sv	2026-12-22 19:31:57.303321322 +0000
@@ -12,27 +12,45 @@
   input  logic                  clear,
   input  logic                  lane_write,
   input  logic [1:0]            clear_way,
-  input  logic [1:0]            victim,
+  input  logic [WAYS-1:0]       oldest,         // LRU ranks, one-hot
+  input  logic [WAYS-1:0]       second,
+  input  logic [WAYS-1:0]       third,
+  input  logic [3:0]            dominant,
+  input  logic                  lookup,         // a lookup with its region result high
+  input  logic [3:0]            group,          // one-hot
   input  logic [2:0]            lane,
   input  logic [31:0]           lane_data,
   output logic                  hit,
   output logic [1:0]            way,
-  output logic [255:0]          edited,         // a fill's entry is placed in the write stage
+  output logic [WAYS-1:0]       mark,           // the hit way lacks the group's mark
+  output logic [WAYS-1:0]       spare,          // the LRU way, when a fill passes it over
+  output logic [3:0]            spared_groups,
+  output logic [255:0]          edited,         // a fill's entry and a mark are placed in the write stage
   output logic [31:0]           lane_word
 );
 
   // TAG WORD FIELDS
   localparam int PID_LSB   = 34;
   localparam int KEY_LSB   = 46;
+  localparam int MARK_LSB  = 54;
   localparam int VALID_BIT = 58;
 
-  logic [255:0]    word;
-  logic [WAYS-1:0] valid;
-  logic [WAYS-1:0] owner;
-  logic [WAYS-1:0] match;
-  logic [WAYS-1:0] kill;
-  logic [1:0]      hit_way;
-  logic [1:0]      free_way;
+  logic [255:0]         word;
+  logic [WAYS-1:0]      valid;
+  logic [WAYS-1:0]      owner;
+  logic [WAYS-1:0]      match;
+  logic [WAYS-1:0]      kill;
+  logic [1:0]           hit_way;
+  logic [1:0]           free_way;
+  logic [1:0]           victim;
+  logic [WAYS-1:0][3:0] marks;
+  logic [3:0]           oldest_marks;
+  logic [3:0]           second_marks;
+  logic [3:0]           third_marks;
+  logic [3:0]           kept;            // dominant groups that marked the LRU way
+  logic                 take_second;
+  logic                 take_third;
+  logic [WAYS-1:0]      choice;
 
   assign word = forward ? written_word : read_word;
 
@@ -43,12 +61,39 @@
       owner[w] = valid[w] && word[64*w + PID_LSB +: PID_BITS] == pid
                           && word[64*w + KEY_LSB +: KEY_BITS] == key;
       match[w] = owner[w] && word[64*w +: TAG_BITS] == tag;
+      marks[w] = word[64*w + MARK_LSB +: 4];
     end
   end
 
+  // VICTIM
+  // The LRU way is kept for the dominant groups that marked it, and the next
+  // way that none of them marked goes instead. The most recent way never goes.
+  always_comb begin
+    oldest_marks = '0;
+    second_marks = '0;
+    third_marks  = '0;
+    for (int w = 0; w < WAYS; w++) begin
+      oldest_marks = oldest_marks | marks[w] & {4{oldest[w]}};
+      second_marks = second_marks | marks[w] & {4{second[w]}};
+      third_marks  = third_marks | marks[w] & {4{third[w]}};
+    end
+  end
+
+  assign kept        = dominant & oldest_marks;
+  assign take_second = |kept && !(|(kept & second_marks));
+  assign take_third  = |kept && |(kept & second_marks) && !(|(kept & third_marks));
+  assign choice      = take_second ? second : take_third ? third : oldest;
+  assign victim      = {choice[2] || choice[3], choice[1] || choice[3]};
+
+  // MARK TEST
+  always_comb begin
+    for (int w = 0; w < WAYS; w++)
+      mark[w] = lookup && match[w] && !(|(marks[w] & group));
+  end
+
   // WAY CHOICE
   // The line's own way first, so that a line is never held twice, then the
-  // lowest free way, then the pseudo-LRU victim.
+  // lowest free way, then the victim.
   assign hit     = |match;
   assign hit_way = {match[2] || match[3], match[1] || match[3]};
 
@@ -65,6 +110,9 @@
 
   assign way = hit ? hit_way : !(&valid) ? free_way : victim;
 
+  assign spare         = {WAYS{!hit && &valid && (take_second || take_third)}} & oldest;
+  assign spared_groups = kept;
+
   // EDITED WORD
   always_comb begin
     edited = word;
@@ -74,8 +122,10 @@
     end
     for (int w = 0; w < WAYS; w++) begin
       kill[w] = sweep && owner[w] || clear && match[w] && clear_way == 2'(w);
-      if (kill[w])
+      if (kill[w]) begin
         edited[64*w + VALID_BIT] = 1'b0;
+        edited[64*w + MARK_LSB +: 4] = 4'd0;
+      end
     end
   end
 
diff -ruN a/rtl/rac_bank_history.sv b/rtl/rac_bank_history.sv
--- a/rtl/rac_bank_history.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rac_bank_history.sv	2026-12-22 19:31:57.303455332 +0000
@@ -0,0 +1,66 @@
+// Requester groups of the bank's last 20 counted lookups, with a count and a dominance flag per group.
+module rac_bank_history
+  import rac_pkg::*;
+(
+  input  logic                    clk,
+  input  logic                    rst_n,
+  input  logic                    scan_en,
+  input  logic                    count,          // a counted lookup leaves the compare stage
+  input  logic [GROUP_BITS-1:0]   group,
+  output logic [3:0]              dominant,       // at least 10 of the counted lookups
+  output logic [3:0][4:0]         group_count
+);
+
+  localparam int DEPTH     = 20;
+  localparam int THRESHOLD = 10;
+
+  logic [DEPTH-1:0]                 valid;
+  logic [DEPTH-1:0][GROUP_BITS-1:0] groups;
+  logic                             history_clk;
+  logic [3:0][4:0]                  count_next;
+
+  // ENTRIES
+  // The entries, counts and flags load together behind one gate, which reset
+  // opens too.
+  rac_clock_gate u_gate (
+    .clk    (clk),
+    .enable (count || !rst_n),
+    .scan_en(scan_en),
+    .gclk   (history_clk)
+  );
+
+  always_ff @(posedge history_clk) begin
+    if (!rst_n)
+      valid <= '0;
+    else
+      valid <= {valid[DEPTH-2:0], 1'b1};
+  end
+
+  always_ff @(posedge history_clk)
+    groups <= {groups[DEPTH-2:0], group};
+
+  // COUNTS
+  // The threshold is compared on the new counts and registered, so a fill in the
+  // compare stage reads four flops.
+  always_comb begin
+    for (int g = 0; g < 4; g++) begin
+      count_next[g] = group_count[g];
+      if (group == GROUP_BITS'(g))
+        count_next[g] = count_next[g] + 5'd1;
+      if (valid[DEPTH-1] && groups[DEPTH-1] == GROUP_BITS'(g))
+        count_next[g] = count_next[g] - 5'd1;
+    end
+  end
+
+  always_ff @(posedge history_clk) begin
+    if (!rst_n) begin
+      group_count <= '0;
+      dominant    <= '0;
+    end else begin
+      group_count <= count_next;
+      for (int g = 0; g < 4; g++)
+        dominant[g] <= count_next[g] >= 5'(THRESHOLD);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rac_bank_lru.sv b/rtl/rac_bank_lru.sv
--- a/rtl/rac_bank_lru.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rac_bank_lru.sv	2026-12-22 19:31:57.303553446 +0000
@@ -0,0 +1,123 @@
+// LRU order of the bank's sets, read at issue for a fill or a state read, with a registered update.
+module rac_bank_lru
+  import rac_pkg::*;
+(
+  input  logic            clk,
+  input  logic            rst_n,
+  input  logic            issue,        // an operation issues, so the compare stage loads
+  input  logic [5:0]      issue_set,    // set of the waiting fill or state read, from flops
+  input  logic [5:0]      set,          // set of the compare stage
+  input  logic            touch,        // a hit or an install of way in that set
+  input  logic [1:0]      way,
+  output logic [5:0]      order,        // the set's pair bits as every earlier operation left them
+  output logic [WAYS-1:0] oldest,       // ranks from the least recent, one-hot
+  output logic [WAYS-1:0] second,
+  output logic [WAYS-1:0] third
+);
+
+  // Bit p is 1 when the lower way of pair p is the less recently used.
+  localparam int PAIRS = 6;
+  localparam int LOW[PAIRS]  = '{0, 0, 0, 1, 1, 2};
+  localparam int HIGH[PAIRS] = '{1, 2, 3, 2, 3, 3};
+
+  logic [SETS-1:0][PAIRS-1:0] rows;
+  logic                       pending;        // an update waits for its write
+  logic [5:0]                 pending_set;
+  logic [WAYS-1:0]            pending_way;
+  logic [PAIRS-1:0]           issue_row;
+  logic [PAIRS-1:0]           row;            // registered for the compare stage
+  logic [WAYS-1:0][WAYS-1:0]  older;          // older[i][j]: way i is less recent than way j
+  logic [PAIRS-1:0]           current;        // the compare stage's row as the flops hold it
+
+  // Making way w the most recent writes its three pairs and leaves the other three.
+  function automatic logic [PAIRS-1:0] touched(input logic [PAIRS-1:0] bits,
+                                               input logic [WAYS-1:0] recent);
+    touched = bits;
+    for (int p = 0; p < PAIRS; p++) begin
+      if (recent[LOW[p]])
+        touched[p] = 1'b0;
+      if (recent[HIGH[p]])
+        touched[p] = 1'b1;
+    end
+  endfunction
+
+  // ROW READ AT ISSUE
+  // The 64-to-1 row multiplexer works from flops in the issue cycle, so the
+  // compare cycle only sees a registered row.
+  assign issue_row = pending && pending_set == issue_set ? touched(rows[issue_set], pending_way)
+                                                         : rows[issue_set];
+
+  // An operation that issued beside the one that made the pending update read
+  // its row before that update existed, so the update is applied again here.
+  // A held operation keeps its updated row.
+  assign order = pending && pending_set == set ? touched(row, pending_way) : row;
+
+  always_ff @(posedge clk)
+    row <= issue ? issue_row : order;
+
+  assign current = pending && pending_set == set ? touched(rows[set], pending_way) : rows[set];
+
+  // RANKS
+  // A way is the k-th least recent when it is older than exactly 3 - k others.
+  // Ranks 0 and 3 are one product of three pair bits, ranks 1 and 2 a sum of three.
+  always_comb begin
+    older = '0;
+    for (int p = 0; p < PAIRS; p++) begin
+      older[LOW[p]][HIGH[p]] = order[p];
+      older[HIGH[p]][LOW[p]] = !order[p];
+    end
+  end
+
+  always_comb begin
+    logic above;
+    logic below;
+
+    for (int w = 0; w < WAYS; w++) begin
+      oldest[w] = 1'b1;
+      second[w] = 1'b0;
+      third[w]  = 1'b0;
+      for (int x = 0; x < WAYS; x++) begin
+        if (x != w)
+          oldest[w] = oldest[w] && older[w][x];
+      end
+      for (int x = 0; x < WAYS; x++) begin
+        if (x != w) begin
+          above = older[x][w];
+          below = older[w][x];
+          for (int y = 0; y < WAYS; y++) begin
+            if (y != w && y != x) begin
+              above = above && older[w][y];
+              below = below && older[y][w];
+            end
+          end
+          second[w] = second[w] || above;
+          third[w]  = third[w] || below;
+        end
+      end
+    end
+  end
+
+  // UPDATE
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      pending <= 1'b0;
+    else
+      pending <= touch;
+  end
+
+  always_ff @(posedge clk) begin
+    pending_set <= set;
+    pending_way <= WAYS'(1) << way;
+  end
+
+  // After reset every lower way is the older, which orders the ways 0 to 3.
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < SETS; s++) begin
+      if (!rst_n)
+        rows[s] <= '1;
+      else if (pending && pending_set == 6'(s))
+        rows[s] <= touched(rows[s], pending_way);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rac_bank_plru.sv b/rtl/rac_bank_plru.sv
--- a/rtl/rac_bank_plru.sv	2026-12-22 19:31:57.293294263 +0000
+++ b/rtl/rac_bank_plru.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,60 +0,0 @@
-// Tree pseudo-LRU bits of the bank's sets, with victim choice and a registered update.
-module rac_bank_plru
-  import rac_pkg::*;
-(
-  input  logic       clk,
-  input  logic       rst_n,
-  input  logic [5:0] set,      // set of the compare stage
-  input  logic       touch,    // a hit or an install of way in that set
-  input  logic [1:0] way,
-  output logic [1:0] victim
-);
-
-  logic [SETS-1:0][2:0] bits;
-  logic                 pending;   // an update waits for its write
-  logic [5:0]           pending_set;
-  logic [2:0]           pending_bits;
-  logic [2:0]           current;
-  logic [2:0]           touched;
-
-  // READ
-  // The update of the previous operation is written one cycle late, so it is
-  // forwarded to an operation in the same set.
-  assign current = pending && pending_set == set ? pending_bits : bits[set];
-
-  // VICTIM
-  // Bit 0 picks the pair, bit 1 the way in ways 0 and 1, bit 2 the way in ways 2 and 3.
-  assign victim = current[0] ? {1'b1, current[2]} : {1'b0, current[1]};
-
-  // UPDATE
-  always_comb begin
-    touched = current;
-    if (way[1]) begin
-      touched[0] = 1'b0;
-      touched[2] = !way[0];
-    end else begin
-      touched[0] = 1'b1;
-      touched[1] = !way[0];
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_n)
-      pending <= 1'b0;
-    else
-      pending <= touch;
-  end
-
-  always_ff @(posedge clk) begin
-    pending_set  <= set;
-    pending_bits <= touched;
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_n)
-      bits <= '0;
-    else if (pending)
-      bits[pending_set] <= pending_bits;
-  end
-
-endmodule
diff -ruN a/rtl/rac_pkg.sv b/rtl/rac_pkg.sv
--- a/rtl/rac_pkg.sv	2026-12-22 19:31:57.294178608 +0000
+++ b/rtl/rac_pkg.sv	2026-12-22 19:31:57.303769761 +0000
@@ -40,5 +40,6 @@
   localparam logic [2:0] DIAG_DATA2 = 3'd3;
   localparam logic [2:0] DIAG_DATA3 = 3'd4;
   localparam logic [2:0] DIAG_CHECK = 3'd5;
+  localparam logic [2:0] DIAG_STATE = 3'd6;   // replacement state, read only
 
 endpackage
diff -ruN a/rtl/rac_regs.sv b/rtl/rac_regs.sv
--- a/rtl/rac_regs.sv	2026-12-22 19:31:57.294252607 +0000
+++ b/rtl/rac_regs.sv	2026-12-22 19:31:57.303957182 +0000
@@ -57,7 +57,7 @@
   localparam logic [11:0] OFFSET_ERR_UNCORRECTED = 12'h014;
   localparam logic [11:0] OFFSET_DIAG_ADDR       = 12'h020;
   localparam logic [11:0] OFFSET_DIAG_CMD        = 12'h024;
-  localparam logic [31:0] RAC_ID                 = 32'h5241_4301;
+  localparam logic [31:0] RAC_ID                 = 32'h5241_4302;
   localparam logic [31:0] COMMAND_READ           = 32'd1;
   localparam logic [31:0] COMMAND_WRITE          = 32'd2;
 
@@ -127,7 +127,8 @@
 
   assign command_ok = bus_wdata == COMMAND_READ || bus_wdata == COMMAND_WRITE;
   assign target_ok  = diag_addr.group == 3'd0 ? diag_addr.macro <= 3'd4 :
-                      diag_addr.group <= 3'd4 && diag_addr.macro <= 3'd5;
+                      diag_addr.group <= 3'd4 && (diag_addr.macro <= 3'd5 ||
+                      diag_addr.macro == DIAG_STATE && bus_wdata == COMMAND_READ);
   assign diag_start = start && bus_write && offset == OFFSET_DIAG_CMD && command_ok && target_ok;
   assign refused    = !known || (bus_write && offset == OFFSET_DIAG_CMD && !(command_ok && target_ok));
   assign writing    = start && bus_write;
diff -ruN a/rtl/rac_regs_diag.sv b/rtl/rac_regs_diag.sv
--- a/rtl/rac_regs_diag.sv	2026-12-22 19:32:08.506500997 +0000
+++ b/rtl/rac_regs_diag.sv	2026-12-22 19:32:08.638389104 +0000
@@ -117,7 +117,7 @@
       lane_last <= 3'd0;
     else if (macro == DIAG_TAG)
       lane_last <= 3'd7;
-    else if (macro == DIAG_CHECK)
+    else if (macro == DIAG_CHECK || macro == DIAG_STATE)
       lane_last <= 3'd1;
     else
       lane_last <= 3'd3;
