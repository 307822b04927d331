// Response chain from the banks to the west output stage, with the fault answers merged in.
module rac_rsp_path
  import rac_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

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

  // Every stage is cut into one slice per line quarter, placed where its quarter runs.
  // Each slice keeps its own copy of the stage's valid, ready and round-robin state,
  // and all copies see the same inputs, so they make the same decisions. A ready
  // then drives only its own quarter's registers.
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = LINE_BITS / SLICES;

  logic [SLICES-1:0] middle_valid;
  logic [SLICES-1:0] middle_ready;
  logic [SLICES-1:0] near_valid;
  logic [SLICES-1:0] near_ready;
  logic [SLICES-1:0] north_valid;
  logic [SLICES-1:0] north_ready;
  logic [SLICES-1:0] west_valid;
  logic [SLICES-1:0][1:0] far_ready;
  logic [SLICES-1:0]      near_bank_ready;
  logic [SLICES-1:0]      north_bank_ready;
  logic [SLICES-1:0][3:0] west_ready;

  for (genvar q = 0; q < SLICES; q++) begin : g_quarter
    // Slice 0 also carries the request tag, and in the west stage the status.
    localparam int CHAIN_BITS = q == 0 ? REQTAG_BITS + SLICE_BITS : SLICE_BITS;
    localparam int WEST_BITS  = q == 0 ? 2 + CHAIN_BITS : CHAIN_BITS;

    logic [BANKS-1:0][CHAIN_BITS-1:0] bank_data;
    logic [CHAIN_BITS-1:0]            middle_data;
    logic [CHAIN_BITS-1:0]            near_data;
    logic [CHAIN_BITS-1:0]            north_data;
    logic [3:0][WEST_BITS-1:0]        west_data;
    logic [WEST_BITS-1:0]             out_data;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      if (q == 0) begin : g_tagged
        assign bank_data[b] = {rd_tag[b], rd_data[b][SLICE_BITS-1:0]};
      end else begin : g_plain
        assign bank_data[b] = rd_data[b][q*SLICE_BITS +: SLICE_BITS];
      end
    end

    // MERGE BESIDE U_BANK1
    rac_rsp_merge #(
      .INPUTS(2),
      .WIDTH (CHAIN_BITS)
    ) u_merge1 (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid ({rd_valid[2], rd_valid[1]}),
      .in_ready (far_ready[q]),
      .in_data  ({bank_data[2], bank_data[1]}),
      .out_valid(middle_valid[q]),
      .out_ready(middle_ready[q]),
      .out_data (middle_data)
    );

    // MERGE BESIDE U_BANK0
    rac_rsp_merge #(
      .INPUTS(2),
      .WIDTH (CHAIN_BITS)
    ) u_merge0 (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid ({middle_valid[q], rd_valid[0]}),
      .in_ready ({middle_ready[q], near_bank_ready[q]}),
      .in_data  ({middle_data, bank_data[0]}),
      .out_valid(near_valid[q]),
      .out_ready(near_ready[q]),
      .out_data (near_data)
    );

    // STAGE FROM U_BANK3
    rac_hop #(
      .WIDTH(CHAIN_BITS)
    ) u_north (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (rd_valid[3]),
      .in_ready (north_bank_ready[q]),
      .in_data  (bank_data[3]),
      .out_valid(north_valid[q]),
      .out_ready(north_ready[q]),
      .out_data (north_data)
    );

    // WEST OUTPUT STAGE
    // Only the two line inputs are offered slots while idle, because faults have no
    // latency bound and a hit has none to spare.
    if (q == 0) begin : g_status
      assign west_data = {{STATUS_XLAT_FAULT, xf_tag, SLICE_BITS'(0)},
                          {STATUS_REGION_FAULT, rf_tag, SLICE_BITS'(0)},
                          {STATUS_OK, north_data},
                          {STATUS_OK, near_data}};
    end else begin : g_line
      assign west_data = {SLICE_BITS'(0), SLICE_BITS'(0), north_data, near_data};
    end

    rac_rsp_merge #(
      .INPUTS   (4),
      .WIDTH    (WEST_BITS),
      .PREFERRED(4'b0011)
    ) u_west (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid ({xf_valid, rf_valid, north_valid[q], near_valid[q]}),
      .in_ready (west_ready[q]),
      .in_data  (west_data),
      .out_valid(west_valid[q]),
      .out_ready(rsp_ready),
      .out_data (out_data)
    );

    assign near_ready[q]  = west_ready[q][0];
    assign north_ready[q] = west_ready[q][1];

    if (q == 0) begin : g_status_out
      assign {rsp_status, rsp_tag, rsp_data[SLICE_BITS-1:0]} = out_data;
    end else begin : g_line_out
      assign rsp_data[q*SLICE_BITS +: SLICE_BITS] = out_data;
    end
  end

  // HANDSHAKES
  // The copies agree, so slice 0 answers the banks and the fault queues.
  assign rd_ready   = {north_bank_ready[0], far_ready[0], near_bank_ready[0]};
  assign rsp_valid  = west_valid[0];
  assign rf_ready   = west_ready[0][2];
  assign xf_ready   = west_ready[0][3];

  // CHECKS
  for (genvar q = 1; q < SLICES; q++) begin : g_agree
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) west_valid[q] == west_valid[0] && west_ready[q] == west_ready[0]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) far_ready[q] == far_ready[0] && near_bank_ready[q] == near_bank_ready[0] &&
                                                         north_bank_ready[q] == north_bank_ready[0]);
  end

endmodule
