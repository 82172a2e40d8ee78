-- Context cache, victim register, context store and register-port operations

-- A context's data is one bit per copy that says whether the copy holds the
-- newest version. Every segment and every context write makes a new version in
-- the cache entry, so any older copy left in the store reads as stale.

const
  ENTRY_COUNT: 2;
  CONN_COUNT: 4;
  BANK_COUNT: 2;
  FLIGHT_DEPTH: 3;
  FILL_CYCLES: 3;

  -- false drops the lookup compare against the victim register
  VICTIM_LOOKUP: true;

  -- true writes the fill into the entry one cycle before the beat moves on,
  -- and the beat then hits; false does both in the last fill cycle
  INSTALL_BEFORE_HIT: false;

type
  Entry: scalarset(ENTRY_COUNT);
  Conn: 0..CONN_COUNT-1;
  Bank: 0..BANK_COUNT-1;
  Age: 0..ENTRY_COUNT-1;
  Pins: 0..FLIGHT_DEPTH;
  Phase: 0..FILL_CYCLES-1;
  FlightIndex: 0..FLIGHT_DEPTH-1;
  FlightCount: 0..FLIGHT_DEPTH;
  Arrival: 0..CONN_COUNT;

  Kind: enum { SEGMENT, CTX_READ, CTX_WRITE };
  Request: enum { NO_REQUEST, READ_REQUEST, WRITE_REQUEST };
  PortState: enum { PORT_IDLE, PORT_PENDING, PORT_BUSY };

  CacheEntry: record
    valid: boolean;
    conn: Conn;
    pins: Pins;
    age: Age;
    newest: boolean;
  end;

  Item: record
    kind: Kind;
    conn: Conn;
    slot: Entry;
  end;

var
  store: array [Conn] of boolean;
  cache: array [Entry] of CacheEntry;

  victim: record
    valid: boolean;
    conn: Conn;
    newest: boolean;
  end;

  fill: record
    phase: Phase;
    conn: Conn;
    slot: Entry;
    from_victim: boolean;
    newest: boolean;
  end;

  -- store read data, one cycle after the read
  response: record
    valid: boolean;
    conn: Conn;
    newest: boolean;
  end;

  -- beat waiting at S1
  lookup: record
    valid: boolean;
    kind: Kind;
    conn: Conn;
  end;

  -- items between S1 and the aligner, oldest first
  flight: array [FlightIndex] of Item;
  flight_count: FlightCount;

  port: record
    state: PortState;
    kind: Kind;
    conn: Conn;
  end;

function bank_of(conn: Conn): Bank;
begin
  return conn % BANK_COUNT;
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

function cached(conn: Conn): boolean;
begin
  return exists e: Entry do cache[e].valid & cache[e].conn = conn end;
end;

function pins_in_flight(slot: Entry): Pins;
var
  count: Pins;
begin
  count := 0;
  for i: FlightIndex do
    if i < flight_count then
      if flight[i].slot = slot then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function victim_holds(conn: Conn): boolean;
begin
  return victim.valid & victim.conn = conn;
end;

procedure push(kind: Kind; conn: Conn; slot: Entry);
begin
  if flight_count = FLIGHT_DEPTH then
    error "item pushed into a full pipeline";
  end;
  flight[flight_count].kind := kind;
  flight[flight_count].conn := conn;
  flight[flight_count].slot := slot;
  flight_count := flight_count + 1;
end;

procedure pop();
begin
  for i: FlightIndex do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    end;
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;

-- release from the aligner
procedure release(slot: Entry; conn: Conn);
begin
  if !cache[slot].valid | cache[slot].conn != conn then
    error "release for an entry that holds another context";
  end;
  if cache[slot].pins = 0 then
    error "release for an unpinned entry";
  end;
  cache[slot].pins := cache[slot].pins - 1;
end;

-- op done to the register file
procedure op_done(kind: Kind; conn: Conn; newest: boolean);
begin
  if port.state != PORT_BUSY | port.kind != kind | port.conn != conn then
    error "op done that the register file does not expect";
  end;
  if kind = CTX_READ & !newest then
    error "context read returned an old version";
  end;
  port.state := PORT_IDLE;
  undefine port.kind;
  undefine port.conn;
end;

startstate
begin
  for c: Conn do
    store[c] := true;
  end;
  for e: Entry do
    undefine cache[e];
    cache[e].valid := false;
    cache[e].pins := 0;
  end;
  -- ages must differ so that the LRU choice is unique
  for e: Entry do
    cache[e].age := 0;
  end;
  for e: Entry do
    for other: Entry do
      if other != e & cache[other].age = cache[e].age then
        cache[other].age := cache[other].age + 1;
      end;
    end;
  end;
  undefine victim;
  victim.valid := false;
  undefine fill;
  fill.phase := 0;
  undefine response;
  response.valid := false;
  undefine lookup;
  lookup.valid := false;
  undefine flight;
  flight_count := 0;
  undefine port;
  port.state := PORT_IDLE;
end;

-- Register-port request, from its own clock domain
ruleset request: Request do
ruleset conn: Conn do
rule "request"
  port.state = PORT_IDLE & request != NO_REQUEST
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

-- One clk_core cycle. The rulesets are its inputs: a beat offered to S1
-- (CONN_COUNT for none) and the aligner retiring its oldest item.
ruleset arrival: Arrival do
ruleset retire: boolean do
rule "cycle"
var
  taken: boolean;
  bank_busy: boolean;
  busy_bank: Bank;
  slot_found: boolean;
  chosen: Entry;
  retiring: boolean;
  fill_before: Phase;
  install_phase: Phase;
  item: Item;
  newest: boolean;
begin
  taken := false;
  bank_busy := false;
  retiring := retire & flight_count > 0;
  fill_before := fill.phase;
  install_phase := INSTALL_BEFORE_HIT ? FILL_CYCLES - 2 : FILL_CYCLES - 1;

  -- store data message
  if response.valid & !(fill_before = 1 & !fill.from_victim & fill.conn = response.conn) then
    error "store data that no fill waits for";
  end;

  -- S1 lookup
  if lookup.valid & fill_before = 0 then
    if cached(lookup.conn) then
      for e: Entry do
        if cache[e].valid & cache[e].conn = lookup.conn then
          chosen := e;
        end;
      end;
      if flight_count < FLIGHT_DEPTH then
        cache[chosen].pins := cache[chosen].pins + 1;
        touch(chosen);
        push(lookup.kind, lookup.conn, chosen);
        undefine lookup;
        lookup.valid := false;
      end;
    else
      -- victim slot: unpinned, invalid first, then least recently used
      slot_found := false;
      for e: Entry do
        if cache[e].pins = 0 then
          if !slot_found then
            chosen := e;
            slot_found := true;
          elsif cache[chosen].valid & !cache[e].valid then
            chosen := e;
          elsif cache[chosen].valid = cache[e].valid & cache[e].age > cache[chosen].age then
            chosen := e;
          end;
        end;
      end;

      cover "lookup stalls with every entry pinned" !slot_found;

      if slot_found then
        fill.phase := 1;
        fill.conn := lookup.conn;
        fill.slot := chosen;
        if VICTIM_LOOKUP & victim_holds(lookup.conn) then
          cover "lookup hits the victim register" true;
          fill.from_victim := true;
          fill.newest := victim.newest;
          taken := true;
        else
          -- read in the miss cycle; the data message arrives next cycle
          fill.from_victim := false;
          bank_busy := true;
          busy_bank := bank_of(lookup.conn);
          response.valid := true;
          response.conn := lookup.conn;
          response.newest := store[lookup.conn];
        end;
      end;
    end;
  end;

  -- With the early install the register has always written before the next
  -- fill read, which is what lets the lookup skip it.
  if INSTALL_BEFORE_HIT & bank_busy & victim.valid then
    error "fill read while the victim register is full";
  end;

  -- victim register: taken by a lookup, or written in a free cycle of its bank
  if victim.valid then
    if taken then
      undefine victim;
      victim.valid := false;
    elsif bank_busy & busy_bank = bank_of(victim.conn) then
      cover "victim write waits for a fill read in its bank" true;
    else
      store[victim.conn] := victim.newest;
      undefine victim;
      victim.valid := false;
    end;
  end;

  -- fill cycles after the miss
  if fill_before = 1 then
    if !fill.from_victim then
      if !response.valid then
        error "fill without store data";
      end;
      fill.newest := response.newest;
      undefine response;
      response.valid := false;
    end;
    if !fill.newest then
      error "fill returned a stale word";
    end;
  end;
  if fill_before > 0 & fill_before < install_phase then
    fill.phase := fill_before + 1;
  elsif fill_before = install_phase & (INSTALL_BEFORE_HIT | flight_count < FLIGHT_DEPTH) then
    -- entry write: the old context leaves for the victim register
    if cache[fill.slot].pins != 0 then
      error "fill into a pinned entry";
    end;
    if cache[fill.slot].valid then
      if victim.valid then
        error "victim register still full at the next eviction";
      end;
      victim.valid := true;
      victim.conn := cache[fill.slot].conn;
      victim.newest := cache[fill.slot].newest;
    end;
    cache[fill.slot].valid := true;
    cache[fill.slot].conn := fill.conn;
    cache[fill.slot].newest := fill.newest;
    touch(fill.slot);
    if !INSTALL_BEFORE_HIT then
      cache[fill.slot].pins := 1;
      push(lookup.kind, lookup.conn, fill.slot);
      undefine lookup;
      lookup.valid := false;
    end;
    undefine fill;
    fill.phase := 0;
  end;

  -- aligner retires the oldest item
  if retiring then
    item := flight[0];
    pop();
    if !cache[item.slot].valid | cache[item.slot].conn != item.conn then
      error "item retired on an entry that lost its context";
    end;
    newest := cache[item.slot].newest;
    if !newest then
      error "pipeline worked on an old version";
    end;
    if item.kind != CTX_READ then
      store[item.conn] := false;
    end;
    release(item.slot, item.conn);
    if item.kind != SEGMENT then
      op_done(item.kind, item.conn, newest);
    end;
  end;

  -- S0 offers a beat: an operation first, and only between segments
  if !lookup.valid then
    if port.state = PORT_PENDING then
      lookup.valid := true;
      lookup.kind := port.kind;
      lookup.conn := port.conn;
      port.state := PORT_BUSY;
    elsif arrival < CONN_COUNT then
      lookup.valid := true;
      lookup.kind := SEGMENT;
      lookup.conn := arrival;
    end;
  end;
end;
end;
end;

-- Ownership and data

invariant "one owner per context"
  forall c: Conn do
    (cached(c) ? 1 : 0) + (victim_holds(c) ? 1 : 0) + (fill.phase != 0 & fill.conn = c ? 1 : 0) <= 1
  end;

invariant "one entry per connection"
  forall e: Entry do forall other: Entry do
    e = other | !cache[e].valid | !cache[other].valid | cache[e].conn != cache[other].conn
  end end;

invariant "the owner holds the newest version"
  forall c: Conn do
    cached(c)
      ? (forall e: Entry do !(cache[e].valid & cache[e].conn = c) | cache[e].newest end)
      : (victim_holds(c)
          ? victim.newest
          : ((fill.phase != 0 & fill.conn = c & (fill.phase > 1 | fill.from_victim))
              ? fill.newest
              : ((fill.phase = 1 & fill.conn = c & !fill.from_victim)
                  ? response.newest
                  : store[c])))
  end;

invariant "pin count equals the items in flight"
  forall e: Entry do
    cache[e].pins = pins_in_flight(e)
  end;

invariant "ages are a permutation"
  forall e: Entry do forall other: Entry do
    e = other | cache[e].age != cache[other].age
  end end;

liveness "every request drains"
  !lookup.valid & fill.phase = 0 & flight_count = 0 & port.state = PORT_IDLE & !victim.valid;
