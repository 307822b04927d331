// Translation cache control: port sharing, lookups, installs, the invalidation sweep and diagnostic access.
module rac_hub_tlb
  import rac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  init_done,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic                  inv_busy,
  input  logic [PID_BITS-1:0]   inv_pid,
  input  logic [KEY_BITS-1:0]   inv_key,

  // LOOKUP
  input  logic                  lookup_valid,
  input  logic [ID_BITS:0]      lookup_slot,
  input  logic [47:12]          lookup_vpn,
  input  logic [PID_BITS-1:0]   lookup_pid,
  input  logic [KEY_BITS-1:0]   lookup_key,
  output logic                  lookup_grant,
  output logic                  result_valid,
  output logic [ID_BITS:0]      result_slot,
  output logic                  result_hit,
  output logic [PPN_BITS-1:0]   result_ppn,
  output logic [EPOCH_BITS-1:0] result_epoch,

  // INSTALL
  input  logic                  install_valid,
  output logic                  install_ready,
  input  logic [47:12]          install_vpn,
  input  logic [PID_BITS-1:0]   install_pid,
  input  logic [KEY_BITS-1:0]   install_key,
  input  logic [PPN_BITS-1:0]   install_ppn,
  input  logic [EPOCH_BITS-1:0] install_epoch,

  // INVALIDATION SWEEP
  input  logic                  sweep_start,
  output logic                  sweep_done,     // one-cycle pulse

  // DIAGNOSTIC ACCESS
  input  logic                  hd_valid,
  input  logic                  hd_write,
  input  logic [1:0]            hd_way,
  input  logic [7:0]            hd_addr,
  input  logic [127:0]          hd_wdata,
  output logic                  hd_done,
  output logic [127:0]          hd_rdata,

  // WAY MACROS
  output logic [WAYS-1:0]       way_ce,
  output logic [WAYS-1:0]       way_we,
  output logic [7:0]            way_addr,
  output logic [127:0]          way_wdata,
  input  logic [WAYS-1:0][127:0] way_rdata
);

  // ENTRY FIELDS
  localparam int PAGE_LSB  = 0;     // VA[47:20]
  localparam int PID_LSB   = 28;
  localparam int KEY_LSB   = 40;
  localparam int PPN_LSB   = 48;
  localparam int VALID_BIT = 88;

  typedef enum logic [2:0] {
    STAGE_NONE,
    STAGE_LOOKUP,
    STAGE_INSTALL,
    STAGE_SWEEP,
    STAGE_DIAG
  } stage_kind_t;

  typedef enum logic [1:0] {
    INSTALL_IDLE,
    INSTALL_READ,
    INSTALL_CHOOSE,
    INSTALL_WRITE
  } install_state_t;

  // INIT SWEEP STATE
  logic [7:0]            init_set;

  // INSTALL STATE
  install_state_t        install_state;
  logic [47:12]          install_page;
  logic [PID_BITS-1:0]   install_owner;
  logic [KEY_BITS-1:0]   install_region;
  logic [PPN_BITS-1:0]   install_frame;
  logic [EPOCH_BITS-1:0] install_stamp;
  logic [1:0]            install_way;
  logic [1:0]            replace_way;     // round-robin victim when the set is full

  // INVALIDATION SWEEP STATE
  logic                  sweep_active;
  logic                  sweep_reading;
  logic [7:0]            sweep_set;
  logic                  sweep_last;      // the sweep had the port in the previous cycle
  logic [1:0]            clear_valid;     // sets read with matching ways, oldest in 0
  logic [7:0]            clear_set  [2];
  logic [WAYS-1:0]       clear_ways [2];

  // DIAGNOSTIC STATE
  logic                  diag_pending;
  logic                  diag_write;
  logic [1:0]            diag_way;
  logic [7:0]            diag_addr;
  logic [127:0]          diag_wdata;

  // COMPARE STAGE
  stage_kind_t           compare_kind;
  logic [ID_BITS:0]      compare_slot;
  logic [47:20]          compare_page;
  logic [PID_BITS-1:0]   compare_pid;
  logic [KEY_BITS-1:0]   compare_key;
  logic [EPOCH_BITS-1:0] compare_epoch;
  logic                  compare_guard;   // read while an invalidation was in progress
  logic [7:0]            compare_set;
  logic [1:0]            compare_way;

  // PORT CHOICE
  logic                  sweep_read_want;
  logic                  sweep_write_want;
  logic                  sweep_want;
  logic                  install_write_want;
  logic                  go_init;
  logic                  go_sweep_read;
  logic                  go_sweep_write;
  logic                  go_install_write;
  logic                  go_diag;
  logic                  go_install_read;
  logic                  go_lookup;
  logic                  others_want;

  // The sweep keeps at most two sets between its read and its write.
  assign sweep_read_want    = sweep_reading && !clear_valid[1] &&
                              !(clear_valid[0] && compare_kind == STAGE_SWEEP);
  assign sweep_write_want   = clear_valid[0];
  assign sweep_want         = sweep_read_want || sweep_write_want;
  assign install_write_want = install_state == INSTALL_WRITE && install_stamp == epoch;
  assign others_want        = install_write_want || diag_pending ||
                              install_state == INSTALL_READ || lookup_valid;

  // The sweep takes at least every other cycle, and every idle one.
  always_comb begin
    go_init          = 1'b0;
    go_sweep_read    = 1'b0;
    go_sweep_write   = 1'b0;
    go_install_write = 1'b0;
    go_diag          = 1'b0;
    go_install_read  = 1'b0;
    go_lookup        = 1'b0;
    if (!init_done) begin
      go_init = 1'b1;
    end else if (sweep_want && (!sweep_last || !others_want)) begin
      go_sweep_write = sweep_write_want;
      go_sweep_read  = !sweep_write_want;
    end else if (install_write_want) begin
      go_install_write = 1'b1;
    end else if (diag_pending) begin
      go_diag = 1'b1;
    end else if (install_state == INSTALL_READ) begin
      go_install_read = 1'b1;
    end else if (lookup_valid) begin
      go_lookup = 1'b1;
    end
  end

  assign lookup_grant = go_lookup;

  // MACRO CONTROLS
  logic [127:0]          install_word;

  assign install_word = {39'd0, 1'b1, install_frame, install_region, install_owner, install_page[47:20]};

  always_comb begin
    way_ce    = '0;
    way_we    = '0;
    way_addr  = lookup_vpn[19:12];
    way_wdata = '0;
    if (go_init) begin
      way_ce   = '1;
      way_we   = '1;
      way_addr = init_set;
    end else if (go_sweep_write) begin
      way_ce   = clear_ways[0];
      way_we   = clear_ways[0];
      way_addr = clear_set[0];
    end else if (go_sweep_read) begin
      way_ce   = '1;
      way_addr = sweep_set;
    end else if (go_install_write) begin
      way_ce[install_way] = 1'b1;
      way_we[install_way] = 1'b1;
      way_addr            = install_page[19:12];
      way_wdata           = install_word;
    end else if (go_diag) begin
      way_ce[diag_way] = 1'b1;
      way_we[diag_way] = diag_write;
      way_addr         = diag_addr;
      way_wdata        = diag_wdata;
    end else if (go_install_read) begin
      way_ce   = '1;
      way_addr = install_page[19:12];
    end else if (go_lookup) begin
      way_ce = '1;
    end
  end

  // COMPARE STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_kind <= STAGE_NONE;
    end else begin
      if (go_lookup)
        compare_kind <= STAGE_LOOKUP;
      else if (go_install_read)
        compare_kind <= STAGE_INSTALL;
      else if (go_sweep_read)
        compare_kind <= STAGE_SWEEP;
      else if (go_diag)
        compare_kind <= STAGE_DIAG;
      else
        compare_kind <= STAGE_NONE;
    end
  end

  // The fields load in four groups with a gate each: the lookup's own fields, the
  // page, the owner and the swept set. The enables are the port choice, which
  // settles late behind the search for the oldest pending slot.
  logic lookup_clk;
  logic page_clk;
  logic owner_clk;
  logic set_clk;

  rac_clock_gate u_lookup_gate (
    .clk    (clk),
    .enable (go_lookup),
    .scan_en(scan_en),
    .gclk   (lookup_clk)
  );

  rac_clock_gate u_page_gate (
    .clk    (clk),
    .enable (go_lookup || go_install_read),
    .scan_en(scan_en),
    .gclk   (page_clk)
  );

  rac_clock_gate u_owner_gate (
    .clk    (clk),
    .enable (go_lookup || go_install_read || go_sweep_read),
    .scan_en(scan_en),
    .gclk   (owner_clk)
  );

  rac_clock_gate u_set_gate (
    .clk    (clk),
    .enable (go_sweep_read),
    .scan_en(scan_en),
    .gclk   (set_clk)
  );

  always_ff @(posedge lookup_clk) begin
    compare_slot  <= lookup_slot;
    compare_epoch <= epoch;
    compare_guard <= inv_busy;
  end

  always_ff @(posedge page_clk)
    compare_page <= go_install_read ? install_page[47:20] : lookup_vpn[47:20];

  always_ff @(posedge owner_clk) begin
    if (go_sweep_read) begin
      compare_pid <= inv_pid;
      compare_key <= inv_key;
    end else if (go_install_read) begin
      compare_pid <= install_owner;
      compare_key <= install_region;
    end else begin
      compare_pid <= lookup_pid;
      compare_key <= lookup_key;
    end
  end

  always_ff @(posedge set_clk)
    compare_set <= sweep_set;

  always_ff @(posedge clk) begin
    if (go_diag)
      compare_way <= diag_way;
  end

  // WAY COMPARE
  // This stage works on the macro outputs, so it stays within the budget after a macro.
  logic [WAYS-1:0]       entry_valid;
  logic [WAYS-1:0]       owner_equal;
  logic [WAYS-1:0]       page_equal;
  logic [WAYS-1:0]       match;
  logic [WAYS-1:0]       lowest_match;
  logic [WAYS-1:0]       lowest_free;
  logic [PPN_BITS-1:0]   match_ppn;
  logic [1:0]            chosen_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      entry_valid[w] = way_rdata[w][VALID_BIT];
      owner_equal[w] = way_rdata[w][PID_LSB +: PID_BITS] == compare_pid &&
                       way_rdata[w][KEY_LSB +: KEY_BITS] == compare_key;
      page_equal[w]  = way_rdata[w][PAGE_LSB +: 28] == compare_page;
      match[w]       = entry_valid[w] && owner_equal[w] &&
                       (page_equal[w] || compare_kind == STAGE_SWEEP);
    end
  end

  assign lowest_match = match & -match;
  assign lowest_free  = ~entry_valid & -(~entry_valid);

  always_comb begin
    match_ppn  = '0;
    chosen_way = replace_way;
    for (int w = 0; w < WAYS; w++) begin
      if (lowest_match[w])
        match_ppn = match_ppn | way_rdata[w][PPN_LSB +: PPN_BITS];
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (|match ? lowest_match[w] : lowest_free[w])
        chosen_way = 2'(w);
    end
  end

  // LOOKUP RESULT
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= compare_kind == STAGE_LOOKUP;
  end

  logic result_clk;

  rac_clock_gate u_result_gate (
    .clk    (clk),
    .enable (compare_kind == STAGE_LOOKUP),
    .scan_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_slot  <= compare_slot;
    result_hit   <= |match && !(compare_guard && compare_pid == inv_pid && compare_key == inv_key);
    result_ppn   <= match_ppn;
    result_epoch <= compare_epoch;
  end

  // INIT SWEEP
  // The gate also opens under reset, which loads the start values.
  logic init_clk;

  rac_clock_gate u_init_gate (
    .clk    (clk),
    .enable (go_init || !rst_n),
    .scan_en(scan_en),
    .gclk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_set  <= '0;
      init_done <= 1'b0;
    end else begin
      init_set  <= init_set + 8'd1;
      init_done <= init_set == 8'hff;
    end
  end

  // INSTALL
  // A response judged current is written only while its epoch is still current,
  // because an invalidation taken in between may already have swept the set.
  assign install_ready = install_state == INSTALL_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_state <= INSTALL_IDLE;
      replace_way   <= '0;
    end else begin
      case (install_state)
        INSTALL_IDLE:
          if (install_valid)
            install_state <= INSTALL_READ;
        INSTALL_READ:
          if (go_install_read)
            install_state <= INSTALL_CHOOSE;
        INSTALL_CHOOSE: begin
          install_state <= INSTALL_WRITE;
          if (match == '0 && entry_valid == '1)
            replace_way <= replace_way + 2'd1;
        end
        default:
          if (go_install_write || install_stamp != epoch)
            install_state <= INSTALL_IDLE;
      endcase
    end
  end

  logic install_clk;

  rac_clock_gate u_install_gate (
    .clk    (clk),
    .enable (install_ready && install_valid),
    .scan_en(scan_en),
    .gclk   (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_page   <= install_vpn;
    install_owner  <= install_pid;
    install_region <= install_key;
    install_frame  <= install_ppn;
    install_stamp  <= install_epoch;
  end

  always_ff @(posedge clk) begin
    if (install_state == INSTALL_CHOOSE)
      install_way <= chosen_way;
  end

  // INVALIDATION SWEEP
  logic                  clear_push;
  logic [1:0]            clear_after_pop;

  assign clear_push      = compare_kind == STAGE_SWEEP && |match;
  assign clear_after_pop = go_sweep_write ? {1'b0, clear_valid[1]} : clear_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_last   <= 1'b0;
      sweep_done   <= 1'b0;
      clear_valid  <= '0;
    end else begin
      sweep_last <= go_sweep_read || go_sweep_write;
      sweep_done <= sweep_active && !sweep_reading && compare_kind != STAGE_SWEEP &&
                    clear_valid == '0;
      if (sweep_start)
        sweep_active <= 1'b1;
      else if (sweep_active && !sweep_reading && compare_kind != STAGE_SWEEP && clear_valid == '0)
        sweep_active <= 1'b0;
      if (clear_push)
        clear_valid <= clear_after_pop[0] ? 2'b11 : 2'b01;
      else
        clear_valid <= clear_after_pop;
    end
  end

  // The read counter's gate also opens under reset.
  logic sweep_clk;

  rac_clock_gate u_sweep_gate (
    .clk    (clk),
    .enable (sweep_start || go_sweep_read || !rst_n),
    .scan_en(scan_en),
    .gclk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweep_reading <= 1'b0;
      sweep_set     <= '0;
    end else if (sweep_start) begin
      sweep_reading <= 1'b1;
      sweep_set     <= '0;
    end else begin
      sweep_set     <= sweep_set + 8'd1;
      sweep_reading <= sweep_set != 8'hff;
    end
  end

  // SETS READ AHEAD
  // A set enters when its read finds a matching way, so these two gates wait for
  // the compare of the macro outputs.
  logic [1:0] clear_load;

  assign clear_load[0] = go_sweep_write || clear_push && !clear_after_pop[0];
  assign clear_load[1] = clear_push && clear_after_pop[0];

  for (genvar k = 0; k < 2; k++) begin : g_clear
    logic            entry_clk;
    logic [7:0]      held_set;
    logic [WAYS-1:0] held_ways;

    rac_clock_gate u_gate (
      .clk    (clk),
      .enable (clear_load[k]),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    if (k == 0) begin : g_oldest
      always_ff @(posedge entry_clk) begin
        if (clear_push && !clear_after_pop[0]) begin
          held_set  <= compare_set;
          held_ways <= match;
        end else begin
          held_set  <= clear_set[1];
          held_ways <= clear_ways[1];
        end
      end
    end else begin : g_newest
      always_ff @(posedge entry_clk) begin
        held_set  <= compare_set;
        held_ways <= match;
      end
    end

    assign clear_set[k]  = held_set;
    assign clear_ways[k] = held_ways;
  end

  // DIAGNOSTIC ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_pending <= 1'b0;
      hd_done      <= 1'b0;
    end else begin
      if (hd_valid)
        diag_pending <= 1'b1;
      else if (go_diag)
        diag_pending <= 1'b0;
      hd_done <= compare_kind == STAGE_DIAG;
    end
  end

  logic request_clk;
  logic answer_clk;

  rac_clock_gate u_request_gate (
    .clk    (clk),
    .enable (hd_valid),
    .scan_en(scan_en),
    .gclk   (request_clk)
  );

  rac_clock_gate u_answer_gate (
    .clk    (clk),
    .enable (compare_kind == STAGE_DIAG && !diag_write),
    .scan_en(scan_en),
    .gclk   (answer_clk)
  );

  always_ff @(posedge request_clk) begin
    diag_write <= hd_write;
    diag_way   <= hd_way;
    diag_addr  <= hd_addr;
    diag_wdata <= hd_wdata;
  end

  always_ff @(posedge answer_clk)
    hd_rdata <= way_rdata[compare_way];

  // INTERFACE CHECKS
  a_diag_single: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hd_valid |-> !diag_pending);
  a_sweep_single: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sweep_start |-> !sweep_active);

  // A sweep that wants the port two cycles after an install's read has either taken
  // the cycle between, or begun with a new epoch that makes the install stale, so a
  // current install's write always gets the port it asks for.
  a_install_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) install_write_want |-> go_install_write);

endmodule
