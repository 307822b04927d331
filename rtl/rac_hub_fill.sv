// Fill input buffer and the forwarding register that hands fills to their banks.
module rac_hub_fill
  import rac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,
  input  logic [EPOCH_BITS-1:0] epoch,

  // FILL PORT
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [47:6]           fill_va,
  input  logic [PID_BITS-1:0]   fill_pid,
  input  logic [KEY_BITS-1:0]   fill_key,
  input  logic [EPOCH_BITS-1:0] fill_epoch,
  input  logic                  fill_install,
  input  logic [LINE_BITS-1:0]  fill_data,

  // FILLS TO THE BANKS
  output logic [BANKS-1:0]      fl_valid,
  input  logic [BANKS-1:0]      fl_ready,
  output logic [47:8]           fl_va,
  output logic [PID_BITS-1:0]   fl_pid,
  output logic [KEY_BITS-1:0]   fl_key,
  output logic [EPOCH_BITS-1:0] fl_epoch,
  output logic [LINE_BITS-1:0]  fl_data,

  // ANSWERED MISS
  output logic                  taken,          // a fill left the buffer, installed or dropped
  output logic [EPOCH_BITS-1:0] taken_epoch
);

  localparam int FILL_BITS = 42 + PID_BITS + KEY_BITS + EPOCH_BITS + 1 + LINE_BITS;

  // INPUT BUFFER
  logic                  input_ready;
  logic                  head_valid;
  logic                  head_ready;
  logic [FILL_BITS-1:0]  head;
  logic [47:6]           head_va;
  logic [PID_BITS-1:0]   head_pid;
  logic [KEY_BITS-1:0]   head_key;
  logic [EPOCH_BITS-1:0] head_epoch;
  logic                  head_install;
  logic [LINE_BITS-1:0]  head_data;

  assign fill_ready = input_ready && core_ready;

  rac_hop #(.WIDTH(FILL_BITS)) u_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (fill_valid && core_ready),
    .in_ready (input_ready),
    .in_data  ({fill_va, fill_pid, fill_key, fill_epoch, fill_install, fill_data}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data (head)
  );

  assign {head_va, head_pid, head_key, head_epoch, head_install, head_data} = head;

  // FORWARD OR DROP
  // The count of the fill's epoch drops only when the fill leaves this buffer, so
  // the epoch value cannot be reused while the fill still waits here.
  logic keep;
  logic forward_free;
  logic forward_load;

  assign keep         = head_install && head_epoch == epoch;
  assign forward_free = fl_valid == '0 || (fl_valid & fl_ready) != '0;
  assign forward_load = head_valid && keep && forward_free;
  assign head_ready   = !keep || forward_free;
  assign taken        = head_valid && head_ready;
  assign taken_epoch  = head_epoch;

  // FORWARDING REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      fl_valid <= '0;
    else if (forward_load)
      fl_valid <= BANKS'(1) << head_va[7:6];
    else
      fl_valid <= fl_valid & ~fl_ready;
  end

  always_ff @(posedge clk) begin
    if (forward_load) begin
      fl_va    <= head_va[47:8];
      fl_pid   <= head_pid;
      fl_key   <= head_key;
      fl_epoch <= head_epoch;
      fl_data  <= head_data;
    end
  end

endmodule
