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

  // LOOKUPS TO THE BANKS
  output logic [BANKS-1:0]        lk_valid,
  input  logic [BANKS-1:0]        lk_ready,
  output logic [ID_BITS-1:0]      lk_id,
  output logic [47:8]             lk_va,
  output logic [PID_BITS-1:0]     lk_pid,
  output logic [KEY_BITS-1:0]     lk_key,
  output logic [GROUP_BITS-1:0]   lk_group,
  output logic [REQTAG_BITS-1:0]  lk_tag,
  output logic                    lk_region_ok,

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

  request_t               head;
  logic                   head_valid;
  logic                   advance;
  request_t               stage;
  logic [ID_BITS-1:0]     stage_id;
  logic                   stage_fresh;    // first cycle in stage 1, region table output valid
  logic                   stage_busy;
  logic                   stage_open;
  logic                   lookup_go;
  region_t                region_entry;
  logic                   region_pass;
  logic                   region_ok;
  logic                   sent;
  logic [REQTAG_BITS-1:0] sent_tag;
  logic                   fault_push;
  logic                   fault_ready;
  logic                   fault_room;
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
  // A request that may still fail its region check enters only when the fault
  // buffer can hold its answer, because lk_valid is a flop and cannot be withdrawn.
  assign lookup_go  = |(lk_valid & lk_ready);
  assign stage_busy = |lk_valid;
  assign stage_open = !stage_busy || lookup_go;

  always_comb begin
    case ({stage_busy, fault_push})
      2'b00:   fault_room = fault_ready;
      2'b11:   fault_room = 1'b0;
      default: fault_room = !rf_valid;
    endcase
  end

  assign advance = head_valid && stage_open && |slot_free && !rg_valid && fault_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid    <= '0;
      stage_fresh <= 1'b0;
    end else begin
      if (advance)
        lk_valid <= BANKS'(1) << head.va[7:6];
      else if (lookup_go)
        lk_valid <= '0;
      stage_fresh <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage    <= head;
      stage_id <= slot_next;
    end
  end

  assign hq_valid = stage_fresh;
  assign hq_id    = stage_id;
  assign hq_va    = stage.va;
  assign hq_pid   = stage.pid;
  assign hq_key   = stage.key;
  assign hq_group = stage.group;
  assign hq_tag   = stage.tag;

  assign lk_id    = stage_id;
  assign lk_va    = stage.va[47:8];
  assign lk_pid   = stage.pid;
  assign lk_key   = stage.key;
  assign lk_group = stage.group;
  assign lk_tag   = stage.tag;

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
                        region_entry.owner == stage.pid &&
                        at_least(stage.va, region_entry.base) &&
                        at_least(region_entry.limit, stage.va) &&
                        region_entry.permit[stage.group];

  // The result is taken while the macro output is valid and held while the lookup
  // waits for its bank, so it drives lk_region_ok in the cycle after the transfer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      region_ok <= 1'b0;
    else if (stage_fresh)
      region_ok <= region_pass;
  end

  assign lk_region_ok = region_ok;

  // REGION FAULTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      sent <= 1'b0;
    else
      sent <= lookup_go;
  end

  always_ff @(posedge clk) begin
    if (lookup_go)
      sent_tag <= stage.tag;
  end

  assign fault_push = sent && !region_ok;

  rac_hop #(
    .WIDTH(REQTAG_BITS)
  ) u_fault (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (fault_push),
    .in_ready (fault_ready),
    .in_data  (sent_tag),
    .out_valid(rf_valid),
    .out_ready(rf_ready),
    .out_data (rf_tag)
  );

  // INIT SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy    <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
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
  assert property (@(posedge clk) disable iff (!rst_n) fault_push |-> fault_ready);
  assert property (@(posedge clk) disable iff (!rst_n) (id_free & slot_free) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) rg_valid |-> !init_busy);

endmodule
