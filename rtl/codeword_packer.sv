module codeword_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        symbol_step,
  input  logic        symbol_valid,
  input  logic  [1:0] symbol_profile,
  input  logic        symbol_frame_start,
  input  logic        symbol_flush,
  input  logic [59:0] lane_result,

  input  logic        release_buffer,
  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic  [7:0] read_address,
  output logic  [1:0] full,
  output logic        first_full,

  output logic        memory_enable0,
  output logic        memory_enable1,
  output logic        memory_write0,
  output logic        memory_write1,
  output logic  [7:0] memory_address0,
  output logic  [7:0] memory_address1,
  output logic [63:0] memory_data,

  output logic [15:0] overflow_count
);

  localparam logic [7:0] LastWord = 8'd191;

  logic        step_clk;
  logic        word_enable;
  logic        word_clk;
  logic        overflow;
  logic        overflow_clk;
  logic        buffer_enable;
  logic        buffer_clk;
  logic        discard;

  logic        active;
  logic        dropping;
  logic        buffer;
  logic  [7:0] word;
  logic  [3:0] fill;
  logic [47:0] partial;
  logic  [1:0] busy;

  logic  [3:0] count;
  logic  [4:0] total;
  logic        complete;
  logic  [3:0] remainder;
  logic  [5:0] incoming [10];
  logic  [5:0] assembled [10];
  logic  [5:0] leftover [8];
  logic [59:0] assembled_word;
  logic [47:0] assembled_partial;
  logic [47:0] leftover_partial;

  logic        first_new;
  logic        first_buffer;
  logic        first_drop;
  logic  [1:0] busy_first;
  logic        current_buffer;
  logic        current_drop;
  logic        ends;
  logic        second_new;
  logic        second_buffer;
  logic        second_drop;

  logic        write_valid;
  logic        write_buffer;
  logic  [7:0] write_address;
  logic        write_last;
  logic [59:0] write_data;

  logic  [1:0] fill_mask;
  logic  [1:0] release_mask;
  logic  [1:0] full_next;
  logic  [1:0] busy_next;
  logic  [1:0] discard_mask;
  logic  [1:0] allocate_mask;

  // registers move only when a symbol event reaches the packer
  assign discard = symbol_frame_start | symbol_flush;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (symbol_step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // rotation of the symbol behind the partial word
  assign count = 4'd4 + {1'b0, symbol_profile, 1'b0};
  assign total = {1'b0, fill} + {1'b0, count};
  assign complete = total >= 5'd10;
  assign remainder = 4'(total - 5'd10);

  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      incoming[lane] = lane_result[6 * lane +: 6];
    end
    for (int position = 0; position < 10; position++) begin
      assembled[position] = incoming[0];
      for (int shift = 0; shift <= 8; shift += 2) begin
        if ((int'(fill) == shift) & (position >= shift)) begin
          assembled[position] = incoming[position - shift];
        end
      end
      if (position < int'(fill)) begin
        assembled[position] = partial[6 * (position % 8) +: 6];
      end
    end
    for (int position = 0; position < 8; position++) begin
      leftover[position] = incoming[9];
      for (int shift = 2; shift <= 8; shift += 2) begin
        if ((int'(fill) == shift) & (position + 10 - shift < 10)) begin
          leftover[position] = incoming[position + 10 - shift];
        end
      end
    end
    for (int position = 0; position < 10; position++) begin
      assembled_word[6 * position +: 6] = assembled[position];
    end
    for (int position = 0; position < 8; position++) begin
      assembled_partial[6 * position +: 6] = assembled[position];
      leftover_partial[6 * position +: 6] = leftover[position];
    end
  end

  // buffer allocation at the first llr of a codeword
  assign first_new = !active;
  assign first_buffer = busy[0];
  assign first_drop = busy[0] & busy[1];
  assign busy_first = busy | ((first_new & !first_drop) ? (2'b01 << first_buffer) : 2'b00);
  assign current_buffer = first_new ? first_buffer : buffer;
  assign current_drop = first_new ? first_drop : dropping;
  assign ends = complete & (word == LastWord);
  assign second_new = ends & (remainder != 4'd0);
  assign second_buffer = busy_first[0];
  assign second_drop = busy_first[0] & busy_first[1];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      dropping <= 1'b0;
      buffer <= 1'b0;
      word <= '0;
      fill <= '0;
    end else if (discard) begin
      active <= 1'b0;
      word <= '0;
      fill <= '0;
    end else if (symbol_valid) begin
      if (complete) begin
        fill <= remainder;
        word <= ends ? 8'd0 : word + 8'd1;
      end else begin
        fill <= 4'(total);
      end
      if (ends) begin
        active <= second_new;
        buffer <= second_buffer;
        dropping <= second_drop;
      end else begin
        active <= 1'b1;
        buffer <= current_buffer;
        dropping <= current_drop;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (symbol_valid) begin
      partial <= complete ? leftover_partial : assembled_partial;
    end
  end

  // A dropped codeword counts once it is complete, so that a frame start that
  // cuts it short leaves the count alone.
  assign overflow = symbol_valid & !discard & ends & current_drop;

  clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (overflow),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  // write word, clocked only when a symbol completes one
  assign word_enable = symbol_valid & complete;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_data <= assembled_word;
    write_buffer <= current_buffer;
    write_address <= word;
    write_last <= ends;
  end

  // first_full follows full, so it holds while full does
  assign buffer_enable = symbol_step | write_valid | release_buffer;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= symbol_valid & !discard & complete & !current_drop;
    end
  end

  // buffer states: busy from allocation to release, full from the last write
  assign fill_mask = (write_valid & write_last) ? (2'b01 << write_buffer) : 2'b00;
  assign release_mask = release_buffer ? (2'b01 << read_buffer) : 2'b00;
  assign discard_mask = (discard & active & !dropping) ? (2'b01 << buffer) : 2'b00;
  assign allocate_mask = (symbol_valid & !discard) ? ((busy_first ^ busy) | ((second_new & !second_drop) ? (2'b01 << second_buffer) : 2'b00)) : 2'b00;
  assign full_next = (full | fill_mask) & ~release_mask;
  assign busy_next = (busy | allocate_mask) & ~release_mask & ~discard_mask;

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      full <= '0;
      first_full <= 1'b0;
    end else begin
      busy <= busy_next;
      full <= full_next;
      if (full_next == 2'b01) begin
        first_full <= 1'b0;
      end else if (full_next == 2'b10) begin
        first_full <= 1'b1;
      end
    end
  end

  // sram ports: the filling buffer is written, the full one is read
  assign memory_data = {4'd0, write_data};
  assign memory_write0 = write_valid & !write_buffer;
  assign memory_write1 = write_valid & write_buffer;
  assign memory_enable0 = memory_write0 | (read_enable & !read_buffer);
  assign memory_enable1 = memory_write1 | (read_enable & read_buffer);
  assign memory_address0 = memory_write0 ? write_address : read_address;
  assign memory_address1 = memory_write1 ? write_address : read_address;

endmodule
