-- SIZE AND SWITCHES

const
  SLOTS: 2;                -- request slots, and requests taken in a run
  WAIT_ENTRIES: 2;
  LINES: 2;                -- in one page, each in its own bank set
  EPOCHS: 4;               -- 2-bit epoch
  INVALIDATIONS: 2;
  OLD_INVALIDATIONS: 3;    -- taken before the start state
  CHANNEL: 2;              -- messages of one kind in flight
  SWEEP_HIT_MISSES: true;       -- false: a translation hit during a sweep is used
  STALE_RESPONSE_RESENDS: true; -- false: a stale response is only dropped
  EPOCH_AT_TRANSLATION: true;   -- false: a miss takes the epoch as it leaves
  EPOCH_COUNTS: true;           -- false: inv_ready ignores outstanding epochs
  COUNT_HELD: true;             -- false: inv_ready ignores misses not yet sent
  HELD_BEFORE_ACK: true;        -- false: inv_ack ignores translations not yet sent

type
  slot_t: scalarset(SLOTS);
  channel_t: scalarset(CHANNEL);
  epoch_t: 0..EPOCHS-1;
  line_t: 0..LINES-1;
  sweep_index_t: 0..LINES;
  old_miss_t: enum { NO_OLD_MISS, AT_HOST, QUEUED };
  generation_t: 0..OLD_INVALIDATIONS+INVALIDATIONS;
  slot_count_t: 0..SLOTS;
  inv_count_t: 0..INVALIDATIONS;

  phase_t: enum {
    FREE,
    TAKEN,          -- region check passed, translation-cache read next
    TRANSLATED,     -- epoch and translation result held, bank compare next
    LOOKED_UP,      -- bank result on its way to the hub
    WAIT_SEND,      -- translation-wait entry, xlat_req to send
    WAIT_RESPONSE,  -- xlat_req sent with the request's epoch
    MISS_QUEUED     -- translated miss in front of the miss port
  };

  request_t: record
    phase: phase_t;
    line: line_t;
    epoch: epoch_t;
    translated: boolean;    -- translation-cache hit
    generation: generation_t;
    bank_hit: boolean;
    hit_generation: generation_t;
    oldest: generation_t;   -- mapping that the last inv_ack before it promised
    read_before_inv: boolean;  -- translation held when an invalidation was taken
    read_before_ack: boolean;  -- and that invalidation has been acknowledged
  end;

  miss_t: record
    valid: boolean;
    line: line_t;
    generation: generation_t;
    epoch: epoch_t;
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    generation: generation_t;
    epoch: epoch_t;
    install: boolean;
  end;

  response_t: record
    valid: boolean;
    epoch: epoch_t;
    generation: generation_t;
    fault: boolean;
  end;


-- STATE

var
  -- hub
  epoch: epoch_t;
  requests: array [slot_t] of request_t;
  tlb_valid: boolean;
  tlb_generation: generation_t;
  inv_active: boolean;
  iv_start_pending: boolean;
  bank_sweep_next: sweep_index_t;   -- LINES when the bank is not sweeping
  tlb_swept: boolean;

  -- bank
  bank_epoch: epoch_t;
  line_valid: array [line_t] of boolean;
  line_generation: array [line_t] of generation_t;
  bank_fills: array [0..1] of fill_t;    -- hub to bank, in order

  -- host and the wires between
  misses: array [channel_t] of miss_t;
  fills: array [channel_t] of fill_t;
  translation_requests: array [epoch_t] of 0..SLOTS*2;
  responses: array [channel_t] of response_t;
  inv_raised: boolean;
  mapping: generation_t;

  -- bookkeeping
  taken: slot_count_t;
  answered: slot_count_t;
  invs_sent: inv_count_t;
  inv_mapping: generation_t;
  acked_mapping: generation_t;

-- HELPERS

function next_epoch(value: epoch_t): epoch_t;
begin
  return (value + 1) % EPOCHS;
end;

-- Misses, fills and translations that carry the value, including requests
-- that took it at their translation read and have not left yet.
function outstanding(value: epoch_t; held: boolean): 0..SLOTS*2+CHANNEL*4;
var
  count: 0..SLOTS*2+CHANNEL*4;
begin
  count := translation_requests[value];
  for s: slot_t do
    if held & (requests[s].phase = TRANSLATED | requests[s].phase = LOOKED_UP
        | requests[s].phase = MISS_QUEUED) & requests[s].epoch = value then
      count := count + 1;
    end;
  end;
  for c: channel_t do
    if misses[c].valid & misses[c].epoch = value then
      count := count + 1;
    end;
    if fills[c].valid & fills[c].epoch = value then
      count := count + 1;
    end;
    if responses[c].valid & responses[c].epoch = value then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A translation read under an earlier epoch that has not left as a miss.
function old_held(): boolean;
begin
  return exists s: slot_t do
    (requests[s].phase = TRANSLATED | requests[s].phase = LOOKED_UP
     | requests[s].phase = MISS_QUEUED)
    & requests[s].translated & requests[s].epoch != epoch endexists;
end;

function inv_ready(): boolean;
begin
  return !inv_active & (!EPOCH_COUNTS | outstanding(next_epoch(epoch), COUNT_HELD) = 0);
end;

function waiting(): slot_count_t;
var
  count: slot_count_t;
begin
  count := 0;
  for s: slot_t do
    if requests[s].phase = WAIT_SEND | requests[s].phase = WAIT_RESPONSE then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure free_slot(var request: request_t);
begin
  undefine request;
  request.phase := FREE;
end;

procedure answer(var request: request_t);
begin
  answered := answered + 1;
  free_slot(request);
end;

function idle(): boolean;
begin
  return (forall s: slot_t do requests[s].phase = FREE endforall)
       & (forall c: channel_t do !misses[c].valid & !fills[c].valid
            & !responses[c].valid endforall)
       & (forall e: epoch_t do translation_requests[e] = 0 endforall)
       & !bank_fills[0].valid & !inv_active & !inv_raised;
end;

-- START STATES

-- Three invalidations were acknowledged before the start. The mapping is in
-- its third generation, and an old miss may still be out, or still queued at
-- the miss port, with the epoch that the next advance would reach.
procedure start(tlb_held: boolean; line_held: boolean; old_miss: old_miss_t);
begin
  epoch := 0;
  for s: slot_t do
    free_slot(requests[s]);
  end;
  tlb_valid := tlb_held;
  if tlb_held then
    tlb_generation := OLD_INVALIDATIONS;
  else
    undefine tlb_generation;
  end;
  inv_active := false;
  iv_start_pending := false;
  bank_sweep_next := LINES;
  tlb_swept := false;

  bank_epoch := 0;
  for l: line_t do
    line_valid[l] := line_held & l = 0;
    if line_valid[l] then
      line_generation[l] := OLD_INVALIDATIONS;
    else
      undefine line_generation[l];
    end;
  end;
  for i: 0..1 do
    undefine bank_fills[i];
    bank_fills[i].valid := false;
  end;

  for c: channel_t do
    undefine misses[c];
    misses[c].valid := false;
    undefine fills[c];
    fills[c].valid := false;
    undefine responses[c];
    responses[c].valid := false;
  end;
  if old_miss = AT_HOST then
    for c: channel_t do
      if !misses[c].valid & !exists d: channel_t do misses[d].valid endexists then
        misses[c].valid := true;
        misses[c].line := 0;
        misses[c].generation := 0;
        misses[c].epoch := next_epoch(epoch);
      end;
    end;
  end;
  for e: epoch_t do
    translation_requests[e] := 0;
  end;
  inv_raised := false;
  mapping := OLD_INVALIDATIONS;

  taken := 0;
  answered := 0;
  if old_miss = QUEUED then
    for s: slot_t do
      if !exists t: slot_t do requests[t].phase != FREE endexists then
        requests[s].phase := MISS_QUEUED;
        requests[s].line := 0;
        requests[s].epoch := next_epoch(epoch);
        requests[s].translated := true;
        requests[s].generation := 0;
        requests[s].oldest := 0;
        requests[s].read_before_inv := false;
        requests[s].read_before_ack := false;
        taken := 1;
      end;
    end;
  end;
  invs_sent := 0;
  inv_mapping := OLD_INVALIDATIONS;
  acked_mapping := OLD_INVALIDATIONS;
end;

ruleset tlb_held: boolean; line_held: boolean; old_miss: old_miss_t do
  startstate "after three invalidations"
  begin
    start(tlb_held, line_held, old_miss);
  end;
end;

-- Any idle state may start over, so a state in which nothing can happen is
-- a stranded request or message.
rule "idle"
  idle()
==>
begin
  start(false, false, NO_OLD_MISS);
end;

-- REQUEST PATH

ruleset s: slot_t; l: line_t; region_ok: boolean do
  rule "request taken"
    requests[s].phase = FREE & taken < SLOTS & (!region_ok -> l = 0)
  ==>
  begin
    taken := taken + 1;
    if region_ok then
      requests[s].phase := TAKEN;
      requests[s].line := l;
      requests[s].oldest := acked_mapping;
    else
      answered := answered + 1;   -- REGION_FAULT from the west strip
    end;
  end;
end;

ruleset s: slot_t do
  rule "translation-cache read"
    requests[s].phase = TAKEN
  ==>
  begin
    requests[s].phase := TRANSLATED;
    requests[s].epoch := epoch;
    requests[s].translated := tlb_valid & !(SWEEP_HIT_MISSES & inv_active);
    requests[s].read_before_inv := false;
    requests[s].read_before_ack := false;
    if requests[s].translated then
      requests[s].generation := tlb_generation;
    end;
  end;

  rule "bank compare"
    requests[s].phase = TRANSLATED
  ==>
  begin
    requests[s].phase := LOOKED_UP;
    requests[s].bank_hit := line_valid[requests[s].line];
    if requests[s].bank_hit then
      requests[s].hit_generation := line_generation[requests[s].line];
    end;
  end;

  rule "bank report"
    requests[s].phase = LOOKED_UP
    & (requests[s].bank_hit | requests[s].translated | waiting() < WAIT_ENTRIES)
  ==>
  begin
    if requests[s].bank_hit then
      assert requests[s].hit_generation >= requests[s].oldest
        "hit on a line filled through a cleared translation";
      answer(requests[s]);
    elsif requests[s].translated then
      requests[s].phase := MISS_QUEUED;
    else
      requests[s].phase := WAIT_SEND;
      undefine requests[s].epoch;
      undefine requests[s].generation;
      undefine requests[s].read_before_inv;
      undefine requests[s].read_before_ack;
    end;
    undefine requests[s].bank_hit;
    undefine requests[s].hit_generation;
  end;

  rule "xlat_req sent"
    requests[s].phase = WAIT_SEND
  ==>
  begin
    requests[s].phase := WAIT_RESPONSE;
    requests[s].epoch := epoch;
    translation_requests[epoch] := translation_requests[epoch] + 1;
  end;
end;

ruleset s: slot_t; c: channel_t do
  rule "miss leaves"
    requests[s].phase = MISS_QUEUED & !misses[c].valid
  ==>
  begin
    assert requests[s].generation >= requests[s].oldest
      "miss left with a translation from before the invalidation";
    assert !requests[s].read_before_ack
      "miss left after inv_ack with a translation read before the invalidation";
    misses[c].valid := true;
    misses[c].line := requests[s].line;
    misses[c].generation := requests[s].generation;
    if EPOCH_AT_TRANSLATION then
      misses[c].epoch := requests[s].epoch;
    else
      misses[c].epoch := epoch;
    end;
    answer(requests[s]);
  end;
end;

-- HOST

ruleset c: channel_t; d: channel_t; install: boolean do
  rule "host answers a miss"
    misses[c].valid & !fills[d].valid
  ==>
  begin
    fills[d].valid := true;
    fills[d].line := misses[c].line;
    fills[d].generation := misses[c].generation;
    fills[d].epoch := misses[c].epoch;
    fills[d].install := install;
    undefine misses[c];
    misses[c].valid := false;
  end;
end;

ruleset e: epoch_t; c: channel_t; fault: boolean do
  rule "host answers xlat_req"
    translation_requests[e] > 0 & !responses[c].valid
  ==>
  begin
    translation_requests[e] := translation_requests[e] - 1;
    responses[c].valid := true;
    responses[c].epoch := e;
    responses[c].generation := mapping;
    responses[c].fault := fault;
  end;
end;

-- The host changes the mapping and then asks for the invalidation.
rule "host raises inv_valid"
  !inv_raised & invs_sent < INVALIDATIONS
==>
begin
  inv_raised := true;
  invs_sent := invs_sent + 1;
  mapping := mapping + 1;
end;

-- HUB: FILLS, TRANSLATIONS, INVALIDATION

ruleset c: channel_t do
  rule "fill taken"
    fills[c].valid & !bank_fills[1].valid
  ==>
  begin
    if fills[c].install & fills[c].epoch = epoch then
      if bank_fills[0].valid then
        bank_fills[1] := fills[c];
      else
        bank_fills[0] := fills[c];
      end;
    end;
    undefine fills[c];
    fills[c].valid := false;
  end;

  rule "xlat_rsp taken"
    responses[c].valid
  ==>
  var
    response: response_t;
  begin
    response := responses[c];
    undefine responses[c];
    responses[c].valid := false;

    if response.epoch = epoch then
      if !response.fault then
        tlb_valid := true;
        tlb_generation := response.generation;
      end;
      for s: slot_t do
        if requests[s].phase = WAIT_SEND | requests[s].phase = WAIT_RESPONSE then
          if response.fault then
            answer(requests[s]);      -- XLAT_FAULT
          else
            requests[s].phase := MISS_QUEUED;
            requests[s].epoch := response.epoch;
            requests[s].translated := true;
            requests[s].generation := response.generation;
            requests[s].read_before_inv := false;
            requests[s].read_before_ack := false;
          end;
        end;
      end;
    elsif STALE_RESPONSE_RESENDS then
      for s: slot_t do
        if requests[s].phase = WAIT_RESPONSE & requests[s].epoch = response.epoch then
          requests[s].phase := WAIT_SEND;
          undefine requests[s].epoch;
        end;
      end;
    end;
  end;
end;

rule "inv taken"
  inv_raised & inv_ready()
==>
begin
  inv_raised := false;
  epoch := next_epoch(epoch);
  assert outstanding(epoch, true) = 0 "epoch reused while still outstanding";
  inv_active := true;
  inv_mapping := mapping;
  for s: slot_t do
    if (requests[s].phase = TRANSLATED | requests[s].phase = LOOKED_UP
        | requests[s].phase = MISS_QUEUED) & requests[s].translated then
      requests[s].read_before_inv := true;
    end;
  end;
  iv_start_pending := true;
  tlb_swept := false;
end;

rule "translation cache swept"
  inv_active & !tlb_swept
==>
begin
  tlb_swept := true;
  tlb_valid := false;
  undefine tlb_generation;
end;

-- The acknowledge waits for every translation read under an earlier epoch to
-- leave, because the host may reuse the page once it has the acknowledge.
rule "inv_ack"
  inv_active & tlb_swept & !iv_start_pending & bank_sweep_next = LINES
  & !(HELD_BEFORE_ACK & old_held())
==>
begin
  inv_active := false;
  tlb_swept := false;
  acked_mapping := inv_mapping;
  for s: slot_t do
    if (requests[s].phase = TRANSLATED | requests[s].phase = LOOKED_UP
        | requests[s].phase = MISS_QUEUED) & requests[s].translated then
      requests[s].read_before_ack := requests[s].read_before_inv;
    end;
  end;
end;

-- BANK

rule "iv_start at the bank"
  iv_start_pending
==>
begin
  iv_start_pending := false;
  bank_epoch := epoch;
  bank_sweep_next := 0;
end;

rule "bank sweep step"
  bank_sweep_next < LINES
==>
begin
  line_valid[bank_sweep_next] := false;
  undefine line_generation[bank_sweep_next];
  bank_sweep_next := bank_sweep_next + 1;
end;

rule "bank fill compare"
  bank_fills[0].valid
==>
begin
  if bank_fills[0].epoch = bank_epoch then
    line_valid[bank_fills[0].line] := true;
    line_generation[bank_fills[0].line] := bank_fills[0].generation;
  end;
  bank_fills[0] := bank_fills[1];
  undefine bank_fills[1];
  bank_fills[1].valid := false;
end;

-- PROPERTIES

invariant "answers match requests when idle"
  idle() -> answered = taken;

invariant "translation-wait entries"
  waiting() <= WAIT_ENTRIES;

cover "stale response sends again" exists s: slot_t do
  requests[s].phase = WAIT_SEND & inv_active endexists;
cover "miss held across an invalidation" exists s: slot_t do
  requests[s].phase = MISS_QUEUED & requests[s].epoch != epoch endexists;
cover "inv_ready held low by an old epoch" inv_raised & !inv_active
  & outstanding(next_epoch(epoch), true) > 0;
cover "fill of the old epoch reaches the bank compare" bank_fills[0].valid
  & bank_fills[0].epoch != bank_epoch;
cover "hit after an acknowledge" exists s: slot_t do
  requests[s].phase = LOOKED_UP & requests[s].bank_hit
  & requests[s].oldest > OLD_INVALIDATIONS endexists;
cover "translation hit refused during the sweep" exists s: slot_t do
  requests[s].phase = TRANSLATED & !requests[s].translated & tlb_valid & inv_active endexists;
cover "acknowledge held by a translation not yet sent" inv_active & tlb_swept
  & !iv_start_pending & bank_sweep_next = LINES & old_held();
cover "fill installed behind the sweep" bank_fills[0].valid & bank_fills[0].epoch = bank_epoch
  & bank_sweep_next < LINES & bank_fills[0].line < bank_sweep_next;
