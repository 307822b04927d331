// Response chain from the banks to the west output stage, with the fault answers merged in.
module rac_rsp_path
  import rac_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // LINES FROM THE BANKS
  input  logic [BANKS-1:0]                      rd_valid,
  output logic [BANKS-1:0]                      rd_ready,
  input  logic [BANKS-1:0][LINE_BITS-1:0]       rd_data,
  input  logic [BANKS-1:0][REQTAG_BITS-1:0]     rd_tag,

  // REGION FAULTS
  input  logic                                  rf_valid,
  output logic                                  rf_ready,
  input  logic [REQTAG_BITS-1:0]                rf_tag,

  // TRANSLATION FAULTS
  input  logic                                  xf_valid,
  output logic                                  xf_ready,
  input  logic [REQTAG_BITS-1:0]                xf_tag,

  // RESPONSE PORT
  output logic                                  rsp_valid,
  input  logic                                  rsp_ready,
  output logic [LINE_BITS-1:0]                  rsp_data,
  output logic [REQTAG_BITS-1:0]                rsp_tag,
  output logic [1:0]                            rsp_status
);

  localparam int CHAIN_BITS = REQTAG_BITS + LINE_BITS;
  localparam int WEST_BITS  = 2 + CHAIN_BITS;

  logic                  middle_valid;
  logic                  middle_ready;
  logic [CHAIN_BITS-1:0] middle_data;
  logic                  near_valid;
  logic                  near_ready;
  logic [CHAIN_BITS-1:0] near_data;
  logic                  north_valid;
  logic                  north_ready;
  logic [CHAIN_BITS-1:0] north_data;
  logic [3:0]            west_ready;

  // MERGE BESIDE U_BANK1
  rac_rsp_merge #(
    .INPUTS(2),
    .WIDTH (CHAIN_BITS)
  ) u_merge1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid ({rd_valid[2], rd_valid[1]}),
    .in_ready ({rd_ready[2], rd_ready[1]}),
    .in_data  ({{rd_tag[2], rd_data[2]}, {rd_tag[1], rd_data[1]}}),
    .out_valid(middle_valid),
    .out_ready(middle_ready),
    .out_data (middle_data)
  );

  // MERGE BESIDE U_BANK0
  rac_rsp_merge #(
    .INPUTS(2),
    .WIDTH (CHAIN_BITS)
  ) u_merge0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid ({middle_valid, rd_valid[0]}),
    .in_ready ({middle_ready, rd_ready[0]}),
    .in_data  ({middle_data, {rd_tag[0], rd_data[0]}}),
    .out_valid(near_valid),
    .out_ready(near_ready),
    .out_data (near_data)
  );

  // STAGE FROM U_BANK3
  rac_hop #(
    .WIDTH(CHAIN_BITS)
  ) u_north (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (rd_valid[3]),
    .in_ready (rd_ready[3]),
    .in_data  ({rd_tag[3], rd_data[3]}),
    .out_valid(north_valid),
    .out_ready(north_ready),
    .out_data (north_data)
  );

  // WEST OUTPUT STAGE
  // Only the two line inputs are offered slots while idle, because faults have no
  // latency bound and a hit has none to spare.
  rac_rsp_merge #(
    .INPUTS   (4),
    .WIDTH    (WEST_BITS),
    .PREFERRED(4'b0011)
  ) u_west (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid ({xf_valid, rf_valid, north_valid, near_valid}),
    .in_ready (west_ready),
    .in_data  ({{STATUS_XLAT_FAULT, xf_tag, LINE_BITS'(0)},
                {STATUS_REGION_FAULT, rf_tag, LINE_BITS'(0)},
                {STATUS_OK, north_data},
                {STATUS_OK, near_data}}),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data ({rsp_status, rsp_tag, rsp_data})
  );

  assign near_ready  = west_ready[0];
  assign north_ready = west_ready[1];
  assign rf_ready    = west_ready[2];
  assign xf_ready    = west_ready[3];

endmodule
