module pilot_correlator #(
  parameter int LAGS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               step,
  input  logic               frame_start,
  input  logic               abort,
  input  logic signed  [5:0] pilot0_i,
  input  logic signed  [5:0] pilot0_q,
  input  logic signed  [5:0] pilot1_i,
  input  logic signed  [5:0] pilot1_q,
  input  logic               pilot0_valid,
  input  logic               pilot1_valid,
  output logic               estimate_clear,
  output logic               estimate_step,
  output logic signed  [5:0] delayed0_i,
  output logic signed  [5:0] delayed0_q,
  output logic signed  [5:0] delayed1_i,
  output logic signed  [5:0] delayed1_q,
  output logic               delayed0_valid,
  output logic               delayed1_valid,
  output logic               result_valid,
  output logic signed [17:0] peak_value,
  output logic         [5:0] peak_lag
);

  localparam int CENTER = LAGS / 2;
  localparam int GROUP = 6;
  localparam int GROUPS = (LAGS + GROUP) / GROUP;
  localparam int LAST_STEP = 63 + LAGS;
  localparam int LINE_WIDTH = $clog2(LAGS + 2);

  logic               shift_step;
  logic               front_enable;
  logic               front_clk;
  logic               value_enable;
  logic               value_clk;
  logic               sample_step;
  logic               sample_first;
  logic               sample_abort;
  logic         [5:0] sample0_i;
  logic         [5:0] sample0_q;
  logic         [5:0] sample1_i;
  logic         [5:0] sample1_q;
  logic               sample0_valid;
  logic               sample1_valid;

  logic               shift_enable;
  logic               shift_clk;
  logic [LINE_WIDTH-1:0] line_remaining;
  logic         [5:0] line0_i [0:CENTER];
  logic         [5:0] line0_q [0:CENTER];
  logic               line0_valid [0:CENTER];
  logic         [5:0] line1_i [0:LAGS];
  logic         [5:0] line1_q [0:LAGS];
  logic               line1_valid [0:CENTER];

  logic               cancel;
  logic               first_step;
  logic               epoch_step;
  logic               last_step;
  logic               epoch_active;
  logic               epoch_active_next;
  logic         [6:0] epoch_count;
  logic               second_phase;

  logic               bank_enable;
  logic               bank_clk;
  logic               copy_clk;
  logic               copy_enable;
  logic         [5:0] broadcast_next;
  logic         [5:0] broadcast [0:GROUPS-1];
  logic               lag_enable [0:GROUPS-1];
  logic               lag_clk [0:GROUPS-1];
  logic               lag_keep [0:GROUPS-1];
  logic               lag_shift [0:GROUPS-1];
  logic               lag_select [0:GROUPS-1];
  logic signed [17:0] accumulator [0:LAGS+1];

  logic         [2:0] drain;
  logic               searching;
  logic               search_end;
  logic               search_next;
  logic               search_done;
  logic               search_clock_on;
  logic               search_clk;
  logic               result_clk;
  logic         [5:0] search_index;
  logic signed [17:0] best_value;
  logic         [5:0] best_lag;
  logic               take;

  // The bank works in sign and magnitude, which keeps each lag's multiplier at 5 x 5 bits.
  // A magnitude of 32 is stored as 31, the clamp that keeps the aligned lag in 18 bits.
  function automatic logic [5:0] sign_magnitude(input logic signed [5:0] value, input logic valid);
    logic [4:0] negated;
    negated = 5'(-value);
    if (!valid) begin
      return 6'd0;
    end else if (value == -6'sd32) begin
      return 6'b111111;
    end else if (value[5]) begin
      return {1'b1, negated};
    end else begin
      return value;
    end
  endfunction

  function automatic logic signed [5:0] twos_complement(input logic [5:0] value);
    return value[5] ? -$signed({1'b0, value[4:0]}) : $signed({1'b0, value[4:0]});
  endfunction

  // input samples
  // Only a step that shifts the delay lines is sampled, so data symbols outside the
  // epoch leave this clock stopped. Without such a step or an abort these registers
  // and the epoch flags below settle to values that hold.
  assign shift_step = step & (frame_start | pilot0_valid | pilot1_valid | epoch_active | (line_remaining != '0));
  assign front_enable = shift_step | abort | sample_step | sample_abort | estimate_step | estimate_clear
                      | second_phase | copy_enable;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_step <= 1'b0;
      sample_first <= 1'b0;
      sample_abort <= 1'b0;
    end else begin
      sample_step <= step;
      sample_first <= step & frame_start;
      sample_abort <= abort;
    end
  end

  // pilot values, zero for any other word
  assign value_enable = pilot0_valid | pilot1_valid | sample0_valid | sample1_valid;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_enable),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample0_i <= '0;
      sample0_q <= '0;
      sample1_i <= '0;
      sample1_q <= '0;
      sample0_valid <= 1'b0;
      sample1_valid <= 1'b0;
    end else begin
      sample0_i <= sign_magnitude(pilot0_i, pilot0_valid);
      sample0_q <= sign_magnitude(pilot0_q, pilot0_valid);
      sample1_i <= sign_magnitude(pilot1_i, pilot1_valid);
      sample1_q <= sign_magnitude(pilot1_q, pilot1_valid);
      sample0_valid <= pilot0_valid;
      sample1_valid <= pilot1_valid;
    end
  end

  // delay lines
  // Samples of words that are not pilots are zero. Once the last pilot sample has
  // left the lines, a shift outside the epoch moves zeros onto zeros, so the lines
  // shift only from a pilot sample until LAGS + 1 steps later, and in the epoch.
  assign shift_enable = sample_step & (sample0_valid | sample1_valid | (line_remaining != '0) | sample_first | epoch_active);

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_remaining <= '0;
    end else if (sample0_valid | sample1_valid) begin
      line_remaining <= LINE_WIDTH'(LAGS + 1);
    end else if (line_remaining != '0) begin
      line_remaining <= line_remaining - 1'b1;
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= CENTER; k++) begin
        line0_i[k] <= '0;
        line0_q[k] <= '0;
        line0_valid[k] <= 1'b0;
        line1_valid[k] <= 1'b0;
      end
      for (int k = 0; k <= LAGS; k++) begin
        line1_i[k] <= '0;
        line1_q[k] <= '0;
      end
    end else begin
      line0_i[0] <= sample0_i;
      line0_q[0] <= sample0_q;
      line0_valid[0] <= sample0_valid;
      line1_i[0] <= sample1_i;
      line1_q[0] <= sample1_q;
      line1_valid[0] <= sample1_valid;
      for (int k = 1; k <= CENTER; k++) begin
        line0_i[k] <= line0_i[k - 1];
        line0_q[k] <= line0_q[k - 1];
        line0_valid[k] <= line0_valid[k - 1];
        line1_valid[k] <= line1_valid[k - 1];
      end
      for (int k = 1; k <= LAGS; k++) begin
        line1_i[k] <= line1_i[k - 1];
        line1_q[k] <= line1_q[k - 1];
      end
    end
  end

  // estimator taps, zero where the word is not a pilot
  assign delayed0_i = twos_complement(line0_i[CENTER]);
  assign delayed0_q = twos_complement(line0_q[CENTER]);
  assign delayed0_valid = line0_valid[CENTER];
  assign delayed1_i = twos_complement(line1_i[CENTER]);
  assign delayed1_q = twos_complement(line1_q[CENTER]);
  assign delayed1_valid = line1_valid[CENTER];

  // epoch, counted in steps from the frame start
  assign cancel = abort | sample_abort;
  assign first_step = sample_step & sample_first & ~cancel;
  assign epoch_step = sample_step & (sample_first | epoch_active) & ~cancel;
  assign last_step = epoch_step & ~sample_first & (epoch_count == 7'(LAST_STEP - 1));
  assign epoch_active_next = first_step | (epoch_active & ~cancel & ~last_step);

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else if (first_step) begin
      epoch_count <= '0;
    end else if (epoch_step) begin
      epoch_count <= epoch_count + 7'd1;
    end
  end

  // the broadcast copies load ahead of each epoch step, for its Q, and for the zero after the last step
  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_active <= 1'b0;
      estimate_step <= 1'b0;
      estimate_clear <= 1'b0;
      second_phase <= 1'b0;
      copy_enable <= 1'b0;
    end else begin
      epoch_active <= epoch_active_next;
      estimate_step <= epoch_step;
      estimate_clear <= first_step;
      second_phase <= estimate_step;
      copy_enable <= (step & (frame_start | epoch_active_next)) | epoch_step | (estimate_step & ~epoch_active);
    end
  end

  // The carrier 0 broadcast carries I in the cycle after the shift and Q in the next cycle.
  // When the steps are more than two cycles apart, broadcast and select hold Q until the
  // next shift, so the multipliers do not switch to zero and back between steps. The zero
  // is loaded only after the last step, for the third edge and the search.
  assign broadcast_next = epoch_step ? line0_i[CENTER - 1] : (estimate_step ? line0_q[CENTER] : 6'd0);

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // One copy of the broadcast and of the lag controls per group of lags. The keep
  // attribute stops synthesis from merging the copies back into one register.
  (* keep *)
  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        broadcast[g] <= '0;
        lag_select[g] <= 1'b0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        broadcast[g] <= broadcast_next;
        lag_select[g] <= estimate_step;
      end
    end
  end

  // lag controls and search, clocked from the first epoch step to the result
  // Between epoch steps each lag keeps its Q product and adds it at the first edge
  // of the next step. Only the last step gets the third edge, which adds Q and
  // clears the product for the search.
  assign bank_enable = epoch_step | estimate_step | estimate_clear | second_phase | (drain != 3'b000) | searching
                     | search_done | result_valid | lag_enable[0] | ~lag_keep[0];

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  (* keep *)
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        lag_enable[g] <= 1'b0;
        lag_keep[g] <= 1'b0;
        lag_shift[g] <= 1'b0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        lag_enable[g] <= epoch_step | estimate_step | (second_phase & drain[1]) | search_next;
        lag_keep[g] <= ~estimate_clear & ~search_next;
        lag_shift[g] <= search_next;
      end
    end
  end

  // lags
  assign accumulator[LAGS + 1] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_lag_gate (
      .clk         (clk),
      .enable      (lag_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (lag_clk[g])
    );
  end

  for (genvar j = 0; j <= LAGS; j++) begin : g_lag
    correlator_lag u_lag (
      .clk         (lag_clk[j / GROUP]),
      .rst_n       (rst_n),
      .keep        (lag_keep[j / GROUP]),
      .shift       (lag_shift[j / GROUP]),
      .select      (lag_select[j / GROUP]),
      .broadcast   (broadcast[j / GROUP]),
      .delayed_i   (line1_i[j]),
      .delayed_q   (line1_q[j]),
      .neighbor    (accumulator[j + 1]),
      .accumulator (accumulator[j])
    );
  end

  // serial search, three cycles after the last epoch step
  assign search_end = searching & (search_index == 6'(LAGS));
  assign search_next = (drain[2] | (searching & ~search_end)) & ~cancel & ~first_step;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      searching <= 1'b0;
      search_done <= 1'b0;
      search_clock_on <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      drain <= (cancel | first_step) ? 3'b000 : {drain[1:0], last_step};
      searching <= search_next;
      search_done <= search_end & ~cancel & ~first_step;
      search_clock_on <= (drain[1] & ~cancel & ~first_step) | search_next;
      result_valid <= search_done & ~abort & ~first_step;
    end
  end

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_clock_on),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // The accumulators shift towards lag 0, so the lags arrive in ascending order. An equal
  // value lies nearer the centre, and wins, only while j + best_lag < LAGS.
  assign take = (search_index == 6'd0) | (accumulator[0] > best_value) |
                ((accumulator[0] == best_value) & (7'(search_index) + 7'(best_lag) < 7'(LAGS)));

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_index <= '0;
      best_value <= '0;
      best_lag <= '0;
    end else begin
      search_index <= drain[2] ? 6'd0 : search_index + 6'd1;
      if (take) begin
        best_value <= accumulator[0];
        best_lag <= search_index;
      end
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (search_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // an abort in the cycle of search_done still loads these, but drops result_valid
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value <= '0;
      peak_lag <= '0;
    end else begin
      peak_value <= best_value;
      peak_lag <= best_lag;
    end
  end

endmodule
