// APB half of the register crossing: holds each access and raises a request to the core clock.
module rac_apb_slave (
  input  logic        clk,              // apb_clk
  input  logic        rst_n,            // from the APB reset synchronizer
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,           // before the reset gate in rac_top
  output logic        pslverr,

  // CROSSING TO THE CORE CLOCK
  output logic        bus_req,
  output logic        bus_write,        // held while bus_req is up
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,          // asynchronous
  input  logic [31:0] bus_rdata,        // held while bus_ack is up
  input  logic        bus_error,
  input  logic        core_ready        // asynchronous
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t     state;
  logic       ack_seen;
  logic       core_seen;
  logic [1:0] settle;
  logic       start;

  rac_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in({bus_ack, core_ready}),
    .sync_out({ack_seen, core_seen})
  );

  // The synchronizers restart at 0 with the APB reset, so an access waits two edges
  // until they show the core side, and then until the last acknowledge has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  assign start = state == IDLE && psel && !pready && settle[1] && !ack_seen;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      bus_req <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (start && core_seen) begin
            bus_req <= 1'b1;
            state   <= WAIT_ACK;
          end else if (start) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_seen || !core_seen) begin
            bus_req <= 1'b0;
            pready  <= 1'b1;
            pslverr <= !ack_seen || bus_error;
            state   <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_seen)
            state <= IDLE;
        end
      endcase
    end
  end

  // HELD ACCESS
  logic access_clk;
  logic read_clk;

  rac_clock_gate u_access_gate (
    .clk    (clk),
    .enable (start),
    .scan_en(scan_en),
    .gclk   (access_clk)
  );

  rac_clock_gate u_read_gate (
    .clk    (clk),
    .enable (state == WAIT_ACK && ack_seen),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge access_clk) begin
    bus_write <= pwrite;
    bus_addr  <= paddr;
    bus_wdata <= pwdata;
  end

  always_ff @(posedge read_clk)
    prdata <= bus_rdata;

endmodule
