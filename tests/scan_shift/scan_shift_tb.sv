`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // at least one whole chain of pattern bits leaves every chain
  localparam int CYCLES = 2 * longest_chain() + 16;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire [59:0] dec_data;
  wire dec_first;
  wire dec_last;
  wire dec_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // shift mode: both clock ports on one 40 ns clock, resets released
  sbc dut (
    .core_clk    (clock),
    .cfg_clk     (clock),
    .core_rst_n  (1'b1),
    .cfg_rst_n   (1'b1),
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
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] state [CHAINS];

  // xorshift32, one stream a chain
  function automatic logic next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    int failed;
    logic expected;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // drive in the low phase, sample just before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end

      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end

      #(PERIOD / 8);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, inverting %0d, %0d bits compared, %0d mismatches", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < CHAIN_LENGTH[chain] + 16)
        failed++;
    end

    if (failed != 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
