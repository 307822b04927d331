// Hub: translation cache, miss and translation ports, invalidation with epochs, and fill distribution.
module rac_hub
  import rac_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,          // synchronous, from the reset tree
  input  logic                          scan_en,
  input  logic                          core_ready,     // every init sweep has ended
  output logic                          init_done,

  // REQUESTS FROM THE WEST STRIP
  input  logic                          hq_valid,
  input  logic [ID_BITS-1:0]            hq_id,
  input  logic [47:6]                   hq_va,
  input  logic [PID_BITS-1:0]           hq_pid,
  input  logic [KEY_BITS-1:0]           hq_key,
  input  logic [GROUP_BITS-1:0]         hq_group,
  input  logic [REQTAG_BITS-1:0]        hq_tag,
  output logic [(1<<ID_BITS)-1:0]       id_free,        // one-cycle pulse per finished request slot

  // BANK OUTCOME REPORTS
  input  logic [BANKS-1:0]              rpt_valid,
  output logic [BANKS-1:0]              rpt_ready,
  input  logic [BANKS-1:0][ID_BITS-1:0] rpt_id,
  input  logic [BANKS-1:0]              rpt_miss,

  // FILLS TO THE BANKS
  output logic [BANKS-1:0]                 fl_valid,
  input  logic [BANKS-1:0]                 fl_ready,
  output logic [BANKS-1:0][47:8]           fl_va,          // one copy per bank
  output logic [BANKS-1:0][PID_BITS-1:0]   fl_pid,
  output logic [BANKS-1:0][KEY_BITS-1:0]   fl_key,
  output logic [BANKS-1:0][EPOCH_BITS-1:0] fl_epoch,
  output logic [LINE_BITS-1:0]             fl_data,

  // INVALIDATION OF THE BANKS
  output logic                          iv_start,
  output logic [PID_BITS-1:0]           iv_pid,
  output logic [KEY_BITS-1:0]           iv_key,
  output logic [EPOCH_BITS-1:0]         iv_epoch,
  input  logic [BANKS-1:0]              iv_done,

  // TRANSLATION FAULTS TO THE RESPONSE PATH
  output logic                          xf_valid,
  input  logic                          xf_ready,
  output logic [REQTAG_BITS-1:0]        xf_tag,

  // DIAGNOSTIC ACCESS TO THE TRANSLATION CACHE
  input  logic                          hd_valid,
  input  logic                          hd_write,
  input  logic [1:0]                    hd_way,
  input  logic [7:0]                    hd_addr,
  input  logic [127:0]                  hd_wdata,
  output logic                          hd_done,
  output logic [127:0]                  hd_rdata,

  // STATUS
  output logic [EPOCH_BITS-1:0]         epoch,
  output logic                          inv_busy,

  // FILL PORT
  input  logic                          fill_valid,
  output logic                          fill_ready,     // before the reset gate in rac_top
  input  logic [47:6]                   fill_va,
  input  logic [PID_BITS-1:0]           fill_pid,
  input  logic [KEY_BITS-1:0]           fill_key,
  input  logic [EPOCH_BITS-1:0]         fill_epoch,
  input  logic                          fill_install,
  input  logic [LINE_BITS-1:0]          fill_data,

  // MISS PORT
  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [51:6]                   miss_pa,
  output logic [47:6]                   miss_va,
  output logic [PID_BITS-1:0]           miss_pid,
  output logic [KEY_BITS-1:0]           miss_key,
  output logic [GROUP_BITS-1:0]         miss_group,
  output logic [REQTAG_BITS-1:0]        miss_tag,
  output logic [EPOCH_BITS-1:0]         miss_epoch,

  // TRANSLATION PORTS
  output logic                          xlat_req_valid,
  input  logic                          xlat_req_ready,
  output logic [47:12]                  xlat_req_vpn,
  output logic [PID_BITS-1:0]           xlat_req_pid,
  output logic [KEY_BITS-1:0]           xlat_req_key,
  output logic [EPOCH_BITS-1:0]         xlat_req_epoch,
  input  logic                          xlat_rsp_valid,
  output logic                          xlat_rsp_ready, // before the reset gate in rac_top
  input  logic [47:12]                  xlat_rsp_vpn,
  input  logic [PID_BITS-1:0]           xlat_rsp_pid,
  input  logic [KEY_BITS-1:0]           xlat_rsp_key,
  input  logic [EPOCH_BITS-1:0]         xlat_rsp_epoch,
  input  logic [51:12]                  xlat_rsp_ppn,
  input  logic                          xlat_rsp_fault,

  // SHOOTDOWN PORT
  input  logic                          inv_valid,
  output logic                          inv_ready,      // before the reset gate in rac_top
  input  logic [PID_BITS-1:0]           inv_pid,
  input  logic [KEY_BITS-1:0]           inv_key,
  output logic                          inv_ack
);

  localparam int EPOCHS       = 1 << EPOCH_BITS;
  localparam int REQUEST_BITS = 42 + PID_BITS + KEY_BITS + GROUP_BITS + REQTAG_BITS;
  localparam int MISS_BITS    = 46 + REQUEST_BITS + EPOCH_BITS;
  localparam int XREQ_BITS    = 36 + PID_BITS + KEY_BITS + EPOCH_BITS;
  localparam int XRSP_BITS    = 36 + PID_BITS + KEY_BITS + EPOCH_BITS + PPN_BITS + 1;

  logic [EPOCHS-1:0]       epoch_room;
  logic [EPOCHS-1:0]       slot_held;
  logic [EPOCHS-1:0]       wait_held;

  // BANK REPORT BUFFERS
  logic [BANKS-1:0]              report_valid;
  logic [BANKS-1:0][ID_BITS-1:0] report_id;
  logic [BANKS-1:0]              report_miss;
  logic [BANKS-1:0]              report_pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_report
    rac_hop #(.WIDTH(ID_BITS + 1)) u_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (rpt_valid[b]),
      .in_ready (rpt_ready[b]),
      .in_data  ({rpt_id[b], rpt_miss[b]}),
      .out_valid(report_valid[b]),
      .out_ready(report_pop[b]),
      .out_data ({report_id[b], report_miss[b]})
    );
  end

  // SLOT TABLE
  logic                    lookup_valid;
  logic [ID_BITS:0]        lookup_slot;
  logic [47:12]            lookup_vpn;
  logic [PID_BITS-1:0]     lookup_pid;
  logic [KEY_BITS-1:0]     lookup_key;
  logic                    lookup_grant;
  logic                    result_valid;
  logic [ID_BITS:0]        result_slot;
  logic                    result_hit;
  logic [PPN_BITS-1:0]     result_ppn;
  logic [EPOCH_BITS-1:0]   result_epoch;
  logic                    slot_miss_valid;
  logic                    slot_miss_take;
  logic [REQUEST_BITS-1:0] slot_miss_request;
  logic [PPN_BITS-1:0]     slot_miss_ppn;
  logic [EPOCH_BITS-1:0]   slot_miss_epoch;
  logic                    wait_valid;
  logic                    wait_take;
  logic [REQUEST_BITS-1:0] wait_request;
  logic                    wait_room;

  rac_hub_slots u_slots (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hq_valid     (hq_valid),
    .hq_id        (hq_id),
    .hq_request   ({hq_va, hq_pid, hq_key, hq_group, hq_tag}),
    .id_free      (id_free),
    .lookup_valid (lookup_valid),
    .lookup_slot  (lookup_slot),
    .lookup_vpn   (lookup_vpn),
    .lookup_pid   (lookup_pid),
    .lookup_key   (lookup_key),
    .lookup_grant (lookup_grant),
    .result_valid (result_valid),
    .result_slot  (result_slot),
    .result_hit   (result_hit),
    .result_ppn   (result_ppn),
    .result_epoch (result_epoch),
    .report_valid (report_valid),
    .report_id    (report_id),
    .report_miss  (report_miss),
    .report_pop   (report_pop),
    .miss_valid   (slot_miss_valid),
    .miss_take    (slot_miss_take),
    .miss_request (slot_miss_request),
    .miss_ppn     (slot_miss_ppn),
    .miss_epoch   (slot_miss_epoch),
    .wait_valid   (wait_valid),
    .wait_take    (wait_take),
    .wait_request (wait_request),
    .held_epochs  (slot_held)
  );

  assign wait_take = wait_valid && wait_room;

  // TRANSLATION CACHE
  logic [WAYS-1:0]         way_ce;
  logic [WAYS-1:0]         way_we;
  logic [7:0]              way_addr;
  logic [127:0]            way_wdata;
  logic [WAYS-1:0][127:0]  way_rdata;
  logic                    install_valid;
  logic                    install_ready;
  logic                    sweep_done;
  logic                    response_valid;
  logic                    response_pop;
  logic [XRSP_BITS-1:0]    response;
  logic [47:12]            response_vpn;
  logic [PID_BITS-1:0]     response_pid;
  logic [KEY_BITS-1:0]     response_key;
  logic [EPOCH_BITS-1:0]   response_epoch;
  logic [PPN_BITS-1:0]     response_ppn;
  logic                    response_fault;

  rac_hub_tlb u_tlb (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .init_done    (init_done),
    .epoch        (epoch),
    .inv_busy     (inv_busy),
    .inv_pid      (iv_pid),
    .inv_key      (iv_key),
    .lookup_valid (lookup_valid),
    .lookup_slot  (lookup_slot),
    .lookup_vpn   (lookup_vpn),
    .lookup_pid   (lookup_pid),
    .lookup_key   (lookup_key),
    .lookup_grant (lookup_grant),
    .result_valid (result_valid),
    .result_slot  (result_slot),
    .result_hit   (result_hit),
    .result_ppn   (result_ppn),
    .result_epoch (result_epoch),
    .install_valid(install_valid),
    .install_ready(install_ready),
    .install_vpn  (response_vpn),
    .install_pid  (response_pid),
    .install_key  (response_key),
    .install_ppn  (response_ppn),
    .install_epoch(response_epoch),
    .sweep_start  (iv_start),
    .sweep_done   (sweep_done),
    .hd_valid     (hd_valid),
    .hd_write     (hd_write),
    .hd_way       (hd_way),
    .hd_addr      (hd_addr),
    .hd_wdata     (hd_wdata),
    .hd_done      (hd_done),
    .hd_rdata     (hd_rdata),
    .way_ce       (way_ce),
    .way_we       (way_we),
    .way_addr     (way_addr),
    .way_wdata    (way_wdata),
    .way_rdata    (way_rdata)
  );

  rac_sram_256x128 u_tlb_way0 (
    .clk  (clk),
    .ce   (way_ce[0]),
    .we   (way_we[0]),
    .addr (way_addr),
    .wdata(way_wdata),
    .rdata(way_rdata[0])
  );

  rac_sram_256x128 u_tlb_way1 (
    .clk  (clk),
    .ce   (way_ce[1]),
    .we   (way_we[1]),
    .addr (way_addr),
    .wdata(way_wdata),
    .rdata(way_rdata[1])
  );

  rac_sram_256x128 u_tlb_way2 (
    .clk  (clk),
    .ce   (way_ce[2]),
    .we   (way_we[2]),
    .addr (way_addr),
    .wdata(way_wdata),
    .rdata(way_rdata[2])
  );

  rac_sram_256x128 u_tlb_way3 (
    .clk  (clk),
    .ce   (way_ce[3]),
    .we   (way_we[3]),
    .addr (way_addr),
    .wdata(way_wdata),
    .rdata(way_rdata[3])
  );

  // TRANSLATION RESPONSE BUFFER
  logic response_ready;

  assign xlat_rsp_ready = response_ready && core_ready;

  rac_hop #(.WIDTH(XRSP_BITS)) u_response (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (xlat_rsp_valid && core_ready),
    .in_ready (response_ready),
    .in_data  ({xlat_rsp_vpn, xlat_rsp_pid, xlat_rsp_key, xlat_rsp_epoch, xlat_rsp_ppn, xlat_rsp_fault}),
    .out_valid(response_valid),
    .out_ready(response_pop),
    .out_data (response)
  );

  assign {response_vpn, response_pid, response_key, response_epoch, response_ppn, response_fault} = response;

  // TRANSLATION-WAIT BUFFER
  logic                    send_valid;
  logic                    send_take;
  logic [47:12]            send_vpn;
  logic [PID_BITS-1:0]     send_pid;
  logic [KEY_BITS-1:0]     send_key;
  logic                    wait_miss_valid;
  logic                    wait_miss_take;
  logic [REQUEST_BITS-1:0] wait_miss_request;
  logic [PPN_BITS-1:0]     wait_miss_ppn;
  logic [EPOCH_BITS-1:0]   wait_miss_epoch;
  logic                    fault_valid;
  logic                    fault_take;
  logic [REQTAG_BITS-1:0]  fault_tag;

  rac_hub_wait u_wait (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .epoch         (epoch),
    .alloc_valid   (wait_take),
    .alloc_ready   (wait_room),
    .alloc_request (wait_request),
    .send_valid    (send_valid),
    .send_take     (send_take),
    .send_vpn      (send_vpn),
    .send_pid      (send_pid),
    .send_key      (send_key),
    .response_valid(response_valid),
    .response_pop  (response_pop),
    .response_vpn  (response_vpn),
    .response_pid  (response_pid),
    .response_key  (response_key),
    .response_epoch(response_epoch),
    .response_ppn  (response_ppn),
    .response_fault(response_fault),
    .install_valid (install_valid),
    .install_ready (install_ready),
    .miss_valid    (wait_miss_valid),
    .miss_take     (wait_miss_take),
    .miss_request  (wait_miss_request),
    .miss_ppn      (wait_miss_ppn),
    .miss_epoch    (wait_miss_epoch),
    .fault_valid   (fault_valid),
    .fault_take    (fault_take),
    .fault_tag     (fault_tag),
    .held_epochs   (wait_held)
  );

  // MISS PORT
  // A decided miss passes a stage register before the output buffer, which keeps the
  // decision off the counters. It is counted when it enters the buffer, waits while
  // its epoch's count is full, and holds its epoch until then.
  // Translated waiting misses go first, because they free wait entries.
  logic                    miss_in_ready;
  logic                    stage_free;
  logic                    stage_valid;
  logic [MISS_BITS-1:0]    stage;
  logic [EPOCH_BITS-1:0]   stage_epoch;
  logic                    stage_sent;
  logic [REQUEST_BITS-1:0] miss_request;
  logic [PPN_BITS-1:0]     miss_ppn;
  logic [EPOCH_BITS-1:0]   miss_stamp;
  logic [EPOCHS-1:0]       stage_held;

  assign stage_free     = !stage_valid || stage_sent;
  assign wait_miss_take = wait_miss_valid && stage_free;
  assign slot_miss_take = slot_miss_valid && stage_free && !wait_miss_take;
  assign miss_request   = wait_miss_take ? wait_miss_request : slot_miss_request;
  assign miss_ppn       = wait_miss_take ? wait_miss_ppn : slot_miss_ppn;
  assign miss_stamp     = wait_miss_take ? wait_miss_epoch : slot_miss_epoch;
  assign stage_sent     = stage_valid && miss_in_ready && epoch_room[stage_epoch];
  assign stage_epoch    = stage[EPOCH_BITS-1:0];
  assign stage_held     = stage_valid ? EPOCHS'(1) << stage_epoch : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= wait_miss_take || slot_miss_take || (stage_valid && !stage_sent);
  end

  // The stage's enable is the miss decision itself, which ends late in the cycle.
  logic stage_clk;

  rac_clock_gate u_stage_gate (
    .clk    (clk),
    .enable (wait_miss_take || slot_miss_take),
    .scan_en(scan_en),
    .gclk   (stage_clk)
  );

  always_ff @(posedge stage_clk)
    stage <= {miss_ppn, miss_request[REQTAG_BITS+GROUP_BITS+KEY_BITS+PID_BITS +: 6], miss_request, miss_stamp};

  rac_hop #(.WIDTH(MISS_BITS)) u_miss (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (stage_valid && epoch_room[stage_epoch]),
    .in_ready (miss_in_ready),
    .in_data  (stage),
    .out_valid(miss_valid),
    .out_ready(miss_ready),
    .out_data ({miss_pa, miss_va, miss_pid, miss_key, miss_group, miss_tag, miss_epoch})
  );

  // TRANSLATION REQUEST PORT
  logic send_ready;

  assign send_take = send_valid && send_ready && epoch_room[epoch];

  rac_hop #(.WIDTH(XREQ_BITS)) u_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (send_take),
    .in_ready (send_ready),
    .in_data  ({send_vpn, send_pid, send_key, epoch}),
    .out_valid(xlat_req_valid),
    .out_ready(xlat_req_ready),
    .out_data ({xlat_req_vpn, xlat_req_pid, xlat_req_key, xlat_req_epoch})
  );

  // TRANSLATION FAULTS
  logic fault_ready;

  assign fault_take = fault_valid && fault_ready;

  rac_hop #(.WIDTH(REQTAG_BITS)) u_fault (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (fault_take),
    .in_ready (fault_ready),
    .in_data  (fault_tag),
    .out_valid(xf_valid),
    .out_ready(xf_ready),
    .out_data (xf_tag)
  );

  // FILLS
  logic                  fill_taken;
  logic [EPOCH_BITS-1:0] fill_taken_epoch;

  rac_hub_fill u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .epoch       (epoch),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_va     (fill_va),
    .fill_pid    (fill_pid),
    .fill_key    (fill_key),
    .fill_epoch  (fill_epoch),
    .fill_install(fill_install),
    .fill_data   (fill_data),
    .fl_valid    (fl_valid),
    .fl_ready    (fl_ready),
    .fl_va       (fl_va),
    .fl_pid      (fl_pid),
    .fl_key      (fl_key),
    .fl_epoch    (fl_epoch),
    .fl_data     (fl_data),
    .taken       (fill_taken),
    .taken_epoch (fill_taken_epoch)
  );

  // EPOCHS AND INVALIDATION
  assign iv_epoch = epoch;

  rac_hub_epochs u_epochs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_pid       (inv_pid),
    .inv_key       (inv_key),
    .inv_ack       (inv_ack),
    .epoch         (epoch),
    .inv_busy      (inv_busy),
    .iv_start      (iv_start),
    .iv_pid        (iv_pid),
    .iv_key        (iv_key),
    .iv_done       (iv_done),
    .sweep_done    (sweep_done),
    .miss_sent     (stage_sent),
    .miss_epoch    (stage_epoch),
    .miss_out      (miss_valid && miss_ready),
    .miss_out_epoch(miss_epoch),
    .request_sent  (send_take),
    .fill_taken    (fill_taken),
    .fill_epoch    (fill_taken_epoch),
    .response_taken(response_pop),
    .response_epoch(response_epoch),
    .held_epochs   (slot_held | wait_held | stage_held),
    .epoch_room    (epoch_room)
  );

endmodule
