// the 1.0 testbench with a trace of the design, for the patch point search of release 1.1
module patch_point_dump;

  sgs_tb bench ();

  string trace_file;

  initial begin
    if (!$value$plusargs("trace_file=%s", trace_file)) begin
      $fatal(1, "patch_point_dump: no +trace_file");
    end
    $dumpfile(trace_file);
    $dumpvars(0, bench.dut);
  end

endmodule
