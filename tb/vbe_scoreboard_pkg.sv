package vbe_scoreboard_pkg;

  import vbe_model_pkg::*;
  import vbe_tb_pkg::*;
  import vbe_memory_pkg::*;
  import vbe_cache_pkg::*;
  import vbe_lsu_pkg::*;
  import vbe_axi_pkg::*;
  import vbe_checker_pkg::*;

  // port checks, transfers to the model and agents, and agent steps at every edge
  class vbe_scoreboard;
    vbe_memory_image     image;
    vbe_model            model;
    vbe_memory_agent     memory;
    vbe_cache_agent      cache;
    vbe_lsu_driver       lsu;
    vbe_axi_master       axi;
    vbe_domain_tracker   core;
    vbe_domain_tracker   config_domain;
    vbe_protocol_checker protocol;

    vbe_instruction      accepted_by_tag [64];
    vbe_axi_transaction  unsettled [$];
    longint              stall_cycles;
    longint              last_done_cycle;
    longint              completions;
    longint              bypass_elements;
    longint              rows;

    bit                  log_responses;
    longint              sector_arrival [logic [41:0]];
    bit                  count_sector_reads;
    int                  sector_reads [logic [41:0]];

    bit                  first_fill_after_reset;
    logic [40:0]         first_fill_line;
    longint              core_resets_seen;
    longint              config_resets_seen;
    longint              stale_before_leave;
    longint              last_stale_write_cycle;
    int                  config_high_edges;
    bit                  trace;
    longint              trace_from;
    longint              trace_to;

    function new();
      image = new();
      model = new(image);
      memory = new(image);
      cache = new(image);
      lsu = new();
      axi = new();
      core = new();
      config_domain = new();
      protocol = new(core, config_domain);
    endfunction

    function void forward_failures();
      while (model.failures.size() > 0)
        fail(model.failures.pop_front());
    endfunction

    function void step(vbe_ports_t s);
      bit                 register_edge;
      bit                 active;
      bit                 core_entering;
      bit                 core_leaving;
      bit                 config_leaving;
      vbe_instruction     instruction;
      vbe_mem_request     request;
      vbe_axi_transaction written;
      string              problem;
      int                 element;
      logic [46:0]        address;

      register_edge = s.cfg_phase === 1'b1;
      if (trace && cycle >= trace_from && cycle <= trace_to) begin
        print_transfers(s);
        $display("trace %0d rst_n %b cfg_rst_n %b phase %b core %0d/%0d register %0d/%0d ready lsu %b aw %b w %b ar %b",
                 cycle, s.rst_n, s.cfg_rst_n, s.cfg_phase, core.in_reset, core.edges_in_reset, config_domain.in_reset,
                 config_domain.edges_in_reset, s.lsu_req_ready, s.cfg_awready, s.cfg_wready, s.cfg_arready);
      end
      protocol.check(s, register_edge, cycle, memory.stale_writes);
      active = armed && !(core.in_reset && core.edges_in_reset >= 1);
      if (armed && !core.in_reset && s.lsu_req_valid === 1'b1 && s.lsu_req_ready !== 1'b1)
        stall_cycles++;
      core.sample(s.rst_n & s.por_n, cycle);
      if (register_edge)
        config_domain.sample(s.cfg_rst_n & s.por_n, cycle);
      core_entering = core.in_reset && core.edges_in_reset == 1;
      core_leaving = core.leave_cycle == cycle;
      if (register_edge)
        config_high_edges = (s.cfg_rst_n & s.por_n) ? config_high_edges + 1 : 0;
      config_leaving = register_edge && axi.in_reset && !config_domain.in_reset && config_high_edges >= 2;

      if (active) begin
        // rules of the cache: a fill only into an empty way, a store's completion only once memory holds its data
        if (s.vc_fill_valid && model.shadow.valid[s.vc_fill_line[9:0]][s.vc_fill_way])
          fail($sformatf("the cache offers a fill of line 0x%0h into set %0d way %0d before the evict of line 0x%0h %s",
                         s.vc_fill_line, s.vc_fill_line[9:0], s.vc_fill_way,
                         {model.shadow.tag[s.vc_fill_line[9:0]][s.vc_fill_way], s.vc_fill_line[9:0]},
                         "from that way was accepted"));
        if (s.vc_done_valid)
          check_cache_done(s.vc_done_id);

        // completion from the cache
        if (s.vc_done_valid)
          model.vc_done(s.vc_done_id, cycle);

        // Completions come first, because an instruction reported done is no longer in flight at this edge.
        if (s.lsu_done_valid) begin
          instruction = model.complete(s.lsu_done_tag, cycle);
          if (instruction != null) begin
            lsu.free_tag(s.lsu_done_tag);
            last_done_cycle = cycle;
            completions++;
            if (instruction.store && !instruction.vc_req_seen)
              for (int i = 0; i < instruction.length; i++) begin
                address = instruction.address(i);
                problem = cache.check_coherent(address[46:6]);
                if (problem != "")
                  fail($sformatf("after %s completed, %s", instruction.describe(), problem));
              end
            if (!instruction.vc_req_seen)
              bypass_elements += instruction.length;
          end
        end

        // instructions and store data from the LSU
        if (s.lsu_req_valid && s.lsu_req_ready) begin
          instruction = model.accept(s.lsu_req_store, s.lsu_req_base, s.lsu_req_stride, s.lsu_req_length,
                                     s.lsu_req_hint, s.lsu_req_tag, cycle);
          accepted_by_tag[s.lsu_req_tag] = instruction;
          if (lsu.requests.size() > 0 && lsu.requests[0].tag != s.lsu_req_tag)
            fail($sformatf("bench: the LSU driver offered tag %0d, the block took tag %0d", lsu.requests[0].tag,
                           s.lsu_req_tag));
          lsu.request_taken(cycle);
          if (lsu.last_accepted != null)
            lsu.last_accepted.instruction = instruction;
        end
        if (s.lsu_wdata_valid && s.lsu_wdata_ready) begin
          model.lsu_beat(s.lsu_wdata_data);
          lsu.beat_taken();
        end

        // cache path
        if (s.vc_req_valid && s.vc_req_ready) begin
          model.vc_request(s.vc_req_store, s.vc_req_base, s.vc_req_stride, s.vc_req_length, s.vc_req_tag,
                           s.vc_req_id, cycle);
          cache.request(s.vc_req_store, s.vc_req_base, s.vc_req_stride, s.vc_req_length, s.vc_req_id, cycle);
        end
        if (s.vc_wdata_valid && s.vc_wdata_ready) begin
          model.vc_beat(s.vc_wdata_data, cycle);
          cache.beat(s.vc_wdata_data);
        end

        // memory requests and responses
        for (int j = 0; j < 4; j++) begin
          if (s.mem_req_valid[j] && s.mem_req_ready[j]) begin
            request = new();
            request.channel = j;
            request.word = s.mem_req_addr[44*j +: 44];
            request.write = s.mem_req_write[j];
            request.wdata = s.mem_req_wdata[64*j +: 64];
            request.id = s.mem_req_id[18*j +: 18];
            if (request.write)
              request.owner = model.mem_write(j, request.word, request.wdata, cycle, element);
            else begin
              request.owner = model.mem_read(j, request.word, cycle);
              if (count_sector_reads)
                sector_reads[request.word[43:2]] = sector_reads.exists(request.word[43:2]) ?
                                                   sector_reads[request.word[43:2]] + 1 : 1;
            end
            request.element = element;
            memory.accept(request, cycle);
          end
        end
        for (int j = 0; j < 4; j++) begin
          if (s.mem_rsp_valid[j] && s.mem_rsp_ready[j]) begin
            request = memory.take(j);
            if (request == null)
              fail($sformatf("mem_rsp transfer on channel %0d with no response presented", j));
            else if (request.stale && request.write)
              last_stale_write_cycle = cycle;
            else if (!request.stale) begin
              if (request.write)
                model.write_ack(request.owner, cycle);
              else if (log_responses && !sector_arrival.exists(request.word[43:2]))
                sector_arrival[request.word[43:2]] = cycle;
            end
          end
        end

        // store check messages
        if (s.vc_inv_valid && s.vc_inv_ready) begin
          model.invalidate(s.vc_inv_line, cycle);
          cache.invalidate(s.vc_inv_line, cycle);
        end
        if (s.vc_fill_valid && s.vc_fill_ready) begin
          if (cache.fill_out != null && !cache.fill_out.junk)
            model.fill(s.vc_fill_line, s.vc_fill_way);
          cache.fill_accepted(cycle);
        end
        if (s.vc_evict_valid && s.vc_evict_ready) begin
          if (cache.evict_out != null && !cache.evict_out.junk)
            model.evict(s.vc_evict_line, s.vc_evict_way);
          cache.evict_accepted(cycle);
        end

        // register-file writes
        if (s.rf_wr_valid) begin
          model.rf_write(s.rf_wr_tag, s.rf_wr_row, s.rf_wr_mask, s.rf_wr_data, cycle);
          rows++;
        end
      end

      // registers, with the first access after a register reset offered in its first cycle
      if (armed && config_leaving)
        axi.leave_reset();
      if (armed && register_edge) begin
        axi.step(s, cycle);
        while (axi.written.size() > 0) begin
          written = axi.written.pop_front();
          register_write(written);
        end
      end
      foreach (unsettled[k])
        if (unsettled[k].done || unsettled[k].aborted) begin
          model.registers.settle(cycle + 4);
          unsettled.delete(k);
          break;
        end
      if (register_edge && config_domain.in_reset && config_domain.edges_in_reset == 0) begin
        model.registers.settle(cycle + 8);
        config_resets_seen++;
      end

      forward_failures();

      // resets
      if (armed && core_entering) begin
        model.core_reset();
        cache.core_reset(cycle);
        memory.core_reset(cycle);
        lsu.core_reset();
        core_resets_seen++;
      end
      if (armed && core_leaving) begin
        stale_before_leave = memory.stale_delivered;
        lsu.leave_reset();
        cache.leave_reset(cycle, first_fill_after_reset, first_fill_line);
        stall_cycles = 0;
      end
      memory.next_outputs(cycle);
      cache.next_outputs(cycle);
      lsu.next_outputs(cycle);
    endfunction

    // the last element written to each word is what memory must hold when the cache reports a store done
    function void check_cache_done(logic [2:0] id);
      vbe_instruction instruction;
      logic [63:0]    last [logic [43:0]];
      instruction = model.vc_entry[id];
      if (instruction == null || !instruction.store)
        return;
      for (int i = 0; i < instruction.length; i++)
        last[instruction.word(i)] = instruction.data[i];
      foreach (last[word])
        if (image.read(word) !== last[word]) begin
          fail($sformatf("vc_done for the cache-path %s while memory holds 0x%0h at 0x%0h, not its data 0x%0h",
                         instruction.describe(), image.read(word), {word, 3'b000}, last[word]));
          return;
        end
    endfunction

    function void print_transfers(vbe_ports_t s);
      if (s.lsu_req_valid && s.lsu_req_ready)
        $display("trace %0d lsu_req tag %0d store %0d base 0x%0h stride %0d length %0d hint %0d", cycle, s.lsu_req_tag,
                 s.lsu_req_store, s.lsu_req_base, $signed(s.lsu_req_stride), s.lsu_req_length, s.lsu_req_hint);
      if (s.lsu_wdata_valid && s.lsu_wdata_ready)
        $display("trace %0d lsu_wdata", cycle);
      if (s.lsu_done_valid)
        $display("trace %0d lsu_done tag %0d", cycle, s.lsu_done_tag);
      if (s.rf_wr_valid)
        $display("trace %0d rf_wr tag %0d row %0d mask %02h", cycle, s.rf_wr_tag, s.rf_wr_row, s.rf_wr_mask);
      for (int j = 0; j < 4; j++) begin
        if (s.mem_req_valid[j] && s.mem_req_ready[j])
          $display("trace %0d mem_req %0d address 0x%0h write %0d id 0x%05h", cycle, j,
                   {s.mem_req_addr[44*j +: 44], 3'b000}, s.mem_req_write[j], s.mem_req_id[18*j +: 18]);
        if (s.mem_rsp_valid[j] && s.mem_rsp_ready[j])
          $display("trace %0d mem_rsp %0d write %0d id 0x%05h", cycle, j, s.mem_rsp_write[j], s.mem_rsp_id[18*j +: 18]);
      end
      if (s.vc_req_valid && s.vc_req_ready)
        $display("trace %0d vc_req tag %0d id %0d", cycle, s.vc_req_tag, s.vc_req_id);
      if (s.vc_done_valid)
        $display("trace %0d vc_done id %0d", cycle, s.vc_done_id);
      if (s.vc_inv_valid && s.vc_inv_ready)
        $display("trace %0d vc_inv line 0x%0h", cycle, s.vc_inv_line);
      if (s.vc_fill_valid && s.vc_fill_ready)
        $display("trace %0d vc_fill line 0x%0h way %0d", cycle, s.vc_fill_line, s.vc_fill_way);
      if (s.vc_evict_valid && s.vc_evict_ready)
        $display("trace %0d vc_evict line 0x%0h way %0d", cycle, s.vc_evict_line, s.vc_evict_way);
    endfunction

    function void register_write(vbe_axi_transaction t);
      logic [1:0]  control;
      logic [31:0] threshold;
      control = model.registers.control();
      threshold = model.registers.threshold();
      case (t.address)
        12'h000: begin
          if (t.strobe[0])
            control = t.data[1:0];
        end
        12'h004: begin
          for (int b = 0; b < 4; b++)
            if (t.strobe[b])
              threshold[8*b +: 8] = t.data[8*b +: 8];
        end
        12'h008: begin
          if (t.strobe[0] && t.data[0]) begin
            model.clear_counters();
            stall_cycles = 0;
          end
          return;
        end
        default: return;
      endcase
      model.registers.change(t.write_cycle, control, threshold);
      model.register_changed(t.write_cycle);
      unsettled.push_back(t);
    endfunction

    // the register domain's own reset returns CONTROL and STRIDE_THRESHOLD to their reset values
    function void config_reset_asserted();
      model.registers.change(cycle, 2'b00, 32'd64);
      model.register_changed(cycle);
      axi.reset();
    endfunction

    function bit idle();
      return lsu.idle() && model.idle() && memory.outstanding() == memory.stale_outstanding &&
             cache.operations.size() == 0;
    endfunction
  endclass

endpackage
