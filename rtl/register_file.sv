module register_file #(
  parameter int LAGS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic   [7:0] reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic  [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         reg_ack,
  output logic  [31:0] reg_rdata,

  input  logic [217:0] snapshot,
  input  logic         snapshot_valid,

  input  logic         reload,
  input  logic         sent,
  output logic         send,
  output logic  [39:0] send_data
);

  localparam logic [31:0] Identifier = 32'h5342_4301;

  logic        take;
  logic        write_enable;
  logic        write_clk;
  logic        read_enable;
  logic        read_clk;
  logic        load_reported;
  logic        write_control;
  logic        write_weights;
  logic        write_coarse;
  logic [31:0] read_value;

  logic        override_enable;
  logic  [7:0] absence_limit;
  logic  [7:0] override_weight0;
  logic  [7:0] override_weight1;
  logic  [9:0] coarse_offset;
  logic  [3:0] load_sequence;
  logic        dirty;
  logic        load_due;
  logic        coarse_written;
  logic        load_flag;

  assign take = reg_req & !reg_ack;
  assign write_control = take & reg_write & (reg_addr == 8'h02);
  assign write_weights = take & reg_write & (reg_addr == 8'h03);
  assign write_coarse = take & reg_write & (reg_addr == 8'h04);

  // read-write registers and transfer flags, clocked by writes and transfers
  assign load_reported = coarse_written & snapshot_valid & !load_due & (snapshot[13:10] == load_sequence);
  // The gate also opens in reset. A reset held from time zero has no falling edge
  // in two-state simulation, and the nonzero reset values behind it are then
  // loaded only by a clock edge.
  assign write_enable = (take & reg_write) | sent | load_reported | !rst_n;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      override_enable <= 1'b0;
      absence_limit <= 8'h10;
      override_weight0 <= 8'h80;
      override_weight1 <= 8'h80;
      coarse_offset <= '0;
      load_sequence <= '0;
    end else begin
      if (write_control) begin
        override_enable <= reg_wdata[0];
        absence_limit <= reg_wdata[15:8];
      end
      if (write_weights) begin
        override_weight0 <= reg_wdata[7:0];
        override_weight1 <= reg_wdata[15:8];
      end
      if (write_coarse) begin
        coarse_offset <= (reg_wdata[9:0] == 10'h200) ? 10'h201 : reg_wdata[9:0];
        load_sequence <= load_sequence + 4'd1;
      end
    end
  end

  // transfers to the core
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b1;
      load_due <= 1'b0;
      coarse_written <= 1'b0;
    end else begin
      if (write_control | write_weights) begin
        dirty <= 1'b1;
      end else if (sent) begin
        dirty <= 1'b0;
      end
      if (write_coarse) begin
        load_due <= 1'b1;
      end else if (sent) begin
        load_due <= 1'b0;
      end
      if (write_coarse) begin
        coarse_written <= 1'b1;
      end else if (load_reported) begin
        coarse_written <= 1'b0;
      end
    end
  end

  // After a core reset the core loads the offset it kept, unless the coarse offset
  // was written after the load that the last snapshot reports.
  assign load_flag = load_due | (reload & coarse_written);
  assign send = dirty | load_due | reload;
  assign send_data = {load_sequence, load_flag, coarse_offset, absence_limit, override_weight1, override_weight0, override_enable};

  // read port
  always_comb begin
    read_value = '0;
    case (reg_addr)
      8'h00: read_value = Identifier;
      8'h01: read_value[7:0] = 8'(LAGS);
      8'h02: begin
        read_value[0] = override_enable;
        read_value[15:8] = absence_limit;
      end
      8'h03: read_value[15:0] = {override_weight1, override_weight0};
      8'h04: read_value[9:0] = coarse_offset;
      8'h08: begin
        read_value[9:0] = snapshot[9:0];
        read_value[15:12] = snapshot[13:10];
        read_value[16] = snapshot_valid;
      end
      8'h09: read_value[9:0] = snapshot[23:14];
      8'h0a: read_value[15:0] = snapshot[39:24];
      8'h0b: read_value[28:0] = snapshot[68:40];
      8'h0c: read_value[28:0] = snapshot[97:69];
      8'h0d: read_value[23:0] = snapshot[121:98];
      8'h10: read_value[15:0] = snapshot[137:122];
      8'h11: read_value = snapshot[169:138];
      8'h12: read_value[15:0] = snapshot[185:170];
      8'h13: read_value = snapshot[217:186];
      default: read_value = '0;
    endcase
  end

  // reg_rdata returns to zero in the acknowledge cycle and holds there
  assign read_enable = take | reg_ack;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= take;
      if (take & !reg_write) begin
        reg_rdata <= read_value;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
