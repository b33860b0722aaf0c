module vbe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vbe_model_pkg::*;
  import vbe_tb_pkg::*;
  import vbe_memory_pkg::*;
  import vbe_cache_pkg::*;
  import vbe_lsu_pkg::*;
  import vbe_axi_pkg::*;
  import vbe_scoreboard_pkg::*;
  import vbe_tests_pkg::*;

  localparam int WATCHDOG_CYCLES = 6000;

  real           period_ns;
  longint        maximum_cycles;
  logic [63:0]   seed;

  logic          clk;
  logic          rst_n;
  logic          por_n;
  logic          cfg_rst_n;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  logic          lsu_req_valid;
  logic          lsu_req_ready;
  logic          lsu_req_store;
  logic [46:0]   lsu_req_base;
  logic [31:0]   lsu_req_stride;
  logic [8:0]    lsu_req_length;
  logic          lsu_req_hint;
  logic [5:0]    lsu_req_tag;
  logic          lsu_wdata_valid;
  logic          lsu_wdata_ready;
  logic [255:0]  lsu_wdata_data;
  logic          lsu_done_valid;
  logic [5:0]    lsu_done_tag;
  logic          rf_wr_valid;
  logic [5:0]    rf_wr_tag;
  logic [4:0]    rf_wr_row;
  logic [7:0]    rf_wr_mask;
  logic [511:0]  rf_wr_data;

  logic [3:0]    mem_req_valid;
  logic [3:0]    mem_req_ready;
  logic [175:0]  mem_req_addr;
  logic [3:0]    mem_req_write;
  logic [255:0]  mem_req_wdata;
  logic [71:0]   mem_req_id;
  logic [3:0]    mem_rsp_valid;
  logic [3:0]    mem_rsp_ready;
  logic [3:0]    mem_rsp_write;
  logic [71:0]   mem_rsp_id;
  logic [1023:0] mem_rsp_data;

  logic          vc_req_valid;
  logic          vc_req_ready;
  logic          vc_req_store;
  logic [46:0]   vc_req_base;
  logic [31:0]   vc_req_stride;
  logic [8:0]    vc_req_length;
  logic [5:0]    vc_req_tag;
  logic [2:0]    vc_req_id;
  logic          vc_wdata_valid;
  logic          vc_wdata_ready;
  logic [255:0]  vc_wdata_data;
  logic          vc_done_valid;
  logic [2:0]    vc_done_id;
  logic          vc_fill_valid;
  logic          vc_fill_ready;
  logic [40:0]   vc_fill_line;
  logic [1:0]    vc_fill_way;
  logic          vc_evict_valid;
  logic          vc_evict_ready;
  logic [40:0]   vc_evict_line;
  logic [1:0]    vc_evict_way;
  logic          vc_inv_valid;
  logic          vc_inv_ready;
  logic [40:0]   vc_inv_line;

  logic          cfg_awvalid;
  logic          cfg_awready;
  logic [11:0]   cfg_awaddr;
  logic [2:0]    cfg_awprot;
  logic          cfg_wvalid;
  logic          cfg_wready;
  logic [31:0]   cfg_wdata;
  logic [3:0]    cfg_wstrb;
  logic          cfg_bvalid;
  logic          cfg_bready;
  logic [1:0]    cfg_bresp;
  logic          cfg_arvalid;
  logic          cfg_arready;
  logic [11:0]   cfg_araddr;
  logic [2:0]    cfg_arprot;
  logic          cfg_rvalid;
  logic          cfg_rready;
  logic [31:0]   cfg_rdata;
  logic [1:0]    cfg_rresp;
  logic          cfg_phase;

  vbe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .por_n          (por_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lsu_req_valid  (lsu_req_valid),
    .lsu_req_ready  (lsu_req_ready),
    .lsu_req_store  (lsu_req_store),
    .lsu_req_base   (lsu_req_base),
    .lsu_req_stride (lsu_req_stride),
    .lsu_req_length (lsu_req_length),
    .lsu_req_hint   (lsu_req_hint),
    .lsu_req_tag    (lsu_req_tag),
    .lsu_wdata_valid(lsu_wdata_valid),
    .lsu_wdata_ready(lsu_wdata_ready),
    .lsu_wdata_data (lsu_wdata_data),
    .lsu_done_valid (lsu_done_valid),
    .lsu_done_tag   (lsu_done_tag),
    .rf_wr_valid    (rf_wr_valid),
    .rf_wr_tag      (rf_wr_tag),
    .rf_wr_row      (rf_wr_row),
    .rf_wr_mask     (rf_wr_mask),
    .rf_wr_data     (rf_wr_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_write  (mem_req_write),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_id     (mem_req_id),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_write  (mem_rsp_write),
    .mem_rsp_id     (mem_rsp_id),
    .mem_rsp_data   (mem_rsp_data),
    .vc_req_valid   (vc_req_valid),
    .vc_req_ready   (vc_req_ready),
    .vc_req_store   (vc_req_store),
    .vc_req_base    (vc_req_base),
    .vc_req_stride  (vc_req_stride),
    .vc_req_length  (vc_req_length),
    .vc_req_tag     (vc_req_tag),
    .vc_req_id      (vc_req_id),
    .vc_wdata_valid (vc_wdata_valid),
    .vc_wdata_ready (vc_wdata_ready),
    .vc_wdata_data  (vc_wdata_data),
    .vc_done_valid  (vc_done_valid),
    .vc_done_id     (vc_done_id),
    .vc_fill_valid  (vc_fill_valid),
    .vc_fill_ready  (vc_fill_ready),
    .vc_fill_line   (vc_fill_line),
    .vc_fill_way    (vc_fill_way),
    .vc_evict_valid (vc_evict_valid),
    .vc_evict_ready (vc_evict_ready),
    .vc_evict_line  (vc_evict_line),
    .vc_evict_way   (vc_evict_way),
    .vc_inv_valid   (vc_inv_valid),
    .vc_inv_ready   (vc_inv_ready),
    .vc_inv_line    (vc_inv_line),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awprot     (cfg_awprot),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arprot     (cfg_arprot),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_phase      (cfg_phase)
  );

  vbe_scoreboard bench;
  vbe_tests      tests;
  longint        progress_cycle;

  assign por_n = power_on_n;
  assign rst_n = core_reset_n;
  assign cfg_rst_n = config_reset_n;

  always @(negedge clk)
    -> falling;

  function automatic vbe_ports_t sample();
    vbe_ports_t s;
    s.por_n = power_on_n;
    s.rst_n = rst_n;
    s.cfg_rst_n = cfg_rst_n;
    s.lsu_req_valid = lsu_req_valid;
    s.lsu_req_ready = lsu_req_ready;
    s.lsu_req_store = lsu_req_store;
    s.lsu_req_base = lsu_req_base;
    s.lsu_req_stride = lsu_req_stride;
    s.lsu_req_length = lsu_req_length;
    s.lsu_req_hint = lsu_req_hint;
    s.lsu_req_tag = lsu_req_tag;
    s.lsu_wdata_valid = lsu_wdata_valid;
    s.lsu_wdata_ready = lsu_wdata_ready;
    s.lsu_wdata_data = lsu_wdata_data;
    s.lsu_done_valid = lsu_done_valid;
    s.lsu_done_tag = lsu_done_tag;
    s.rf_wr_valid = rf_wr_valid;
    s.rf_wr_tag = rf_wr_tag;
    s.rf_wr_row = rf_wr_row;
    s.rf_wr_mask = rf_wr_mask;
    s.rf_wr_data = rf_wr_data;
    s.mem_req_valid = mem_req_valid;
    s.mem_req_ready = mem_req_ready;
    s.mem_req_addr = mem_req_addr;
    s.mem_req_write = mem_req_write;
    s.mem_req_wdata = mem_req_wdata;
    s.mem_req_id = mem_req_id;
    s.mem_rsp_valid = mem_rsp_valid;
    s.mem_rsp_ready = mem_rsp_ready;
    s.mem_rsp_write = mem_rsp_write;
    s.mem_rsp_id = mem_rsp_id;
    s.mem_rsp_data = mem_rsp_data;
    s.vc_req_valid = vc_req_valid;
    s.vc_req_ready = vc_req_ready;
    s.vc_req_store = vc_req_store;
    s.vc_req_base = vc_req_base;
    s.vc_req_stride = vc_req_stride;
    s.vc_req_length = vc_req_length;
    s.vc_req_tag = vc_req_tag;
    s.vc_req_id = vc_req_id;
    s.vc_wdata_valid = vc_wdata_valid;
    s.vc_wdata_ready = vc_wdata_ready;
    s.vc_wdata_data = vc_wdata_data;
    s.vc_done_valid = vc_done_valid;
    s.vc_done_id = vc_done_id;
    s.vc_fill_valid = vc_fill_valid;
    s.vc_fill_ready = vc_fill_ready;
    s.vc_fill_line = vc_fill_line;
    s.vc_fill_way = vc_fill_way;
    s.vc_evict_valid = vc_evict_valid;
    s.vc_evict_ready = vc_evict_ready;
    s.vc_evict_line = vc_evict_line;
    s.vc_evict_way = vc_evict_way;
    s.vc_inv_valid = vc_inv_valid;
    s.vc_inv_ready = vc_inv_ready;
    s.vc_inv_line = vc_inv_line;
    s.cfg_awvalid = cfg_awvalid;
    s.cfg_awready = cfg_awready;
    s.cfg_awaddr = cfg_awaddr;
    s.cfg_wvalid = cfg_wvalid;
    s.cfg_wready = cfg_wready;
    s.cfg_wdata = cfg_wdata;
    s.cfg_wstrb = cfg_wstrb;
    s.cfg_bvalid = cfg_bvalid;
    s.cfg_bready = cfg_bready;
    s.cfg_bresp = cfg_bresp;
    s.cfg_arvalid = cfg_arvalid;
    s.cfg_arready = cfg_arready;
    s.cfg_araddr = cfg_araddr;
    s.cfg_rvalid = cfg_rvalid;
    s.cfg_rready = cfg_rready;
    s.cfg_rdata = cfg_rdata;
    s.cfg_rresp = cfg_rresp;
    s.cfg_phase = cfg_phase;
    return s;
  endfunction

  // sample, check and answer at every edge
  always @(posedge clk) begin
    if (bench != null) begin
      cycle++;
      bench.step(sample());

      if (bench.completions > 0 && bench.last_done_cycle == cycle)
        progress_cycle = cycle;
      if (bench.idle())
        progress_cycle = cycle;
      if (armed && cycle - progress_cycle > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: no instruction completed for %0d cycles with %0d in flight", WATCHDOG_CYCLES,
                       bench.model.in_flight.size()));
      if (cycle > maximum_cycles)
        fail($sformatf("watchdog: the run passed %0d cycles", maximum_cycles));

      lsu_req_valid <= bench.lsu.req_valid;
      lsu_req_store <= bench.lsu.req_store;
      lsu_req_base <= bench.lsu.req_base;
      lsu_req_stride <= bench.lsu.req_stride;
      lsu_req_length <= bench.lsu.req_length;
      lsu_req_hint <= bench.lsu.req_hint;
      lsu_req_tag <= bench.lsu.req_tag;
      lsu_wdata_valid <= bench.lsu.wdata_valid;
      lsu_wdata_data <= bench.lsu.wdata_data;
      mem_req_ready <= bench.memory.req_ready;
      mem_rsp_valid <= bench.memory.rsp_valid;
      mem_rsp_write <= bench.memory.rsp_write;
      mem_rsp_id <= bench.memory.rsp_id;
      mem_rsp_data <= bench.memory.rsp_data;
      vc_req_ready <= bench.cache.req_ready;
      vc_wdata_ready <= bench.cache.wdata_ready;
      vc_done_valid <= bench.cache.done_valid;
      vc_done_id <= bench.cache.done_id;
      vc_fill_valid <= bench.cache.fill_valid;
      vc_fill_line <= bench.cache.fill_line;
      vc_fill_way <= bench.cache.fill_way;
      vc_evict_valid <= bench.cache.evict_valid;
      vc_evict_line <= bench.cache.evict_line;
      vc_evict_way <= bench.cache.evict_way;
      vc_inv_ready <= bench.cache.inv_ready;
      cfg_awvalid <= bench.axi.awvalid;
      cfg_awaddr <= bench.axi.awaddr;
      cfg_wvalid <= bench.axi.wvalid;
      cfg_wdata <= bench.axi.wdata;
      cfg_wstrb <= bench.axi.wstrb;
      cfg_bready <= bench.axi.bready;
      cfg_arvalid <= bench.axi.arvalid;
      cfg_araddr <= bench.axi.araddr;
      cfg_rready <= bench.axi.rready;

      if (failed)
        $finish;
    end
  end

  initial begin
    int seed_value;
    period_ns = 0.94;
    void'($value$plusargs("period_ns=%f", period_ns));
    maximum_cycles = 200000;
    void'($value$plusargs("max_cycles=%d", maximum_cycles));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 64'h0;
    foreach (test_name[k])
      seed = seed * 31 + 64'(test_name[k]);
    if ($value$plusargs("seed=%d", seed_value))
      seed = seed ^ (64'(seed_value) << 20);
    rng = new(seed);
    cycle = 0;
    armed = 0;
    failed = 0;
    progress_cycle = 0;
    bench = new();

    clk = 0;
    power_on_n = 0;
    core_reset_n = 0;
    config_reset_n = 0;
    scan_en = 0;
    scan_in = '0;
    cfg_awprot = '0;
    cfg_arprot = '0;
    lsu_req_valid = 0;
    lsu_req_store = 0;
    lsu_req_base = '0;
    lsu_req_stride = '0;
    lsu_req_length = '0;
    lsu_req_hint = 0;
    lsu_req_tag = '0;
    lsu_wdata_valid = 0;
    lsu_wdata_data = '0;
    mem_req_ready = '0;
    mem_rsp_valid = '0;
    mem_rsp_write = '0;
    mem_rsp_id = '0;
    mem_rsp_data = '0;
    vc_req_ready = 0;
    vc_wdata_ready = 0;
    vc_done_valid = 0;
    vc_done_id = '0;
    vc_fill_valid = 0;
    vc_fill_line = '0;
    vc_fill_way = '0;
    vc_evict_valid = 0;
    vc_evict_line = '0;
    vc_evict_way = '0;
    vc_inv_ready = 0;
    cfg_awvalid = 0;
    cfg_awaddr = '0;
    cfg_wvalid = 0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_araddr = '0;
    cfg_rready = 0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    bench.trace = $test$plusargs("trace");
    bench.trace_to = 64'h7fffffffffffffff;
    void'($value$plusargs("trace_from=%d", bench.trace_from));
    void'($value$plusargs("trace_to=%d", bench.trace_to));
    tests = new(bench, period_ns);
    tests.run();
  end

endmodule
