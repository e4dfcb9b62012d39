package lap_l1_model_pkg;

  // xorshift64*, so that a seed gives the same run on every simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % longint'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // memory contents before any store
  function automatic logic [63:0] initial_word(logic [44:0] word);
    logic [63:0] mixed;
    mixed = {19'h5A5A5, word} * 64'hD6E8FEB86659FD93;
    return mixed ^ (mixed >> 29) ^ 64'hA5A5_0000_0000_0001;
  endfunction

  // The L1 answers every accepted request exactly once. Data is taken when the
  // request is accepted, which is the latest legal moment for a stale copy, so
  // a fill that a later store should have poisoned returns the old word.
  class L1Model;
    logic [63:0] image [logic [44:0]];

    bit          busy     [32];
    logic [44:0] word     [32];
    logic [63:0] data     [32];
    bit          error    [32];
    int          due      [32];
    int          accepted [32];
    bit          held     [32];
    bit          stale    [32];
    int          outstanding;
    int          last_due;

    int ready_percent;
    int latency_min;
    int latency_max;
    int error_percent;
    bit hold_new;
    int stale_release;
    bit in_order;

    // lines held and their last use, every line with no capacity set
    int          capacity;
    int          line_use [logic [41:0]];
    logic [41:0] leaving [$];
    int          evictions;

    // stores written and not yet reported
    int          unreported [logic [44:0]];

    function new();
      outstanding = 0;
      last_due = 0;
      ready_percent = 100;
      latency_min = 2;
      latency_max = 10;
      error_percent = 0;
      hold_new = 0;
      stale_release = 0;
      in_order = 0;
      capacity = 0;
      evictions = 0;
      for (int id = 0; id < 32; id++) begin
        busy[id] = 0;
        word[id] = '0;
        data[id] = '0;
        error[id] = 0;
        due[id] = 0;
        accepted[id] = 0;
        held[id] = 0;
        stale[id] = 0;
      end
    endfunction

    function logic [63:0] read(logic [44:0] address);
      if (image.exists(address)) return image[address];
      return initial_word(address);
    endfunction

    function void overwrite(logic [44:0] address);
      image[address] = random_word();
    endfunction

    // returns an empty string, or what was wrong with the request
    function string accept(int id, logic [44:0] address, int cycle);
      string problem;
      problem = "";
      if (busy[id]) begin
        problem = $sformatf("fill ID %0d requested again while the L1 still holds it (word %h, accepted in cycle %0d%s)",
                            id, word[id], accepted[id], stale[id] ? ", before the core reset" : "");
        return problem;
      end
      hold_line(address[44:3], cycle);
      busy[id] = 1;
      word[id] = address;
      error[id] = random_percent(error_percent);
      data[id] = error[id] ? random_word() : read(address);
      due[id] = cycle + latency_min + random_below(latency_max - latency_min + 1);

      // in order of age, no return is due before an older one
      if (in_order && due[id] <= last_due) due[id] = last_due + 1;
      last_due = due[id];

      accepted[id] = cycle;
      held[id] = hold_new;
      stale[id] = 0;
      outstanding++;
      return problem;
    endfunction

    // picks a return for this cycle among the requests whose latency is over, the oldest one when the
    // L1 answers in order of age
    function int pick(int cycle);
      int candidates [$];
      int oldest;
      for (int id = 0; id < 32; id++) begin
        if (busy[id] && !held[id] && due[id] <= cycle && !(stale[id] && cycle < stale_release)) begin
          candidates.push_back(id);
        end
      end
      if (candidates.size() == 0) return -1;
      if (in_order) begin
        oldest = candidates[0];
        foreach (candidates[k]) begin
          if (accepted[candidates[k]] < accepted[oldest]) oldest = candidates[k];
        end
        return oldest;
      end
      return candidates[random_below(candidates.size())];
    endfunction

    function void answered(int id);
      busy[id] = 0;
      held[id] = 0;
      stale[id] = 0;
      outstanding--;
    endfunction

    function void release_all(int cycle);
      for (int id = 0; id < 32; id++) begin
        if (busy[id] && held[id]) begin
          held[id] = 0;
          due[id] = cycle;
        end
      end
    endfunction

    function void release_one(int id, int cycle);
      held[id] = 0;
      due[id] = cycle;
    endfunction

    function void mark_stale(int release_cycle);
      stale_release = release_cycle;
      for (int id = 0; id < 32; id++) begin
        if (busy[id]) stale[id] = 1;
      end
    endfunction

    function int find(logic [44:0] address);
      for (int id = 0; id < 32; id++) begin
        if (busy[id] && word[id] == address) return id;
      end
      return -1;
    endfunction

    function bit idle();
      return outstanding == 0;
    endfunction

    // least recently used line leaves
    function void hold_line(logic [41:0] line, int cycle);
      logic [41:0] victim;
      int          oldest;
      if (capacity == 0) return;
      if (!line_use.exists(line) && line_use.num() >= capacity) begin
        oldest = cycle + 1;
        foreach (line_use[held]) begin
          if (line_use[held] < oldest) begin
            oldest = line_use[held];
            victim = held;
          end
        end
        evict(victim);
      end
      line_use[line] = cycle;
    endfunction

    function void evict(logic [41:0] line);
      line_use.delete(line);
      leaving.push_back(line);
      evictions++;
    endfunction

    function bit holds(logic [41:0] line);
      if (capacity == 0) return 1;
      if (line_use.exists(line)) return 1;
      foreach (leaving[k]) begin
        if (leaving[k] == line) return 1;
      end
      return 0;
    endfunction

    // coherence invalidation
    function void line_invalidated(logic [41:0] line);
      line_use.delete(line);
    endfunction

    // write by another core, with the broken rule if any
    function string remote_write(logic [41:0] line);
      if (holds(line)) return $sformatf("remote write to line %h, which the L1 holds or has not yet reported as gone", line);
      for (int k = 0; k < 8; k++) overwrite({line, k[2:0]});
      return "";
    endfunction

    // store buffer drain
    function void write_ahead(logic [44:0] address);
      overwrite(address);
      if (unreported.exists(address)) unreported[address]++;
      else unreported[address] = 1;
    endfunction

    function string report_store(logic [44:0] address);
      if (!unreported.exists(address)) return $sformatf("store to word %h reported on st_ before the L1 gives its new data", address);
      unreported[address]--;
      if (unreported[address] == 0) unreported.delete(address);
      return "";
    endfunction
  endclass

endpackage
