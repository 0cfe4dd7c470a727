module sbc #(
  parameter int LAGS = 16
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic [63:0] rx0_data,
  input  logic        rx0_valid,
  input  logic [63:0] rx1_data,
  input  logic        rx1_valid,

  output logic [59:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,
  output logic        dec_valid,
  input  logic        dec_ready,

  input  logic  [1:0] acm_profile,
  input  logic        acm_update,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic  [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic  [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic  [7:0] scan_out
);

  localparam logic [39:0] ConfigDefault = {4'd0, 1'b0, 10'd0, 8'h10, 8'h80, 8'h80, 1'b0};

  logic               core_reset_n;
  logic               cfg_reset_core_n;
  logic               cfg_reset_n;
  logic               core_reset_cfg_n;
  logic               core_handshake_reset_n;
  logic               cfg_handshake_reset_n;

  logic         [1:0] commanded_profile;

  logic               config_send;
  logic        [39:0] config_data;
  logic               config_sent;
  logic               config_reload;
  // the load flag and offset reach the core through load_request and load_offset
  // verilator lint_off UNUSEDSIGNAL
  logic        [39:0] configuration;
  // verilator lint_on UNUSEDSIGNAL
  logic               load_request;
  logic         [9:0] load_offset;
  logic       [217:0] status;
  logic       [217:0] snapshot;
  logic               snapshot_valid;

  logic               memory_enable0;
  logic               memory_enable1;
  logic               memory_write0;
  logic               memory_write1;
  logic         [8:0] memory_address0;
  logic         [8:0] memory_address1;
  logic        [63:0] memory_data0;
  logic        [63:0] memory_data1;
  logic        [63:0] memory_word0;
  logic        [63:0] memory_word1;
  logic        [10:0] write_pointer0;
  logic        [10:0] write_pointer1;
  logic        [10:0] move_word0;
  logic        [10:0] move_word1;
  logic        [10:0] move_idle0;
  logic        [10:0] move_idle1;
  logic               at_limit0;
  logic               at_limit1;
  logic               move_possible0;
  logic               move_possible1;
  logic        [63:0] input_word0;
  logic        [63:0] input_word1;
  logic               bypass_hit0;
  logic               bypass_hit1;
  logic               range_hit0;
  logic               range_hit1;
  logic               start_valid0;
  logic               start_valid1;
  logic        [10:0] start_pointer0;
  logic        [10:0] start_pointer1;
  logic               absent0;
  logic               absent1;
  logic               timing_placed0;
  logic               timing_placed1;
  logic               forcing_possible0;
  logic               forcing_possible1;
  logic         [5:0] time_count;
  logic         [6:0] time_now;
  logic               time_clk;
  logic         [1:0] write_profile0;
  logic         [1:0] write_profile1;
  logic        [15:0] absence_count0;
  logic        [15:0] absence_count1;
  logic        [15:0] mismatch_count0;
  logic        [15:0] mismatch_count1;

  logic               read_slot;
  logic               read_enable0;
  logic               read_enable1;
  logic               read_done;
  logic               read_go;
  logic        [10:0] read_pointer0;
  logic        [10:0] read_pointer1;
  logic        [10:0] base_pointer0;
  logic        [10:0] base_pointer1;
  logic               read_step;
  logic               read_jump;

  logic               step;
  logic               frame_start;
  logic               abort;
  logic signed  [5:0] pilot0_i;
  logic signed  [5:0] pilot0_q;
  logic signed  [5:0] pilot1_i;
  logic signed  [5:0] pilot1_q;
  logic               pilot0_valid;
  logic               pilot1_valid;
  logic               estimate_clear;
  logic               estimate_step;
  logic signed  [5:0] delayed0_i;
  logic signed  [5:0] delayed0_q;
  logic signed  [5:0] delayed1_i;
  logic signed  [5:0] delayed1_q;
  logic               delayed0_valid;
  logic               delayed1_valid;
  logic               result_valid;
  logic signed [17:0] peak_value;
  logic         [5:0] peak_lag;
  logic        [11:0] s1_0;
  logic        [11:0] s1_1;
  logic        [16:0] s2_0;
  logic        [16:0] s2_1;
  logic               estimate_clk;
  logic        [11:0] frame_s1_0;
  logic        [11:0] frame_s1_1;
  logic        [16:0] frame_s2_0;
  logic        [16:0] frame_s2_1;
  logic               weights_done;
  logic               weights_valid;
  logic         [7:0] new_weight0;
  logic         [7:0] new_weight1;
  logic               in_lock;
  logic signed  [6:0] offset_step;

  logic         [9:0] lane_enable;
  logic         [9:0] lane_start;
  logic               lane_round;
  logic        [59:0] lane_llr0;
  logic        [59:0] lane_llr1;
  logic         [7:0] lane_weight0;
  logic         [7:0] lane_weight1;
  logic        [59:0] lane_result;

  logic               symbol_step;
  logic               symbol_valid;
  logic         [1:0] symbol_profile;
  logic               symbol_frame_start;
  logic               symbol_flush;
  logic               framing;
  logic               loss_of_lock;
  logic         [9:0] offset;
  logic         [3:0] load_sequence;
  logic        [15:0] weights_in_use;
  logic        [15:0] lock_loss_count;

  logic         [1:0] full;
  logic               first_full;
  logic               release_buffer;
  logic               codeword_read_enable;
  logic               codeword_read_buffer;
  logic         [7:0] codeword_read_address;
  logic               codeword_enable0;
  logic               codeword_enable1;
  logic               codeword_write0;
  logic               codeword_write1;
  logic         [7:0] codeword_address0;
  logic         [7:0] codeword_address1;
  logic        [63:0] codeword_data;
  // the four spare bits of each codeword word are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic        [63:0] codeword_word0;
  logic        [63:0] codeword_word1;
  // verilator lint_on UNUSEDSIGNAL
  logic        [15:0] overflow_count;

  assign scan_out = '0;

  // resets, each port synchronized into both domains
  reset_sync u_core_reset (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_cfg_reset_core (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_reset_core_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .scan_mode (scan_mode),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_reset_n)
  );

  reset_sync u_core_reset_cfg (
    .clk       (cfg_clk),
    .scan_mode (scan_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_cfg_n)
  );

  assign core_handshake_reset_n = core_reset_n & cfg_reset_core_n;
  assign cfg_handshake_reset_n = cfg_reset_n & core_reset_cfg_n;

  // time base of the word timing
  // The low bit is the read slot, which toggles at every edge. The upper bits step
  // at the edges that end a read slot, so their gate is open every other cycle.
  clock_gate u_time_gate (
    .clk         (core_clk),
    .enable      (read_slot | !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 6'd1;
    end
  end

  assign time_now = {time_count, read_slot};

  // acm side-band
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      commanded_profile <= 2'd3;
    end else if (acm_update) begin
      commanded_profile <= acm_profile;
    end
  end

  // deskew buffers
  deskew_write u_write0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .rx_valid          (rx0_valid),
    .rx_data           (rx0_data),
    .other_valid       (rx1_valid),
    .other_pointer     (write_pointer1),
    .other_move_word   (move_word1),
    .other_move_idle   (move_idle1),
    .other_at_limit    (at_limit1),
    .other_move_possible (move_possible1),
    .absence_limit     (configuration[24:17]),
    .commanded_profile (commanded_profile),
    .read_slot         (read_slot),
    .time_now          (time_now),
    .read_enable       (read_enable0),
    .read_done         (read_done),
    .read_go           (read_go),
    .read_pointer      (read_pointer0),
    .base_pointer      (base_pointer0),
    .read_step         (read_step),
    .read_jump         (read_jump),
    .memory_enable     (memory_enable0),
    .memory_write      (memory_write0),
    .memory_address    (memory_address0),
    .memory_data       (memory_data0),
    .write_pointer     (write_pointer0),
    .write_move_word   (move_word0),
    .write_move_idle   (move_idle0),
    .write_at_limit    (at_limit0),
    .write_move_possible (move_possible0),
    .input_word        (input_word0),
    .bypass_hit        (bypass_hit0),
    .range_hit         (range_hit0),
    .start_valid       (start_valid0),
    .start_pointer     (start_pointer0),
    .absent            (absent0),
    .timing_placed     (timing_placed0),
    .forcing_possible  (forcing_possible0),
    .write_profile     (write_profile0),
    .absence_count     (absence_count0),
    .mismatch_count    (mismatch_count0)
  );

  deskew_write u_write1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .rx_valid          (rx1_valid),
    .rx_data           (rx1_data),
    .other_valid       (rx0_valid),
    .other_pointer     (write_pointer0),
    .other_move_word   (move_word0),
    .other_move_idle   (move_idle0),
    .other_at_limit    (at_limit0),
    .other_move_possible (move_possible0),
    .absence_limit     (configuration[24:17]),
    .commanded_profile (commanded_profile),
    .read_slot         (read_slot),
    .time_now          (time_now),
    .read_enable       (read_enable1),
    .read_done         (read_done),
    .read_go           (read_go),
    .read_pointer      (read_pointer1),
    .base_pointer      (base_pointer1),
    .read_step         (read_step),
    .read_jump         (read_jump),
    .memory_enable     (memory_enable1),
    .memory_write      (memory_write1),
    .memory_address    (memory_address1),
    .memory_data       (memory_data1),
    .write_pointer     (write_pointer1),
    .write_move_word   (move_word1),
    .write_move_idle   (move_idle1),
    .write_at_limit    (at_limit1),
    .write_move_possible (move_possible1),
    .input_word        (input_word1),
    .bypass_hit        (bypass_hit1),
    .range_hit         (range_hit1),
    .start_valid       (start_valid1),
    .start_pointer     (start_pointer1),
    .absent            (absent1),
    .timing_placed     (timing_placed1),
    .forcing_possible  (forcing_possible1),
    .write_profile     (write_profile1),
    .absence_count     (absence_count1),
    .mismatch_count    (mismatch_count1)
  );

  sram_512x64 u_deskew0 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .enable     (memory_enable0),
    .write      (memory_write0),
    .address    (memory_address0),
    .write_data (memory_data0),
    .read_data  (memory_word0)
  );

  sram_512x64 u_deskew1 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .enable     (memory_enable1),
    .write      (memory_write1),
    .address    (memory_address1),
    .write_data (memory_data1),
    .read_data  (memory_word1)
  );

  deskew_read u_read (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .write_pointer0     (write_pointer0),
    .write_pointer1     (write_pointer1),
    .rx0_valid          (rx0_valid),
    .rx1_valid          (rx1_valid),
    .absent0            (absent0),
    .absent1            (absent1),
    .timing_placed0     (timing_placed0),
    .timing_placed1     (timing_placed1),
    .forcing_possible0  (forcing_possible0),
    .forcing_possible1  (forcing_possible1),
    .bypass_hit0        (bypass_hit0),
    .bypass_hit1        (bypass_hit1),
    .range_hit0         (range_hit0),
    .range_hit1         (range_hit1),
    .start_valid0       (start_valid0),
    .start_valid1       (start_valid1),
    .start_pointer0     (start_pointer0),
    .start_pointer1     (start_pointer1),
    .input_word0        (input_word0),
    .input_word1        (input_word1),
    .memory_word0       (memory_word0),
    .memory_word1       (memory_word1),
    .read_slot          (read_slot),
    .read_enable0       (read_enable0),
    .read_enable1       (read_enable1),
    .read_done          (read_done),
    .read_go            (read_go),
    .read_pointer0      (read_pointer0),
    .read_pointer1      (read_pointer1),
    .base_pointer0      (base_pointer0),
    .base_pointer1      (base_pointer1),
    .read_step          (read_step),
    .read_jump          (read_jump),
    .load_request       (load_request),
    .load_offset        (load_offset),
    .load_sequence_in   (configuration[39:36]),
    .override_enable    (configuration[0]),
    .override_weight0   (configuration[8:1]),
    .override_weight1   (configuration[16:9]),
    .weights_done       (weights_done),
    .weights_valid      (weights_valid),
    .new_weight0        (new_weight0),
    .new_weight1        (new_weight1),
    .in_lock            (in_lock),
    .offset_step        (offset_step),
    .step               (step),
    .frame_start        (frame_start),
    .abort              (abort),
    .pilot0_i           (pilot0_i),
    .pilot0_q           (pilot0_q),
    .pilot1_i           (pilot1_i),
    .pilot1_q           (pilot1_q),
    .pilot0_valid       (pilot0_valid),
    .pilot1_valid       (pilot1_valid),
    .lane_enable        (lane_enable),
    .lane_start         (lane_start),
    .lane_round         (lane_round),
    .lane_llr0          (lane_llr0),
    .lane_llr1          (lane_llr1),
    .lane_weight0       (lane_weight0),
    .lane_weight1       (lane_weight1),
    .symbol_step        (symbol_step),
    .symbol_valid       (symbol_valid),
    .symbol_profile     (symbol_profile),
    .symbol_frame_start (symbol_frame_start),
    .symbol_flush       (symbol_flush),
    .framing            (framing),
    .loss_of_lock       (loss_of_lock),
    .offset             (offset),
    .load_sequence      (load_sequence),
    .weights_in_use     (weights_in_use),
    .lock_loss_count    (lock_loss_count)
  );

  // pilot processing
  pilot_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .step           (step),
    .frame_start    (frame_start),
    .abort          (abort),
    .pilot0_i       (pilot0_i),
    .pilot0_q       (pilot0_q),
    .pilot1_i       (pilot1_i),
    .pilot1_q       (pilot1_q),
    .pilot0_valid   (pilot0_valid),
    .pilot1_valid   (pilot1_valid),
    .estimate_clear (estimate_clear),
    .estimate_step  (estimate_step),
    .delayed0_i     (delayed0_i),
    .delayed0_q     (delayed0_q),
    .delayed1_i     (delayed1_i),
    .delayed1_q     (delayed1_q),
    .delayed0_valid (delayed0_valid),
    .delayed1_valid (delayed1_valid),
    .result_valid   (result_valid),
    .peak_value     (peak_value),
    .peak_lag       (peak_lag)
  );

  noise_estimator u_noise0 (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .scan_en (scan_en),
    .clear   (estimate_clear),
    .step    (estimate_step),
    .llr_i   (delayed0_i),
    .llr_q   (delayed0_q),
    .valid   (delayed0_valid),
    .s1      (s1_0),
    .s2      (s2_0)
  );

  noise_estimator u_noise1 (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .scan_en (scan_en),
    .clear   (estimate_clear),
    .step    (estimate_step),
    .llr_i   (delayed1_i),
    .llr_q   (delayed1_q),
    .valid   (delayed1_valid),
    .s1      (s1_1),
    .s2      (s2_1)
  );

  // estimates of the last epoch, held for the weight unit and the status
  clock_gate u_estimate_gate (
    .clk         (core_clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_s1_0 <= '0;
      frame_s2_0 <= '0;
      frame_s1_1 <= '0;
      frame_s2_1 <= '0;
    end else begin
      frame_s1_0 <= s1_0;
      frame_s2_0 <= s2_0;
      frame_s1_1 <= s1_1;
      frame_s2_1 <= s2_1;
    end
  end

  weight_unit #(
    .LAGS (LAGS)
  ) u_weights (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (result_valid),
    .abort         (abort),
    .s1_0          (frame_s1_0),
    .s1_1          (frame_s1_1),
    .s2_0          (frame_s2_0),
    .s2_1          (frame_s2_1),
    .peak_value    (peak_value),
    .peak_lag      (peak_lag),
    .done          (weights_done),
    .weights_valid (weights_valid),
    .weight0       (new_weight0),
    .weight1       (new_weight1),
    .in_lock       (in_lock),
    .offset_step   (offset_step)
  );

  // combining lanes
  for (genvar lane = 0; lane < 10; lane++) begin : g_lane
    combine_lane u_lane (
      .clk         (core_clk),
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

  // codeword buffers and decoder port
  codeword_packer u_packer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .symbol_step        (symbol_step),
    .symbol_valid       (symbol_valid),
    .symbol_profile     (symbol_profile),
    .symbol_frame_start (symbol_frame_start),
    .symbol_flush       (symbol_flush),
    .lane_result        (lane_result),
    .release_buffer     (release_buffer),
    .read_enable        (codeword_read_enable),
    .read_buffer        (codeword_read_buffer),
    .read_address       (codeword_read_address),
    .full               (full),
    .first_full         (first_full),
    .memory_enable0     (codeword_enable0),
    .memory_enable1     (codeword_enable1),
    .memory_write0      (codeword_write0),
    .memory_write1      (codeword_write1),
    .memory_address0    (codeword_address0),
    .memory_address1    (codeword_address1),
    .memory_data        (codeword_data),
    .overflow_count     (overflow_count)
  );

  sram_256x64 u_cwbuf0 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .enable     (codeword_enable0),
    .write      (codeword_write0),
    .address    (codeword_address0),
    .write_data (codeword_data),
    .read_data  (codeword_word0)
  );

  sram_256x64 u_cwbuf1 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .enable     (codeword_enable1),
    .write      (codeword_write1),
    .address    (codeword_address1),
    .write_data (codeword_data),
    .read_data  (codeword_word1)
  );

  codeword_reader u_reader (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .full           (full),
    .first_full     (first_full),
    .release_buffer (release_buffer),
    .read_enable    (codeword_read_enable),
    .read_buffer    (codeword_read_buffer),
    .read_address   (codeword_read_address),
    .memory_word0   (codeword_word0[59:0]),
    .memory_word1   (codeword_word1[59:0]),
    .dec_data       (dec_data),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready)
  );

  // register port and the two handshakes
  register_file #(
    .LAGS (LAGS)
  ) u_registers (
    .clk            (cfg_clk),
    .rst_n          (cfg_reset_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .snapshot       (snapshot),
    .snapshot_valid (snapshot_valid),
    .reload         (config_reload),
    .sent           (config_sent),
    .send           (config_send),
    .send_data      (config_data)
  );

  config_sync #(
    .WIDTH   (40),
    .DEFAULT (ConfigDefault)
  ) u_config_sync (
    .scan_en           (scan_en),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_handshake_reset_n),
    .core_reset_seen_n (core_reset_cfg_n),
    .send              (config_send),
    .send_data         (config_data),
    .sent              (config_sent),
    .reload            (config_reload),
    .core_clk          (core_clk),
    .core_rst_n        (core_handshake_reset_n),
    .copy_rst_n        (core_reset_n),
    .core_port_n       (core_rst_n),
    .cfg_port_n        (cfg_rst_n),
    .tracked_offset    (offset),
    .load_applied      (abort),
    .received          (configuration),
    .load_request      (load_request),
    .load_offset       (load_offset)
  );

  // status snapshot, every field from one core cycle
  assign status = {
    mismatch_count1,
    mismatch_count0,
    lock_loss_count,
    absence_count1,
    absence_count0,
    overflow_count,
    peak_lag,
    peak_value,
    frame_s2_1,
    frame_s1_1,
    frame_s2_0,
    frame_s1_0,
    weights_in_use,
    offset,
    load_sequence,
    write_profile1,
    write_profile0,
    commanded_profile,
    framing,
    loss_of_lock,
    absent1,
    absent0
  };

  status_sync #(
    .WIDTH (218)
  ) u_status_sync (
    .scan_en        (scan_en),
    .core_clk       (core_clk),
    .core_rst_n     (core_handshake_reset_n),
    .status         (status),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_handshake_reset_n),
    .copy_rst_n     (cfg_reset_n),
    .snapshot       (snapshot),
    .snapshot_valid (snapshot_valid)
  );

endmodule
