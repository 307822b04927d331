// Diagnostic engine: runs one DIAG_CMD on the region table, a translation way or a bank macro.
module rac_regs_diag
  import rac_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // COMMAND
  input  logic                        start,
  input  logic                        write,
  input  logic [2:0]                  group,
  input  logic [2:0]                  macro,
  input  logic [7:0][31:0]            data,           // DIAG_DATA
  output logic                        done,
  output logic [7:0]                  result_lanes,   // DIAG_DATA lanes that a read loads now
  output logic [7:0][31:0]            result_data,

  // REGION TABLE
  output logic                        rg_valid,
  output logic                        rg_write,
  input  logic                        rg_done,
  input  logic [127:0]                rg_rdata,

  // TRANSLATION CACHE
  output logic                        hd_valid,
  output logic                        hd_write,
  output logic [1:0]                  hd_way,
  input  logic                        hd_done,
  input  logic [127:0]                hd_rdata,

  // BANK MACROS
  output logic [BANKS-1:0]            dg_valid,
  output logic [BANKS-1:0]            dg_write,
  output logic [BANKS-1:0][2:0]       dg_lane,
  output logic [BANKS-1:0][31:0]      dg_wdata,
  input  logic [BANKS-1:0]            dg_done,
  input  logic [BANKS-1:0][31:0]      dg_rdata
);

  logic             busy;
  logic             write_held;
  logic             to_region;
  logic             to_way;
  logic [BANKS-1:0] to_bank;
  logic [7:0]       bank_lane;      // a bank access, one copy per DIAG_DATA lane
  logic [BANKS-1:0] bank_select;
  logic [2:0]       lane;
  logic [31:0]      lane_data;
  logic [BANKS-1:0] bank_valid;
  logic [2:0]       lane_last;
  logic [2:0]       lane_next;
  logic             answer;         // registered done of the current access
  logic [127:0]     answer_data;
  logic             answer_clk;
  logic             finished;
  logic [31:0]      bank_rdata;

  assign bank_select = group == 3'd0 ? '0 : BANKS'(1) << (group - 3'd1);
  assign finished    = answer && lane == lane_last;
  assign lane_next   = start ? 3'd0 : lane + 3'd1;

  // SEQUENCE
  // A bank's port carries one 32-bit lane per access, so a bank word goes lane by
  // lane, lane 0 first. The bank holds the traffic of the addressed set from lane 0
  // to the end of the last lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      rg_valid   <= 1'b0;
      hd_valid   <= 1'b0;
      bank_valid <= '0;
    end else begin
      done     <= finished;
      rg_valid <= start && group == 3'd0 && macro == 3'd0;
      hd_valid <= start && group == 3'd0 && macro != 3'd0;
      if (start)
        bank_valid <= bank_select;
      else if (answer && !finished)
        bank_valid <= to_bank;
      else
        bank_valid <= '0;
      if (start)
        busy <= 1'b1;
      else if (finished)
        busy <= 1'b0;
    end
  end

  // COMMAND FIELDS
  logic command_clk;
  logic lane_clk;

  rac_clock_gate u_command_gate (
    .clk    (clk),
    .enable (start),
    .scan_en(scan_en),
    .gclk   (command_clk)
  );

  rac_clock_gate u_lane_gate (
    .clk    (clk),
    .enable (start || answer),
    .scan_en(scan_en),
    .gclk   (lane_clk)
  );

  always_ff @(posedge command_clk) begin
    write_held <= write;
    to_region  <= group == 3'd0 && macro == 3'd0;
    to_way     <= group == 3'd0 && macro != 3'd0;
    to_bank    <= bank_select;
    bank_lane  <= {8{|bank_select}};
    hd_way     <= 2'(macro - 3'd1);
    if (group == 3'd0)
      lane_last <= 3'd0;
    else if (macro == DIAG_TAG)
      lane_last <= 3'd7;
    else if (macro == DIAG_CHECK)
      lane_last <= 3'd1;
    else
      lane_last <= 3'd3;
  end

  always_ff @(posedge lane_clk) begin
    lane      <= lane_next;
    lane_data <= data[lane_next];
  end

  // BANK COPIES
  // The banks lie far apart, so each gets its own copy of the access, one cycle
  // behind, placed on the way to it. A bank access therefore takes one more cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dg_valid <= '0;
    else
      dg_valid <= bank_valid;
  end

  always_ff @(posedge clk) begin
    dg_write <= {BANKS{write_held}};
    dg_lane  <= {BANKS{lane}};
    dg_wdata <= {BANKS{lane_data}};
  end

  assign rg_write = write_held;
  assign hd_write = write_held;

  // ANSWER CAPTURE
  // The done pulses and read data come over long wires from the banks and the hub,
  // so they are registered before they reach the clock gates of DIAG_DATA. A bank's
  // answer is registered once more on its way, like its access.
  logic [BANKS-1:0]       bank_done;
  logic [BANKS-1:0][31:0] bank_answer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_done <= '0;
    else
      bank_done <= dg_done;
  end

  always_ff @(posedge clk) begin
    bank_answer <= dg_rdata;
  end

  always_comb begin
    bank_rdata = '0;
    for (int b = 0; b < BANKS; b++)
      bank_rdata = bank_rdata | (bank_answer[b] & {32{to_bank[b]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      answer <= 1'b0;
    else
      answer <= busy && (rg_done || hd_done || |(bank_done & to_bank));
  end

  rac_clock_gate u_answer_gate (
    .clk    (clk),
    .enable (busy && !write_held),
    .scan_en(scan_en),
    .gclk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= to_region ? rg_rdata : to_way ? hd_rdata : {4{bank_rdata}};
  end

  // READ RESULT
  // Each lane has its own copy of the access kind, because the lanes fan out to
  // 256 DIAG_DATA flops.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      result_lanes[k] = answer && !write_held && (bank_lane[k] ? lane == 3'(k) : k < 4);
      result_data[k]  = bank_lane[k] ? answer_data[31:0] : answer_data[32*(k%4) +: 32];
    end
  end

endmodule
