module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      data_out <= 1'b0;
    end else begin
      meta <= data_in;
      data_out <= meta;
    end
  end

endmodule
