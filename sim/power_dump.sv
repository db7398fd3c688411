module power_dump;

  mxc_tb bench ();

  // the bench writes no files, so its design's activity is dumped from here, over the whole run
  string saif_file;
  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) $fatal(1, "power dump: no +saif=FILE given");
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

endmodule
