module status_sync #(
  parameter int WIDTH = 218
) (
  input  logic             scan_en,

  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] status,

  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             copy_rst_n,
  output logic [WIDTH-1:0] snapshot,
  output logic             snapshot_valid
);

  logic             request;
  logic             acknowledge_seen;
  logic             starting;
  logic             resend;
  logic             changed;
  logic             held_clk;
  logic [WIDTH-1:0] held;

  logic             request_seen;
  logic             request_taken;
  logic             capture;
  logic             acknowledge;
  logic             copy_clk;

  // sender, a new snapshot once the last one is acknowledged and the status has
  // changed since it was taken, and one after each reset of the handshake
  assign changed = status != held;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      starting <= 1'b0;
      resend <= 1'b1;
    end else begin
      starting <= !starting & (request == acknowledge_seen) & (resend | changed);
      if (starting) begin
        request <= !request;
        resend <= 1'b0;
      end
    end
  end

  // held data has no reset and changes only at the start of a transfer
  clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (starting),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= status;
  end

  sync_bit u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // receiver
  sync_bit u_request_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_taken <= request_seen;
      if (capture) begin
        acknowledge <= request_taken;
      end
    end
  end

  // The copy gate's enable has the reset of the registers it gates. A core reset
  // clears request_seen and request_taken at once, so capture falls at the next
  // edge, and a copy already decided is completed from the held data.
  always_ff @(posedge cfg_clk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= request_seen ^ request_taken;
    end
  end

  clock_gate u_copy_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      snapshot <= '0;
      snapshot_valid <= 1'b0;
    end else begin
      snapshot <= held;
      snapshot_valid <= 1'b1;
    end
  end

endmodule
