// One bank partition: 16 KiB in 4 ways of 64 sets, with SEC-DED data and a response skid.
module rac_bank
  import rac_pkg::*;
#(
  parameter int RSP_SKID_LINES = 2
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

endmodule
