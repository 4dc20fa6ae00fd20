// Two scan flops: the first takes its scan enable from scan_en_i AND the
// TAP's test-mode bit, the second straight from the scan_en_i pad
module scan_enable_bypass (scan_en_i, tck, d, q1, q2);
  input scan_en_i, tck, d;
  output q1, q2;
  wire scan_en, test_mode, enable_n, scan_enable, bypass;

  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_i), .p2c(scan_en));
  sg13g2_dfrbpq_1 \u_core.u_tap.test_mode$_DFF_NN0_  (.RESET_B(1'b1), .D(d), .Q(test_mode), .CLK(tck));
  sg13g2_nand2_1 _1_ (.A(scan_en), .B(test_mode), .Y(enable_n));
  sg13g2_inv_1 _2_ (.A(enable_n), .Y(scan_enable));
  sg13g2_buf_1 _3_ (.A(scan_en), .X(bypass));
  sg13g2_sdfrbpq_1 _4_ (.Q(q1), .CLK(tck), .RESET_B(1'b1), .SCD(d), .D(d), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 _5_ (.Q(q2), .CLK(tck), .RESET_B(1'b1), .SCD(q1), .D(d), .SCE(bypass));
endmodule
