module vbe_store_check
  import vbe_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,

  input  logic [LANES-1:0]        lookup_valid,
  input  logic [LANES*LINE_W-1:0] lookup_line,
  input  logic [2:0]              lookup_entry,
  output logic                    lookup_ready,
  output logic                    write_epoch,

  input  logic [LANES-1:0]        store_ack_valid,
  input  logic [LANES-1:0]        store_ack_epoch,

  output logic                    clear_done,
  output logic [TRACKERS-1:0]     store_busy,

  input  logic                    fill_hold,

  input  logic                    vc_fill_valid,
  output logic                    vc_fill_ready,
  input  logic [LINE_W-1:0]       vc_fill_line,
  input  logic [1:0]              vc_fill_way,

  input  logic                    vc_evict_valid,
  output logic                    vc_evict_ready,
  input  logic [LINE_W-1:0]       vc_evict_line,
  input  logic [1:0]              vc_evict_way,

  output logic                    vc_inv_valid,
  input  logic                    vc_inv_ready,
  output logic [LINE_W-1:0]       vc_inv_line,

  output logic                    event_invalidate
);

  localparam int ROW_W = 8;
  localparam int ROW_BITS = WAYS * 32;
  localparam int BEATS = 4;
  localparam int INV_DEPTH = 2;

  // a store holds at most 256 writes and eight stores are in flight
  localparam int COUNT_W = 12;

  // state of one lane of a buffered beat
  localparam logic [1:0] LANE_DONE = 2'd0;
  localparam logic [1:0] LANE_PENDING = 2'd1;
  localparam logic [1:0] LANE_COMPARING = 2'd2;
  localparam logic [1:0] LANE_HIT = 2'd3;

  typedef logic [LANES-1:0][ROW_W-1:0]       lane_rows_t;
  typedef logic [LANES-1:0][CACHE_TAG_W-1:0] lane_tags_t;
  typedef logic [LANES-1:0][1:0]             lane_pairs_t;

  function automatic logic [1:0] bank_of(input logic [9:0] set);
    return set[1:0] ^ set[3:2] ^ set[5:4] ^ set[7:6] ^ set[9:8];
  endfunction

  // the set index bits that the bank and the row leave out
  function automatic logic [1:0] low_set(input logic [1:0] bank, input logic [ROW_W-1:0] row);
    return bank ^ row[1:0] ^ row[3:2] ^ row[5:4] ^ row[7:6];
  endfunction

  function automatic logic [1:0] lowest_lane(input logic [LANES-1:0] lanes);
    logic [1:0] lane;
    lane = 2'd3;
    for (int j = LANES - 2; j >= 0; j--) begin
      if (lanes[j]) begin
        lane = 2'(j);
      end
    end
    return lane;
  endfunction

  // lanes of a beat that share the row of its lane k, from the row pairs stored with the beat; lanes below k
  // are left out
  function automatic logic [LANES-1:0] row_sharers(input logic [5:0] pairs, input logic [1:0] k);
    case (k)
      2'd0: return {pairs[2], pairs[1], pairs[0], 1'b1};
      2'd1: return {pairs[4], pairs[3], 2'b10};
      2'd2: return {pairs[5], 3'b100};
      default: return 4'b1000;
    endcase
  endfunction

  function automatic logic holds_tag(input logic [ROW_BITS-1:0] data, input logic [CACHE_TAG_W-1:0] tag);
    logic found;
    found = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      found = found | (data[32*w+31] & (data[32*w +: CACHE_TAG_W] == tag));
    end
    return found;
  endfunction

  function automatic logic [2:0] count_ones(input logic [LANES-1:0] bits);
    logic [2:0] count;
    count = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      count = count + {2'b00, bits[j]};
    end
    return count;
  endfunction

  // clear walk
  logic             clearing;
  logic [ROW_W-1:0] clear_row;
  logic             clear_last;
  logic             clearing_next;

  assign clear_last = clear_row == ROW_W'(TAG_ROWS - 1);
  assign clearing_next = clearing & ~clear_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clearing <= 1'b1;
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      clearing <= ~clear_last;
      clear_done <= clear_last;
    end
  end

  // lanes of the lookup
  lane_rows_t       lane_row;
  lane_tags_t       lane_tag;
  lane_pairs_t      lane_bank;
  logic [5:0]       lane_row_pairs;
  logic [LANES-1:0] lane_repeat;
  logic             lookup_ready_register;
  logic             lookup_transfer;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign lane_row[j] = lookup_line[LINE_W*j+2 +: ROW_W];
    assign lane_tag[j] = lookup_line[LINE_W*j+10 +: CACHE_TAG_W];
    assign lane_bank[j] = bank_of(lookup_line[LINE_W*j +: 10]);
  end

  // rows shared by lanes (0,1), (0,2), (0,3), (1,2), (1,3) and (2,3)
  assign lane_row_pairs[0] = lane_row[0] == lane_row[1];
  assign lane_row_pairs[1] = lane_row[0] == lane_row[2];
  assign lane_row_pairs[2] = lane_row[0] == lane_row[3];
  assign lane_row_pairs[3] = lane_row[1] == lane_row[2];
  assign lane_row_pairs[4] = lane_row[1] == lane_row[3];
  assign lane_row_pairs[5] = lane_row[2] == lane_row[3];

  // Lanes of one store beat are in address order, so a line repeated within a beat is repeated in neighbouring
  // lanes. A repeat shares the lookup of the lane below it.
  assign lane_repeat[0] = 1'b0;

  for (genvar j = 1; j < LANES; j++) begin : g_repeat
    assign lane_repeat[j] = lookup_valid[j-1] & (lookup_line[LINE_W*j +: LINE_W] == lookup_line[LINE_W*(j-1) +: LINE_W]);
  end

  assign lookup_ready = lookup_ready_register & ~core_reset;
  assign lookup_transfer = lookup_ready & (|lookup_valid);

  // write epochs
  logic                    epoch;
  logic [1:0][COUNT_W-1:0] write_count;
  logic [1:0][COUNT_W-1:0] write_count_next;
  logic [2:0]              handed_over;
  logic [1:0][2:0]         acknowledged;

  assign handed_over = lookup_transfer ? count_ones(lookup_valid) : 3'd0;
  assign acknowledged[0] = count_ones(store_ack_valid & ~store_ack_epoch);
  assign acknowledged[1] = count_ones(store_ack_valid & store_ack_epoch);

  for (genvar e = 0; e < 2; e++) begin : g_epoch
    logic [2:0] added;

    assign added = (epoch == 1'(e)) ? handed_over : 3'd0;
    assign write_count_next[e] = write_count[e] + COUNT_W'(added) - COUNT_W'(acknowledged[e]);
  end

  assign write_epoch = epoch;

  // fill and evict registers
  logic                   fill_waiting;
  logic                   fill_register;
  logic                   fill_transfer;
  logic                   fill_ready_register;
  logic                   fill_changing;
  logic                   fill_epoch;
  logic [1:0]             fill_bank;
  logic [ROW_W-1:0]       fill_row;
  logic [CACHE_TAG_W-1:0] fill_tag;
  logic [1:0]             fill_way;

  logic                   evict_waiting;
  logic                   evict_register;
  logic                   evict_transfer;
  logic                   evict_ready_register;
  logic                   evict_changing;
  logic [1:0]             evict_bank;
  logic [ROW_W-1:0]       evict_row;
  logic [1:0]             evict_way;

  // A fill or evict is registered at the first edge at which its valid is seen, and its ready rises only after
  // that, so the bank, row and acceptance are known from registers in the cycle before the transfer. The fill hold
  // also gates the fill's ready and transfer directly, because the ready register follows it only a cycle later.
  assign fill_register = vc_fill_valid & ~fill_waiting;
  assign fill_transfer = fill_ready_register & ~fill_hold & vc_fill_valid;
  assign evict_register = vc_evict_valid & ~evict_waiting;
  assign evict_transfer = evict_ready_register & vc_evict_valid;

  assign vc_fill_ready = fill_ready_register & ~fill_hold & ~core_reset;
  assign vc_evict_ready = evict_ready_register & ~core_reset;

  // lookup buffer: the lanes of up to four beats, which each bank serves in order of age
  logic [1:0]              buffer_head;
  logic [2:0]              buffer_count;
  logic [1:0]              buffer_tail;
  lane_pairs_t             beat_state [BEATS];
  lane_pairs_t             beat_bank [BEATS];
  lane_rows_t              beat_row [BEATS];
  logic [5:0]              beat_row_pairs [BEATS];
  lane_tags_t              beat_tag [BEATS];
  logic [2:0]              beat_entry [BEATS];
  logic [BEATS-1:0]        beat_valid;

  assign buffer_tail = buffer_head + buffer_count[1:0];

  for (genvar s = 0; s < BEATS; s++) begin : g_valid
    assign beat_valid[s] = {1'b0, 2'(2'(s) - buffer_head)} < buffer_count;
  end

  // age order of the beats, and the lanes that a waiting fill holds
  logic [BEATS-1:0]            beat_older [BEATS];
  logic [BEATS-1:0][LANES-1:0] lane_fill_row;

  for (genvar s = 0; s < BEATS; s++) begin : g_order
    for (genvar t = 0; t < BEATS; t++) begin : g_older
      assign beat_older[s][t] = 2'(2'(t) - buffer_head) < 2'(2'(s) - buffer_head);
    end
    for (genvar j = 0; j < LANES; j++) begin : g_fill_row
      assign lane_fill_row[s][j] = beat_row[s][j] == fill_row;
    end
  end

  // per-bank results seen by the buffer
  logic [TAG_BANKS-1:0]            bank_read;
  logic [BEATS-1:0]                bank_read_beats [TAG_BANKS];
  logic [BEATS-1:0][LANES-1:0]     bank_served [TAG_BANKS];
  logic [TAG_BANKS-1:0]            bank_head_hit;
  logic [TAG_BANKS-1:0]            lane_hit [LANES];
  logic [TAG_BANKS-1:0]            bank_change_free;

  for (genvar b = 0; b < TAG_BANKS; b++) begin : g_bank

    // Each bank keeps its own copy of the clear walk's state, so that the shared register does not fan out to all
    // four banks' ports. The keep attribute stops synthesis from merging the copies back into one.
    (* keep *) logic bank_clearing;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        bank_clearing <= 1'b1;
      end else if (clearing) begin
        bank_clearing <= ~clear_last;
      end
    end

    // read-modify-write of one way: read at the accepting edge, merged at the next and written at the one after
    logic                fill_here;
    logic                evict_here;
    logic                change_read;
    logic                change_merge;
    logic [ROW_W-1:0]    change_source_row;
    logic [ROW_W-1:0]    change_merge_row;
    logic                change_write;
    logic [ROW_W-1:0]    change_write_row;
    logic [ROW_BITS-1:0] merge_row;
    logic [ROW_BITS-1:0] read_data;

    assign fill_here = fill_bank == 2'(b);
    assign evict_here = evict_bank == 2'(b);
    assign change_read = (fill_ready_register & fill_here) | (evict_ready_register & evict_here);
    assign change_merge = (fill_changing & fill_here) | (evict_changing & evict_here);
    assign change_source_row = (fill_ready_register & fill_here) ? fill_row : evict_row;
    assign change_merge_row = (fill_changing & fill_here) ? fill_row : evict_row;

    // no change at the next edge if one is accepted at this edge or was at the last
    assign bank_change_free[b] = ~change_read & ~change_merge;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        change_write <= 1'b0;
      end else begin
        change_write <= change_merge;
      end
    end

    always_ff @(posedge clk) begin
      if (change_merge) begin
        change_write_row <= change_merge_row;
      end
    end

    // the write-back row stays zero through the clear walk, which writes it to every row
    always_ff @(posedge clk) begin
      if (core_reset) begin
        merge_row <= '0;
      end else if (change_merge) begin
        for (int w = 0; w < WAYS; w++) begin
          if (fill_changing & fill_here & (fill_way == 2'(w))) begin
            merge_row[32*w +: 32] <= {1'b1, fill_tag};
          end else if (evict_changing & evict_here & (evict_way == 2'(w))) begin
            merge_row[32*w +: 32] <= 32'd0;
          end else begin
            merge_row[32*w +: 32] <= read_data[32*w +: 32];
          end
        end
      end
    end

    // Each beat with lanes waiting for this bank offers the lanes that share the row of its lowest waiting lane,
    // and the oldest such beat reads. The offers of all beats are formed beside the age selection, which then only
    // picks one of them, so that the row compares stay off the loop from the lane states back to themselves.
    logic [BEATS-1:0][LANES-1:0] waiting_lanes;
    logic [BEATS-1:0]            waiting;
    logic [BEATS-1:0][LANES-1:0] offer_lanes;
    logic [BEATS-1:0][ROW_W-1:0] offer_row;
    logic [BEATS-1:0]            offer_held;
    logic [BEATS-1:0]            read_beats;
    logic [1:0]                  read_beat;
    logic [ROW_W-1:0]            head_row;
    logic [LANES-1:0]            head_served;

    for (genvar s = 0; s < BEATS; s++) begin : g_waiting
      logic [1:0] first_lane;

      for (genvar j = 0; j < LANES; j++) begin : g_lane_waiting
        assign waiting_lanes[s][j] = (beat_state[s][j] == LANE_PENDING) & (beat_bank[s][j] == 2'(b));
      end
      assign waiting[s] = |waiting_lanes[s];

      assign first_lane = lowest_lane(waiting_lanes[s]);
      assign offer_lanes[s] = waiting_lanes[s] & row_sharers(beat_row_pairs[s], first_lane);
      assign offer_row[s] = beat_row[s][first_lane];
      assign offer_held[s] = lane_fill_row[s][first_lane];
    end

    for (genvar s = 0; s < BEATS; s++) begin : g_read_beats
      assign read_beats[s] = waiting[s] & ~(|(waiting & beat_older[s]));
    end

    assign read_beat = {read_beats[3] | read_beats[2], read_beats[3] | read_beats[1]};

    always_comb begin
      head_row = '0;
      head_served = '0;
      for (int s = 0; s < BEATS; s++) begin
        head_row = head_row | (offer_row[s] & {ROW_W{read_beats[s]}});
        head_served = head_served | (offer_lanes[s] & {LANES{read_beats[s]}});
      end
    end

    // The oldest lookup reads unless the port serves a change or a waiting fill holds its set. The lookups
    // behind a held one wait with it.
    logic held;
    logic read;

    assign held = fill_waiting & fill_here & (|(offer_held & read_beats));
    assign read = (|waiting) & ~held & ~change_read & ~change_write & ~bank_clearing;

    assign bank_read[b] = read;
    assign bank_read_beats[b] = read_beats;
    assign bank_served[b] = offer_lanes;

    // compare with the row read at the last edge
    logic             compare_valid;
    logic [1:0]       compare_beat;
    logic [LANES-1:0] compare_lanes;
    logic             compare_forward;
    logic             compare_evict;
    logic [1:0]       compare_way;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        compare_valid <= 1'b0;
      end else begin
        compare_valid <= read;
      end
    end

    always_ff @(posedge clk) begin
      if (read) begin
        compare_beat <= read_beat;
        compare_lanes <= head_served;
        compare_forward <= change_merge & (change_merge_row == head_row);
        compare_evict <= ~(fill_changing & fill_here);
        compare_way <= (fill_changing & fill_here) ? fill_way : evict_way;
      end
    end

    // A read in the cycle after a change was read returns the row without the change, which is written at the next
    // edge, so its compare takes the change from the write-back row. A fill only goes to a way that is all zero
    // (never filled, or evicted, which writes zero), so OR-ing in the write-back row applies a fill, and an evict
    // only has to clear its way's valid bit.
    logic [ROW_BITS-1:0] compare_data;
    lane_tags_t          compare_tag;
    logic [LANES-1:0]    hit;

    for (genvar w = 0; w < WAYS; w++) begin : g_forward
      logic clear_valid;

      assign clear_valid = compare_forward & compare_evict & (compare_way == 2'(w));
      assign compare_data[32*w+31] = (read_data[32*w+31] | (compare_forward & merge_row[32*w+31])) & ~clear_valid;
      assign compare_data[32*w +: 31] = read_data[32*w +: 31] | (merge_row[32*w +: 31] & {31{compare_forward}});
    end

    assign compare_tag = beat_tag[compare_beat];

    for (genvar j = 0; j < LANES; j++) begin : g_compare
      assign hit[j] = compare_valid & compare_lanes[j] & holds_tag(compare_data, compare_tag[j]);
      assign lane_hit[j][b] = hit[j];
    end

    assign bank_head_hit[b] = (compare_beat == buffer_head) & (|hit);

    // tag bank
    logic             bank_enable;
    logic             bank_write;
    logic [ROW_W-1:0] bank_address;

    assign bank_enable = bank_clearing | change_read | change_write | read;
    assign bank_write = bank_clearing | change_write;

    always_comb begin
      if (bank_clearing) begin
        bank_address = clear_row;
      end else if (change_read) begin
        bank_address = change_source_row;
      end else if (change_write) begin
        bank_address = change_write_row;
      end else begin
        bank_address = head_row;
      end
    end

    vbe_sram_1rw_256x128 u_sram (
      .clk          (clk),
      .enable       (bank_enable),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (merge_row),
      .read_data    (read_data)
    );

  end

  // invalidate queue, head on vc_inv
  logic [INV_DEPTH-1:0] inv_valid;
  logic [LINE_W-1:0]    inv_line [INV_DEPTH];
  logic [2:0]           inv_entry [INV_DEPTH];

  // Invalidate candidate: the lowest hit lane of the oldest beat with hits. Each beat offers its lowest hit lane,
  // that lane's line and whether the line already waits in the queue, and the age selection then only picks one
  // offer, so that the line multiplexer and the queue compares stay off the loop through the lane states.
  logic [BEATS-1:0][LANES-1:0] hit_lanes;
  logic [BEATS-1:0]            beat_has_hit;
  logic [1:0]                  hit_lane [BEATS];
  logic [LINE_W-1:0]           hit_line [BEATS];
  logic [BEATS-1:0]            hit_repeat;
  logic [BEATS-1:0]            candidate_beats;
  logic [LINE_W-1:0]           candidate_line;
  logic [2:0]                  candidate_entry;
  logic                        candidate_repeat;
  logic                        candidate_take;

  for (genvar s = 0; s < BEATS; s++) begin : g_has_hit
    logic [ROW_W-1:0] hit_row;

    for (genvar j = 0; j < LANES; j++) begin : g_lane_hit
      assign hit_lanes[s][j] = beat_state[s][j] == LANE_HIT;
    end
    assign beat_has_hit[s] = |hit_lanes[s];

    assign hit_lane[s] = lowest_lane(hit_lanes[s]);
    assign hit_row = beat_row[s][hit_lane[s]];
    assign hit_line[s] = {beat_tag[s][hit_lane[s]], hit_row, low_set(beat_bank[s][hit_lane[s]], hit_row)};

    // a line of the same store still waiting in the queue is sent once
    assign hit_repeat[s] = (inv_valid[0] & (inv_line[0] == hit_line[s]) & (inv_entry[0] == beat_entry[s]))
                         | (inv_valid[1] & (inv_line[1] == hit_line[s]) & (inv_entry[1] == beat_entry[s]));

    assign candidate_beats[s] = beat_has_hit[s] & ~(|(beat_has_hit & beat_older[s]));
  end

  always_comb begin
    candidate_line = '0;
    candidate_entry = '0;
    for (int s = 0; s < BEATS; s++) begin
      candidate_line = candidate_line | (hit_line[s] & {LINE_W{candidate_beats[s]}});
      candidate_entry = candidate_entry | (beat_entry[s] & {3{candidate_beats[s]}});
    end
  end

  assign candidate_repeat = |(hit_repeat & candidate_beats);
  assign candidate_take = (|beat_has_hit) & (candidate_repeat | ~inv_valid[1]);

  // lane states
  lane_pairs_t      state_next [BEATS];
  logic             retire;
  logic [2:0]       count_next;

  for (genvar s = 0; s < BEATS; s++) begin : g_state
    for (genvar j = 0; j < LANES; j++) begin : g_lane_state
      logic [1:0] lane_state;
      logic [1:0] lane_bank_index;
      logic       read_here;
      logic       taken_here;

      assign lane_state = beat_state[s][j];
      assign lane_bank_index = beat_bank[s][j];

      // a lane is offered only to its own bank
      assign read_here = (bank_read[0] & bank_read_beats[0][s] & bank_served[0][s][j])
                       | (bank_read[1] & bank_read_beats[1][s] & bank_served[1][s][j])
                       | (bank_read[2] & bank_read_beats[2][s] & bank_served[2][s][j])
                       | (bank_read[3] & bank_read_beats[3][s] & bank_served[3][s][j]);
      assign taken_here = candidate_take & candidate_beats[s] & (hit_lane[s] == 2'(j));

      always_comb begin
        case (lane_state)
          LANE_PENDING: state_next[s][j] = read_here ? LANE_COMPARING : LANE_PENDING;
          LANE_COMPARING: state_next[s][j] = lane_hit[j][lane_bank_index] ? LANE_HIT : LANE_DONE;
          LANE_HIT: state_next[s][j] = taken_here ? LANE_DONE : LANE_HIT;
          default: state_next[s][j] = LANE_DONE;
        endcase
      end
    end
  end

  // The oldest beat leaves at the edge at which its last compares end without a hit, and a new one enters at the
  // tail. Leaving a cycle later would need a fifth beat to keep four elements a cycle, so the compare result
  // reaches the buffer pointers and lookup_ready through a few gates; that path starts at the macro outputs. The
  // count and the room for a beat are formed without the retire, which only selects between them at the end.
  logic       head_settled;
  logic [2:0] count_kept;
  logic       full_kept;

  assign head_settled = ~(beat_state[buffer_head][0][0] | beat_state[buffer_head][1][0]
                        | beat_state[buffer_head][2][0] | beat_state[buffer_head][3][0]);
  assign retire = (buffer_count != 3'd0) & head_settled & ~(|bank_head_hit);
  assign count_kept = buffer_count + {2'b00, lookup_transfer};
  assign count_next = retire ? count_kept - 3'd1 : count_kept;
  assign full_kept = count_kept == 3'(BEATS);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_head <= 2'd0;
      buffer_count <= 3'd0;
      for (int s = 0; s < BEATS; s++) begin
        beat_state[s] <= '0;
      end
    end else begin
      buffer_head <= buffer_head + {1'b0, retire};
      buffer_count <= count_next;
      for (int s = 0; s < BEATS; s++) begin
        if (lookup_transfer & (buffer_tail == 2'(s))) begin
          for (int j = 0; j < LANES; j++) begin
            beat_state[s][j] <= (lookup_valid[j] & ~lane_repeat[j]) ? LANE_PENDING : LANE_DONE;
          end
        end else begin
          beat_state[s] <= state_next[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BEATS; s++) begin
      if (lookup_transfer & (buffer_tail == 2'(s))) begin
        beat_bank[s] <= lane_bank;
        beat_row[s] <= lane_row;
        beat_row_pairs[s] <= lane_row_pairs;
        beat_tag[s] <= lane_tag;
        beat_entry[s] <= lookup_entry;
      end
    end
  end

  // a beat can be taken at the next edge while the buffer has room after this one
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_ready_register <= 1'b0;
    end else begin
      lookup_ready_register <= ~clearing_next & (retire | ~full_kept);
    end
  end

  // epochs and counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      epoch <= 1'b0;
      write_count <= '0;
    end else begin
      epoch <= epoch ^ fill_register;
      write_count <= write_count_next;
    end
  end

  // fill: registered, then ready once the epoch it flipped away from has drained, its bank is free and no hold is
  // asked for
  logic fill_drained;
  logic fill_ready_next;

  // The fill's epoch takes no handover while the fill waits, so its count is judged without this cycle's lookups,
  // which keeps the late lookup handshake off the ready register.
  logic [COUNT_W-1:0] fill_epoch_remaining;

  assign fill_epoch_remaining = write_count[fill_epoch] - COUNT_W'(acknowledged[fill_epoch]);
  assign fill_drained = fill_epoch_remaining == '0;
  assign fill_ready_next = fill_waiting & ~fill_transfer & fill_drained & bank_change_free[fill_bank] & ~clearing_next
                         & ~fill_hold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_waiting <= 1'b0;
      fill_ready_register <= 1'b0;
      fill_changing <= 1'b0;
    end else begin
      fill_waiting <= fill_register | (fill_waiting & ~fill_transfer);
      fill_ready_register <= fill_ready_next;
      fill_changing <= fill_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_register) begin
      fill_epoch <= epoch;
      fill_bank <= bank_of(vc_fill_line[9:0]);
      fill_row <= vc_fill_line[9:2];
      fill_tag <= vc_fill_line[LINE_W-1:10];
      fill_way <= vc_fill_way;
    end
  end

  // evict: waits for no write, and goes after a fill that is ready for the same bank
  logic evict_ready_next;

  assign evict_ready_next = evict_waiting & ~evict_transfer & bank_change_free[evict_bank] & ~clearing_next
                          & ~(fill_ready_next & (fill_bank == evict_bank));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      evict_waiting <= 1'b0;
      evict_ready_register <= 1'b0;
      evict_changing <= 1'b0;
    end else begin
      evict_waiting <= evict_register | (evict_waiting & ~evict_transfer);
      evict_ready_register <= evict_ready_next;
      evict_changing <= evict_transfer;
    end
  end

  // the evict names its way, so its tag is not needed
  logic unused_evict_tag;

  assign unused_evict_tag = ^vc_evict_line[LINE_W-1:10];

  always_ff @(posedge clk) begin
    if (evict_register) begin
      evict_bank <= bank_of(vc_evict_line[9:0]);
      evict_row <= vc_evict_line[9:2];
      evict_way <= vc_evict_way;
    end
  end

  // invalidate queue
  logic candidate_insert;
  logic inv_pop;

  assign candidate_insert = candidate_take & ~candidate_repeat;
  assign inv_pop = inv_valid[0] & vc_inv_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inv_valid <= '0;
      event_invalidate <= 1'b0;
    end else begin
      if (inv_pop) begin
        inv_valid[0] <= inv_valid[1] | candidate_insert;
        inv_valid[1] <= 1'b0;
      end else begin
        inv_valid[0] <= inv_valid[0] | candidate_insert;
        inv_valid[1] <= inv_valid[1] | (inv_valid[0] & candidate_insert);
      end
      event_invalidate <= inv_pop;
    end
  end

  // a candidate enters only while the second place is free
  always_ff @(posedge clk) begin
    if (inv_pop & inv_valid[1]) begin
      inv_line[0] <= inv_line[1];
      inv_entry[0] <= inv_entry[1];
    end else if (candidate_insert & (inv_pop | ~inv_valid[0])) begin
      inv_line[0] <= candidate_line;
      inv_entry[0] <= candidate_entry;
    end
    if (candidate_insert & ~inv_pop & inv_valid[0]) begin
      inv_line[1] <= candidate_line;
      inv_entry[1] <= candidate_entry;
    end
  end

  assign vc_inv_valid = inv_valid[0];
  assign vc_inv_line = inv_line[0];

  // store busy: lookups or invalidates of the tracking entry remain
  logic [TRACKERS-1:0] busy_now;

  for (genvar e = 0; e < TRACKERS; e++) begin : g_store_busy
    assign busy_now[e] = (lookup_transfer & (lookup_entry == 3'(e)))
                       | (beat_valid[0] & (beat_entry[0] == 3'(e)))
                       | (beat_valid[1] & (beat_entry[1] == 3'(e)))
                       | (beat_valid[2] & (beat_entry[2] == 3'(e)))
                       | (beat_valid[3] & (beat_entry[3] == 3'(e)))
                       | (inv_valid[0] & (inv_entry[0] == 3'(e)))
                       | (inv_valid[1] & (inv_entry[1] == 3'(e)));
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      store_busy <= '0;
    end else begin
      store_busy <= busy_now;
    end
  end

endmodule
