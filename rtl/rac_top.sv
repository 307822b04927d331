// Remote access cache of one NIC port: request pipeline, tables, four banks and the host-interface ports.
module rac_top
  import rac_pkg::*;
(
  // CLOCK AND RESET
  input  logic                       clk,
  input  logic                       rst_n,

  // REQUEST
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [47:0]                req_va,
  input  logic [PID_BITS-1:0]        req_pid,
  input  logic [KEY_BITS-1:0]        req_key,
  input  logic [GROUP_BITS-1:0]      req_group,
  input  logic [REQTAG_BITS-1:0]     req_tag,

  // RESPONSE
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [LINE_BITS-1:0]       rsp_data,
  output logic [REQTAG_BITS-1:0]     rsp_tag,
  output logic [1:0]                 rsp_status,

  // FILL
  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [47:6]                fill_va,
  input  logic [PID_BITS-1:0]        fill_pid,
  input  logic [KEY_BITS-1:0]        fill_key,
  input  logic [EPOCH_BITS-1:0]      fill_epoch,
  input  logic                       fill_install,
  input  logic [LINE_BITS-1:0]       fill_data,

  // MISS
  output logic                       miss_valid,
  input  logic                       miss_ready,
  output logic [51:6]                miss_pa,
  output logic [47:6]                miss_va,
  output logic [PID_BITS-1:0]        miss_pid,
  output logic [KEY_BITS-1:0]        miss_key,
  output logic [GROUP_BITS-1:0]      miss_group,
  output logic [REQTAG_BITS-1:0]     miss_tag,
  output logic [EPOCH_BITS-1:0]      miss_epoch,

  // TRANSLATION
  output logic                       xlat_req_valid,
  input  logic                       xlat_req_ready,
  output logic [47:12]               xlat_req_vpn,
  output logic [PID_BITS-1:0]        xlat_req_pid,
  output logic [KEY_BITS-1:0]        xlat_req_key,
  output logic [EPOCH_BITS-1:0]      xlat_req_epoch,
  input  logic                       xlat_rsp_valid,
  output logic                       xlat_rsp_ready,
  input  logic [47:12]               xlat_rsp_vpn,
  input  logic [PID_BITS-1:0]        xlat_rsp_pid,
  input  logic [KEY_BITS-1:0]        xlat_rsp_key,
  input  logic [EPOCH_BITS-1:0]      xlat_rsp_epoch,
  input  logic [51:12]               xlat_rsp_ppn,
  input  logic                       xlat_rsp_fault,

  // SHOOTDOWN
  input  logic                       inv_valid,
  output logic                       inv_ready,
  input  logic [PID_BITS-1:0]        inv_pid,
  input  logic [KEY_BITS-1:0]        inv_key,
  output logic                       inv_ack,

  // APB
  input  logic                       apb_clk,
  input  logic                       apb_rst_n,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // SCAN
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOTS = 1 << ID_BITS;

  // RESETS
  logic core_rst_n;
  logic west_ready_rst_n;
  logic host_ready_rst_n;
  logic apb_reset_n;

  rac_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(core_rst_n)
  );

  // The response path, far from the hub's loads, has a synchronizer of its own.
  logic response_rst_n;

  rac_reset_sync u_response_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(response_rst_n)
  );

  // The ready gates have synchronizers of their own beside their pins, so that no
  // ready output waits on the core reset tree.
  rac_reset_sync u_west_ready_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(west_ready_rst_n)
  );

  rac_reset_sync u_host_ready_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(host_ready_rst_n)
  );

  rac_reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_in_n (apb_rst_n),
    .rst_out_n(apb_reset_n)
  );

  // BANK RESET TREE
  // Two plain registers per bank carry the synchronized reset over the long wires, so
  // a bank enters and leaves reset two edges after the top.
  logic [BANKS-1:0] bank_reset_stage;
  logic [BANKS-1:0] bank_rst_n;

  always_ff @(posedge clk) begin
    bank_reset_stage <= {BANKS{core_rst_n}};
    bank_rst_n       <= bank_reset_stage;
  end

  // CORE READY
  // The banks end their own 64-cycle sweeps long before the 256-cycle ones end here.
  logic core_ready;
  logic region_init_done;
  logic hub_init_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= region_init_done && hub_init_done;
  end

  // INTERNAL NETS
  logic                                hq_valid;
  logic [ID_BITS-1:0]                  hq_id;
  logic [47:6]                         hq_va;
  logic [PID_BITS-1:0]                 hq_pid;
  logic [KEY_BITS-1:0]                 hq_key;
  logic [GROUP_BITS-1:0]               hq_group;
  logic [REQTAG_BITS-1:0]              hq_tag;
  logic [SLOTS-1:0]                    id_free;

  logic [BANKS-1:0]                    lk_valid;
  logic [BANKS-1:0]                    lk_ready;
  logic [BANKS-1:0][ID_BITS-1:0]       lk_id;
  logic [BANKS-1:0][47:8]              lk_va;
  logic [BANKS-1:0][PID_BITS-1:0]      lk_pid;
  logic [BANKS-1:0][KEY_BITS-1:0]      lk_key;
  logic [BANKS-1:0][GROUP_BITS-1:0]    lk_group;
  logic [BANKS-1:0][REQTAG_BITS-1:0]   lk_tag;
  logic [BANKS-1:0]                    lk_region_ok;

  logic [BANKS-1:0]                    rpt_valid;
  logic [BANKS-1:0]                    rpt_ready;
  logic [BANKS-1:0][ID_BITS-1:0]       rpt_id;
  logic [BANKS-1:0]                    rpt_miss;

  logic [BANKS-1:0]                    rd_valid;
  logic [BANKS-1:0]                    rd_ready;
  logic [BANKS-1:0][LINE_BITS-1:0]     rd_data;
  logic [BANKS-1:0][REQTAG_BITS-1:0]   rd_tag;

  logic [BANKS-1:0]                    fl_valid;
  logic [BANKS-1:0]                    fl_ready;
  logic [BANKS-1:0][47:8]              fl_va;
  logic [BANKS-1:0][PID_BITS-1:0]      fl_pid;
  logic [BANKS-1:0][KEY_BITS-1:0]      fl_key;
  logic [BANKS-1:0][EPOCH_BITS-1:0]    fl_epoch;
  logic [LINE_BITS-1:0]                fl_data;

  logic                                iv_start;
  logic [PID_BITS-1:0]                 iv_pid;
  logic [KEY_BITS-1:0]                 iv_key;
  logic [EPOCH_BITS-1:0]               iv_epoch;
  logic [BANKS-1:0]                    iv_done;

  logic [BANKS-1:0]                    dg_valid;
  logic [BANKS-1:0]                    dg_write;
  logic [BANKS-1:0][2:0]               dg_sel;
  logic [BANKS-1:0][7:0]               dg_addr;
  logic [BANKS-1:0][2:0]               dg_lane;
  logic [BANKS-1:0][31:0]              dg_wdata;
  logic [BANKS-1:0]                    dg_done;
  logic [BANKS-1:0][31:0]              dg_rdata;

  logic [BANKS-1:0]                    err_single;
  logic [BANKS-1:0]                    err_double;

  logic                                rf_valid;
  logic                                rf_ready;
  logic [REQTAG_BITS-1:0]              rf_tag;
  logic                                xf_valid;
  logic                                xf_ready;
  logic [REQTAG_BITS-1:0]              xf_tag;

  logic                                rg_valid;
  logic                                rg_write;
  logic [7:0]                          rg_addr;
  logic [127:0]                        rg_wdata;
  logic                                rg_done;
  logic [127:0]                        rg_rdata;

  logic                                hd_valid;
  logic                                hd_write;
  logic [1:0]                          hd_way;
  logic [7:0]                          hd_addr;
  logic [127:0]                        hd_wdata;
  logic                                hd_done;
  logic [127:0]                        hd_rdata;

  logic [EPOCH_BITS-1:0]               epoch;
  logic                                inv_busy;

  logic                                bus_req;
  logic                                bus_write;
  logic [11:2]                         bus_addr;
  logic [31:0]                         bus_wdata;
  logic                                bus_ack;
  logic [31:0]                         bus_rdata;
  logic                                bus_error;

  // READY GATING
  // Each ready port is also forced low by a reset synchronizer, which asserts as soon
  // as the reset pin falls, so no port takes a transfer while its reset pin is low.
  logic req_ready_held;
  logic fill_ready_held;
  logic inv_ready_held;
  logic xlat_rsp_ready_held;
  logic apb_pready_held;

  assign req_ready      = req_ready_held && west_ready_rst_n;
  assign fill_ready     = fill_ready_held && host_ready_rst_n;
  assign inv_ready      = inv_ready_held && host_ready_rst_n;
  assign xlat_rsp_ready = xlat_rsp_ready_held && host_ready_rst_n;
  assign apb_pready     = apb_pready_held && apb_reset_n;

  // WEST STRIP
  rac_req_pipe u_req_pipe (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .init_done   (region_init_done),
    .req_valid   (req_valid),
    .req_ready   (req_ready_held),
    .req_va      (req_va[47:6]),
    .req_pid     (req_pid),
    .req_key     (req_key),
    .req_group   (req_group),
    .req_tag     (req_tag),
    .hq_valid    (hq_valid),
    .hq_id       (hq_id),
    .hq_va       (hq_va),
    .hq_pid      (hq_pid),
    .hq_key      (hq_key),
    .hq_group    (hq_group),
    .hq_tag      (hq_tag),
    .id_free     (id_free),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk_id       (lk_id),
    .lk_va       (lk_va),
    .lk_pid      (lk_pid),
    .lk_key      (lk_key),
    .lk_group    (lk_group),
    .lk_tag      (lk_tag),
    .lk_region_ok(lk_region_ok),
    .rf_valid    (rf_valid),
    .rf_ready    (rf_ready),
    .rf_tag      (rf_tag),
    .rg_valid    (rg_valid),
    .rg_write    (rg_write),
    .rg_addr     (rg_addr),
    .rg_wdata    (rg_wdata),
    .rg_done     (rg_done),
    .rg_rdata    (rg_rdata)
  );

  // HUB
  rac_hub u_hub (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .init_done     (hub_init_done),
    .hq_valid      (hq_valid),
    .hq_id         (hq_id),
    .hq_va         (hq_va),
    .hq_pid        (hq_pid),
    .hq_key        (hq_key),
    .hq_group      (hq_group),
    .hq_tag        (hq_tag),
    .id_free       (id_free),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_id        (rpt_id),
    .rpt_miss      (rpt_miss),
    .fl_valid      (fl_valid),
    .fl_ready      (fl_ready),
    .fl_va         (fl_va),
    .fl_pid        (fl_pid),
    .fl_key        (fl_key),
    .fl_epoch      (fl_epoch),
    .fl_data       (fl_data),
    .iv_start      (iv_start),
    .iv_pid        (iv_pid),
    .iv_key        (iv_key),
    .iv_epoch      (iv_epoch),
    .iv_done       (iv_done),
    .xf_valid      (xf_valid),
    .xf_ready      (xf_ready),
    .xf_tag        (xf_tag),
    .hd_valid      (hd_valid),
    .hd_write      (hd_write),
    .hd_way        (hd_way),
    .hd_addr       (hd_addr),
    .hd_wdata      (hd_wdata),
    .hd_done       (hd_done),
    .hd_rdata      (hd_rdata),
    .epoch         (epoch),
    .inv_busy      (inv_busy),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready_held),
    .fill_va       (fill_va),
    .fill_pid      (fill_pid),
    .fill_key      (fill_key),
    .fill_epoch    (fill_epoch),
    .fill_install  (fill_install),
    .fill_data     (fill_data),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_pa       (miss_pa),
    .miss_va       (miss_va),
    .miss_pid      (miss_pid),
    .miss_key      (miss_key),
    .miss_group    (miss_group),
    .miss_tag      (miss_tag),
    .miss_epoch    (miss_epoch),
    .xlat_req_valid(xlat_req_valid),
    .xlat_req_ready(xlat_req_ready),
    .xlat_req_vpn  (xlat_req_vpn),
    .xlat_req_pid  (xlat_req_pid),
    .xlat_req_key  (xlat_req_key),
    .xlat_req_epoch(xlat_req_epoch),
    .xlat_rsp_valid(xlat_rsp_valid),
    .xlat_rsp_ready(xlat_rsp_ready_held),
    .xlat_rsp_vpn  (xlat_rsp_vpn),
    .xlat_rsp_pid  (xlat_rsp_pid),
    .xlat_rsp_key  (xlat_rsp_key),
    .xlat_rsp_epoch(xlat_rsp_epoch),
    .xlat_rsp_ppn  (xlat_rsp_ppn),
    .xlat_rsp_fault(xlat_rsp_fault),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready_held),
    .inv_pid       (inv_pid),
    .inv_key       (inv_key),
    .inv_ack       (inv_ack)
  );

  // BANKS
  // Each bank carries two of the core scan chains.

  rac_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .lk_valid    (lk_valid[0]),
    .lk_ready    (lk_ready[0]),
    .lk_id       (lk_id[0]),
    .lk_va       (lk_va[0]),
    .lk_pid      (lk_pid[0]),
    .lk_key      (lk_key[0]),
    .lk_group    (lk_group[0]),
    .lk_tag      (lk_tag[0]),
    .lk_region_ok(lk_region_ok[0]),
    .rpt_valid   (rpt_valid[0]),
    .rpt_ready   (rpt_ready[0]),
    .rpt_id      (rpt_id[0]),
    .rpt_miss    (rpt_miss[0]),
    .rd_valid    (rd_valid[0]),
    .rd_ready    (rd_ready[0]),
    .rd_data     (rd_data[0]),
    .rd_tag      (rd_tag[0]),
    .fl_valid    (fl_valid[0]),
    .fl_ready    (fl_ready[0]),
    .fl_va       (fl_va[0]),
    .fl_pid      (fl_pid[0]),
    .fl_key      (fl_key[0]),
    .fl_epoch    (fl_epoch[0]),
    .fl_data     (fl_data),
    .iv_start    (iv_start),
    .iv_pid      (iv_pid),
    .iv_key      (iv_key),
    .iv_epoch    (iv_epoch),
    .iv_done     (iv_done[0]),
    .dg_valid    (dg_valid[0]),
    .dg_write    (dg_write[0]),
    .dg_sel      (dg_sel[0]),
    .dg_addr     (dg_addr[0]),
    .dg_lane     (dg_lane[0]),
    .dg_wdata    (dg_wdata[0]),
    .dg_done     (dg_done[0]),
    .dg_rdata    (dg_rdata[0]),
    .err_single  (err_single[0]),
    .err_double  (err_double[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  rac_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .lk_valid    (lk_valid[1]),
    .lk_ready    (lk_ready[1]),
    .lk_id       (lk_id[1]),
    .lk_va       (lk_va[1]),
    .lk_pid      (lk_pid[1]),
    .lk_key      (lk_key[1]),
    .lk_group    (lk_group[1]),
    .lk_tag      (lk_tag[1]),
    .lk_region_ok(lk_region_ok[1]),
    .rpt_valid   (rpt_valid[1]),
    .rpt_ready   (rpt_ready[1]),
    .rpt_id      (rpt_id[1]),
    .rpt_miss    (rpt_miss[1]),
    .rd_valid    (rd_valid[1]),
    .rd_ready    (rd_ready[1]),
    .rd_data     (rd_data[1]),
    .rd_tag      (rd_tag[1]),
    .fl_valid    (fl_valid[1]),
    .fl_ready    (fl_ready[1]),
    .fl_va       (fl_va[1]),
    .fl_pid      (fl_pid[1]),
    .fl_key      (fl_key[1]),
    .fl_epoch    (fl_epoch[1]),
    .fl_data     (fl_data),
    .iv_start    (iv_start),
    .iv_pid      (iv_pid),
    .iv_key      (iv_key),
    .iv_epoch    (iv_epoch),
    .iv_done     (iv_done[1]),
    .dg_valid    (dg_valid[1]),
    .dg_write    (dg_write[1]),
    .dg_sel      (dg_sel[1]),
    .dg_addr     (dg_addr[1]),
    .dg_lane     (dg_lane[1]),
    .dg_wdata    (dg_wdata[1]),
    .dg_done     (dg_done[1]),
    .dg_rdata    (dg_rdata[1]),
    .err_single  (err_single[1]),
    .err_double  (err_double[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  rac_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .lk_valid    (lk_valid[2]),
    .lk_ready    (lk_ready[2]),
    .lk_id       (lk_id[2]),
    .lk_va       (lk_va[2]),
    .lk_pid      (lk_pid[2]),
    .lk_key      (lk_key[2]),
    .lk_group    (lk_group[2]),
    .lk_tag      (lk_tag[2]),
    .lk_region_ok(lk_region_ok[2]),
    .rpt_valid   (rpt_valid[2]),
    .rpt_ready   (rpt_ready[2]),
    .rpt_id      (rpt_id[2]),
    .rpt_miss    (rpt_miss[2]),
    .rd_valid    (rd_valid[2]),
    .rd_ready    (rd_ready[2]),
    .rd_data     (rd_data[2]),
    .rd_tag      (rd_tag[2]),
    .fl_valid    (fl_valid[2]),
    .fl_ready    (fl_ready[2]),
    .fl_va       (fl_va[2]),
    .fl_pid      (fl_pid[2]),
    .fl_key      (fl_key[2]),
    .fl_epoch    (fl_epoch[2]),
    .fl_data     (fl_data),
    .iv_start    (iv_start),
    .iv_pid      (iv_pid),
    .iv_key      (iv_key),
    .iv_epoch    (iv_epoch),
    .iv_done     (iv_done[2]),
    .dg_valid    (dg_valid[2]),
    .dg_write    (dg_write[2]),
    .dg_sel      (dg_sel[2]),
    .dg_addr     (dg_addr[2]),
    .dg_lane     (dg_lane[2]),
    .dg_wdata    (dg_wdata[2]),
    .dg_done     (dg_done[2]),
    .dg_rdata    (dg_rdata[2]),
    .err_single  (err_single[2]),
    .err_double  (err_double[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  rac_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .lk_valid    (lk_valid[3]),
    .lk_ready    (lk_ready[3]),
    .lk_id       (lk_id[3]),
    .lk_va       (lk_va[3]),
    .lk_pid      (lk_pid[3]),
    .lk_key      (lk_key[3]),
    .lk_group    (lk_group[3]),
    .lk_tag      (lk_tag[3]),
    .lk_region_ok(lk_region_ok[3]),
    .rpt_valid   (rpt_valid[3]),
    .rpt_ready   (rpt_ready[3]),
    .rpt_id      (rpt_id[3]),
    .rpt_miss    (rpt_miss[3]),
    .rd_valid    (rd_valid[3]),
    .rd_ready    (rd_ready[3]),
    .rd_data     (rd_data[3]),
    .rd_tag      (rd_tag[3]),
    .fl_valid    (fl_valid[3]),
    .fl_ready    (fl_ready[3]),
    .fl_va       (fl_va[3]),
    .fl_pid      (fl_pid[3]),
    .fl_key      (fl_key[3]),
    .fl_epoch    (fl_epoch[3]),
    .fl_data     (fl_data),
    .iv_start    (iv_start),
    .iv_pid      (iv_pid),
    .iv_key      (iv_key),
    .iv_epoch    (iv_epoch),
    .iv_done     (iv_done[3]),
    .dg_valid    (dg_valid[3]),
    .dg_write    (dg_write[3]),
    .dg_sel      (dg_sel[3]),
    .dg_addr     (dg_addr[3]),
    .dg_lane     (dg_lane[3]),
    .dg_wdata    (dg_wdata[3]),
    .dg_done     (dg_done[3]),
    .dg_rdata    (dg_rdata[3]),
    .err_single  (err_single[3]),
    .err_double  (err_double[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // The apb_clk chain has only top flops, which are stitched into it after placement.
  assign scan_out[8] = scan_in[8];

  // RESPONSE PATH
  rac_rsp_path u_rsp_path (
    .clk       (clk),
    .rst_n     (response_rst_n),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .rd_tag    (rd_tag),
    .rf_valid  (rf_valid),
    .rf_ready  (rf_ready),
    .rf_tag    (rf_tag),
    .xf_valid  (xf_valid),
    .xf_ready  (xf_ready),
    .xf_tag    (xf_tag),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .rsp_tag   (rsp_tag),
    .rsp_status(rsp_status)
  );

  // APB
  rac_apb_slave u_apb_slave (
    .clk       (apb_clk),
    .rst_n     (apb_reset_n),
    .scan_en   (scan_en),
    .psel      (apb_psel),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr[11:2]),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready_held),
    .pslverr   (apb_pslverr),
    .bus_req   (bus_req),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata),
    .bus_error (bus_error),
    .core_ready(core_ready)
  );

  rac_regs u_regs (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .core_ready(core_ready),
    .epoch     (epoch),
    .inv_busy  (inv_busy),
    .bus_req   (bus_req),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata),
    .bus_error (bus_error),
    .err_single(err_single),
    .err_double(err_double),
    .rg_valid  (rg_valid),
    .rg_write  (rg_write),
    .rg_addr   (rg_addr),
    .rg_wdata  (rg_wdata),
    .rg_done   (rg_done),
    .rg_rdata  (rg_rdata),
    .hd_valid  (hd_valid),
    .hd_write  (hd_write),
    .hd_way    (hd_way),
    .hd_addr   (hd_addr),
    .hd_wdata  (hd_wdata),
    .hd_done   (hd_done),
    .hd_rdata  (hd_rdata),
    .dg_valid  (dg_valid),
    .dg_write  (dg_write),
    .dg_sel    (dg_sel),
    .dg_addr   (dg_addr),
    .dg_lane   (dg_lane),
    .dg_wdata  (dg_wdata),
    .dg_done   (dg_done),
    .dg_rdata  (dg_rdata)
  );

endmodule
