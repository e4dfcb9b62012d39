  // fill age grant cases

  // three valid words of one bank, on rows outside the mask
  function automatic bit find_holders(int bank, bit [127:0] avoid, output logic [44:0] holders [3]);
    int found;
    found = 0;
    for (int row = 0; row < 128 && found < 3; row++) begin
      if (avoid[row] || !shadow[bank][row].filled || !certain(shadow[bank][row].word)) continue;
      holders[found] = shadow[bank][row].word;
      found++;
    end
    return found == 3;
  endfunction

  function automatic bit [127:0] row_mask(logic [44:0] word);
    return 128'd1 << word_row(word);
  endfunction

  // each pipe of the mask probes its own valid word of one bank; the first of them in priority wins
  // unless every one loses the bank. Gives the conflicts that the probes count.
  function automatic int hold_bank(logic [44:0] holders [3], bit [2:0] pipes, bit all_lose, logic [5:0] tag);
    int winner;
    int count;
    winner = -1;
    count = 0;
    for (int k = 0; k < 3; k++) begin
      if (winner < 0 && pipes[(priority_pipe(cycle + 1) + k) % 3]) winner = (priority_pipe(cycle + 1) + k) % 3;
    end
    for (int pipe = 0; pipe < 3; pipe++) begin
      if (!pipes[pipe]) continue;
      stage_probe(pipe, {holders[pipe], 3'b000}, 3, tag, 1'b1, {holders[pipe], 3'b000}, (!all_lose && pipe == winner) ? 1 : 2);
      count++;
    end
    return all_lose ? count : count - 1;
  endfunction

  task automatic fill_age_counts(string where, int conflicts, int written, int poisoned, int delayed);
    snapshot();
    check_counters(where);
    if (delta(C_PROBE_CONFLICTS) != conflicts) fail($sformatf("%s: PROBE_CONFLICTS rose by %0d, expected %0d", where, delta(C_PROBE_CONFLICTS), conflicts));
    if (delta(C_FILLS_WRITTEN) != written) fail($sformatf("%s: FILLS_WRITTEN rose by %0d, expected %0d", where, delta(C_FILLS_WRITTEN), written));
    if (delta(C_FILLS_POISONED) != poisoned) fail($sformatf("%s: FILLS_POISONED rose by %0d, expected %0d", where, delta(C_FILLS_POISONED), poisoned));
    if (delta(C_FILLS_DELAYED) != delayed) fail($sformatf("%s: FILLS_DELAYED rose by %0d, expected %0d", where, delta(C_FILLS_DELAYED), delayed));
    keep_counters();
  endtask

  // a stride-8 stream whose words fill every bank on several rows
  task automatic fill_age_stream(logic [47:0] pc, longint base, output int sid);
    sid = new_stream(pc, base, 8, 3);
    establish(sid, 20);
    for (int k = 0; k < 24; k++) begin
      stage_rename(0, sid, 1'b0, 1);
      tick();
      tick();
    end
    wait_fills(12);
  endtask

  // three probes want the bank in the cycle in which the fill has waited four cycles
  task automatic fill_age_three(int id, logic [44:0] word, logic [5:0] tag);
    logic [44:0] holders [3];
    int          bank;
    int          conflicts;
    int          pipe;
    bank = word_bank(word);
    if (!find_holders(bank, row_mask(word), holders)) begin
      fail($sformatf("bank %0d holds fewer than three valid words to hold it with", bank));
      return;
    end
    conflicts = 0;
    l1.release_one(id, cycle);
    tick();

    // P1 from R+2 to W = R+6
    for (int step = 1; step <= 5; step++) begin
      conflicts += hold_bank(holders, 3'b111, FILL_AGE_REVISION && step == 5, tag);
      tick();
    end

    // in W+1 the word, written only in the fill age grant revision, has the first pipe in priority
    pipe = priority_pipe(cycle + 1);
    conflicts += hold_bank(holders, 3'b111 & ~(3'b001 << pipe), FILL_AGE_REVISION, tag);
    stage_probe(pipe, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, FILL_AGE_REVISION ? 1 : 2);
    tick();
    drain_probes();
    run_cycles(6);
    probe_word(0, word, tag, 1);
    drain_probes();
    fill_age_counts("aged fill against three probes", conflicts, 1, 0, 1);
    if (FILL_AGE_REVISION) covered("ECO", "a fill that has waited four cycles takes its bank from three probes in W, and its word hits from P1 = W+1");
    else covered("ECO", "base revision: three probes keep a fill waiting past four cycles");
  endtask

  // a store or an invalidation of the word in the cycle before the aged write cycle W, or in W
  task automatic fill_age_clear(int sid, bit invalidation, bit early, logic [5:0] tag);
    int          id;
    int          bank;
    int          pipe;
    int          conflicts;
    bit          cleared_late;
    logic [44:0] word;
    logic [44:0] holders [3];
    string       where;
    string       text;
    next_fill(sid, id, word);
    bank = word_bank(word);
    if (!find_holders(bank, row_mask(word), holders)) begin
      fail($sformatf("bank %0d holds fewer than three valid words to hold it with", bank));
      return;
    end
    where = invalidation ? "invalidation" : "store";
    where = {where, early ? " in W-1" : " in W"};
    run_cycles(2);
    conflicts = 0;
    l1.release_one(id, cycle);
    tick();

    // two probes hold the bank; in P1 = W the word's own probe, whose valid bit is clear, joins them
    for (int step = 1; step <= 4; step++) begin
      conflicts += hold_bank(holders, 3'b011, 1'b0, tag);
      tick();
    end
    pipe = priority_pipe(cycle + 1);
    conflicts += hold_bank(holders, 3'b111 & ~(3'b001 << pipe), FILL_AGE_REVISION, tag);
    stage_probe(pipe, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, 2);
    if (early && invalidation) stage_invalidate(word[44:3]);
    if (early && !invalidation) stage_store(0, {word, 3'b000}, 3);
    tick();

    // a write in W that the clear did not poison sets the valid bit until the end of W+1, so the word's
    // probe in P1 = W+1 takes the bank from the probe behind it in priority
    cleared_late = FILL_AGE_REVISION && !early;
    pipe = priority_pipe(cycle + 1);
    stage_probe(pipe, {word, 3'b000}, 3, tag, 1'b1, {word, 3'b000}, 2);
    stage_probe((pipe + 1) % 3, {holders[(pipe + 1) % 3], 3'b000}, 3, tag, 1'b1, {holders[(pipe + 1) % 3], 3'b000}, cleared_late ? 2 : 1);
    if (cleared_late) conflicts++;
    if (!early && invalidation) stage_invalidate(word[44:3]);
    if (!early && !invalidation) stage_store(0, {word, 3'b000}, 3);
    tick();
    drain_probes();
    run_cycles(6);
    probe_word(0, word, tag, 2);
    drain_probes();
    fill_age_counts(where, conflicts, cleared_late, !cleared_late, 1);
    if (!FILL_AGE_REVISION) text = {"base revision, ", where, ": the fill that probes keep waiting is poisoned"};
    else if (early) text = {where, ": the aged fill takes the bank in W and is written with its valid bit clear"};
    else text = {where, ": the aged fill takes the bank in W, and the word it sets is cleared at the end of W+1"};
    covered("ECO", text);
  endtask

  // a stream whose elements 1 to 4 take the four fill entries of one bank, where the L1 holds them;
  // the bank is the one asked for, or else the first with holders off the rows of the four words
  task automatic four_fills(logic [47:0] pc, longint region, int wanted, output int sid, output int bank,
                            output logic [44:0] holders [3]);
    longint      bases [8];
    longint      steps [8];
    bit [127:0]  avoid;
    logic [47:0] address;
    longint      previous;

    // from base b, each stride puts elements 1 to 4, the first that the anchored slot fetches, in bank b
    bases = '{0, 8, 376, 24, 248, 240, 120, 16408};
    steps = '{504, 1008, 504, 2016, 504, 1008, 504, 2016};
    sid = -1;
    bank = -1;
    for (int b = 0; b < 8 && bank < 0; b++) begin
      if (wanted >= 0 && b != wanted) continue;
      avoid = '0;
      for (int k = 1; k <= 4; k++) begin
        address = 48'(region + bases[b] + longint'(k) * steps[b]);
        avoid |= row_mask(address[47:3]);
      end
      if (find_holders(b, avoid, holders)) bank = b;
    end
    if (bank < 0) begin
      fail("no bank holds three valid words off the rows of the four fills");
      return;
    end

    sid = new_stream(pc, region + bases[bank], steps[bank], 3);
    stream_ret[sid] = -20;
    for (int k = 0; k < 20; k++) begin
      stage_retire(0, sid);
      tick();
    end
    run_cycles(8);
    stream_ren[sid] = 0;
    previous = n_transfers_total;
    stage_rename(0, sid, 1'b1, 3);
    tick();
    run_cycles(30);
    if (n_transfers_total - previous != 4) begin
      fail($sformatf("bank %0d sent %0d fills for a window of eight with four entries", bank, n_transfers_total - previous));
      bank = -1;
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (recent_ids[recent_ids.size() - 4 + k] != bank * 4 + k || transfer_words[transfer_words.size() - 4 + k] != element_word(sid, k + 1)) begin
        fail($sformatf("fill %0d of bank %0d was word %h with ID %0d, expected element %0d with ID %0d", k, bank,
                       transfer_words[transfer_words.size() - 4 + k], recent_ids[recent_ids.size() - 4 + k], k + 1, bank * 4 + k));
        bank = -1;
        return;
      end
    end
  endtask

  // the four fills of one bank return in R to R+3 while three probes hold it, and the core is in reset
  // from R+5, when they have waited four, three, two and one cycles
  task automatic fill_age_reset(logic [5:0] tag, output int bank);
    int          sid;
    int          first_out;
    logic [44:0] holders [3];
    four_fills(48'h0000_0047_0000, 64'h0000_7800_0000, -1, sid, bank, holders);
    if (bank < 0) return;
    for (int step = 0; step <= 3; step++) begin
      l1.release_one(bank * 4 + 3 - step, cycle);
      if (step >= 1) void'(hold_bank(holders, 3'b111, 1'b0, tag));
      if (step == 3) drv_rst_n = 1'b0;
      tick();
    end
    void'(hold_bank(holders, 3'b111, 1'b0, tag));
    tick();
    run_cycles(4);
    drv_rst_n = 1'b1;

    // none of the words is valid in the first cycle out of the reset
    first_out = cycle + 2;
    while (cycle < first_out) tick();
    for (int pipe = 0; pipe < 3; pipe++) stage_probe(pipe, element(sid, pipe + 1), 3, tag, 1'b1, element(sid, pipe + 1), 2);
    tick();
    probe_word(0, element_word(sid, 4), tag, 2);
    while (cycle < core_first_out + 140) tick();
    wait_ring(25);
  endtask

  // the four fills of one bank return in R to R+3, entries 3, 2, 0 and 1, while three probes hold the bank.
  // Each entry is written in the cycle it ages: 3 in R+6, 2 in R+7, 0 in R+8 and 1 in R+9.
  task automatic fill_age_several(logic [5:0] tag, int wanted);
    int          order [4];
    int          bank;
    int          sid;
    int          conflicts;
    logic [44:0] holders [3];
    four_fills(48'h0000_0048_0000, 64'h0000_7900_0000, wanted, sid, bank, holders);
    if (bank < 0) return;
    order = '{3, 2, 0, 1};
    conflicts = 0;
    for (int step = 0; step <= 9; step++) begin
      if (step < 4) l1.release_one(bank * 4 + order[step], cycle);
      if (step >= 1) conflicts += hold_bank(holders, 3'b111, FILL_AGE_REVISION && step >= 5 && step <= 8, tag);
      tick();
    end
    drain_probes();
    run_cycles(10);
    for (int k = 1; k <= 4; k++) probe_word(0, element_word(sid, k), tag, 1);
    drain_probes();
    fill_age_counts("four fills of one bank", conflicts, 4, 0, 4);
    if (FILL_AGE_REVISION) covered("ECO", "four returned entries of one bank are each written in the cycle they age, the last by R+9");
    else covered("ECO", "base revision: four returned entries of one bank wait until the probes stop");
    covered("ECO", "a core reset drops fills that have waited one to four cycles, and their entries age again only from R+6 of their own next return");
  endtask

  // entry 2 returns in R, entry 1 in R+3 and entry 0 in R+5 while three probes hold the bank. Each is written
  // in the cycle it ages, R+6, R+9 and R+11, and in every other cycle the first pipe in priority keeps the bank.
  // In the cycle after each write, that pipe probes the word just written.
  task automatic fill_age_staggered(logic [5:0] tag, int wanted);
    int          releases [12];
    int          written [12];
    int          bank;
    int          sid;
    int          pipe;
    int          conflicts;
    logic [44:0] holders [3];
    four_fills(48'h0000_0049_0000, 64'h0000_7a00_0000, wanted, sid, bank, holders);
    if (bank < 0) return;
    releases = '{0: 2, 3: 1, 5: 0, default: -1};
    written = '{6: 2, 9: 1, 11: 0, default: -1};
    conflicts = 0;
    for (int step = 0; step <= 11; step++) begin
      if (releases[step] >= 0) l1.release_one(bank * 4 + releases[step], cycle);
      if (step >= 1 && FILL_AGE_REVISION && written[step] >= 0) begin
        pipe = priority_pipe(cycle + 1);
        conflicts += hold_bank(holders, 3'b111 & ~(3'b001 << pipe), 1'b1, tag);
        stage_probe(pipe, element(sid, written[step] + 1), 3, tag, 1'b1, element(sid, written[step] + 1), 1);
      end else if (step >= 1) begin
        conflicts += hold_bank(holders, 3'b111, FILL_AGE_REVISION && (step == 5 || step == 8 || step == 10), tag);
      end
      tick();
    end
    drain_probes();

    // entry 3 goes in a quiet bank, without waiting
    l1.release_one(bank * 4 + 3, cycle);
    tick();
    run_cycles(10);
    for (int k = 1; k <= 4; k++) probe_word(0, element_word(sid, k), tag, 1);
    drain_probes();
    fill_age_counts("returns in R, R+3 and R+5", conflicts, 4, 0, 3);
    if (FILL_AGE_REVISION) covered("ECO", "returns in R, R+3 and R+5 against three probes are written in R+6, R+9 and R+11, and no unaged fill takes the bank");
    else covered("ECO", "base revision: returns in R, R+3 and R+5 wait until the probes stop");
  endtask

  task automatic test_fill_age();
    int          sid;
    int          id;
    int          bank;
    logic [44:0] word;
    logic [5:0]  tag;

    start_block(3'b111);
    ring_write(REG_STORE_LIMIT, 32'd0);
    wait_ring(25);
    program_clear();
    fill_age_stream(48'h0000_0046_1000, 64'h0000_7600_0000, sid);
    tag = quiet_tag(sid);
    l1.hold_new = 1'b1;
    fill_age_reset(tag, bank);
    if (bank < 0) return;

    // new words after the reset
    l1.hold_new = 1'b0;
    fill_age_stream(48'h0000_0046_2000, 64'h0000_7700_0000, sid);
    tag = quiet_tag(sid);
    l1.hold_new = 1'b1;
    snapshot();
    check_counters("fill age grant after the core reset");
    keep_counters();

    next_fill(sid, id, word);
    if (id >= 0) fill_age_three(id, word, tag);
    for (int kind = 0; kind < 4; kind++) fill_age_clear(sid, kind >= 2, kind % 2 == 0, tag);

    // the bank whose fills the reset dropped
    fill_age_several(tag, bank);

    // the same bank, once the fills that the L1 still holds have been answered
    l1.hold_new = 1'b0;
    l1.release_all(cycle);
    wait_fills(10);
    l1.hold_new = 1'b1;
    snapshot();
    check_counters("fill age grant, fills answered");
    keep_counters();
    fill_age_staggered(tag, bank);

    quiesce();
    snapshot();
    check_counters("fill age grant");
  endtask
