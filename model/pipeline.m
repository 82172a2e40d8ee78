-- Pipeline stages with their own context fields, cycle by cycle

-- The shadow is the context that the sequential definition gives. Every stage
-- sees the beats in ingress order, so each stage compares its own fields with
-- the shadow as a beat passes and then brings the shadow's copy up to date.

const
  ENTRY_COUNT: 2;
  CONN_COUNT: 3;
  SEQ_MOD: 2;
  FPDU_BEATS: 2;
  CRC_MOD: 2;
  FILL_CYCLES: 3;
  PIN_LIMIT: 4;

  -- false removes the parser stall input
  PARSE_STALL: true;

  -- false sends every first beat with the expected sequence number
  SEQ_GAPS: true;

  -- true adds the drain property (every state can drain); false keeps only
  -- the deadlock check
  DRAIN_CHECK: false;

  -- true lets S0 insert an operation in an idle cycle inside a segment
  GAP_INSERT: false;

  -- true makes every stage load its register from a write beat, as an
  -- earlier version of the plan had it; false writes the beat's fields into
  -- the entry only
  OP_LOADS_STAGE: false;

  -- false leaves context reads out
  READ_OPS: true;

type
  Conn: scalarset(CONN_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Seq: 0..SEQ_MOD-1;
  ToHeader: 0..FPDU_BEATS-1;
  Crc: 0..CRC_MOD-1;
  Age: 0..ENTRY_COUNT-1;
  Pins: 0..PIN_LIMIT;
  FillCount: 0..FILL_CYCLES-2;

  Kind: enum { DATA, ABORT, CTX_WRITE, CTX_READ };
  Request: enum { NO_REQUEST, READ_REQUEST, WRITE_REQUEST };
  Stall: enum { NO_STALL, STALL_PARSER, STALL_ALIGNER };
  PortState: enum { PORT_IDLE, PORT_PENDING, PORT_BUSY };

  Context: record
    valid: boolean;
    seq: Seq;
    to_header: ToHeader;
    crc: Crc;
    abort: boolean;
  end;

  CacheEntry: record
    valid: boolean;
    conn: Conn;
    pins: Pins;
    age: Age;
    fields: Context;
  end;

  Beat: record
    full: boolean;
    kind: Kind;
    conn: Conn;
    slot: Entry;
    first: boolean;
    last: boolean;
    seq: Seq;
    header: boolean;
  end;

  IngressStage: record
    holding: boolean;
    owner: Conn;
    slot: Entry;
    valid: boolean;
    seq: Seq;
    drop: boolean;
    gap: boolean;
  end;

  ParserStage: record
    holding: boolean;
    owner: Conn;
    to_header: ToHeader;
  end;

  CrcStage: record
    holding: boolean;
    owner: Conn;
    crc: Crc;
  end;

  AlignStage: record
    holding: boolean;
    owner: Conn;
    abort: boolean;
  end;

var
  store: array [Conn] of Context;
  cache: array [Entry] of CacheEntry;
  shadow: array [Conn] of Context;

  -- beat registers: S0 to S1, S1 to the stripper, stripper to the parser,
  -- parser to the CRC checker and aligner
  to_cache: Beat;
  to_stripper: Beat;
  to_parser: Beat;
  to_checker: Beat;

  ingress: IngressStage;
  parser: ParserStage;
  checker: CrcStage;
  aligner: AlignStage;

  fill_busy: boolean;
  fill_count: FillCount;
  fill_slot: Entry;
  fill_conn: Conn;

  -- segment open at the ingress port
  open: boolean;
  open_conn: Conn;

  port: record
    state: PortState;
    kind: Kind;
    conn: Conn;
  end;

function fresh(): Context;
var
  context: Context;
begin
  context.valid := true;
  context.seq := 0;
  context.to_header := 0;
  context.crc := 0;
  context.abort := false;
  return context;
end;

procedure empty_beat(var beat: Beat);
begin
  undefine beat;
  beat.full := false;
end;

procedure check_entry(beat: Beat);
begin
  if !cache[beat.slot].valid | cache[beat.slot].conn != beat.conn | cache[beat.slot].pins = 0 then
    error "stage reached an entry that is not pinned for its beat";
  end;
end;

procedure touch(slot: Entry);
begin
  for other: Entry do
    if cache[other].age < cache[slot].age then
      cache[other].age := cache[other].age + 1;
    end;
  end;
  cache[slot].age := 0;
end;

procedure release(slot: Entry);
begin
  if cache[slot].pins = 0 then
    error "release for an unpinned entry";
  end;
  cache[slot].pins := cache[slot].pins - 1;
end;

procedure op_done(kind: Kind; conn: Conn);
begin
  if port.state != PORT_BUSY | port.kind != kind | port.conn != conn then
    error "op done that the register file does not expect";
  end;
  port.state := PORT_IDLE;
  undefine port.kind;
  undefine port.conn;
end;

-- aligner: abort is set by an abort beat and cleared by a header
procedure align_beat(beat: Beat);
var
  next: boolean;
begin
  check_entry(beat);
  switch beat.kind
  case DATA, ABORT:
    if beat.first then
      aligner.holding := true;
      aligner.owner := beat.conn;
      aligner.abort := cache[beat.slot].fields.abort;
      undefine cache[beat.slot].fields.abort;
    elsif !aligner.holding | aligner.owner != beat.conn then
      error "aligner beat processed with another connection's fields";
    end;
    if aligner.abort != shadow[beat.conn].abort then
      error "aligner beat processed with stale fields";
    end;
    if beat.kind = ABORT then
      next := true;
    else
      next := beat.header ? false : aligner.abort;
    end;
    aligner.abort := next;
    shadow[beat.conn].abort := next;
    if beat.last then
      cache[beat.slot].fields.abort := aligner.abort;
      undefine aligner;
      aligner.holding := false;
    end;
  case CTX_WRITE:
    cache[beat.slot].fields.abort := false;
    shadow[beat.conn].abort := false;
    if OP_LOADS_STAGE & aligner.holding then
      aligner.owner := beat.conn;
      aligner.abort := false;
    end;
  case CTX_READ:
    if isundefined(cache[beat.slot].fields.abort) then
      error "context read inside an open segment";
    end;
    if cache[beat.slot].fields.abort != shadow[beat.conn].abort then
      error "context read returned stale aligner fields";
    end;
  end;
  if beat.last then
    release(beat.slot);
  end;
  if beat.kind = CTX_WRITE | beat.kind = CTX_READ then
    op_done(beat.kind, beat.conn);
  end;
end;

-- CRC checker: a small running value that restarts at each header
procedure crc_beat(beat: Beat);
var
  next: Crc;
begin
  check_entry(beat);
  switch beat.kind
  case DATA, ABORT:
    if beat.first then
      checker.holding := true;
      checker.owner := beat.conn;
      checker.crc := cache[beat.slot].fields.crc;
      undefine cache[beat.slot].fields.crc;
    elsif !checker.holding | checker.owner != beat.conn then
      error "CRC beat processed with another connection's fields";
    end;
    if checker.crc != shadow[beat.conn].crc then
      error "CRC beat processed with stale fields";
    end;
    if beat.kind = ABORT then
      next := checker.crc;
    elsif beat.header then
      next := 0;
    else
      next := (checker.crc + 1) % CRC_MOD;
    end;
    checker.crc := next;
    shadow[beat.conn].crc := next;
    if beat.last then
      cache[beat.slot].fields.crc := checker.crc;
      undefine checker;
      checker.holding := false;
    end;
  case CTX_WRITE:
    cache[beat.slot].fields.crc := 0;
    shadow[beat.conn].crc := 0;
    if OP_LOADS_STAGE & checker.holding then
      checker.owner := beat.conn;
      checker.crc := 0;
    end;
  case CTX_READ:
    if isundefined(cache[beat.slot].fields.crc) then
      error "context read inside an open segment";
    end;
    if cache[beat.slot].fields.crc != shadow[beat.conn].crc then
      error "context read returned stale CRC fields";
    end;
  end;
end;

-- parser: to_header counts down to the next header
procedure parse_beat(var beat: Beat);
var
  next: ToHeader;
begin
  check_entry(beat);
  beat.header := false;
  switch beat.kind
  case DATA, ABORT:
    if beat.first then
      parser.holding := true;
      parser.owner := beat.conn;
      parser.to_header := cache[beat.slot].fields.to_header;
      undefine cache[beat.slot].fields.to_header;
    elsif !parser.holding | parser.owner != beat.conn then
      error "parser beat processed with another connection's fields";
    end;
    if parser.to_header != shadow[beat.conn].to_header then
      error "parser beat processed with stale fields";
    end;
    if beat.kind = ABORT then
      next := parser.to_header;
    elsif parser.to_header = 0 then
      beat.header := true;
      next := FPDU_BEATS - 1;
    else
      next := parser.to_header - 1;
    end;
    parser.to_header := next;
    shadow[beat.conn].to_header := next;
    if beat.last then
      cache[beat.slot].fields.to_header := parser.to_header;
      undefine parser;
      parser.holding := false;
    end;
  case CTX_WRITE:
    cache[beat.slot].fields.to_header := 0;
    shadow[beat.conn].to_header := 0;
    if OP_LOADS_STAGE & parser.holding then
      parser.owner := beat.conn;
      parser.to_header := 0;
    end;
  case CTX_READ:
    if isundefined(cache[beat.slot].fields.to_header) then
      error "context read inside an open segment";
    end;
    if cache[beat.slot].fields.to_header != shadow[beat.conn].to_header then
      error "context read returned stale parser fields";
    end;
  end;
end;

startstate
begin
  for c: Conn do
    store[c] := fresh();
    shadow[c] := fresh();
  end;
  for e: Entry do
    undefine cache[e];
    cache[e].valid := false;
    cache[e].pins := 0;
    cache[e].age := 0;
  end;
  -- ages must differ so that the LRU choice is unique
  for e: Entry do
    for other: Entry do
      if other != e & cache[other].age = cache[e].age then
        cache[other].age := cache[other].age + 1;
      end;
    end;
  end;
  empty_beat(to_cache);
  empty_beat(to_stripper);
  empty_beat(to_parser);
  empty_beat(to_checker);
  undefine ingress;
  ingress.holding := false;
  undefine parser;
  parser.holding := false;
  undefine checker;
  checker.holding := false;
  undefine aligner;
  aligner.holding := false;
  fill_busy := false;
  undefine fill_count;
  undefine fill_slot;
  undefine fill_conn;
  open := false;
  undefine open_conn;
  undefine port;
  port.state := PORT_IDLE;
end;

-- Register-port request, from its own clock domain
ruleset request: Request do
ruleset conn: Conn do
rule "request"
  port.state = PORT_IDLE & request != NO_REQUEST & (READ_OPS | request = WRITE_REQUEST)
==>
begin
  port.state := PORT_PENDING;
  port.conn := conn;
  if request = READ_REQUEST then
    port.kind := CTX_READ;
  else
    port.kind := CTX_WRITE;
  end;
end;
end;
end;

-- S1 to the aligner for one cycle, last stage first so that a beat moves
-- into a register that empties in the same cycle
procedure advance(stall: Stall);
var
  beat: Beat;
  hit: boolean;
  slot: Entry;
  found: boolean;
begin
  -- CRC checker beside the aligner
  if to_checker.full & stall != STALL_ALIGNER then
    crc_beat(to_checker);
    align_beat(to_checker);
    empty_beat(to_checker);
  end;

  -- P
  if to_parser.full & !to_checker.full & stall != STALL_PARSER then
    beat := to_parser;
    parse_beat(beat);
    to_checker := beat;
    empty_beat(to_parser);
  end;

  -- stripper reads its fields from the entry on every beat
  if to_stripper.full & !to_parser.full then
    check_entry(to_stripper);
    to_parser := to_stripper;
    empty_beat(to_stripper);
  end;

  -- S1: fill in progress
  if fill_busy then
    if fill_count = 0 then
      cache[fill_slot].valid := true;
      cache[fill_slot].conn := fill_conn;
      cache[fill_slot].fields := store[fill_conn];
      undefine store[fill_conn];
      fill_busy := false;
      undefine fill_count;
      undefine fill_slot;
      undefine fill_conn;
    else
      fill_count := fill_count - 1;
    end;

  -- S1: lookup and ingress fields
  elsif to_cache.full & !to_stripper.full then
    beat := to_cache;
    hit := true;

    if beat.first then
      found := false;
      for e: Entry do
        if cache[e].valid & cache[e].conn = beat.conn then
          slot := e;
          found := true;
        end;
      end;
      if found then
        cache[slot].pins := cache[slot].pins + 1;
        touch(slot);
        beat.slot := slot;
      else
        -- miss: evict an unpinned entry, invalid first, then least recently used
        hit := false;
        for e: Entry do
          if cache[e].pins = 0 then
            if !found then
              slot := e;
              found := true;
            elsif cache[slot].valid & !cache[e].valid then
              slot := e;
            elsif cache[slot].valid = cache[e].valid & cache[e].age > cache[slot].age then
              slot := e;
            end;
          end;
        end;
        cover "lookup stalls with every entry pinned" !found;
        if found then
          cover "operation evicts another context" beat.kind != DATA & cache[slot].valid;
          if cache[slot].valid then
            store[cache[slot].conn] := cache[slot].fields;
          end;
          undefine cache[slot].fields;
          undefine cache[slot].conn;
          cache[slot].valid := false;
          fill_busy := true;
          fill_count := FILL_CYCLES - 2;
          fill_slot := slot;
          fill_conn := beat.conn;
        end;
      end;
    else
      beat.slot := ingress.slot;
    end;

    if hit then
      check_entry(beat);
      empty_beat(to_cache);
      switch beat.kind
      case DATA:
        if beat.first then
          ingress.holding := true;
          ingress.owner := beat.conn;
          ingress.slot := beat.slot;
          ingress.valid := cache[beat.slot].fields.valid;
          ingress.seq := cache[beat.slot].fields.seq;
          undefine cache[beat.slot].fields.valid;
          undefine cache[beat.slot].fields.seq;
          ingress.gap := false;
          ingress.drop := false;
        elsif !ingress.holding | ingress.owner != beat.conn then
          error "S1 beat processed with another connection's fields";
        end;
        if ingress.valid != shadow[beat.conn].valid | ingress.seq != shadow[beat.conn].seq then
          error "S1 beat processed with stale fields";
        end;

        -- sequence check on the first beat only
        if beat.first then
          if !ingress.valid then
            ingress.drop := true;
          elsif beat.seq != ingress.seq then
            ingress.drop := true;
            ingress.gap := true;
            ingress.valid := false;
          end;
        end;
        if !ingress.drop then
          ingress.seq := (ingress.seq + 1) % SEQ_MOD;
        end;
        shadow[beat.conn].valid := ingress.valid;
        shadow[beat.conn].seq := ingress.seq;
        undefine beat.seq;

        if !ingress.drop then
          to_stripper := beat;
        elsif beat.last & ingress.gap then
          -- a sequence gap sends one abort beat that carries the pin
          to_stripper.full := true;
          to_stripper.kind := ABORT;
          to_stripper.conn := beat.conn;
          to_stripper.slot := beat.slot;
          to_stripper.first := true;
          to_stripper.last := true;
        elsif beat.last then
          release(beat.slot);
        end;

        if beat.last then
          cache[beat.slot].fields.valid := ingress.valid;
          cache[beat.slot].fields.seq := ingress.seq;
          undefine ingress;
          ingress.holding := false;
        end;
      case CTX_WRITE:
        cache[beat.slot].fields.valid := true;
        cache[beat.slot].fields.seq := 0;
        shadow[beat.conn].valid := true;
        shadow[beat.conn].seq := 0;
        if OP_LOADS_STAGE & ingress.holding then
          ingress.owner := beat.conn;
          ingress.slot := beat.slot;
          ingress.valid := true;
          ingress.seq := 0;
        end;
        to_stripper := beat;
      case CTX_READ:
        if isundefined(cache[beat.slot].fields.valid) then
          error "context read inside an open segment";
        end;
        if cache[beat.slot].fields.valid != shadow[beat.conn].valid
           | cache[beat.slot].fields.seq != shadow[beat.conn].seq then
          error "context read returned stale S1 fields";
        end;
        to_stripper := beat;
      end;
    end;
  end;
end;

-- S0: an operation goes in between segments, ahead of the next first beat
function op_due(): boolean;
begin
  return !to_cache.full & port.state = PORT_PENDING & (!open | GAP_INSERT);
end;

procedure insert_op();
begin
  to_cache.full := true;
  to_cache.kind := port.kind;
  to_cache.conn := port.conn;
  to_cache.first := true;
  to_cache.last := true;
  port.state := PORT_BUSY;
end;

-- One clk_core cycle per rule. The rulesets are the inputs of the cycle: the
-- ingress beat (a first beat of conn with sequence number seq, the next beat of
-- the open segment, or none), whether it ends its segment, and a stall at the
-- parser (a beat with several FPDUs) or at the aligner (FIFO write queues
-- full). Both stalls in one cycle act as one of them alone, so they are left
-- out. A beat offered while S0 cannot take it acts as an idle cycle, so the
-- guards leave out those cases too: a fill holds S1, and a pending operation
-- goes in ahead of a first beat.
ruleset conn: Conn do
ruleset seq: Seq do
ruleset last: boolean do
ruleset stall: Stall do
rule "first beat"
  !open
  & port.state != PORT_PENDING
  & !(fill_busy & to_cache.full)
  & (PARSE_STALL | stall != STALL_PARSER)
  & (SEQ_GAPS | seq = shadow[conn].seq)
==>
begin
  advance(stall);
  if !to_cache.full then
    to_cache.full := true;
    to_cache.kind := DATA;
    to_cache.conn := conn;
    to_cache.first := true;
    to_cache.last := last;
    to_cache.seq := seq;
    open := !last;
    if open then
      open_conn := conn;
    end;
  end;
end;
end;
end;
end;
end;

ruleset last: boolean do
ruleset stall: Stall do
rule "next beat"
  open
  & !(fill_busy & to_cache.full)
  & (PARSE_STALL | stall != STALL_PARSER)
==>
begin
  advance(stall);
  if !to_cache.full then
    to_cache.full := true;
    to_cache.kind := DATA;
    to_cache.conn := open_conn;
    to_cache.first := false;
    to_cache.last := last;
    open := !last;
    if !open then
      undefine open_conn;
    end;
  end;
end;
end;
end;

ruleset stall: Stall do
rule "idle cycle"
  PARSE_STALL | stall != STALL_PARSER
==>
begin
  cover "write waits at an idle cycle inside a segment"
    port.state = PORT_PENDING & port.kind = CTX_WRITE & open;
  advance(stall);
  if op_due() then
    insert_op();
  end;
end;
end;

-- Where each group of a connection's context lives: in the stage register
-- while a segment is open there, else in its cache entry or store word
function holds(stage_holding: boolean; stage_owner: Conn; c: Conn): boolean;
begin
  return stage_holding & stage_owner = c;
end;

function home(c: Conn): Context;
begin
  for e: Entry do
    if cache[e].valid then
      if cache[e].conn = c then
        return cache[e].fields;
      end;
    end;
  end;
  return store[c];
end;

function live_copy(c: Conn): boolean;
var
  context: Context;
begin
  context := home(c);
  return (holds(ingress.holding, ingress.owner, c) | !isundefined(context.valid))
    & (holds(parser.holding, parser.owner, c) | !isundefined(context.to_header))
    & (holds(checker.holding, checker.owner, c) | !isundefined(context.crc))
    & (holds(aligner.holding, aligner.owner, c) | !isundefined(context.abort));
end;

function home_matches(c: Conn): boolean;
var
  context: Context;
begin
  context := home(c);
  return (holds(ingress.holding, ingress.owner, c)
          | (context.valid = shadow[c].valid & context.seq = shadow[c].seq))
    & (holds(parser.holding, parser.owner, c) | context.to_header = shadow[c].to_header)
    & (holds(checker.holding, checker.owner, c) | context.crc = shadow[c].crc)
    & (holds(aligner.holding, aligner.owner, c) | context.abort = shadow[c].abort);
end;

invariant "every context has a live copy"
  forall c: Conn do
    live_copy(c)
  end;

-- A group that no stage holds matches the sequential definition, so no save
-- has overwritten a newer write.
invariant "no save overwrites a newer write"
  forall c: Conn do
    !live_copy(c) | home_matches(c)
  end;

invariant "one entry per connection"
  forall e: Entry do forall other: Entry do
    e = other | !cache[e].valid | !cache[other].valid | cache[e].conn != cache[other].conn
  end end;

liveness "pipeline drains"
  !DRAIN_CHECK
  | (!to_cache.full & !to_stripper.full & !to_parser.full & !to_checker.full
     & !fill_busy & !open & port.state = PORT_IDLE);
