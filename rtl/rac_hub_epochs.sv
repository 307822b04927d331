// Epoch, outstanding misses and translation requests per epoch value, and the invalidation handshake.
module rac_hub_epochs
  import rac_pkg::*;
#(
  localparam int EPOCHS = 1 << EPOCH_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,

  // SHOOTDOWN PORT
  input  logic                  inv_valid,
  output logic                  inv_ready,
  input  logic [PID_BITS-1:0]   inv_pid,
  input  logic [KEY_BITS-1:0]   inv_key,
  output logic                  inv_ack,

  // INVALIDATION STATE
  output logic [EPOCH_BITS-1:0] epoch,
  output logic                  inv_busy,
  output logic                  iv_start,       // also starts the translation cache sweep
  output logic [PID_BITS-1:0]   iv_pid,
  output logic [KEY_BITS-1:0]   iv_key,
  input  logic [BANKS-1:0]      iv_done,
  input  logic                  sweep_done,

  // OUTSTANDING COUNTS
  input  logic                  miss_sent,      // into the miss output buffer
  input  logic [EPOCH_BITS-1:0] miss_epoch,
  input  logic                  miss_out,       // transfer on the miss port
  input  logic [EPOCH_BITS-1:0] miss_out_epoch,
  input  logic                  request_sent,   // translation request, at the current epoch
  input  logic                  fill_taken,
  input  logic [EPOCH_BITS-1:0] fill_epoch,
  input  logic                  response_taken,
  input  logic [EPOCH_BITS-1:0] response_epoch,
  input  logic [EPOCHS-1:0]     held_epochs,    // translations not yet in the miss output buffer
  output logic [EPOCHS-1:0]     epoch_room
);

  // A count stops at COUNT_MAX. Up to five additions can land after the count that a
  // room flag was taken from, so a miss or a request of an epoch is sent only while
  // that count was below COUNT_MAX - 4.
  localparam int COUNT_BITS = 10;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic [COUNT_BITS-1:0] outstanding [EPOCHS];
  logic                  inv_take;
  logic [EPOCH_BITS-1:0] next_epoch;
  logic [BANKS-1:0]      bank_swept;
  logic                  cache_swept;
  logic                  finish;

  logic [1:0]            buffered;       // misses in the output buffer
  logic [1:0]            buffered_old;   // of those, misses of an earlier epoch
  logic [1:0]            buffered_next;
  logic                  old_held;

  assign inv_take   = inv_valid && inv_ready;
  assign finish     = inv_busy && cache_swept && bank_swept == '1 && !old_held;
  assign next_epoch = epoch + EPOCH_BITS'(1);

  // OLD TRANSLATIONS
  // The acknowledge waits until every translation read under an earlier epoch has
  // left on the miss port or ended, because the host may reuse the page after it.
  // At the advance every miss in the output buffer becomes one of an earlier epoch.
  assign old_held      = (held_epochs & ~(EPOCHS'(1) << epoch)) != '0 || buffered_old != '0;
  assign buffered_next = buffered + 2'(miss_sent) - 2'(miss_out);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered     <= '0;
      buffered_old <= '0;
    end else begin
      buffered <= buffered_next;
      if (inv_take)
        buffered_old <= buffered_next;
      else
        buffered_old <= buffered_old + 2'(miss_sent && miss_epoch != epoch)
                                     - 2'(miss_out && miss_out_epoch != epoch);
    end
  end

  // OUTSTANDING COUNTS
  // Answers are subtracted one cycle late, which only keeps a count high for longer
  // and takes the fill's bank handshake off the adders. A translation request is
  // added one cycle late too. It carries the current epoch, which the next advance
  // cannot reach, so the delay never lets an advance through.
  logic [COUNT_BITS-1:0] next_outstanding [EPOCHS];
  logic [1:0]            added            [EPOCHS];
  logic [1:0]            removed          [EPOCHS];
  logic                  fill_counted;
  logic [EPOCH_BITS-1:0] fill_counted_epoch;
  logic                  response_counted;
  logic [EPOCH_BITS-1:0] response_counted_epoch;
  logic                  request_counted;
  logic [EPOCH_BITS-1:0] request_counted_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_counted     <= 1'b0;
      response_counted <= 1'b0;
      request_counted  <= 1'b0;
    end else begin
      fill_counted     <= fill_taken;
      response_counted <= response_taken;
      request_counted  <= request_sent;
    end
  end

  always_ff @(posedge clk) begin
    fill_counted_epoch     <= fill_epoch;
    response_counted_epoch <= response_epoch;
    request_counted_epoch  <= epoch;
  end

  always_comb begin
    for (int e = 0; e < EPOCHS; e++) begin
      added[e]            = 2'(miss_sent && miss_epoch == EPOCH_BITS'(e))
                            + 2'(request_counted && request_counted_epoch == EPOCH_BITS'(e));
      removed[e]          = 2'(fill_counted && fill_counted_epoch == EPOCH_BITS'(e))
                            + 2'(response_counted && response_counted_epoch == EPOCH_BITS'(e));
      next_outstanding[e] = outstanding[e] + COUNT_BITS'(added[e]) - COUNT_BITS'(removed[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < EPOCHS; e++) begin
        outstanding[e] <= '0;
        epoch_room[e]  <= 1'b0;
      end
    end else begin
      for (int e = 0; e < EPOCHS; e++) begin
        outstanding[e] <= next_outstanding[e];
        epoch_room[e]  <= outstanding[e] < COUNT_MAX - COUNT_BITS'(4);
      end
    end
  end

  // SHOOTDOWN HANDSHAKE
  // The epoch that the next advance reaches must have nothing outstanding, and no
  // undecided translation may carry it either, so no epoch value is reused while live.
  // The ready rises with the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ready   <= 1'b0;
      inv_busy    <= 1'b0;
      inv_ack     <= 1'b0;
      iv_start    <= 1'b0;
      epoch       <= '0;
      bank_swept  <= '0;
      cache_swept <= 1'b0;
    end else begin
      inv_ready <= core_ready && (!inv_busy || finish) && !inv_take &&
                   outstanding[next_epoch] == '0 && !held_epochs[next_epoch];
      iv_start  <= inv_take;
      inv_ack   <= finish;
      if (inv_take) begin
        epoch       <= next_epoch;
        inv_busy    <= 1'b1;
        bank_swept  <= '0;
        cache_swept <= 1'b0;
      end else begin
        if (finish)
          inv_busy <= 1'b0;
        bank_swept  <= bank_swept | iv_done;
        cache_swept <= cache_swept || sweep_done;
      end
    end
  end

  logic owner_clk;

  rac_clock_gate u_owner_gate (
    .clk    (clk),
    .enable (inv_take),
    .scan_en(scan_en),
    .gclk   (owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    iv_pid <= inv_pid;
    iv_key <= inv_key;
  end

  // INTERFACE CHECKS
  a_done_in_sweep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) iv_done != '0 |-> inv_busy);
  a_held_current: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   !inv_busy |-> !old_held);
  a_buffer_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   buffered <= 2'd2 && buffered_old <= buffered);

endmodule
