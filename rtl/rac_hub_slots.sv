// Slot table of the requests in flight, from the west strip until their outcome.
module rac_hub_slots
  import rac_pkg::*;
#(
  localparam int SLOTS        = 1 << ID_BITS,
  localparam int EPOCHS       = 1 << EPOCH_BITS,
  localparam int REQUEST_BITS = 42 + PID_BITS + KEY_BITS + GROUP_BITS + REQTAG_BITS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // REQUESTS
  input  logic                          hq_valid,
  input  logic [ID_BITS-1:0]            hq_id,
  input  logic [REQUEST_BITS-1:0]       hq_request,     // {va[47:6], pid, key, group, tag}
  output logic [SLOTS-1:0]              id_free,

  // TRANSLATION LOOKUP
  output logic                          lookup_valid,
  output logic [ID_BITS:0]              lookup_slot,    // generation bit above the slot number
  output logic [47:12]                  lookup_vpn,
  output logic [PID_BITS-1:0]           lookup_pid,
  output logic [KEY_BITS-1:0]           lookup_key,
  input  logic                          lookup_grant,
  input  logic                          result_valid,
  input  logic [ID_BITS:0]              result_slot,
  input  logic                          result_hit,
  input  logic [PPN_BITS-1:0]           result_ppn,
  input  logic [EPOCH_BITS-1:0]         result_epoch,

  // BANK REPORTS
  input  logic [BANKS-1:0]              report_valid,
  input  logic [BANKS-1:0][ID_BITS-1:0] report_id,
  input  logic [BANKS-1:0]              report_miss,
  output logic [BANKS-1:0]              report_pop,

  // MISSES WITH A TRANSLATION
  output logic                          miss_valid,
  input  logic                          miss_take,
  output logic [REQUEST_BITS-1:0]       miss_request,
  output logic [PPN_BITS-1:0]           miss_ppn,
  output logic [EPOCH_BITS-1:0]         miss_epoch,

  // MISSES WITHOUT ONE
  output logic                          wait_valid,
  input  logic                          wait_take,
  output logic [REQUEST_BITS-1:0]       wait_request,

  // EPOCH VALUES STILL HELD BY UNDECIDED TRANSLATIONS
  output logic [EPOCHS-1:0]             held_epochs
);

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // Bit of the pair (first, second) in the arrival order, first < second.
  function automatic int pair(int first, int second);
    return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // SLOT STATE
  logic                    live       [SLOTS];
  logic                    pending    [SLOTS];    // translation read not launched yet
  logic                    done       [SLOTS];    // translation result present
  logic                    generation [SLOTS];
  logic                    found      [SLOTS];    // translation cache hit
  logic                    missed     [SLOTS];    // bank reported a miss
  logic [EPOCH_BITS-1:0]   stamp      [SLOTS];
  logic [PPN_BITS-1:0]     ppn        [SLOTS];
  logic [REQUEST_BITS-1:0] request    [SLOTS];
  logic [PAIRS-1:0]        first_older;           // slot i arrived before slot j

  logic [SLOTS-1:0]        blocked;
  logic [SLOTS-1:0]        oldest;
  logic [SLOTS-1:0]        ended;
  logic [ID_BITS-1:0]      lookup_id;

  // REQUEST REGISTER
  // The request fields come a long way from the west strip, so they are registered
  // before they spread over the slots.
  logic                    new_valid;
  logic [ID_BITS-1:0]      new_id;
  logic [REQUEST_BITS-1:0] new_request;

  always_ff @(posedge clk) begin
    if (!rst_n)
      new_valid <= 1'b0;
    else
      new_valid <= hq_valid;
  end

  always_ff @(posedge clk) begin
    new_id      <= hq_id;
    new_request <= hq_request;
  end

  // OLDEST PENDING LOOKUP
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i)
          blocked[i] = blocked[i] || (pending[j] && first_older[pair(j, i)]);
        else if (j > i)
          blocked[i] = blocked[i] || (pending[j] && !first_older[pair(i, j)]);
      end
      oldest[i] = pending[i] && !blocked[i];
    end
  end

  logic                    lookup_generation;
  logic [REQUEST_BITS-1:0] lookup_request;

  always_comb begin
    lookup_id         = '0;
    lookup_generation = 1'b0;
    lookup_request    = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (oldest[i]) begin
        lookup_id         = lookup_id | ID_BITS'(i);
        lookup_generation = lookup_generation | generation[i];
        lookup_request    = lookup_request | request[i];
      end
    end
  end

  assign lookup_valid = |oldest;
  assign lookup_slot  = {lookup_generation, lookup_id};
  assign lookup_vpn   = lookup_request[REQUEST_BITS-1 -: 36];
  assign lookup_pid   = lookup_request[KEY_BITS+GROUP_BITS+REQTAG_BITS +: PID_BITS];
  assign lookup_key   = lookup_request[GROUP_BITS+REQTAG_BITS +: KEY_BITS];

  // REPORT DECISIONS
  // Every report is taken at once, and a miss waits in its slot for the miss stage or
  // a wait entry. A bank thus never stalls on the miss port, and its fills go on while
  // miss_ready is low.
  logic [BANKS-1:0]   report_end;
  logic [BANKS-1:0]   report_missed;
  logic [SLOTS-1:0]   translated;       // ready to leave as a miss
  logic [SLOTS-1:0]   untranslated;     // ready for a translation-wait entry
  logic [SLOTS-1:0]   miss_slot;
  logic [SLOTS-1:0]   wait_slot;

  assign report_pop = report_valid;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      report_end[b]    = report_valid[b] && !report_miss[b];
      report_missed[b] = report_valid[b] && report_miss[b];
    end
    for (int i = 0; i < SLOTS; i++) begin
      translated[i]   = live[i] && missed[i] && done[i] && found[i];
      untranslated[i] = live[i] && missed[i] && done[i] && !found[i];
    end
  end

  rac_hub_round_robin #(.WIDTH(SLOTS)) u_miss_choice (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .request(translated),
    .advance(miss_take),
    .grant  (miss_slot)
  );

  rac_hub_round_robin #(.WIDTH(SLOTS)) u_wait_choice (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .request(untranslated),
    .advance(wait_take),
    .grant  (wait_slot)
  );

  always_comb begin
    miss_request = '0;
    miss_ppn     = '0;
    miss_epoch   = '0;
    wait_request = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (miss_slot[i]) begin
        miss_request = miss_request | request[i];
        miss_ppn     = miss_ppn | ppn[i];
        miss_epoch   = miss_epoch | stamp[i];
      end
      if (wait_slot[i])
        wait_request = wait_request | request[i];
    end
  end

  assign miss_valid = |translated;
  assign wait_valid = |untranslated;

  always_comb begin
    ended = (miss_take ? miss_slot : '0) | (wait_take ? wait_slot : '0);
    for (int b = 0; b < BANKS; b++) begin
      if (report_end[b])
        ended[report_id[b]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      id_free <= '0;
    else
      id_free <= ended;
  end

  always_comb begin
    held_epochs = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (live[i] && done[i] && found[i])
        held_epochs[stamp[i]] = 1'b1;
    end
  end

  // SLOT CONTROL
  // A result whose generation bit differs belongs to an earlier use of the slot
  // and is dropped. A new request wins over a result that arrives at the same edge.
  logic               result_current;
  logic [ID_BITS-1:0] result_id;

  assign result_id      = result_slot[ID_BITS-1:0];
  assign result_current = result_valid && result_slot[ID_BITS] == generation[result_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        live[i]       <= 1'b0;
        pending[i]    <= 1'b0;
        done[i]       <= 1'b0;
        missed[i]     <= 1'b0;
        generation[i] <= 1'b0;
      end
    end else begin
      if (lookup_grant)
        pending[lookup_id] <= 1'b0;
      if (result_current)
        done[result_id] <= 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (report_missed[b])
          missed[report_id[b]] <= 1'b1;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (ended[i]) begin
          live[i]    <= 1'b0;
          pending[i] <= 1'b0;
        end
      end
      if (new_valid) begin
        live[new_id]       <= 1'b1;
        pending[new_id]    <= 1'b1;
        done[new_id]       <= 1'b0;
        missed[new_id]     <= 1'b0;
        generation[new_id] <= !generation[new_id];
      end
    end
  end

  // SLOT DATA
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                         result_clk;
    logic                         request_clk;
    logic [PPN_BITS+EPOCH_BITS:0] held_result;
    logic [REQUEST_BITS-1:0]      held_request;

    rac_clock_gate u_result_gate (
      .clk    (clk),
      .enable (result_current && result_id == ID_BITS'(i)),
      .scan_en(scan_en),
      .gclk   (result_clk)
    );

    rac_clock_gate u_request_gate (
      .clk    (clk),
      .enable (new_valid && new_id == ID_BITS'(i)),
      .scan_en(scan_en),
      .gclk   (request_clk)
    );

    always_ff @(posedge result_clk)
      held_result <= {result_hit, result_epoch, result_ppn};

    always_ff @(posedge request_clk)
      held_request <= new_request;

    assign {found[i], stamp[i], ppn[i]} = held_result;
    assign request[i]                   = held_request;
  end

  // ARRIVAL ORDER
  // A new request is younger than every other slot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (new_valid && new_id == ID_BITS'(j))
          first_older[pair(i, j)] <= 1'b1;
        else if (new_valid && new_id == ID_BITS'(i))
          first_older[pair(i, j)] <= 1'b0;
      end
    end
  end

  // INTERFACE CHECKS
  a_slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) new_valid |-> !live[new_id]);

  for (genvar b = 0; b < BANKS; b++) begin : g_report_check
    a_report_live: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                    report_valid[b] |-> live[report_id[b]]);
  end

endmodule
