// Link registers of a miniature partition
module evr_partition (core_clk, lo_offer_in, lo_offer_out, hi_offer_in, hi_offer_out);
  input core_clk;
  input lo_offer_in;
  output lo_offer_out;
  input hi_offer_in;
  output hi_offer_out;
  wire clock_leaf;
  wire high;
  wire lo_late_0;
  wire lo_late_1;
  wire lo_late_2;
  wire lo_held;
  wire hi_held;

  sg13g2_buf_2 clock_buffer (.A(core_clk), .X(clock_leaf));
  sg13g2_tiehi reset_tie (.L_HI(high));
  sg13g2_dlygate4sd3_1 lo_delay_0 (.A(lo_offer_in), .X(lo_late_0));
  sg13g2_dlygate4sd3_1 lo_delay_1 (.A(lo_late_0), .X(lo_late_1));
  sg13g2_dlygate4sd3_1 lo_delay_2 (.A(lo_late_1), .X(lo_late_2));
  sg13g2_dfrbpq_1 lo_in_reg (.CLK(clock_leaf), .D(lo_late_2), .RESET_B(high), .Q(lo_held));
  sg13g2_dfrbpq_1 hi_in_reg (.CLK(clock_leaf), .D(hi_offer_in), .RESET_B(high), .Q(hi_held));
  sg13g2_dfrbpq_1 hi_out_reg (.CLK(clock_leaf), .D(lo_held), .RESET_B(high), .Q(hi_offer_out));
  sg13g2_dfrbpq_1 lo_out_reg (.CLK(clock_leaf), .D(hi_held), .RESET_B(high), .Q(lo_offer_out));
endmodule
