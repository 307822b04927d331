// Translation-wait buffer: misses whose page the translation cache did not hold.
module rac_hub_wait
  import rac_pkg::*;
#(
  localparam int EPOCHS       = 1 << EPOCH_BITS,
  localparam int REQUEST_BITS = 42 + PID_BITS + KEY_BITS + GROUP_BITS + REQTAG_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [EPOCH_BITS-1:0]   epoch,

  // NEW ENTRIES
  input  logic                    alloc_valid,
  output logic                    alloc_ready,
  input  logic [REQUEST_BITS-1:0] alloc_request,  // {va[47:6], pid, key, group, tag}

  // TRANSLATION REQUESTS
  output logic                    send_valid,
  input  logic                    send_take,
  output logic [47:12]            send_vpn,
  output logic [PID_BITS-1:0]     send_pid,
  output logic [KEY_BITS-1:0]     send_key,

  // TRANSLATION RESPONSES
  input  logic                    response_valid,
  output logic                    response_pop,
  input  logic [47:12]            response_vpn,
  input  logic [PID_BITS-1:0]     response_pid,
  input  logic [KEY_BITS-1:0]     response_key,
  input  logic [EPOCH_BITS-1:0]   response_epoch,
  input  logic [PPN_BITS-1:0]     response_ppn,
  input  logic                    response_fault,
  output logic                    install_valid,
  input  logic                    install_ready,

  // TRANSLATED MISSES
  output logic                    miss_valid,
  input  logic                    miss_take,
  output logic [REQUEST_BITS-1:0] miss_request,
  output logic [PPN_BITS-1:0]     miss_ppn,
  output logic [EPOCH_BITS-1:0]   miss_epoch,

  // TRANSLATION FAULTS
  output logic                    fault_valid,
  input  logic                    fault_take,
  output logic [REQTAG_BITS-1:0]  fault_tag,

  output logic [EPOCHS-1:0]       held_epochs
);

  localparam int ENTRIES = 4;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_SEND,      // translation request to send
    ENTRY_SENT,      // translation request sent, waiting for the response
    ENTRY_MISS,      // translated, to leave on the miss port
    ENTRY_FAULT      // refused, to leave as a translation fault
  } entry_state_t;

  entry_state_t            state   [ENTRIES];
  logic [REQUEST_BITS-1:0] request [ENTRIES];
  logic [PPN_BITS-1:0]     ppn     [ENTRIES];
  logic [EPOCH_BITS-1:0]   stamp   [ENTRIES];

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_send;
  logic [ENTRIES-1:0] is_miss;
  logic [ENTRIES-1:0] is_fault;
  logic [ENTRIES-1:0] is_sent;
  logic [ENTRIES-1:0] same_page;
  logic [ENTRIES-1:0] answered;
  logic [ENTRIES-1:0] free_pick;
  logic [ENTRIES-1:0] send_pick;
  logic [ENTRIES-1:0] miss_pick;
  logic [ENTRIES-1:0] fault_pick;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_free[i]   = state[i] == ENTRY_FREE;
      is_send[i]   = state[i] == ENTRY_SEND;
      is_sent[i]   = state[i] == ENTRY_SENT;
      is_miss[i]   = state[i] == ENTRY_MISS;
      is_fault[i]  = state[i] == ENTRY_FAULT;
      same_page[i] = (is_send[i] || is_sent[i]) &&
                     request[i][REQUEST_BITS-1 -: 36] == response_vpn &&
                     request[i][KEY_BITS+GROUP_BITS+REQTAG_BITS +: PID_BITS] == response_pid &&
                     request[i][GROUP_BITS+REQTAG_BITS +: KEY_BITS] == response_key;
    end
  end

  // RESPONSES
  // A current response serves every waiting entry of its page, also one that has not
  // sent its own request yet, and is installed, so it waits for the install port. A
  // stale one makes the entries that sent a request send it again at the current epoch.
  logic current;

  assign current       = response_epoch == epoch;
  assign answered      = same_page & (current ? '1 : is_sent);
  assign install_valid = response_valid && current && !response_fault;
  assign response_pop  = response_valid && (!install_valid || install_ready);

  assign free_pick  = is_free & -is_free;
  assign send_pick  = is_send & -is_send;
  assign miss_pick  = is_miss & -is_miss;
  assign fault_pick = is_fault & -is_fault;

  // OUTPUT CHOICE
  logic [1:0] send_index;
  logic [1:0] miss_index;
  logic [1:0] fault_index;

  always_comb begin
    send_index  = '0;
    miss_index  = '0;
    fault_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (send_pick[i])
        send_index = send_index | 2'(i);
      if (miss_pick[i])
        miss_index = miss_index | 2'(i);
      if (fault_pick[i])
        fault_index = fault_index | 2'(i);
    end
  end

  assign alloc_ready  = |is_free;
  assign send_valid   = |is_send;
  assign send_vpn     = request[send_index][REQUEST_BITS-1 -: 36];
  assign send_pid     = request[send_index][KEY_BITS+GROUP_BITS+REQTAG_BITS +: PID_BITS];
  assign send_key     = request[send_index][GROUP_BITS+REQTAG_BITS +: KEY_BITS];
  assign miss_valid   = |is_miss;
  assign miss_request = request[miss_index];
  assign miss_ppn     = ppn[miss_index];
  assign miss_epoch   = stamp[miss_index];
  assign fault_valid  = |is_fault;
  assign fault_tag    = request[fault_index][REQTAG_BITS-1:0];

  always_comb begin
    held_epochs = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (is_miss[i])
        held_epochs[stamp[i]] = 1'b1;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++)
        state[i] <= ENTRY_FREE;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_valid && free_pick[i])
          state[i] <= ENTRY_SEND;
        if (send_take && send_pick[i])
          state[i] <= ENTRY_SENT;
        if (response_pop && answered[i])
          state[i] <= !current ? ENTRY_SEND : response_fault ? ENTRY_FAULT : ENTRY_MISS;
        if ((miss_take && miss_pick[i]) || (fault_take && fault_pick[i]))
          state[i] <= ENTRY_FREE;
      end
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                           request_clk;
    logic                           answer_clk;
    logic [REQUEST_BITS-1:0]        held_request;
    logic [PPN_BITS+EPOCH_BITS-1:0] held_answer;

    rac_clock_gate u_request_gate (
      .clk    (clk),
      .enable (alloc_valid && free_pick[i]),
      .scan_en(scan_en),
      .gclk   (request_clk)
    );

    rac_clock_gate u_answer_gate (
      .clk    (clk),
      .enable (response_pop && answered[i]),
      .scan_en(scan_en),
      .gclk   (answer_clk)
    );

    always_ff @(posedge request_clk)
      held_request <= alloc_request;

    always_ff @(posedge answer_clk)
      held_answer <= {response_ppn, response_epoch};

    assign request[i]         = held_request;
    assign {ppn[i], stamp[i]} = held_answer;
  end

  // INTERFACE CHECKS
  a_alloc_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) alloc_valid |-> alloc_ready);

endmodule
