package vbe_axi_pkg;

  import vbe_tb_pkg::*;

  class vbe_axi_transaction;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    bit          address_done;
    bit          data_done;
    bit          reported;
    bit          done;
    bit          aborted;
    logic [1:0]  response;
    logic [31:0] read_data;
    longint      write_cycle;
    longint      response_cycle;
  endclass

  // AXI4-Lite master on clk, stepping only at edges that follow cfg_phase high
  class vbe_axi_master;
    vbe_axi_transaction writes [$];
    vbe_axi_transaction reads [$];
    vbe_axi_transaction write_now;
    vbe_axi_transaction read_now;
    vbe_axi_transaction written [$];

    logic               awvalid;
    logic [11:0]        awaddr;
    logic               wvalid;
    logic [31:0]        wdata;
    logic [3:0]         wstrb;
    logic               bready;
    logic               arvalid;
    logic [11:0]        araddr;
    logic               rready;

    bit                 in_reset;
    bit                 hold_in_reset;
    int                 delay_max;
    int                 address_wait;
    int                 data_wait;
    int                 response_wait;
    int                 read_address_wait;
    int                 read_response_wait;

    function new();
      delay_max = 3;
      awvalid = 0;
      awaddr = '0;
      wvalid = 0;
      wdata = '0;
      wstrb = '0;
      bready = 0;
      arvalid = 0;
      araddr = '0;
      rready = 0;
    endfunction

    function vbe_axi_transaction write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      vbe_axi_transaction t;
      t = new();
      t.write = 1;
      t.address = address;
      t.data = data;
      t.strobe = strobe;
      t.address_delay = rng.range(0, delay_max);
      t.data_delay = rng.range(0, delay_max);
      t.response_delay = rng.range(0, delay_max);
      writes.push_back(t);
      return t;
    endfunction

    function vbe_axi_transaction read(logic [11:0] address);
      vbe_axi_transaction t;
      t = new();
      t.address = address;
      t.address_delay = rng.range(0, delay_max);
      t.response_delay = rng.range(0, delay_max);
      reads.push_back(t);
      return t;
    endfunction

    // one step at each register-clock edge
    function void step(vbe_ports_t s, longint now);
      if (in_reset) begin
        awvalid = hold_in_reset;
        wvalid = hold_in_reset;
        arvalid = hold_in_reset;
        bready = 1;
        rready = 1;
        return;
      end

      // write channel
      if (write_now != null) begin
        if (s.cfg_awvalid && s.cfg_awready)
          write_now.address_done = 1;
        if (s.cfg_wvalid && s.cfg_wready)
          write_now.data_done = 1;
        if (write_now.address_done && write_now.data_done && !write_now.reported) begin
          write_now.reported = 1;
          write_now.write_cycle = now;
          written.push_back(write_now);
        end
        if (s.cfg_bvalid && s.cfg_bready) begin
          write_now.response = s.cfg_bresp;
          write_now.response_cycle = now;
          write_now.done = 1;
          write_now = null;
        end
      end
      if (write_now == null && writes.size() > 0) begin
        write_now = writes.pop_front();
        address_wait = write_now.address_delay;
        data_wait = write_now.data_delay;
        response_wait = write_now.response_delay;
      end
      awvalid = 0;
      wvalid = 0;
      bready = 0;
      if (write_now != null) begin
        if (!write_now.address_done) begin
          if (address_wait > 0)
            address_wait--;
          else begin
            awvalid = 1;
            awaddr = write_now.address;
          end
        end
        if (!write_now.data_done) begin
          if (data_wait > 0)
            data_wait--;
          else begin
            wvalid = 1;
            wdata = write_now.data;
            wstrb = write_now.strobe;
          end
        end
        if (write_now.address_done && write_now.data_done) begin
          if (response_wait > 0)
            response_wait--;
          else
            bready = 1;
        end
      end

      // read channel
      if (read_now != null) begin
        if (s.cfg_arvalid && s.cfg_arready)
          read_now.address_done = 1;
        if (s.cfg_rvalid && s.cfg_rready) begin
          read_now.response = s.cfg_rresp;
          read_now.read_data = s.cfg_rdata;
          read_now.response_cycle = now;
          read_now.done = 1;
          read_now = null;
        end
      end
      if (read_now == null && reads.size() > 0) begin
        read_now = reads.pop_front();
        read_address_wait = read_now.address_delay;
        read_response_wait = read_now.response_delay;
      end
      arvalid = 0;
      rready = 0;
      if (read_now != null) begin
        if (!read_now.address_done) begin
          if (read_address_wait > 0)
            read_address_wait--;
          else begin
            arvalid = 1;
            araddr = read_now.address;
          end
        end
        else if (read_response_wait > 0)
          read_response_wait--;
        else
          rready = 1;
      end
    endfunction

    // The master shares cfg_rst_n, so an access in progress is dropped.
    function void reset();
      in_reset = 1;
      if (write_now != null)
        write_now.aborted = 1;
      if (read_now != null)
        read_now.aborted = 1;
      foreach (writes[k])
        writes[k].aborted = 1;
      foreach (reads[k])
        reads[k].aborted = 1;
      write_now = null;
      read_now = null;
      writes.delete();
      reads.delete();
    endfunction

    function void leave_reset();
      in_reset = 0;
    endfunction

    function bit idle();
      return write_now == null && read_now == null && writes.size() == 0 && reads.size() == 0;
    endfunction
  endclass

endpackage
