// Hub: translation cache, miss and translation ports, invalidation with epochs, and fill distribution.
module rac_hub
  import rac_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,          // synchronous, from the reset synchronizer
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
  output logic [BANKS-1:0]              fl_valid,
  input  logic [BANKS-1:0]              fl_ready,
  output logic [47:8]                   fl_va,
  output logic [PID_BITS-1:0]           fl_pid,
  output logic [KEY_BITS-1:0]           fl_key,
  output logic [EPOCH_BITS-1:0]         fl_epoch,
  output logic [LINE_BITS-1:0]          fl_data,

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

endmodule
