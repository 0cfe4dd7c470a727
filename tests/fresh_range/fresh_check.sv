// checks inside each write side
module fresh_check (
  input logic        rst_n,
  input logic        trigger,
  input logic        compensate,
  input logic [10:0] fresh_size,
  input logic  [7:0] limit,
  input logic  [7:0] silence,
  input logic        absent,
  input logic        relation_armed,
  input logic        relation_due,
  input logic        relation_enable,
  input logic        read_go,
  input logic [10:0] relation,
  input logic [10:0] relation_base,
  input logic [10:0] relation_moved
);

  logic settled;
  assign settled = !relation_armed && !relation_due && !absent;

  always_comb begin
    if (rst_n) begin
`ifdef INVARIANTS
      // fresh size against the silence count, per state of the relation sample
      assert (silence <= 8'd254);
      assert (!relation_armed || (silence == 8'd0 && !absent));
      assert (!relation_due || (silence <= 8'd1 && !absent));
      assert (!absent || (fresh_size == 11'd1 && !relation_armed && !relation_due && silence >= 8'd3));
      assert (!settled || fresh_size == {3'd0, silence} || fresh_size == {3'd0, silence} + 11'd1);
      assert (!relation_due || $signed(fresh_size) <= 11'sd2);

      // the clip is not even evaluated in any cycle
      assert (fresh_size[10] || fresh_size <= 11'd513);
      if (trigger) begin
        assert (fresh_size <= 11'd255);
      end
`endif

`ifdef GATE_CHECK
      // the relation's clock is off only where the register would keep its value
      if (!relation_enable) begin
        assert ((read_go ? relation_moved : relation_base) == relation);
      end
`else
      // the bound at a fade detection
      if (trigger) begin
        assert (fresh_size[10] || fresh_size <= 11'd513);
      end
`endif
`ifdef COVER
      cover (trigger);
      cover (trigger && fresh_size == {3'd0, limit});
      cover (trigger && fresh_size == {3'd0, limit} - 11'd1);
      cover (trigger && fresh_size == 11'd8);
      cover (compensate);
`endif
    end
  end

endmodule

bind deskew_write fresh_check u_fresh_check (
  .rst_n          (rst_n),
  .trigger        (trigger),
  .compensate     (compensate),
  .fresh_size     (fresh_size),
  .limit          (limit),
  .silence        (silence),
  .absent         (absent),
  .relation_armed (relation_armed),
  .relation_due   (relation_due),
  .relation_enable (relation_enable),
  .read_go        (read_go),
  .relation       (relation),
  .relation_base  (relation_base),
  .relation_moved (relation_moved)
);
