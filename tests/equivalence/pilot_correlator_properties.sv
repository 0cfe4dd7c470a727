  localparam int CENTER = LAGS / 2;
  localparam int GROUPS = (LAGS + 6) / 6;

  // stage 1: delay line taps
  // Most taps of the carrier 0 line and the valid flags have no name of their
  // own in the register list, so they are compared here.
  always_comb begin
    if (!first) begin
      for (int k = 0; k <= CENTER; k++) begin
        `hint(1, reference.line0_i[k] == candidate.line0_i[k])
        `hint(1, reference.line0_q[k] == candidate.line0_q[k])
        `hint(1, reference.line0_valid[k] == candidate.line0_valid[k])
        `hint(1, reference.line1_valid[k] == candidate.line1_valid[k])
      end
    end
  end

  // stage 1: epoch and drain of one version
  // Every epoch step and the estimate step after it have a copy edge in both
  // versions, so a lag never loads a stale broadcast.
  always_comb begin
    if (!first) begin
      `hint(1, !reference.sample_first | reference.sample_step)
      `hint(1, !candidate.sample_first | candidate.sample_step)
      `hint(1, !(reference.sample_step & (reference.sample_first | reference.epoch_active)) | reference.copy_enable)
      `hint(1, !(candidate.sample_step & (candidate.sample_first | candidate.epoch_active)) | candidate.copy_enable)
      `hint(1, !reference.estimate_step | reference.copy_enable)
      `hint(1, !candidate.estimate_step | candidate.copy_enable)
      `hint(1, !reference.second_phase | reference.copy_enable)
      `hint(1, !(candidate.second_phase & candidate.drain[1]) | candidate.copy_enable)
      `hint(1, !candidate.drain[0] | candidate.estimate_step)
      `hint(1, !candidate.drain[1] | candidate.second_phase)
      `hint(1, !candidate.epoch_active | ((candidate.drain == 3'b000) & !candidate.searching))
      `hint(1, !reference.lag_select[0] | reference.second_phase)
    end
  end

  // stage 1: copies of one group
  always_comb begin
    if (!first) begin
      for (int g = 0; g < GROUPS; g++) begin
        `hint(1, reference.broadcast[g] == reference.broadcast[0])
        `hint(1, reference.lag_select[g] == reference.lag_select[0])
        `hint(1, candidate.broadcast[g] == candidate.broadcast[0])
        `hint(1, candidate.lag_select[g] == candidate.lag_select[0])
        `hint(1, candidate.lag_enable[g] == candidate.lag_enable[0])
        `hint(1, candidate.lag_keep[g] == candidate.lag_keep[0])
        `hint(1, candidate.lag_shift[g] == candidate.lag_shift[0])
      end
    end
  end

  // stage 1: registers that differ
  // The reference alone samples a step outside the pilots and the epoch, and
  // alone opens the copy gate inside the epoch to load the zero broadcast.
  // The candidate then holds the Q broadcast and select, which no lag edge uses
  // until the next epoch step reloads both versions.
  always_comb begin
    if (!first) begin
      if (reference.sample_step != candidate.sample_step) begin
        `hint(1, reference.sample_step & !candidate.sample_first & !candidate.sample_abort & !candidate.epoch_active
                 & !candidate.sample0_valid & !candidate.sample1_valid & (candidate.line_remaining == '0)
                 & !candidate.estimate_step & !candidate.estimate_clear & !candidate.second_phase
                 & (reference.copy_enable == candidate.copy_enable))
      end
      if (reference.copy_enable != candidate.copy_enable) begin
        `hint(1, reference.copy_enable & candidate.second_phase & !candidate.estimate_step
                 & (candidate.drain == 3'b000) & !candidate.searching)
      end
      for (int g = 0; g < GROUPS; g++) begin
        if ((reference.broadcast[g] != candidate.broadcast[g])
            | (reference.lag_select[g] != candidate.lag_select[g])) begin
          `hint(1, !candidate.lag_enable[g] & (candidate.drain == 3'b000) & !candidate.searching
                   & (reference.broadcast[g] == '0) & !reference.lag_select[g])
        end
      end
    end
  end
