module l1d_miss_unit #(
  parameter int LINE_BUFFERS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic [3:0]                  way_enable,

  input  logic [37:0]                 lookup_line,
  input  logic [7:0]                  lookup_index,
  output logic [2*LINE_BUFFERS-1:0]   lookup_match,

  input  logic                        decide_valid,
  input  logic [37:0]                 decide_line,
  input  logic [7:0]                  decide_index,
  input  logic                        decide_store,
  input  logic                        decide_half,
  input  logic [3:0]                  decide_tag_valid,
  input  logic [127:0]                decide_tag,
  input  logic [2*LINE_BUFFERS-1:0]   decide_match,
  input  logic                        decide_rev_done,
  input  logic [3:0]                  entry_valid,
  input  logic [119:0]                entry_address,
  input  logic [7:0]                  entry_color,
  input  logic [3:0]                  alias_way,
  input  logic [1:0]                  plru_way,
  output logic                        decide_allocate,
  output logic                        decide_wait,
  output logic [3:0]                  decide_buffer,
  output logic                        decide_restart,

  output logic                        rev_write_valid,
  output logic [1:0]                  rev_write_way,
  output logic [7:0]                  rev_write_set,
  output logic [33:0]                 rev_write_data,
  input  logic                        rev_write_accept,

  input  logic                        store_write,
  input  logic [7:0]                  store_index,
  input  logic [1:0]                  store_way,

  output logic                        slot_request,
  output logic [2:0]                  slot_operation,
  output logic [7:0]                  slot_set,
  output logic [1:0]                  slot_way,
  output logic [3:0]                  slot_owner,
  input  logic                        slot_grant,
  input  logic [2:0]                  slot_current_owner,
  output logic [33:0]                 slot_tag_data,
  output logic [511:0]                slot_line_data,
  input  logic                        capture_valid,
  input  logic                        capture_flush,
  input  logic [2:0]                  capture_operation,
  input  logic [3:0]                  capture_owner,
  input  logic [135:0]                tag_read_data,
  input  logic [511:0]                line_read_data,

  input  logic                        flush_victim_valid,
  input  logic [7:0]                  flush_victim_set,
  input  logic [1:0]                  flush_victim_way,
  input  logic [37:0]                 flush_victim_line,
  input  logic                        flush_victim_dirty,
  output logic                        flush_victim_accept,
  output logic                        idle,

  output logic                        fill_touch_valid,
  output logic [7:0]                  fill_touch_set,
  output logic [1:0]                  fill_touch_way,

  output logic                        l2_miss_valid,
  input  logic                        l2_miss_ready,
  output logic [37:0]                 l2_miss_addr,
  output logic                        l2_miss_half,
  output logic [2:0]                  l2_miss_buffer,
  input  logic                        l2_fill_valid,
  output logic                        l2_fill_ready,
  input  logic [2:0]                  l2_fill_buffer,
  input  logic                        l2_fill_half,
  input  logic [255:0]                l2_fill_data,
  output logic                        l2_evict_valid,
  input  logic                        l2_evict_ready,
  output logic [37:0]                 l2_evict_addr,
  output logic                        l2_evict_half,
  output logic [255:0]                l2_evict_data,

  output logic                        lsu_wake_valid,
  output logic [3:0]                  lsu_wake_buffer,
  output logic                        wake_next,
  output logic [3:0]                  wake_next_buffer,
  output logic                        beat_valid,
  output logic [2:0]                  beat_buffer,
  output logic                        beat_half,
  output logic [255:0]                beat_data,

  output logic                        alias_move_event,
  output logic                        paired_evict_event
);

  localparam int LB = LINE_BUFFERS;
  localparam int INDEX_BITS = (LINE_BUFFERS > 4) ? 3 : ((LINE_BUFFERS > 2) ? 2 : 1);
  localparam logic [2:0] TAG_READ = 3'd0;
  localparam logic [2:0] EVICT = 3'd1;
  localparam logic [2:0] MOVE_READ = 3'd2;
  localparam logic [2:0] LINE_WRITE = 3'd3;

  // fill buffers
  logic          fill_valid [LB];
  logic [37:0]   fill_line [LB];
  logic [7:0]    fill_set [LB];
  logic [1:0]    fill_way [LB];
  logic          fill_move [LB];
  logic [7:0]    fill_source [LB];
  logic          fill_store [LB];
  logic          fill_half [LB];
  logic [LB-1:0] fill_depend [LB];
  logic          fill_need_source_tag [LB];
  logic          fill_need_source_read [LB];
  logic          fill_need_miss [LB];
  logic          fill_first_beat [LB];
  logic          fill_have_data [LB];
  logic          fill_written [LB];
  logic [1:0]    fill_age [LB];
  logic          fill_waited [LB];
  logic          fill_dirty [LB];
  logic [511:0]  fill_data [LB];

  // victim buffers
  logic          victim_valid [LB];
  logic [37:0]   victim_line [LB];
  logic [7:0]    victim_set [LB];
  logic [1:0]    victim_way [LB];
  logic          victim_paired [LB];
  logic          victim_need_tag [LB];
  logic          victim_need_read [LB];
  logic          victim_dirty [LB];
  logic          victim_have_data [LB];
  logic          victim_sending [LB];
  logic          victim_sent [LB];
  logic [1:0]    victim_age [LB];
  logic          victim_waited [LB];
  logic [511:0]  victim_data [LB];

  // lookup of the miss in B
  for (genvar index = 0; index < LB; index++) begin : match
    assign lookup_match[index] = fill_valid[index] & (fill_line[index] == lookup_line);
    assign lookup_match[LB + index] = victim_valid[index] & (victim_line[index] == lookup_line);
  end

  // locations held by pending fills, moves and evictions
  function automatic logic held(input logic [7:0] set, input logic [1:0] way);
    logic result;
    result = 1'b0;
    for (int index = 0; index < LB; index++) begin
      if (fill_valid[index] & (fill_way[index] == way) &
          ((fill_set[index] == set) | (fill_move[index] & (fill_source[index] == set)))) begin
        result = 1'b1;
      end
      if (victim_valid[index] & (victim_way[index] == way) & (victim_set[index] == set)) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  // free buffers
  logic                  fill_free_any;
  logic [INDEX_BITS-1:0] fill_free_index;
  logic [LB-1:0]         victim_empty;
  logic                  victim_free_one;
  logic                  victim_free_two;
  logic [INDEX_BITS-1:0] victim_free_first;
  logic [INDEX_BITS-1:0] victim_free_second;

  always_comb begin
    fill_free_any = 1'b0;
    fill_free_index = '0;
    for (int index = LB - 1; index >= 0; index--) begin
      if (!fill_valid[index]) begin
        fill_free_any = 1'b1;
        fill_free_index = INDEX_BITS'(index);
      end
    end
    victim_free_two = 1'b0;
    victim_free_first = '0;
    victim_free_second = '0;
    for (int index = LB - 1; index >= 0; index--) begin
      victim_empty[index] = ~victim_valid[index];
      if (victim_empty[index]) begin
        victim_free_second = victim_free_first;
        victim_free_first = INDEX_BITS'(index);
      end
    end
    victim_free_one = |victim_empty;
    for (int index = 0; index < LB; index++) begin
      for (int other = index + 1; other < LB; other++) begin
        if (victim_empty[index] & victim_empty[other]) begin
          victim_free_two = 1'b1;
        end
      end
    end
  end

  // reverse-index write queue
  logic [1:0]  queue_way [4];
  logic [7:0]  queue_set [4];
  logic [33:0] queue_data [4];
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic        queue_space;

  assign queue_space = queue_count <= 3'd2;
  assign rev_write_valid = queue_count != 3'd0;
  assign rev_write_way = queue_way[queue_head];
  assign rev_write_set = queue_set[queue_head];
  assign rev_write_data = queue_data[queue_head];

  // decision of the miss in F
  logic [1:0]  color;
  logic [5:0]  line_index;
  logic [7:0]  physical_set;
  logic        matched;
  logic        matched_live;
  logic [3:0]  matched_buffer;
  logic [3:0]  main_valid;
  logic [3:0]  paired;
  logic [7:0]  victim_physical_set [4];
  logic [1:0]  cost [4];
  logic [3:0]  allowed;
  logic [3:0]  cheapest;
  logic [1:0]  chosen_way;
  logic        alias_found;
  logic [1:0]  alias_index;
  logic [1:0]  alias_color;
  logic        alias_allowed;
  logic        way_found;
  logic [1:0]  way;
  logic        take_main;
  logic        take_paired;
  logic        clear_main_entry;
  logic [37:0] main_line;
  logic [37:0] paired_line;
  logic [7:0]  paired_set;

  assign color = decide_index[7:6];
  assign line_index = decide_index[5:0];
  assign physical_set = decide_line[7:0];

  always_comb begin
    matched = 1'b0;
    matched_live = 1'b0;
    matched_buffer = 4'd0;
    for (int index = LB - 1; index >= 0; index--) begin
      if (decide_match[LB + index]) begin
        matched = 1'b1;
        matched_live = victim_valid[index];
        matched_buffer = 4'd8 + 4'(index);
      end
    end
    for (int index = LB - 1; index >= 0; index--) begin
      if (decide_match[index]) begin
        matched = 1'b1;
        matched_live = fill_valid[index];
        matched_buffer = 4'(index);
      end
    end
  end

  // the holds on the request's set and on each color of its line index are found in B and completed in F by
  // the allocation made in between, so that the reverse-index data only selects among them
  logic [3:0] held_main_lookup;
  logic [3:0] held_color_lookup [4];
  logic [3:0] held_main_early;
  logic [3:0] held_color_early [4];
  logic [3:0] held_main;
  logic [3:0] held_color [4];
  logic [3:0] held_paired;
  logic [3:0] alias_usable;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      held_main_lookup[index] = held(lookup_index, 2'(index));
      for (int other = 0; other < 4; other++) begin
        held_color_lookup[other][index] = held({2'(other), lookup_index[5:0]}, 2'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    held_main_early <= held_main_lookup;
    held_color_early <= held_color_lookup;
  end

  // locations taken by the allocation of the previous cycle
  logic       last_fill;
  logic [7:0] last_fill_set;
  logic [7:0] last_fill_source;
  logic       last_fill_move;
  logic [1:0] last_way;
  logic       last_victim [2];
  logic [7:0] last_victim_set [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_fill <= 1'b0;
      last_victim[0] <= 1'b0;
      last_victim[1] <= 1'b0;
    end else begin
      last_fill <= decide_allocate;
      last_victim[0] <= (decide_allocate & take_main) | flush_victim_accept;
      last_victim[1] <= decide_allocate & take_paired;
    end
  end

  always_ff @(posedge clk) begin
    last_fill_set <= decide_index;
    last_fill_source <= {alias_color, line_index};
    last_fill_move <= alias_found;
    last_way <= flush_victim_accept ? flush_victim_way : way;
    last_victim_set[0] <= flush_victim_accept ? flush_victim_set : decide_index;
    last_victim_set[1] <= paired_set;
  end

  function automatic logic held_last(input logic [7:0] set, input logic [1:0] held_way);
    logic result;
    result = (last_way == held_way) &
             ((last_fill & ((last_fill_set == set) | (last_fill_move & (last_fill_source == set)))) |
              (last_victim[0] & (last_victim_set[0] == set)) |
              (last_victim[1] & (last_victim_set[1] == set)));
    return result;
  endfunction

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      held_main[index] = held_main_early[index] | held_last(decide_index, 2'(index));
      for (int other = 0; other < 4; other++) begin
        held_color[other][index] = held_color_early[other][index] | held_last({2'(other), line_index}, 2'(index));
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      main_valid[index] = decide_tag_valid[index];
      paired[index] = entry_valid[index] & (entry_color[index*2 +: 2] != color);
      held_paired[index] = held_color[entry_color[index*2 +: 2]][index];
      victim_physical_set[index] = {decide_tag[index*32 +: 2], line_index};
      cost[index] = {1'b0, main_valid[index]} + {1'b0, paired[index]};
      allowed[index] = way_enable[index] & ~held_main[index] & ~(paired[index] & held_paired[index]) &
                       ((cost[index] == 2'd0) | ((cost[index] == 2'd1) & victim_free_one) | victim_free_two);
      alias_usable[index] = paired[index] & way_enable[index] & ~held_main[index] & ~held_paired[index] &
                            (~main_valid[index] | victim_free_one);
    end
  end

  // fewest evictions first, then the pseudo-LRU choice, then the lowest way
  always_comb begin
    cheapest = 4'd0;
    for (int level = 2; level >= 0; level--) begin
      logic [3:0] candidates;
      for (int index = 0; index < 4; index++) begin
        candidates[index] = allowed[index] & (cost[index] == 2'(level));
      end
      if (candidates != 4'd0) begin
        cheapest = candidates;
      end
    end
    chosen_way = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (cheapest[index]) begin
        chosen_way = 2'(index);
      end
    end
    if (cheapest[plru_way]) begin
      chosen_way = plru_way;
    end
  end

  // alias in another color
  always_comb begin
    alias_found = |alias_way;
    alias_index = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (alias_way[index]) begin
        alias_index = 2'(index);
      end
    end
    alias_color = entry_color[alias_index*2 +: 2];
    alias_allowed = |(alias_way & alias_usable);
  end

  assign way_found = alias_found ? alias_allowed : (allowed != 4'd0);
  assign way = alias_found ? alias_index : chosen_way;
  assign take_main = main_valid[way];
  assign take_paired = ~alias_found & paired[way];
  assign clear_main_entry = take_main & (victim_physical_set[way] != physical_set);


  assign main_line = {decide_tag[way*32 +: 32], line_index};
  assign paired_line = {entry_address[way*30 +: 30], physical_set};
  assign paired_set = {entry_color[way*2 +: 2], line_index};

  assign decide_allocate = decide_valid & ~matched & decide_rev_done & fill_free_any & queue_space & ~flush_victim_valid &
                           way_found;
  assign decide_wait = decide_valid & ((matched & matched_live) | decide_allocate);
  assign decide_buffer = matched ? matched_buffer : 4'(fill_free_index);

  // a restart is possible on a fill from L2 that has received no beat yet
  always_comb begin
    decide_restart = decide_allocate & ~alias_found;
    for (int index = 0; index < LB; index++) begin
      if (matched & (matched_buffer == 4'(index)) & fill_valid[index] & ~fill_move[index] &
          ~fill_first_beat[index]) begin
        decide_restart = 1'b1;
      end
    end
  end

  // slot requests: victims first, then fills, lowest buffer first
  logic [LB-1:0] fill_request;
  logic [LB-1:0] victim_request;

  always_comb begin
    slot_request = 1'b0;
    slot_operation = TAG_READ;
    slot_set = 8'd0;
    slot_way = 2'd0;
    slot_owner = 4'd0;
    for (int index = LB - 1; index >= 0; index--) begin
      fill_request[index] = 1'b0;
      if (fill_valid[index] & fill_move[index] & fill_need_source_tag[index]) begin
        fill_request[index] = 1'b1;
        slot_operation = TAG_READ;
        slot_set = fill_source[index];
      end else if (fill_valid[index] & fill_move[index] & fill_need_source_read[index]) begin
        fill_request[index] = 1'b1;
        slot_operation = MOVE_READ;
        slot_set = fill_source[index];
      end else if (fill_valid[index] & fill_have_data[index] & ~fill_written[index] &
                   (fill_depend[index] == '0)) begin
        fill_request[index] = 1'b1;
        slot_operation = LINE_WRITE;
        slot_set = fill_set[index];
      end
      if (fill_request[index]) begin
        slot_request = 1'b1;
        slot_way = fill_way[index];
        slot_owner = {1'b0, 3'(index)};
      end
    end
    for (int index = LB - 1; index >= 0; index--) begin
      victim_request[index] = 1'b0;
      if (victim_valid[index] & victim_need_tag[index]) begin
        victim_request[index] = 1'b1;
        slot_operation = TAG_READ;
      end else if (victim_valid[index] & victim_need_read[index]) begin
        victim_request[index] = 1'b1;
        slot_operation = EVICT;
      end
      if (victim_request[index]) begin
        slot_request = 1'b1;
        slot_set = victim_set[index];
        slot_way = victim_way[index];
        slot_owner = {1'b1, 3'(index)};
      end
    end
  end

  // line write of the slot in progress
  always_comb begin
    slot_tag_data = '0;
    slot_line_data = fill_data[0];
    for (int index = 0; index < LB; index++) begin
      if (slot_current_owner == 3'(index)) begin
        slot_tag_data = {1'b1, fill_move[index] ? fill_dirty[index] : fill_store[index], fill_line[index][37:6]};
        slot_line_data = fill_data[index];
      end
    end
  end

  logic capture_fill;
  logic capture_victim;
  logic [2:0] capture_index;
  logic [1:0] capture_way_of_owner;

  assign capture_fill = capture_valid & ~capture_flush & ~capture_owner[3];
  assign capture_victim = capture_valid & ~capture_flush & capture_owner[3];
  assign capture_index = capture_owner[2:0];

  always_comb begin
    capture_way_of_owner = 2'd0;
    for (int index = 0; index < LB; index++) begin
      if (capture_index == 3'(index)) begin
        capture_way_of_owner = capture_owner[3] ? victim_way[index] : fill_way[index];
      end
    end
  end

  assign fill_touch_valid = capture_fill & (capture_operation == LINE_WRITE);

  always_comb begin
    fill_touch_set = fill_set[0];
    fill_touch_way = fill_way[0];
    for (int index = 0; index < LB; index++) begin
      if (capture_index == 3'(index)) begin
        fill_touch_set = fill_set[index];
        fill_touch_way = fill_way[index];
      end
    end
  end

  logic captured_dirty;
  assign captured_dirty = tag_read_data[int'(capture_way_of_owner)*34 + 33] &
                          tag_read_data[int'(capture_way_of_owner)*34 + 32];

  // a buffer is freed three cycles after its last slot, so that requests which read the tags before that
  // slot still find it, and a buffer that a request waits on is freed with its wake-up
  logic [LB-1:0] fill_done;
  logic [LB-1:0] victim_done;
  logic [LB-1:0] fill_waiter;
  logic [LB-1:0] victim_waiter;
  logic          wake;
  logic [3:0]    wake_buffer;
  logic [LB-1:0] fill_free;
  logic [LB-1:0] victim_free;

  always_comb begin
    wake = 1'b0;
    wake_buffer = 4'd0;
    for (int index = 0; index < LB; index++) begin
      fill_done[index] = fill_valid[index] & fill_written[index] & (fill_age[index] == 2'd3);
      victim_done[index] = victim_valid[index] & ~victim_need_tag[index] & ~victim_need_read[index] &
                           (~victim_dirty[index] | victim_sent[index]) & (victim_age[index] == 2'd3);
      fill_waiter[index] = fill_waited[index] | (decide_valid & decide_match[index]);
      victim_waiter[index] = victim_waited[index] | (decide_valid & decide_match[LB + index]);
    end
    for (int index = LB - 1; index >= 0; index--) begin
      if (victim_done[index] & victim_waiter[index]) begin
        wake = 1'b1;
        wake_buffer = 4'd8 + 4'(index);
      end
    end
    for (int index = LB - 1; index >= 0; index--) begin
      if (fill_done[index] & fill_waiter[index]) begin
        wake = 1'b1;
        wake_buffer = 4'(index);
      end
    end
    for (int index = 0; index < LB; index++) begin
      fill_free[index] = fill_done[index] & (~fill_waiter[index] | (wake_buffer == 4'(index)));
      victim_free[index] = victim_done[index] & (~victim_waiter[index] | (wake_buffer == 4'd8 + 4'(index)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      lsu_wake_valid <= 1'b0;
      lsu_wake_buffer <= 4'd0;
    end else begin
      lsu_wake_valid <= wake;
      lsu_wake_buffer <= wake ? wake_buffer : 4'd0;
    end
  end

  // miss channel
  logic          miss_load;
  logic [LB-1:0] miss_pick;

  always_comb begin
    miss_pick = '0;
    for (int index = LB - 1; index >= 0; index--) begin
      if (fill_valid[index] & fill_need_miss[index]) begin
        miss_pick = '0;
        miss_pick[index] = 1'b1;
      end
    end
  end

  assign miss_load = (~l2_miss_valid | l2_miss_ready) & (miss_pick != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      l2_miss_valid <= 1'b0;
      l2_miss_addr <= '0;
      l2_miss_half <= 1'b0;
      l2_miss_buffer <= 3'd0;
    end else if (miss_load) begin
      l2_miss_valid <= 1'b1;
      for (int index = 0; index < LB; index++) begin
        if (miss_pick[index]) begin
          l2_miss_addr <= fill_line[index];
          l2_miss_half <= fill_half[index];
          l2_miss_buffer <= 3'(index);
        end
      end
    end else if (l2_miss_ready) begin
      l2_miss_valid <= 1'b0;
    end
  end

  // fill channel, registered on entry
  logic         fill_in_valid;
  logic [2:0]   fill_in_buffer;
  logic         fill_in_half;
  logic [255:0] fill_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      l2_fill_ready <= 1'b0;
      fill_in_valid <= 1'b0;
    end else begin
      l2_fill_ready <= 1'b1;
      fill_in_valid <= l2_fill_valid & l2_fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_fill_valid & l2_fill_ready) begin
      fill_in_buffer <= l2_fill_buffer;
      fill_in_half <= l2_fill_half;
      fill_in_data <= l2_fill_data;
    end
  end

  // eviction channel
  logic          evict_load;
  logic [LB-1:0] evict_pick;
  logic [2:0]    evict_owner;
  logic [255:0]  evict_upper;

  always_comb begin
    evict_pick = '0;
    for (int index = LB - 1; index >= 0; index--) begin
      if (victim_valid[index] & victim_have_data[index] & victim_dirty[index] & ~victim_sending[index] &
          ~victim_sent[index]) begin
        evict_pick = '0;
        evict_pick[index] = 1'b1;
      end
    end
  end

  assign evict_load = ~l2_evict_valid & (evict_pick != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      l2_evict_valid <= 1'b0;
      l2_evict_half <= 1'b0;
      l2_evict_addr <= '0;
      evict_owner <= 3'd0;
    end else if (evict_load) begin
      l2_evict_valid <= 1'b1;
      l2_evict_half <= 1'b0;
      for (int index = 0; index < LB; index++) begin
        if (evict_pick[index]) begin
          l2_evict_addr <= victim_line[index];
          evict_owner <= 3'(index);
        end
      end
    end else if (l2_evict_valid & l2_evict_ready) begin
      l2_evict_half <= ~l2_evict_half;
      if (l2_evict_half) begin
        l2_evict_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evict_load) begin
      for (int index = 0; index < LB; index++) begin
        if (evict_pick[index]) begin
          l2_evict_data <= victim_data[index][255:0];
          evict_upper <= victim_data[index][511:256];
        end
      end
    end else if (l2_evict_valid & l2_evict_ready & ~l2_evict_half) begin
      l2_evict_data <= evict_upper;
    end
  end

  assign beat_valid = fill_in_valid;
  assign beat_buffer = fill_in_buffer;
  assign beat_half = fill_in_half;
  assign beat_data = fill_in_data;
  assign wake_next = wake;
  assign wake_next_buffer = wake_buffer;

  logic evict_finish;
  assign evict_finish = l2_evict_valid & l2_evict_ready & l2_evict_half;

  // buffer state
  assign flush_victim_accept = flush_victim_valid & victim_free_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < LB; index++) begin
        fill_valid[index] <= 1'b0;
        victim_valid[index] <= 1'b0;
      end
    end else begin
      for (int index = 0; index < LB; index++) begin
        if (fill_free[index]) begin
          fill_valid[index] <= 1'b0;
        end
        if (victim_free[index]) begin
          victim_valid[index] <= 1'b0;
        end
      end
      if (decide_allocate) begin
        fill_valid[fill_free_index] <= 1'b1;
        if (take_main) begin
          victim_valid[victim_free_first] <= 1'b1;
        end
        if (take_paired & take_main) begin
          victim_valid[victim_free_second] <= 1'b1;
        end else if (take_paired) begin
          victim_valid[victim_free_first] <= 1'b1;
        end
      end
      if (flush_victim_accept) begin
        victim_valid[victim_free_first] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // fill buffers
    for (int index = 0; index < LB; index++) begin
      if (fill_valid[index] & (fill_written[index] | fill_age[index] != 2'd0) & (fill_age[index] != 2'd3)) begin
        fill_age[index] <= fill_age[index] + 2'd1;
      end
      if (fill_free[index]) begin
        fill_waited[index] <= 1'b0;
      end else if (decide_wait & (decide_buffer == 4'(index))) begin
        fill_waited[index] <= 1'b1;
      end
      if (store_write & fill_move[index] & fill_need_source_read[index] & (fill_source[index] == store_index) &
          (fill_way[index] == store_way)) begin
        fill_dirty[index] <= 1'b1;
      end
      for (int victim = 0; victim < LB; victim++) begin
        if (slot_grant & (slot_operation == EVICT) & (slot_owner == {1'b1, 3'(victim)})) begin
          fill_depend[index][victim] <= 1'b0;
        end
      end
      if (slot_grant & (slot_owner == {1'b0, 3'(index)})) begin
        case (slot_operation)
          TAG_READ: fill_need_source_tag[index] <= 1'b0;
          MOVE_READ: fill_need_source_read[index] <= 1'b0;
          default: begin
            fill_written[index] <= 1'b1;
            fill_age[index] <= 2'd0;
          end
        endcase
      end
      if (capture_fill & (capture_index == 3'(index))) begin
        if (capture_operation == TAG_READ) begin
          fill_dirty[index] <= fill_dirty[index] | captured_dirty;
        end
        if (capture_operation == MOVE_READ) begin
          fill_data[index] <= line_read_data;
          fill_have_data[index] <= 1'b1;
        end
      end
      if (miss_load & miss_pick[index]) begin
        fill_need_miss[index] <= 1'b0;
      end
      if (fill_in_valid & (fill_in_buffer == 3'(index)) & fill_valid[index] & ~fill_move[index] &
          ~fill_have_data[index]) begin
        if (fill_in_half) begin
          fill_data[index][511:256] <= fill_in_data;
        end else begin
          fill_data[index][255:0] <= fill_in_data;
        end
        fill_first_beat[index] <= 1'b1;
        if (fill_first_beat[index]) begin
          fill_have_data[index] <= 1'b1;
        end
      end
    end
    if (fill_free_any) begin
      fill_line[fill_free_index] <= decide_line;
      fill_set[fill_free_index] <= decide_index;
      fill_way[fill_free_index] <= way;
      fill_move[fill_free_index] <= alias_found;
      fill_source[fill_free_index] <= {alias_color, line_index};
      fill_store[fill_free_index] <= decide_store;
      fill_half[fill_free_index] <= decide_half;
      fill_need_source_tag[fill_free_index] <= alias_found;
      fill_need_source_read[fill_free_index] <= alias_found;
      fill_need_miss[fill_free_index] <= ~alias_found;
      fill_first_beat[fill_free_index] <= 1'b0;
      fill_have_data[fill_free_index] <= 1'b0;
      fill_written[fill_free_index] <= 1'b0;
      fill_age[fill_free_index] <= 2'd0;
      fill_waited[fill_free_index] <= 1'b1;
      fill_dirty[fill_free_index] <= 1'b0;
      fill_depend[fill_free_index] <= '0;
      if (take_main) begin
        fill_depend[fill_free_index][victim_free_first] <= 1'b1;
      end
      if (take_paired) begin
        fill_depend[fill_free_index][take_main ? victim_free_second : victim_free_first] <= 1'b1;
      end
    end

    // victim buffers
    for (int index = 0; index < LB; index++) begin
      if (victim_valid[index] & ~victim_need_read[index] & (victim_age[index] != 2'd3)) begin
        victim_age[index] <= victim_age[index] + 2'd1;
      end
      if (victim_free[index]) begin
        victim_waited[index] <= 1'b0;
      end else if (decide_wait & (decide_buffer == 4'd8 + 4'(index))) begin
        victim_waited[index] <= 1'b1;
      end
      if (store_write & victim_need_read[index] & (victim_set[index] == store_index) &
          (victim_way[index] == store_way)) begin
        victim_dirty[index] <= 1'b1;
      end
      if (slot_grant & (slot_owner == {1'b1, 3'(index)})) begin
        if (slot_operation == TAG_READ) begin
          victim_need_tag[index] <= 1'b0;
        end else begin
          victim_need_read[index] <= 1'b0;
          victim_age[index] <= 2'd0;
        end
      end
      if (capture_victim & (capture_index == 3'(index))) begin
        if (capture_operation == TAG_READ) begin
          victim_dirty[index] <= victim_dirty[index] | captured_dirty;
        end else begin
          victim_data[index] <= line_read_data;
          victim_have_data[index] <= 1'b1;
        end
      end
      if (evict_load & evict_pick[index]) begin
        victim_sending[index] <= 1'b1;
      end
      if (evict_finish & (evict_owner == 3'(index))) begin
        victim_sending[index] <= 1'b0;
        victim_sent[index] <= 1'b1;
      end
    end
    if (victim_free_one) begin
      victim_line[victim_free_first] <= take_main ? main_line : paired_line;
      victim_set[victim_free_first] <= take_main ? decide_index : paired_set;
      victim_way[victim_free_first] <= way;
      victim_paired[victim_free_first] <= ~take_main;
      victim_need_tag[victim_free_first] <= 1'b1;
      victim_need_read[victim_free_first] <= 1'b1;
      victim_dirty[victim_free_first] <= 1'b0;
      victim_have_data[victim_free_first] <= 1'b0;
      victim_sending[victim_free_first] <= 1'b0;
      victim_sent[victim_free_first] <= 1'b0;
      victim_age[victim_free_first] <= 2'd0;
      victim_waited[victim_free_first] <= 1'b0;
    end
    if (victim_free_two) begin
      victim_line[victim_free_second] <= paired_line;
      victim_set[victim_free_second] <= paired_set;
      victim_way[victim_free_second] <= way;
      victim_paired[victim_free_second] <= 1'b1;
      victim_need_tag[victim_free_second] <= 1'b1;
      victim_need_read[victim_free_second] <= 1'b1;
      victim_dirty[victim_free_second] <= 1'b0;
      victim_have_data[victim_free_second] <= 1'b0;
      victim_sending[victim_free_second] <= 1'b0;
      victim_sent[victim_free_second] <= 1'b0;
      victim_age[victim_free_second] <= 2'd0;
      victim_waited[victim_free_second] <= 1'b0;
    end
    if (flush_victim_accept) begin
      victim_line[victim_free_first] <= flush_victim_line;
      victim_set[victim_free_first] <= flush_victim_set;
      victim_way[victim_free_first] <= flush_victim_way;
      victim_paired[victim_free_first] <= 1'b0;
      victim_need_tag[victim_free_first] <= 1'b0;
      victim_need_read[victim_free_first] <= 1'b1;
      victim_dirty[victim_free_first] <= flush_victim_dirty;
      victim_have_data[victim_free_first] <= 1'b0;
      victim_sending[victim_free_first] <= 1'b0;
      victim_sent[victim_free_first] <= 1'b0;
      victim_age[victim_free_first] <= 2'd0;
      victim_waited[victim_free_first] <= 1'b0;
    end
  end

  // each decision queues two reverse-index writes, the new entry and the clear of the main victim's entry, and
  // the new entry is written twice where there is none to clear, so that the count does not wait for the way choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + (decide_allocate ? 3'd2 : 3'd0) - (rev_write_accept ? 3'd1 : 3'd0);
      if (rev_write_accept) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  logic [1:0] queue_tail;
  assign queue_tail = queue_head + queue_count[1:0];

  always_ff @(posedge clk) begin
    if (queue_space) begin
      queue_way[queue_tail] <= way;
      queue_set[queue_tail] <= physical_set;
      queue_data[queue_tail] <= {1'b1, decide_line[37:8], color, 1'b0};
      queue_way[queue_tail + 2'd1] <= way;
      queue_set[queue_tail + 2'd1] <= clear_main_entry ? victim_physical_set[way] : physical_set;
      queue_data[queue_tail + 2'd1] <= clear_main_entry ? 34'd0 : {1'b1, decide_line[37:8], color, 1'b0};
    end
  end

  always_comb begin
    idle = (queue_count == 3'd0) & ~l2_miss_valid & ~l2_evict_valid & ~fill_in_valid;
    for (int index = 0; index < LB; index++) begin
      if (fill_valid[index] | victim_valid[index]) begin
        idle = 1'b0;
      end
    end
  end

  logic fill_move_of_owner;
  logic victim_paired_of_owner;

  assign alias_move_event = slot_grant & ~slot_owner[3] & (slot_operation == LINE_WRITE) & fill_move_of_owner;
  assign paired_evict_event = slot_grant & slot_owner[3] & (slot_operation == EVICT) & victim_paired_of_owner;

  always_comb begin
    fill_move_of_owner = 1'b0;
    victim_paired_of_owner = 1'b0;
    for (int index = 0; index < LB; index++) begin
      if (slot_owner[2:0] == 3'(index)) begin
        fill_move_of_owner = fill_move[index];
        victim_paired_of_owner = victim_paired[index];
      end
    end
  end

endmodule
