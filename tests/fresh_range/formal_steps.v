// global-clock helpers for the proof: the core clock, the first step, and each input's value one step earlier
module formal_clock (output reg clk, output reg first);
  initial clk = 1'b0;
  initial first = 1'b1;
  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end
endmodule

module formal_hold (input [255:0] d, output reg [255:0] q);
  always @($global_clock) q <= d;
endmodule
