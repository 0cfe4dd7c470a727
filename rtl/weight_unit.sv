module weight_unit #(
  parameter int LAGS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               abort,
  input  logic        [11:0] s1_0,
  input  logic        [11:0] s1_1,
  input  logic        [16:0] s2_0,
  input  logic        [16:0] s2_1,
  input  logic signed [17:0] peak_value,
  input  logic         [5:0] peak_lag,
  output logic               done,
  output logic               weights_valid,
  output logic         [7:0] weight0,
  output logic         [7:0] weight1,
  output logic               in_lock,
  output logic signed  [6:0] offset_step
);

  // variance of quantization alone, 128^2 / 12
  localparam logic signed [24:0] VARIANCE_FLOOR = 25'sd1365;
  localparam logic         [4:0] PRODUCT_STEPS = 5'd24;
  localparam logic         [4:0] QUOTIENT_STEPS = 5'd8;

  localparam logic [4:0] IDLE = 5'd0;
  localparam logic [4:0] LOAD_POWER = 5'd1;
  localparam logic [4:0] MULTIPLY_POWER = 5'd2;
  localparam logic [4:0] LOAD_PEAK = 5'd3;
  localparam logic [4:0] MULTIPLY_PEAK = 5'd4;
  localparam logic [4:0] TEST_LOCK = 5'd5;
  localparam logic [4:0] SQUARE1 = 5'd6;
  localparam logic [4:0] DEVIATION1 = 5'd7;
  localparam logic [4:0] LOAD_SQUARE0 = 5'd8;
  localparam logic [4:0] SQUARE0 = 5'd9;
  localparam logic [4:0] DEVIATION0 = 5'd10;
  localparam logic [4:0] PRODUCT_A = 5'd11;
  localparam logic [4:0] SWAP = 5'd12;
  localparam logic [4:0] SQUARE1_AGAIN = 5'd13;
  localparam logic [4:0] PRODUCT_B = 5'd14;
  localparam logic [4:0] TOTAL = 5'd15;
  localparam logic [4:0] NEGATE = 5'd16;
  localparam logic [4:0] DIVIDE = 5'd17;
  localparam logic [4:0] FINISH = 5'd18;

  logic   [4:0] state;
  logic   [4:0] next_state;
  logic         busy;
  logic         busy_clk;
  logic         control_clk;
  logic         divisor_load;
  logic         divisor_clk;
  logic         factor_load;
  logic         factor_clk;
  logic         result_clk;
  logic   [4:0] count;
  logic         multiplying;

  logic  [49:0] partial;
  logic  [49:0] divisor;
  logic  [23:0] factor;
  logic         lock;

  logic  [23:0] multiplicand;
  logic  [24:0] shift_sum;
  logic  [49:0] operand_x;
  logic  [49:0] operand_y;
  logic         invert;
  logic         carry;
  logic  [49:0] wide_sum;

  logic         peak_positive;
  logic  [16:0] peak_magnitude;
  logic         negative;
  logic  [49:0] doubled;
  logic   [9:0] quotient;
  logic   [8:0] share0;
  logic   [8:0] share1;

  function automatic logic [23:0] floored(input logic [24:0] deviation);
    return ($signed(deviation) < VARIANCE_FLOOR) ? 24'(VARIANCE_FLOOR) : deviation[23:0];
  endfunction

  // sequence
  assign multiplying = (state == MULTIPLY_POWER) | (state == MULTIPLY_PEAK) | (state == SQUARE1) |
                       (state == SQUARE0) | (state == PRODUCT_A) | (state == SQUARE1_AGAIN) |
                       (state == PRODUCT_B);

  always_comb begin
    next_state = state;
    case (state)
      LOAD_POWER:     next_state = MULTIPLY_POWER;
      MULTIPLY_POWER: next_state = (count == 5'd0) ? LOAD_PEAK : state;
      LOAD_PEAK:      next_state = MULTIPLY_PEAK;
      MULTIPLY_PEAK:  next_state = (count == 5'd0) ? TEST_LOCK : state;
      TEST_LOCK:      next_state = SQUARE1;
      SQUARE1:        next_state = (count == 5'd0) ? DEVIATION1 : state;
      DEVIATION1:     next_state = LOAD_SQUARE0;
      LOAD_SQUARE0:   next_state = SQUARE0;
      SQUARE0:        next_state = (count == 5'd0) ? DEVIATION0 : state;
      DEVIATION0:     next_state = PRODUCT_A;
      PRODUCT_A:      next_state = (count == 5'd0) ? SWAP : state;
      SWAP:           next_state = SQUARE1_AGAIN;
      SQUARE1_AGAIN:  next_state = (count == 5'd0) ? PRODUCT_B : state;
      PRODUCT_B:      next_state = (count == 5'd0) ? TOTAL : state;
      TOTAL:          next_state = NEGATE;
      NEGATE:         next_state = DIVIDE;
      DIVIDE:         next_state = (count == 5'd0) ? FINISH : state;
      FINISH:         next_state = IDLE;
      default:        next_state = IDLE;
    endcase
    if (abort) begin
      next_state = IDLE;
    end else if (start) begin
      next_state = LOAD_POWER;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | abort | busy | done),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= next_state;
      busy <= (next_state != IDLE);
      done <= (state == FINISH) & ~abort;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  // Shift-add multiplier. After 25 steps the whole product sits in partial, where the
  // multiplier entered at the low end, so a square can be multiplied again without a move.
  always_comb begin
    case (state)
      MULTIPLY_POWER: multiplicand = 24'(s2_0);
      MULTIPLY_PEAK:  multiplicand = 24'(peak_magnitude);
      SQUARE0:        multiplicand = 24'(s1_0);
      PRODUCT_A:      multiplicand = factor;
      PRODUCT_B:      multiplicand = factor;
      default:        multiplicand = 24'(s1_1);
    endcase
  end

  assign peak_magnitude = peak_value[16:0];
  assign shift_sum = 25'(partial[48:25]) + (partial[0] ? 25'(multiplicand) : 25'd0);

  assign negative = partial[49];
  assign doubled = {partial[48:0], 1'b0};

  // wide adder for the deviations, the lock test, A + B and the non-restoring divider
  always_comb begin
    operand_x = divisor;
    operand_y = partial;
    invert = 1'b1;
    carry = 1'b1;
    case (state)
      TEST_LOCK: begin
        carry = 1'b0;
      end
      DEVIATION1: begin
        operand_x = 50'({s2_1, 7'd0});
      end
      DEVIATION0: begin
        operand_x = 50'({s2_0, 7'd0});
      end
      TOTAL: begin
        invert = 1'b0;
        carry = 1'b0;
      end
      NEGATE: begin
        operand_x = '0;
      end
      DIVIDE: begin
        operand_x = doubled;
        operand_y = divisor;
        invert = ~negative;
        carry = ~negative;
      end
      default: begin
      end
    endcase
  end

  assign wide_sum = operand_x + (operand_y ^ {50{invert}}) + 50'(carry);

  // The registers are reused. divisor holds the power product, a deviation and A before it
  // holds the divisor A + B, and factor takes the quotient bits once B is formed. Each is
  // clocked only in the states that load it.
  assign divisor_load = (state == LOAD_PEAK) | (state == DEVIATION1) | (state == DEVIATION0) | (state == SWAP) |
                        (state == TOTAL);
  assign factor_load = (state == TEST_LOCK) | (state == LOAD_SQUARE0) | (state == SWAP) | (state == DIVIDE);

  clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (divisor_load),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_load),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (multiplying) begin
      partial <= {1'b0, shift_sum, partial[24:1]};
    end else begin
      case (state)
        LOAD_POWER: begin
          partial <= 50'(s2_1);
        end
        LOAD_PEAK: begin
          partial <= 50'({peak_magnitude, 2'b00});
        end
        TEST_LOCK: begin
          partial <= 50'(s1_1);
        end
        LOAD_SQUARE0: begin
          partial <= 50'(s1_0);
        end
        SWAP: begin
          partial <= 50'(s1_1);
        end
        NEGATE: begin
          partial <= wide_sum;
        end
        DIVIDE: begin
          partial <= wide_sum;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
    end else if (state == LOAD_PEAK) begin
      divisor <= partial;
    end else if (state == SWAP) begin
      divisor <= partial;
    end else begin
      divisor <= wide_sum;
    end
  end

  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor <= '0;
      lock <= 1'b0;
    end else if (state == TEST_LOCK) begin
      lock <= peak_positive & wide_sum[49];
    end else if (state == DIVIDE) begin
      factor <= {factor[22:0], ~negative};
    end else begin
      factor <= floored(divisor[24:0]);
    end
  end

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (state == NEGATE) begin
      count <= QUOTIENT_STEPS;
    end else if (state == DIVIDE) begin
      count <= count - 5'd1;
    end else if (multiplying & (count != 5'd0)) begin
      count <= count - 5'd1;
    end else begin
      count <= PRODUCT_STEPS;
    end
  end

  // floor((513 A + B) / (2 (A + B))) equals floor((q + 1) / 2) with q = floor(512 A / (A + B))
  assign peak_positive = ~peak_value[17] & (peak_magnitude != 17'd0);
  assign quotient = {factor[8:0], ~negative};
  assign share0 = 9'((11'(quotient) + 11'd1) >> 1);
  assign share1 = 9'd256 - share0;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (state == FINISH),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_valid <= 1'b0;
      weight0 <= '0;
      weight1 <= '0;
      in_lock <= 1'b0;
      offset_step <= '0;
    end else if (~abort) begin
      weights_valid <= (s1_0 != 12'd0) | (s1_1 != 12'd0);
      weight0 <= share0[8] ? 8'd255 : share0[7:0];
      weight1 <= share1[8] ? 8'd255 : share1[7:0];
      in_lock <= lock;
      offset_step <= 7'(LAGS / 2) - 7'(peak_lag);
    end
  end

endmodule
