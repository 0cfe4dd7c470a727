module deskew_read (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic       [10:0] write_pointer0,
  input  logic       [10:0] write_pointer1,
  input  logic              rx0_valid,
  input  logic              rx1_valid,
  input  logic              absent0,
  input  logic              absent1,
  input  logic              timing_placed0,
  input  logic              timing_placed1,
  output logic              forcing_possible0,
  output logic              forcing_possible1,
  input  logic              bypass_hit0,
  input  logic              bypass_hit1,
  input  logic              range_hit0,
  input  logic              range_hit1,
  input  logic              start_valid0,
  input  logic              start_valid1,
  input  logic       [10:0] start_pointer0,
  input  logic       [10:0] start_pointer1,
  input  logic       [63:0] input_word0,
  input  logic       [63:0] input_word1,
  input  logic       [63:0] memory_word0,
  input  logic       [63:0] memory_word1,
  output logic              read_slot,
  output logic              read_enable0,
  output logic              read_enable1,
  output logic              read_done,
  output logic              read_go,
  output logic       [10:0] read_pointer0,
  output logic       [10:0] read_pointer1,
  output logic       [10:0] base_pointer0,
  output logic       [10:0] base_pointer1,
  output logic              read_step,
  output logic              read_jump,

  input  logic              load_request,
  input  logic        [9:0] load_offset,
  input  logic        [3:0] load_sequence_in,
  input  logic              override_enable,
  input  logic        [7:0] override_weight0,
  input  logic        [7:0] override_weight1,

  input  logic              weights_done,
  input  logic              weights_valid,
  input  logic        [7:0] new_weight0,
  input  logic        [7:0] new_weight1,
  input  logic              in_lock,
  input  logic signed [6:0] offset_step,

  output logic              step,
  output logic              frame_start,
  output logic              abort,
  output logic signed [5:0] pilot0_i,
  output logic signed [5:0] pilot0_q,
  output logic signed [5:0] pilot1_i,
  output logic signed [5:0] pilot1_q,
  output logic              pilot0_valid,
  output logic              pilot1_valid,

  output logic        [9:0] lane_enable,
  output logic        [9:0] lane_start,
  output logic              lane_round,
  output logic       [59:0] lane_llr0,
  output logic       [59:0] lane_llr1,
  output logic        [7:0] lane_weight0,
  output logic        [7:0] lane_weight1,

  output logic              symbol_step,
  output logic              symbol_valid,
  output logic        [1:0] symbol_profile,
  output logic              symbol_frame_start,
  output logic              symbol_flush,

  output logic              framing,
  output logic              loss_of_lock,
  output logic        [9:0] offset,
  output logic        [3:0] load_sequence,
  output logic       [15:0] weights_in_use,
  output logic       [15:0] lock_loss_count
);

  // places that a returning carrier's frame start may lie from its partner's
  localparam logic [10:0] ALIGN_REACH = 11'd2;

  logic        [10:0] shifted_distance0;
  logic        [10:0] shifted_distance1;
  logic               shifted_available0;
  logic               shifted_available1;
  logic               catch_available0;
  logic               catch_available1;
  logic               arriving0;
  logic               arriving1;
  logic               shifted_full0;
  logic               shifted_full1;
  logic               catch_full0;
  logic               catch_full1;
  logic               full0;
  logic               full1;
  logic               edge0;
  logic               edge1;
  logic               slot_open;
  (* keep *) logic    go_settled;
  (* keep *) logic    go_edge0;
  (* keep *) logic    go_edge1;
  logic               drain_slot;
  logic        [10:0] base_distance0;
  logic        [10:0] base_distance1;
  logic               base_available0;
  logic               base_available1;
  logic               base_full0;
  logic               base_full1;
  logic               base_edge0;
  logic               base_edge1;
  logic               base_go;
  logic               base_drain;
  logic               available0;
  logic               available1;
  logic               hold;
  logic               go;
  logic               drain;
  logic               configured;

  logic               slot_enable;
  logic               slot_clk;
  logic               read_valid;
  logic               read_memory0;
  logic               read_memory1;
  logic               read_bypass0;
  logic               read_bypass1;
  logic               read_missing0;
  logic               read_missing1;

  logic               memory_clk0;
  logic               memory_clk1;
  logic               bypass_clk0;
  logic               bypass_clk1;
  logic               memory_wide_clk0;
  logic               memory_wide_clk1;
  logic               bypass_wide_clk0;
  logic               bypass_wide_clk1;
  logic               wide0;
  logic               wide1;
  logic        [27:0] memory_low0;
  logic        [27:0] memory_low1;
  logic        [35:0] memory_high0;
  logic        [35:0] memory_high1;
  logic        [27:0] bypass_low0;
  logic        [27:0] bypass_low1;
  logic        [35:0] bypass_high0;
  logic        [35:0] bypass_high1;
  logic        [63:0] captured0;
  logic        [63:0] captured1;
  logic        [63:0] held0;
  logic        [63:0] held1;
  logic               capture_enable;
  logic               capture_clk;
  logic               capture_valid;
  logic               capture_bypass0;
  logic               capture_bypass1;
  logic               capture_missing0;
  logic               capture_missing1;

  logic        [63:0] word0;
  logic        [63:0] word1;
  logic               gone0;
  logic               gone1;
  logic               framing_now;
  logic               framing_start;
  logic               framing_pilot;
  logic               framed;
  logic               data_now;
  logic         [1:0] profile_now;
  logic         [9:0] mask0;
  logic         [9:0] mask1;
  logic               read_absent0;
  logic               read_absent1;
  logic         [1:0] read_profile0;
  logic         [1:0] read_profile1;
  logic               in_frame;
  logic               weights_clk;
  logic        [15:0] computed_weights;
  logic        [15:0] produced_weights;
  logic               weights_pending;
  logic        [15:0] next_weights;
  logic               lane_missing0;
  logic               lane_missing1;
  logic               lane_gone0;
  logic               lane_gone1;
  logic               lane_framing;
  logic         [1:0] lane_profile;

  logic               lane_control_enable;
  logic               lane_control_clk;
  logic               stage2_enable;
  logic               stage2_clk;
  logic               stage3_enable;
  logic               stage3_clk;
  logic               symbol_enable;
  logic               symbol_clk;
  logic               stage2_valid;
  logic         [1:0] stage2_profile;
  logic               stage2_start;
  logic               stage2_flush;
  logic               stage3_valid;
  logic         [1:0] stage3_profile;
  logic               stage3_start;
  logic               stage3_flush;

  logic               load_enable;
  logic               load_clk;
  logic               load_wanted;
  logic         [9:0] wanted_offset;
  logic         [3:0] wanted_sequence;
  logic         [1:0] load_stage;
  logic         [9:0] active_offset;
  logic         [3:0] active_sequence;
  logic        [10:0] active_offset_wide;
  logic signed [11:0] backlog0;
  logic signed [11:0] backlog1;
  logic signed [11:0] backlog0_plus;
  logic signed [11:0] backlog1_plus;
  logic signed [11:0] backlog_difference;
  logic               arrived0;
  logic               arrived1;
  logic               below_minus;
  logic               below_zero;
  logic               below_plus;
  logic               first_smaller;
  logic signed [11:0] final0;
  logic signed [11:0] final1;
  logic signed [11:0] smaller;
  logic        [10:0] skip;
  logic        [10:0] moved_base;

  logic               update_enable;
  logic               update_clk;
  logic               pointer_enable;
  logic               pointer_clk;
  logic               update_pending;
  logic         [9:0] update_target;
  logic        [10:0] update_delta;
  logic signed [10:0] tracked_sum;
  logic         [9:0] tracked_target;
  logic               update_apply;
  logic               update_arming;
  logic        [10:0] pointer0;
  logic        [10:0] pointer1;
  logic        [10:0] shifted0;
  logic        [10:0] shifted1;
  logic               advance;
  logic        [10:0] pointer0_plus;
  logic        [10:0] pointer1_plus;
  logic        [10:0] pointer0_next;
  logic        [10:0] pointer1_next;
  logic         [9:0] offset_next;
  logic        [10:0] align_shift;
  logic        [10:0] caught_shift;
  logic        [10:0] shift_held;
  logic        [10:0] shift_moved;
  logic               update_framing;
  logic        [10:0] shifted0_plus;
  logic        [10:0] shifted1_plus;
  logic        [10:0] caught_offset;
  logic               caught_in_range;
  logic               offset_catch;
  logic               offset_stall0;
  logic               offset_stall1;

  logic               absent_now0;
  logic               absent_now1;
  logic               lone0;
  logic               lone1;
  logic        [10:0] head0;
  logic        [10:0] moved_head0;
  logic        [10:0] moved_head1;
  logic               aligned0;
  logic               aligned1;
  logic               reach0;
  logic               reach1;
  logic        [10:0] head1;
  logic               at_start0;
  logic               at_start1;
  logic               near0;
  logic               near1;
  logic               short0;
  logic               short1;
  logic               align_slot;
  logic        [10:0] catch_relation;
  logic               catch0;
  logic               catch1;
  logic               stall0;
  logic               stall1;
  logic               align_wait;
  logic        [10:0] catch_distance0;
  logic        [10:0] catch_distance1;

  // A pending tracking update moves the other carrier's pointer in the slot
  // that reads the framing carrier's frame-start word. The moved pointer is kept
  // ready in a register, so that the move also works when that word arrives in
  // the cycle before its read slot.
  // The framing carrier is that of the previous symbol, which is still in the
  // capture stage when a read slot follows it at once.
  assign update_framing = capture_valid ? framing_now : framing;
  assign update_apply = read_slot & (load_stage == 2'd0) & !load_wanted & update_pending
                      & (update_framing ? (start_valid1 & (pointer1 == start_pointer1))
                                        : (start_valid0 & (pointer0 == start_pointer0)));

  // frame-start alignment
  // A carrier absent on the read side is placed by timing alone, which can put
  // its words up to ALIGN_REACH places off. Its frame-start word is made to meet
  // the other carrier's: its pointer moves onto a frame start that is a little
  // ahead, or holds at its frame start until the other carrier's arrives.
  // Absence is taken after the symbol in the capture stage, which the read of
  // the next slot follows.
  assign absent_now0 = capture_valid ? gone0 : read_absent0;
  assign absent_now1 = capture_valid ? gone1 : read_absent1;
  assign lone0 = absent_now0 & !absent_now1;
  assign lone1 = absent_now1 & !absent_now0;

  assign head0 = start_pointer0 - pointer0;
  assign head1 = start_pointer1 - pointer1;
  assign at_start0 = start_valid0 & (head0 == 11'd0);
  assign at_start1 = start_valid1 & (head1 == 11'd0);
  assign near0 = start_valid0 & (head0 != 11'd0) & (head0 <= ALIGN_REACH);
  assign near1 = start_valid1 & (head1 != 11'd0) & (head1 <= ALIGN_REACH);

  // A tracking update in the same slot moves the absent carrier first, and the
  // alignment is taken from the moved pointer, which can be more than
  // ALIGN_REACH away from the unmoved one.
  assign moved_head0 = start_pointer0 - shifted0;
  assign moved_head1 = start_pointer1 - shifted1;
  assign aligned0 = (update_apply & update_framing) ? (start_valid0 & (moved_head0 == 11'd0)) : at_start0;
  assign aligned1 = (update_apply & !update_framing) ? (start_valid1 & (moved_head1 == 11'd0)) : at_start1;
  assign reach0 = (update_apply & update_framing) ? (start_valid0 & (moved_head0 != 11'd0) & (moved_head0 <= ALIGN_REACH)) : near0;
  assign reach1 = (update_apply & !update_framing) ? (start_valid1 & (moved_head1 != 11'd0) & (moved_head1 <= ALIGN_REACH)) : near1;
  // at most ALIGN_REACH words written from the read pointer on, so a frame start may still come
  assign short0 = base_distance0[10] | (base_distance0 <= ALIGN_REACH);
  assign short1 = base_distance1[10] | (base_distance1 <= ALIGN_REACH);

  assign align_slot = read_slot & !hold;
  assign catch_relation = lone1 ? start_pointer1 - pointer0 : pointer1 - start_pointer0;
  assign catch0 = align_slot & lone0 & at_start1 & (aligned0 | reach0) & !(update_apply & !update_framing);
  assign catch1 = align_slot & lone1 & at_start0 & (aligned1 | reach1) & !(update_apply & update_framing);
  assign stall0 = align_slot & lone0 & at_start0 & near1;
  assign stall1 = align_slot & lone1 & at_start1 & near0;
  assign align_wait = (lone1 & ((at_start0 & !at_start1 & !near1 & !absent1 & short1) | (at_start1 & !at_start0 & !near0 & short0)))
                    | (lone0 & ((at_start1 & !at_start0 & !near0 & !absent0 & short0) | (at_start0 & !at_start1 & !near1 & short1)));

  assign read_pointer0 = catch0 ? start_pointer0 : ((update_apply & update_framing) ? shifted0 : pointer0);
  assign read_pointer1 = catch1 ? start_pointer1 : ((update_apply & !update_framing) ? shifted1 : pointer1);

  // read slot decision
  // Pointers have eleven bits, because the distance runs from -511 for a lagging
  // carrier to 513 for a leading one, a range that ten bits cannot tell apart.
  // Both distances are formed in parallel and the update selects one, so that the
  // update's compare is not in series with the subtraction.
  assign base_distance0 = write_pointer0 - pointer0;
  assign base_distance1 = write_pointer1 - pointer1;
  assign catch_distance0 = write_pointer0 - start_pointer0;
  assign catch_distance1 = write_pointer1 - start_pointer1;
  assign shifted_distance0 = write_pointer0 - shifted0;
  assign shifted_distance1 = write_pointer1 - shifted1;

  // The alignment and the update decide late in the slot, so each pointer that the
  // slot can read from gets its own compares, and the decision selects the results.
  assign shifted_available0 = !shifted_distance0[10] & (shifted_distance0 != 11'd0);
  assign shifted_available1 = !shifted_distance1[10] & (shifted_distance1 != 11'd0);
  assign catch_available0 = !catch_distance0[10] & (catch_distance0 != 11'd0);
  assign catch_available1 = !catch_distance1[10] & (catch_distance1 != 11'd0);
  assign available0 = catch0 ? catch_available0 : ((update_apply & update_framing) ? shifted_available0 : base_available0);
  assign available1 = catch1 ? catch_available1 : ((update_apply & !update_framing) ? shifted_available1 : base_available1);

  // A read is forced once the next word of a carrier would overwrite its oldest
  // unread word before the next read slot. The input register counts as a place,
  // so the distance can reach 513. At 512 the read is forced only when a word
  // arrives, and the port valids settle late, so every decision below is formed
  // for a full buffer and for one at its edge, and the valids come last.
  assign arriving0 = rx0_valid | (absent0 & rx1_valid);
  assign arriving1 = rx1_valid | (absent1 & rx0_valid);
  assign shifted_full0 = !shifted_distance0[10] & (shifted_distance0 > 11'd512);
  assign shifted_full1 = !shifted_distance1[10] & (shifted_distance1 > 11'd512);
  assign catch_full0 = !catch_distance0[10] & (catch_distance0 > 11'd512);
  assign catch_full1 = !catch_distance1[10] & (catch_distance1 > 11'd512);
  assign full0 = catch0 ? catch_full0 : ((update_apply & update_framing) ? shifted_full0 : base_full0);
  assign full1 = catch1 ? catch_full1 : ((update_apply & !update_framing) ? shifted_full1 : base_full1);
  assign edge0 = catch0 ? (catch_distance0 == 11'd512)
                        : ((update_apply & update_framing) ? (shifted_distance0 == 11'd512) : (base_distance0 == 11'd512));
  assign edge1 = catch1 ? (catch_distance1 == 11'd512)
                        : ((update_apply & !update_framing) ? (shifted_distance1 == 11'd512) : (base_distance1 == 11'd512));

  assign hold = !configured | load_wanted | (load_stage != 2'd0);
  assign slot_open = read_slot & !hold;
  assign go_settled = slot_open & ((available0 & available1 & !align_wait) | (available0 & full0) | (available1 & full1));
  assign go_edge0 = slot_open & available0 & edge0;
  assign go_edge1 = slot_open & available1 & edge1;
  assign go = go_settled | (go_edge0 & arriving0) | (go_edge1 & arriving1);
  assign read_go = go;
  // the sram is read for every available word, and the capture decides later
  assign read_enable0 = slot_open & available0;
  assign read_enable1 = slot_open & available1;
  assign read_done = go | drain;

  // Until the first offset load the buffers are only kept from overflowing, so
  // that both backlogs stay within the range the load arithmetic can hold.
  assign drain_slot = read_slot & !configured & !load_wanted & (load_stage == 2'd0);
  assign drain = drain_slot & (full0 | full1 | (edge0 & arriving0) | (edge1 & arriving1));

  // read decision for the clock gates
  // Clock gate enables have less time than data paths. This decision is formed
  // from the pointer registers and equals the one above except in the cycle in
  // which an update is applied, so every enable that uses it also takes the
  // update itself.
  assign base_available0 = !base_distance0[10] & (base_distance0 != 11'd0);
  assign base_available1 = !base_distance1[10] & (base_distance1 != 11'd0);
  assign base_full0 = !base_distance0[10] & (base_distance0 > 11'd512);
  assign base_full1 = !base_distance1[10] & (base_distance1 > 11'd512);
  assign base_edge0 = base_distance0 == 11'd512;
  assign base_edge1 = base_distance1 == 11'd512;
  // A read forced by one carrier's full buffer is the only read that can take the
  // other carrier's write pointer along. Formed for every pointer the slot can read
  // from, so that the other side's relation gate needs no late decision.
  assign forcing_possible0 = base_full0 | base_edge0 | shifted_full0 | (shifted_distance0 == 11'd512)
                           | catch_full0 | (catch_distance0 == 11'd512);
  assign forcing_possible1 = base_full1 | base_edge1 | shifted_full1 | (shifted_distance1 == 11'd512)
                           | catch_full1 | (catch_distance1 == 11'd512);

  assign base_go = slot_open & ((base_available0 & base_available1) | (base_available0 & base_full0) | (base_available1 & base_full1)
                              | (base_available0 & base_edge0 & arriving0) | (base_available1 & base_edge1 & arriving1));
  assign base_drain = drain_slot & (base_full0 | base_full1 | (base_edge0 & arriving0) | (base_edge1 & arriving1));
  assign read_step = base_go | base_drain | update_apply;
  assign read_jump = update_apply;
  assign base_pointer0 = pointer0;
  assign base_pointer1 = pointer1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // The missing flags are loaded with every read and used only with read_valid.
  assign slot_enable = read_step | read_valid;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_memory0 <= 1'b0;
      read_memory1 <= 1'b0;
      read_bypass0 <= 1'b0;
      read_bypass1 <= 1'b0;
      read_missing0 <= 1'b0;
      read_missing1 <= 1'b0;
    end else begin
      read_valid <= go;
      read_memory0 <= go & available0 & !bypass_hit0 & !range_hit0 & !stall0;
      read_memory1 <= go & available1 & !bypass_hit1 & !range_hit1 & !stall1;
      read_bypass0 <= go & available0 & bypass_hit0 & !range_hit0 & !stall0;
      read_bypass1 <= go & available1 & bypass_hit1 & !range_hit1 & !stall1;
      read_missing0 <= !available0 | range_hit0 | stall0;
      read_missing1 <= !available1 | range_hit1 | stall1;
    end
  end

  // capture registers, sram outputs straight into flops
  clock_gate u_memory_gate0 (
    .clk         (clk),
    .enable      (read_memory0),
    .test_enable (scan_en),
    .gated_clk   (memory_clk0)
  );

  clock_gate u_memory_gate1 (
    .clk         (clk),
    .enable      (read_memory1),
    .test_enable (scan_en),
    .gated_clk   (memory_clk1)
  );

  clock_gate u_bypass_gate0 (
    .clk         (clk),
    .enable      (read_bypass0),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk0)
  );

  clock_gate u_bypass_gate1 (
    .clk         (clk),
    .enable      (read_bypass1),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk1)
  );

  // Lanes 4 to 9 are captured only in a frame and when the carrier's read profile
  // uses them. The profile cannot change between the read and the capture, because
  // reads are at least two cycles apart. A word read outside a frame is either
  // discarded or a frame start, whose lanes 4 to 9 are never used.
  assign wide0 = in_frame & (read_profile0 != 2'd0);
  assign wide1 = in_frame & (read_profile1 != 2'd0);

  clock_gate u_memory_wide_gate0 (
    .clk         (clk),
    .enable      (read_memory0 & wide0),
    .test_enable (scan_en),
    .gated_clk   (memory_wide_clk0)
  );

  clock_gate u_memory_wide_gate1 (
    .clk         (clk),
    .enable      (read_memory1 & wide1),
    .test_enable (scan_en),
    .gated_clk   (memory_wide_clk1)
  );

  clock_gate u_bypass_wide_gate0 (
    .clk         (clk),
    .enable      (read_bypass0 & wide0),
    .test_enable (scan_en),
    .gated_clk   (bypass_wide_clk0)
  );

  clock_gate u_bypass_wide_gate1 (
    .clk         (clk),
    .enable      (read_bypass1 & wide1),
    .test_enable (scan_en),
    .gated_clk   (bypass_wide_clk1)
  );

  always_ff @(posedge memory_clk0) begin
    memory_low0 <= {memory_word0[63:60], memory_word0[23:0]};
  end

  always_ff @(posedge memory_wide_clk0) begin
    memory_high0 <= memory_word0[59:24];
  end

  always_ff @(posedge memory_clk1) begin
    memory_low1 <= {memory_word1[63:60], memory_word1[23:0]};
  end

  always_ff @(posedge memory_wide_clk1) begin
    memory_high1 <= memory_word1[59:24];
  end

  always_ff @(posedge bypass_clk0) begin
    bypass_low0 <= {input_word0[63:60], input_word0[23:0]};
  end

  always_ff @(posedge bypass_wide_clk0) begin
    bypass_high0 <= input_word0[59:24];
  end

  always_ff @(posedge bypass_clk1) begin
    bypass_low1 <= {input_word1[63:60], input_word1[23:0]};
  end

  always_ff @(posedge bypass_wide_clk1) begin
    bypass_high1 <= input_word1[59:24];
  end

  assign captured0 = {memory_low0[27:24], memory_high0, memory_low0[23:0]};
  assign captured1 = {memory_low1[27:24], memory_high1, memory_low1[23:0]};
  assign held0 = {bypass_low0[27:24], bypass_high0, bypass_low0[23:0]};
  assign held1 = {bypass_low1[27:24], bypass_high1, bypass_low1[23:0]};

  // The gate also opens in reset. A reset held from time zero has no falling edge
  // in two-state simulation, and the nonzero reset values behind it are then
  // loaded only by a clock edge.
  assign capture_enable = read_valid | capture_valid | (load_stage == 2'd3) | !rst_n;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_bypass0 <= 1'b0;
      capture_bypass1 <= 1'b0;
      capture_missing0 <= 1'b1;
      capture_missing1 <= 1'b1;
    end else if (read_valid) begin
      capture_valid <= 1'b1;
      capture_bypass0 <= read_bypass0;
      capture_bypass1 <= read_bypass1;
      capture_missing0 <= read_missing0;
      capture_missing1 <= read_missing1;
    end else begin
      capture_valid <= 1'b0;
    end
  end

  // symbol in the capture cycle
  assign word0 = capture_missing0 ? 64'd0 : (capture_bypass0 ? held0 : captured0);
  assign word1 = capture_missing1 ? 64'd0 : (capture_bypass1 ? held1 : captured1);

  assign gone0 = capture_missing0 | (read_absent0 & !word0[60]);
  assign gone1 = capture_missing1 | (read_absent1 & !word1[60]);

  // The framing carrier of a symbol follows the carriers present in that symbol.
  // Carrier 1 keeps it while both are present, until both words are frame starts,
  // so that a returning carrier 0 cannot cut into carrier 1's frame.
  assign framing_now = (gone0 & !gone1) | (framing & !(gone1 & !gone0) & !(word0[60] & word1[60]));
  assign framing_start = framing_now ? word1[60] : word0[60];
  assign framing_pilot = framing_now ? word1[61] : word0[61];
  assign framed = in_frame | framing_start;
  assign data_now = capture_valid & framed & !framing_pilot & !framing_start;
  assign profile_now = framing_now ? read_profile1 : read_profile0;

  // Outside a frame no symbol is combined, so the lanes get zeros. A data symbol
  // finds in_frame set both in its capture cycle and in the next, where its sum is
  // formed.
  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      mask0[lane] = in_frame & ((lane < 2) | (!word0[61] & (lane < 4 + 2 * int'(read_profile0))));
      mask1[lane] = in_frame & ((lane < 2) | (!word1[61] & (lane < 4 + 2 * int'(read_profile1))));
      lane_llr0[6 * lane +: 6] = word0[6 * lane +: 6] & {6{mask0[lane]}};
      lane_llr1[6 * lane +: 6] = word1[6 * lane +: 6] & {6{mask1[lane]}};
    end
  end

  // an absent carrier gets weight 0 and the present one 255
  always_comb begin
    if (gone0 & !gone1) begin
      lane_weight0 = 8'd0;
      lane_weight1 = 8'd255;
    end else if (gone1 & !gone0) begin
      lane_weight0 = 8'd255;
      lane_weight1 = 8'd0;
    end else begin
      lane_weight0 = weights_in_use[7:0];
      lane_weight1 = weights_in_use[15:8];
    end
  end

  assign lane_round = stage3_valid;

  assign step = capture_valid;
  assign frame_start = capture_valid & framing_start;
  assign pilot0_i = word0[5:0];
  assign pilot0_q = word0[11:6];
  assign pilot1_i = word1[5:0];
  assign pilot1_q = word1[11:6];
  assign pilot0_valid = capture_valid & word0[61];
  assign pilot1_valid = capture_valid & word1[61];

  // framing state, updated at the end of the capture cycle
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_absent0 <= 1'b0;
      read_absent1 <= 1'b0;
      framing <= 1'b0;
      in_frame <= 1'b0;
      read_profile0 <= 2'd3;
      read_profile1 <= 2'd3;
    end else if (load_stage == 2'd3) begin
      in_frame <= 1'b0;
    end else if (capture_valid) begin
      read_absent0 <= gone0;
      read_absent1 <= gone1;
      framing <= framing_now;
      in_frame <= framed;
      if (word0[60]) begin
        read_profile0 <= word0[63:62];
      end
      if (word1[60]) begin
        read_profile1 <= word1[63:62];
      end
    end
  end

  // weights in use, loaded at each frame start
  clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (frame_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge weights_clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_in_use <= 16'h8080;
      computed_weights <= 16'h8080;
    end else if (load_stage != 2'd3) begin
      weights_in_use <= override_enable ? {override_weight1, override_weight0} : next_weights;
      computed_weights <= next_weights;
    end
  end

  // weights from the weight unit wait for the next frame start, and a load drops them
  assign next_weights = weights_pending ? produced_weights : computed_weights;

  // lane clock enables for the product, sum and rounding edges
  // Only data symbols are combined. A read outside a frame is never one, and the
  // frame state is final at the read because reads are at least two cycles apart.
  // The framing carrier is predicted from the missing flags, without the frame-start
  // tags, which arrive only with the capture. The two differ only for a symbol whose
  // framing word is a frame start, which is never combined.
  assign lane_missing0 = capture_valid ? capture_missing0 : read_missing0;
  assign lane_missing1 = capture_valid ? capture_missing1 : read_missing1;
  assign lane_gone0 = lane_missing0 | read_absent0;
  assign lane_gone1 = lane_missing1 | read_absent1;
  assign lane_framing = (lane_gone0 & !lane_gone1) | (framing & !(lane_gone1 & !lane_gone0));
  assign lane_profile = lane_framing ? read_profile1 : read_profile0;

  assign lane_control_enable = (read_valid & in_frame) | data_now | stage2_valid | lane_enable[0];

  clock_gate u_lane_control_gate (
    .clk         (clk),
    .enable      (lane_control_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_control_clk)
  );

  always_ff @(posedge lane_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else begin
      for (int lane = 0; lane < 10; lane++) begin
        lane_enable[lane] <= (((read_valid & in_frame) | data_now) & (lane < 4 + 2 * int'(lane_profile)))
                           | (stage2_valid & (lane < 4 + 2 * int'(stage2_profile)));
      end
    end
  end

  // Product-edge flags, taken at the read so that the capture cycle selects the
  // multiplier inputs from a register. A lane outside the framing profile keeps its
  // multiplier inputs still. The gate is open at the end of every capture in a
  // frame, which clears the flags before the sum edge.
  always_ff @(posedge lane_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= '0;
    end else begin
      for (int lane = 0; lane < 10; lane++) begin
        lane_start[lane] <= read_valid & in_frame & (lane < 4 + 2 * int'(lane_profile));
      end
    end
  end

  // symbol flags down to the packer, one gate for each stage
  // A profile is loaded with every symbol flag and used only with its flag.
  assign stage2_enable = capture_valid | abort | stage2_valid | stage2_start | stage2_flush;
  assign stage3_enable = stage2_valid | stage2_start | stage2_flush | stage3_valid | stage3_start | stage3_flush;
  assign symbol_enable = stage3_valid | stage3_start | stage3_flush | symbol_step;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_enable),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_enable),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_enable),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_profile <= '0;
      stage2_start <= 1'b0;
      stage2_flush <= 1'b0;
    end else begin
      stage2_valid <= data_now;
      stage2_profile <= profile_now;
      stage2_start <= frame_start;
      stage2_flush <= abort;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_profile <= '0;
      stage3_start <= 1'b0;
      stage3_flush <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_profile <= stage2_profile;
      stage3_start <= stage2_start;
      stage3_flush <= stage2_flush;
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_step <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_profile <= '0;
      symbol_frame_start <= 1'b0;
      symbol_flush <= 1'b0;
    end else begin
      symbol_step <= stage3_valid | stage3_start | stage3_flush;
      symbol_valid <= stage3_valid;
      symbol_profile <= stage3_profile;
      symbol_frame_start <= stage3_start;
      symbol_flush <= stage3_flush;
    end
  end

  // offset load
  // Reads stop while the skip is worked out. The backlogs are taken two edges
  // before the skip is applied and the words taken at those two edges are added,
  // so the skip is exact for the pointers just before the applying edge. A
  // stale skip would leave a backlog that full-rate reads never work off.
  assign active_offset_wide = {active_offset[9], active_offset};
  assign final0 = arrived0 ? backlog0_plus : backlog0;
  assign final1 = arrived1 ? backlog1_plus : backlog1;

  always_comb begin
    case ({arrived0, arrived1})
      2'b10: first_smaller = below_minus;
      2'b01: first_smaller = below_plus;
      default: first_smaller = below_zero;
    endcase
  end

  assign smaller = first_smaller ? final0 : final1;
  assign skip = smaller[11] ? 11'd0 : smaller[10:0];

  assign load_enable = load_request | load_wanted | (load_stage != 2'd0) | abort;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wanted <= 1'b0;
      wanted_offset <= '0;
      wanted_sequence <= '0;
      load_stage <= '0;
      active_offset <= '0;
      active_sequence <= '0;
      backlog0 <= '0;
      backlog1 <= '0;
      backlog0_plus <= '0;
      backlog1_plus <= '0;
      backlog_difference <= '0;
      arrived0 <= 1'b0;
      arrived1 <= 1'b0;
      moved_base <= '0;
      configured <= 1'b0;
      abort <= 1'b0;
      load_sequence <= '0;
    end else begin
      abort <= load_stage == 2'd3;
      if (load_request) begin
        load_wanted <= 1'b1;
        wanted_offset <= load_offset;
        wanted_sequence <= load_sequence_in;
      end else if (load_wanted & (load_stage == 2'd0)) begin
        load_wanted <= 1'b0;
      end
      case (load_stage)
        2'd0: begin
          if (load_wanted) begin
            load_stage <= 2'd1;
            active_offset <= wanted_offset;
            active_sequence <= wanted_sequence;
          end
        end
        2'd1: begin
          load_stage <= 2'd2;
          backlog0 <= 12'($signed(base_distance0));
          backlog1 <= 12'($signed(base_distance1)) + 12'($signed(offset)) - 12'($signed(active_offset));
          arrived0 <= arriving0;
          arrived1 <= arriving1;
        end
        2'd2: begin
          load_stage <= 2'd3;
          backlog0_plus <= backlog0 + 12'sd1;
          backlog1_plus <= backlog1 + 12'sd1;
          backlog_difference <= backlog0 - backlog1;
          arrived0 <= arrived0 | arriving0;
          arrived1 <= arrived1 | arriving1;
          moved_base <= pointer0 + active_offset_wide + align_shift;
        end
        default: begin
          load_stage <= 2'd0;
          configured <= 1'b1;
          load_sequence <= active_sequence;
        end
      endcase
    end
  end

  // difference against the small arrival corrections
  assign below_minus = backlog_difference < -12'sd1;
  assign below_zero = backlog_difference < 12'sd0;
  assign below_plus = backlog_difference < 12'sd1;

  // tracking update from the weight unit
  assign tracked_sum = $signed({offset[9], offset}) + 11'(offset_step);
  assign tracked_target = (tracked_sum > 11'sd511) ? 10'sd511 : ((tracked_sum < -11'sd511) ? -10'sd511 : tracked_sum[9:0]);

  assign update_enable = weights_done | (load_stage == 2'd3) | update_apply | update_arming | frame_start | !rst_n;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      update_arming <= 1'b0;
      update_target <= '0;
      update_delta <= '0;
      loss_of_lock <= 1'b0;
      lock_loss_count <= '0;
      produced_weights <= 16'h8080;
      weights_pending <= 1'b0;
    end else begin
      // A load drops the results in its last stage and again in the abort cycle, because a
      // weight unit that finishes in the last stage raises done together with abort.
      if ((load_stage == 2'd3) | abort) begin
        weights_pending <= 1'b0;
      end else if (weights_done & weights_valid) begin
        weights_pending <= 1'b1;
        produced_weights <= {new_weight1, new_weight0};
      end else if (frame_start) begin
        weights_pending <= 1'b0;
      end
      if ((load_stage == 2'd3) | abort) begin
        update_pending <= 1'b0;
        update_arming <= 1'b0;
      end else if (weights_done & in_lock) begin
        update_pending <= 1'b0;
        update_arming <= 1'b1;
        update_target <= tracked_target;
        update_delta <= {tracked_target[9], tracked_target} - {offset[9], offset};
      end else if (update_apply) begin
        update_pending <= 1'b0;
      end else if (update_arming & !read_slot & (load_stage == 2'd0) & !load_wanted) begin
        update_pending <= 1'b1;
        update_arming <= 1'b0;
      end
      if (weights_done) begin
        loss_of_lock <= !in_lock;
        if (!in_lock) begin
          lock_loss_count <= lock_loss_count + 16'd1;
        end
      end
    end
  end

  // read pointers and offset
  assign advance = go | drain;
  assign shifted0_plus = shifted0 + 11'd1;
  assign shifted1_plus = shifted1 + 11'd1;
  // Each pointer's increment is formed ahead of the alignment and update
  // selects, and the read decision, which settles last, picks the next value.
  assign pointer0_plus = catch0 ? start_pointer0 + 11'd1 : ((update_apply & update_framing) ? shifted0_plus : pointer0 + 11'd1);
  assign pointer1_plus = catch1 ? start_pointer1 + 11'd1 : ((update_apply & !update_framing) ? shifted1_plus : pointer1 + 11'd1);
  assign pointer0_next = (advance & !stall0) ? pointer0_plus : read_pointer0;
  assign pointer1_next = (advance & !stall1) ? pointer1_plus : read_pointer1;

  // offset and alignment shift
  // An alignment moves one read pointer onto its carrier's frame start. For a
  // carrier whose words the write side has placed by timing alone since the core
  // reset, the move goes into the shift, so that the offset stays the carriers'
  // skew and the pointers keep r1 = r0 + offset + shift. For any other carrier no
  // word lies off its place, so the move takes out an error of the offset and goes
  // into the offset, unless that would leave -511 .. +511. Such a carrier is
  // absent on the read side only for places that it has not written since the
  // reset, where an offset load or an update put its pointer, so no frame of the
  // two carriers in lock, and no tracking update, waits at that alignment.
  assign caught_offset = catch_relation - align_shift;
  assign caught_in_range = (caught_offset[10] == caught_offset[9]) & (caught_offset != 11'h600);
  assign offset_catch = caught_in_range & ((catch0 & !timing_placed0) | (catch1 & !timing_placed1));
  assign offset_stall0 = advance & stall0 & !timing_placed0 & (offset != 10'h1ff);
  assign offset_stall1 = advance & stall1 & !timing_placed1 & (offset != 10'h201);

  always_comb begin
    if (offset_catch) begin
      offset_next = caught_offset[9:0];
    end else if (offset_stall0) begin
      offset_next = offset + 10'd1;
    end else if (offset_stall1) begin
      offset_next = offset - 10'd1;
    end else if (update_apply) begin
      offset_next = update_target;
    end else begin
      offset_next = offset;
    end
  end

  assign caught_shift = update_apply ? catch_relation - {update_target[9], update_target}
                                     : catch_relation - {offset[9], offset};
  assign shift_held = ((catch0 | catch1) & !offset_catch) ? caught_shift : align_shift;

  always_comb begin
    if ((catch0 | catch1) & !offset_catch) begin
      shift_moved = caught_shift;
    end else if (stall0 & !offset_stall0) begin
      shift_moved = align_shift + 11'd1;
    end else if (stall1 & !offset_stall1) begin
      shift_moved = align_shift - 11'd1;
    end else begin
      shift_moved = align_shift;
    end
  end

  assign pointer_enable = read_step | (load_stage == 2'd3) | update_arming;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted0 <= '0;
      shifted1 <= '0;
    end else if (update_arming & !read_slot) begin
      // no read moves the pointers at a write-slot edge
      shifted0 <= pointer0 - update_delta;
      shifted1 <= pointer1 + update_delta;
    end else if (advance) begin
      shifted0 <= stall0 ? shifted0 : shifted0_plus;
      shifted1 <= stall1 ? shifted1 : shifted1_plus;
    end
  end

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer0 <= '0;
      pointer1 <= '0;
      offset <= '0;
      align_shift <= '0;
    end else if (load_stage == 2'd3) begin
      pointer0 <= pointer0 + skip;
      pointer1 <= moved_base + skip;
      offset <= active_offset;
    end else begin
      offset <= offset_next;
      align_shift <= advance ? shift_moved : shift_held;
      pointer0 <= pointer0_next;
      pointer1 <= pointer1_next;
    end
  end

endmodule
