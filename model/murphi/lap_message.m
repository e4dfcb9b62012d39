const
  WORD_COUNT: 2;
  ENTRY_COUNT: 2;
  OLDEST: 2;

type
  Word: 0..WORD_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Bank: 0..1;
  Age: 0..OLDEST;
  SkidIndex: 0..1;
  SkidCount: 0..2;
  Pending: 0..OLDEST-1;

  -- a copy of a word, with the stores it has missed (OLDEST means that many or more)
  Copy: record
    word: Word;
    age: Age;
  end;

  Layout: enum { same_row, same_line };

  FillState: enum { free, requested, returned };
  FillEntry: record
    state: FillState;
    word: Word;
    poisoned: boolean;
    data: Copy;
  end;

  Row: record
    valid: boolean;
    tag: Word;
    data: Copy;
  end;

  Phase: enum { waiting, running };

  ProbeState: enum { idle, probed };
  Probe: record
    state: ProbeState;
    word: Word;
    crosses: boolean;
    bank_hit: boolean;
    current: boolean;
  end;

  HeldState: enum { none, unread, read };
  Held: record
    state: HeldState;
    word: Word;
    data: Copy;
    before_reset: boolean;
  end;

  FillReturn: record
    valid: boolean;
    id: Entry;
    failed: boolean;
    data: Copy;
    before_reset: boolean;
  end;

var
  layout: Layout;
  partial_alias: boolean;

  phase: Phase;
  entry: array [Entry] of FillEntry;
  skid: array [SkidIndex] of Entry;
  skid_count: SkidCount;
  row: array [Bank] of Row;
  probe: Probe;

  held: array [Entry] of Held;
  port: FillReturn;

  -- stores that the l1 holds and the core has not yet reported, covered by its forwarding
  unreported: array [Word] of Pending;

-- address map
function bank_of(w: Word): Bank;
begin
  if layout = same_row then
    return 0;
  end;
  return w;
end;

function entry_bank(e: Entry): Bank;
begin
  if layout = same_row then
    return 0;
  end;
  return e;
end;

-- poison compares use bank, row and tag bits 20:13
function store_matches(w: Word; s: Word): boolean;
begin
  return w = s | (layout = same_row & partial_alias);
end;

function line_matches(w: Word; s: Word): boolean;
begin
  return layout = same_line | w = s | partial_alias;
end;

function in_line(w: Word; s: Word): boolean;
begin
  return w = s | layout = same_line;
end;

procedure clear_entry(e: Entry);
begin
  entry[e].state := free;
  undefine entry[e].word;
  undefine entry[e].poisoned;
  undefine entry[e].data;
end;

procedure clear_row(b: Bank);
begin
  row[b].valid := false;
  undefine row[b].tag;
  undefine row[b].data;
end;

procedure clear_probe();
begin
  probe.state := idle;
  undefine probe.word;
  undefine probe.crosses;
  undefine probe.bank_hit;
  undefine probe.current;
end;

procedure clear_port();
begin
  port.valid := false;
  undefine port.id;
  undefine port.failed;
  undefine port.data;
  undefine port.before_reset;
end;

procedure clear_held(e: Entry);
begin
  held[e].state := none;
  undefine held[e].word;
  undefine held[e].data;
  undefine held[e].before_reset;
end;

procedure age_copy(var c: Copy; w: Word);
begin
  if !isundefined(c.word) then
    if c.word = w & c.age < OLDEST then
      c.age := c.age + 1;
    end;
  end;
end;

-- a memory write leaves every copy of the word one version further behind
procedure write_memory(w: Word);
begin
  for b: Bank do
    age_copy(row[b].data, w);
  end;
  for e: Entry do
    age_copy(entry[e].data, w);
    age_copy(held[e].data, w);
  end;
  age_copy(port.data, w);
end;

function has_free(b: Bank): boolean;
begin
  return exists e: Entry do entry_bank(e) = b & entry[e].state = free end;
end;

function lowest_free(b: Bank): Entry;
begin
  for e: Entry do
    if entry_bank(e) = b & entry[e].state = free then
      return e;
    end;
  end;
  error "no free fill entry";
end;

function l1_idle(): boolean;
begin
  return forall e: Entry do held[e].state = none end;
end;

ruleset l: Layout; p: boolean do
  startstate "core reset ends"
  begin
    layout := l;
    partial_alias := p & l = same_row;
    phase := waiting;
    for e: Entry do
      clear_entry(e);
      clear_held(e);
    end;
    undefine skid;
    skid_count := 0;
    for b: Bank do
      clear_row(b);
    end;
    clear_probe();
    clear_port();
    for w: Word do
      unreported[w] := 0;
    end;
  end;
end;

-- run-ahead engine
ruleset w: Word do
  rule "engine requests word"
    phase = running & skid_count < 2 & has_free(bank_of(w))
  ==>
  var chosen: Entry;
  begin
    chosen := lowest_free(bank_of(w));
    entry[chosen].state := requested;
    entry[chosen].word := w;
    entry[chosen].poisoned := false;
    skid[skid_count] := chosen;
    skid_count := skid_count + 1;
  end;
end;

-- l1 agent
rule "l1 takes request"
  skid_count > 0
==>
var id: Entry;
begin
  id := skid[0];
  assert held[id].state = none & !(port.valid & port.id = id)
    "fill ID reused while a return for it can arrive";
  held[id].state := unread;
  held[id].word := entry[id].word;
  held[id].before_reset := false;
  if skid_count = 2 then
    skid[0] := skid[1];
  end;
  undefine skid[skid_count - 1];
  skid_count := skid_count - 1;
end;

ruleset e: Entry do
  rule "l1 reads memory"
    held[e].state = unread
  ==>
  begin
    held[e].state := read;
    held[e].data.word := held[e].word;
    held[e].data.age := 0;
  end;

  rule "l1 returns data"
    held[e].state = read & !port.valid
  ==>
  begin
    port.valid := true;
    port.id := e;
    port.failed := false;
    port.data := held[e].data;
    port.before_reset := held[e].before_reset;
    clear_held(e);
  end;

  rule "l1 returns error"
    held[e].state != none & !port.valid
  ==>
  begin
    port.valid := true;
    port.id := e;
    port.failed := true;
    port.before_reset := held[e].before_reset;
    clear_held(e);
  end;
end;

-- fill return port
rule "block takes return"
  port.valid
==>
var id: Entry;
begin
  id := port.id;
  if phase = running then
    assert !port.before_reset "return of a request made before the core reset taken";
    assert entry[id].state = requested "return for a fill entry that is not requested";
    if port.failed then
      clear_entry(id);
    else
      entry[id].state := returned;
      entry[id].data := port.data;
    end;
  end;
  clear_port();
end;

-- a return in the cycle that fill_idle is first seen is dropped
rule "block samples fill_idle"
  phase = waiting & l1_idle()
==>
begin
  clear_port();
  phase := running;
end;

-- bank write
ruleset e: Entry do
  rule "bank writes fill"
    entry[e].state = returned
    & !exists other: Entry do
        other < e & entry[other].state = returned & entry_bank(other) = entry_bank(e)
      end
  ==>
  var b: Bank;
  begin
    b := entry_bank(e);
    if entry[e].poisoned then
      clear_row(b);
    else
      row[b].valid := true;
      row[b].tag := entry[e].word;
      row[b].data := entry[e].data;
    end;
    clear_entry(e);
  end;
end;

-- a copy that misses only unreported stores is still right for the core, which forwards them
function fresh(c: Copy; w: Word): boolean;
begin
  return c.word = w & c.age <= unreported[w];
end;

procedure clear_and_poison(w: Word);
begin
  clear_row(bank_of(w));
  for e: Entry do
    if entry[e].state != free then
      if store_matches(entry[e].word, w) then
        entry[e].poisoned := true;
      end;
    end;
  end;
end;

-- committed store, one word or a pair across a word boundary
-- the l1 writes it first, and the core reports it on st_ at any later time
ruleset s: Word; pair: boolean do
  rule "l1 writes store"
    (!pair | (layout = same_line & s = 0))
    & forall w: Word do (w = s | pair) -> unreported[w] < OLDEST - 1 end
  ==>
  begin
    for w: Word do
      if w = s | pair then
        write_memory(w);
        unreported[w] := unreported[w] + 1;
      end;
    end;
  end;

  rule "store reported"
    (!pair | (layout = same_line & s = 0))
    & forall w: Word do (w = s | pair) -> unreported[w] > 0 end
  ==>
  begin
    for w: Word do
      if w = s | pair then
        clear_and_poison(w);
        unreported[w] := unreported[w] - 1;
      end;
    end;
  end;
end;

-- line invalidation, then a remote write of any words of the line
ruleset s: Word; change0: boolean; change1: boolean do
  rule "invalidation"
    (!change0 | in_line(0, s)) & (!change1 | in_line(1, s))
  ==>
  begin
    for b: Bank do
      clear_row(b);
    end;
    for e: Entry do
      if entry[e].state != free then
        if line_matches(entry[e].word, s) then
          entry[e].poisoned := true;
        end;
      end;
    end;
    if change0 then
      write_memory(0);
    end;
    if change1 then
      write_memory(1);
    end;
  end;
end;

-- flush at a translation change, after which any word may read new contents
ruleset change0: boolean; change1: boolean do
  rule "flush"
    true
  ==>
  begin
    for b: Bank do
      clear_row(b);
    end;
    for e: Entry do
      if entry[e].state != free then
        entry[e].poisoned := true;
      end;
    end;
    if change0 then
      write_memory(0);
    end;
    if change1 then
      write_memory(1);
    end;
  end;
end;

-- probe, then its AGU address
ruleset w: Word; crosses: boolean do
  rule "probe"
    probe.state = idle
  ==>
  var b: Bank;
  begin
    b := bank_of(w);
    probe.state := probed;
    probe.word := w;
    probe.crosses := crosses;
    probe.bank_hit := row[b].valid & row[b].tag = w;
    if probe.bank_hit then
      probe.current := fresh(row[b].data, w);
    else
      probe.current := false;
    end;
  end;
end;

ruleset a: Word do
  rule "agu address"
    probe.state = probed
  ==>
  var hit: boolean;
  begin
    hit := probe.bank_hit & a = probe.word & !probe.crosses;
    assert !hit | probe.current "probe hit returned stale or wrong data";
    clear_probe();
  end;
end;

-- core reset alone
rule "core reset"
  true
==>
begin
  phase := waiting;
  for e: Entry do
    clear_entry(e);
    if held[e].state != none then
      held[e].before_reset := true;
    end;
  end;
  undefine skid;
  skid_count := 0;
  for b: Bank do
    clear_row(b);
  end;
  clear_probe();
  if port.valid then
    port.before_reset := true;
  end;
end;

invariant "valid word is current"
  forall b: Bank do
    row[b].valid -> fresh(row[b].data, row[b].tag)
  end;

invariant "no request leaves before fill_idle"
  phase = waiting -> skid_count = 0;

liveness "fills drain"
  l1_idle() & !port.valid & skid_count = 0
  & forall e: Entry do entry[e].state = free end;

liveness "wait for fill_idle ends"
  phase = running;

cover "probe finds its word"
  probe.state = probed & probe.bank_hit;

cover "poisoned fill waits to write"
  exists e: Entry do entry[e].state = returned & entry[e].poisoned end;

cover "two fills in flight"
  forall e: Entry do entry[e].state != free end;

cover "error return taken"
  phase = running & port.valid & port.failed;

cover "return of a request made before the reset on the port"
  phase = waiting & port.valid & port.before_reset;

cover "valid word misses an unreported store"
  exists b: Bank do row[b].valid & row[b].data.age > 0 end;

cover "fill that read before an unreported store waits to write"
  exists e: Entry do
    entry[e].state = returned & !entry[e].poisoned & entry[e].data.age > 0
  end;
