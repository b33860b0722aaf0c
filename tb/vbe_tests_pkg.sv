package vbe_tests_pkg;

  import vbe_model_pkg::*;
  import vbe_tb_pkg::*;
  import vbe_memory_pkg::*;
  import vbe_cache_pkg::*;
  import vbe_lsu_pkg::*;
  import vbe_axi_pkg::*;
  import vbe_scoreboard_pkg::*;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STRIDE_THRESHOLD = 12'h004;
  localparam logic [11:0] COUNTER_CLEAR = 12'h008;
  localparam logic [11:0] CACHE_INSTRUCTIONS = 12'h010;
  localparam logic [11:0] BYPASS_INSTRUCTIONS = 12'h014;
  localparam logic [11:0] REQUESTS_ISSUED = 12'h018;
  localparam logic [11:0] REQUESTS_FOLDED = 12'h01c;
  localparam logic [11:0] INVALIDATES = 12'h020;
  localparam logic [11:0] STALL_CYCLES = 12'h024;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  typedef struct {
    int load_percent;
    int cache_percent;
    int regions;
    int region_offset;
    int long_percent;
    int short_percent;
    int fill_hint_percent;
    bit merges;
    bit stride_zero_stores;
  } profile_t;

  // the runs and cases, waiting on the falling clock edge between the bench's steps
  class vbe_tests;
    vbe_scoreboard bench;
    real           period_ns;
    longint        change_cycle [$];
    logic [40:0]   change_line [$];
    bit            change_fill [$];

    function new(vbe_scoreboard bench, real period_ns);
      this.bench = bench;
      this.period_ns = period_ns;
    endfunction

    // helpers

    function void pass_case(string name);
      if (!failed)
        $display("CASE %s PASS", name);
    endfunction

    task tick(int n = 1);
      repeat (n) @(falling);
    endtask

    task wait_idle(int limit = 20000);
      longint start;
      start = cycle;
      while (!bench.idle()) begin
        if (cycle - start > limit) begin
          fail($sformatf("the block did not finish its work within %0d cycles (%0d in flight)", limit,
                         bench.model.in_flight.size()));
          tick();
          return;
        end
        tick();
      end
    endtask

    // regions of 64 MB scattered over the whole address space, so that address arithmetic carries in every bit
    function logic [46:0] region_base(int region);
      logic [20:0] block;
      block = 21'(region) * 21'h0b5a3d;
      return {block, 26'h2000000};
    endfunction

    function vbe_lsu_item make_item(logic store, logic [46:0] base, logic [31:0] stride, int length,
                                    logic hint);
      vbe_lsu_item item;
      item = new();
      item.store = store;
      item.base = {base[46:3], 3'b000};
      item.stride = {stride[31:3], 3'b000};
      item.length = length;
      item.hint = hint;
      item.data = new[length];
      for (int i = 0; i < length; i++)
        item.data[i] = rng.word();
      item.accept_cycle = -1;
      return item;
    endfunction

    task push(vbe_lsu_item item, bit after_reset = 0, int queue_limit = 8);
      int tag;
      tag = -1;
      while (!after_reset && bench.lsu.requests.size() >= queue_limit)
        tick();
      while (tag < 0) begin
        tag = bench.lsu.allocate_tag();
        if (tag < 0)
          tick();
      end
      item.tag = 6'(tag);
      bench.lsu.push(item, after_reset);
    endtask

    task issue(logic store, logic [46:0] base, logic [31:0] stride, int length, logic hint,
               output vbe_lsu_item item);
      item = make_item(store, base, stride, length, hint);
      push(item);
    endtask

    task wait_accepted(vbe_lsu_item item, int limit = 5000);
      longint start;
      start = cycle;
      while (item.instruction == null) begin
        if (cycle - start > limit) begin
          fail($sformatf("%s tag %0d was not accepted within %0d cycles", choose(item.store, "store", "load"), item.tag,
                         limit));
          return;
        end
        tick();
      end
    endtask

    task wait_done(vbe_lsu_item item, int limit = 5000);
      longint start;
      wait_accepted(item, limit);
      if (item.instruction == null)
        return;
      start = cycle;
      while (!item.instruction.completed) begin
        if (cycle - start > limit) begin
          fail($sformatf("%s did not complete within %0d cycles", item.instruction.describe(), limit));
          return;
        end
        tick();
      end
    endtask

    task axi_wait(vbe_axi_transaction t, int limit = 3000);
      longint start;
      start = cycle;
      while (!t.done && !t.aborted) begin
        if (cycle - start > limit) begin
          fail($sformatf("AXI %s of 0x%03h got no response within %0d cycles", choose(t.write, "write", "read"),
                         t.address, limit));
          return;
        end
        tick();
      end
    endtask

    task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                   logic [1:0] expected = OKAY);
      vbe_axi_transaction t;
      t = bench.axi.write(address, data, strobe);
      axi_wait(t);
      if (t.done && t.response !== expected)
        fail($sformatf("write of 0x%03h answered %0d, expected %0d", address, t.response, expected));
    endtask

    task axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      vbe_axi_transaction t;
      t = bench.axi.read(address);
      axi_wait(t);
      data = t.read_data;
      response = t.response;
    endtask

    task expect_register(logic [11:0] address, logic [31:0] expected, string what,
                         logic [1:0] expected_response = OKAY);
      logic [31:0] data;
      logic [1:0]  response;
      axi_read(address, data, response);
      if (response !== expected_response)
        fail($sformatf("read of 0x%03h (%s) answered %0d, expected %0d", address, what, response, expected_response));
      else if (data !== expected)
        fail($sformatf("read of 0x%03h (%s) returned 0x%08h, expected 0x%08h", address, what, data, expected));
    endtask

    // counters against the events seen at the ports since the last clear or reset
    task check_counters(string when);
      wait_idle();
      tick(16);
      if (bench.model.count_reads > bench.model.count_load_elements)
        fail($sformatf("%0d reads for %0d bypassed load elements", bench.model.count_reads,
                       bench.model.count_load_elements));
      expect_register(CACHE_INSTRUCTIONS, 32'(bench.model.count_cache), {"CACHE_INSTRUCTIONS ", when});
      expect_register(BYPASS_INSTRUCTIONS, 32'(bench.model.count_bypass), {"BYPASS_INSTRUCTIONS ", when});
      expect_register(REQUESTS_ISSUED, 32'(bench.model.count_requests), {"REQUESTS_ISSUED ", when});
      expect_register(REQUESTS_FOLDED, 32'(bench.model.count_load_elements - bench.model.count_reads),
                      {"REQUESTS_FOLDED ", when});
      expect_register(INVALIDATES, 32'(bench.model.count_invalidates), {"INVALIDATES ", when});
      expect_register(STALL_CYCLES, 32'(bench.stall_cycles), {"STALL_CYCLES ", when});
    endtask

    task clear_counters();
      wait_idle();
      tick(8);
      axi_write(COUNTER_CLEAR, 32'h1);
      tick(8);
    endtask

    task set_registers(logic [1:0] control, logic [31:0] threshold);
      axi_write(CONTROL, {30'h0, control});
      axi_write(STRIDE_THRESHOLD, threshold);
    endtask

    // traffic

    function profile_t default_profile();
      profile_t p;
      p.load_percent = 60;
      p.cache_percent = 10;
      p.regions = 24;
      p.region_offset = 0;
      p.long_percent = 50;
      p.short_percent = 20;
      p.fill_hint_percent = 10;
      p.merges = 1;
      p.stride_zero_stores = 1;
      return p;
    endfunction

    function vbe_lsu_item random_item(profile_t p);
      logic        store;
      logic [46:0] base;
      logic [31:0] stride;
      int          length;
      logic        hint;
      int          kind;
      int          region;
      vbe_lsu_item item;
      logic [46:0] address;

      store = !rng.chance(p.load_percent);
      region = p.region_offset + rng.range(0, p.regions - 1);
      base = region_base(region);
      if (p.merges && !store && rng.chance(50))
        base = base + 47'(rng.range(0, 31) * 64 + rng.range(0, 7) * 8);
      else
        base = base + 47'(rng.range(0, 16383) * 8);
      length = rng.chance(p.long_percent) ? 256 : (rng.chance(p.short_percent) ? rng.range(1, 8) : rng.range(1, 256));
      hint = 0;

      if (rng.chance(p.cache_percent)) begin
        kind = rng.range(0, 5);
        case (kind)
          0: stride = 32'd8;
          1: stride = 32'd16;
          2: stride = 32'd64;
          3: stride = -32'sd64;
          4: stride = store ? 32'd8 : 32'd0;
          default: stride = -32'sd8;
        endcase
        length = rng.range(1, 64);
      end
      else begin
        kind = rng.range(0, 11);
        case (kind)
          0, 1: begin
            stride = 32'd8;
            hint = 1;
          end
          2: begin
            stride = 32'd16;
            hint = 1;
          end
          3: begin
            stride = (store && !p.stride_zero_stores) ? 32'd24 : 32'd0;
            hint = 1;
          end
          4: stride = 32'd128;
          5: stride = 32'd256;
          6: stride = 32'd4096;
          7: stride = 32'd65536;
          8: stride = -32'sd4096;
          9: stride = -32'sd136;
          10: stride = 32'd72;
          default: stride = 32'd1032;
        endcase
      end
      item = make_item(store, base, stride, length, hint);
      if (rng.chance(p.fill_hint_percent)) begin
        address = base + {{15{stride[31]}}, stride} * 47'(rng.range(0, length - 1));
        bench.cache.candidates.push_back(address[46:6]);
      end
      return item;
    endfunction

    task traffic(profile_t p, int cycles, int queue_depth = 4);
      longint stop;
      stop = cycle + cycles;
      while (cycle < stop && !failed) begin
        if (bench.lsu.requests.size() < queue_depth && bench.lsu.tags_in_use < 60)
          push(random_item(p));
        else
          tick();
      end
    endtask

    // figures

    function int row_return_latency(vbe_instruction instruction);
      longint ready;
      longint earlier;
      int     latency;
      int     result;
      logic [46:0] address;
      result = 0;
      earlier = 0;
      for (int r = 0; r < instruction.rows(); r++) begin
        ready = 0;
        for (int k = 0; k < 8 && 8 * r + k < instruction.length; k++) begin
          address = instruction.address(8 * r + k);
          if (!bench.sector_arrival.exists(address[46:5])) begin
            fail($sformatf("no response seen for element %0d of %s", 8 * r + k, instruction.describe()));
            return 0;
          end
          if (bench.sector_arrival[address[46:5]] > ready)
            ready = bench.sector_arrival[address[46:5]];
        end
        latency = int'(instruction.row_cycle[r] - ready);
        if (earlier <= ready && latency > result)
          result = latency;
        if (ready > earlier)
          earlier = ready;
      end
      return result;
    endfunction

    task measure_load(logic [46:0] base, logic [31:0] stride, int length, logic hint,
                      output vbe_instruction instruction);
      vbe_lsu_item item;
      wait_idle();
      tick(4);
      bench.sector_arrival.delete();
      bench.log_responses = 1;
      issue(0, base, stride, length, hint, item);
      wait_done(item);
      bench.log_responses = 0;
      instruction = item.instruction;
    endtask

    task no_contention(int latency);
      wait_idle();
      bench.memory.fixed_latency(latency);
      bench.cache.all_ready();
      bench.cache.fill_percent = 0;
      bench.cache.evict_percent = 0;
      bench.lsu.request_gap_percent = 0;
      bench.lsu.beat_gap_percent = 0;
      bench.cache.message_gap_min = 0;
      bench.cache.message_gap_max = 0;
    endtask

    task measure_figures();
      vbe_instruction instruction;
      int request_latency;
      int stride_load_cycles;
      int return_latency;
      int latency;

      no_contention(20);

      measure_load(region_base(200), 32'd4096, 256, 0, instruction);
      request_latency = int'(instruction.first_issue_cycle - instruction.accept_cycle);
      stride_load_cycles = int'(instruction.last_issue_cycle - instruction.first_issue_cycle + 1);
      return_latency = row_return_latency(instruction);
      if (instruction.issues != 256)
        fail($sformatf("the 4 KB stride load sent %0d reads, expected 256", instruction.issues));

      measure_load(region_base(201), 32'd8, 256, 1, instruction);
      latency = int'(instruction.first_issue_cycle - instruction.accept_cycle);
      if (latency > request_latency)
        request_latency = latency;
      latency = row_return_latency(instruction);
      if (latency > return_latency)
        return_latency = latency;

      measure_load(region_base(202), -32'sd65536, 64, 0, instruction);
      latency = row_return_latency(instruction);
      if (latency > return_latency)
        return_latency = latency;

      $display("FIGURE stride_load_cycles %0d", stride_load_cycles);
      $display("FIGURE request_latency %0d", request_latency);
      $display("FIGURE return_latency %0d", return_latency);
      if (stride_load_cycles > 64)
        fail($sformatf("a 256-element 4 KB stride load issued over %0d cycles, the limit is 64", stride_load_cycles));
      if (request_latency > 7)
        fail($sformatf("request_latency is %0d cycles, the limit is 7", request_latency));
      if (return_latency > 7)
        fail($sformatf("return_latency is %0d cycles, the limit is 7", return_latency));
    endtask

    // runs

    task test_workload();
      profile_t p;
      longint   start;
      longint   elements;
      int       cycles;

      measure_figures();

      cycles = 20000;
      void'($value$plusargs("cycles=%d", cycles));
      bench.memory.random_latency(8, 48, 100);
      bench.cache.fill_percent = 10;
      bench.cache.evict_percent = 1;
      p = default_profile();
      p.cache_percent = 5;
      p.load_percent = 55;
      p.regions = 32;
      p.long_percent = 80;
      start = cycle;
      elements = bench.bypass_elements;
      $display("FIGURE sustain_start_ns %0d", longint'(real'(cycle) * period_ns));
      traffic(p, cycles, 6);
      $display("FIGURE sustain_end_ns %0d", longint'(real'(cycle) * period_ns));
      $display("FIGURE workload_elements_per_cycle_x100 %0d",
               (bench.bypass_elements - elements) * 100 / (cycle - start));
      check_counters("after the workload");
      $display("FIGURE cycles %0d", cycle);
    endtask

    task test_mix();
      profile_t p;
      int       cycles;
      cycles = 24000;
      void'($value$plusargs("cycles=%d", cycles));
      bench.memory.random_latency(1, 90, 85);
      bench.memory.reverse_channels = 1;
      for (int j = 0; j < 4; j++)
        bench.memory.channel_delay[j] = rng.range(0, 16);
      bench.cache.req_ready_percent = 70;
      bench.cache.wdata_ready_percent = 70;
      bench.cache.inv_ready_percent = 70;
      bench.cache.fill_percent = 8;
      bench.cache.evict_percent = 2;
      bench.cache.load_fill_percent = 50;
      bench.lsu.request_gap_percent = 20;
      bench.lsu.beat_gap_percent = 20;
      p = default_profile();
      p.cache_percent = 25;
      p.regions = 12;
      p.long_percent = 30;
      for (int phase = 0; phase < 6 && !failed; phase++) begin
        traffic(p, cycles / 6);
        case (phase)
          0: axi_write(STRIDE_THRESHOLD, 32'd128);
          1: axi_write(CONTROL, 32'h2);
          2: axi_write(STRIDE_THRESHOLD, 32'd16);
          3: axi_write(CONTROL, 32'h1);
          4: set_registers(2'b00, 32'd64);
          default: ;
        endcase
      end
      check_counters("after the mixed traffic");
      $display("note: %0d invalidates, %0d fills, %0d cancelled fills", bench.cache.invalidates,
               bench.cache.fills_accepted, bench.cache.cancels);
    endtask

    task test_backpressure();
      profile_t p;
      bench.memory.random_latency(1, 160, 35);
      bench.memory.stall_percent = 2;
      bench.memory.stall_length = 80;
      bench.cache.req_ready_percent = 25;
      bench.cache.wdata_ready_percent = 25;
      bench.cache.inv_ready_percent = 20;
      bench.cache.done_delay_max = 60;
      bench.cache.fill_percent = 10;
      bench.cache.evict_percent = 2;
      bench.lsu.request_gap_percent = 40;
      bench.lsu.request_gap_max = 12;
      bench.lsu.beat_gap_percent = 50;
      bench.lsu.beat_gap_max = 12;
      bench.axi.delay_max = 8;
      p = default_profile();
      p.cache_percent = 30;
      p.regions = 10;
      p.long_percent = 20;
      for (int phase = 0; phase < 8 && !failed; phase++) begin
        traffic(p, 2000);

        // every ready input held low for a stretch
        bench.memory.hold_until = cycle + 300;
        bench.cache.inv_hold_until = cycle + 400;
        bench.cache.req_ready_percent = 0;
        bench.cache.wdata_ready_percent = 0;
        traffic(p, 300);
        bench.cache.req_ready_percent = 25;
        bench.cache.wdata_ready_percent = 25;
        expect_register(CONTROL, 32'h0, "CONTROL under backpressure");
      end
      check_counters("after backpressure");
    endtask

    task test_coherence();
      profile_t p;
      bench.memory.random_latency(1, 60, 80);
      bench.cache.fill_percent = 35;
      bench.cache.evict_percent = 3;
      bench.cache.read_delay_max = 20;
      bench.cache.install_delay_max = 40;
      bench.cache.inv_ready_percent = 60;
      bench.cache.load_fill_percent = 80;
      p = default_profile();
      p.load_percent = 30;
      p.cache_percent = 20;
      p.regions = 4;
      p.long_percent = 10;
      p.short_percent = 40;
      p.fill_hint_percent = 80;
      traffic(p, 20000);
      check_counters("after stores with invalidates and fills");
      $display("note: %0d invalidates (%0d on held lines), %0d fills, %0d evicts, %0d cancelled fills",
               bench.cache.invalidates, bench.cache.invalidate_hits, bench.cache.fills_accepted,
               bench.cache.evicts_accepted, bench.cache.cancels);
      if (bench.cache.invalidate_hits == 0 || bench.cache.cancels == 0)
        fail("the coherence run produced no invalidate of a held line or no cancelled fill");
    endtask

    // resets

    task assert_core_reset();
      @(falling);
      core_reset_n = 0;
    endtask

    task release_core_reset();
      @(falling);
      core_reset_n = 1;
    endtask

    task assert_config_reset();
      @(falling);
      config_reset_n = 0;
      bench.config_reset_asserted();
    endtask

    task release_config_reset();
      @(falling);
      config_reset_n = 1;
    endtask

    task wait_core_left(longint after);
      while (bench.core.leave_cycle < after)
        tick();
    endtask

    // the first accesses after a core reset, offered in its first cycle
    task queue_first_accesses(int region, output vbe_lsu_item load, output vbe_lsu_item store);
      load = make_item(0, region_base(region), 32'd4096, 64, 0);
      push(load, 1);
      store = make_item(1, region_base(region + 1), 32'd8, 16, 1);
      push(store, 1);
      bench.first_fill_after_reset = 1;
      bench.first_fill_line = {region_base(region + 1) >> 6} + 41'd1;
    endtask

    task core_reset_in_traffic(profile_t p, int region, bit config_inside, string name);
      vbe_lsu_item        load;
      vbe_lsu_item        store;
      vbe_axi_transaction read;
      longint             asserted;
      longint             left;
      int                 stale_before;

      bench.memory.random_latency(30, 200, 90);
      bench.memory.stale_hold_min = 300;
      bench.memory.stale_hold_max = 700;
      bench.lsu.hold_in_reset = 1;
      bench.cache.hold_in_reset = 1;
      bench.axi.hold_in_reset = 1;
      traffic(p, 600);

      // reset with reads and writes outstanding at the memory and every channel queue full
      issue(1, region_base(region + 2), 32'd4096, 8, 1, store);
      wait_writes(store, 8);
      for (int k = 0; k < 400 && bench.memory.outstanding() < 4; k++)
        tick();
      bench.memory.hold_until = cycle + 80;
      issue(0, region_base(region + 3), 32'd4096, 64, 0, load);
      wait_accepted(load);
      tick(30);
      queue_first_accesses(region, load, store);
      if (!config_inside)
        read = bench.axi.read(STRIDE_THRESHOLD);
      asserted = cycle;
      assert_core_reset();
      if (config_inside) begin
        tick(3);
        assert_config_reset();
        read = bench.axi.read(STRIDE_THRESHOLD);
        tick(8);
        release_config_reset();
        tick(6);
      end
      else
        tick(6);
      release_core_reset();
      wait_core_left(asserted);
      left = bench.core.leave_cycle;
      stale_before = bench.memory.stale_outstanding;

      // counters are cleared by the core reset
      expect_register(REQUESTS_ISSUED, 32'h0, {"REQUESTS_ISSUED after ", name});
      expect_register(INVALIDATES, 32'h0, {"INVALIDATES after ", name});
      expect_register(BYPASS_INSTRUCTIONS, 32'h0, {"BYPASS_INSTRUCTIONS after ", name});

      wait_done(load, 3000);
      wait_done(store, 3000);
      if (!failed && load.instruction.accept_cycle < left + 256)
        fail($sformatf("the first load after %s was accepted %0d cycles after the reset, inside the clear walk", name,
                       load.instruction.accept_cycle - left));
      axi_wait(read);
      if (read.done && read.read_data !== (config_inside ? 32'd64 : bench.model.registers.threshold()))
        fail($sformatf("STRIDE_THRESHOLD read 0x%08h across %s", read.read_data, name));
      bench.first_fill_after_reset = 0;
      bench.lsu.hold_in_reset = 0;
      bench.cache.hold_in_reset = 0;
      bench.axi.hold_in_reset = 0;

      traffic(p, 1500);
      wait_idle();
      while (bench.memory.stale_outstanding > 0)
        tick();
      $display("note: %s left %0d stale responses, %0d delivered after the reset ended", name, stale_before,
               bench.memory.stale_delivered - bench.stale_before_leave);
    endtask

    task test_resets();
      profile_t           p;
      vbe_axi_transaction write;
      vbe_axi_transaction read;
      longint             asserted;
      int                 stale;

      p = default_profile();
      p.cache_percent = 20;
      p.regions = 8;
      p.long_percent = 40;
      bench.cache.fill_percent = 10;
      bench.cache.load_fill_percent = 50;

      // each reset while idle, with every ready high when it starts
      wait_idle();
      tick(300);
      asserted = cycle;
      assert_core_reset();
      tick(5);
      release_core_reset();
      wait_core_left(asserted);
      tick(300);
      asserted = cycle;
      assert_config_reset();
      read = bench.axi.read(CONTROL);
      tick(10);
      release_config_reset();
      axi_wait(read);
      if (read.done && (read.response !== OKAY || read.read_data !== 32'h0))
        fail("the first read after an idle register reset was answered wrongly");
      pass_case("idle_resets");

      // core reset alone, in traffic, with stale responses after it
      set_registers(2'b00, 32'd96);
      stale = bench.memory.stale_delivered;
      core_reset_in_traffic(p, 300, 0, "the core reset");
      expect_register(STRIDE_THRESHOLD, 32'd96, "STRIDE_THRESHOLD kept across the core reset");
      if (bench.memory.stale_delivered - stale == 0)
        fail("no stale response reached the block after the core reset");
      else
        pass_case("R7");
      pass_case("core_reset");

      // register reset alone, in traffic, with an access in progress
      set_registers(2'b11, 32'd8);
      p.cache_percent = 40;
      traffic(p, 300);
      write = bench.axi.write(STRIDE_THRESHOLD, 32'd200, 4'hf);
      tick(1);
      asserted = cycle;
      assert_config_reset();
      read = bench.axi.read(STRIDE_THRESHOLD);
      traffic(p, 12);
      release_config_reset();
      axi_wait(read);
      if (!write.aborted && !write.done)
        fail("the write in progress at the register reset neither completed nor was dropped");
      if (read.done && (read.response !== OKAY || read.read_data !== 32'd64))
        fail($sformatf("the first read after the register reset returned 0x%08h with response %0d", read.read_data,
                       read.response));
      expect_register(STRIDE_THRESHOLD, 32'd64, "STRIDE_THRESHOLD after the register reset");
      expect_register(CONTROL, 32'd0, "CONTROL after the register reset");
      traffic(p, 600);
      wait_idle();
      pass_case("config_reset");

      // register reset pulsed inside a core reset
      set_registers(2'b10, 32'd200);
      p.cache_percent = 20;
      core_reset_in_traffic(p, 320, 1, "the register reset inside a core reset");
      expect_register(CONTROL, 32'd0, "CONTROL after the register reset inside a core reset");
      pass_case("R12");

      // three core resets in a row, with the responses from before the first answered after the third
      bench.memory.random_latency(30, 200, 90);
      bench.memory.stale_hold_min = 1200;
      bench.memory.stale_hold_max = 1700;
      traffic(p, 500);
      for (int k = 0; k < 4000 && bench.memory.outstanding() < 40; k++)
        tick();
      for (int k = 0; k < 3; k++) begin
        asserted = cycle;
        assert_core_reset();
        tick(4);
        release_core_reset();
        wait_core_left(asserted);
        tick(k < 2 ? 30 : 0);
      end
      stale = bench.memory.stale_delivered;
      traffic(p, 1800);
      wait_idle();
      while (bench.memory.stale_outstanding > 0)
        tick();
      if (bench.memory.stale_delivered == stale)
        fail("no response from before three core resets reached the block after them");
      $display("note: %0d responses from before three core resets answered after them",
               bench.memory.stale_delivered - stale);
      pass_case("R7_generations");

      if (bench.protocol.core_reset_edges_checked == 0 || bench.protocol.config_reset_edges_checked == 0)
        fail("no edge was checked inside a reset");
      pass_case("R13");
    endtask

    // registers

    task test_registers();
      vbe_lsu_item item;
      vbe_lsu_item items [$];
      logic [31:0] data;
      logic [1:0]  response;
      vbe_axi_transaction write;
      vbe_axi_transaction read;
      logic [11:0] unlisted [7];

      // reset values
      expect_register(CONTROL, 32'h0, "CONTROL reset value");
      expect_register(STRIDE_THRESHOLD, 32'd64, "STRIDE_THRESHOLD reset value");
      expect_register(COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
      expect_register(CACHE_INSTRUCTIONS, 32'h0, "CACHE_INSTRUCTIONS reset value");
      expect_register(BYPASS_INSTRUCTIONS, 32'h0, "BYPASS_INSTRUCTIONS reset value");
      expect_register(REQUESTS_ISSUED, 32'h0, "REQUESTS_ISSUED reset value");
      expect_register(REQUESTS_FOLDED, 32'h0, "REQUESTS_FOLDED reset value");
      expect_register(INVALIDATES, 32'h0, "INVALIDATES reset value");
      expect_register(STALL_CYCLES, 32'h0, "STALL_CYCLES reset value");
      pass_case("register_reset_values");

      // addresses not listed
      unlisted = '{12'h00c, 12'h028, 12'h02c, 12'h040, 12'h100, 12'h800, 12'hffc};
      foreach (unlisted[k]) begin
        expect_register(unlisted[k], 32'h0, "an unlisted address", SLVERR);
        axi_write(unlisted[k], 32'hffffffff, 4'hf, SLVERR);
      end
      expect_register(CONTROL, 32'h0, "CONTROL after writes to unlisted addresses");
      expect_register(STRIDE_THRESHOLD, 32'd64, "STRIDE_THRESHOLD after writes to unlisted addresses");
      pass_case("register_slverr");

      // read-write fields and strobes
      axi_write(CONTROL, 32'hffffffff);
      expect_register(CONTROL, 32'h3, "CONTROL with every bit written");
      axi_write(CONTROL, 32'h00000000, 4'he);
      expect_register(CONTROL, 32'h3, "CONTROL after a write without byte 0");
      axi_write(CONTROL, 32'h00000002, 4'h1);
      expect_register(CONTROL, 32'h2, "CONTROL MERGE_DISABLE alone");
      axi_write(CONTROL, 32'h00000001, 4'h1);
      expect_register(CONTROL, 32'h1, "CONTROL FORCE_BYPASS alone");
      axi_write(CONTROL, 32'h0);
      axi_write(STRIDE_THRESHOLD, 32'h12345678);
      expect_register(STRIDE_THRESHOLD, 32'h12345678, "STRIDE_THRESHOLD");
      for (int b = 0; b < 4; b++) begin
        axi_write(STRIDE_THRESHOLD, 32'hffffffff, 4'(1 << b));
        data = 32'h12345678;
        for (int c = 0; c <= b; c++)
          data[8*c +: 8] = 8'hff;
        expect_register(STRIDE_THRESHOLD, data, $sformatf("STRIDE_THRESHOLD after a write of byte %0d", b));
      end
      axi_write(STRIDE_THRESHOLD, 32'h0, 4'h0);
      expect_register(STRIDE_THRESHOLD, 32'hffffffff, "STRIDE_THRESHOLD after a write with no strobe");
      axi_write(COUNTER_CLEAR, 32'h0);
      axi_write(CACHE_INSTRUCTIONS, 32'hffffffff);
      axi_write(STALL_CYCLES, 32'hffffffff);
      expect_register(CACHE_INSTRUCTIONS, 32'h0, "CACHE_INSTRUCTIONS after a write");
      expect_register(STALL_CYCLES, 32'h0, "STALL_CYCLES after a write");
      axi_write(STRIDE_THRESHOLD, 32'd64);

      // a write and a read in flight together
      write = bench.axi.write(STRIDE_THRESHOLD, 32'd96, 4'hf);
      read = bench.axi.read(CONTROL);
      axi_wait(write);
      axi_wait(read);
      if (write.response !== OKAY || read.response !== OKAY || read.read_data !== 32'h0)
        fail("a write and a read in flight together were answered wrongly");
      expect_register(STRIDE_THRESHOLD, 32'd96, "STRIDE_THRESHOLD after a write beside a read");
      axi_write(STRIDE_THRESHOLD, 32'd64);
      pass_case("register_access");

      // STRIDE_THRESHOLD at its boundaries
      threshold_case(32'd64, 32'd64, 0);
      threshold_case(32'd64, -32'sd64, 0);
      threshold_case(32'd64, 32'd72, 1);
      threshold_case(32'd64, -32'sd72, 1);
      threshold_case(32'd63, 32'd64, 1);
      threshold_case(32'd63, 32'd56, 0);
      threshold_case(32'd0, 32'd0, 0);
      threshold_case(32'd0, 32'd8, 1);
      threshold_case(32'd0, -32'sd8, 1);
      threshold_case(32'h7fffffff, 32'h80000000, 1);
      threshold_case(32'h7fffffff, 32'h7ffffff8, 0);
      threshold_case(32'h80000000, 32'h80000000, 0);
      threshold_case(32'hffffffff, 32'h80000000, 0);
      threshold_case(32'hfffffff8, 32'h7ffffff8, 0);
      axi_write(STRIDE_THRESHOLD, 32'd64);
      pass_case("stride_threshold");

      // FORCE_BYPASS sends small strides around the cache
      axi_write(CONTROL, 32'h1);
      threshold_case(32'd64, 32'd8, 1);
      threshold_case(32'd64, 32'd0, 1);
      axi_write(CONTROL, 32'h0);
      threshold_case(32'd64, 32'd8, 0);
      pass_case("force_bypass");

      // MERGE_DISABLE: every load element reads
      no_contention(30);
      clear_counters();
      bench.model.clear_counters();
      axi_write(CONTROL, 32'h2);
      for (int k = 0; k < 4; k++) begin
        issue(0, region_base(400 + k % 2), 32'd8, 128, 1, item);
        items.push_back(item);
      end
      issue(0, region_base(402), 32'd0, 32, 1, item);
      items.push_back(item);
      foreach (items[k])
        wait_done(items[k]);
      wait_idle();
      if (bench.model.count_reads != bench.model.count_load_elements)
        fail($sformatf("with MERGE_DISABLE set, %0d reads for %0d load elements", bench.model.count_reads,
                       bench.model.count_load_elements));
      check_counters("with MERGE_DISABLE set");
      axi_write(CONTROL, 32'h0);
      items.delete();
      for (int k = 0; k < 4; k++) begin
        issue(0, region_base(400 + k % 2), 32'd8, 128, 1, item);
        items.push_back(item);
      end
      foreach (items[k])
        wait_done(items[k]);
      $display("note: with merging, %0d reads for %0d load elements", bench.model.count_reads,
               bench.model.count_load_elements);
      pass_case("merge_disable");

      // counters against a known mix, then COUNTER_CLEAR
      counter_case();
      pass_case("counters");
    endtask

    task threshold_case(logic [31:0] threshold, logic [31:0] stride, bit bypass);
      vbe_lsu_item load;
      vbe_lsu_item store;
      wait_idle();
      axi_write(STRIDE_THRESHOLD, threshold);
      tick(4);
      issue(0, region_base(500), stride, 3, 0, load);
      issue(1, region_base(501), stride, 5, 0, store);
      wait_done(load);
      wait_done(store);
      if (load.instruction.vc_req_seen == bypass || store.instruction.vc_req_seen == bypass)
        fail($sformatf("stride %0d with STRIDE_THRESHOLD %0d and CONTROL %0d was not %s", $signed(stride), threshold,
                       bench.model.registers.control(), choose(bypass, "bypassed", "sent to the cache")));
    endtask

    task counter_case();
      vbe_lsu_item items [$];
      vbe_lsu_item item;
      vbe_lsu_item blocker;
      profile_t    p;

      no_contention(12);
      clear_counters();
      bench.model.clear_counters();
      bench.stall_cycles = 0;
      check_counters("after COUNTER_CLEAR");

      // cache path, bypassed loads with folds, stores with invalidates, and stalls behind a slow load
      bench.cache.fill_percent = 100;
      for (int k = 0; k < 4; k++)
        bench.cache.candidates.push_back((region_base(410) >> 6) + 41'(k));
      tick(200);
      bench.cache.fill_percent = 0;
      bench.memory.sector_delay[region_base(411) >> 5] = 300;
      issue(0, region_base(411), 32'd8, 1, 1, blocker);
      issue(1, region_base(411) + 47'd8, 32'd8, 4, 1, item);
      issue(0, region_base(412), 32'd16, 20, 0, item);
      issue(1, region_base(413), 32'd32, 9, 0, item);
      issue(0, region_base(414), 32'd8, 64, 1, item);
      issue(1, region_base(410), 32'd8, 32, 1, item);
      issue(0, region_base(415), 32'd4096, 33, 0, item);
      wait_idle();
      bench.memory.sector_delay.delete();
      check_counters("after a known mix");
      if (bench.stall_cycles < 100)
        fail($sformatf("the counter case produced only %0d stall cycles", bench.stall_cycles));

      // a write of 0 clears nothing, a write of 1 clears all
      axi_write(COUNTER_CLEAR, 32'h0);
      check_counters("after writing 0 to COUNTER_CLEAR");
      clear_counters();
      bench.model.clear_counters();
      bench.stall_cycles = 0;
      check_counters("after writing 1 to COUNTER_CLEAR");

      // counters keep their values across a register reset
      p = default_profile();
      traffic(p, 400);
      wait_idle();
      assert_config_reset();
      tick(10);
      release_config_reset();
      tick(12);
      check_counters("after a register reset");
    endtask

    // design review cases

    task case_r1();
      vbe_lsu_item load_a;
      vbe_lsu_item store;
      vbe_lsu_item load_b;
      no_contention(4);
      bench.memory.sector_delay[47'h1000 >> 5] = 200;
      issue(0, 47'h1000, 32'd8, 1, 1, load_a);
      issue(1, 47'h1008, 32'd8, 1, 1, store);
      issue(0, 47'h1008, 32'd8, 1, 1, load_b);
      wait_done(load_b, 2000);
      wait_idle();
      bench.memory.sector_delay.delete();
      if (!failed && load_b.instruction.data[0] !== store.data[0])
        fail("R1: the load after the store did not see the stored value");
      if (!failed && store.instruction.first_issue_cycle <= load_a.instruction.last_row_cycle)
        fail("R1: the store wrote before the earlier load of its line was answered");
      pass_case("R1");
    endtask

    task case_r2();
      r2_full_table();
      r2_waiter_lists();
      r2_fold_at_free();
      pass_case("R2");
    endtask

    // full table: a slow large-stride load holds every entry
    task r2_full_table();
      vbe_lsu_item slow;
      vbe_lsu_item fast;
      no_contention(4);
      bench.memory.random_latency(300, 300, 100);
      issue(0, region_base(600), 32'd4096, 256, 0, slow);
      wait_accepted(slow);
      tick(40);
      for (int k = 0; k < 64; k++)
        bench.memory.sector_delay[(region_base(601) >> 5) + 42'(k)] = 6;
      issue(0, region_base(601), 32'd8, 256, 1, fast);
      wait_done(fast, 3000);
      wait_idle();
      bench.memory.sector_delay.delete();
      $display("note: R2 full table, the hinted unit-stride load sent %0d reads for 256 elements",
               fast.instruction.issues);
    endtask

    // full waiter lists: repeated words and loads that read the same sectors
    task r2_waiter_lists();
      vbe_lsu_item items [$];
      vbe_lsu_item first;
      vbe_lsu_item second;
      no_contention(30);
      issue(0, region_base(602), 32'd0, 64, 1, first);
      items.push_back(first);
      issue(0, region_base(603), 32'd8, 64, 1, first);
      items.push_back(first);
      issue(0, region_base(603), 32'd8, 64, 1, second);
      items.push_back(second);
      issue(0, region_base(603) + 47'd16, 32'd16, 32, 1, second);
      items.push_back(second);
      issue(0, region_base(603) + 47'd504, -32'sd8, 64, 1, second);
      items.push_back(second);
      foreach (items[k])
        wait_done(items[k], 3000);
      wait_idle();
    endtask

    // fold at free: a second load of the sector meets the response at every offset, on every lane, with
    // other entries held open so that the first load takes a different entry each time
    task r2_fold_at_free();
      vbe_lsu_item first;
      vbe_lsu_item second;
      logic [46:0] base;
      logic [41:0] sector;
      merge_rules();
      for (int held = 0; held <= 15; held++)
        for (int lane = 0; lane < 4; lane++)
          for (int delay = 1; delay <= 10; delay += 3) begin
            base = region_base(604) + 47'(((held * 4 + lane) * 16 + delay) * 4096);
            sector = base[46:5];
            for (int k = 0; k < held; k++)
              bench.memory.sector_delay[sector + 42'(k * 128 + 64)] = 40;
            bench.memory.sector_delay[sector] = delay;
            if (held > 0) begin
              first = make_item(0, base + 47'd2048, 32'd4096, held, 1);
              push(first);
            end
            first = make_item(0, base, 32'd8, 1, 1);
            second = make_item(0, base - 47'(8 * lane), 32'd8, 4, 1);
            push(first);
            if (delay % 2 == 0) begin
              wait_accepted(first);
              tick(delay % 4 == 0 ? 1 : 0);
            end
            push(second);
            wait_done(first, 1000);
            wait_done(second, 1000);
          end
      wait_idle();
      bench.memory.sector_delay.delete();
    endtask

    // where the merge rules fix the number of reads: a fold onto an open entry with room, counting same-cycle folds
    task merge_rules();
      vbe_lsu_item first;
      vbe_lsu_item second;
      logic [46:0] base;
      int          room;
      int          expected;
      // at most five other entries open, so that three stay free at the smallest table depth of eight
      no_contention(4);
      for (int held = 0; held <= 5; held++)
        for (int holders = 1; holders <= 3; holders++)
          for (int skipped = 1; skipped <= 3; skipped++) begin
            base = region_base(620) + 47'(((held * 4 + holders) * 4 + skipped) * 4096);
            wait_idle();
            for (int k = 0; k < held; k++)
              bench.memory.sector_delay[base[46:5] + 42'(k * 128 + 64)] = 100;
            if (held > 0)
              issue(0, base + 47'd2048, 32'd4096, held, 1, first);
            bench.sector_reads.delete();
            bench.count_sector_reads = 1;
            bench.memory.sector_delay[base[46:5]] = 120;
            issue(0, base, 32'd8, holders, 1, first);
            issue(0, base - 47'(8 * skipped), 32'd8, 4, 1, second);
            wait_done(second, 1000);
            bench.count_sector_reads = 0;
            room = 4 - holders;
            expected = 1 + ((4 - skipped) > room ? 1 : 0);
            if (!failed && bench.sector_reads[base[46:5]] != expected)
              fail($sformatf("%0d reads of a sector held by an open entry of %0d elements and met by %0d more, %s %0d",
                             bench.sector_reads[base[46:5]], holders, 4 - skipped, "expected", expected));
          end
      bench.memory.sector_delay.delete();
      wait_idle();
    endtask

    task case_r10();
      vbe_instruction instruction;
      int latency;
      // A one-cycle memory keeps a merge entry free for every sector even at the smallest depth of eight, so each
      // response has three waiters.
      no_contention(1);
      measure_load(region_base(610), 32'd8, 256, 1, instruction);
      latency = row_return_latency(instruction);
      $display("FIGURE return_latency_waiters %0d", latency);
      if (instruction.issues != 64)
        fail($sformatf("R10: the hinted unit-stride load sent %0d reads, so not every row ended on three waiters",
                       instruction.issues));
      if (latency > 7)
        fail($sformatf("R10: return_latency with three waiters is %0d cycles, the limit is 7", latency));
      pass_case("R10");
    endtask

    task case_r3();
      string       names [5];
      logic [31:0] strides [5];
      logic        hints [5];
      vbe_lsu_item item;
      int          rate;
      names = '{"unit_hint", "128", "256", "4k", "64k"};
      strides = '{32'd8, 32'd128, 32'd256, 32'd4096, 32'd65536};
      hints = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
      no_contention(1);
      for (int k = 0; k < 5; k++) begin
        wait_idle();
        tick(4);
        issue(1, region_base(700 + k), strides[k], 256, hints[k], item);
        wait_done(item);
        rate = int'(256 * 100 / (item.instruction.last_issue_cycle - item.instruction.first_issue_cycle + 1));
        $display("FIGURE store_rate_%s %0d", names[k], rate);
        if (rate < 400)
          fail($sformatf("R3: stores at stride %0d%s ran at %0d.%02d elements a cycle, the specification states 4",
                         strides[k], choose(hints[k], " with the hint", ""), rate / 100, rate % 100));
      end
      pass_case("R3");
    endtask

    task case_r4();
      vbe_lsu_item store;
      vbe_lsu_item load;
      logic [40:0] line;
      int          fills;
      no_contention(5);
      line = region_base(720) >> 6;
      bench.cache.read_delay_min = 0;
      bench.cache.read_delay_max = 0;
      bench.cache.install_delay_min = 300;
      bench.cache.install_delay_max = 300;
      fills = bench.cache.fills_accepted;
      void'(bench.cache.start_fill(line, cycle));
      while (bench.cache.fills_accepted == fills)
        tick();
      bench.cache.install_delay_min = 1;
      bench.cache.install_delay_max = 12;
      tick(4);
      issue(1, {line, 6'b0}, 32'd8, 8, 1, store);
      wait_done(store);
      if (!failed && !bench.cache.line_cancelled(line))
        fail("R4: the store completed without cancelling the outstanding fill of its line");
      tick(320);
      if (bench.cache.line_valid(line))
        fail("R4: the cancelled fill left its line valid");
      issue(0, {line, 6'b0}, 32'd8, 8, 1, load);
      wait_done(load);
      pass_case("R4");
    endtask

    task case_r5();
      vbe_lsu_item stores [4];
      logic [46:0] base;
      logic [40:0] line;
      int          fills;
      int          bound;
      no_contention(30);
      bench.cache.read_delay_min = 0;
      bench.cache.read_delay_max = 2;
      base = region_base(740) + 47'(123 << 6);

      // three ways of the set hold lines that the stream will store to
      fills = bench.cache.fills_accepted;
      void'(bench.cache.start_fill((base + 47'(5 << 16)) >> 6, cycle));
      void'(bench.cache.start_fill((base + 47'(100 << 16)) >> 6, cycle));
      void'(bench.cache.start_fill((base + 47'(16 << 20) + 47'(7 << 16)) >> 6, cycle));
      while (bench.cache.fills_accepted < fills + 3)
        tick();
      tick(20);

      // a stream of one-set stores, and a fill of the set while it runs
      for (int k = 0; k < 4; k++) begin
        stores[k] = make_item(1, base + 47'(k) * 47'(16 << 20), 32'd65536, 256, 0);
        push(stores[k]);
      end
      wait_accepted(stores[0]);
      tick(40);
      line = (base + 47'(2 * (16 << 20)) + 47'(50 << 16)) >> 6;
      fills = bench.cache.fills_accepted;
      void'(bench.cache.start_fill(line, cycle));
      while (bench.cache.fills_accepted == fills && !failed)
        tick();
      bound = 30 + 40;
      $display("FIGURE fill_wait_r5 %0d", bench.cache.last_fill_wait);
      if (bench.cache.last_fill_wait > bound)
        fail($sformatf("R5: the fill waited %0d cycles behind a one-set store stream, the bound is %0d",
                       bench.cache.last_fill_wait, bound));
      for (int k = 0; k < 4; k++)
        wait_done(stores[k], 3000);
      wait_idle();
      if (bench.cache.invalidate_hits == 0)
        fail("R5: the store stream invalidated none of the lines the cache held");
      pass_case("R5");
    endtask

    task case_r6();
      vbe_lsu_item store;
      logic [46:0] base;
      logic [40:0] line;
      int          fills;
      no_contention(3);
      bench.cache.read_delay_min = 0;
      bench.cache.read_delay_max = 0;
      bench.cache.install_delay_min = 2;
      bench.cache.install_delay_max = 4;
      for (int offset = -3; offset <= 14; offset++)
        for (int lanes = 1; lanes <= 4; lanes += 3) begin
          base = region_base(760) + 47'((offset + 3) * 8 + lanes) * 47'(64 + 1024 * 64);
          line = base[46:6];
          wait_idle();
          tick(4);
          fills = bench.cache.fills_accepted;
          store = make_item(1, base, 32'd8, lanes, 1);
          bench.memory.hold_until = cycle + 60;
          if (offset < 0) begin
            void'(bench.cache.start_fill(line, cycle));
            tick(-offset);
            push(store);
          end
          else begin
            push(store);
            wait_accepted(store);
            tick(offset);
            void'(bench.cache.start_fill(line, cycle));
          end
          wait_done(store);
          while (bench.cache.fills_accepted == fills && !failed)
            tick();
          tick(8);
          if (bench.cache.line_valid(line) && bench.cache.check_coherent(line) != "")
            fail($sformatf("R6: fill offset %0d: %s", offset, bench.cache.check_coherent(line)));
        end
      pass_case("R6");
    endtask

    // protocol counterexamples

    function logic [40:0] line_in_set(int region, int set, int tag);
      logic [46:0] address;
      address = region_base(region) + 47'(set) * 47'd64 + 47'(tag) * 47'h10000;
      return address[46:6];
    endfunction

    function int bank_of(logic [40:0] line);
      logic [1:0] bank;
      bank = line[1:0] ^ line[3:2] ^ line[5:4] ^ line[7:6] ^ line[9:8];
      return int'(bank);
    endfunction

    // the cache reads a line at a fixed time after its fill is accepted and installs it a fixed time later
    function void cache_timing(int read_delay, int install_delay);
      bench.cache.read_delay_min = read_delay;
      bench.cache.read_delay_max = read_delay;
      bench.cache.install_delay_min = install_delay;
      bench.cache.install_delay_max = install_delay;
      bench.cache.evict_on_drop_percent = 100;
    endfunction

    function void write_latency(int latency);
      bench.memory.write_delay_min = latency;
      bench.memory.write_delay_max = latency;
    endfunction

    // an invalidate of the line accepted after the first edge and before the end edge
    function bit invalidated(logic [40:0] line, longint first_edge, longint end_edge);
      return bench.model.last_invalidate.exists(line) && bench.model.last_invalidate[line] > first_edge &&
             bench.model.last_invalidate[line] < end_edge;
    endfunction

    function int reads_of(logic [41:0] sector);
      return bench.sector_reads.exists(sector) ? bench.sector_reads[sector] : 0;
    endfunction

    task wait_fills(int count, int limit = 2000);
      longint start;
      start = cycle;
      while (bench.cache.fills_accepted < count && !failed) begin
        if (cycle - start > limit) begin
          fail($sformatf("a fill waited more than %0d cycles for vc_fill_ready", limit));
          return;
        end
        tick();
      end
    endtask

    task wait_writes(vbe_lsu_item item, int count, int limit = 2000);
      longint start;
      wait_accepted(item, limit);
      start = cycle;
      while (item.instruction != null && item.instruction.writes < count && !failed) begin
        if (cycle - start > limit) begin
          fail($sformatf("%s issued %0d of %0d writes within %0d cycles", item.instruction.describe(),
                         item.instruction.writes, count, limit));
          return;
        end
        tick();
      end
    endtask

    // every message of the cache accepted and every accepted fill installed or dropped
    task wait_cache_settled(int limit = 2000);
      longint start;
      start = cycle;
      while ((bench.cache.messages.size() > 0 || bench.cache.filling.size() > 0) && !failed) begin
        if (cycle - start > limit) begin
          fail($sformatf("the cache still had %0d messages waiting after %0d cycles", bench.cache.messages.size(),
                         limit));
          return;
        end
        tick();
      end
    endtask

    task install_line(logic [40:0] line);
      if (!bench.cache.start_fill(line, cycle))
        fail($sformatf("bench: the cache could not start a fill of line 0x%0h", line));
      wait_cache_settled();
      if (!failed && !bench.cache.line_valid(line))
        fail($sformatf("bench: line 0x%0h was not installed", line));
    endtask

    // A fill of the line is registered and waits for the write of an older store in another set, which memory
    // acknowledges after the given latency. The caller hands its own store to the block while the fill waits.
    task fill_behind_older_store(logic [40:0] line, int latency, output vbe_lsu_item older);
      write_latency(latency);
      issue(1, {line + 41'd517, 6'b0} + 47'h400000, 32'd8, 1, 1, older);
      wait_writes(older, 1);
      write_latency(4);
      if (!bench.cache.start_fill(line, cycle))
        fail($sformatf("bench: the cache could not start a fill of line 0x%0h", line));
      tick(2);
    endtask

    // message model

    task case_fold_after_store_same_line();
      vbe_lsu_item store;
      vbe_lsu_item load_a;
      vbe_lsu_item load_b;
      logic [46:0] base;

      // load A, the store and load B, with A's read answered after the store could have written
      case_r1();

      // The store comes first, so A waits for it, and B folds onto A's entry after the store has completed. Only
      // the order at the LSU and A's read latency are forced, and the merge rules force the fold.
      no_contention(4);
      base = region_base(900) + 47'(17 * 64);
      bench.sector_reads.delete();
      bench.count_sector_reads = 1;
      bench.memory.sector_delay[base[46:5]] = 150;
      issue(1, base + 47'd8, 32'd8, 1, 1, store);
      issue(0, base, 32'd8, 1, 1, load_a);
      issue(0, base + 47'd8, 32'd8, 1, 1, load_b);
      wait_done(load_b, 2000);
      wait_idle();
      bench.count_sector_reads = 0;
      bench.memory.sector_delay.delete();
      if (!failed && load_b.instruction.data[0] !== store.data[0])
        fail("load B after a store to its word did not return the stored value");
      if (!failed && load_a.instruction.first_issue_cycle <= store.instruction.done_cycle)
        fail("load A read the line before the store to another word of it completed");
      if (!failed && reads_of(base[46:5]) != 1)
        fail($sformatf("%0d reads of the sector, so load B did not fold onto load A's open entry",
                       reads_of(base[46:5])));
      pass_case("case_fold_after_store_same_line");
    endtask

    task case_inv_cancels_reading_fill();
      vbe_lsu_item older;
      vbe_lsu_item store;
      vbe_lsu_item load;
      vbe_lsu_item later;
      logic [40:0] line;
      longint      accept;
      int          fills;
      int          cancels;
      int          evicts;

      // fill accepted and line read before the store arrives
      case_r4();

      // The fill is registered before the store is handed over and accepted after it. Memory holds the store's
      // writes until the cache has read the line, and the line installs 300 cycles later, so the invalidate meets
      // the outstanding read. The edge at which the store is handed over is not visible.
      no_contention(4);
      cache_timing(0, 300);
      line = line_in_set(901, 40, 3);
      fills = bench.cache.fills_accepted;
      cancels = bench.cache.cancels;
      fill_behind_older_store(line, 60, older);
      bench.memory.hold_until = cycle + 120;
      issue(1, {line, 6'b0} + 47'd8, 32'd8, 4, 1, store);
      wait_fills(fills + 1);
      accept = bench.cache.last_fill_accept;
      wait_done(store);
      if (!failed && store.instruction.accept_cycle >= accept)
        fail("bench: the store was taken after the fill was accepted");
      if (!failed && store.instruction.first_issue_cycle <= accept)
        fail("bench: the store's first write reached memory before the cache read the line");
      if (!failed && !invalidated(line, accept, store.instruction.done_cycle))
        fail("the store to a line whose fill was accepted completed without invalidating it");
      if (!failed && bench.cache.cancels != cancels + 1)
        fail("the store's invalidate did not meet the fill while the cache was reading the line");

      // the cancelled fill is returned with an evict, after which the copy no longer holds the line
      evicts = bench.cache.evicts_accepted;
      wait_cache_settled(600);
      if (!failed && bench.cache.line_valid(line))
        fail("the cancelled fill left its line valid");
      if (!failed && bench.cache.evicts_accepted != evicts + 1)
        fail("bench: the cache returned no way for the cancelled fill");
      issue(0, {line, 6'b0}, 32'd8, 8, 1, load);
      issue(1, {line, 6'b0} + 47'd48, 32'd8, 1, 1, later);
      wait_done(load);
      wait_done(later);
      if (!failed && load.instruction.data[1] !== store.data[0])
        fail("a load after the store did not return its value");
      if (!failed && invalidated(line, later.instruction.accept_cycle, later.instruction.done_cycle + 1))
        fail("a store after the evict of the cancelled fill still found the line in the shadow tags");
      cache_timing(0, 2);
      pass_case("case_inv_cancels_reading_fill");
    endtask

    task case_inv_before_cache_request();
      vbe_lsu_item older;
      vbe_lsu_item store;
      vbe_lsu_item cached;
      logic [40:0] line;
      longint      start;
      int          fills;
      string       problem;

      // As in the previous case up to the store's completion, with a cache-path load of the line taken behind the
      // store. The cache model applies vc_inv and vc_req in the order of their transfers. The order inside the
      // cache is the cache's own, so the check is on what the block sends and when.
      no_contention(4);
      cache_timing(0, 300);
      line = line_in_set(902, 41, 3);
      fills = bench.cache.fills_accepted;
      fill_behind_older_store(line, 60, older);
      bench.memory.hold_until = cycle + 120;
      issue(1, {line, 6'b0} + 47'd8, 32'd8, 4, 1, store);
      issue(0, {line, 6'b0}, 32'd8, 8, 0, cached);
      wait_fills(fills + 1);
      wait_accepted(cached);
      start = cycle;
      while (cached.instruction != null && !cached.instruction.vc_req_seen && !failed) begin
        if (cycle - start > 2000) begin
          fail("the cache-path load of the line was never sent to the cache");
          break;
        end
        tick();
      end
      if (!failed) begin
        problem = bench.cache.check_coherent(line);
        if (problem != "")
          fail($sformatf("when the cache-path load reached the cache, %s", problem));
        if (!store.instruction.completed || store.instruction.done_cycle >= cached.instruction.vc_req_cycle)
          fail("the cache-path load was sent before the store of its line completed");
        if (!invalidated(line, store.instruction.accept_cycle, cached.instruction.vc_req_cycle))
          fail("the cache-path load was sent before the store's invalidate of its line");
      end
      wait_done(cached);
      wait_cache_settled(600);
      cache_timing(0, 2);
      pass_case("case_inv_before_cache_request");
    endtask

    task case_fill_wait_store_stream();
      vbe_lsu_item older;
      vbe_lsu_item stream [4];
      logic [40:0] line;
      longint      accept;
      int          fills;
      int          outstanding;

      // one-set store stream with a fill of the set
      case_r5();

      // An older store's write is outstanding when the fill is registered, and a stream of stores in other sets
      // starts behind it. Only the older write may hold the fill. The bound is the edge register of mem_rsp plus
      // the two cycles in which a ready fill must be accepted.
      no_contention(4);
      cache_timing(0, 2);
      line = line_in_set(903, 200, 1);
      fills = bench.cache.fills_accepted;
      fill_behind_older_store(line, 40, older);
      write_latency(40);
      for (int k = 0; k < 4; k++) begin
        stream[k] = make_item(1, region_base(904 + k) + 47'(3 * 64), 32'd4096, 64, 0);
        push(stream[k]);
      end
      wait_fills(fills + 1);
      accept = bench.cache.last_fill_accept;
      outstanding = 0;
      for (int k = 0; k < 4; k++)
        if (stream[k].instruction != null)
          outstanding += stream[k].instruction.writes - stream[k].instruction.acks;
      $display("note: the fill was accepted %0d cycles after the older write's acknowledgement, %s %0d",
               accept - older.instruction.last_ack_cycle, "later writes outstanding", outstanding);
      if (!failed && older.instruction.acks == 0)
        fail("the fill was accepted before the store write handed over ahead of it was acknowledged");
      else if (!failed && accept > older.instruction.last_ack_cycle + 3)
        fail($sformatf("the fill was accepted %0d cycles after the last write ahead of it was acknowledged",
                       accept - older.instruction.last_ack_cycle));
      if (!failed && outstanding == 0)
        fail("bench: no write of the later stream was outstanding when the fill was accepted");
      for (int k = 0; k < 4; k++)
        wait_done(stream[k]);
      write_latency(4);
      wait_idle();
      pass_case("case_fill_wait_store_stream");
    endtask

    task case_lookup_held_by_waiting_fill();
      vbe_lsu_item older;
      vbe_lsu_item store;
      logic [40:0] line;
      longint      accept;
      int          fills;

      // The store is handed over while the fill waits, so its lookups must wait and see the new tag. With the
      // writes held, the store's data reaches memory after the cache's read, and without, before it. The lookup
      // itself is not visible, only the invalidate that it must cause.
      no_contention(4);
      cache_timing(0, 2);
      for (int held = 0; held <= 1; held++) begin
        line = line_in_set(905, 60 + held, 2);
        fills = bench.cache.fills_accepted;
        fill_behind_older_store(line, 60, older);
        if (held)
          bench.memory.hold_until = cycle + 120;
        issue(1, {line, 6'b0} + 47'd32, 32'd8, 4, 1, store);
        wait_fills(fills + 1);
        accept = bench.cache.last_fill_accept;
        wait_done(store);
        if (!failed && store.instruction.accept_cycle >= accept)
          fail("bench: the store was taken after the fill was accepted");
        if (!failed && !invalidated(line, accept, store.instruction.done_cycle))
          fail($sformatf("a store handed over while the fill of its line waited completed without invalidating it (%s)",
                         choose(held, "writes after the cache's read", "writes before the cache's read")));
        wait_cache_settled();
        wait_idle();
      end
      pass_case("case_lookup_held_by_waiting_fill");
    endtask

    task case_store_done_after_inv_accept();
      vbe_lsu_item older;
      vbe_lsu_item store;
      logic [40:0] line;
      longint      hold_end;
      int          fills;

      // The cache takes no invalidate for 200 cycles while the store's writes are acknowledged at once, so the
      // store can complete only on the invalidate. First with the fill accepted before the store arrives, then with
      // the fill waiting when the store is handed over. The hold starts after the fill is accepted, since the cache
      // must accept invalidates while a fill waits.
      no_contention(4);
      cache_timing(0, 30);
      for (int waiting = 0; waiting <= 1; waiting++) begin
        line = line_in_set(906, 80 + waiting, 2);
        fills = bench.cache.fills_accepted;
        if (!waiting) begin
          if (!bench.cache.start_fill(line, cycle))
            fail("bench: the cache could not start a fill");
          wait_fills(fills + 1);
          hold_end = cycle + 200;
          bench.cache.inv_hold_until = hold_end;
          issue(1, {line, 6'b0}, 32'd8, 4, 1, store);
        end
        else begin
          fill_behind_older_store(line, 60, older);
          bench.memory.hold_until = cycle + 120;
          issue(1, {line, 6'b0}, 32'd8, 4, 1, store);
          wait_fills(fills + 1);
          hold_end = cycle + 200;
          bench.cache.inv_hold_until = hold_end;
        end
        wait_done(store, 1000);
        if (!failed && store.instruction.last_ack_cycle >= hold_end - 20)
          fail("bench: the store's writes were acknowledged late, so nothing shows that it waited for its invalidate");
        if (!failed && !invalidated(line, store.instruction.accept_cycle, store.instruction.done_cycle))
          fail("the store completed before its invalidate was accepted");
        if (!failed && store.instruction.done_cycle < hold_end)
          fail("the store completed while the cache still held vc_inv_ready low");
        wait_cache_settled();
        wait_idle();
      end
      cache_timing(0, 2);
      pass_case("case_store_done_after_inv_accept");
    endtask

    task case_store_write_during_fill_wait();
      vbe_lsu_item store;
      logic [46:0] base;
      logic [40:0] line;
      int          fills;
      int          element;
      int          written;
      int          acknowledged;
      string       problem;

      // Every element of a 64 KB stride store reads one row, so lookups of the stream are queued when the fill of
      // one of its lines is registered. Which element's lookup is held at that edge is not visible, so the filled
      // line moves over the elements from before the fill's arrival to after its acceptance. Writes issued before
      // the block saw the fill were handed over before it, and the fill must wait for them. No write may wait for a
      // held lookup. A missed tag shows only for the later elements, whose writes land after the cache's read.
      no_contention(4);
      cache_timing(0, 4);
      for (int step = 0; step < 10; step++) begin
        wait_idle();
        tick(4);
        write_latency(30);
        base = region_base(907) + 47'((300 + step * 7) * 64);
        issue(1, base, 32'h10000, 256, 0, store);
        wait_writes(store, 16);
        element = store.instruction.writes + 4 * step;
        line = store.instruction.line(element);
        fills = bench.cache.fills_accepted;
        if (!bench.cache.start_fill(line, cycle))
          fail("bench: the cache could not start a fill");
        tick();
        written = store.instruction.writes;
        acknowledged = store.instruction.acks;
        while (bench.cache.fills_accepted == fills && !failed) begin
          acknowledged = store.instruction.acks;
          tick();
          if (cycle - store.instruction.first_issue_cycle > 1500)
            fail("the fill was never accepted beside the store stream");
        end
        if (!failed && acknowledged < written)
          fail($sformatf("the fill was accepted with %0d of the %0d writes handed over before it acknowledged",
                         acknowledged, written));
        wait_done(store, 2000);
        wait_cache_settled();
        problem = bench.cache.check_coherent(line);
        if (!failed && problem != "")
          fail($sformatf("after the store stream, %s", problem));
      end
      write_latency(4);
      pass_case("case_store_write_during_fill_wait");
    endtask

    task case_store_lookup_before_fill();
      vbe_lsu_item store;
      logic [40:0] line;
      longint      accept;
      int          fills;
      string       problem;

      // Memory takes no request for 80 cycles, and the fill comes 24 cycles after the store was taken, so the
      // store's lookup has read while its writes still wait. The lookup itself is not visible: either the store was
      // handed over before the fill and the fill waits for its writes, or its lookup is held and must invalidate.
      no_contention(4);
      cache_timing(0, 2);
      for (int lanes = 1; lanes <= 4; lanes += 3) begin
        line = line_in_set(908, 60 + lanes, 2);
        wait_idle();
        tick(4);
        issue(1, {line, 6'b0}, 32'd8, lanes, 1, store);
        wait_accepted(store);
        bench.memory.hold_until = cycle + 80;
        tick(24);
        fills = bench.cache.fills_accepted;
        if (!bench.cache.start_fill(line, cycle))
          fail("bench: the cache could not start a fill");
        wait_fills(fills + 1);
        accept = bench.cache.last_fill_accept;
        wait_done(store);
        if (!failed && !invalidated(line, accept, store.instruction.done_cycle) &&
            accept <= store.instruction.last_ack_cycle)
          fail("the fill was accepted before the writes of a store looked up ahead of it were acknowledged");
        if (!failed)
          $display("note: %0d-lane store, fill accepted %0d cycles after the store's last acknowledgement, %s",
                   lanes, accept - store.instruction.last_ack_cycle,
                   choose(invalidated(line, accept, store.instruction.done_cycle), "with an invalidate",
                          "without an invalidate"));
        wait_cache_settled();
        problem = bench.cache.check_coherent(line);
        if (!failed && problem != "")
          fail($sformatf("after the fill installed, %s", problem));
      end
      pass_case("case_store_lookup_before_fill");
    endtask

    task case_evict_then_fill_same_way();
      logic [40:0]      lines [5];
      logic [40:0]      dropped;
      vbe_cache_message evict;
      vbe_cache_message fill;
      vbe_lsu_item      store;
      longint           evict_accept;
      longint           start;
      int               evicts;

      // Four lines fill the four ways of a set and a fifth replaces one of them. The cache presents the new fill of
      // that way only after the block has accepted the evict. A store to all five lines then invalidates exactly
      // the four that the cache holds. The way replaced is the cache model's choice.
      no_contention(4);
      cache_timing(0, 2);
      for (int k = 0; k < 5; k++)
        lines[k] = line_in_set(909, 77, k + 1);
      for (int k = 0; k < 4; k++)
        install_line(lines[k]);
      evicts = bench.cache.evicts_accepted;
      if (!bench.cache.start_fill(lines[4], cycle))
        fail("bench: the cache could not start the replacement");
      evict = null;
      fill = null;
      foreach (bench.cache.messages[k])
        if (bench.cache.messages[k].fill)
          fill = bench.cache.messages[k];
        else
          evict = bench.cache.messages[k];
      if (evict == null || fill == null || evict.way != fill.way) begin
        fail("bench: the replacement did not queue an evict and a fill of one way");
        return;
      end
      dropped = evict.line;
      start = cycle;
      while (bench.cache.evicts_accepted == evicts && !failed) begin
        if (cycle - start > 500)
          fail("the evict of the replaced line was never accepted");
        tick();
      end
      evict_accept = cycle;
      wait_cache_settled();
      if (!failed && fill.presented_cycle <= evict_accept)
        fail("bench: the cache presented the fill of a way before the block accepted its evict");
      issue(1, {lines[0], 6'b0}, 32'h10000, 5, 0, store);
      wait_done(store);
      for (int k = 0; k < 5 && !failed; k++) begin
        if (lines[k] == dropped &&
            invalidated(lines[k], store.instruction.accept_cycle, store.instruction.done_cycle + 1))
          fail($sformatf("the store invalidated line 0x%0h after its evict was accepted", lines[k]));
        if (lines[k] != dropped &&
            !invalidated(lines[k], store.instruction.accept_cycle, store.instruction.done_cycle))
          fail($sformatf("the store did not invalidate line 0x%0h, which the cache holds", lines[k]));
      end
      wait_cache_settled();
      pass_case("case_evict_then_fill_same_way");
    endtask

    task case_store_after_refill_invalidates();
      vbe_lsu_item first;
      vbe_lsu_item between;
      vbe_lsu_item second;
      logic [40:0] line;

      // the line invalidated, evicted, filled again and stored to again
      no_contention(4);
      cache_timing(0, 2);
      line = line_in_set(910, 90, 1);
      install_line(line);
      issue(1, {line, 6'b0}, 32'd8, 1, 1, first);
      wait_done(first);
      wait_cache_settled();
      if (!failed && !invalidated(line, first.instruction.accept_cycle, first.instruction.done_cycle))
        fail("the first store did not invalidate the line");
      issue(1, {line, 6'b0} + 47'd16, 32'd8, 1, 1, between);
      wait_done(between);
      if (!failed && invalidated(line, between.instruction.accept_cycle, between.instruction.done_cycle + 1))
        fail("a store invalidated the line after the cache had evicted it");
      install_line(line);
      issue(1, {line, 6'b0} + 47'd24, 32'd8, 1, 1, second);
      wait_done(second);
      if (!failed && !invalidated(line, second.instruction.accept_cycle, second.instruction.done_cycle))
        fail("the store after the refill of the last invalidated line did not invalidate it");
      wait_cache_settled();
      pass_case("case_store_after_refill_invalidates");
    endtask

    task case_inv_then_evict_same_line();
      vbe_lsu_item first;
      vbe_lsu_item second;
      logic [40:0] line;
      int          evicts;

      // The cache returns the way of an invalidated line with an evict. Once the block has accepted it, a store to
      // the line must not invalidate it again.
      no_contention(4);
      cache_timing(0, 2);
      for (int lanes = 1; lanes <= 4; lanes += 3) begin
        line = line_in_set(911, 95 + lanes, 1);
        install_line(line);
        evicts = bench.cache.evicts_accepted;
        issue(1, {line, 6'b0}, 32'd8, lanes, 1, first);
        wait_done(first);
        wait_cache_settled();
        if (!failed && !invalidated(line, first.instruction.accept_cycle, first.instruction.done_cycle))
          fail("the store did not invalidate the line that the cache holds");
        if (!failed && bench.cache.evicts_accepted != evicts + 1)
          fail("bench: the cache sent no evict for the invalidated line");
        issue(1, {line, 6'b0} + 47'd32, 32'd8, lanes, 1, second);
        wait_done(second);
        if (!failed && invalidated(line, second.instruction.accept_cycle, second.instruction.done_cycle + 1))
          fail("after the evict of an invalidated line, a store still found it in the shadow tags");
      end
      pass_case("case_inv_then_evict_same_line");
    endtask

    task test_protocol_messages();
      bench.cache.evict_on_drop_percent = 100;
      case_fold_after_store_same_line();
      case_inv_cancels_reading_fill();
      case_inv_before_cache_request();
      case_fill_wait_store_stream();
      case_lookup_held_by_waiting_fill();
      case_store_done_after_inv_accept();
      case_store_write_during_fill_wait();
      case_store_lookup_before_fill();
      case_evict_then_fill_same_way();
      case_store_after_refill_invalidates();
      case_inv_then_evict_same_line();
    endtask

    // pipeline model

    task case_fold_at_response_edge();
      vbe_lsu_item first;
      vbe_lsu_item second;
      logic [46:0] base;
      logic [41:0] sector;
      int          folded;
      int          issued;

      // a second load meets the response of a one-element load at every offset and on every lane
      r2_fold_at_free();

      // Load A has sectors (P, P, P, Q), so P's entry holds two waiters and Q's entry none, and load B reads two
      // words of Q. B is taken at a sweep of cycles around the edge that registers Q's response. The compare cycle
      // is not visible, but the read count of Q tells whether B folded onto Q's entry or found it closed.
      no_contention(4);
      folded = 0;
      issued = 0;
      for (int delay = 2; delay <= 6; delay += 4)
        for (int gap = 0; gap <= 12; gap++) begin
          base = region_base(920) + 47'((delay * 16 + gap) * 4096);
          sector = base[46:5];
          wait_idle();
          bench.memory.sector_delay[sector] = 40;
          bench.memory.sector_delay[sector + 42'd1] = delay;
          bench.sector_reads.delete();
          bench.count_sector_reads = 1;
          first = make_item(0, base + 47'd8, 32'd8, 4, 1);
          second = make_item(0, base + 47'd40, 32'd8, 2, 1);
          push(first);
          wait_accepted(first);
          tick(gap);
          push(second);
          wait_done(first, 1000);
          wait_done(second, 1000);
          bench.count_sector_reads = 0;
          case (reads_of(sector + 42'd1))
            1: folded++;
            2: issued++;
            default: fail($sformatf("%0d reads of sector Q for three elements", reads_of(sector + 42'd1)));
          endcase
        end
      bench.memory.sector_delay.delete();
      $display("note: the later load folded onto the closing entry %0d times and read again %0d times", folded,
               issued);
      if (!failed && (folded == 0 || issued == 0))
        fail("bench: the sweep did not cross the edge that registers the response");
      pass_case("case_fold_at_response_edge");
    endtask

    task case_full_table_lower_lane();
      vbe_lsu_item slow;
      vbe_lsu_item waiters;
      vbe_lsu_item beat;
      logic [46:0] base;

      // a hinted unit-stride load while a slow load holds every entry
      r2_full_table();

      // Slow load X takes every entry, the first with sector P. Load A1 adds two waiters to P's entry, and load A2
      // puts its four lanes on P: lane 0 takes the last waiter and lanes 1 to 3 find neither room nor a free entry,
      // so each issues untracked and none may fold onto another. The entry numbers are not visible, but the reads
      // of P show which lanes folded.
      no_contention(4);
      bench.memory.random_latency(300, 300, 100);
      base = region_base(930);
      issue(0, base, 32'd4096, 256, 0, slow);
      wait_accepted(slow);
      for (int k = 0; k < 1000 && slow.instruction != null && slow.instruction.issues < 256; k++)
        tick();
      if (!failed && slow.instruction.issues < 256)
        fail("bench: the slow load did not issue all its reads");
      bench.sector_reads.delete();
      bench.count_sector_reads = 1;
      issue(0, base + 47'd8, 32'd8, 2, 1, waiters);
      issue(0, base, 32'd8, 4, 1, beat);
      wait_done(beat, 3000);
      wait_idle();
      bench.count_sector_reads = 0;
      if (!failed && reads_of(base[46:5]) != 3)
        fail($sformatf("%0d reads of sector P by the full beat, expected 3 from the lanes that found no room",
                       reads_of(base[46:5])));
      pass_case("case_full_table_lower_lane");
    endtask

    task case_four_lanes_one_sector();
      vbe_lsu_item other;
      vbe_lsu_item first;
      vbe_lsu_item second;
      logic [46:0] base;
      int          expected;

      // A beat whose four lanes share sector P, onto an empty table and onto an open entry of P that already holds
      // one to four elements, with other entries held open so that P's entry number changes. Room must count the
      // folds of the same cycle, so the beat reads P once on an empty table and once more otherwise.
      no_contention(4);
      for (int held = 0; held <= 3; held += 3)
        for (int holders = 0; holders <= 4; holders++)
          for (int same_word = 0; same_word <= 1; same_word++) begin
            base = region_base(940) + 47'(((held * 5 + holders) * 2 + same_word) * 4096);
            wait_idle();
            for (int k = 0; k < held; k++)
              bench.memory.sector_delay[base[46:5] + 42'(k * 128 + 64)] = 100;
            if (held > 0)
              issue(0, base + 47'd2048, 32'd4096, held, 1, other);
            bench.sector_reads.delete();
            bench.count_sector_reads = 1;
            bench.memory.sector_delay[base[46:5]] = 100;
            if (holders > 0)
              issue(0, base, 32'd8, holders, 1, first);
            if (same_word)
              issue(0, base + 47'd16, 32'd0, 4, 1, second);
            else
              issue(0, base, 32'd8, 4, 1, second);
            wait_done(second, 1000);
            bench.count_sector_reads = 0;
            expected = holders == 0 ? 1 : 2;
            if (!failed && reads_of(base[46:5]) != expected)
              fail($sformatf("%0d reads of a sector held by %0d elements and met by a beat of four, expected %0d",
                             reads_of(base[46:5]), holders, expected));
          end
      wait_idle();
      bench.memory.sector_delay.delete();
      pass_case("case_four_lanes_one_sector");
    endtask

    task case_waiter_word_select();
      vbe_lsu_item item;
      logic [46:0] base;

      // Waiters on other words than their entry's issuer: onto an older load's entry, onto a lower lane of the same
      // beat, in increasing and decreasing order, and two sectors in one beat. The model checks every element's
      // word, and the read count shows that each sector was read once, so every other element was a waiter.
      no_contention(30);
      base = region_base(945);
      bench.sector_reads.delete();
      bench.count_sector_reads = 1;
      issue(0, base + 47'd16, 32'd8, 1, 1, item);
      issue(0, base + 47'd8, 32'd16, 4, 1, item);
      issue(0, base + 47'd4096, 32'd8, 4, 1, item);
      issue(0, base + 47'd8192 + 47'd24, -32'sd8, 4, 1, item);
      issue(0, base + 47'd12288, 32'd16, 8, 1, item);
      wait_idle();
      bench.count_sector_reads = 0;
      foreach (bench.sector_reads[sector])
        if (!failed && bench.sector_reads[sector] != 1)
          fail($sformatf("sector 0x%0h was read %0d times, so not every element of it waited on one read",
                         {sector, 5'b0}, bench.sector_reads[sector]));
      if (!failed && bench.sector_reads.size() != 8)
        fail($sformatf("bench: %0d sectors read, expected 8", bench.sector_reads.size()));
      pass_case("case_waiter_word_select");
    endtask

    task case_fold_in_response_cycle();
      vbe_lsu_item first;
      vbe_lsu_item second;
      logic [46:0] base;
      logic [41:0] sector;
      int          folded;
      int          issued;

      // Load A has sectors (P, P, Q, Q) and load B (P, P, Q, Q) with other words. B is taken at a sweep of cycles
      // around the arrival of P's response while Q's read stays outstanding. Whether B's P lanes folded onto P's
      // entry shows in the reads of P, and each of Q's must fold.
      no_contention(4);
      folded = 0;
      issued = 0;
      for (int delay = 1; delay <= 5; delay += 4)
        for (int gap = 0; gap <= 12; gap++) begin
          base = region_base(950) + 47'((delay * 16 + gap) * 4096);
          sector = base[46:5];
          wait_idle();
          bench.memory.sector_delay[sector] = delay;
          bench.memory.sector_delay[sector + 42'd1] = 60;
          bench.sector_reads.delete();
          bench.count_sector_reads = 1;
          first = make_item(0, base + 47'd16, 32'd8, 4, 1);
          second = make_item(0, base + 47'd8, 32'd16, 4, 1);
          push(first);
          wait_accepted(first);
          tick(gap);
          push(second);
          wait_done(first, 1000);
          wait_done(second, 1000);
          bench.count_sector_reads = 0;
          case (reads_of(sector))
            1: folded++;
            2: issued++;
            default: fail($sformatf("%0d reads of sector P for four elements", reads_of(sector)));
          endcase
          if (!failed && reads_of(sector + 42'd1) != 1)
            fail($sformatf("%0d reads of sector Q, whose entry was open with room", reads_of(sector + 42'd1)));
        end
      bench.memory.sector_delay.delete();
      $display("note: the later load folded onto the answered entry %0d times and read again %0d times", folded,
               issued);
      if (!failed && (folded == 0 || issued == 0))
        fail("bench: the sweep did not cross the cycle in which the response arrives");
      pass_case("case_fold_in_response_cycle");
    endtask

    // A fill of the line waits for the write of an older store in another set, and a store to the line is taken at
    // a sweep of cycles around the fill's acceptance, each offset with one lane and with four. The edges at which
    // the store's lookup reads and the fill is accepted are not visible. Every store is taken after the fill was
    // registered, so it must invalidate the line, and memory holds its writes until after the cache's read, so a
    // missed tag also leaves a stale line for the scoreboard.
    task fill_edge_sweep(int region, int first, int last);
      vbe_lsu_item older;
      vbe_lsu_item store;
      logic [40:0] line;
      longint      issued;
      longint      accept;
      longint      earliest;
      longint      latest;
      int          fills;
      int          set;
      string       problem;
      earliest = 1000;
      latest = -1000;
      no_contention(4);
      cache_timing(0, 3);
      for (int offset = first; offset <= last; offset++)
        for (int lanes = 1; lanes <= 4; lanes += 3) begin
          set = 16 * (offset - first) + lanes;
          line = line_in_set(region, set, 1);
          wait_idle();
          tick(4);
          write_latency(40);
          issue(1, region_base(region) + 47'(set + 512) * 47'd64, 32'd8, 1, 1, older);
          wait_writes(older, 1);
          issued = older.instruction.first_issue_cycle;
          write_latency(4);
          fills = bench.cache.fills_accepted;
          if (!bench.cache.start_fill(line, cycle))
            fail("bench: the cache could not start a fill");
          bench.memory.hold_until = issued + 60;
          store = make_item(1, {line, 6'b0}, 32'd8, lanes, 1);
          while (cycle < issued + 37 + offset)
            tick();
          push(store);
          wait_fills(fills + 1);
          accept = bench.cache.last_fill_accept;
          wait_done(store);
          if (failed)
            return;
          if (store.instruction.accept_cycle - accept < earliest)
            earliest = store.instruction.accept_cycle - accept;
          if (store.instruction.accept_cycle - accept > latest)
            latest = store.instruction.accept_cycle - accept;
          if (!invalidated(line, store.instruction.accept_cycle, store.instruction.done_cycle))
            fail($sformatf("a store taken %0d cycles from the acceptance of its line's fill did not invalidate it",
                           store.instruction.accept_cycle - accept));
          wait_cache_settled();
          problem = bench.cache.check_coherent(line);
          if (!failed && problem != "")
            fail($sformatf("a store taken %0d cycles from the fill's acceptance: %s",
                           store.instruction.accept_cycle - accept, problem));
        end
      $display("note: stores taken from %0d to %0d cycles after the fill's acceptance", earliest, latest);
    endtask

    task case_fill_vs_lookup_edge();
      // a fill started around a one- or four-lane store of its line
      case_r6();
      fill_edge_sweep(960, -10, 0);
      pass_case("case_fill_vs_lookup_edge");
    endtask

    task case_lookup_after_fill_accept();
      fill_edge_sweep(962, -2, 6);
      pass_case("case_lookup_after_fill_accept");
    endtask

    // fills and evicts accepted until the cache has none left, with their edges
    task watch_changes(int limit = 1000);
      int          fills;
      int          evicts;
      logic [40:0] fill_line;
      logic [40:0] evict_line;
      longint      start;
      change_cycle.delete();
      change_line.delete();
      change_fill.delete();
      start = cycle;
      while (bench.cache.messages.size() > 0 && !failed) begin
        fills = bench.cache.fills_accepted;
        evicts = bench.cache.evicts_accepted;
        if (bench.cache.fill_out != null)
          fill_line = bench.cache.fill_out.line;
        if (bench.cache.evict_out != null)
          evict_line = bench.cache.evict_out.line;
        tick();
        if (bench.cache.fills_accepted != fills) begin
          change_cycle.push_back(cycle);
          change_line.push_back(fill_line);
          change_fill.push_back(1);
        end
        if (bench.cache.evicts_accepted != evicts) begin
          change_cycle.push_back(cycle);
          change_line.push_back(evict_line);
          change_fill.push_back(0);
        end
        if (cycle - start > limit)
          fail("the cache's fills and evicts were not all accepted");
      end
      for (int i = 0; i < change_cycle.size(); i++)
        for (int j = i + 1; j < change_cycle.size(); j++)
          if (!failed && bank_of(change_line[i]) == bank_of(change_line[j]) && change_cycle[j] - change_cycle[i] < 3)
            fail($sformatf("tag bank %0d accepted a %s at edge %0d and a %s at edge %0d", bank_of(change_line[i]),
                           choose(change_fill[i], "fill", "evict"), change_cycle[i],
                           choose(change_fill[j], "fill", "evict"), change_cycle[j]));
    endtask

    task case_fill_fill_same_row();
      logic [40:0] held [$];
      logic [40:0] gone [$];
      logic [40:0] line;
      vbe_lsu_item stores [$];
      vbe_lsu_item store;
      bit          fill_first;

      // The cache presents the next message of a set in the cycle after the block accepts the one before, so the
      // second fill of a row is registered at the edge after the first is accepted. The bank must accept neither it
      // nor any other change of the bank in the two edges that follow. Stores to every line then find exactly the
      // lines that the cache holds.
      no_contention(4);
      cache_timing(0, 2);

      // two fills, then three, of one row
      for (int k = 0; k < 2; k++)
        held.push_back(line_in_set(970, 12, k + 1));
      for (int k = 0; k < 3; k++)
        held.push_back(line_in_set(970, 13, k + 1));
      foreach (held[k])
        void'(bench.cache.start_fill(held[k], cycle));
      watch_changes();
      wait_cache_settled();

      // a fill and then an evict of one row
      line = line_in_set(970, 14, 1);
      install_line(line);
      held.push_back(line_in_set(970, 14, 2));
      void'(bench.cache.start_fill(held[held.size() - 1], cycle));
      bench.cache.drop(bench.cache.lines[line], cycle);
      gone.push_back(line);
      watch_changes();
      wait_cache_settled();

      // an evict and a fill of two rows of one bank, presented together
      line = line_in_set(970, 4, 1);
      install_line(line);
      if (bank_of(line) != bank_of(line_in_set(970, 1, 1)))
        fail("bench: sets 4 and 1 are in different banks");
      bench.cache.drop(bench.cache.lines[line], cycle);
      gone.push_back(line);
      held.push_back(line_in_set(970, 1, 1));
      void'(bench.cache.start_fill(held[held.size() - 1], cycle));
      tick();
      if (!failed && (bench.cache.fill_out == null || bench.cache.evict_out == null))
        fail("bench: the evict and the fill of one bank were not presented together");
      watch_changes();
      fill_first = change_cycle.size() == 2 && change_fill[0] && !change_fill[1];
      if (!failed && !fill_first)
        fail("with a fill and an evict of one bank both waiting, the evict was accepted first");
      wait_cache_settled();

      // every line the cache holds is invalidated, and none that it evicted
      foreach (held[k]) begin
        issue(1, {held[k], 6'b0}, 32'd8, 1, 1, store);
        stores.push_back(store);
      end
      foreach (gone[k]) begin
        issue(1, {gone[k], 6'b0} + 47'd8, 32'd8, 1, 1, store);
        stores.push_back(store);
      end
      foreach (stores[k])
        wait_done(stores[k]);
      foreach (held[k])
        if (!failed && !invalidated(held[k], stores[k].instruction.accept_cycle, stores[k].instruction.done_cycle))
          fail($sformatf("the store to line 0x%0h, which the cache holds, did not invalidate it", held[k]));
      foreach (gone[k])
        if (!failed && invalidated(gone[k], stores[held.size() + k].instruction.accept_cycle,
                                   stores[held.size() + k].instruction.done_cycle + 1))
          fail($sformatf("the store to line 0x%0h invalidated it after its evict was accepted", gone[k]));
      wait_cache_settled();
      pass_case("case_fill_fill_same_row");
    endtask

    // a step in lines for a four-lane store whose lane j is the line, with no lower lane in the line's bank and no
    // other lane on a line in the list
    function int lane_step(logic [40:0] line, int lane, logic [40:0] held [$]);
      logic [40:0] other;
      bit          good;
      for (int m = 1; m < 200; m++) begin
        good = 1;
        for (int i = 0; i < 4; i++) begin
          if (i == lane)
            continue;
          other = line + 41'((i - lane) * m);
          if (i < lane && bank_of(other) == bank_of(line))
            good = 0;
          foreach (held[k])
            if (held[k] == other)
              good = 0;
        end
        if (good)
          return m;
      end
      return 0;
    endfunction

    task case_lookup_lane_bank_row();
      logic [40:0] held [$];
      logic [40:0] line;
      vbe_lsu_item stores [$];
      vbe_lsu_item store;
      int          rows [2];
      int          row;
      int          set;
      int          step;

      // Every bank is read for every lane of a beat as the lowest lane waiting for it, at rows 0 and 255, so that
      // each bit of the row a lane offers is seen at 0 and at 1. Each store hits one held line. Four rounds start
      // behind zero to three other stores, so that the stores take different places in the lookup buffer.
      no_contention(4);
      cache_timing(0, 2);
      rows = '{0, 255};
      for (int round = 0; round < 4 && !failed; round++) begin
        held.delete();
        stores.delete();
        for (int b = 0; b < 4; b++)
          foreach (rows[r])
            for (int j = 0; j < 4; j++) begin
              row = rows[r];
              set = 4 * row + int'(2'(b) ^ 2'(row) ^ 2'(row >> 2) ^ 2'(row >> 4) ^ 2'(row >> 6));
              held.push_back(line_in_set(980 + round, set, j + 1));
            end
        foreach (held[k])
          install_line(held[k]);
        for (int k = 0; k < round; k++)
          issue(1, region_base(990 + round) + 47'(k * 4096), 32'd8, 4, 1, store);
        foreach (held[k]) begin
          line = held[k];
          step = lane_step(line, k % 4, held);
          if (step == 0) begin
            fail("bench: no stride keeps the lower lanes out of the line's bank");
            return;
          end
          store = make_item(1, {line - 41'(k % 4 * step), 6'b0} + 47'(8 * (k % 8)), 32'(step * 64), 4, 1);
          push(store);
          stores.push_back(store);
        end
        foreach (stores[k])
          wait_done(stores[k]);
        foreach (held[k])
          if (!failed && !invalidated(held[k], stores[k].instruction.accept_cycle, stores[k].instruction.done_cycle))
            fail($sformatf("a store whose lane %0d hit line 0x%0h in bank %0d did not invalidate it", k % 4, held[k],
                           bank_of(held[k])));
        wait_cache_settled();
        wait_idle();
      end
      pass_case("case_lookup_lane_bank_row");
    endtask

    task test_protocol_pipeline();
      bench.cache.evict_on_drop_percent = 100;
      case_fold_at_response_edge();
      case_full_table_lower_lane();
      case_four_lanes_one_sector();
      case_waiter_word_select();
      case_fold_in_response_cycle();
      case_fill_vs_lookup_edge();
      case_lookup_after_fill_accept();
      case_fill_fill_same_row();
      case_lookup_lane_bank_row();
    endtask

    // ordering

    task test_ordering();
      vbe_lsu_item first;
      vbe_lsu_item second;
      vbe_lsu_item items [$];
      logic [46:0] base;

      // loads never wait for loads, even on one line
      no_contention(4);
      base = region_base(800);
      bench.memory.sector_delay[base[46:5]] = 300;
      issue(0, base, 32'd8, 1, 1, first);
      issue(0, base + 47'd32, 32'd8, 2, 1, second);
      wait_done(first, 1000);
      wait_done(second, 1000);
      if (!failed && second.instruction.first_issue_cycle >= first.instruction.done_cycle)
        fail("a load waited for an earlier load of the same line");
      pass_case("loads_pass_loads");

      // a store waits for a load of another word of its line, and a load for that store
      bench.memory.sector_delay[(base + 47'd4096) >> 5] = 200;
      issue(0, base + 47'd4096, 32'd8, 1, 1, first);
      issue(1, base + 47'd4096 + 47'd56, 32'd8, 1, 1, second);
      items.push_back(second);
      issue(0, base + 47'd4096 + 47'd48, 32'd8, 2, 1, second);
      wait_done(second, 2000);
      wait_idle();
      if (!failed && second.instruction.data[1] !== items[0].data[0])
        fail("the load after a store to its line did not return the stored value");
      pass_case("line_ordering");

      // cache-path and bypassed accesses to one line
      issue(1, base + 47'd8192, 32'd8, 8, 0, first);
      issue(0, base + 47'd8192, 32'd8, 8, 1, second);
      wait_done(second);
      if (!failed && second.instruction.data[3] !== first.data[3])
        fail("a bypassed load after a cache-path store of its line missed the stored value");
      issue(1, base + 47'd12288, 32'd8, 8, 1, first);
      issue(0, base + 47'd12288, 32'd16, 4, 0, second);
      wait_done(second);
      if (!failed && second.instruction.vc_req_cycle <= first.instruction.done_cycle)
        fail("a cache-path load was sent to the cache before the bypassed store of its line completed");
      pass_case("cache_and_bypass_ordering");

      // an instruction next to a slow one, with no line in common, does not wait for it
      wait_idle();
      for (int k = 0; k < 12; k++) begin
        base = region_base(860 + k) + 47'(rng.range(0, 255) * 4096 + rng.range(0, 7) * 8);
        bench.memory.sector_delay[base[46:5]] = 200;
        if (k % 3 == 0)
          issue(0, base, 32'd8, 1, 1, first);
        else if (k % 3 == 1)
          issue(0, base, 32'd4096 * 32'(k), 3, 1, first);
        else
          issue(0, base, -32'sd64, 2, 1, first);
        wait_accepted(first);
        if (k % 2 == 0)
          issue(1, {first.instruction.line_high + 41'd1, 6'b0}, 32'd8, 4, 1, second);
        else
          issue(1, {first.instruction.line_low - 41'd1, 6'b0} + 47'd56, -32'sd8, 4, 1, second);
        wait_done(first, 1000);
        wait_done(second, 1000);
        if (!failed && second.instruction.first_issue_cycle >= first.instruction.done_cycle)
          fail($sformatf("%s waited for %s, which shares no line with it", second.instruction.describe(),
                         first.instruction.describe()));
      end
      bench.memory.sector_delay.delete();
      pass_case("no_false_wait");

      // strides at the limits of the field, and ranges that wrap at 2^47
      wait_idle();
      bench.memory.random_latency(20, 80, 100);
      issue(0, region_base(810), 32'h80000000, 3, 0, first);
      issue(1, region_base(810) + 47'h4000000, 32'h80000000, 5, 0, second);
      issue(0, region_base(812), 32'h7ffffff8, 4, 0, first);
      issue(1, region_base(812) + 47'd64, -32'sd8, 16, 1, second);
      issue(1, 47'h7fffffffffc0, 32'd64, 6, 0, first);
      issue(0, 47'h40, 32'd8, 8, 1, second);
      issue(0, 47'h7ffffffffff8, 32'd8, 4, 1, first);
      issue(1, 47'h7ffffffff000, -32'sd4096, 3, 1, second);
      wait_idle();
      pass_case("extreme_strides");

      // ten slow stores for eight tracking entries, six slow loads for four reorder slots
      no_contention(4);
      bench.memory.random_latency(250, 250, 100);
      bench.model.peak_active = 0;
      for (int k = 0; k < 10; k++)
        issue(1, region_base(820 + k), 32'd4096, 4, 0, first);
      wait_idle();
      if (bench.model.peak_active != 8)
        fail($sformatf("ten slow stores had at most %0d acting at once, not the eight tracking entries",
                       bench.model.peak_active));
      bench.memory.random_latency(150, 150, 100);
      bench.model.peak_loads = 0;
      for (int k = 0; k < 6; k++)
        issue(0, region_base(840 + k), 32'd4096, 16, 0, first);
      wait_idle();
      if (bench.model.peak_loads != 4)
        fail($sformatf("six slow loads held at most %0d reorder slots at once, not four", bench.model.peak_loads));

      // eight stores, the first bypassed and the others on the cache path, taken while their data is held back
      no_contention(4);
      items.delete();
      bench.lsu.beat_gap = 200;
      for (int k = 0; k < 8; k++) begin
        issue(1, region_base(850 + k), 32'd8, 4, k == 0, first);
        items.push_back(first);
      end
      for (int k = 0; k < 200 && items[7].instruction == null; k++)
        tick();
      if (!failed && (items[7].instruction == null || bench.lsu.beats.size() != 8))
        fail("eight stores whose data had not arrived were not all taken");
      foreach (items[k])
        wait_done(items[k], 1000);
      pass_case("tracker_and_slots");
      bench.memory.sector_delay.delete();
    endtask

    // second design review cases

    // A bypassed store's write to A is held at memory across a core reset alone. The cache offers a fill of A's line
    // in the first cycle after the reset, and a cache-path load of A and a store that writes A on another channel
    // wait at the LSU. The old write lands 400 cycles after the reset ends, well after the clear walk.
    task case_reset_writes_in_flight();
      vbe_lsu_item old_store;
      vbe_lsu_item cached;
      vbe_lsu_item newer;
      vbe_lsu_item load;
      logic [46:0] address;
      longint      asserted;
      longint      left;
      longint      landed;
      string       problem;

      no_contention(4);
      address = region_base(1000) + 47'(77 * 64 + 16);
      bench.memory.hold_word(address[46:3]);
      issue(1, address, 32'd8, 1, 1, old_store);
      wait_writes(old_store, 1);
      tick(4);

      cached = make_item(0, {address[46:6], 6'b0}, 32'd8, 8, 0);
      push(cached, 1);
      newer = make_item(1, address - 47'd8, 32'd8, 2, 1);
      push(newer, 1);
      bench.first_fill_after_reset = 1;
      bench.first_fill_line = address[46:6];
      asserted = cycle;
      assert_core_reset();
      tick(6);
      release_core_reset();
      wait_core_left(asserted);
      left = bench.core.leave_cycle;
      bench.first_fill_after_reset = 0;
      while (cycle < left + 400)
        tick();
      bench.memory.release_word(address[46:3], cycle + 1);
      while (bench.memory.stale_writes > 0 && !failed)
        tick();
      landed = bench.last_stale_write_cycle;

      wait_done(cached);
      wait_done(newer);
      issue(0, address, 32'd8, 1, 1, load);
      wait_done(load);
      wait_cache_settled();
      if (failed)
        return;
      if (bench.cache.last_fill_accept <= landed)
        fail($sformatf("the fill offered after the core reset was accepted at edge %0d, %s %0d",
                       bench.cache.last_fill_accept, "before the write from before the reset was acknowledged at edge",
                       landed));
      if (cached.instruction.accept_cycle <= landed || newer.instruction.accept_cycle <= landed)
        fail("an instruction was taken before the write from before the core reset was acknowledged");
      if (bench.image.read(address[46:3]) !== newer.data[1])
        fail($sformatf("memory holds 0x%0h at 0x%0h, the old store's data, not the new store's 0x%0h",
                       bench.image.read(address[46:3]), address, newer.data[1]));
      if (load.instruction.data[0] !== newer.data[1])
        fail("the load after both stores did not return the new store's data");
      problem = bench.cache.check_coherent(address[46:6]);
      if (problem != "")
        fail($sformatf("after the old write landed, %s", problem));
      pass_case("reset_writes_in_flight");
    endtask

    // A cache-path store of X, then a hinted load and a hinted store of X. The cache writes memory 20 cycles after
    // its line, so a vc_done sent before that would let the load read the old value and let the old write land last.
    task case_cache_store_done();
      vbe_lsu_item cached;
      vbe_lsu_item load;
      vbe_lsu_item store;
      logic [46:0] address;
      no_contention(4);
      bench.cache.through_delay_min = 20;
      bench.cache.through_delay_max = 20;
      for (int held = 0; held <= 1; held++) begin
        address = region_base(1010) + 47'(held * 4096 + 24);
        if (held)
          install_line(address[46:6]);
        cached = make_item(1, address, 32'd8, 1, 0);
        cached.data[0] = 64'd2;
        push(cached);
        load = make_item(0, address, 32'd8, 1, 1);
        push(load);
        store = make_item(1, address, 32'd8, 1, 1);
        store.data[0] = 64'd3;
        push(store);
        wait_done(load);
        wait_done(store);
        wait_idle();
        wait_cache_settled();
        if (!failed && !cached.instruction.vc_req_seen)
          fail("bench: the store of 2 did not take the cache path");
        if (!failed && load.instruction.data[0] !== 64'd2)
          fail($sformatf("the hinted load after the cache-path store of 2 returned %0d", load.instruction.data[0]));
        if (!failed && bench.image.read(address[46:3]) !== 64'd3)
          fail($sformatf("memory ends at %0d after the stores of 2 and 3", bench.image.read(address[46:3])));
      end
      bench.cache.through_delay_min = 1;
      bench.cache.through_delay_max = 10;
      pass_case("cache_store_done");
    endtask

    // Line A in set 5 way 2 is replaced by B. The fill of B is offered 0 to 4 cycles after the evict of A is
    // accepted, alone and beside a store stream whose lookups read set 5's row or other rows of its bank. A store
    // to B must then invalidate B and a store to A must not invalidate A.
    task case_fill_after_evict();
      vbe_lsu_item      stream;
      vbe_lsu_item      to_a;
      vbe_lsu_item      to_b;
      vbe_cache_message evict;
      vbe_cache_message fill;
      logic [40:0]      a;
      logic [40:0]      b;
      logic [46:0]      stream_base;
      longint           evict_accept;
      longint           start;
      int               evicts;
      int               tag;

      no_contention(4);
      cache_timing(0, 2);
      tag = 1;
      for (int gap = 0; gap <= 4; gap++)
        for (int lookups = 0; lookups <= 2; lookups++) begin
          a = line_in_set(1020, 5, tag);
          b = line_in_set(1020, 5, tag + 1);
          tag += 2;
          install_line_in_way(a, 2);
          bench.cache.message_gap_min = gap;
          bench.cache.message_gap_max = gap;

          // lookups of the same bank while the evict and the fill are accepted
          if (lookups == 1)
            stream_base = {line_in_set(1020, 5, 200 + tag), 6'b0};
          else
            stream_base = {line_in_set(1020, 0, 200 + tag), 6'b0};
          if (lookups > 0) begin
            stream = make_item(1, stream_base, lookups == 1 ? 32'h10000 : 32'd320, 64, 0);
            push(stream);
            wait_writes(stream, 8);
          end

          evicts = bench.cache.evicts_accepted;
          if (!bench.cache.start_fill(b, cycle, 2)) begin
            fail("bench: the cache could not replace way 2");
            return;
          end
          evict = null;
          fill = null;
          foreach (bench.cache.messages[k])
            if (bench.cache.messages[k].line == b)
              fill = bench.cache.messages[k];
            else if (bench.cache.messages[k].line == a)
              evict = bench.cache.messages[k];
          if (fill == null || evict == null || fill.after != evict) begin
            fail("bench: the replacement did not queue the fill of way 2 behind the evict of its line");
            return;
          end
          start = cycle;
          while (bench.cache.evicts_accepted == evicts && !failed) begin
            if (cycle - start > 500)
              fail("the evict of line A was never accepted");
            tick();
          end
          evict_accept = cycle;
          wait_cache_settled();
          if (!failed && fill.presented_cycle != evict_accept + 1 + gap)
            fail($sformatf("bench: the fill was offered %0d cycles after the evict was accepted, not %0d",
                           fill.presented_cycle - evict_accept - 1, gap));
          bench.cache.message_gap_min = 0;
          bench.cache.message_gap_max = 0;
          if (lookups > 0)
            wait_done(stream);

          issue(1, {b, 6'b0} + 47'd8, 32'd8, 1, 1, to_b);
          wait_done(to_b);
          issue(1, {a, 6'b0} + 47'd16, 32'd8, 1, 1, to_a);
          wait_done(to_a);
          if (!failed && !invalidated(b, to_b.instruction.accept_cycle, to_b.instruction.done_cycle))
            fail($sformatf("a store to line B in set 5 way 2 did not invalidate it (fill %0d cycles after the evict, %s)",
                           gap, choose(lookups == 0, "no lookups", choose(lookups == 1, "lookups of the row",
                                                                            "lookups of the bank"))));
          if (!failed && invalidated(a, to_a.instruction.accept_cycle, to_a.instruction.done_cycle + 1))
            fail($sformatf("a store to line A invalidated it after its evict was accepted (fill %0d cycles later)",
                           gap));
          wait_cache_settled();
          wait_idle();
        end
      pass_case("fill_after_evict");
    endtask

    task install_line_in_way(logic [40:0] line, int way);
      if (!bench.cache.start_fill(line, cycle, way))
        fail($sformatf("bench: the cache could not start a fill of line 0x%0h into way %0d", line, way));
      wait_cache_settled();
      if (!failed && !bench.cache.line_valid(line))
        fail($sformatf("bench: line 0x%0h was not installed", line));
    endtask

    // A load per reorder slot is outstanding at a held memory word when rst_n and cfg_rst_n are asserted together,
    // the register reset inside the core reset, without power-on. Four new loads then take every slot and their
    // reads wait 150 cycles, while the old reads are answered just after the new ones are issued. Four rounds run,
    // so the generation before the resets takes every value.
    task case_both_resets_stale_load();
      vbe_lsu_item old_loads [4];
      vbe_lsu_item new_loads [4];
      logic [46:0] old_base;
      logic [46:0] new_base;
      longint      asserted;
      longint      issued;
      int          stale;

      for (int round = 0; round < 4 && !failed; round++) begin
        no_contention(4);
        old_base = region_base(1030) + 47'(round * 65536);
        new_base = region_base(1031) + 47'(round * 65536);
        for (int k = 0; k < 4; k++) begin
          bench.memory.hold_word((old_base + 47'(k * 4096)) >> 3);
          old_loads[k] = make_item(0, old_base + 47'(k * 4096), 32'd4096, 1, 0);
          push(old_loads[k]);
        end
        for (int k = 0; k < 4; k++)
          wait_accepted(old_loads[k]);
        while (bench.memory.outstanding() < 4 && !failed)
          tick();
        for (int k = 0; k < 4; k++) begin
          new_loads[k] = make_item(0, new_base + 47'(k * 4096), 32'd4096, 1, 0);
          push(new_loads[k], 1);
          bench.memory.sector_delay[(new_base + 47'(k * 4096)) >> 5] = 150;
        end

        asserted = cycle;
        assert_core_reset();
        tick(3);
        assert_config_reset();
        tick(8);
        release_config_reset();
        tick(6);
        release_core_reset();
        wait_core_left(asserted);

        for (int k = 0; k < 4; k++)
          wait_accepted(new_loads[k]);
        while (!failed && (new_loads[3].instruction == null || new_loads[3].instruction.issues == 0))
          tick();
        issued = cycle;
        stale = bench.memory.stale_delivered;
        for (int k = 0; k < 4; k++)
          bench.memory.release_word((old_base + 47'(k * 4096)) >> 3, cycle + 2 + k);
        for (int k = 0; k < 4; k++)
          wait_done(new_loads[k], 1000);
        if (!failed && bench.memory.stale_delivered - stale != 4)
          fail($sformatf("bench: %0d of the four old reads were answered while the new loads waited",
                         bench.memory.stale_delivered - stale));
        if (!failed && new_loads[0].instruction.last_row_cycle < issued + 140)
          fail("bench: a new load completed before its own read was answered");
        bench.memory.sector_delay.delete();
        wait_idle();
      end
      pass_case("both_resets_stale_load");
    endtask

    // Bypassed stores with stride 0 and lengths 1, 4 and 256. Memory answers the channels in reverse order, first
    // with equal latencies and then with a random latency for each channel, so that four writes of one word would
    // leave another element than the last in memory.
    task case_stride_zero_store();
      int          lengths [3];
      vbe_lsu_item store;
      vbe_lsu_item load;
      logic [46:0] address;
      lengths = '{1, 4, 256};
      no_contention(4);
      bench.memory.reverse_channels = 1;
      for (int k = 0; k < 3; k++)
        for (int spread = 0; spread <= 1; spread++) begin
          for (int j = 0; j < 4; j++)
            bench.memory.channel_delay[j] = spread ? rng.range(0, 12) : 0;
          address = region_base(1040 + k) + 47'(spread * 4096 + 40);
          issue(1, address, 32'd0, lengths[k], 1, store);
          wait_done(store);
          issue(0, address, 32'd8, 1, 1, load);
          wait_done(load);
          if (!failed && bench.image.read(address[46:3]) !== store.data[lengths[k] - 1])
            fail($sformatf("after a stride-0 store of %0d elements memory holds 0x%0h, not the last element 0x%0h",
                           lengths[k], bench.image.read(address[46:3]), store.data[lengths[k] - 1]));
        end

      // a stride-0 store to a line that the cache holds invalidates it
      address = region_base(1043) + 47'd8;
      install_line(address[46:6]);
      issue(1, address, 32'd0, 4, 1, store);
      wait_done(store);
      if (!failed && !invalidated(address[46:6], store.instruction.accept_cycle, store.instruction.done_cycle))
        fail("a stride-0 store did not invalidate the line that the cache holds");
      wait_cache_settled();
      bench.memory.reverse_channels = 0;
      for (int j = 0; j < 4; j++)
        bench.memory.channel_delay[j] = 0;
      pass_case("stride_zero_store");
    endtask

    // +case=NAME runs one case alone
    task test_review_c();
      string only;
      only = "";
      void'($value$plusargs("case=%s", only));
      bench.cache.evict_on_drop_percent = 100;
      if (only == "" || only == "reset_writes_in_flight")
        case_reset_writes_in_flight();
      if (only == "" || only == "cache_store_done")
        case_cache_store_done();
      if (only == "" || only == "fill_after_evict")
        case_fill_after_evict();
      if (only == "" || only == "both_resets_stale_load")
        case_both_resets_stale_load();
      if (only == "" || only == "stride_zero_store")
        case_stride_zero_store();
    endtask

    task finish_run();
      wait_idle();
      while (bench.memory.stale_outstanding > 0 && !failed)
        tick();
      tick(20);
      if (!failed)
        $display("note: %0d cycles, %0d instructions completed, %0d rows, %0d memory requests", cycle,
                 bench.completions, bench.rows, bench.memory.requests);
      if (!failed)
        $display("BENCH PASS");
      $finish;
    endtask

    task run();
      // power-on with both resets, por_n released before, with or after them, judging nothing before they have acted
      void'($value$plusargs("cache_fault=%s", bench.cache.fault));
      tick(12);
      case (rng.range(0, 2))
        0: begin
          power_on_n = 1;
          tick(3);
          core_reset_n = 1;
          config_reset_n = 1;
        end
        1: begin
          core_reset_n = 1;
          config_reset_n = 1;
          tick(3);
          power_on_n = 1;
        end
        default: begin
          power_on_n = 1;
          core_reset_n = 1;
          config_reset_n = 1;
        end
      endcase
      while (bench.core.leave_cycle < 0)
        tick();
      tick(4);
      armed = 1;

      case (test_name)
        "workload": test_workload();
        "mix": test_mix();
        "backpressure": test_backpressure();
        "coherence": test_coherence();
        "resets": test_resets();
        "registers": test_registers();
        "ordering": test_ordering();
        "review_a": begin
          case_r1();
          case_r2();
          case_r10();
        end
        "review_b": begin
          case_r3();
          case_r4();
          case_r5();
          case_r6();
        end
        "protocol_messages": test_protocol_messages();
        "protocol_pipeline": test_protocol_pipeline();
        "review_c": test_review_c();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage
