module noise_estimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              step,
  input  logic signed [5:0] llr_i,
  input  logic signed [5:0] llr_q,
  input  logic              valid,
  output logic       [11:0] s1,
  output logic       [16:0] s2
);

  logic        control_clk;
  logic        sample_clk;
  logic        sum_clk;
  logic  [4:0] magnitude_i;
  logic  [4:0] magnitude_q;
  logic  [9:0] square_i;
  logic  [9:0] square_q;
  logic  [5:0] magnitude;
  logic [10:0] power;
  logic        pending;
  logic        restart;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // inputs are clamped, so -32 never occurs
  assign magnitude_i = llr_i[5] ? 5'(-llr_i) : llr_i[4:0];
  assign magnitude_q = llr_q[5] ? 5'(-llr_q) : llr_q[4:0];
  assign square_i = 10'(magnitude_i) * 10'(magnitude_i);
  assign square_q = 10'(magnitude_q) * 10'(magnitude_q);

  // magnitude and power of one pilot
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      power <= '0;
    end else if (valid) begin
      magnitude <= 6'(magnitude_i) + 6'(magnitude_q);
      power <= 11'(square_i) + 11'(square_q);
    end else begin
      magnitude <= '0;
      power <= '0;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (step | clear | pending | restart),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      restart <= 1'b0;
    end else begin
      pending <= step;
      restart <= clear;
    end
  end

  // sums
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
    end else if (restart) begin
      s1 <= 12'(magnitude);
      s2 <= 17'(power);
    end else begin
      s1 <= s1 + 12'(magnitude);
      s2 <= s2 + 17'(power);
    end
  end

endmodule
