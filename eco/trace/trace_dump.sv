// Signal dump of the match complex for trace runs (+vcd), bound into the testbench.
module trace_dump;
  initial if ($test$plusargs("vcd")) begin
    $dumpfile("trace.vcd");
    $dumpvars(1, tme_tb.dut.u_match);
    $dumpvars(1, tme_tb.dut.u_post_in);
  end
endmodule

bind tme_tb trace_dump u_trace_dump ();
