`timescale 1ns/1ps

module fresh_drift_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx0_valid = 1'b0;
  logic        rx1_valid = 1'b0;
  logic        load_request = 1'b0;
  logic  [9:0] load_offset = '0;
  logic  [5:0] time_count;
  logic  [6:0] time_now;

  logic [10:0] write_pointer0;
  logic [10:0] write_pointer1;
  logic [10:0] move_word0;
  logic [10:0] move_word1;
  logic [10:0] move_idle0;
  logic [10:0] move_idle1;
  logic        at_limit0;
  logic        at_limit1;
  logic        move_possible0;
  logic        move_possible1;
  logic        forcing0;
  logic        forcing1;
  logic        absent0;
  logic        absent1;
  logic        timing_placed0;
  logic        timing_placed1;
  logic        bypass_hit0;
  logic        bypass_hit1;
  logic        range_hit0;
  logic        range_hit1;
  logic        start_valid0;
  logic        start_valid1;
  logic [10:0] start_pointer0;
  logic [10:0] start_pointer1;
  logic [63:0] input_word0;
  logic [63:0] input_word1;
  logic        read_slot;
  logic        read_enable0;
  logic        read_enable1;
  logic        read_done;
  logic        read_go;
  logic [10:0] read_pointer0;
  logic [10:0] read_pointer1;
  logic [10:0] base_pointer0;
  logic [10:0] base_pointer1;
  logic        read_step;
  logic        read_jump;

  always #1 clk = !clk;

  // time base as in sbc
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
    end else if (read_slot) begin
      time_count <= time_count + 6'd1;
    end
  end

  assign time_now = {time_count, read_slot};

  // both write sides and the read side, wired as in sbc
  deskew_write u_write0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .rx_valid            (rx0_valid),
    .rx_data             (64'd0),
    .other_valid         (rx1_valid),
    .other_pointer       (write_pointer1),
    .other_move_word     (move_word1),
    .other_move_idle     (move_idle1),
    .other_at_limit      (at_limit1),
    .other_move_possible (move_possible1),
    .forcing_possible    (forcing0),
    .absence_limit       (8'h10),
    .commanded_profile   (2'd3),
    .read_slot           (read_slot),
    .time_now            (time_now),
    .read_enable         (read_enable0),
    .read_done           (read_done),
    .read_go             (read_go),
    .read_pointer        (read_pointer0),
    .base_pointer        (base_pointer0),
    .read_step           (read_step),
    .read_jump           (read_jump),
    .memory_enable       (),
    .memory_write        (),
    .memory_address      (),
    .memory_data         (),
    .write_pointer       (write_pointer0),
    .write_move_word     (move_word0),
    .write_move_idle     (move_idle0),
    .write_at_limit      (at_limit0),
    .write_move_possible (move_possible0),
    .input_word          (input_word0),
    .bypass_hit          (bypass_hit0),
    .range_hit           (range_hit0),
    .start_valid         (start_valid0),
    .start_pointer       (start_pointer0),
    .absent              (absent0),
    .timing_placed       (timing_placed0),
    .write_profile       (),
    .absence_count       (),
    .mismatch_count      ()
  );

  deskew_write u_write1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .rx_valid            (rx1_valid),
    .rx_data             (64'd0),
    .other_valid         (rx0_valid),
    .other_pointer       (write_pointer0),
    .other_move_word     (move_word0),
    .other_move_idle     (move_idle0),
    .other_at_limit      (at_limit0),
    .other_move_possible (move_possible0),
    .forcing_possible    (forcing1),
    .absence_limit       (8'h10),
    .commanded_profile   (2'd3),
    .read_slot           (read_slot),
    .time_now            (time_now),
    .read_enable         (read_enable1),
    .read_done           (read_done),
    .read_go             (read_go),
    .read_pointer        (read_pointer1),
    .base_pointer        (base_pointer1),
    .read_step           (read_step),
    .read_jump           (read_jump),
    .memory_enable       (),
    .memory_write        (),
    .memory_address      (),
    .memory_data         (),
    .write_pointer       (write_pointer1),
    .write_move_word     (move_word1),
    .write_move_idle     (move_idle1),
    .write_at_limit      (at_limit1),
    .write_move_possible (move_possible1),
    .input_word          (input_word1),
    .bypass_hit          (bypass_hit1),
    .range_hit           (range_hit1),
    .start_valid         (start_valid1),
    .start_pointer       (start_pointer1),
    .absent              (absent1),
    .timing_placed       (timing_placed1),
    .write_profile       (),
    .absence_count       (),
    .mismatch_count      ()
  );

  // no frame starts are written, so the memory words only reach capture flops
  deskew_read u_read (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .write_pointer0     (write_pointer0),
    .write_pointer1     (write_pointer1),
    .rx0_valid          (rx0_valid),
    .rx1_valid          (rx1_valid),
    .absent0            (absent0),
    .absent1            (absent1),
    .timing_placed0     (timing_placed0),
    .timing_placed1     (timing_placed1),
    .forcing_possible0  (forcing0),
    .forcing_possible1  (forcing1),
    .bypass_hit0        (bypass_hit0),
    .bypass_hit1        (bypass_hit1),
    .range_hit0         (range_hit0),
    .range_hit1         (range_hit1),
    .start_valid0       (start_valid0),
    .start_valid1       (start_valid1),
    .start_pointer0     (start_pointer0),
    .start_pointer1     (start_pointer1),
    .input_word0        (input_word0),
    .input_word1        (input_word1),
    .memory_word0       (64'd0),
    .memory_word1       (64'd0),
    .read_slot          (read_slot),
    .read_enable0       (read_enable0),
    .read_enable1       (read_enable1),
    .read_done          (read_done),
    .read_go            (read_go),
    .read_pointer0      (read_pointer0),
    .read_pointer1      (read_pointer1),
    .base_pointer0      (base_pointer0),
    .base_pointer1      (base_pointer1),
    .read_step          (read_step),
    .read_jump          (read_jump),
    .load_request       (load_request),
    .load_offset        (load_offset),
    .load_sequence_in   (4'd0),
    .override_enable    (1'b0),
    .override_weight0   (8'd0),
    .override_weight1   (8'd0),
    .weights_done       (1'b0),
    .weights_valid      (1'b0),
    .new_weight0        (8'd0),
    .new_weight1        (8'd0),
    .in_lock            (1'b0),
    .offset_step        (7'sd0),
    .step               (),
    .frame_start        (),
    .abort              (),
    .pilot0_i           (),
    .pilot0_q           (),
    .pilot1_i           (),
    .pilot1_q           (),
    .pilot0_valid       (),
    .pilot1_valid       (),
    .lane_enable        (),
    .lane_start         (),
    .lane_round         (),
    .lane_llr0          (),
    .lane_llr1          (),
    .lane_weight0       (),
    .lane_weight1       (),
    .symbol_step        (),
    .symbol_valid       (),
    .symbol_profile     (),
    .symbol_frame_start (),
    .symbol_flush       (),
    .framing            (),
    .loss_of_lock       (),
    .offset             (),
    .load_sequence      (),
    .weights_in_use     (),
    .lock_loss_count    ()
  );

  // fresh range at each fade detection
  int detections = 0;
  int largest = 0;
  int over = 0;

  always @(posedge clk) begin
    if (rst_n && u_write0.trigger) begin
      detections++;
      if (!u_write0.fresh_size[10] && (u_write0.fresh_size > 11'd513)) begin
        over++;
        $display("fade of carrier 0: fresh range %0d words", u_write0.fresh_size);
      end
    end
    if (rst_n && u_write1.trigger) begin
      detections++;
      if (!u_write1.fresh_size[10] && (u_write1.fresh_size > 11'd513)) begin
        over++;
        $display("fade of carrier 1: fresh range %0d words, w0 %0d, w1 %0d, relation %0d",
                 u_write1.fresh_size, write_pointer0, write_pointer1, u_write1.relation);
      end
    end
  end

  task automatic load(input logic [9:0] value);
    @(negedge clk);
    load_request = 1'b1;
    load_offset = value;
    @(negedge clk);
    load_request = 1'b0;
  endtask

  // one symbol period of two cycles, words in its first cycle
  task automatic period(input logic word0, input logic word1);
    @(negedge clk);
    rx0_valid = word0;
    rx1_valid = word1;
    @(negedge clk);
    rx0_valid = 1'b0;
    rx1_valid = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    load(10'sd511);
    repeat (10) @(negedge clk);

    // Carrier 0 misses every third symbol and sends every other word a cycle
    // late in its period, so that no gap of one place is compensated. Its write
    // pointer falls 600 places behind carrier 1's, and its relation follows.
    for (int cycle = 0; cycle < 3600; cycle++) begin
      @(negedge clk);
      rx0_valid = (cycle % 3) == 0;
      rx1_valid = (cycle % 2) == 0;
    end
    @(negedge clk);
    rx0_valid = 1'b0;
    rx1_valid = 1'b0;

    // Both backlogs are 0 and 89. A load of -511 takes no skip and leaves
    // carrier 1's read pointer 937 places ahead of its write pointer.
    load(-10'sd511);
    repeat (10) @(negedge clk);

    // no read until carrier 0 holds 508 words
    repeat (508) begin
      period(1'b1, 1'b1);
    end

    // Carrier 1 fades. The first forced read takes its write pointer 430
    // places on, a load of 100 moves its read pointer 611 ahead, and the next
    // forced read takes the write pointer 612 places on.
    repeat (6) begin
      period(1'b1, 1'b0);
    end
    load(10'sd100);
    repeat (12) begin
      period(1'b1, 1'b0);
    end

    $display("fade detections %0d, fresh ranges over 513 words %0d", detections, over);
    if ((detections != 0) && (over == 0)) begin
      $display("DRIFT PASS");
    end else begin
      $display("DRIFT FAIL");
    end
    $finish;
  end

endmodule
