// two write sides wired as in sbc.sv; every other input free
module fresh_harness (
  input logic        rst_n_in,
  input logic        scan_en_in,
  input logic        rx0_valid_in,
  input logic        rx1_valid_in,
  input logic [63:0] rx0_data_in,
  input logic [63:0] rx1_data_in,
  input logic  [7:0] absence_limit_in,
  input logic  [1:0] commanded_profile_in,
  input logic        read_slot_in,
  input logic  [1:0] read_enable_in,
  input logic        read_done_in,
  input logic        read_go_in,
  input logic        read_step_in,
  input logic        read_jump_in,
  input logic [10:0] read_pointer0_in,
  input logic [10:0] read_pointer1_in,
  input logic [10:0] base_pointer0_in,
  input logic [10:0] base_pointer1_in,
  input logic  [6:0] time_now_in
);

  logic first;
  logic clk;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // inputs move only in the step of a rising core clock edge, once per cycle
  localparam int WIDTH = 1 + 1 + 1 + 1 + 64 + 64 + 8 + 2 + 1 + 2 + 1 + 1 + 1 + 1 + 11 * 4 + 7;
  logic [WIDTH-1:0] inputs;
  logic [WIDTH-1:0] held;
  assign inputs = {rst_n_in, scan_en_in, rx0_valid_in, rx1_valid_in, rx0_data_in, rx1_data_in,
                   absence_limit_in, commanded_profile_in, read_slot_in, read_enable_in, read_done_in, read_go_in,
                   read_step_in, read_jump_in, read_pointer0_in, read_pointer1_in, base_pointer0_in,
                   base_pointer1_in, time_now_in};

  logic [255:0] held_wide;

  formal_hold u_hold (
    .d (256'(inputs)),
    .q (held_wide)
  );

  assign held = held_wide[WIDTH-1:0];

  if (WIDTH > 256) begin : g_width
    $error("inputs wider than the hold");
  end

  always_comb begin
    if (first) begin
      assume (!rst_n_in);
    end else if (!clk) begin
      assume (inputs == held);
    end
  end

  // each carrier delivers at most one word every other cycle
  logic [1:0] delivered;

  always_ff @(posedge clk) begin
    delivered <= {rx1_valid_in, rx0_valid_in};
  end

  always_comb begin
    if (!first) begin
      assume (!(delivered[0] && rx0_valid_in) && !(delivered[1] && rx1_valid_in));
    end
  end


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
  logic        absent0;
  logic        absent1;

  // A read can be forced only by a buffer at or over 512 words, for the read
  // pointers as given. The time base is free, so that the word timing may take
  // any place ahead that its rules allow.
  logic [10:0] fill0;
  logic [10:0] fill1;
  logic        forcing0;
  logic        forcing1;

  assign fill0 = write_pointer0 - read_pointer0_in;
  assign fill1 = write_pointer1 - read_pointer1_in;
  assign forcing0 = !fill0[10] & (fill0 >= 11'd512);
  assign forcing1 = !fill1[10] & (fill1 >= 11'd512);

  // forced reads
  // read_go only in a read slot in which both carriers have a word or one must be
  // read, by the rule of deskew_read, with the read pointers free. Without
  // FORCED_READS it stays low, so that no read moves a write pointer.
`ifdef FORCED_READS
  logic [10:0] distance0;
  logic [10:0] distance1;
  logic        available0;
  logic        available1;
  logic        must0;
  logic        must1;

  assign distance0 = write_pointer0 - read_pointer0_in;
  assign distance1 = write_pointer1 - read_pointer1_in;
  assign available0 = !distance0[10] & (distance0 != 11'd0);
  assign available1 = !distance1[10] & (distance1 != 11'd0);
  assign must0 = (!distance0[10] & (distance0 > 11'd512)) | ((distance0 == 11'd512) & (rx0_valid_in | (absent0 & rx1_valid_in)));
  assign must1 = (!distance1[10] & (distance1 > 11'd512)) | ((distance1 == 11'd512) & (rx1_valid_in | (absent1 & rx0_valid_in)));

  always_comb begin
    if (read_go_in) begin
      assume (read_slot_in & ((available0 & available1) | (available0 & must0) | (available1 & must1)));
    end
  end
`else
  always_comb begin
    assume (!read_go_in);
  end
`endif

  deskew_write u_write0 (
    .clk               (clk),
    .rst_n             (rst_n_in),
    .scan_en           (scan_en_in),
    .rx_valid          (rx0_valid_in),
    .rx_data           (rx0_data_in),
    .other_valid       (rx1_valid_in),
    .other_pointer     (write_pointer1),
    .other_move_word   (move_word1),
    .other_move_idle   (move_idle1),
    .other_at_limit    (at_limit1),
    .other_move_possible (move_possible1),
    .forcing_possible  (forcing0),
    .absence_limit     (absence_limit_in),
    .commanded_profile (commanded_profile_in),
    .read_slot         (read_slot_in),
    .time_now          (time_now_in),
    .read_enable       (read_enable_in[0]),
    .read_done         (read_done_in),
    .read_go           (read_go_in),
    .read_pointer      (read_pointer0_in),
    .base_pointer      (base_pointer0_in),
    .read_step         (read_step_in),
    .read_jump         (read_jump_in),
    .memory_enable     (),
    .memory_write      (),
    .memory_address    (),
    .memory_data       (),
    .write_pointer     (write_pointer0),
    .write_move_word   (move_word0),
    .write_move_idle   (move_idle0),
    .write_at_limit    (at_limit0),
    .write_move_possible (move_possible0),
    .input_word        (),
    .bypass_hit        (),
    .range_hit         (),
    .start_valid       (),
    .start_pointer     (),
    .absent            (absent0),
    .timing_placed     (),
    .write_profile     (),
    .absence_count     (),
    .mismatch_count    ()
  );

  deskew_write u_write1 (
    .clk               (clk),
    .rst_n             (rst_n_in),
    .scan_en           (scan_en_in),
    .rx_valid          (rx1_valid_in),
    .rx_data           (rx1_data_in),
    .other_valid       (rx0_valid_in),
    .other_pointer     (write_pointer0),
    .other_move_word   (move_word0),
    .other_move_idle   (move_idle0),
    .other_at_limit    (at_limit0),
    .other_move_possible (move_possible0),
    .forcing_possible  (forcing1),
    .absence_limit     (absence_limit_in),
    .commanded_profile (commanded_profile_in),
    .read_slot         (read_slot_in),
    .time_now          (time_now_in),
    .read_enable       (read_enable_in[1]),
    .read_done         (read_done_in),
    .read_go           (read_go_in),
    .read_pointer      (read_pointer1_in),
    .base_pointer      (base_pointer1_in),
    .read_step         (read_step_in),
    .read_jump         (read_jump_in),
    .memory_enable     (),
    .memory_write      (),
    .memory_address    (),
    .memory_data       (),
    .write_pointer     (write_pointer1),
    .write_move_word   (move_word1),
    .write_move_idle   (move_idle1),
    .write_at_limit    (at_limit1),
    .write_move_possible (move_possible1),
    .input_word        (),
    .bypass_hit        (),
    .range_hit         (),
    .start_valid       (),
    .start_pointer     (),
    .absent            (absent1),
    .timing_placed     (),
    .write_profile     (),
    .absence_count     (),
    .mismatch_count    ()
  );

`ifdef CROSS
  // states of the two relation samples
  logic [1:0] armed;
  logic [1:0] due;
  logic [1:0] absent;
  logic [1:0] settled;
  logic [7:0] silence [2];
  logic signed [10:0] fresh [2];
  logic signed [10:0] lead [2];

  assign armed = {u_write1.relation_armed, u_write0.relation_armed};
  assign due = {u_write1.relation_due, u_write0.relation_due};
  assign absent = {absent1, absent0};
  assign settled = ~armed & ~due & ~absent;
  assign silence[0] = u_write0.silence;
  assign silence[1] = u_write1.silence;
  assign fresh[0] = u_write0.fresh_size;
  assign fresh[1] = u_write1.fresh_size;
  assign lead[0] = fresh[0] + $signed({3'd0, silence[1]});
  assign lead[1] = fresh[1] + $signed({3'd0, silence[0]});

  // An armed carrier's fresh size plus the other's silence stays within 0 to 2,
  // because each own word lowers the one and raises the other.
  always_comb begin
    if (rst_n_in && !first) begin
      assert (!(armed[0] && armed[1]));
      assert (!(absent[0] && absent[1]));
      for (int c = 0; c < 2; c++) begin
        assert (!settled[c] || (!due[1 - c] && !absent[1 - c] && silence[1 - c] == 8'd0));
        assert (!due[c] || (due[1 - c] && silence[c] == 8'd0 && silence[1 - c] == 8'd0) || (armed[1 - c] && silence[c] == 8'd1));
        assert (!absent[c] || silence[1 - c] == 8'd0);
        assert (!armed[c] || absent[1 - c] || silence[1 - c] != 8'd0);
        assert (!armed[c] || absent[1 - c] || (lead[c] >= 11'sd0 && lead[c] <= 11'sd2));
        assert (!armed[c] || absent[1 - c] || (fresh[0] + fresh[1] >= 11'sd0 && fresh[0] + fresh[1] <= 11'sd2));
        assert (!armed[c] || !absent[1 - c] || (fresh[c] >= -11'sd1 && fresh[c] <= 11'sd1));
      end
    end
  end
`endif

endmodule

