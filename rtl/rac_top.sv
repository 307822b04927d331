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

endmodule
