// the bench writes no files, so the activity dump is started from here
module power_top;

  sbc_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file))
      $fatal(1, "power_top: no +activity=FILE");
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
