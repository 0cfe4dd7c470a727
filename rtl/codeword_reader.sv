module codeword_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic  [1:0] full,
  input  logic        first_full,
  output logic        release_buffer,
  output logic        read_enable,
  output logic        read_buffer,
  output logic  [7:0] read_address,
  input  logic [59:0] memory_word0,
  input  logic [59:0] memory_word1,

  output logic [59:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,
  output logic        dec_valid,
  input  logic        dec_ready
);

  localparam logic [7:0] LastWord = 8'd191;

  logic        control_enable;
  logic        control_clk;
  logic        reading;
  logic        ready_held;
  logic        landing;
  logic        landing_buffer;
  logic        landing_first;
  logic        landing_last;
  logic        land_clk;
  logic        queue_clk;
  logic        queue_active;
  logic        queue_enable;

  logic        land_valid;
  logic [61:0] land;
  logic        skid_valid;
  logic [61:0] skid;
  logic  [1:0] occupied;
  logic  [2:0] credits;
  logic        room;
  logic        pop;
  logic        issue;
  logic        out_free;
  logic        out_from_skid;
  logic        out_from_land;
  logic        skid_load;
  logic        land_moves;
  logic        land_valid_next;
  logic        skid_valid_next;
  logic        out_valid_next;
  logic        landing_next;

  // Words issued and not yet taken never exceed the three places (landing,
  // skid and output), so the landing register is free whenever a word arrives.
  // A read at the limit is issued speculatively and counts only with a pop.
  assign occupied = 2'(land_valid) + 2'(skid_valid);
  assign credits = 3'(landing) + 3'(occupied) + 3'(dec_valid);
  assign room = credits < 3'd3;
  assign read_enable = reading & (room | ready_held);
  assign pop = dec_valid & dec_ready;
  assign issue = read_enable & (room | pop);
  assign release_buffer = issue & (read_address == LastWord);

  // ready_held is used only while reading, and the edge that starts a read is clocked
  assign control_enable = reading | (full != 2'b00) | landing | land_valid | skid_valid | dec_valid | queue_enable;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_buffer <= 1'b0;
      read_address <= '0;
      ready_held <= 1'b0;
      landing <= 1'b0;
      landing_buffer <= 1'b0;
      landing_first <= 1'b0;
      landing_last <= 1'b0;
    end else begin
      ready_held <= dec_ready;
      landing <= issue;
      if (issue) begin
        landing_buffer <= read_buffer;
        landing_first <= read_address == 8'd0;
        landing_last <= read_address == LastWord;
      end
      if (release_buffer) begin
        reading <= 1'b0;
        read_address <= '0;
      end else if (issue) begin
        read_address <= read_address + 8'd1;
      end else if (!reading & (full != 2'b00)) begin
        reading <= 1'b1;
        read_buffer <= (full == 2'b11) ? first_full : full[1];
      end
    end
  end

  // landing register, after one select behind the sram outputs
  clock_gate u_land_gate (
    .clk         (clk),
    .enable      (landing),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land <= {landing_last, landing_first, landing_buffer ? memory_word1 : memory_word0};
  end

  // two-entry queue in front of the port
  assign out_free = !dec_valid | pop;
  assign out_from_skid = skid_valid & out_free;
  assign out_from_land = !skid_valid & land_valid & out_free;
  assign skid_load = land_valid & !out_from_land & (!skid_valid | out_from_skid);
  assign land_moves = out_from_land | skid_load;
  assign land_valid_next = landing | (land_valid & !land_moves);
  assign skid_valid_next = skid_load | (skid_valid & !out_from_skid);
  assign out_valid_next = out_from_skid | out_from_land | (dec_valid & !pop);
  assign landing_next = issue;
  assign queue_active = land_valid_next | skid_valid_next | out_valid_next | landing_next;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      skid_valid <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      land_valid <= land_valid_next;
      skid_valid <= skid_valid_next;
      dec_valid <= out_valid_next;
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_enable <= 1'b0;
    end else begin
      queue_enable <= queue_active;
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_first <= 1'b0;
      dec_last <= 1'b0;
    end else if (out_from_skid) begin
      dec_first <= skid[60];
      dec_last <= skid[61];
    end else if (out_from_land) begin
      dec_first <= land[60];
      dec_last <= land[61];
    end
  end

  always_ff @(posedge queue_clk) begin
    if (out_from_skid) begin
      dec_data <= skid[59:0];
    end else if (out_from_land) begin
      dec_data <= land[59:0];
    end
    if (skid_load) begin
      skid <= land;
    end
  end

endmodule
