// Two-entry response stage that merges several valid/ready inputs round-robin.
module rac_rsp_merge #(
  parameter int                INPUTS    = 2,
  parameter int                WIDTH     = 8,
  parameter logic [INPUTS-1:0] PREFERRED = '1     // at most two inputs, offered slots while idle
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [INPUTS-1:0]            in_valid,
  output logic [INPUTS-1:0]            in_ready,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data
);

  localparam logic [INPUTS-1:0] FIRST_PREFERRED = PREFERRED & (~PREFERRED + 1'b1);

  logic              spare_valid;
  logic [WIDTH-1:0]  spare_data;
  logic [INPUTS-1:0] push;
  logic [INPUTS-1:0] first;
  logic [INPUTS-1:0] second;
  logic [WIDTH-1:0]  first_data;
  logic [WIDTH-1:0]  second_data;
  logic              head_free;
  logic              full_next;
  logic              empty_next;
  logic [1:0]        count_next;    // for the checks
  logic [INPUTS-2:0] last;          // waiting input served last, zero for the top one
  logic [INPUTS-1:0] after_last;
  logic [INPUTS-1:0] waiting;
  logic [INPUTS-1:0] waiting_late;
  logic [INPUTS-1:0] waiting_first;

  function automatic logic [INPUTS-1:0] lowest(input logic [INPUTS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // PUSHES
  // Two inputs push in one cycle only into an empty stage, the lower one to the head.
  assign push       = in_valid & in_ready;
  assign first      = lowest(push);
  assign second     = push & ~first;
  assign head_free  = !out_valid || out_ready;
  assign count_next = 2'(out_valid) + 2'(spare_valid) + 2'(|push) + 2'(|second) - 2'(out_valid && out_ready);

  // OCCUPANCY AFTER THE EDGE
  // Spelled out case by case instead of counted, so that the late out_ready passes
  // few gates: a full stage takes no push, one line takes at most one, and only an
  // empty stage takes two.
  assign full_next  = spare_valid ? !out_ready : out_valid ? |push && !out_ready : |second;
  assign empty_next = !spare_valid && !(|push) && head_free;

  // DATA SELECT
  // The data multiplexers are steered by the registered readies and the valids,
  // never by the ready from downstream, which would otherwise share their fanout
  // with the handshake of the stage before. At most two inputs are offered a slot,
  // and an offer that no valid takes up selects data that is not kept.
  logic [INPUTS-1:0] ready_low;
  logic [INPUTS-1:0] ready_high;
  logic [INPUTS-1:0] first_pick;

  assign ready_low  = lowest(in_ready);
  assign ready_high = in_ready & ~ready_low;
  assign first_pick = |(in_valid & ready_low) || ready_high == '0 ? ready_low : ready_high;

  always_comb begin
    first_data  = '0;
    second_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      first_data  = first_data | (in_data[i] & {WIDTH{first_pick[i]}});
      second_data = second_data | (in_data[i] & {WIDTH{ready_high[i]}});
    end
  end

  // GRANTS FOR THE NEXT CYCLE
  // The readies are registered, so every slot is promised a cycle ahead. An input
  // refused now is sure to be valid next and is served first, round-robin. Else the
  // input that pushed now keeps its slot, so that one stream runs at a line a cycle.
  // An empty stage offers both preferred inputs a slot, so a lone line never waits.
  always_comb begin
    after_last = '0;
    for (int i = 1; i < INPUTS; i++)
      after_last[i] = after_last[i-1] | last[i-1];
  end

  assign waiting       = in_valid & ~in_ready;
  assign waiting_late  = waiting & after_last;
  assign waiting_first = |waiting_late ? lowest(waiting_late) : lowest(waiting);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= '0;
      last        <= (INPUTS-1)'(1);
    end else begin
      if (head_free) begin
        out_valid   <= spare_valid || |push;
        spare_valid <= |second;
      end else begin
        spare_valid <= spare_valid || |push;
      end

      if (full_next)
        in_ready <= '0;
      else if (|waiting)
        in_ready <= waiting_first;
      else if (empty_next)
        in_ready <= PREFERRED;
      else if (|push)
        in_ready <= push;
      else
        in_ready <= FIRST_PREFERRED;

      if (!full_next && |waiting)
        last <= waiting_first[INPUTS-2:0];
    end
  end

  // DATA
  // The head reloads whenever it is free, also with nothing to take while out_valid
  // falls, so that the late out_ready drives one clock gate alone. Its fanout to the
  // data flops then stays off the control paths.
  logic head_clk;
  logic spare_clk;

  rac_clock_gate u_head_gate (
    .clk    (clk),
    .enable (head_free),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  rac_clock_gate u_spare_gate (
    .clk    (clk),
    .enable (|push),
    .scan_en(scan_en),
    .gclk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : first_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= |second ? second_data : first_data;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(spare_valid && |push));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(out_valid && |second));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_next == 2'd0 |-> !(|push));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) full_next == (count_next == 2'd2) && empty_next == (count_next == 2'd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |push |-> first == (push & first_pick));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |second |-> second == ready_high);

endmodule
