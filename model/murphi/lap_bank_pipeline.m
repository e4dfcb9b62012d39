const
  WORD_COUNT: 2;
  ENTRY_COUNT: 2;
  OLDEST: 2;

type
  Word: 0..WORD_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  RowIndex: 0..1;
  Age: 0..OLDEST;
  WordChoice: 0..WORD_COUNT;
  EntryChoice: 0..ENTRY_COUNT;
  WordSet: 0..3;
  BankUse: enum { probe_alone, other_pipe_wins, own_pipe_wins, fill_first };
  ReturnChoice: 0..ENTRY_COUNT*(OLDEST+2);

  -- a copy of a word, with the stores it has missed (OLDEST means that many or more)
  Copy: record
    word: Word;
    age: Age;
  end;

  Layout: enum { same_row, two_rows };

  FillState: enum { free, requested, returned };
  FillEntry: record
    state: FillState;
    word: Word;
    sent: boolean;
    poisoned: boolean;
    data: Copy;
  end;

  Row: record
    valid: boolean;
    tag: Word;
    data: Copy;
  end;

  Stage: record
    valid: boolean;
    word: Word;
    stored: boolean;
  end;

  ResponseRegister: record
    valid: boolean;
    id: Entry;
    failed: boolean;
    data: Copy;
  end;

  Turn: enum { l1_turn, block_turn };

  Held: record
    valid: boolean;
    word: Word;
    stores: Age;
    before_reset: boolean;
  end;

var
  layout: Layout;
  partial_alias: boolean;

  idle_seen: boolean;
  row: array [RowIndex] of Row;
  entry: array [Entry] of FillEntry;
  response: ResponseRegister;
  store_register: WordSet;
  p1: Stage;
  p2: Stage;

  held: array [Entry] of Held;
  turn: Turn;
  send: EntryChoice;
  returning: ReturnChoice;

-- address map
function row_of(w: Word): RowIndex;
begin
  if layout = same_row then
    return 0;
  end;
  return w;
end;

function touches(set: WordSet; w: Word): boolean;
begin
  if w = 0 then
    return set = 1 | set = 3;
  end;
  return set >= 2;
end;

function row_cleared(set: WordSet; r: RowIndex): boolean;
begin
  return exists w: Word do touches(set, w) & row_of(w) = r end;
end;

-- poison compare on bank, row and tag bits 20:13
function poison_match(set: WordSet; w: Word): boolean;
begin
  return exists s: Word do
    touches(set, s) & (s = w | (layout = same_row & partial_alias))
  end;
end;

procedure clear_entry(var f: FillEntry);
begin
  f.state := free;
  undefine f.word;
  undefine f.sent;
  undefine f.poisoned;
  undefine f.data;
end;

procedure clear_row(var r: Row);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.data;
end;

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.word;
  undefine s.stored;
end;

procedure clear_response(var r: ResponseRegister);
begin
  r.valid := false;
  undefine r.id;
  undefine r.failed;
  undefine r.data;
end;

procedure clear_held(var h: Held);
begin
  h.valid := false;
  undefine h.word;
  undefine h.stores;
  undefine h.before_reset;
end;

procedure age_copy(var c: Copy; set: WordSet);
begin
  if !isundefined(c.word) then
    if touches(set, c.word) & c.age < OLDEST then
      c.age := c.age + 1;
    end;
  end;
end;

function row_busy(r: RowIndex): boolean;
begin
  return exists e: Entry do entry[e].state != free & row_of(entry[e].word) = r end;
end;

function has_free(): boolean;
begin
  return exists e: Entry do entry[e].state = free end;
end;

function lowest_free(): Entry;
begin
  for e: Entry do
    if entry[e].state = free then
      return e;
    end;
  end;
  error "no free fill entry";
end;

-- l1 return choice, none or an entry with the age of its data or an error
function return_id(c: ReturnChoice): Entry;
begin
  return (c - 1) / (OLDEST + 2);
end;

function return_age(c: ReturnChoice): Age;
begin
  return (c - 1) % (OLDEST + 2);
end;

function return_failed(c: ReturnChoice): boolean;
begin
  return (c - 1) % (OLDEST + 2) = OLDEST + 1;
end;

function l1_idle(): boolean;
begin
  return forall e: Entry do !held[e].valid end;
end;

ruleset l: Layout; p: boolean do
  startstate "core reset ends"
  begin
    layout := l;
    partial_alias := p & l = same_row;
    idle_seen := false;
    for r: RowIndex do
      clear_row(row[r]);
    end;
    for e: Entry do
      clear_entry(entry[e]);
      clear_held(held[e]);
    end;
    clear_response(response);
    store_register := 0;
    clear_stage(p1);
    clear_stage(p2);
    turn := l1_turn;
    send := 0;
    returning := 0;
  end;
end;

-- one core clock cycle in reset
rule "reset cycle"
  turn = l1_turn
==>
begin
  idle_seen := false;
  for r: RowIndex do
    clear_row(row[r]);
  end;
  for e: Entry do
    clear_entry(entry[e]);
    if held[e].valid then
      held[e].before_reset := true;
    end;
  end;
  clear_response(response);
  store_register := 0;
  clear_stage(p1);
  clear_stage(p2);
end;

-- l1 side of a cycle, chosen before the block side to keep each ruleset small
ruleset send_choice: EntryChoice; return_choice: ReturnChoice do
  rule "l1 inputs"
    turn = l1_turn
    -- l1 takes a request
    & (send_choice = 0 | (entry[send_choice - 1].state = requested & !entry[send_choice - 1].sent))
    -- l1 returns, with data read at any time since it took the request
    & (return_choice = 0
       | (held[return_id(return_choice)].valid
          & (return_failed(return_choice)
             | return_age(return_choice) <= held[return_id(return_choice)].stores)))
  ==>
  begin
    send := send_choice;
    returning := return_choice;
    turn := block_turn;
  end;
end;

-- one core clock cycle out of reset
ruleset probe: WordChoice; bank_use: BankUse; store: WordSet; allocate: WordChoice do
  rule "cycle"
    turn = block_turn
    -- other pipes may take the bank in any cycle, and this pipe wins only with its valid bit set
    & (bank_use != own_pipe_wins | (p1.valid & row[row_of(p1.word)].valid))
    -- a waiting fill may go ahead of probes in any cycle, which covers the ECO grant
    & (bank_use != fill_first | exists i: Entry do entry[i].state = returned end)
    -- fill engine
    & (allocate = 0 | (idle_seen & has_free() & !row_busy(row_of(allocate - 1))))
  ==>
  var
    next_row: array [RowIndex] of Row;
    next_entry: array [Entry] of FillEntry;
    next_response: ResponseRegister;
    next_p2: Stage;
    bank_taken: boolean;
    fill_idle: boolean;
    writer: EntryChoice;
    w: Word;
    e: Entry;
    id: Entry;
  begin
    next_row := row;
    next_entry := entry;

    -- fill_idle may be high in the cycle of the last return
    fill_idle := forall i: Entry do
      !held[i].valid | (returning != 0 & return_id(returning) = i)
    end;

    -- p2 tag compare and valid re-read
    if p2.valid then
      w := p2.word;
      if row[row_of(w)].valid & row[row_of(w)].tag = w then
        assert row[row_of(w)].data.word = w "probe hit returned another word";
        assert (row[row_of(w)].data.age = 0 & !p2.stored)
             | (row[row_of(w)].data.age = 1 & p2.stored)
          "probe hit returned stale data";
      end;
    end;

    -- p1 valid read and grant
    clear_stage(next_p2);
    bank_taken := bank_use = other_pipe_wins | bank_use = own_pipe_wins;
    if p1.valid then
      if row[row_of(p1.word)].valid then
        bank_taken := true;
        if bank_use != other_pipe_wins then
          next_p2.valid := true;
          next_p2.word := p1.word;
          next_p2.stored := touches(store, p1.word);
        end;
      end;
    end;

    -- fill write in a cycle that no probe takes the bank
    writer := 0;
    if bank_use = fill_first then
      clear_stage(next_p2);
      bank_taken := false;
    end;
    if !bank_taken then
      for i: Entry do
        if writer = 0 & entry[i].state = returned then
          writer := i + 1;
        end;
      end;
    end;
    if writer != 0 then
      e := writer - 1;
      w := entry[e].word;
      next_row[row_of(w)].tag := w;
      next_row[row_of(w)].data := entry[e].data;
      next_row[row_of(w)].valid := !entry[e].poisoned & !poison_match(store_register, w);
      clear_entry(next_entry[e]);
    end;

    -- store and invalidation register, clear beats set
    for r: RowIndex do
      if row_cleared(store_register, r) then
        next_row[r].valid := false;
      end;
    end;
    for i: Entry do
      if entry[i].state != free & poison_match(store_register, entry[i].word) then
        if next_entry[i].state != free then
          next_entry[i].poisoned := true;
        end;
      end;
    end;

    -- fill return register loads its entry
    if response.valid then
      e := response.id;
      if response.failed then
        clear_entry(next_entry[e]);
      else
        next_entry[e].state := returned;
        next_entry[e].data := response.data;
      end;
    end;

    -- fill return port
    clear_response(next_response);
    if returning != 0 then
      id := return_id(returning);
      if idle_seen then
        assert !held[id].before_reset
          "return of a request made before the core reset taken";
        assert entry[id].state = requested & entry[id].sent
          "return for a fill entry that is not requested";
        next_response.valid := true;
        next_response.id := id;
        next_response.failed := return_failed(returning);
        if !return_failed(returning) then
          next_response.data.word := held[id].word;
          next_response.data.age := return_age(returning);
        end;
      end;
      clear_held(held[id]);
    end;

    -- fill request port
    if send != 0 then
      e := send - 1;
      assert !held[e].valid "fill ID reused while a return for it can arrive";
      held[e].valid := true;
      held[e].word := entry[e].word;
      held[e].stores := 0;
      held[e].before_reset := false;
      next_entry[e].sent := true;
    end;

    -- fill engine allocates the lowest free entry
    if allocate != 0 then
      e := lowest_free();
      next_entry[e].state := requested;
      next_entry[e].word := allocate - 1;
      next_entry[e].sent := false;
      next_entry[e].poisoned := false;
    end;

    -- stores and invalidations of this cycle change memory
    for r: RowIndex do
      if next_row[r].valid then
        age_copy(next_row[r].data, store);
      else
        undefine next_row[r].tag;
        undefine next_row[r].data;
      end;
    end;
    for i: Entry do
      age_copy(next_entry[i].data, store);
      if held[i].valid then
        if touches(store, held[i].word) & held[i].stores < OLDEST then
          held[i].stores := held[i].stores + 1;
        end;
      end;
    end;
    age_copy(next_response.data, store);

    if !idle_seen & fill_idle then
      idle_seen := true;
    end;
    row := next_row;
    entry := next_entry;
    response := next_response;
    store_register := store;
    p2 := next_p2;
    clear_stage(p1);
    if probe != 0 then
      p1.valid := true;
      p1.word := probe - 1;
    end;
    turn := l1_turn;
    send := 0;
    returning := 0;
  end;
end;

invariant "valid word is current"
  forall r: RowIndex do
    (row[r].valid & !row_cleared(store_register, r))
    -> (row[r].data.word = row[r].tag & row[r].data.age = 0)
  end;

liveness "fills drain"
  l1_idle() & !response.valid
  & forall e: Entry do entry[e].state = free end;

liveness "wait for fill_idle ends"
  idle_seen;

cover "probe hit"
  p2.valid & row[row_of(p2.word)].valid & row[row_of(p2.word)].tag = p2.word;

cover "probe hit with a store in its p1 cycle"
  p2.valid & p2.stored & row[row_of(p2.word)].valid & row[row_of(p2.word)].tag = p2.word;

cover "returning fill is poisoned"
  response.valid & !response.failed & entry[response.id].poisoned;

cover "store in the register while a fill waits to write"
  exists e: Entry do
    entry[e].state = returned & !entry[e].poisoned & poison_match(store_register, entry[e].word)
  end;

cover "two fills in flight"
  forall e: Entry do entry[e].state != free end;

cover "request held across a core reset"
  !idle_seen & exists e: Entry do held[e].valid & held[e].before_reset end;

cover "probe and waiting fill meet in p1"
  p1.valid & row[row_of(p1.word)].valid & exists e: Entry do entry[e].state = returned end;
