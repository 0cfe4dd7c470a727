module read_to_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic       [10:0] write_pointer0,
  input  logic       [10:0] write_pointer1,
  input  logic              rx0_valid,
  input  logic              rx1_valid,
  input  logic              absent0,
  input  logic              absent1,
  input  logic              bypass_hit0,
  input  logic              bypass_hit1,
  input  logic              range_hit0,
  input  logic              range_hit1,
  input  logic              start_valid0,
  input  logic              start_valid1,
  input  logic       [10:0] start_pointer0,
  input  logic       [10:0] start_pointer1,
  input  logic       [63:0] input_word0,
  input  logic       [63:0] input_word1,
  input  logic       [63:0] memory_word0,
  input  logic       [63:0] memory_word1,
  output logic              read_slot,
  output logic              read_enable0,
  output logic              read_enable1,
  output logic              read_done,
  output logic       [10:0] read_pointer0,
  output logic       [10:0] read_pointer1,
  output logic       [10:0] base_pointer0,
  output logic       [10:0] base_pointer1,
  output logic              read_step,
  output logic              read_jump,

  input  logic              load_request,
  input  logic        [9:0] load_offset,
  input  logic        [3:0] load_sequence_in,
  input  logic              override_enable,
  input  logic        [7:0] override_weight0,
  input  logic        [7:0] override_weight1,

  input  logic              weights_done,
  input  logic              weights_valid,
  input  logic        [7:0] new_weight0,
  input  logic        [7:0] new_weight1,
  input  logic              in_lock,
  input  logic signed [6:0] offset_step,

  output logic              step,
  output logic              frame_start,
  output logic              abort,
  output logic signed [5:0] pilot0_i,
  output logic signed [5:0] pilot0_q,
  output logic signed [5:0] pilot1_i,
  output logic signed [5:0] pilot1_q,
  output logic              pilot0_valid,
  output logic              pilot1_valid,

  output logic              framing,
  output logic              loss_of_lock,
  output logic        [9:0] offset,
  output logic        [3:0] load_sequence,
  output logic       [15:0] weights_in_use,
  output logic       [15:0] lock_loss_count,

  input  logic              release_buffer,
  input  logic              read_enable,
  input  logic              read_buffer,
  input  logic        [7:0] read_address,
  output logic        [1:0] full,
  output logic              first_full,
  output logic              memory_enable0,
  output logic              memory_enable1,
  output logic              memory_write0,
  output logic              memory_write1,
  output logic        [7:0] memory_address0,
  output logic        [7:0] memory_address1,
  output logic       [63:0] memory_data,
  output logic       [15:0] overflow_count
);

  logic  [9:0] lane_enable;
  logic  [9:0] lane_start;
  logic        lane_round;
  logic [59:0] lane_llr0;
  logic [59:0] lane_llr1;
  logic  [7:0] lane_weight0;
  logic  [7:0] lane_weight1;
  logic [59:0] lane_result;
  logic        symbol_step;
  logic        symbol_valid;
  logic  [1:0] symbol_profile;
  logic        symbol_frame_start;
  logic        symbol_flush;

  deskew_read u_read (.*);

  for (genvar lane = 0; lane < 10; lane++) begin : g_lane
    combine_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .gate_enable (lane_enable[lane]),
      .start       (lane_start[lane]),
      .round       (lane_round),
      .llr0        (lane_llr0[6 * lane +: 6]),
      .llr1        (lane_llr1[6 * lane +: 6]),
      .weight0     (lane_weight0),
      .weight1     (lane_weight1),
      .result      (lane_result[6 * lane +: 6])
    );
  end

  codeword_packer u_packer (.*);

endmodule
