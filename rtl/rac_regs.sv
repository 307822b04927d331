// Core half of the register crossing: registers, error counters and the diagnostic engine.
module rac_regs
  import rac_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        core_ready,
  input  logic [EPOCH_BITS-1:0]       epoch,
  input  logic                        inv_busy,

  // CROSSING FROM THE APB CLOCK
  input  logic                        bus_req,        // asynchronous
  input  logic                        bus_write,      // held while bus_req is up
  input  logic [11:2]                 bus_addr,
  input  logic [31:0]                 bus_wdata,
  output logic                        bus_ack,
  output logic [31:0]                 bus_rdata,      // held while bus_ack is up
  output logic                        bus_error,

  // ERROR EVENTS OF THE BANKS
  input  logic [BANKS-1:0]            err_single,
  input  logic [BANKS-1:0]            err_double,

  // REGION TABLE
  output logic                        rg_valid,
  output logic                        rg_write,
  output logic [7:0]                  rg_addr,
  output logic [127:0]                rg_wdata,
  input  logic                        rg_done,
  input  logic [127:0]                rg_rdata,

  // TRANSLATION CACHE
  output logic                        hd_valid,
  output logic                        hd_write,
  output logic [1:0]                  hd_way,
  output logic [7:0]                  hd_addr,
  output logic [127:0]                hd_wdata,
  input  logic                        hd_done,
  input  logic [127:0]                hd_rdata,

  // BANK MACROS
  output logic [BANKS-1:0]            dg_valid,
  output logic [BANKS-1:0]            dg_write,
  output logic [BANKS-1:0][2:0]       dg_sel,
  output logic [BANKS-1:0][7:0]       dg_addr,
  output logic [BANKS-1:0][2:0]       dg_lane,
  output logic [BANKS-1:0][31:0]      dg_wdata,
  input  logic [BANKS-1:0]            dg_done,
  input  logic [BANKS-1:0][31:0]      dg_rdata
);

  // REGISTER MAP
  localparam logic [11:0] OFFSET_ID              = 12'h000;
  localparam logic [11:0] OFFSET_STATUS          = 12'h004;
  localparam logic [11:0] OFFSET_ERR_CORRECTED   = 12'h010;
  localparam logic [11:0] OFFSET_ERR_UNCORRECTED = 12'h014;
  localparam logic [11:0] OFFSET_DIAG_ADDR       = 12'h020;
  localparam logic [11:0] OFFSET_DIAG_CMD        = 12'h024;
  localparam logic [31:0] RAC_ID                 = 32'h5241_4301;
  localparam logic [31:0] COMMAND_READ           = 32'd1;
  localparam logic [31:0] COMMAND_WRITE          = 32'd2;

  typedef enum logic [1:0] {
    IDLE,
    DIAG,
    ACK
  } state_t;

  typedef struct packed {
    logic [2:0] group;
    logic [2:0] macro;
    logic [7:0] word;
  } diag_addr_t;

  state_t           state;
  logic             req_seen;
  logic             abandoned;      // the request fell while a command ran
  logic             start;
  logic [11:0]      offset;
  logic             known;
  logic [31:0]      read_value;
  logic             command_ok;
  logic             target_ok;
  logic             diag_start;
  logic             refused;
  logic             writing;
  logic             clear_corrected;
  logic             clear_uncorrected;
  logic             diag_done;
  diag_addr_t       diag_addr;
  logic [7:0][31:0] diag_data;
  logic [7:0]       result_lanes;
  logic [7:0][31:0] result_data;
  logic [2:0]       single_events;
  logic [2:0]       double_events;
  logic [15:0]      err_corrected;
  logic [15:0]      err_uncorrected;

  rac_sync u_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(bus_req),
    .sync_out(req_seen)
  );

  // DECODE
  // The held address and data are used only in the cycle in which the synchronized
  // request is first seen, so a new access after an APB reset cannot change a command.
  assign start  = state == IDLE && req_seen && core_ready;
  assign offset = {bus_addr, 2'b00};

  always_comb begin
    known      = 1'b1;
    read_value = '0;
    casez (offset)
      OFFSET_ID:              read_value = RAC_ID;
      OFFSET_STATUS:          read_value = 32'({epoch, inv_busy, core_ready});
      OFFSET_ERR_CORRECTED:   read_value = 32'(err_corrected);
      OFFSET_ERR_UNCORRECTED: read_value = 32'(err_uncorrected);
      OFFSET_DIAG_ADDR:       read_value = 32'(diag_addr);
      OFFSET_DIAG_CMD:        read_value = '0;
      12'b0000_010?_??00:     read_value = diag_data[bus_addr[4:2]];
      default:                known = 1'b0;
    endcase
  end

  assign command_ok = bus_wdata == COMMAND_READ || bus_wdata == COMMAND_WRITE;
  assign target_ok  = diag_addr.group == 3'd0 ? diag_addr.macro <= 3'd4 :
                      diag_addr.group <= 3'd4 && diag_addr.macro <= 3'd5;
  assign diag_start = start && bus_write && offset == OFFSET_DIAG_CMD && command_ok && target_ok;
  assign refused    = !known || (bus_write && offset == OFFSET_DIAG_CMD && !(command_ok && target_ok));
  assign writing    = start && bus_write;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      bus_ack   <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (diag_start) begin
            state <= DIAG;
          end else if (start) begin
            bus_ack <= 1'b1;
            state   <= ACK;
          end
        end
        DIAG: begin
          if (!req_seen)
            abandoned <= 1'b1;
          if (diag_done && (abandoned || !req_seen)) begin
            state <= IDLE;
          end else if (diag_done) begin
            bus_ack <= 1'b1;
            state   <= ACK;
          end
        end
        default: begin
          if (!req_seen) begin
            bus_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  logic answer_clk;

  rac_clock_gate u_answer_gate (
    .clk    (clk),
    .enable (start),
    .scan_en(scan_en),
    .gclk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    bus_rdata <= read_value;
    bus_error <= refused;
  end

  // DIAG_ADDR
  // The gate also opens under reset.
  logic address_clk;

  rac_clock_gate u_address_gate (
    .clk    (clk),
    .enable (writing && offset == OFFSET_DIAG_ADDR || !rst_n),
    .scan_en(scan_en),
    .gclk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n)
      diag_addr <= '0;
    else
      diag_addr <= bus_wdata[13:0];
  end

  // Each bank gets its own copy of the address, one cycle behind and placed on the
  // way to it, because the banks lie far apart. DIAG_ADDR is written by an access of
  // its own, so the copies have settled before any command.
  diag_addr_t bank_addr [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      bank_addr[b] <= diag_addr;
  end

  // DIAG_DATA
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic        load;
    logic        lane_clk;
    logic [31:0] value;

    assign load = (writing && offset == 12'h040 + 12'(4 * k)) || result_lanes[k];

    rac_clock_gate u_gate (
      .clk    (clk),
      .enable (load),
      .scan_en(scan_en),
      .gclk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= result_lanes[k] ? result_data[k] : bus_wdata;
    end

    assign diag_data[k] = value;
  end

  // DIAGNOSTIC ENGINE
  rac_regs_diag u_diag (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (diag_start),
    .write       (bus_wdata == COMMAND_WRITE),
    .group       (diag_addr.group),
    .macro       (diag_addr.macro),
    .data        (diag_data),
    .done        (diag_done),
    .result_lanes(result_lanes),
    .result_data (result_data),
    .rg_valid    (rg_valid),
    .rg_write    (rg_write),
    .rg_done     (rg_done),
    .rg_rdata    (rg_rdata),
    .hd_valid    (hd_valid),
    .hd_write    (hd_write),
    .hd_way      (hd_way),
    .hd_done     (hd_done),
    .hd_rdata    (hd_rdata),
    .dg_valid    (dg_valid),
    .dg_write    (dg_write),
    .dg_lane     (dg_lane),
    .dg_wdata    (dg_wdata),
    .dg_done     (dg_done),
    .dg_rdata    (dg_rdata)
  );

  assign rg_addr  = diag_addr.word;
  assign rg_wdata = diag_data[3:0];
  assign hd_addr  = diag_addr.word;
  assign hd_wdata = diag_data[3:0];
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      dg_sel[b]  = bank_addr[b].macro;
      dg_addr[b] = bank_addr[b].word;
    end
  end

  // ERROR COUNTERS
  // The bank pulses are counted into a register first because they come over long
  // wires, and a clear takes effect one cycle after the write is decoded.
  function automatic logic [2:0] count_ones(input logic [BANKS-1:0] events);
    logic [2:0] sum;
    sum = '0;
    for (int b = 0; b < BANKS; b++)
      sum = sum + 3'(events[b]);
    return sum;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_events     <= '0;
      double_events     <= '0;
      clear_corrected   <= 1'b0;
      clear_uncorrected <= 1'b0;
      err_corrected     <= '0;
      err_uncorrected   <= '0;
    end else begin
      single_events     <= count_ones(err_single);
      double_events     <= count_ones(err_double);
      clear_corrected   <= writing && offset == OFFSET_ERR_CORRECTED;
      clear_uncorrected <= writing && offset == OFFSET_ERR_UNCORRECTED;
      err_corrected     <= clear_corrected ? 16'(single_events) : saturating_add(err_corrected, single_events);
      err_uncorrected   <= clear_uncorrected ? 16'(double_events) : saturating_add(err_uncorrected, double_events);
    end
  end

endmodule
