module deskew_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic        other_valid,
  input  logic [10:0] other_pointer,
  input  logic [10:0] other_move_word,
  input  logic [10:0] other_move_idle,
  input  logic        other_at_limit,
  input  logic        other_move_possible,
  input  logic        forcing_possible,
  input  logic  [7:0] absence_limit,
  input  logic  [1:0] commanded_profile,

  input  logic        read_slot,
  input  logic  [6:0] time_now,
  input  logic        read_enable,
  input  logic        read_done,
  input  logic        read_go,
  input  logic [10:0] read_pointer,
  input  logic [10:0] base_pointer,
  input  logic        read_step,
  input  logic        read_jump,

  output logic        memory_enable,
  output logic        memory_write,
  output logic  [8:0] memory_address,
  output logic [63:0] memory_data,

  output logic [10:0] write_pointer,
  output logic [10:0] write_move_word,
  output logic [10:0] write_move_idle,
  output logic        write_at_limit,
  output logic        write_move_possible,
  output logic [63:0] input_word,
  output logic        bypass_hit,
  output logic        range_hit,
  output logic        start_valid,
  output logic [10:0] start_pointer,
  output logic        absent,
  output logic        timing_placed,
  output logic  [1:0] write_profile,
  output logic [15:0] absence_count,
  output logic [15:0] mismatch_count
);

  logic [63:0] rx_word;
  logic        word_clk;
  logic  [3:0] input_tags;
  logic [11:0] input_first;
  logic  [4:1] pair_enable;
  logic  [4:1] pair_clk;
  logic        pointer_enable;
  logic        pointer_clk;
  logic        silence_enable;
  logic        silence_clk;
  logic        relation_enable;
  logic        relation_clk;
  logic        range_enable;
  logic        range_clk;
  logic        event_enable;
  logic        event_clk;

  logic        pending;
  logic [10:0] input_pointer;
  logic  [7:0] silence;
  logic  [7:0] limit;
  logic        at_limit;
  logic        trigger;
  logic        became_absent;
  logic        record;
  logic [10:0] absence_pointer;
  logic [10:0] return_pointer;
  logic [10:0] return_gap;
  logic        return_ahead;
  logic        compensate;
  logic [10:0] own_pointer;
  logic [10:0] own_trail;
  logic [10:0] trail;
  logic [10:0] read_plus;
  logic        own_behind;
  logic        follow;
  logic [10:0] word_pointer;
  logic [10:0] word_plus;
  logic [10:0] pointer_plus;
  logic [10:0] relation;
  logic [10:0] relation_sample;
  logic [10:0] relation_base;
  (* keep *) logic [10:0] relation_word;
  (* keep *) logic [10:0] relation_idle;
  logic [10:0] relation_moved;
  logic        relation_armed;
  logic        relation_due;
  logic        related;
  logic        gap_seen;
  logic  [6:0] stamp;
  logic  [6:0] elapsed;
  logic        stale_set;
  logic        stale_clear;
  logic        stale;
  logic        stale_enable;
  logic        stale_clk;
  logic  [5:0] interval;
  logic  [4:0] period;
  logic  [4:0] settle;
  logic        period_held;
  logic        timed_gap;
  (* keep *) logic [10:0] start_on_growth;
  (* keep *) logic [10:0] end_on_growth;
  logic [10:0] pointer_next;
  logic [10:0] jump_pointer;
  logic [10:0] range_start;
  logic [10:0] range_end;
  logic        range_active;
  logic [10:0] range1_start;
  logic [10:0] range1_end;
  logic        range1_active;
  logic        start_since_newest;
  logic        start_between;
  logic        first_lap_done;
  logic        first_lap_hit;
  logic [10:0] hit_offset;
  logic [10:0] hit_size;
  logic [10:0] hit1_offset;
  logic [10:0] hit1_size;
  logic        newest_reached;
  logic        older_reached;
  logic        extend_newest;
  logic [10:0] fresh_size;
  logic [10:0] extended_size;
  logic [10:0] merged_size;
  (* keep *) logic [10:0] fresh_start;
  (* keep *) logic [10:0] extended_start;
  (* keep *) logic [10:0] merged_start;
  logic  [1:0] newest_free;
  logic  [1:0] older_free;
  logic  [1:0] shift_newest;
  logic  [1:0] merge;
  logic  [1:0] merge_older;
  logic  [1:0] newest_jump;
  (* keep *) logic [10:0] jump_start [2];
  (* keep *) logic [10:0] return_start [2];
  logic [10:0] return_extended_size;
  (* keep *) logic [10:0] return_extended_start;
  logic [10:0] update_start [2];
  logic [10:0] update_end [2];
  logic  [1:0] update_active;
  logic  [1:0] update_between;
  logic        mismatch;
  logic [10:0] queue [4];
  logic  [1:0] queue_head;
  logic  [1:0] queue_tail;
  logic  [1:0] head_next;
  logic  [2:0] queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [10:0] head_distance;
  logic [10:0] base_head_distance;
  logic        pop_possible;

  // input register
  // The demodulators may drive any data between words. It is masked with the valid,
  // so that it toggles nothing behind the port.
  assign rx_word = rx_data & {64{rx_valid}};

  // The port has no backpressure, so the gates of the input register open on the
  // port's valid itself. Lane pairs outside the write profile, and lanes 2 to 9 of
  // a pilot word, keep their clock off and hold their previous contents.
  // The gate also opens in reset. A reset held from time zero has no falling edge
  // in two-state simulation, and the nonzero reset values behind it are then
  // loaded only by a clock edge.
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rx_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  for (genvar pair = 1; pair < 5; pair++) begin : g_pair
    assign pair_enable[pair] = rx_valid & !rx_word[61] & (pair < 2 + int'(write_profile));

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_enable[pair]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[pair])
    );

    logic [11:0] lanes;

    always_ff @(posedge pair_clk[pair] or negedge rst_n) begin
      if (!rst_n) begin
        lanes <= '0;
      end else begin
        lanes <= rx_word[12 * pair +: 12];
      end
    end

    assign input_word[12 * pair +: 12] = lanes;
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_tags <= '0;
      input_first <= '0;
      input_pointer <= '0;
      write_profile <= 2'd3;
    end else begin
      input_tags <= rx_word[63:60];
      input_first <= rx_word[11:0];
      input_pointer <= word_pointer;
      if (rx_word[60]) begin
        write_profile <= rx_word[63:62];
      end
    end
  end

  // word timing
  // A word that moves to another cycle of its symbol period can show the pointer
  // relation of a one-word gap, but it comes less than two periods after the last one.
  // A place one ahead is therefore taken only for a word exactly two periods late, and
  // only once the period has held for as many intervals as it has cycles, since no
  // drift of the words within their periods lasts that long. An interval of twice
  // the period leaves the period and its repeats alone only when its word takes a
  // place ahead. Any other one is a new period, so that a word that drifts round
  // its period and wraps cannot build up repeats.
  // The interval is read off a shared time base against the time of the last word,
  // so that no register of this unit clocks between words. The base wraps after 128
  // cycles, and a stale flag, set at a time-base edge once 63 cycles have passed,
  // holds the interval at 63 from then on. The flag is the difference of two bits,
  // one set on the time base's clock and one cleared on the word's.
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
      stale_clear <= 1'b0;
    end else begin
      stamp <= time_now;
      stale_clear <= stale_set;
    end
  end

  assign elapsed = time_now - stamp;
  assign stale = stale_set ^ stale_clear;
  assign interval = (stale | elapsed[6] | (elapsed[5:0] == 6'h3f)) ? 6'h3f : elapsed[5:0];

  assign stale_enable = read_slot & !stale & !rx_valid & (elapsed[6] | (elapsed[5:0] == 6'h3f));

  clock_gate u_stale_gate (
    .clk         (clk),
    .enable      (stale_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stale_clk)
  );

  always_ff @(posedge stale_clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_set <= 1'b1;
    end else begin
      stale_set <= !stale_clear;
    end
  end

  assign period_held = (settle == 5'd0) & (period != 5'd0);
  assign timed_gap = (interval == {period, 1'b0}) & (period != 5'd0);

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= '0;
      settle <= '0;
    end else if (rx_valid & !(timed_gap & return_ahead)) begin
      if (interval == {1'b0, period}) begin
        settle <= settle - {4'd0, settle != 5'd0};
      end else begin
        period <= interval[5] ? 5'd0 : interval[4:0];
        settle <= interval[4:0];
      end
    end
  end

  assign input_word[63:60] = input_tags;
  assign input_word[11:0] = input_first;

  // word valid, always clocked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      pending <= rx_valid | (pending & read_slot);
      mismatch <= rx_valid & rx_word[60] & (rx_word[63:62] != commanded_profile);
    end
  end

  // sram port, write slot and read slot
  assign memory_enable = read_slot ? read_enable : pending;
  assign memory_write = !read_slot & pending;
  // the address moves only for a write, so that an idle slot leaves it alone
  assign memory_address = memory_write ? input_pointer[8:0] : read_pointer[8:0];
  assign memory_data = input_word;

  assign bypass_hit = pending & (read_pointer == input_pointer);

  // absence detection
  assign limit = (absence_limit < 8'd4) ? 8'd4 : absence_limit;
  // The port valids only select between values formed from registers, so that
  // the input paths stay short.
  assign at_limit = {1'b0, silence} + 9'd1 >= {1'b0, limit};
  assign trigger = !absent & !rx_valid & other_valid & at_limit;
  assign absence_pointer = other_pointer + 11'd1 - relation;
  assign pointer_plus = write_pointer + 11'd1;

  // return after a gap
  // A place one ahead also needs a relation sampled since the last gap of either
  // carrier: two live words since the last own word (one in the same cycle counting),
  // a second own word without a live one, or an absence. The flag clears after the
  // word that shows the gap. A word in the cycle after a sample stays in place,
  // because the pending sample is taken from the pointers as they stand.
  assign return_pointer = other_pointer - relation;
  assign return_gap = return_pointer - write_pointer;
  assign return_ahead = !absent & !relation_due & (return_gap[10:9] == 2'b00)
                      & ((return_gap[8:1] != 8'd0) | (return_gap[0] & related & period_held & timed_gap));
  assign compensate = rx_valid & return_ahead;
  assign own_pointer = return_ahead ? return_pointer : write_pointer;

  // A forced read that finds no word of this carrier takes its write pointer
  // along, and a word taken at that edge lands on the place after the one read,
  // so that the carrier is readable again at once.
  assign read_plus = read_pointer + 11'd1;
  assign trail = read_pointer - write_pointer;
  assign own_trail = read_pointer - own_pointer;
  assign follow = read_go & !trail[10] & !absent;
  assign own_behind = read_go & !own_trail[10];
  assign word_pointer = own_behind ? read_plus : own_pointer;
  assign word_plus = own_behind ? read_plus + 11'd1 : (return_ahead ? absence_pointer : pointer_plus);

  // a fade detection or a return records its missing places alike
  assign record = trigger | compensate;
  assign jump_pointer = rx_valid ? return_pointer : absence_pointer;

  always_comb begin
    pointer_next = write_pointer;
    if (trigger) begin
      pointer_next = absence_pointer;
    end else if (rx_valid) begin
      pointer_next = word_plus;
    end else if (follow) begin
      pointer_next = read_plus;
    end else if (absent & other_valid) begin
      pointer_next = pointer_plus;
    end
  end

  // A forced read that takes the pointer along moves it past its own step. The
  // other side adds the move to its relation, so that the move never counts as a
  // gap of that carrier. The move is formed as if the read goes, for an own word
  // and for none, and the other side selects with the port valids and read_go,
  // which settle last. Without an own word a fade detection takes no move, and
  // the other side knows it from the limit and its own valid.
  assign write_move_word = own_trail[10] ? '0 : own_trail + 11'd1;
  assign write_move_idle = (trail[10] | absent) ? '0 : trail + 11'd1;
  assign write_at_limit = at_limit;
  assign write_move_possible = !trail[10];

  assign pointer_enable = rx_valid | other_valid | became_absent | follow;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // Words placed by timing alone, after a fade detection, a place taken ahead or a
  // forced read that takes the pointer along, may lie a place or two off. The flag
  // tells the read side's alignment that it may meet such a word. Until it is set,
  // every word of this carrier lies where the pointer relation puts it.
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      became_absent <= 1'b0;
      relation_armed <= 1'b0;
      timing_placed <= 1'b0;
    end else begin
      became_absent <= trigger;
      write_pointer <= pointer_next;
      if (trigger | compensate | follow | (rx_valid & own_behind)) begin
        timing_placed <= 1'b1;
      end
      if (other_valid) begin
        relation_armed <= 1'b0;
      end else if (rx_valid) begin
        relation_armed <= 1'b1;
      end
    end
  end

  // absence counter
  // Words of both carriers in the same cycle leave the count at zero, so its
  // gate opens for an own word only when there is a count to clear. An absent
  // carrier always has a count, because the flag is set at the limit of 4 or more.
  assign silence_enable = (rx_valid & (silence != 8'd0)) | (other_valid & !rx_valid & !absent);

  clock_gate u_silence_gate (
    .clk         (clk),
    .enable      (silence_enable),
    .test_enable (scan_en),
    .gated_clk   (silence_clk)
  );

  always_ff @(posedge silence_clk or negedge rst_n) begin
    if (!rst_n) begin
      silence <= '0;
      absent <= 1'b0;
    end else if (rx_valid) begin
      silence <= '0;
      absent <= 1'b0;
    end else if (trigger) begin
      absent <= 1'b1;
    end else if (other_valid & !absent & (silence != 8'hff)) begin
      silence <= silence + 8'd1;
    end
  end

  // pointer relation, sampled by the first live word after each own word
  // The sample is taken a cycle later from the pointers that both words have
  // moved, which is early enough because a jump needs at least four live words.
  // The other carrier's forced-read move is added at the edge that makes it, in
  // a sample as well. read_go settles too late for a gate enable, so the clock
  // opens in every read slot in which the other side's read pointer has reached
  // its write pointer and this carrier's buffer can force the read, the only slots
  // with a move.
  assign gap_seen = absent | (rx_valid & ((silence[7:1] != 7'd0) | (silence[0] & other_valid) | (relation_armed & !other_valid)));
  assign relation_enable = other_valid | relation_due | (read_slot & other_move_possible & forcing_possible)
                         | (related & gap_seen);
  assign relation_sample = other_pointer - write_pointer;
  assign relation_base = relation_due ? relation_sample : relation;
  assign relation_word = relation_base + other_move_word;
  assign relation_idle = relation_base + other_move_idle;
  assign relation_moved = other_valid ? relation_word : ((rx_valid & other_at_limit) ? relation_base : relation_idle);

  clock_gate u_relation_gate (
    .clk         (clk),
    .enable      (relation_enable),
    .test_enable (scan_en),
    .gated_clk   (relation_clk)
  );

  always_ff @(posedge relation_clk or negedge rst_n) begin
    if (!rst_n) begin
      relation <= '0;
      relation_due <= 1'b0;
      related <= 1'b0;
    end else begin
      relation_due <= other_valid & (relation_armed | rx_valid);
      related <= !gap_seen & (related | relation_due);
      relation <= read_go ? relation_moved : relation_base;
    end
  end

  // words not written since the reset
  // Until the write pointer first reaches 1024, every place written since the
  // reset has bit 10 clear, so a read pointer with bit 10 set lies below pointer 0
  // and its SRAM word dates from before the reset. Later no read pointer that is
  // at most 513 behind can fall below pointer 0.
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lap_done <= 1'b0;
    end else if (write_pointer[10]) begin
      first_lap_done <= 1'b1;
    end
  end

  assign first_lap_hit = !first_lap_done & !write_pointer[10] & read_pointer[10];

  // missing ranges
  // Entry 0 holds the newest range and entry 1 the older one. Entry 0 resets to
  // the half lap below pointer 0.
  assign hit_offset = read_pointer - range_start;
  assign hit_size = range_end - range_start;
  assign hit1_offset = read_pointer - range1_start;
  assign hit1_size = range1_end - range1_start;
  assign range_hit = (range_active & (hit_offset < hit_size)) | (range1_active & (hit1_offset < hit1_size))
                   | first_lap_hit;

  assign newest_reached = (read_pointer - range_end) < 11'd1024;
  assign older_reached = (read_pointer - range1_end) < 11'd1024;

  // start candidates from registers only, each within 513 words of its end
  // A fade detection jumps to absence_pointer and a return to return_pointer. Both
  // sets of starts are formed, and the port valid only selects one. A return's
  // fresh range is under 512 words, so it needs no clip.
  assign extend_newest = range_active & (range_end == write_pointer);
  assign fresh_size = absence_pointer - write_pointer;
  assign extended_size = absence_pointer - range_start;
  assign return_extended_size = return_pointer - range_start;
  assign merged_size = range_end - range1_start;

  always_comb begin
    if (fresh_size[10]) begin
      fresh_start = absence_pointer;
    end else if (fresh_size > 11'd513) begin
      fresh_start = absence_pointer - 11'd513;
    end else begin
      fresh_start = write_pointer;
    end
    if (extended_size[10]) begin
      extended_start = absence_pointer;
    end else if (extended_size > 11'd513) begin
      extended_start = absence_pointer - 11'd513;
    end else begin
      extended_start = range_start;
    end
    if (return_extended_size[10]) begin
      return_extended_start = return_pointer;
    end else if (return_extended_size > 11'd513) begin
      return_extended_start = return_pointer - 11'd513;
    end else begin
      return_extended_start = range_start;
    end
    if (merged_size > 11'd513) begin
      merged_start = range_end - 11'd513;
    end else begin
      merged_start = range1_start;
    end
  end

  assign start_on_growth = (hit_size == 11'd513) ? range_start + 11'd1 : range_start;
  assign end_on_growth = range_end + 11'd1;

  // A third range merges two. An entry released by the read in the same cycle
  // counts as free, so that no range is merged needlessly. Both outcomes of a
  // trigger, with and without a read in its cycle, are formed from registers, so
  // that the port valids and the read decision only select one.
  for (genvar read = 0; read < 2; read++) begin : g_outcome
    assign newest_free[read] = !range_active | ((read != 0) & newest_reached);
    assign older_free[read] = !range1_active | ((read != 0) & older_reached);
    assign shift_newest[read] = !extend_newest & !newest_free[read] & older_free[read];
    assign merge[read] = !extend_newest & !newest_free[read] & !older_free[read];
    assign merge_older[read] = merge[read] & start_since_newest & !start_between;
    assign newest_jump[read] = extend_newest | (merge[read] & !merge_older[read]);
    assign jump_start[read] = newest_jump[read] ? extended_start : fresh_start;
    assign return_start[read] = newest_jump[read] ? return_extended_start : write_pointer;

    always_comb begin
      update_start[read] = range1_start;
      update_end[read] = range1_end;
      update_active[read] = range1_active & !((read != 0) & older_reached);
      update_between[read] = start_between;
      if (shift_newest[read]) begin
        update_start[read] = range_start;
        update_end[read] = range_end;
        update_active[read] = 1'b1;
        update_between[read] = start_since_newest;
      end else if (merge_older[read]) begin
        update_start[read] = merged_start;
        update_end[read] = range_end;
        update_active[read] = 1'b1;
        update_between[read] = 1'b1;
      end else if (newest_free[read]) begin
        update_between[read] = start_between | start_since_newest;
      end
    end
  end

  assign range_enable = (other_valid & (absent | at_limit)) | compensate | (read_step & (range_active | range1_active))
                      | (rx_valid & rx_word[60]) | !rst_n;

  clock_gate u_range_gate (
    .clk         (clk),
    .enable      (range_enable),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_start <= 11'h600;
      range_end <= '0;
      range_active <= 1'b1;
      range1_start <= '0;
      range1_end <= '0;
      range1_active <= 1'b0;
      start_since_newest <= 1'b0;
      start_between <= 1'b0;
    end else begin
      if (record) begin
        range_end <= jump_pointer;
        range_active <= 1'b1;
        range_start <= rx_valid ? return_start[read_done] : jump_start[read_done];
        start_since_newest <= 1'b0;
      end else if (absent & !rx_valid & other_valid) begin
        range_end <= end_on_growth;
        range_start <= start_on_growth;
      end else if (read_done & !absent & newest_reached) begin
        range_active <= 1'b0;
      end
      if (rx_valid & rx_word[60]) begin
        start_since_newest <= 1'b1;
      end

      if (record) begin
        range1_start <= update_start[read_done];
        range1_end <= update_end[read_done];
        range1_active <= update_active[read_done];
        start_between <= update_between[read_done];
      end else if (read_done & older_reached) begin
        range1_active <= 1'b0;
      end
    end
  end

  // frame-start queue
  assign queue_push = rx_valid & rx_word[60] & (queue_count != 3'd4);
  assign start_valid = queue_count != 3'd0;
  assign head_distance = read_pointer - start_pointer;
  assign queue_pop = start_valid & !head_distance[10] & (head_distance != 11'd0);

  // queue and counters, clocked by their events
  // The pop is taken from the read pointer register, which differs from the read
  // pointer only in the cycle of a jump, so that the enable stays short.
  assign base_head_distance = base_pointer - start_pointer;
  assign pop_possible = start_valid & !base_head_distance[10] & (base_head_distance != 11'd0);
  assign event_enable = queue_push | pop_possible | read_jump | became_absent | mismatch;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // The head entry has a register of its own, equal to queue[queue_head] after
  // every edge, so that the read side's alignment compares start from a flop and
  // not from the queue's multiplexer.
  assign queue_tail = queue_head + queue_count[1:0];
  assign head_next = queue_head + {1'b0, queue_pop};

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
      start_pointer <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue[queue_tail] <= word_pointer;
      end
      queue_head <= head_next;
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      start_pointer <= (queue_push & (queue_tail == head_next)) ? word_pointer : queue[head_next];
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      absence_count <= '0;
      mismatch_count <= '0;
    end else begin
      if (became_absent) begin
        absence_count <= absence_count + 16'd1;
      end
      if (mismatch) begin
        mismatch_count <= mismatch_count + 16'd1;
      end
    end
  end

endmodule
