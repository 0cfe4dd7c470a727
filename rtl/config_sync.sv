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
  output logic [WIDTH-1:0] received,
  output logic             arrived
);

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

  // a core reset asks for the whole configuration with an offset load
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

endmodule
