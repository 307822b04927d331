-- SIZE AND SWITCHES

const
  NSETS: 2;
  NWAYS: 2;
  NTAGS: 3;
  SPARE_SET_TAGS: 1;       -- sets above 0 see only this many tags
  NLINES: NTAGS + (NSETS - 1) * SPARE_SET_TAGS;
  SWEPT_TAGS: 2;           -- tags 0 and 1 belong to the swept PID and key
  RSP_SKID_LINES: 1;       -- depth 1 lets two lookups fill the skid
  REPORT_DEPTH: 1;
  LOOKUPS: 2;
  FILLS: 2;
  INVALIDATIONS: 1;
  INJECTIONS: 1;
  REGION_FAULTS: 1;
  GROUPS: 1;               -- a stale or lost mark shows in one group's bit
  FORWARDING: true;        -- false: compare uses the macro output alone
  CLEAR_CANCEL: true;      -- false: double-error clear checks the tag alone
  MARK_SLOT: true;         -- false: a mark write gives way to an issue or a re-read and is lost

type
  set_t: 0..NSETS-1;
  way_t: 0..NWAYS-1;
  tag_t: 0..NTAGS-1;
  group_t: 0..GROUPS-1;
  line_index_t: 0..NLINES-1;
  seq_t: 0..LOOKUPS-1;
  lookup_count_t: 0..LOOKUPS;
  fill_count_t: 0..FILLS;
  inv_count_t: 0..INVALIDATIONS;
  inject_count_t: 0..INJECTIONS;
  fault_count_t: 0..REGION_FAULTS;
  buffer_index_t: 0..1;
  buffer_count_t: 0..2;
  skid_count_t: 0..RSP_SKID_LINES;
  report_count_t: 0..REPORT_DEPTH;
  sweep_index_t: 0..NSETS;
  kind_t: enum { LOOKUP, FILL, SWEEP, ERROR_CLEAR };
  outcome_t: enum { HIT, MISS, DROP };

  entry_t: record
    valid: boolean;
    tag: tag_t;
    marks: array [group_t] of boolean;
  end;
  word_t: array [way_t] of entry_t;

  line_t: record
    tag: tag_t;
    bad: boolean;          -- double error injected into data or check bits
  end;

  lookup_entry_t: record
    set: set_t;
    tag: tag_t;
    group: group_t;
    region_ok: boolean;
    seq: seq_t;
  end;

  fill_entry_t: record
    set: set_t;
    tag: tag_t;
    epoch: boolean;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    group: group_t;
    region_ok: boolean;
    seq: seq_t;
    epoch: boolean;
    way: way_t;
    cancel: boolean;
  end;

  late_t: record
    valid: boolean;
    fill: boolean;
    set: set_t;
    way: way_t;
    tag: tag_t;
    outcome: outcome_t;
    seq: seq_t;
    bad: boolean;
    rewritten: boolean;    -- a fill installed into {set, way} after this lookup
  end;

  clear_request_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    tag: tag_t;
    cancel: boolean;
  end;

-- STATE

var
  tags: array [set_t] of word_t;
  data: array [set_t] of array [way_t] of line_t;
  lru_way: array [set_t] of way_t;
  epoch: boolean;

  lookup_buffer: array [buffer_index_t] of lookup_entry_t;
  lookup_count: buffer_count_t;
  fill_buffer: array [buffer_index_t] of fill_entry_t;
  fill_count: buffer_count_t;
  clear_request: clear_request_t;
  sweep_active: boolean;
  sweep_next: sweep_index_t;
  write_owed: boolean;
  fill_turn: boolean;

  c_op: op_t;
  c_have: boolean;         -- tag macro read in the previous cycle
  c_word: word_t;
  w_valid: boolean;
  w_set: set_t;
  w_word: word_t;
  w_sweep: boolean;
  w_mark: boolean;         -- the write in W is a mark write
  d_stage: late_t;
  e_stage: late_t;
  f_stage: late_t;
  skid: skid_count_t;
  reports: report_count_t;
  stall: boolean;

  -- reference model and bookkeeping
  sequential: array [set_t] of word_t;
  stale: array [set_t] of array [way_t] of boolean;
  accepted: lookup_count_t;
  reported: lookup_count_t;
  fills_sent: fill_count_t;
  invs_sent: inv_count_t;
  injections: inject_count_t;
  region_faults: fault_count_t;

-- HELPERS

function line_set(line: line_index_t): set_t;
begin
  if line < NTAGS then
    return 0;
  end;
  return 1 + (line - NTAGS) / SPARE_SET_TAGS;
end;

function line_tag(line: line_index_t): tag_t;
begin
  if line < NTAGS then
    return line;
  end;
  return (line - NTAGS) % SPARE_SET_TAGS;
end;

function swept(tag: tag_t): boolean;
begin
  return tag < SWEPT_TAGS;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  return forall w: way_t do
    a[w].valid = b[w].valid & (a[w].valid -> (a[w].tag = b[w].tag
      & forall g: group_t do a[w].marks[g] = b[w].marks[g] endforall))
  endforall;
end;

-- An invalid way keeps no tag and no marks, so that equal words are one state.
procedure invalidate(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function held_once(word: word_t): boolean;
begin
  return forall i: way_t do forall j: way_t do
    (i != j & word[i].valid & word[j].valid) -> word[i].tag != word[j].tag
  endforall endforall;
end;

procedure clear_late(var stage: late_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

function pipeline_idle(): boolean;
begin
  return lookup_count = 0 & fill_count = 0 & !clear_request.valid
       & !sweep_active & !c_op.valid & !w_valid & !d_stage.valid
       & !e_stage.valid & !f_stage.valid & skid = 0 & reports = 0;
end;

-- COMPARE STAGE

-- Applies the operation in C to the word it compares against. The same
-- procedure updates the reference model, so a pipeline that compares
-- against any other word than the sequential one is caught first.
procedure compare(var word: word_t; op: op_t; var outcome: outcome_t;
                  var way: way_t; var lru: way_t; var changed: boolean);
var
  found: boolean;
begin
  changed := false;
  found := false;
  outcome := MISS;
  undefine way;

  switch op.kind
  case LOOKUP:
    if !op.region_ok then
      outcome := DROP;
    else
      for w: way_t do
        if !found & word[w].valid & word[w].tag = op.tag then
          found := true;
          way := w;
        end;
      end;
      if found then
        outcome := HIT;
        lru := (way + 1) % NWAYS;
        if !word[way].marks[op.group] then
          word[way].marks[op.group] := true;
          changed := true;
        end;
      end;
    end;

  case FILL:
    if op.epoch != epoch then
      outcome := DROP;
    else
      for w: way_t do
        if !found & word[w].valid & word[w].tag = op.tag then
          found := true;
          way := w;
        end;
      end;
      for w: way_t do
        if !found & !word[w].valid then
          found := true;
          way := w;
        end;
      end;
      if !found then
        way := lru;
      end;
      word[way].valid := true;
      word[way].tag := op.tag;
      for g: group_t do
        word[way].marks[g] := false;
      end;
      lru := (way + 1) % NWAYS;
      outcome := HIT;
      changed := true;
    end;

  case SWEEP:
    for w: way_t do
      if word[w].valid & swept(word[w].tag) then
        invalidate(word[w]);
        changed := true;
      end;
    end;

  case ERROR_CLEAR:
    if word[op.way].valid & word[op.way].tag = op.tag
       & !(CLEAR_CANCEL & op.cancel) then
      invalidate(word[op.way]);
      way := op.way;
      changed := true;
    end;
  end;
end;

-- ARBITER

procedure issue();
var
  write_waiting: boolean;
  take_fill: boolean;
begin
  write_waiting := clear_request.valid | fill_count > 0
                 | (sweep_active & sweep_next < NSETS);

  if lookup_count > 0 & !(write_waiting & write_owed) then
    c_op.valid := true;
    c_op.kind := LOOKUP;
    c_op.set := lookup_buffer[0].set;
    c_op.tag := lookup_buffer[0].tag;
    c_op.group := lookup_buffer[0].group;
    c_op.region_ok := lookup_buffer[0].region_ok;
    c_op.seq := lookup_buffer[0].seq;
    if lookup_count = 2 then
      lookup_buffer[0] := lookup_buffer[1];
    else
      undefine lookup_buffer[0];
    end;
    undefine lookup_buffer[1];
    lookup_count := lookup_count - 1;
    write_owed := write_waiting;

  elsif clear_request.valid then
    c_op.valid := true;
    c_op.kind := ERROR_CLEAR;
    c_op.set := clear_request.set;
    c_op.way := clear_request.way;
    c_op.tag := clear_request.tag;
    c_op.cancel := clear_request.cancel;
    undefine clear_request;
    clear_request.valid := false;
    write_owed := false;

  elsif write_waiting then
    take_fill := fill_count > 0 & (fill_turn | !(sweep_active & sweep_next < NSETS));
    if take_fill then
      c_op.valid := true;
      c_op.kind := FILL;
      c_op.set := fill_buffer[0].set;
      c_op.tag := fill_buffer[0].tag;
      c_op.epoch := fill_buffer[0].epoch;
      if fill_count = 2 then
        fill_buffer[0] := fill_buffer[1];
      else
        undefine fill_buffer[0];
      end;
      undefine fill_buffer[1];
      fill_count := fill_count - 1;
    else
      c_op.valid := true;
      c_op.kind := SWEEP;
      c_op.set := sweep_next;
      sweep_next := sweep_next + 1;
    end;
    fill_turn := !take_fill;
    write_owed := false;
  end;

  if c_op.valid then
    c_have := true;
    c_word := tags[c_op.set];
  end;
end;

-- ONE CLOCK CYCLE

procedure cycle(lookup_in: 0..NLINES*2*GROUPS; fill_in: 0..NLINES*2;
                rd_ready: boolean; rpt_ready: boolean);
var
  port_write: boolean;
  port_reread: boolean;
  c_advance: boolean;
  compared: word_t;
  op: op_t;
  outcome: outcome_t;
  way: way_t;
  changed: boolean;
  next_w_valid: boolean;
  next_w_set: set_t;
  next_w_word: word_t;
  next_w_sweep: boolean;
  next_w_mark: boolean;
  write_waiting: boolean;
  fill_installed: boolean;
  install_set: set_t;
  install_way: way_t;
  choice: 0..NLINES*2*GROUPS;
begin
  -- skid and report outputs
  if rd_ready then
    skid := skid - 1;
  end;
  if rpt_ready then
    reports := reports - 1;
  end;

  -- F, E and D advance together unless the stall holds them
  if !stall then
    if f_stage.valid then
      assert f_stage.seq = reported "report out of order, lost or duplicated";
      reported := reported + 1;
      assert reports < REPORT_DEPTH "report buffer overflow";
      reports := reports + 1;
      if f_stage.outcome = HIT & !f_stage.bad then
        assert skid < RSP_SKID_LINES "response skid overflow";
        skid := skid + 1;
      elsif f_stage.outcome = HIT & !clear_request.valid then
        clear_request.valid := true;
        clear_request.set := f_stage.set;
        clear_request.way := f_stage.way;
        clear_request.tag := f_stage.tag;
        clear_request.cancel := f_stage.rewritten;
      end;
    end;
    f_stage := e_stage;

    if d_stage.valid & d_stage.fill then
      data[d_stage.set][d_stage.way].tag := d_stage.tag;
      data[d_stage.set][d_stage.way].bad := false;
      clear_late(e_stage);
    elsif d_stage.valid then
      e_stage := d_stage;
      if d_stage.outcome = HIT then
        e_stage.bad := data[d_stage.set][d_stage.way].bad;
        assert e_stage.bad | data[d_stage.set][d_stage.way].tag = d_stage.tag
          "hit read another line's data";
      end;
    else
      clear_late(e_stage);
    end;
    clear_late(d_stage);
  end;

  -- tag port: the W write first, then a stalled re-read, then issue
  port_write := w_valid;
  c_advance := c_op.valid & !stall & c_have;
  if !MARK_SLOT & w_valid & w_mark then
    -- the first reviewed design: the mark write goes last and is otherwise lost
    write_waiting := lookup_count > 0 | clear_request.valid | fill_count > 0
                   | (sweep_active & sweep_next < NSETS);
    if (c_op.valid & (stall | !c_have))
       | (!stall & (!c_op.valid | c_advance) & write_waiting) then
      port_write := false;
    end;
  end;
  port_reread := !port_write & c_op.valid & (stall | !c_have);

  -- C: compare against the newest word of the set
  next_w_valid := false;
  fill_installed := false;
  if c_advance then
    op := c_op;
    compared := c_word;
    if FORWARDING & w_valid & w_set = op.set then
      compared := w_word;
    end;
    assert same_word(compared, sequential[op.set]) "compare used a stale tag word";

    compare(compared, op, outcome, way, lru_way[op.set], changed);
    sequential[op.set] := compared;

    next_w_mark := false;
    if op.kind = LOOKUP & changed then
      next_w_valid := true;
      next_w_set := op.set;
      next_w_word := compared;
      next_w_sweep := false;
      next_w_mark := true;
    end;

    if op.kind = LOOKUP then
      d_stage.valid := true;
      d_stage.fill := false;
      d_stage.set := op.set;
      d_stage.tag := op.tag;
      d_stage.seq := op.seq;
      d_stage.outcome := outcome;
      d_stage.bad := false;
      d_stage.rewritten := false;
      if outcome = HIT then
        d_stage.way := way;
      end;
    else
      next_w_valid := true;
      next_w_set := op.set;
      next_w_word := compared;
      next_w_sweep := op.kind = SWEEP;
      next_w_mark := false;
    end;

    if op.kind = FILL & outcome = HIT then
      d_stage.valid := true;
      d_stage.fill := true;
      d_stage.set := op.set;
      d_stage.way := way;
      d_stage.tag := op.tag;
      fill_installed := true;
      install_set := op.set;
      install_way := way;
      stale[op.set][way] := false;
    end;

    if op.kind = ERROR_CLEAR & changed then
      assert CLEAR_CANCEL | !op.cancel "double-error clear removed a line installed after the failing read";
      stale[op.set][way] := false;
    end;
    if op.kind = SWEEP then
      for w: way_t do
        if !compared[w].valid then
          stale[op.set][w] := false;
        end;
      end;
    end;
    clear_op(c_op);
  end;

  -- W: the reserved write or the mark write reaches the macro
  if port_write then
    tags[w_set] := w_word;
  end;
  undefine w_set;
  undefine w_word;
  undefine w_sweep;
  undefine w_mark;
  w_valid := next_w_valid;
  if next_w_valid then
    w_set := next_w_set;
    w_word := next_w_word;
    w_sweep := next_w_sweep;
    w_mark := next_w_mark;
  end;

  -- C holds or takes a new operation
  if c_op.valid then
    if port_reread then
      c_have := true;
      c_word := tags[c_op.set];
    else
      c_have := false;
      undefine c_word;
    end;
  else
    c_have := false;
    undefine c_word;
    if !port_write & !port_reread & !stall then
      issue();
    end;
  end;

  -- a fill installed here cancels older clears of the same way
  if fill_installed then
    if e_stage.valid & e_stage.outcome = HIT
       & e_stage.set = install_set & e_stage.way = install_way then
      e_stage.rewritten := true;
    end;
    if f_stage.valid & f_stage.outcome = HIT
       & f_stage.set = install_set & f_stage.way = install_way then
      f_stage.rewritten := true;
    end;
    if clear_request.valid & clear_request.set = install_set
       & clear_request.way = install_way then
      clear_request.cancel := true;
    end;
    if c_op.valid & c_op.kind = ERROR_CLEAR & c_op.set = install_set
       & c_op.way = install_way then
      c_op.cancel := true;
    end;
  end;

  -- requests from the hub
  if lookup_in > 0 then
    choice := lookup_in - 1;
    lookup_buffer[lookup_count].region_ok := choice % 2 = 1;
    if choice % 2 = 0 then
      region_faults := region_faults + 1;
    end;
    choice := choice / 2;
    lookup_buffer[lookup_count].group := choice % GROUPS;
    choice := choice / GROUPS;
    lookup_buffer[lookup_count].tag := line_tag(choice);
    lookup_buffer[lookup_count].set := line_set(choice);
    lookup_buffer[lookup_count].seq := accepted;
    lookup_count := lookup_count + 1;
    accepted := accepted + 1;
  end;
  if fill_in > 0 then
    choice := fill_in - 1;
    fill_buffer[fill_count].epoch := (choice % 2 = 1) != epoch;
    choice := choice / 2;
    fill_buffer[fill_count].tag := line_tag(choice);
    fill_buffer[fill_count].set := line_set(choice);
    fill_count := fill_count + 1;
    fills_sent := fills_sent + 1;
  end;
  -- iv_done once the last sweep write is in the macro
  if sweep_active & sweep_next = NSETS & !(c_op.valid & c_op.kind = SWEEP)
     & !(w_valid & w_sweep) then
    sweep_active := false;
    undefine sweep_next;
    assert forall s: set_t do forall w: way_t do !stale[s][w] endforall endforall
      "swept line still valid at iv_done";
  end;

  -- registered stall: F would find the skid or the report buffer full
  stall := (skid = RSP_SKID_LINES & f_stage.valid & f_stage.outcome = HIT)
         | (reports = REPORT_DEPTH & f_stage.valid);
end;

-- RULES

-- A region fault changes nothing, so it is sent with group 0 alone.
ruleset lookup_in: 0..NLINES*2*GROUPS; fill_in: 0..NLINES*2;
        rd_ready: boolean; rpt_ready: boolean do
  rule "clock"
    (lookup_in > 0 -> (lookup_count < 2 & accepted < LOOKUPS
                       & ((lookup_in - 1) % 2 = 0 -> (region_faults < REGION_FAULTS
                                                      & (lookup_in - 1) / 2 % GROUPS = 0))))
    & (fill_in > 0 -> (fill_count < 2 & fills_sent < FILLS
                       & ((fill_in - 1) % 2 = 1 -> invs_sent > 0)))
    & (rd_ready -> skid > 0)
    & (rpt_ready -> reports > 0)
  ==>
  begin
    cycle(lookup_in, fill_in, rd_ready, rpt_ready);
  end;
end;

-- The pulses below act at the end of a cycle, as the same lines inside
-- the clock rule would, and cost far fewer guard evaluations there.
rule "iv_start"
  !sweep_active & invs_sent < INVALIDATIONS
==>
begin
  epoch := !epoch;
  sweep_active := true;
  sweep_next := 0;
  invs_sent := invs_sent + 1;
  for s: set_t do
    for w: way_t do
      stale[s][w] := sequential[s][w].valid & swept(sequential[s][w].tag);
    end;
  end;
end;

ruleset s: set_t; w: way_t do
  rule "double error injected"
    injections < INJECTIONS & sequential[s][w].valid
  ==>
  begin
    data[s][w].bad := true;
    injections := injections + 1;
  end;
end;

-- START AFTER THE INIT SWEEP

procedure reset_bank();
begin
  for s: set_t do
    for w: way_t do
      invalidate(tags[s][w]);
      invalidate(sequential[s][w]);
      undefine data[s][w].tag;
      data[s][w].bad := false;
      stale[s][w] := false;
    end;
    lru_way[s] := 0;
  end;
  for w: way_t do
    if w < SWEPT_TAGS then
      tags[0][w].valid := true;
      tags[0][w].tag := w;
      for g: group_t do
        tags[0][w].marks[g] := false;
      end;
      sequential[0][w] := tags[0][w];
      data[0][w].tag := w;
    end;
  end;
  epoch := false;

  undefine lookup_buffer;
  lookup_count := 0;
  undefine fill_buffer;
  fill_count := 0;
  undefine clear_request;
  clear_request.valid := false;
  sweep_active := false;
  undefine sweep_next;
  write_owed := false;
  fill_turn := false;

  clear_op(c_op);
  c_have := false;
  undefine c_word;
  w_valid := false;
  undefine w_set;
  undefine w_word;
  undefine w_sweep;
  undefine w_mark;
  clear_late(d_stage);
  clear_late(e_stage);
  clear_late(f_stage);
  skid := 0;
  reports := 0;
  stall := false;

  accepted := 0;
  reported := 0;
  fills_sent := 0;
  invs_sent := 0;
  injections := 0;
  region_faults := 0;
end;

startstate "set 0 full of swept lines"
begin
  reset_bank();
end;

-- Any idle state may return to the start, so a state whose every cycle
-- leaves it unchanged is a real deadlock.
rule "reset when idle"
  pipeline_idle()
==>
begin
  reset_bank();
end;

-- PROPERTIES

invariant "line held in two ways"
  forall s: set_t do held_once(tags[s]) & held_once(sequential[s]) endforall;

invariant "tag macro differs from the sequential model"
  forall s: set_t do
    (w_valid & w_set = s) -> same_word(w_word, sequential[s])
  endforall
  & forall s: set_t do
    !(w_valid & w_set = s) -> same_word(tags[s], sequential[s])
  endforall;

invariant "reports match accepted lookups when idle"
  pipeline_idle() -> reported = accepted;

-- REACHED CASES

cover "stall with a write in W" stall & w_valid & c_op.valid;
cover "compare re-reads after the stall" !stall & c_op.valid & !c_have;
cover "lookup forwarded from a fill" c_op.valid & c_op.kind = LOOKUP & c_have
  & w_valid & w_set = c_op.set & !same_word(c_word, w_word);
cover "fill forwarded from a sweep step" c_op.valid & c_op.kind = FILL & c_have
  & w_valid & w_sweep & w_set = c_op.set & !same_word(c_word, w_word);
cover "clear cancelled by a later fill" c_op.valid & c_op.kind = ERROR_CLEAR & c_op.cancel;
cover "fill evicts a line" c_op.valid & c_op.kind = FILL & c_op.epoch = epoch & c_have
  & forall w: way_t do c_word[w].valid & c_word[w].tag != c_op.tag endforall;
cover "stale fill reaches compare during the sweep" c_op.valid & c_op.kind = FILL
  & c_op.epoch != epoch & sweep_active;
cover "skid and report buffer full" skid = RSP_SKID_LINES & reports = REPORT_DEPTH;
cover "lookup forwarded from a mark write" c_op.valid & c_op.kind = LOOKUP & c_have
  & w_valid & w_mark & w_set = c_op.set & !same_word(c_word, w_word);
cover "fill forwarded from a mark write" c_op.valid & c_op.kind = FILL & c_have
  & w_valid & w_mark & w_set = c_op.set & !same_word(c_word, w_word);
cover "marked line evicted by a fill" c_op.valid & c_op.kind = FILL & c_op.epoch = epoch & c_have
  & exists w: way_t do c_word[w].valid & c_word[w].marks[0] endexists
  & forall w: way_t do c_word[w].valid & c_word[w].tag != c_op.tag endforall;
cover "hit of a marked line" c_op.valid & c_op.kind = LOOKUP & c_have
  & exists w: way_t do c_word[w].valid & c_word[w].tag = c_op.tag & c_word[w].marks[0] endexists;
