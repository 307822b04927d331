// West strip: request input, region check, slot allocation and dispatch to the banks.
module rac_req_pipe
  import rac_pkg::*;
#(
  localparam int SLOTS        = 1 << ID_BITS,
  localparam int REQUEST_BITS = 42 + PID_BITS + KEY_BITS + GROUP_BITS + REQTAG_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    core_ready,
  output logic                    init_done,

  // REQUEST PORT
  input  logic                    req_valid,
  output logic                    req_ready,      // before the reset gate in rac_top
  input  logic [47:6]             req_va,
  input  logic [PID_BITS-1:0]     req_pid,
  input  logic [KEY_BITS-1:0]     req_key,
  input  logic [GROUP_BITS-1:0]   req_group,
  input  logic [REQTAG_BITS-1:0]  req_tag,

  // REQUESTS TO THE HUB
  output logic                    hq_valid,
  output logic [ID_BITS-1:0]      hq_id,
  output logic [47:6]             hq_va,
  output logic [PID_BITS-1:0]     hq_pid,
  output logic [KEY_BITS-1:0]     hq_key,
  output logic [GROUP_BITS-1:0]   hq_group,
  output logic [REQTAG_BITS-1:0]  hq_tag,
  input  logic [SLOTS-1:0]        id_free,

  // LOOKUPS TO THE BANKS, ONE COPY PER BANK
  output logic [BANKS-1:0]                  lk_valid,
  input  logic [BANKS-1:0]                  lk_ready,
  output logic [BANKS-1:0][ID_BITS-1:0]     lk_id,
  output logic [BANKS-1:0][47:8]            lk_va,
  output logic [BANKS-1:0][PID_BITS-1:0]    lk_pid,
  output logic [BANKS-1:0][KEY_BITS-1:0]    lk_key,
  output logic [BANKS-1:0][GROUP_BITS-1:0]  lk_group,
  output logic [BANKS-1:0][REQTAG_BITS-1:0] lk_tag,
  output logic [BANKS-1:0]                  lk_region_ok,

  // REGION FAULTS TO THE RESPONSE PATH
  output logic                    rf_valid,
  input  logic                    rf_ready,
  output logic [REQTAG_BITS-1:0]  rf_tag,

  // DIAGNOSTIC ACCESS TO THE REGION TABLE
  input  logic                    rg_valid,
  input  logic                    rg_write,
  input  logic [7:0]              rg_addr,
  input  logic [127:0]            rg_wdata,
  output logic                    rg_done,
  output logic [127:0]            rg_rdata
);

  typedef struct packed {
    logic [47:6]            va;
    logic [PID_BITS-1:0]    pid;
    logic [KEY_BITS-1:0]    key;
    logic [GROUP_BITS-1:0]  group;
    logic [REQTAG_BITS-1:0] tag;
  } request_t;

  typedef struct packed {
    logic                         valid;
    logic [(1<<GROUP_BITS)-1:0]   permit;
    logic [PID_BITS-1:0]          owner;
    logic [47:6]                  limit;
    logic [47:6]                  base;
  } region_t;

  typedef struct packed {
    logic [ID_BITS-1:0]     id;
    request_t               request;
  } lookup_t;

  request_t               head;
  logic                   head_valid;
  logic                   advance;
  lookup_t                entry [2];
  logic [1:0]             entry_region;   // region result of each entry, once checked
  logic                   first;          // entry at the front of stage 1
  logic [1:0]             count;
  logic                   room;
  logic                   write_entry;
  logic                   fresh;          // an entry's first cycle, region table output valid
  logic                   fresh_entry;
  lookup_t                checked;
  logic                   lookup_go;
  region_t                region_entry;
  logic                   region_pass;
  logic                   front_region;
  logic                   taken_region;
  logic                   sent;
  logic [REQTAG_BITS-1:0] sent_tag;
  logic                   fault_push;
  logic                   fault_ready;
  logic                   fault_room;
  logic [1:0]             fault_free;
  logic [SLOTS-1:0]       slot_free;
  logic [ID_BITS-1:0]     slot_next;
  logic                   init_busy;
  logic [7:0]             init_address;
  logic                   region_ce;
  logic                   region_we;
  logic [7:0]             region_address;
  logic [127:0]           region_wdata;
  logic [127:0]           region_rdata;
  logic                   diag_step;
  logic                   diag_read;
  logic                   read_clk;

  // INPUT BUFFER
  // The buffer is held in reset until the init sweeps end, which keeps req_ready low.
  logic input_rst_n;

  assign input_rst_n = rst_n && core_ready;

  rac_hop #(
    .WIDTH(REQUEST_BITS)
  ) u_input (
    .clk      (clk),
    .rst_n    (input_rst_n),
    .scan_en  (scan_en),
    .in_valid (req_valid),
    .in_ready (req_ready),
    .in_data  ({req_va, req_pid, req_key, req_group, req_tag}),
    .out_valid(head_valid),
    .out_ready(advance),
    .out_data (head)
  );

  // SLOT POOL
  always_comb begin
    slot_next = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_free[i])
        slot_next = ID_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_free <= '1;
    else if (advance)
      slot_free <= (slot_free & ~(SLOTS'(1) << slot_next)) | id_free;
    else
      slot_free <= slot_free | id_free;
  end

  // STAGE 1
  // Two entries, kept in place and read through pointers, so that a bank's ready,
  // which comes from across the die, steers only the few flops of the pointers and
  // the lookup valids, and the decision to take a request waits on no bank.
  assign lookup_go   = |(lk_valid & lk_ready);
  assign write_entry = first ^ (count != 2'd0);
  assign checked     = fresh_entry ? entry[1] : entry[0];

  // A request that may still fail its region check enters only when the fault
  // buffer can hold the answers of it and of every lookup ahead of it, because
  // lk_valid is a flop and cannot be withdrawn.
  always_comb begin
    if (!rf_valid)
      fault_free = 2'd2;
    else if (fault_ready)
      fault_free = 2'd1;
    else
      fault_free = 2'd0;
  end

  assign fault_room = {1'b0, fault_free} >= 3'(count) + 3'(fault_push) + 3'd1;
  assign advance    = head_valid && room && |slot_free && !rg_valid && fault_room;

  logic [1:0] count_next;
  logic       first_next;
  logic [1:0] front_bank;

  assign count_next = count + 2'(advance) - 2'(lookup_go);
  assign first_next = first ^ lookup_go;
  assign front_bank = advance && write_entry == first_next ? head.va[7:6]
                    : first_next ? entry[1].request.va[7:6] : entry[0].request.va[7:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      first    <= 1'b0;
      room     <= 1'b0;
      lk_valid <= '0;
      fresh    <= 1'b0;
    end else begin
      count    <= count_next;
      first    <= first_next;
      room     <= count_next != 2'd2;
      lk_valid <= count_next == 2'd0 ? '0 : BANKS'(1) << front_bank;
      fresh    <= advance;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic    entry_clk;
    lookup_t value;

    rac_clock_gate u_gate (
      .clk    (clk),
      .enable (advance && write_entry == 1'(i)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {slot_next, head};
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fresh_entry <= 1'b0;
    else if (advance)
      fresh_entry <= write_entry;
  end

  assign hq_valid = fresh;
  assign hq_id    = checked.id;
  assign hq_va    = checked.request.va;
  assign hq_pid   = checked.request.pid;
  assign hq_key   = checked.request.key;
  assign hq_group = checked.request.group;
  assign hq_tag   = checked.request.tag;

  // Each bank reads the front through its own copy of the pointer, so that each
  // lookup bus runs from its own multiplexer to one bank.
  logic [BANKS-1:0] bank_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_first <= '0;
    else
      bank_first <= {BANKS{first_next}};
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_lookup
    lookup_t copy;

    assign copy        = bank_first[b] ? entry[1] : entry[0];
    assign lk_id[b]    = copy.id;
    assign lk_va[b]    = copy.request.va[47:8];
    assign lk_pid[b]   = copy.request.pid;
    assign lk_key[b]   = copy.request.key;
    assign lk_group[b] = copy.request.group;
    assign lk_tag[b]   = copy.request.tag;
  end

  // REGION CHECK
  // The bounds are compared as a tree of 6-bit groups, because the check has only
  // what is left of the cycle after the macro output.
  function automatic logic at_least(input logic [41:0] high, input logic [41:0] low);
    logic [6:0] greater;
    logic [6:0] equal;
    logic       result;
    for (int g = 0; g < 7; g++) begin
      greater[g] = high[6*g +: 6] > low[6*g +: 6];
      equal[g]   = high[6*g +: 6] == low[6*g +: 6];
    end
    result = 1'b1;
    for (int g = 0; g < 7; g++)
      result = greater[g] || (equal[g] && result);
    return result;
  endfunction

  assign region_entry = region_rdata[100:0];
  assign region_pass  = region_entry.valid &&
                        region_entry.owner == checked.request.pid &&
                        at_least(checked.request.va, region_entry.base) &&
                        at_least(region_entry.limit, checked.request.va) &&
                        region_entry.permit[checked.request.group];

  // The result is taken while the macro output is valid and kept with its entry.
  // The front's result is registered in every cycle, so after a transfer it drives
  // lk_region_ok for the lookup just taken.
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_region <= '0;
    else if (fresh)
      entry_region <= fresh_entry ? {region_pass, entry_region[0]} : {entry_region[1], region_pass};
  end

  assign front_region = fresh && fresh_entry == first ? region_pass
                      : first ? entry_region[1] : entry_region[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_region <= 1'b0;
      lk_region_ok <= '0;
    end else begin
      taken_region <= front_region;
      lk_region_ok <= {BANKS{front_region}};
    end
  end

  // REGION FAULTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      sent <= 1'b0;
    else
      sent <= lookup_go;
  end

  always_ff @(posedge clk) begin
    sent_tag <= first ? entry[1].request.tag : entry[0].request.tag;
  end

  assign fault_push = sent && !taken_region;

  rac_hop #(
    .WIDTH(REQTAG_BITS)
  ) u_fault (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (fault_push),
    .in_ready (fault_ready),
    .in_data  (sent_tag),
    .out_valid(rf_valid),
    .out_ready(rf_ready),
    .out_data (rf_tag)
  );

  // INIT SWEEP
  // The sweep counter's gate also opens under reset, which loads its start values.
  logic init_clk;

  rac_clock_gate u_init_gate (
    .clk    (clk),
    .enable (init_busy || !rst_n),
    .scan_en(scan_en),
    .gclk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_busy    <= 1'b1;
      init_address <= '0;
    end else begin
      init_address <= init_address + 8'd1;
      if (&init_address)
        init_busy <= 1'b0;
    end
  end

  assign init_done = !init_busy;

  // REGION TABLE
  // The head reads its entry in every cycle it waits, so the read before it moves is
  // always its own. A diagnostic access takes the port for one cycle and holds the head.
  assign region_ce      = init_busy || rg_valid || head_valid;
  assign region_we      = init_busy || (rg_valid && rg_write);
  assign region_address = init_busy ? init_address : rg_valid ? rg_addr : head.key;
  assign region_wdata   = init_busy ? '0 : rg_wdata;

  rac_sram_256x128 u_region (
    .clk  (clk),
    .ce   (region_ce),
    .we   (region_we),
    .addr (region_address),
    .wdata(region_wdata),
    .rdata(region_rdata)
  );

  // DIAGNOSTIC ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_step <= 1'b0;
      diag_read <= 1'b0;
      rg_done   <= 1'b0;
    end else begin
      diag_step <= rg_valid;
      diag_read <= rg_valid && !rg_write;
      rg_done   <= diag_step;
    end
  end

  rac_clock_gate u_read_gate (
    .clk    (clk),
    .enable (diag_read),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rg_rdata <= region_rdata;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fault_push |-> fault_ready);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_first == {BANKS{first}});
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (id_free & slot_free) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rg_valid |-> !init_busy);

endmodule
