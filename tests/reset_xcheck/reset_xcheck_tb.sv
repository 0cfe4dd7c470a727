`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime CFG_PERIOD = 25.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime WATCH = 5000.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire [59:0] dec_data;
  wire dec_first;
  wire dec_last;
  wire dec_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // configuration clock starts out of phase with the core clock
  initial begin
    #3.1;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // functional mode, every input known, decoder not ready
  sbc dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .rx0_data    (64'd0),
    .rx0_valid   (1'b0),
    .rx1_data    (64'd0),
    .rx1_valid   (1'b0),
    .dec_data    (dec_data),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b0),
    .acm_profile (2'd0),
    .acm_update  (1'b0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  bit watching = 1'b0;
  int core_samples = 0;
  int cfg_samples = 0;
  int unknown = 0;
  string names [5] = '{"dec_valid", "dec_first", "dec_last", "scan_out", "reg_ack"};
  int unknown_at [5] = '{0, 0, 0, 0, 0};

  task automatic report(int output_index, string value);
    unknown++;
    if (unknown_at[output_index] == 0)
      $display("%0.3f ns: %s is %s after both resets", $realtime, names[output_index], value);
    unknown_at[output_index]++;
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      core_samples++;
      if ($isunknown(dec_valid))
        report(0, $sformatf("%b", dec_valid));
      if ($isunknown(dec_first))
        report(1, $sformatf("%b", dec_first));
      if ($isunknown(dec_last))
        report(2, $sformatf("%b", dec_last));
      if ($isunknown(scan_out))
        report(3, $sformatf("%b", scan_out));
    end
  end

  always @(negedge cfg_clk) begin
    if (watching) begin
      cfg_samples++;
      if ($isunknown(reg_ack))
        report(4, $sformatf("%b", reg_ack));
    end
  end

  // both resets from power-up, released apart
  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(CFG_PERIOD * 1.3);
    cfg_rst_n = 1'b1;
    watching = 1'b1;
    #(WATCH);
    for (int index = 0; index < 5; index++)
      if (unknown_at[index] != 0)
        $display("%s unknown in %0d samples", names[index], unknown_at[index]);
    $display("%0d core and %0d cfg samples, %0d unknown", core_samples, cfg_samples, unknown);
    if (unknown != 0 || core_samples < 500 || cfg_samples < 150)
      $display("RESET XCHECK FAIL");
    else
      $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
