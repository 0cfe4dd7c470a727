module correlator_lag (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               keep,
  input  logic               shift,
  input  logic               select,
  input  logic         [5:0] broadcast,
  input  logic         [5:0] delayed_i,
  input  logic         [5:0] delayed_q,
  input  logic signed [17:0] neighbor,
  output logic signed [17:0] accumulator
);

  logic         [5:0] operand;
  logic         [9:0] magnitude;
  logic               negative;
  logic signed [17:0] base;

  // I then Q through one multiplier
  assign operand = select ? delayed_q : delayed_i;

  // clear, accumulate, or shift towards lag 0 for the search
  assign base = ({18{shift}} & neighbor) | ({18{keep}} & accumulator);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      negative <= 1'b0;
      accumulator <= '0;
    end else begin
      magnitude <= 10'(operand[4:0]) * 10'(broadcast[4:0]);
      negative <= operand[5] ^ broadcast[5];
      accumulator <= base + (18'(magnitude) ^ {18{negative}}) + 18'(negative);
    end
  end

endmodule
