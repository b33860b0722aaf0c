package vbe_cache_pkg;

  import vbe_model_pkg::*;
  import vbe_tb_pkg::*;

  typedef enum int {
    LINE_PENDING,
    LINE_FILLING,
    LINE_VALID
  } line_state_t;

  class vbe_cache_line;
    logic [40:0] line;
    int          way;
    line_state_t state;
    longint      read_cycle;
    longint      install_cycle;
    bit          snapshot;
    bit          cancelled;
    logic [63:0] data [8];
  endclass

  class vbe_cache_message;
    bit          fill;
    logic [40:0] line;
    logic [1:0]  way;
    longint      queued_cycle;
    longint      presented_cycle;
    longint      ready_cycle;
    bit          presented;
    bit          accepted;
    bit          junk;

    // a fill of a way is offered only after the evict of the way's previous line has been accepted
    vbe_cache_message after;
  endclass

  class vbe_cache_operation;
    int          id;
    logic        store;
    logic [46:0] base;
    logic [31:0] stride;
    int          length;
    int          beats_needed;
    int          beats;
    logic [63:0] data [];
    longint      due_cycle;
    bit          written;
    bit          landed;
    bit          reported;
    longint      land_cycle;
  endclass

  // vector cache as the block sees it
  // A store updates the cache's line first and reaches memory some cycles later, and its vc_done follows the memory's
  // acknowledgement.
  class vbe_cache_agent;
    vbe_memory_image    image;
    vbe_cache_line      lines [logic [40:0]];
    vbe_cache_line      ways [1024][4];
    vbe_cache_line      filling [$];
    vbe_cache_message   messages [$];
    vbe_cache_message   fill_out;
    vbe_cache_message   evict_out;
    vbe_cache_operation operations [$];
    logic [40:0]        candidates [$];

    logic               req_ready;
    logic               wdata_ready;
    logic               inv_ready;
    logic               done_valid;
    logic [2:0]         done_id;
    logic               fill_valid;
    logic [40:0]        fill_line;
    logic [1:0]         fill_way;
    logic               evict_valid;
    logic [40:0]        evict_line;
    logic [1:0]         evict_way;

    int                 req_ready_percent;
    int                 wdata_ready_percent;
    int                 inv_ready_percent;
    int                 done_delay_min;
    int                 done_delay_max;
    int                 fill_percent;
    int                 evict_percent;
    int                 read_delay_min;
    int                 read_delay_max;
    int                 install_delay_min;
    int                 install_delay_max;
    int                 evict_on_drop_percent;
    int                 load_fill_percent;
    int                 through_delay_min;
    int                 through_delay_max;
    int                 message_gap_min;
    int                 message_gap_max;
    string              fault;
    bit                 hold_in_reset;
    bit                 in_reset;
    longint             inv_hold_until;

    int                 fills_accepted;
    int                 evicts_accepted;
    int                 invalidates;
    int                 invalidate_hits;
    int                 cancels;
    int                 longest_fill_wait;
    longint             last_fill_wait;
    longint             last_fill_accept;

    function new(vbe_memory_image image);
      this.image = image;
      req_ready_percent = 100;
      wdata_ready_percent = 100;
      inv_ready_percent = 100;
      done_delay_min = 2;
      done_delay_max = 12;
      read_delay_min = 0;
      read_delay_max = 8;
      install_delay_min = 1;
      install_delay_max = 12;
      evict_on_drop_percent = 100;
      through_delay_min = 1;
      through_delay_max = 10;
      message_gap_min = 0;
      message_gap_max = 4;
      fault = "";
      req_ready = 0;
      wdata_ready = 0;
      inv_ready = 0;
      done_valid = 0;
      done_id = '0;
      fill_valid = 0;
      fill_line = '0;
      fill_way = '0;
      evict_valid = 0;
      evict_line = '0;
      evict_way = '0;
    endfunction

    function void all_ready();
      req_ready_percent = 100;
      wdata_ready_percent = 100;
      inv_ready_percent = 100;
    endfunction

    // instructions on the cache path
    function void request(logic store, logic [46:0] base, logic [31:0] stride, logic [8:0] length, logic [2:0] id,
                          longint now);
      vbe_cache_operation operation;
      logic [46:0] address;
      operation = new();
      operation.id = int'(id);
      operation.store = store;
      operation.base = base;
      operation.stride = stride;
      operation.length = int'(length);
      operation.beats_needed = store ? (operation.length + 3) / 4 : 0;
      operation.data = new[operation.length];
      operation.due_cycle = now + rng.range(done_delay_min, done_delay_max);
      operations.push_back(operation);
      if (!store && rng.chance(load_fill_percent)) begin
        address = element_address(operation, rng.range(0, operation.length - 1));
        candidates.push_back(address[46:6]);
      end
    endfunction

    function logic [46:0] element_address(vbe_cache_operation operation, int i);
      logic [46:0] step;
      step = {{15{operation.stride[31]}}, operation.stride};
      return operation.base + step * 47'(i);
    endfunction

    function void beat(logic [255:0] data);
      foreach (operations[k]) begin
        if (operations[k].store && operations[k].beats < operations[k].beats_needed) begin
          for (int j = 0; j < 4; j++)
            if (4 * operations[k].beats + j < operations[k].length)
              operations[k].data[4 * operations[k].beats + j] = data[64*j +: 64];
          operations[k].beats++;
          return;
        end
      end
    endfunction

    // write-through to the cache's copy at once, including a fill already read, and to memory at land_cycle
    function void write_lines(vbe_cache_operation operation, longint now);
      logic [46:0] address;
      operation.written = 1;
      operation.land_cycle = now;
      if (!operation.store)
        return;
      operation.land_cycle = now + rng.range(through_delay_min, through_delay_max);
      for (int i = 0; i < operation.length; i++) begin
        address = element_address(operation, i);
        if (lines.exists(address[46:6]) && (lines[address[46:6]].state == LINE_VALID || lines[address[46:6]].snapshot))
          lines[address[46:6]].data[address[5:3]] = operation.data[i];
      end
    endfunction

    function void land(vbe_cache_operation operation);
      logic [46:0] address;
      if (operation.store)
        for (int i = 0; i < operation.length; i++) begin
          address = element_address(operation, i);
          image.write(address[46:3], operation.data[i]);
        end
      operation.landed = 1;
    endfunction

    // memory as the cache sees it, with its own stores that have not landed yet
    function void read_line(logic [40:0] line, ref logic [63:0] data [8]);
      logic [46:0] address;
      image.read_line(line, data);
      foreach (operations[k])
        if (operations[k].store && operations[k].written && !operations[k].landed)
          for (int i = 0; i < operations[k].length; i++) begin
            address = element_address(operations[k], i);
            if (address[46:6] == line)
              data[address[5:3]] = operations[k].data[i];
          end
    endfunction

    // messages from the block
    function void invalidate(logic [40:0] line, longint now);
      vbe_cache_line entry;
      invalidates++;
      if (!lines.exists(line))
        return;
      entry = lines[line];
      if (entry.state == LINE_VALID) begin
        invalidate_hits++;
        drop(entry, now);
      end
      else if (entry.state == LINE_FILLING) begin
        invalidate_hits++;
        entry.cancelled = 1;
        cancels++;
      end
    endfunction

    function void drop(vbe_cache_line entry, longint now);
      lines.delete(entry.line);
      ways[entry.line[9:0]][entry.way] = null;
      if (rng.chance(evict_on_drop_percent))
        queue_message(0, entry.line, 2'(entry.way), now);
    endfunction

    function int message_gap();
      if (message_gap_max <= message_gap_min || rng.chance(40))
        return message_gap_min;
      return rng.range(message_gap_min, message_gap_max);
    endfunction

    function void queue_message(bit fill, logic [40:0] line, logic [1:0] way, longint now);
      vbe_cache_message message;
      message = new();
      message.fill = fill;
      message.line = line;
      message.way = way;
      message.queued_cycle = now;
      message.ready_cycle = now + message_gap();
      if (fill)
        foreach (messages[k])
          if (!messages[k].fill && messages[k].line[9:0] == line[9:0] && messages[k].way == way)
            message.after = messages[k];
      messages.push_back(message);
    endfunction

    function void fill_accepted(longint now);
      vbe_cache_line entry;
      if (fill_out == null)
        return;
      if (!fill_out.junk) begin
        fills_accepted++;
        last_fill_wait = now - fill_out.presented_cycle;
        last_fill_accept = now;
        if (last_fill_wait > longest_fill_wait)
          longest_fill_wait = int'(last_fill_wait);
        entry = lines[fill_out.line];
        entry.state = LINE_FILLING;
        entry.read_cycle = now + rng.range(read_delay_min, read_delay_max);
        entry.install_cycle = entry.read_cycle + rng.range(install_delay_min, install_delay_max);
        filling.push_back(entry);
        if (entry.read_cycle <= now)
          take_snapshot(entry);
      end
      remove_message(fill_out);
      fill_out = null;
    endfunction

    function void evict_accepted(longint now);
      if (evict_out == null)
        return;
      if (!evict_out.junk)
        evicts_accepted++;
      evict_out.accepted = 1;
      foreach (messages[k])
        if (messages[k].after == evict_out)
          messages[k].ready_cycle = now + message_gap();
      remove_message(evict_out);
      evict_out = null;
    endfunction

    function void remove_message(vbe_cache_message message);
      foreach (messages[k])
        if (messages[k] == message) begin
          messages.delete(k);
          return;
        end
    endfunction

    function void take_snapshot(vbe_cache_line entry);
      read_line(entry.line, entry.data);
      entry.snapshot = 1;
    endfunction

    // start a fill of a line, evicting a valid way of its set when none is free, or into the given way
    function bit start_fill(logic [40:0] line, longint now, int chosen_way = -1);
      int            set;
      int            way;
      int            free_ways [$];
      int            valid_ways [$];
      vbe_cache_line entry;
      if (lines.exists(line))
        return 0;
      set = int'(line[9:0]);
      for (int w = 0; w < 4; w++) begin
        if (ways[set][w] == null)
          free_ways.push_back(w);
        else if (ways[set][w].state == LINE_VALID)
          valid_ways.push_back(w);
      end
      if (chosen_way >= 0) begin
        way = chosen_way;
        if (ways[set][way] != null && ways[set][way].state != LINE_VALID)
          return 0;
        if (ways[set][way] != null) begin
          lines.delete(ways[set][way].line);
          queue_message(0, ways[set][way].line, 2'(way), now);
          ways[set][way] = null;
        end
      end
      else if (free_ways.size() > 0)
        way = free_ways[rng.range(0, free_ways.size() - 1)];
      else if (valid_ways.size() > 0) begin
        way = valid_ways[rng.range(0, valid_ways.size() - 1)];
        lines.delete(ways[set][way].line);
        queue_message(0, ways[set][way].line, 2'(way), now);
        ways[set][way] = null;
      end
      else
        return 0;
      entry = new();
      entry.line = line;
      entry.way = way;
      entry.state = LINE_PENDING;
      lines[line] = entry;
      ways[set][way] = entry;
      queue_message(1, line, 2'(way), now);
      return 1;
    endfunction

    function void random_evict(longint now);
      logic [40:0] valid_lines [$];
      foreach (lines[line])
        if (lines[line].state == LINE_VALID)
          valid_lines.push_back(line);
      if (valid_lines.size() > 0)
        drop(lines[valid_lines[rng.range(0, valid_lines.size() - 1)]], now);
    endfunction

    // a stale copy of a line that a completed bypassed store wrote
    function string check_coherent(logic [40:0] line);
      logic [63:0] current [8];
      vbe_cache_line entry;
      string         verb;
      if (!lines.exists(line))
        return "";
      entry = lines[line];
      if (entry.state == LINE_PENDING || (entry.state == LINE_FILLING && (!entry.snapshot || entry.cancelled)))
        return "";
      read_line(line, current);
      verb = choose(entry.state == LINE_VALID, "holds", "will install");
      for (int w = 0; w < 8; w++)
        if (entry.data[w] !== current[w])
          return $sformatf("the cache %s line 0x%0h with word %0d 0x%0h, but memory holds 0x%0h", verb, line, w,
                           entry.data[w], current[w]);
      return "";
    endfunction

    function bit line_valid(logic [40:0] line);
      return lines.exists(line) && lines[line].state == LINE_VALID;
    endfunction

    function bit line_cancelled(logic [40:0] line);
      return lines.exists(line) && lines[line].cancelled;
    endfunction

    function void next_outputs(longint now);
      vbe_cache_line      entry;
      int                 ready [$];
      int                 pick;
      vbe_cache_operation operation;

      // fills in progress
      for (int k = filling.size() - 1; k >= 0; k--) begin
        entry = filling[k];
        if (!entry.snapshot && entry.read_cycle <= now)
          take_snapshot(entry);
        if (entry.install_cycle <= now) begin
          filling.delete(k);
          if (entry.cancelled)
            drop(entry, now);
          else
            entry.state = LINE_VALID;
        end
      end

      // new fills and evicts
      if (!in_reset) begin
        if (candidates.size() > 0 && rng.chance(fill_percent) && messages.size() < 6) begin
          pick = rng.range(0, candidates.size() - 1);
          void'(start_fill(candidates[pick], now));
          candidates.delete(pick);
        end
        if (rng.chance(evict_percent) && messages.size() < 6)
          random_evict(now);
        while (candidates.size() > 64)
          void'(candidates.pop_front());
      end

      // stores write their lines and then memory, and completions follow one a cycle in any order
      done_valid = 0;
      if (!in_reset) begin
        for (int k = operations.size() - 1; k >= 0; k--) begin
          operation = operations[k];
          if (!operation.written && operation.beats == operation.beats_needed && operation.due_cycle <= now + 1)
            write_lines(operation, now);
          if (operation.written && !operation.landed && operation.land_cycle <= now)
            land(operation);
          if (operation.reported && operation.landed)
            operations.delete(k);
        end
        foreach (operations[k])
          if (!operations[k].reported && (operations[k].landed || (operations[k].written && fault == "early_done")))
            ready.push_back(k);
        if (ready.size() > 0) begin
          pick = ready[rng.range(0, ready.size() - 1)];
          operation = operations[pick];
          operation.reported = 1;
          if (operation.landed)
            operations.delete(pick);
          done_valid = 1;
          done_id = 3'(operation.id);
        end
      end

      // fills and evicts, each port in the order queued, each message after its gap
      foreach (messages[k]) begin
        if (messages[k].presented || messages[k].ready_cycle > now)
          continue;
        if (messages[k].after != null && !messages[k].after.accepted && fault != "fill_before_evict")
          continue;
        if (messages[k].fill && fill_out == null)
          present(messages[k], now);
        else if (!messages[k].fill && evict_out == null)
          present(messages[k], now);
      end
      fill_valid = fill_out != null;
      if (fill_out != null) begin
        fill_line = fill_out.line;
        fill_way = fill_out.way;
      end
      evict_valid = evict_out != null;
      if (evict_out != null) begin
        evict_line = evict_out.line;
        evict_way = evict_out.way;
      end

      req_ready = rng.chance(req_ready_percent);
      wdata_ready = rng.chance(wdata_ready_percent);
      inv_ready = (now + 1 >= inv_hold_until) && rng.chance(inv_ready_percent);
    endfunction

    function void present(vbe_cache_message message, longint now);
      message.presented = 1;
      message.presented_cycle = now + 1;
      if (message.fill)
        fill_out = message;
      else
        evict_out = message;
    endfunction

    // the cache shares rst_n and is reset with the block
    function void core_reset(longint now);
      foreach (operations[k])
        if (operations[k].written && !operations[k].landed)
          land(operations[k]);
      lines.delete();
      for (int s = 0; s < 1024; s++)
        for (int w = 0; w < 4; w++)
          ways[s][w] = null;
      filling.delete();
      messages.delete();
      operations.delete();
      candidates.delete();
      fill_out = null;
      evict_out = null;
      in_reset = 1;
      if (hold_in_reset) begin
        fill_out = new();
        fill_out.fill = 1;
        fill_out.junk = 1;
        fill_out.line = 41'h1555;
        evict_out = new();
        evict_out.junk = 1;
        evict_out.line = 41'h0aaa;
        evict_out.way = 2'd3;
      end
    endfunction

    // the first accesses after the reset are a fill and an evict of another set, offered in the first cycle
    function void leave_reset(longint now, bit first_fill, logic [40:0] line);
      fill_out = null;
      evict_out = null;
      in_reset = 0;
      if (first_fill) begin
        void'(start_fill(line, now));
        queue_message(0, line + 41'd1, 2'd3, now);
        present(messages[0], now);
        present(messages[1], now);
      end
    endfunction

    function bit idle();
      return operations.size() == 0 && messages.size() == 0 && fill_out == null && evict_out == null;
    endfunction
  endclass

endpackage
