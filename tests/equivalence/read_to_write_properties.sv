  // carrier words
  // A frame-start word is also a pilot on the carrier ports, and the deskew
  // buffers and input registers return only words taken from them.
  always_comb begin
    assume (!memory_word0[60] | memory_word0[61]);
    assume (!memory_word1[60] | memory_word1[61]);
    assume (!input_word0[60] | input_word0[61]);
    assume (!input_word1[60] | input_word1[61]);
  end

  // stage 1: read pipeline and packer of one version
  // Reads fall in read slots only, so captures and the symbol flags behind them
  // are at least two cycles apart. The lane enables always form a run from lane
  // 0, so their gate reopens to clear them. Profiles carry an even number of
  // lanes, so the packer's fill is even and at most 8.
  always_comb begin
    if (!first) begin
      `hint(1, !reference.u_read.read_valid | !reference.read_slot)
      `hint(1, !reference.u_read.capture_valid | reference.read_slot)
      `hint(1, !reference.u_read.stage2_valid | !reference.read_slot)
      `hint(1, !reference.u_read.stage3_valid | reference.read_slot)
      `hint(1, !reference.symbol_valid | !reference.read_slot)
      `hint(1, !reference.symbol_valid | reference.symbol_step)
      `hint(1, reference.u_read.read_valid | !(reference.u_read.read_memory0 | reference.u_read.read_bypass0))
      `hint(1, reference.u_read.read_valid | !(reference.u_read.read_memory1 | reference.u_read.read_bypass1))
      `hint(1, !reference.u_read.read_valid
               | (reference.u_read.read_memory0 == (!reference.u_read.read_missing0 & !reference.u_read.read_bypass0)))
      `hint(1, !reference.u_read.read_valid
               | (reference.u_read.read_memory1 == (!reference.u_read.read_missing1 & !reference.u_read.read_bypass1)))
      `hint(1, reference.lane_enable == 10'h000 | reference.lane_enable == 10'h00f | reference.lane_enable == 10'h03f
               | reference.lane_enable == 10'h0ff | reference.lane_enable == 10'h3ff)
      `hint(1, !reference.u_read.read_valid | (reference.u_read.load_stage == 2'd0))
      `hint(1, !reference.u_read.capture_valid | (reference.u_read.load_stage <= 2'd1))
      `hint(1, !reference.u_read.stage2_valid | (reference.u_read.load_stage <= 2'd2))
      `hint(1, !reference.u_read.stage2_valid | reference.u_read.in_frame)
      `hint(1, !reference.u_packer.fill[0] & (reference.u_packer.fill <= 4'd8))
    end
  end

  // stage 2: upper lanes of a word captured in a frame
  always_comb begin
    if (!first & reference.u_read.capture_valid & reference.u_read.in_frame) begin
      if (!reference.u_read.capture_missing0 & (reference.u_read.read_profile0 != 2'd0)) begin
        if (reference.u_read.capture_bypass0) begin
          `hint(2, reference.u_read.bypass_high0 == candidate.u_read.bypass_high0)
        end else begin
          `hint(2, reference.u_read.memory_high0 == candidate.u_read.memory_high0)
        end
      end
      if (!reference.u_read.capture_missing1 & (reference.u_read.read_profile1 != 2'd0)) begin
        if (reference.u_read.capture_bypass1) begin
          `hint(2, reference.u_read.bypass_high1 == candidate.u_read.bypass_high1)
        end else begin
          `hint(2, reference.u_read.memory_high1 == candidate.u_read.memory_high1)
        end
      end
    end
  end

  // stages 1 and 3 to 7: lane state where a data symbol uses it
  // Outside these cycles the two versions may hold different values in lanes
  // that no symbol reads.
  for (genvar lane = 0; lane < 10; lane++) begin : g_hint
    logic product_edge;
    logic sum_edge;
    logic rounding;
    logic packing;

    assign product_edge = reference.lane_enable[lane] & reference.lane_start[lane];
    assign sum_edge = reference.lane_enable[lane] & !reference.lane_start[lane] & !reference.lane_round;
    assign rounding = reference.lane_round & (lane < 4 + 2 * int'(reference.u_read.stage3_profile));
    assign packing = reference.symbol_valid & (lane < 4 + 2 * int'(reference.symbol_profile));

    always_comb begin
      if (!first) begin
        if (reference.u_read.capture_valid & reference.u_read.in_frame
            & (lane < 4 + 2 * int'(reference.u_read.lane_profile))) begin
          `hint(1, reference.lane_enable[lane])
        end
        if (reference.u_read.stage2_valid & (lane < 4 + 2 * int'(reference.u_read.stage2_profile))) begin
          `hint(1, reference.lane_enable[lane])
        end
        if (reference.u_read.stage3_valid & (lane < 4 + 2 * int'(reference.u_read.stage3_profile))) begin
          `hint(1, reference.lane_enable[lane])
        end
        if (product_edge) begin
          `hint(3, reference.lane_llr0[6 * lane +: 6] == candidate.lane_llr0[6 * lane +: 6])
        end
        if (sum_edge) begin
          `hint(3, reference.lane_llr1[6 * lane +: 6] == candidate.lane_llr1[6 * lane +: 6])
        end
        if (product_edge | sum_edge) begin
          `hint(4, reference.g_lane[lane].u_lane.term == candidate.g_lane[lane].u_lane.term)
        end
        if (reference.u_read.stage2_valid & (lane < 4 + 2 * int'(reference.u_read.stage2_profile))) begin
          `hint(5, reference.g_lane[lane].u_lane.product == candidate.g_lane[lane].u_lane.product)
        end
        if (rounding) begin
          `hint(6, reference.g_lane[lane].u_lane.sum == candidate.g_lane[lane].u_lane.sum)
        end
        if (packing) begin
          `hint(7, reference.lane_result[6 * lane +: 6] == candidate.lane_result[6 * lane +: 6])
        end
      end
    end
  end

  // stage 8: partial word below the fill
  always_comb begin
    if (!first) begin
      for (int position = 0; position < 8; position++) begin
        if (position < reference.u_packer.fill) begin
          `hint(8, reference.u_packer.partial[6 * position +: 6] == candidate.u_packer.partial[6 * position +: 6])
        end
      end
    end
  end

