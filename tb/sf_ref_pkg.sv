// Transaction-level reference model of the slice
package sf_ref_pkg;

  import sf_pkg::*;

  typedef logic [32:0] region_key_t;

  typedef struct {
    bit        tracked;
    bit [63:0] presence;
    bit [31:0] counts;
  } region_t;

  typedef struct {
    bit          notice;
    bit [15:0]   hdr;
    region_key_t region;
    bit [2:0]    line;
    longint      seq;
  } op_t;

  typedef struct {
    region_key_t region;
    bit [2:0]    line;
    bit          resolved;
    bit [63:0]   vector;
    longint      seq;
    longint      cycle;
    bit          ordered;
    bit          allocated;
    bit          evicts;
    longint      order;
  } request_t;

  typedef struct {
    region_key_t region;
    longint      order;
  } way_free_t;

  // One filling of a set's ways that the responses so far allow. A notice
  // that empties a region can be served before an earlier miss to another
  // region of its set (the order is free), so a set may hold several fillings
  // until an eviction tells them apart.
  class sf_set_ways;
    region_key_t way_region[int];
    bit [15:0]   plru_bits;
    way_free_t   frees[$];
    region_key_t victim_expected[$];

    function sf_set_ways copy();
      copy = new();
      copy.way_region = way_region;
      copy.plru_bits = plru_bits;
      copy.frees = frees;
      copy.victim_expected = victim_expected;
    endfunction

    function bit same(sf_set_ways other);
      if (plru_bits != other.plru_bits || frees.size() != other.frees.size() ||
          victim_expected.size() != other.victim_expected.size())
        return 1'b0;
      for (int w = 0; w < 16; w++)
        if (way_region.exists(w) != other.way_region.exists(w) ||
            (way_region.exists(w) && way_region[w] != other.way_region[w]))
          return 1'b0;
      foreach (frees[i])
        if (frees[i].region != other.frees[i].region || frees[i].order != other.frees[i].order)
          return 1'b0;
      foreach (victim_expected[i])
        if (victim_expected[i] != other.victim_expected[i])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // Tree over the next power of two of WAYS leaves, nodes numbered from 1 at
  // the root. A node holds a bit only when used leaves lie on both sides.
  localparam int PLRU_LEAVES = (WAYS <= 2) ? 2 : (WAYS <= 4) ? 4 : (WAYS <= 8) ? 8 : 16;

  function automatic bit plru_has_bit(int node);
    int low;
    int span;
    span = PLRU_LEAVES;
    for (int n = node; n > 1; n = n / 2)
      span = span / 2;
    low = (node - PLRU_LEAVES / span) * span;
    return low + span / 2 < WAYS;
  endfunction

  function automatic int set_of(region_key_t region);
    return int'(region[9:0]);
  endfunction

  function automatic int bank_of(region_key_t region);
    return int'(region[1:0]);
  endfunction

  function automatic bit [3:0] count_of(bit [31:0] counts, bit [2:0] line);
    return counts[4*line +: 4];
  endfunction

  function automatic bit [7:0] line_mask(bit [31:0] counts);
    bit [7:0] mask;
    for (int l = 0; l < LINES; l++)
      mask[l] = (counts[4*l +: 4] != 0);
    return mask;
  endfunction

  class sf_ref_model;

    region_t     regions[region_key_t];
    region_key_t tracked_list[$];
    int          set_count[int];
    int          debt[int];
    longint      evict_seq[int][$];
    int          bank_victims[4];
    op_t         deferred[region_key_t][$];
    request_t    outstanding[bit [15:0]];
    bit [15:0]   region_order[region_key_t][$];
    int          set_busy[int];
    longint      set_last_notice[int];
    longint      region_last_notice[region_key_t];

    // ways and pLRU bits in bank order, which is the order of each set's
    // responses at the east pins
    sf_set_ways  set_ways[int][$];
    region_key_t victim_seen[int][$];
    int          most_fillings;
    longint      apply_order;
    longint      victims_checked;
    int          bank_allocated[4];
    int          bank_drained[4];

    bit          draining;
    region_key_t drain_region;
    bit [7:0]    drain_lines;
    bit [63:0]   drain_presence;
    longint      drain_seq;
    longint      last_binv_cycle;

    longint      seq;
    longint      now;
    int unsigned stale_count;
    int unsigned zero_count;
    longint      requests_done;
    int unsigned binv_count;
    int unsigned evictions;
    int          errors;
    bit          order_checks_on = 1'b1;
    bit [5:0]    node_id;

    function new(bit [5:0] node);
      node_id = node;
      reset();
    endfunction

    function void reset();
      regions.delete();
      tracked_list.delete();
      set_count.delete();
      debt.delete();
      evict_seq.delete();
      foreach (bank_victims[b])
        bank_victims[b] = 0;
      deferred.delete();
      outstanding.delete();
      region_order.delete();
      set_busy.delete();
      set_last_notice.delete();
      region_last_notice.delete();
      set_ways.delete();
      victim_seen.delete();
      foreach (bank_allocated[b]) begin
        bank_allocated[b] = 0;
        bank_drained[b] = 0;
      end
      draining = 1'b0;
      stale_count = 0;
      zero_count = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL: model at %0.3f ns, cycle %0d: %s", $realtime, now, text);
    endfunction

    // Queries for the stimulus
    function bit tracked(region_key_t region);
      return regions.exists(region) && regions[region].tracked;
    endfunction

    function region_t state(region_key_t region);
      region_t empty;
      empty = '{default: 0};
      if (regions.exists(region))
        return regions[region];
      return empty;
    endfunction

    function int set_debt(int set_key);
      return debt.exists(set_key) ? debt[set_key] : 0;
    endfunction

    function int set_tracked(int set_key);
      return set_count.exists(set_key) ? set_count[set_key] : 0;
    endfunction

    function bit region_busy(region_key_t region);
      return (region_order.exists(region) && region_order[region].size() != 0) ||
             (deferred.exists(region) && deferred[region].size() != 0);
    endfunction

    // A set is quiet when a miss in it can be predicted from the model alone.
    function bit set_quiet(int set_key, longint guard);
      if (set_debt(set_key) != 0)
        return 1'b0;
      if (draining && set_of(drain_region) == set_key)
        return 1'b0;
      if (set_busy.exists(set_key) && set_busy[set_key] != 0)
        return 1'b0;
      if (set_last_notice.exists(set_key) && now - set_last_notice[set_key] < guard)
        return 1'b0;
      return 1'b1;
    endfunction

    function bit idle();
      int pending_ops;
      pending_ops = 0;
      foreach (deferred[r])
        pending_ops += deferred[r].size();
      foreach (debt[s])
        pending_ops += debt[s];
      return outstanding.size() == 0 && pending_ops == 0 && !draining;
    endfunction

    function int open_evictions();
      int total;
      total = 0;
      foreach (debt[s])
        total += debt[s];
      return total;
    endfunction

    function int deferred_count(region_key_t region);
      return deferred.exists(region) ? deferred[region].size() : 0;
    endfunction

    function int victims_in_store();
      return bank_victims[0] + bank_victims[1] + bank_victims[2] + bank_victims[3];
    endfunction

    // Filter update
    function void untrack(region_key_t region);
      regions[region].tracked = 1'b0;
      set_count[set_of(region)]--;
      foreach (tracked_list[i])
        if (tracked_list[i] == region) begin
          tracked_list.delete(i);
          break;
        end
    endfunction

    function void apply(op_t op);
      region_t entry;
      sf_set_ways fillings[$];
      bit [5:0] cluster;
      int set_key;
      cluster = op.hdr[5:0];
      set_key = set_of(op.region);
      entry = state(op.region);
      if (op.notice) begin
        if (!entry.tracked || !entry.presence[cluster])
          stale_count++;
        else if (count_of(entry.counts, op.line) == 0)
          zero_count++;
        else if (count_of(entry.counts, op.line) != 15) begin
          entry.counts[4*op.line +: 4] = count_of(entry.counts, op.line) - 1;
          regions[op.region] = entry;
          if (entry.counts == 0) begin
            untrack(op.region);
            init_set_ways(set_key);
            fillings = set_ways[set_key];
            foreach (fillings[i])
              fillings[i].frees.push_back('{region: op.region, order: apply_order});
          end
        end
        apply_order++;
        return;
      end
      outstanding[op.hdr].order = apply_order++;
      outstanding[op.hdr].allocated = !entry.tracked;
      outstanding[op.hdr].evicts = !entry.tracked && set_tracked(set_key) >= WAYS;
      if (entry.tracked) begin
        outstanding[op.hdr].vector = entry.presence & ~(64'd1 << cluster);
        entry.presence[cluster] = 1'b1;
        if (count_of(entry.counts, op.line) != 15)
          entry.counts[4*op.line +: 4] = count_of(entry.counts, op.line) + 1;
        regions[op.region] = entry;
      end else begin
        outstanding[op.hdr].vector = '0;
        if (set_tracked(set_key) >= WAYS) begin
          debt[set_key] = set_debt(set_key) + 1;
          evict_seq[set_key].push_back(op.seq);
          bank_victims[bank_of(op.region)]++;
          evictions++;
        end
        entry.tracked = 1'b1;
        entry.presence = 64'd1 << cluster;
        entry.counts = 32'd1 << (4 * op.line);
        regions[op.region] = entry;
        set_count[set_key] = set_tracked(set_key) + 1;
        tracked_list.push_back(op.region);
      end
      outstanding[op.hdr].resolved = 1'b1;
    endfunction

    // An operation on a region that might be the victim of an open eviction
    // waits in the model until the invalidates or a response settle it.
    function void dispatch(op_t op);
      int set_key;
      set_key = set_of(op.region);
      if (deferred_count(op.region) != 0 ||
          (set_debt(set_key) != 0 && tracked(op.region)) ||
          (draining && drain_region == op.region))
        deferred[op.region].push_back(op);
      else
        apply(op);
    endfunction

    function void arrive_notice(bit [15:0] hdr, logic [47:0] address);
      op_t op;
      op.notice = 1'b1;
      op.hdr = hdr;
      op.region = address[47:15];
      op.line = address[8:6];
      op.seq = seq++;
      set_last_notice[set_of(op.region)] = now;
      region_last_notice[op.region] = now;
      dispatch(op);
    endfunction

    function void arrive_request(bit [15:0] hdr, logic [47:0] address, bit order_ok);
      op_t op;
      request_t request;
      int set_key;
      op.notice = 1'b0;
      op.hdr = hdr;
      op.region = address[47:15];
      op.line = address[8:6];
      op.seq = seq++;
      set_key = set_of(op.region);
      if (outstanding.exists(hdr))
        fail($sformatf("bench reused header %h", hdr));
      request.region = op.region;
      request.line = op.line;
      request.resolved = 1'b0;
      request.vector = '0;
      request.seq = op.seq;
      request.cycle = now;
      request.ordered = order_ok && order_checks_on &&
                        !region_busy(op.region) &&
                        set_debt(set_key) == 0 &&
                        !(draining && set_of(drain_region) == set_key) &&
                        bank_victims[bank_of(op.region)] < STORE_CREDITS - 2 &&
                        !(region_last_notice.exists(op.region) && now - region_last_notice[op.region] < 64);
      outstanding[hdr] = request;
      region_order[op.region].push_back(hdr);
      set_busy[set_key] = (set_busy.exists(set_key) ? set_busy[set_key] : 0) + 1;
      dispatch(op);
    endfunction

    // Settle a set once its evictions are done
    function void redispatch_set(int set_key);
      op_t ops[$];
      region_key_t keys[$];
      foreach (deferred[r])
        if (set_of(r) == set_key && deferred[r].size() != 0)
          keys.push_back(r);
      foreach (keys[k]) begin
        op_t waiting[$];
        waiting = deferred[keys[k]];
        foreach (waiting[i])
          ops.push_back(waiting[i]);
        deferred[keys[k]].delete();
      end
      ops.sort(o) with (o.seq);
      foreach (ops[i])
        dispatch(ops[i]);
    endfunction

    function void finish_drain();
      op_t ops[$];
      op_t notices[$];
      op_t requests[$];
      draining = 1'b0;
      bank_victims[bank_of(drain_region)]--;
      bank_drained[bank_of(drain_region)]++;
      if (deferred.exists(drain_region)) begin
        ops = deferred[drain_region];
        deferred[drain_region].delete();
      end
      foreach (ops[i])
        if (ops[i].notice)
          notices.push_back(ops[i]);
        else
          requests.push_back(ops[i]);
      foreach (notices[i])
        dispatch(notices[i]);
      foreach (requests[i])
        dispatch(requests[i]);
      if (set_debt(set_of(drain_region)) == 0)
        redispatch_set(set_of(drain_region));
    endfunction

    // pLRU tree
    function int plru_victim(sf_set_ways ways);
      int node;
      node = 1;
      while (node < PLRU_LEAVES)
        node = 2 * node + ((plru_has_bit(node) && ways.plru_bits[node]) ? 1 : 0);
      return node - PLRU_LEAVES;
    endfunction

    function void plru_touch(sf_set_ways ways, int way);
      for (int node = way + PLRU_LEAVES; node > 1; node = node / 2)
        if (plru_has_bit(node / 2))
          ways.plru_bits[node / 2] = !node[0];
    endfunction

    function int way_of(sf_set_ways ways, region_key_t region);
      for (int w = 0; w < WAYS; w++)
        if (ways.way_region.exists(w) && ways.way_region[w] == region)
          return w;
      return -1;
    endfunction

    function int first_free_way(sf_set_ways ways);
      for (int w = 0; w < WAYS; w++)
        if (!ways.way_region.exists(w))
          return w;
      return -1;
    endfunction

    function void init_set_ways(int set_key);
      sf_set_ways ways;
      if (!set_ways.exists(set_key) || set_ways[set_key].size() == 0) begin
        ways = new();
        set_ways[set_key].push_back(ways);
      end
    endfunction

    // Each seen victim keeps the fillings that chose it
    function void match_victims(int set_key);
      sf_set_ways fillings[$];
      sf_set_ways kept[$];
      region_key_t seen;
      init_set_ways(set_key);
      fillings = set_ways[set_key];
      while (victim_seen.exists(set_key) && victim_seen[set_key].size() != 0 &&
             fillings[0].victim_expected.size() != 0) begin
        seen = victim_seen[set_key].pop_front();
        victims_checked++;
        kept.delete();
        foreach (fillings[i])
          if (fillings[i].victim_expected[0] == seen)
            kept.push_back(fillings[i]);
        if (kept.size() == 0) begin
          fail($sformatf("set %0d of bank %0d evicted region %h, the pLRU victim is %h",
                         set_key / 4, set_key % 4, seen, fillings[0].victim_expected[0]));
          kept = fillings;
        end
        foreach (kept[i])
          void'(kept[i].victim_expected.pop_front());
        fillings = kept;
      end
      set_ways[set_key] = fillings;
    endfunction

    // The request's hit or allocation in one filling; what disagrees with
    // the pins goes to faults
    function void take_way(sf_set_ways ways, request_t request, ref string faults[$]);
      int set_key;
      int way;
      set_key = set_of(request.region);
      if (!request.allocated) begin
        way = way_of(ways, request.region);
        if (way < 0) begin
          faults.push_back($sformatf("hit on region %h, which holds no way of set %0d", request.region, set_key / 4));
          return;
        end
      end else begin
        way = first_free_way(ways);
        if ((way < 0) != request.evicts)
          faults.push_back($sformatf("allocation of %h in set %0d: a free way %0s, an eviction %0s", request.region,
                                     set_key / 4, way < 0 ? "none" : "left", request.evicts ? "expected" : "not expected"));
        if (way < 0) begin
          way = plru_victim(ways);
          ways.victim_expected.push_back(ways.way_region[way]);
        end
        ways.way_region[way] = request.region;
      end
      plru_touch(ways, way);
    endfunction

    // An unanswered miss of the set that arrived before the given order
    function bit miss_before(int set_key, longint order);
      foreach (outstanding[h])
        if (outstanding[h].resolved && outstanding[h].allocated && outstanding[h].order < order &&
            set_of(outstanding[h].region) == set_key)
          return 1'b1;
      return 1'b0;
    endfunction

    // A hit or an allocation, taken in the order the bank served its set.
    // Regions emptied by notices that arrived before the request are freed
    // first, but a hit leaves a free for an earlier miss still unanswered,
    // which the notice may follow. A region emptied by a later notice may be
    // freed before the request too, so an allocation also tries each such
    // way below the first free one.
    function void track_ways(request_t request);
      int set_key;
      int way;
      int expected_before;
      sf_set_ways fillings[$];
      sf_set_ways kept[$];
      sf_set_ways refused[$];
      string first_faults[$];
      set_key = set_of(request.region);
      init_set_ways(set_key);
      fillings = set_ways[set_key];
      expected_before = fillings[0].victim_expected.size();
      foreach (fillings[i]) begin
        sf_set_ways ways;
        sf_set_ways choices[$];
        string faults[$];
        choices.delete();
        faults.delete();
        ways = fillings[i];
        while (ways.frees.size() != 0 && ways.frees[0].order < request.order &&
               (request.allocated || !miss_before(set_key, ways.frees[0].order))) begin
          way = way_of(ways, ways.frees[0].region);
          if (way < 0)
            faults.push_back($sformatf("emptied region %h holds no way of set %0d", ways.frees[0].region, set_key / 4));
          else
            ways.way_region.delete(way);
          void'(ways.frees.pop_front());
        end
        choices.push_back(ways);
        if (request.allocated)
          foreach (ways.frees[f]) begin
            sf_set_ways early;
            way = way_of(ways, ways.frees[f].region);
            if (way >= 0 && (first_free_way(ways) < 0 || way < first_free_way(ways))) begin
              early = ways.copy();
              early.way_region.delete(way);
              early.frees.delete(f);
              choices.push_back(early);
            end
          end
        foreach (choices[c]) begin
          string choice_faults[$];
          choice_faults = faults;
          take_way(choices[c], request, choice_faults);
          if (choice_faults.size() == 0)
            kept.push_back(choices[c]);
          else begin
            refused.push_back(choices[c]);
            if (first_faults.size() == 0)
              first_faults = choice_faults;
          end
        end
      end
      if (kept.size() == 0) begin
        foreach (first_faults[f])
          fail(first_faults[f]);
        kept = refused;
      end
      fillings.delete();
      foreach (kept[k]) begin
        bit repeated;
        repeated = 1'b0;
        foreach (fillings[j])
          if (fillings[j].same(kept[k]))
            repeated = 1'b1;
        if (!repeated)
          fillings.push_back(kept[k]);
      end
      set_ways[set_key] = fillings;
      if (fillings.size() > most_fillings)
        most_fillings = fillings.size();
      if (fillings[0].victim_expected.size() > expected_before) begin
        bank_allocated[bank_of(request.region)]++;
        if (bank_allocated[bank_of(request.region)] - bank_drained[bank_of(request.region)] > STORE_CREDITS)
          fail($sformatf("bank %0d holds more than %0d victims", bank_of(request.region), STORE_CREDITS));
      end
      match_victims(set_key);
    endfunction

    // A miss that arrived after an eviction in its set waits on the set's
    // pending bit until that victim's last invalidate has left.
    function bit victim_held_before(int set_key, longint seq);
      if (draining && set_of(drain_region) == set_key && drain_seq < seq)
        return 1'b1;
      if (evict_seq.exists(set_key))
        foreach (evict_seq[set_key][i])
          if (evict_seq[set_key][i] < seq)
            return 1'b1;
      return 1'b0;
    endfunction

    // East observations
    function void response(bit [15:0] hdr, bit [63:0] vector);
      request_t request;
      region_key_t region;
      op_t op;
      if (!outstanding.exists(hdr)) begin
        fail($sformatf("response with header %h matches no outstanding request", hdr));
        return;
      end
      request = outstanding[hdr];
      region = request.region;
      if (region_order[region].size() == 0 || region_order[region][0] != hdr)
        fail($sformatf("response %h for region %h out of arrival order (oldest is %h)",
                       hdr, region, region_order[region].size() != 0 ? region_order[region][0] : 16'h0));
      if (!request.resolved) begin
        if (draining && drain_region == region)
          fail($sformatf("response %h for victim region %h before its last invalidate", hdr, region));
        else if (set_debt(set_of(region)) != 0 || deferred_count(region) != 0) begin
          // the region was not the victim when this request was served
          while (deferred_count(region) != 0 && !outstanding[hdr].resolved) begin
            op = deferred[region].pop_front();
            apply(op);
          end
        end
        request = outstanding[hdr];
        if (!request.resolved)
          fail($sformatf("response %h for region %h that the model still holds back", hdr, region));
      end
      if (request.resolved && request.vector != vector)
        fail($sformatf("response %h region %h line %0d: vector %h, expected %h",
                       hdr, region, request.line, vector, request.vector));
      if (request.resolved && request.allocated && victim_held_before(set_of(region), request.seq))
        fail($sformatf("miss %h in set %0d of bank %0d answered while an earlier victim of its set is held",
                       hdr, set_of(region) / 4, set_of(region) % 4));
      if (request.resolved)
        track_ways(request);
      begin
        bit [15:0] order[$];
        order = region_order[region];
        foreach (order[i])
          if (order[i] == hdr) begin
            order.delete(i);
            break;
          end
        region_order[region] = order;
      end
      set_busy[set_of(region)]--;
      outstanding.delete(hdr);
      requests_done++;
    endfunction

    function void invalidate(bit [127:0] flit);
      logic [47:0] address;
      region_key_t region;
      bit [2:0] line;
      int set_key;
      longint evict_at;
      region_t entry;
      address = flit[111:64];
      region = address[47:15];
      line = address[8:6];
      set_key = set_of(region);
      binv_count++;
      last_binv_cycle = now;
      if (flit[127:112] != 0 || address[5:0] != 0 || address[14:9] != node_id)
        fail($sformatf("invalidate flit %h: reserved bits or node bits wrong (node %h)", flit, node_id));
      if (draining) begin
        if (region != drain_region) begin
          fail($sformatf("invalidate for region %h while victim %h still has lines %b", region, drain_region, drain_lines));
          return;
        end
        if (!drain_lines[line])
          fail($sformatf("invalidate of line %0d of victim %h not expected (left %b)", line, region, drain_lines));
        if (flit[63:0] != drain_presence)
          fail($sformatf("invalidate of %h presence %h, expected %h", region, flit[63:0], drain_presence));
        drain_lines[line] = 1'b0;
        if (drain_lines == 0)
          finish_drain();
        return;
      end
      if (set_debt(set_key) == 0 || !tracked(region)) begin
        fail($sformatf("invalidate for region %h line %0d with no eviction open in its set (tracked %0d, debt %0d)",
                       region, line, tracked(region), set_debt(set_key)));
        return;
      end
      entry = regions[region];
      debt[set_key]--;
      evict_at = evict_seq[set_key].pop_front();
      if (order_checks_on)
        foreach (outstanding[h])
          if (outstanding[h].ordered && bank_of(outstanding[h].region) == bank_of(region) &&
              outstanding[h].seq < evict_at)
            fail($sformatf("invalidate of %h left before the earlier response %h of its bank", region, h));
      if (flit[63:0] != entry.presence)
        fail($sformatf("invalidate of %h presence %h, expected %h", region, flit[63:0], entry.presence));
      victim_seen[set_key].push_back(region);
      match_victims(set_key);
      drain_region = region;
      drain_presence = entry.presence;
      drain_seq = evict_at;
      drain_lines = line_mask(entry.counts);
      if (!drain_lines[line])
        fail($sformatf("invalidate of line %0d of victim %h with count zero (lines %b)", line, region, drain_lines));
      drain_lines[line] = 1'b0;
      untrack(region);
      draining = 1'b1;
      if (drain_lines == 0)
        finish_drain();
    endfunction

  endclass

endpackage
