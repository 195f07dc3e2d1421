// Output stage of the chip in a few cells, with a select delay shorter than
// the data registers' clock-to-output: the select rises one buffer and its join
// gate after bunch_clk and falls through the join gate alone, so each register's
// new value reaches its multiplexer input after the select has turned to it.
module select_case (
  input  bunch_clk,
  input  test_mode,
  input  d,
  output [0:0] out_data,
  output out_clk
);

  wire bunch_pad, test_pad, d_pad;
  wire high, low, bunch_n, rise_q, fall_q, chain_end, select, data_ddr, data_out, clock_ddr, clock_out;

  sg13g2_IOPadIn u_pad_bunch_clk (.pad(bunch_clk), .p2c(bunch_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_pad));
  sg13g2_IOPadIn u_pad_d (.pad(d), .p2c(d_pad));
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  // data registers
  sg13g2_inv_1 u_bunch_n (.A(bunch_pad), .Y(bunch_n));
  sg13g2_dfrbpq_1 u_rise_q (.CLK(bunch_pad), .D(d_pad), .RESET_B(high), .Q(rise_q));
  sg13g2_dfrbpq_1 u_fall_q (.CLK(bunch_n), .D(rise_q), .RESET_B(high), .Q(fall_q));

  // select delay of one stage, tapped at its input
  sg13g2_buf_1 u_select_stage (.A(bunch_pad), .X(chain_end));
  sg13g2_and2_1 u_select_join (.A(chain_end), .B(bunch_pad), .X(select));

  // output multiplexers
  sg13g2_mux2_1 u_ddr_0_u_mux (.A0(fall_q), .A1(rise_q), .S(select), .X(data_ddr));
  sg13g2_mux2_1 u_ddr_0_u_test_mux (.A0(data_ddr), .A1(low), .S(test_pad), .X(data_out));
  sg13g2_mux2_1 u_clk_ddr_u_mux (.A0(low), .A1(high), .S(bunch_pad), .X(clock_ddr));
  sg13g2_mux2_1 u_clk_ddr_u_test_mux (.A0(clock_ddr), .A1(low), .S(test_pad), .X(clock_out));
  sg13g2_IOPadOut30mA u_pad_out_data0 (.c2p(data_out), .pad(out_data[0]));
  sg13g2_IOPadOut30mA u_pad_out_clk (.c2p(clock_out), .pad(out_clk));

endmodule
