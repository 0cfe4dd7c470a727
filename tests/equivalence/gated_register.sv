module gated_register (
  input  logic       rst_n,
  input  logic       enable,
  input  logic       test_enable,
  input  logic [1:0] data
);

  logic       clk;
  logic       gated_clk;
  logic       first = 1'b1;
  logic [1:0] gated_reset;
  logic [1:0] gated_plain;
  logic [1:0] enabled_reset;
  logic [1:0] enabled_plain;

  clock_toggle u_clock (.clk(clk));

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gated_reset <= 2'b01;
    end else begin
      gated_reset <= data;
    end
  end

  always_ff @(posedge gated_clk) begin
    gated_plain <= data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_reset <= 2'b01;
    end else if (enable | test_enable) begin
      enabled_reset <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (enable | test_enable) begin
      enabled_plain <= data;
    end
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (gated_reset == enabled_reset);
      assume (gated_plain == enabled_plain);
    end else begin
      assert (gated_reset == enabled_reset);
      assert (gated_plain == enabled_plain);
    end
  end

endmodule
