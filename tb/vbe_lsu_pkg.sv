package vbe_lsu_pkg;

  import vbe_model_pkg::*;
  import vbe_tb_pkg::*;

  class vbe_lsu_item;
    logic        store;
    logic [46:0] base;
    logic [31:0] stride;
    int          length;
    logic        hint;
    logic [5:0]  tag;
    logic [63:0]    data [];
    longint         accept_cycle;
    vbe_instruction instruction;
  endclass

  // instructions and store beats, each stream with its own random gaps
  class vbe_lsu_driver;
    vbe_lsu_item  requests [$];
    logic [255:0] beats [$];
    vbe_lsu_item  post_reset_requests [$];
    logic [255:0] post_reset_beats [$];
    bit           tag_busy [64];
    int           tags_in_use;

    logic         req_valid;
    logic         req_store;
    logic [46:0]  req_base;
    logic [31:0]  req_stride;
    logic [8:0]   req_length;
    logic         req_hint;
    logic [5:0]   req_tag;
    logic         wdata_valid;
    logic [255:0] wdata_data;

    int           request_gap_percent;
    int           request_gap_max;
    int           beat_gap_percent;
    int           beat_gap_max;
    int           request_gap;
    int           beat_gap;
    bit           in_reset;
    bit           hold_in_reset;
    longint       accepted;
    vbe_lsu_item  last_accepted;

    function new();
      request_gap_max = 4;
      beat_gap_max = 4;
      req_valid = 0;
      req_store = 0;
      req_base = '0;
      req_stride = '0;
      req_length = '0;
      req_hint = 0;
      req_tag = '0;
      wdata_valid = 0;
      wdata_data = '0;
    endfunction

    function int allocate_tag();
      int start;
      start = rng.range(0, 63);
      for (int k = 0; k < 64; k++)
        if (!tag_busy[(start + k) % 64]) begin
          tag_busy[(start + k) % 64] = 1;
          tags_in_use++;
          return (start + k) % 64;
        end
      return -1;
    endfunction

    function void free_tag(logic [5:0] tag);
      if (tag_busy[tag]) begin
        tag_busy[tag] = 0;
        tags_in_use--;
      end
    endfunction

    function void push(vbe_lsu_item item, bit after_reset);
      logic [255:0] beat;
      if (after_reset)
        post_reset_requests.push_back(item);
      else
        requests.push_back(item);
      if (!item.store)
        return;
      for (int b = 0; b < (item.length + 3) / 4; b++) begin
        beat = '0;
        for (int j = 0; j < 4; j++)
          beat[64*j +: 64] = (4 * b + j < item.length) ? item.data[4 * b + j] : rng.word();
        if (after_reset)
          post_reset_beats.push_back(beat);
        else
          beats.push_back(beat);
      end
    endfunction

    function void request_taken(longint now);
      if (in_reset || requests.size() == 0)
        return;
      last_accepted = requests.pop_front();
      last_accepted.accept_cycle = now;
      accepted++;
      if (rng.chance(request_gap_percent))
        request_gap = rng.range(1, request_gap_max);
    endfunction

    function void beat_taken();
      if (in_reset || beats.size() == 0)
        return;
      void'(beats.pop_front());
      if (rng.chance(beat_gap_percent))
        beat_gap = rng.range(1, beat_gap_max);
    endfunction

    function void next_outputs(longint now);
      if (in_reset) begin
        req_valid = hold_in_reset;
        wdata_valid = hold_in_reset;
        return;
      end
      if (request_gap > 0 && !req_valid)
        request_gap--;
      if (beat_gap > 0 && !wdata_valid)
        beat_gap--;
      req_valid = requests.size() > 0 && request_gap == 0;
      if (req_valid) begin
        req_store = requests[0].store;
        req_base = requests[0].base;
        req_stride = requests[0].stride;
        req_length = 9'(requests[0].length);
        req_hint = requests[0].hint;
        req_tag = requests[0].tag;
      end
      wdata_valid = beats.size() > 0 && beat_gap == 0;
      if (wdata_valid)
        wdata_data = beats[0];
    endfunction

    // The LSU shares rst_n, so what it had queued is gone.
    function void core_reset();
      in_reset = 1;
    endfunction

    function void leave_reset();
      in_reset = 0;
      requests = post_reset_requests;
      beats = post_reset_beats;
      post_reset_requests.delete();
      post_reset_beats.delete();
      for (int t = 0; t < 64; t++)
        tag_busy[t] = 0;
      tags_in_use = 0;
      foreach (requests[k]) begin
        tag_busy[requests[k].tag] = 1;
        tags_in_use++;
      end
      request_gap = 0;
      beat_gap = 0;
    endfunction

    function bit idle();
      return requests.size() == 0 && beats.size() == 0;
    endfunction
  endclass

endpackage
