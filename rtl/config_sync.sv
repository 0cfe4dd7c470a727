module config_sync #(
  parameter int               WIDTH = 40,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             scan_en,

  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             core_reset_seen_n,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             sent,
  output logic             reload,

  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             copy_rst_n,
  input  logic             core_port_n,
  input  logic             cfg_port_n,
  input  logic       [9:0] tracked_offset,
  input  logic             load_applied,
  output logic [WIDTH-1:0] received,
  output logic             load_request,
  output logic       [9:0] load_offset
);

  // bundle fields as the register file packs them
  localparam int LoadBit = 35;
  localparam int OffsetLow = 25;

  logic             request;
  logic             acknowledge_seen;
  logic             starting;
  logic             held_clk;
  logic [WIDTH-1:0] held;

  logic             request_seen;
  logic             request_taken;
  logic             capture;
  logic             acknowledge;
  logic             copy_clk;
  logic             arrived;

  logic             served;
  logic             following;
  logic             follow_seen;
  logic [2:0][9:0] offset_delay;
  logic       [9:0] kept;
  logic             delay_enable;
  logic             delay_clk;
  logic             kept_valid;
  logic             core_port_seen_n;
  logic             cfg_port_seen_n;

  // sender
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      starting <= 1'b0;
    end else begin
      starting <= send & !starting & (request == acknowledge_seen);
      if (starting) begin
        request <= !request;
      end
    end
  end

  assign sent = starting;

  // a core reset asks for the whole configuration again
  always_ff @(posedge cfg_clk or negedge core_reset_seen_n) begin
    if (!core_reset_seen_n) begin
      reload <= 1'b1;
    end else if (starting) begin
      reload <= 1'b0;
    end
  end

  // held data has no reset and changes only at the start of a transfer
  clock_gate u_held_gate (
    .clk         (cfg_clk),
    .enable      (starting),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= send_data;
  end

  sync_bit u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // receiver
  sync_bit u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_taken <= request_seen;
      if (capture) begin
        acknowledge <= request_taken;
      end
    end
  end

  // The copy gate's enable has the reset of the registers it gates. A configuration
  // reset clears request_seen and request_taken at once, so capture falls at the next
  // edge, and a copy already decided is completed from the held data.
  always_ff @(posedge core_clk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= request_seen ^ request_taken;
    end
  end

  clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      received <= DEFAULT;
    end else begin
      received <= held;
    end
  end

  always_ff @(posedge core_clk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= capture;
    end
  end

  // first bundle and first load since the core reset
  always_ff @(posedge core_clk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      served <= 1'b0;
      following <= 1'b0;
    end else begin
      if (arrived) begin
        served <= 1'b1;
      end
      if (load_applied) begin
        following <= 1'b1;
      end
    end
  end

  // The kept offset has no reset, so that it outlasts a core reset. It takes the
  // tracked offset through three stages and stops loading within three edges of the
  // core reset's assertion, before a value that the assertion disturbs leaves the
  // last stage. The first stage has no clock gate, whose enable the reset could
  // change. The later stages and the kept offset are gated by compares of these
  // registers alone, open while no load is followed, so that they shift exactly as
  // without the gate and leave reset with known values.
  sync_bit u_follow_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (following),
    .data_out (follow_seen)
  );

  always_ff @(posedge core_clk) begin
    offset_delay[0] <= tracked_offset;
  end

  assign delay_enable = !follow_seen | (offset_delay[1] != offset_delay[0]) | (offset_delay[2] != offset_delay[1])
                      | (kept != offset_delay[2]);

  clock_gate u_delay_gate (
    .clk         (core_clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    offset_delay[1] <= offset_delay[0];
    offset_delay[2] <= offset_delay[1];
    if (follow_seen) begin
      kept <= offset_delay[2];
    end
  end

  // both reset ports low at one edge, as at power-on, lose the kept offset
  sync_bit u_core_port_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (core_port_n),
    .data_out (core_port_seen_n)
  );

  sync_bit u_cfg_port_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (cfg_port_n),
    .data_out (cfg_port_seen_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_port_seen_n & !cfg_port_seen_n) begin
      kept_valid <= 1'b0;
    end else if (follow_seen) begin
      kept_valid <= 1'b1;
    end
  end

  // the first bundle after a core reset loads the kept offset unless it carries a load
  assign load_request = arrived & (received[LoadBit] | !served);
  assign load_offset = (received[LoadBit] | !kept_valid) ? received[OffsetLow +: 10] : kept;

endmodule
