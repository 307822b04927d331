// Fill input buffer and the forwarding stage that hands fills to their banks.
module rac_hub_fill
  import rac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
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
  output logic [BANKS-1:0]                 fl_valid,
  input  logic [BANKS-1:0]                 fl_ready,
  output logic [BANKS-1:0][47:8]           fl_va,          // one copy per bank
  output logic [BANKS-1:0][PID_BITS-1:0]   fl_pid,
  output logic [BANKS-1:0][KEY_BITS-1:0]   fl_key,
  output logic [BANKS-1:0][EPOCH_BITS-1:0] fl_epoch,
  output logic [LINE_BITS-1:0]             fl_data,

  // ANSWERED MISS
  output logic                  taken,          // a fill left the buffer, installed or dropped
  output logic [EPOCH_BITS-1:0] taken_epoch
);

  // The two-entry input buffer and the forwarding stage hold at most three fills,
  // which stay in three slots from arrival to departure. Only slot pointers move, so
  // a bank's ready, which comes a long way, reaches a few pointer flops and no data
  // enable. The forwarded slot is selected onto the bank buses by a one-hot mux.
  localparam int SLOTS = 3;

  typedef struct packed {
    logic [47:6]           va;
    logic [PID_BITS-1:0]   pid;
    logic [KEY_BITS-1:0]   key;
    logic [EPOCH_BITS-1:0] epoch;
    logic                  install;
    logic [LINE_BITS-1:0]  data;
  } fill_t;

  fill_t                 slot [SLOTS];
  logic [SLOTS-1:0]      used;
  logic [SLOTS-1:0]      free_slot;        // lowest free slot, one-hot
  logic [SLOTS-1:0]      head_slot;        // oldest fill of the input buffer
  logic [SLOTS-1:0]      spare_slot;       // second fill of the input buffer
  logic [SLOTS-1:0]      forward_slot;     // fill offered to its bank
  logic                  input_ready;
  logic                  head_valid;
  logic                  spare_valid;
  logic                  push;
  logic                  head_free;
  logic [1:0]            count_next;
  logic                  head_install;
  logic [EPOCH_BITS-1:0] head_epoch;
  logic [1:0]            head_bank;

  // INPUT BUFFER
  // The same two-entry order and registered ready as rac_hop, kept as pointers.
  assign fill_ready = input_ready && core_ready;
  assign push       = fill_valid && core_ready && input_ready;
  assign head_free  = !head_valid || taken;
  assign count_next = 2'(head_valid) + 2'(spare_valid) + 2'(push) - 2'(taken);

  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!used[i])
        free_slot = SLOTS'(1) << i;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid  <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
      input_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot  <= '0;
      spare_slot <= '0;
    end else begin
      if (head_free && spare_valid)
        head_slot <= spare_slot;
      else if (head_free)
        head_slot <= free_slot;
      if (push && (spare_valid || !head_free))
        spare_slot <= free_slot;
    end
  end

  // SLOT STORAGE
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic  write_clk;
    fill_t value;

    rac_clock_gate u_gate (
      .clk    (clk),
      .enable (push && free_slot[i]),
      .scan_en(scan_en),
      .gclk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value <= {fill_va, fill_pid, fill_key, fill_epoch, fill_install, fill_data};
    end

    assign slot[i] = value;
  end

  always_comb begin
    head_install = 1'b0;
    head_epoch   = '0;
    head_bank    = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (head_slot[i]) begin
        head_install = head_install | slot[i].install;
        head_epoch   = head_epoch | slot[i].epoch;
        head_bank    = head_bank | slot[i].va[7:6];
      end
    end
  end

  // FORWARD OR DROP
  // The count of the fill's epoch drops only when the fill leaves the input buffer,
  // so the epoch value cannot be reused while the fill still waits there.
  logic keep;
  logic forward_free;
  logic forward_load;
  logic forward_done;

  assign keep         = head_install && head_epoch == epoch;
  assign forward_done = (fl_valid & fl_ready) != '0;
  assign forward_free = fl_valid == '0 || forward_done;
  assign forward_load = head_valid && keep && forward_free;
  assign taken        = head_valid && (!keep || forward_free);
  assign taken_epoch  = head_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fl_valid <= '0;
    else if (forward_load)
      fl_valid <= BANKS'(1) << head_bank;
    else
      fl_valid <= fl_valid & ~fl_ready;
  end

  // The forwarded slot steers some 580 multiplexers whose outputs run to four banks
  // over different edges, so each bank's copy of the fill header and each line
  // quarter have their own copy of the pointer.
  logic [BANKS-1:0][SLOTS-1:0] header_slot;
  logic [3:0][SLOTS-1:0]       quarter_slot;

  // The pointers share one gate, which also opens under reset. Its enable waits
  // for the banks' readies, which come a long way.
  logic forward_clk;

  rac_clock_gate u_forward_gate (
    .clk    (clk),
    .enable (forward_load || !rst_n),
    .scan_en(scan_en),
    .gclk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (!rst_n) begin
      forward_slot <= '0;
      header_slot  <= '0;
      quarter_slot <= '0;
    end else begin
      forward_slot <= head_slot;
      header_slot  <= {BANKS{head_slot}};
      quarter_slot <= {4{head_slot}};
    end
  end

  // SLOT USE
  // A slot is freed when its fill is dropped at the head or taken by its bank.
  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= '0;
    else
      used <= (used | (push ? free_slot : '0))
              & ~(taken && !keep ? head_slot : '0)
              & ~(forward_done ? forward_slot : '0);
  end

  // FORWARDED FILL
  always_comb begin
    fl_va    = '0;
    fl_pid   = '0;
    fl_key   = '0;
    fl_epoch = '0;
    fl_data  = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (header_slot[b][i]) begin
          fl_va[b]    = fl_va[b] | slot[i].va[47:8];
          fl_pid[b]   = fl_pid[b] | slot[i].pid;
          fl_key[b]   = fl_key[b] | slot[i].key;
          fl_epoch[b] = fl_epoch[b] | slot[i].epoch;
        end
      end
      for (int q = 0; q < 4; q++) begin
        if (quarter_slot[q][i])
          fl_data[128*q +: 128] = fl_data[128*q +: 128] | slot[i].data[128*q +: 128];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> free_slot != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (fl_valid != '0) |-> (used & forward_slot) != '0);

endmodule
