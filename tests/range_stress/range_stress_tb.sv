`timescale 1ns/1ps

// Random fades and shorter gaps of one carrier against a live one, with the read
// side trailing by a random skew. Every read of a word that was never written at
// its pointer must hit a missing range, and so must a read placed below pointer 0
// by a negative offset after the first reads.
module range_stress_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_valid;
  logic        other_valid;
  logic [63:0] rx_data;
  logic [10:0] other_pointer;
  logic  [7:0] absence_limit;
  logic        read_slot;
  logic        read_done;
  logic [10:0] read_pointer;
  logic        memory_enable;
  logic        memory_write;
  logic  [8:0] memory_address;
  logic [63:0] memory_data;
  logic [10:0] write_pointer;
  logic [63:0] input_word;
  logic        bypass_hit;
  logic        range_hit;
  logic        start_valid;
  logic [10:0] start_pointer;
  logic        absent;
  logic  [1:0] write_profile;
  logic [15:0] absence_count;
  logic [15:0] mismatch_count;

  always #1 clk = !clk;

  // time base of the word timing, one step a cycle as in sbc
  logic  [6:0] time_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 7'd1;
    end
  end

  deskew_write dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .other_valid       (other_valid),
    .other_pointer     (other_pointer),
    .other_move_word   (11'd0),
    .other_move_idle   (11'd0),
    .other_at_limit    (1'b0),
    .other_move_possible (1'b0),
    .forcing_possible  (1'b0),
    .absence_limit     (absence_limit),
    .commanded_profile (2'd3),
    .read_slot         (read_slot),
    .time_now          (time_now),
    .read_enable       (read_done),
    .read_done         (read_done),
    .read_go           (read_done),
    .read_pointer      (read_pointer),
    .base_pointer      (read_pointer),
    .read_step         (read_done),
    .read_jump         (1'b0),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_data       (memory_data),
    .write_pointer     (write_pointer),
    .write_move_word   (),
    .write_move_idle   (),
    .write_at_limit    (),
    .write_move_possible (),
    .input_word        (input_word),
    .bypass_hit        (bypass_hit),
    .range_hit         (range_hit),
    .start_valid       (start_valid),
    .start_pointer     (start_pointer),
    .absent            (absent),
    .timing_placed     (),
    .write_profile     (write_profile),
    .absence_count     (absence_count),
    .mismatch_count    (mismatch_count)
  );

  // Pointers are followed as word counts, so that a word written whole laps
  // of the 11-bit pointer ago is not taken for the one expected.
  longint      stored [512];
  longint      written;
  longint      taken;
  logic        took;
  longint      read_count;
  logic [10:0] last_pointer;
  logic [10:0] live_pointer;
  logic        store;
  logic  [8:0] store_address;
  longint      store_count;
  int          seed;
  int          skew;
  logic        phase;
  int          rewind_after;
  int          rewind;
  int          backlog;
  logic [10:0] own_distance;
  logic [10:0] live_distance;
  logic        forced;
  int          fade;
  int          gap;
  int          fades;
  int          reads;
  int          stale;
  int          merged;
  int          passed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    // a skew above 511 stands for a lagging carrier, read only when forced
    skew = ($urandom_range(0, 2) == 0) ? $urandom_range(512, 520) : $urandom_range(0, 511);
    absence_limit = 8'($urandom_range(4, 40));
    phase = 1'($urandom_range(0, 1));
    rewind_after = $urandom_range(1, 100);
    for (int address = 0; address < 512; address++) begin
      stored[address] = -1000000;
    end
    rx_valid = 1'b0;
    other_valid = 1'b0;
    rx_data = '0;
    read_slot = 1'b0;
    read_done = 1'b0;
    read_pointer = '0;
    live_pointer = '0;
    written = 0;
    taken = 0;
    read_count = 0;
    last_pointer = '0;
    fade = 0;
    gap = 300;
    fades = 0;
    reads = 0;
    stale = 0;
    merged = 0;
    passed = 0;
    rewind = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < 400000; cycle++) begin
      @(negedge clk);

      // both carriers deliver in the same cycle, every other cycle
      other_valid = !other_valid;
      rx_valid = 1'b0;
      rx_data = '0;
      if (other_valid && fade > 0) begin
        fade--;
        if (fade == 0) begin
          gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 40) : $urandom_range(1, 700);
        end
      end else if (other_valid) begin
        rx_valid = 1'b1;
        rx_data = {$urandom, $urandom};
        rx_data[61] = 1'b0;
        rx_data[60] = $urandom_range(0, 150) == 0;
        gap--;
        if (gap <= 0) begin
          fades++;
          case ($urandom_range(0, 9))
            0: fade = $urandom_range(1100, 2600);
            1, 2: fade = $urandom_range(int'(absence_limit) + 2, 400);
            3: fade = $urandom_range(1, int'(absence_limit) - 1);
            default: fade = $urandom_range(int'(absence_limit) + 2, int'(absence_limit) + 40);
          endcase
        end
      end
      other_pointer = live_pointer;

      // A negative offset load after the first reads puts the read pointer below
      // pointer 0, as far as the backlog of 513 allows.
      if (rewind == 0 && read_count >= rewind_after) begin
        backlog = int'(write_pointer - read_pointer);
        if (int'(live_pointer - read_pointer) > backlog) begin
          backlog = int'(live_pointer - read_pointer);
        end
        rewind = -1;
        if (513 - backlog > read_count) begin
          rewind = $urandom_range(int'(read_count) + 1, 513 - backlog);
          read_pointer = read_pointer - 11'(rewind);
          read_count = read_count - rewind;
        end
      end

      // Reads trail the write pointer by the skew, and are forced with the rule of
      // the read side: beyond 512 words, or at 512 with a word arriving. Every read
      // is one of the configured read side (read_go), which takes along a write
      // pointer that it reaches.
      read_slot = phase ^ !other_valid;
      own_distance = write_pointer - read_pointer;
      live_distance = live_pointer - read_pointer;
      forced = (own_distance > 11'd512 && own_distance < 11'd1024)
             || (own_distance == 11'd512 && (rx_valid || (absent && other_valid)))
             || (live_distance > 11'd512 && live_distance < 11'd1024)
             || (live_distance == 11'd512 && other_valid);
      read_done = read_slot && cycle > 20
                && ((own_distance > 11'(skew) && own_distance < 11'd1024) || forced);

      #0.5;
      if (read_done) begin
        reads++;
        // the read side takes a read at or past the write pointer as missing
        if (own_distance == 11'd0 || own_distance[10]) begin
          passed++;
        end else if (!range_hit && !bypass_hit && stored[read_pointer[8:0]] != read_count) begin
          stale++;
          if (stale <= 5) begin
            $display("stale word: cycle %0d word %0d, its address holds word %0d, write pointer %0d", cycle,
                     read_count, stored[read_pointer[8:0]], write_pointer);
          end
        end
        if (range_hit && stored[read_pointer[8:0]] == read_count) begin
          merged++;
        end
      end
      store = memory_enable && memory_write;
      store_address = memory_address;
      store_count = taken;
      took = rx_valid;

      @(posedge clk);
      if (store) begin
        stored[store_address] = store_count;
      end
      #0.1;
      written = written + longint'(11'(write_pointer - last_pointer));
      last_pointer = write_pointer;
      // a word takes the place below the new write pointer, also after a gap
      if (took) begin
        taken = written - 1;
      end
      if (other_valid) begin
        live_pointer = live_pointer + 11'd1;
      end
      if (read_done) begin
        read_pointer = read_pointer + 11'd1;
        read_count++;
      end
    end

    $display("seed %0d skew %0d limit %0d phase %0d rewind %0d fades %0d reads %0d stale %0d written-but-missing %0d past-write %0d",
             seed, skew, absence_limit, phase, rewind, fades, reads, stale, merged, passed);
    if (stale == 0) begin
      $display("STRESS PASS");
    end else begin
      $display("STRESS FAIL");
    end
    $finish;
  end

endmodule
