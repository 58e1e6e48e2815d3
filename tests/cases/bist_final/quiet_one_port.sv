// Single-port memories that take no test access

// Hold the test's memory enable low at every single-port macro, so the engines of the
// partitions run their march while those memories see none of it.
module quiet_one_port (
  input wire A_BIST_MEN
);

  initial begin
    force RM_IHPSG13_1P_512x64_c2_bm_bist.A_BIST_MEN = 1'b0;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist quiet_one_port u_quiet (.*);
