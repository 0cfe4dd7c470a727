module deskew_write (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic        other_valid,
  input  logic [10:0] other_pointer,
  input  logic  [7:0] absence_limit,
  input  logic  [1:0] commanded_profile,

  input  logic        read_slot,
  input  logic        read_enable,
  input  logic        read_done,
  input  logic [10:0] read_pointer,

  output logic        memory_enable,
  output logic        memory_write,
  output logic  [8:0] memory_address,
  output logic [63:0] memory_data,

  output logic [10:0] write_pointer,
  output logic [63:0] input_word,
  output logic        bypass_hit,
  output logic        range_hit,
  output logic        start_valid,
  output logic [10:0] start_pointer,
  output logic        absent,
  output logic  [1:0] write_profile,
  output logic [15:0] absence_count,
  output logic [15:0] mismatch_count
);

  logic        pending;
  logic [10:0] input_pointer;
  logic  [7:0] silence;
  logic  [7:0] limit;
  logic        at_limit;
  logic        trigger;
  logic        became_absent;
  logic [10:0] pointer_plus;
  logic [10:0] pointer_gap;
  logic [10:0] relation;
  logic        relation_armed;
  logic        relation_due;
  logic        relation_own;
  logic [10:0] relation_gap;
  (* keep *) logic [10:0] start_on_jump;
  (* keep *) logic [10:0] start_on_growth;
  (* keep *) logic [10:0] end_on_growth;
  logic [10:0] pointer_next;
  logic [10:0] jump_pointer;
  logic [10:0] range_start;
  logic [10:0] range_end;
  logic        range_active;
  logic [10:0] merged_start;
  logic [10:0] jump_size;
  logic [10:0] read_offset;
  logic [10:0] range_size;
  logic        end_reached;
  logic        mismatch;
  logic  [9:0] lane_load;
  logic [10:0] queue [4];
  logic  [1:0] queue_head;
  logic  [2:0] queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [10:0] head_distance;

  // input register
  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      lane_load[lane] = rx_valid & ((lane < 2) | (!rx_data[61] & (lane < 4 + 2 * int'(write_profile))));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_word <= '0;
    end else begin
      for (int lane = 0; lane < 10; lane++) begin
        if (lane_load[lane]) begin
          input_word[6 * lane +: 6] <= rx_data[6 * lane +: 6];
        end
      end
      if (rx_valid) begin
        input_word[63:60] <= rx_data[63:60];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      input_pointer <= '0;
      write_profile <= 2'd3;
      mismatch <= 1'b0;
    end else begin
      pending <= rx_valid | (pending & read_slot);
      mismatch <= rx_valid & rx_data[60] & (rx_data[63:62] != commanded_profile);
      if (rx_valid) begin
        input_pointer <= write_pointer;
      end
      if (rx_valid & rx_data[60]) begin
        write_profile <= rx_data[63:62];
      end
    end
  end

  // sram port, write slot and read slot
  assign memory_enable = read_slot ? read_enable : pending;
  assign memory_write = !read_slot & pending;
  assign memory_address = read_slot ? read_pointer[8:0] : input_pointer[8:0];
  assign memory_data = input_word;

  assign bypass_hit = pending & (read_pointer == input_pointer);

  // absence detection
  assign limit = (absence_limit < 8'd4) ? 8'd4 : absence_limit;
  // The port valids only select between values formed from registers, so that
  // the input paths stay short.
  assign at_limit = {1'b0, silence} + 9'd1 >= {1'b0, limit};
  assign trigger = !absent & !rx_valid & other_valid & at_limit;
  assign jump_pointer = other_pointer + 11'd1 - relation;
  assign pointer_plus = write_pointer + 11'd1;
  assign pointer_gap = other_pointer - write_pointer;

  always_comb begin
    pointer_next = write_pointer;
    if (trigger) begin
      pointer_next = jump_pointer;
    end else if (rx_valid | (absent & other_valid)) begin
      pointer_next = pointer_plus;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      silence <= '0;
      absent <= 1'b0;
      became_absent <= 1'b0;
      absence_count <= '0;
    end else begin
      became_absent <= trigger;
      if (became_absent) begin
        absence_count <= absence_count + 16'd1;
      end
      write_pointer <= pointer_next;
      if (rx_valid) begin
        silence <= '0;
        absent <= 1'b0;
      end else if (trigger) begin
        absent <= 1'b1;
      end else if (other_valid & !absent & (silence != 8'hff)) begin
        silence <= silence + 8'd1;
      end
    end
  end

  // pointer relation, sampled by the first live word after each own word
  // The sample is completed a cycle later from registered values, which is early
  // enough because a jump needs at least four live words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relation <= '0;
      relation_armed <= 1'b0;
      relation_due <= 1'b0;
      relation_own <= 1'b0;
      relation_gap <= '0;
    end else begin
      relation_due <= other_valid & (relation_armed | rx_valid);
      relation_own <= rx_valid;
      relation_gap <= pointer_gap;
      if (relation_due) begin
        relation <= relation_own ? relation_gap : relation_gap + 11'd1;
      end
      if (other_valid) begin
        relation_armed <= 1'b0;
      end else if (rx_valid) begin
        relation_armed <= 1'b1;
      end
    end
  end

  // missing range
  // The reset value covers the half lap below pointer 0, so that a read pointer
  // placed there by a negative offset never returns words from before the reset.
  assign merged_start = (range_active & (range_end == write_pointer)) ? range_start : write_pointer;
  assign jump_size = jump_pointer - merged_start;
  assign range_size = range_end - range_start;
  assign read_offset = read_pointer - range_start;
  assign end_reached = (read_pointer - range_end) < 11'd1024;
  assign range_hit = range_active & (read_offset < range_size);

  // candidates from registers only, so that the port valids just select them
  always_comb begin
    if (jump_size[10]) begin
      start_on_jump = jump_pointer;
    end else if (jump_size > 11'd512) begin
      start_on_jump = jump_pointer - 11'd512;
    end else begin
      start_on_jump = merged_start;
    end
  end

  assign start_on_growth = (range_size == 11'd512) ? range_start + 11'd1 : range_start;
  assign end_on_growth = range_end + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_start <= 11'h600;
      range_end <= '0;
      range_active <= 1'b1;
    end else begin
      if (trigger) begin
        range_end <= jump_pointer;
        range_active <= 1'b1;
        range_start <= start_on_jump;
      end else if (absent & !rx_valid & other_valid) begin
        range_end <= end_on_growth;
        range_start <= start_on_growth;
      end else if (read_done & !absent & end_reached) begin
        range_active <= 1'b0;
      end
    end
  end

  // frame-start queue
  assign queue_push = rx_valid & rx_data[60] & (queue_count != 3'd4);
  assign start_valid = queue_count != 3'd0;
  assign start_pointer = queue[queue_head];
  assign head_distance = read_pointer - start_pointer;
  assign queue_pop = start_valid & !head_distance[10] & (head_distance != 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue[queue_head + queue_count[1:0]] <= write_pointer;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // profile mismatch against the commanded profile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_count <= '0;
    end else if (mismatch) begin
      mismatch_count <= mismatch_count + 16'd1;
    end
  end

endmodule
