`timescale 1ns/1ps

module sbc_tb;

  localparam int MaxEvents = 4096;
  localparam int MaxWords = 65536;
  localparam int MaxCodewords = 160;
  localparam int MaxSegments = 64;
  localparam int CodewordWords = 192;
  localparam int MaxPrinted = 40;

  // event operations
  localparam logic [7:0] OpWrite = 8'h01;
  localparam logic [7:0] OpRead = 8'h02;
  localparam logic [7:0] OpReadOverflow = 8'h03;
  localparam logic [7:0] OpReset = 8'h04;
  localparam logic [7:0] OpWriteReset = 8'h05;
  localparam logic [7:0] OpCarrier = 8'h06;
  localparam logic [7:0] OpAcm = 8'h07;
  localparam logic [7:0] OpReady = 8'h08;
  localparam logic [7:0] OpRelease = 8'h09;
  localparam logic [7:0] OpEnd = 8'hFF;

  // ports
  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [63:0] rx0_data;
  logic        rx0_valid;
  logic [63:0] rx1_data;
  logic        rx1_valid;
  logic [59:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic        dec_valid;
  logic        dec_ready;
  logic [1:0]  acm_profile;
  logic        acm_update;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  sbc dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .rx0_data    (rx0_data),
    .rx0_valid   (rx0_valid),
    .rx1_data    (rx1_data),
    .rx1_valid   (rx1_valid),
    .dec_data    (dec_data),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .acm_profile (acm_profile),
    .acm_update  (acm_update),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case files
  logic [31:0]  meta [0:7];
  logic [159:0] events [0:MaxEvents-1];
  logic [63:0]  rx_words0 [0:MaxWords-1];
  logic [63:0]  rx_words1 [0:MaxWords-1];
  logic [59:0]  expected_words [0:MaxCodewords*CodewordWords-1];
  logic [63:0]  codeword_info [0:MaxCodewords-1];
  logic [63:0]  segment_info [0:MaxSegments-1];

  string  test_name;
  string  folder;
  real    core_period_ns;
  int     event_count;
  int     codeword_count;
  int     segment_count;
  logic   drops_allowed;
  logic   print_figure;
  int     end_cycle;
  logic   loaded;

  // bench state
  int     cycle;
  int     errors;
  int     core_resets;
  logic   finished;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= MaxPrinted) begin
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    end
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // load the case
  initial begin
    loaded = 1'b0;
    finished = 1'b0;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    event_count = meta[0];
    codeword_count = meta[3];
    segment_count = meta[4];
    drops_allowed = meta[5][0];
    print_figure = meta[5][1];
    end_cycle = meta[6];
    if (event_count > MaxEvents || meta[1] > MaxWords || meta[2] > MaxWords ||
        codeword_count > MaxCodewords || segment_count > MaxSegments) begin
      fail("case larger than the bench arrays");
    end
    $readmemh({folder, "events.hex"}, events);
    if (meta[1] > 0) $readmemh({folder, "rx0.hex"}, rx_words0);
    if (meta[2] > 0) $readmemh({folder, "rx1.hex"}, rx_words1);
    if (codeword_count > 0) begin
      $readmemh({folder, "codewords.hex"}, expected_words);
      $readmemh({folder, "codeword_info.hex"}, codeword_info);
    end
    $readmemh({folder, "segments.hex"}, segment_info);
    $display("run %s: %0d events, %0d codewords, %0d segments, %0d cycles", test_name,
             event_count, codeword_count, segment_count, end_cycle);
    loaded = 1'b1;
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.333;
    end
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // unrelated phase to the core clock
  initial begin
    cfg_clk = 1'b0;
    #5.0;
    forever begin
      cfg_clk = 1'b1;
      #12.5;
      cfg_clk = 1'b0;
      #12.5;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // static inputs
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
  end

  // resets: both at power-on, then as the events ask
  task automatic drive_reset(input logic [1:0] kind, input logic level);
    if (kind[0]) begin
      core_rst_n = level;
      if (!level) core_resets = core_resets + 1;
    end
    if (kind[1]) begin
      cfg_rst_n = level;
    end
  endtask

  // both resets start released for two cfg_clk edges, so that the reset synchronizers
  // leave their random start state and every flop then sees the asynchronous edge
  initial begin
    core_resets = 1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #45.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #55.0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  // carriers
  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_carrier
    logic [63:0] data;
    logic        valid;
    int          index;
    int          word;
    int          remaining;
    int          spacing;
    int          next_cycle;
    logic [31:0] noise;

    initial begin
      data = '0;
      valid = 1'b0;
      index = 0;
      word = 0;
      remaining = 0;
      spacing = 2;
      next_cycle = 0;
      noise = 32'h1234_5678 + carrier;
      wait (loaded);
      forever begin
        @(negedge core_clk);
        while (remaining == 0 && index < event_count) begin
          if (events[index][127:120] == OpCarrier && events[index][119:112] == carrier) begin
            next_cycle = events[index][159:128];
            spacing = int'(events[index][111:96]);
            remaining = events[index][95:64];
          end
          index = index + 1;
        end
        noise = next_random(noise);
        if (remaining > 0 && next_cycle == cycle + 1) begin
          valid = 1'b1;
          data = (carrier == 0) ? rx_words0[word] : rx_words1[word];
          word = word + 1;
          remaining = remaining - 1;
          next_cycle = next_cycle + spacing;
        end else begin
          if (remaining > 0 && next_cycle <= cycle) begin
            fail($sformatf("carrier %0d schedule passed", carrier));
            remaining = 0;
          end
          valid = 1'b0;
          data = {noise, ~noise};
        end
      end
    end
  end

  assign rx0_data = g_carrier[0].data;
  assign rx0_valid = g_carrier[0].valid;
  assign rx1_data = g_carrier[1].data;
  assign rx1_valid = g_carrier[1].valid;

  // acm side-band
  initial begin
    int          index;
    logic [31:0] noise;
    acm_update = 1'b0;
    acm_profile = 2'd0;
    index = 0;
    noise = 32'h0BAD_5EED;
    wait (loaded);
    forever begin
      @(negedge core_clk);
      while (index < event_count && (events[index][127:120] != OpAcm ||
             events[index][159:128] < cycle + 1)) begin
        index = index + 1;
      end
      noise = next_random(noise);
      if (index < event_count && events[index][159:128] == cycle + 1) begin
        acm_update = 1'b1;
        acm_profile = events[index][113:112];
        index = index + 1;
      end else begin
        acm_update = 1'b0;
        acm_profile = noise[1:0];
      end
    end
  end

  // decoder port: ready pattern and output check
  int          ready_index;
  logic [1:0]  ready_mode;
  logic [7:0]  ready_probability;
  logic [31:0] ready_state;
  int          segment;
  int          segment_first;
  int          segment_end;
  int          segment_required;
  int          segment_delivered;
  int          expected_index;
  int          current;
  int          word_index;
  int          skipped;
  int          seen_resets;
  logic        power_on_reset = 1'b0;

  always @(negedge core_rst_n) begin
    power_on_reset = 1'b1;
  end
  logic        holding;
  logic [62:0] held;
  int          previous_first_cycle;
  int          previous_codeword;
  real         interval_sum;
  int          interval_count;
  int          mismatches;
  int          delivered;

  task automatic open_segment(input int number);
    segment = number;
    if (number < segment_count) begin
      segment_first = segment_info[number][63:32];
      segment_end = segment_first + int'(segment_info[number][31:16]);
      segment_required = int'(segment_info[number][15:0]);
    end else begin
      segment_first = codeword_count;
      segment_end = codeword_count;
      segment_required = 0;
    end
    segment_delivered = 0;
    expected_index = segment_first;
    word_index = 0;
    previous_codeword = -1;
  endtask

  task automatic close_segment();
    if (segment < segment_count && segment_delivered < segment_required) begin
      fail($sformatf("segment %0d delivered %0d codewords, at least %0d expected", segment,
                     segment_delivered, segment_required));
    end
  endtask

  task automatic take_word();
    int          found;
    logic [59:0] expected;
    if (word_index == 0) begin
      if (!dec_first) begin
        fail("first word of a codeword without dec_first");
      end
      found = -1;
      if (expected_index < segment_end) begin
        if (drops_allowed) begin
          for (int candidate = expected_index; candidate < segment_end; candidate++) begin
            if (found < 0 && expected_words[candidate * CodewordWords] == dec_data) begin
              found = candidate;
            end
          end
        end else begin
          found = expected_index;
        end
      end
      if (found < 0) begin
        fail($sformatf("codeword beyond the %0d expected in segment %0d (data %h)",
                       segment_end - segment_first, segment, dec_data));
        found = codeword_count;
      end
      skipped = skipped + found - expected_index;
      current = found;

      // first word of a codeword on an idle port, one cycle later when its read waited for the slot
      if (current < codeword_count && codeword_info[current][31:0] != 0 &&
          cycle != int'(codeword_info[current][31:0]) && cycle != int'(codeword_info[current][31:0]) + 1) begin
        fail($sformatf("codeword %0d first word at cycle %0d, expected %0d or one later", current, cycle,
                       codeword_info[current][31:0]));
      end
      if (current < codeword_count && previous_codeword == current - 1 && previous_codeword >= 0 &&
          codeword_info[current][63:32] == codeword_info[previous_codeword][63:32]) begin
        interval_sum = interval_sum + (cycle + 1 - previous_first_cycle);
        interval_count = interval_count + 1;
      end
      previous_first_cycle = cycle + 1;
      previous_codeword = current;
    end
    if (current < codeword_count) begin
      expected = expected_words[current * CodewordWords + word_index];
      if (dec_data !== expected || dec_first !== (word_index == 0) ||
          dec_last !== (word_index == CodewordWords - 1)) begin
        mismatches = mismatches + 1;
        fail($sformatf("codeword %0d word %0d: got %h first %b last %b, expected %h", current,
                       word_index, dec_data, dec_first, dec_last, expected));
      end
    end
    word_index = word_index + 1;
    if (word_index == CodewordWords) begin
      word_index = 0;
      segment_delivered = segment_delivered + 1;
      delivered = delivered + 1;
      expected_index = current + 1;
    end
  endtask

  initial begin
    ready_index = 0;
    ready_mode = 2'd1;
    ready_probability = 8'd0;
    ready_state = 32'h2545_F491;
    dec_ready = 1'b0;
    skipped = 0;
    seen_resets = 1;
    holding = 1'b0;
    held = '0;
    interval_sum = 0.0;
    interval_count = 0;
    mismatches = 0;
    delivered = 0;
    previous_first_cycle = 0;
    current = 0;
    wait (loaded);
    open_segment(0);
    forever begin
      @(negedge core_clk);

      // the design's state means nothing before the power-on reset
      if (!power_on_reset) begin
        dec_ready = 1'b0;
        continue;
      end
      while (ready_index < event_count && (events[ready_index][127:120] != OpReady ||
             events[ready_index][159:128] < cycle + 1)) begin
        ready_index = ready_index + 1;
      end
      if (ready_index < event_count && events[ready_index][159:128] == cycle + 1) begin
        ready_mode = events[ready_index][113:112];
        ready_probability = events[ready_index][103:96];
        ready_state = events[ready_index][95:64] | 32'd1;
        ready_index = ready_index + 1;
      end
      ready_state = next_random(ready_state);
      case (ready_mode)
        2'd0: dec_ready = 1'b0;
        2'd2: dec_ready = ready_state[31:24] < ready_probability;
        default: dec_ready = 1'b1;
      endcase

      // a core reset ends the segment and may cut the codeword in flight
      if (core_resets != seen_resets) begin
        seen_resets = core_resets;
        close_segment();
        open_segment(segment + 1);
        holding = 1'b0;
      end
      if (!core_rst_n) begin
        if (cycle > 2 && dec_valid !== 1'b0) begin
          fail("dec_valid high during core reset");
        end
        holding = 1'b0;
      end else begin
        if ($isunknown({dec_valid, dec_first, dec_last})) begin
          fail("unknown value on the decoder port");
        end
        if (holding && {dec_valid, dec_first, dec_last, dec_data} !== held) begin
          fail($sformatf("decoder outputs changed while stalled: %h to %h", held,
                         {dec_valid, dec_first, dec_last, dec_data}));
        end
        if (dec_valid && dec_ready) begin
          take_word();
        end
        holding = dec_valid && !dec_ready;
        held = {dec_valid, dec_first, dec_last, dec_data};
      end
    end
  end

  // register port
  logic [31:0] reg_noise;

  task automatic idle_request();
    reg_noise = next_random(reg_noise);
    reg_req = 1'b0;
    reg_write = reg_noise[0];
    reg_addr = reg_noise[15:8];
    reg_wdata = ~reg_noise;
  endtask

  task automatic present(input logic write, input logic [7:0] address, input logic [31:0] value);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
  endtask

  // hold the request until the acknowledge; returns the edge count that performed it
  task automatic complete(output logic [31:0] data, output int edges);
    edges = 0;
    data = '0;
    forever begin
      @(posedge cfg_clk);
      edges = edges + 1;
      @(negedge cfg_clk);
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        break;
      end
      if (edges > 400) begin
        fail($sformatf("no acknowledge for address %h", reg_addr));
        break;
      end
    end
    idle_request();
    @(negedge cfg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high for more than one cycle");
    end
  endtask

  task automatic check_read(input logic [159:0] record, input logic [31:0] data);
    logic [31:0] mask;
    logic [31:0] first;
    logic [31:0] second;
    mask = record[31:0];
    first = record[95:64];
    second = record[63:32];
    if ((data & mask) !== (first & mask) &&
        !(record[96] && (data & mask) === (second & mask))) begin
      if (record[96]) begin
        fail($sformatf("register %h read %h, expected %h or %h", record[119:112], data, first,
                       second));
      end else begin
        fail($sformatf("register %h read %h, expected %h", record[119:112], data, first));
      end
    end
  endtask

  // first_cycle: presented in the first cycle after a release, or, with at_edge, so that it is
  // performed at cfg_clk edge at_edge after the release
  task automatic access(input logic [159:0] record, input logic first_cycle, input logic cfg_reset,
                        input int at_edge = 0);
    logic [31:0] data;
    int          edges;
    logic [7:0]  op;
    op = record[127:120];
    if (first_cycle) begin
      if (at_edge > 1) repeat (at_edge - 1) @(posedge cfg_clk);
      if (cfg_clk) @(negedge cfg_clk);
    end else begin
      @(negedge cfg_clk);
    end
    present(op == OpWrite, record[119:112], record[95:64]);
    complete(data, edges);
    if (first_cycle && at_edge > 0 && edges != 1) begin
      fail($sformatf("request for edge %0d after a release performed %0d edges late", at_edge, edges - 1));
    end
    if (first_cycle && at_edge == 0 && cfg_reset && (edges < 3 || edges > 4)) begin
      fail($sformatf("request after a configuration reset performed at edge %0d", edges));
    end
    if (first_cycle && at_edge == 0 && !cfg_reset && edges != 1) begin
      fail($sformatf("request after a core reset performed at edge %0d", edges));
    end
    if (op == OpRead) begin
      check_read(record, data);
    end
  endtask

  task automatic write_reset(input logic [159:0] record);
    real         delay;
    real         length;
    logic [1:0]  kind;
    delay = record[63:32] / 1000.0;
    length = record[111:96];
    kind = record[1:0];
    @(negedge cfg_clk);
    present(1'b1, record[119:112], record[95:64]);
    @(posedge cfg_clk);
    fork
      begin
        #(delay);
        drive_reset(kind, 1'b0);
        #(length);
        drive_reset(kind, 1'b1);
      end
    join_none
    @(negedge cfg_clk);
    if (cfg_rst_n && core_rst_n && reg_ack !== 1'b1) begin
      fail("write before a reset not acknowledged");
    end
    idle_request();
    #(delay + length + 1.0);
  endtask

  initial begin
    int          index;
    int          follow;
    int          target;
    logic [7:0]  op;
    logic [159:0] record;
    real         delay;
    real         length;
    logic [31:0] data;
    int          edges;
    reg_noise = 32'h7F4A_7C15;
    idle_request();
    wait (loaded);
    index = 0;
    while (index < event_count) begin
      record = events[index];
      op = record[127:120];
      target = record[159:128];
      index = index + 1;
      if (op == OpCarrier || op == OpAcm || op == OpReady || op == 8'h00) begin
        continue;
      end
      wait (cycle >= target);
      if (cycle > target + 6) begin
        fail($sformatf("event %0d at cycle %0d started late", index - 1, target));
      end
      case (op)
        OpWrite, OpRead: begin
          access(record, 1'b0, 1'b0);
        end
        OpReadOverflow: begin
          @(negedge cfg_clk);
          present(1'b0, record[119:112], 32'h0);
          complete(data, edges);
          if (word_index != 0) begin
            fail("overflow count read in mid-codeword");
          end
          if ((data & record[31:0]) !== ((skipped + segment_end - expected_index) & record[31:0])) begin
            fail($sformatf("OVERFLOW_COUNT %0d, bench counted %0d dropped", data,
                           skipped + segment_end - expected_index));
          end
        end
        OpReset, OpRelease: begin
          delay = record[95:64] / 1000.0;
          length = record[111:96];
          #(delay);
          if (op == OpReset) begin
            drive_reset(record[113:112], 1'b0);
            if (!record[115]) #(length);
          end
          if (op == OpRelease || !record[115]) begin
            drive_reset(record[113:112], 1'b1);
            if (record[114]) begin
              // the accesses that follow the release, the first in its first cycle or at a set edge
              follow = index;
              for (int number = 0; number < int'(record[47:40]); number++) begin
                while (follow < event_count && events[follow][127:120] != OpWrite &&
                       events[follow][127:120] != OpRead) begin
                  follow = follow + 1;
                end
                if (follow < event_count) begin
                  access(events[follow], number == 0, record[113], int'(record[39:32]));
                  events[follow][127:120] = 8'h00;
                end else begin
                  fail("access after a release missing from the case");
                end
              end
            end
          end
        end
        OpWriteReset: begin
          write_reset(record);
        end
        OpEnd: begin
          break;
        end
        default: begin
          fail($sformatf("unknown event %h", op));
        end
      endcase
    end

    // all expected codewords must have arrived
    repeat (4) @(negedge core_clk);
    if (word_index != 0) begin
      fail($sformatf("codeword %0d incomplete at the end (%0d words)", current, word_index));
    end
    if (drops_allowed) begin
      skipped = skipped + segment_end - expected_index;
      segment_delivered = segment_required;
      $display("codewords dropped on overflow: %0d", skipped);
    end else if (expected_index != segment_end || segment != segment_count - 1) begin
      fail($sformatf("segment %0d of %0d ended at codeword %0d of %0d", segment, segment_count,
                     expected_index, segment_end));
    end
    close_segment();
    if (print_figure) begin
      if (interval_count == 0) begin
        fail("no codeword interval measured");
      end else begin
        $display("FIGURE codeword_cycles %0.2f", interval_sum / interval_count);
      end
    end
    $display("run %s: %0d of %0d codewords delivered, %0d word mismatches, %0d errors", test_name,
             delivered, codeword_count, mismatches, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (loaded && !finished && cycle > end_cycle + 4000) begin
      fail("watchdog: run exceeded its cycle budget");
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

endmodule
