// Output stage and clock roots of the chip in a few cells, with two faults:
// the core clock reaches its register through twelve delay cells, and the data
// multiplexer is selected by the undelayed clock, so the data does not lag out_clk.
module timing_case (
  input  core_clk,
  input  bunch_clk,
  input  ring_clk,
  input  test_mode,
  input  d,
  output [0:0] out_data,
  output out_clk,
  output q
);

  wire core_pad, bunch_pad, ring_pad, test_pad, d_pad;
  wire high, low, core_q, ring_q, rise_q, fall_q, data_ddr, data_out, clock_ddr, clock_out, bunch_n;
  wire [12:0] chain;

  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_pad));
  sg13g2_IOPadIn u_pad_bunch_clk (.pad(bunch_clk), .p2c(bunch_pad));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_pad));
  sg13g2_IOPadIn u_pad_d (.pad(d), .p2c(d_pad));
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  // core clock
  assign chain[0] = core_pad;
  sg13g2_dlygate4sd3_1 u_delay_0 (.A(chain[0]), .X(chain[1]));
  sg13g2_dlygate4sd3_1 u_delay_1 (.A(chain[1]), .X(chain[2]));
  sg13g2_dlygate4sd3_1 u_delay_2 (.A(chain[2]), .X(chain[3]));
  sg13g2_dlygate4sd3_1 u_delay_3 (.A(chain[3]), .X(chain[4]));
  sg13g2_dlygate4sd3_1 u_delay_4 (.A(chain[4]), .X(chain[5]));
  sg13g2_dlygate4sd3_1 u_delay_5 (.A(chain[5]), .X(chain[6]));
  sg13g2_dlygate4sd3_1 u_delay_6 (.A(chain[6]), .X(chain[7]));
  sg13g2_dlygate4sd3_1 u_delay_7 (.A(chain[7]), .X(chain[8]));
  sg13g2_dlygate4sd3_1 u_delay_8 (.A(chain[8]), .X(chain[9]));
  sg13g2_dlygate4sd3_1 u_delay_9 (.A(chain[9]), .X(chain[10]));
  sg13g2_dlygate4sd3_1 u_delay_10 (.A(chain[10]), .X(chain[11]));
  sg13g2_dlygate4sd3_1 u_delay_11 (.A(chain[11]), .X(chain[12]));
  sg13g2_dfrbpq_1 u_core_q (.CLK(chain[12]), .D(d_pad), .RESET_B(high), .Q(core_q));

  // ring clock
  sg13g2_dfrbpq_1 u_ring_q (.CLK(ring_pad), .D(core_q), .RESET_B(high), .Q(ring_q));

  // output stage
  sg13g2_inv_1 u_bunch_n (.A(bunch_pad), .Y(bunch_n));
  sg13g2_dfrbpq_1 u_rise_q (.CLK(bunch_pad), .D(ring_q), .RESET_B(high), .Q(rise_q));
  sg13g2_dfrbpq_1 u_fall_q (.CLK(bunch_n), .D(rise_q), .RESET_B(high), .Q(fall_q));
  sg13g2_mux2_1 u_ddr_0_u_mux (.A0(fall_q), .A1(rise_q), .S(bunch_pad), .X(data_ddr));
  sg13g2_mux2_1 u_ddr_0_u_test_mux (.A0(data_ddr), .A1(low), .S(test_pad), .X(data_out));
  sg13g2_mux2_1 u_clk_ddr_u_mux (.A0(low), .A1(high), .S(bunch_pad), .X(clock_ddr));
  sg13g2_mux2_1 u_clk_ddr_u_test_mux (.A0(clock_ddr), .A1(low), .S(test_pad), .X(clock_out));
  sg13g2_IOPadOut30mA u_pad_out_data0 (.c2p(data_out), .pad(out_data[0]));
  sg13g2_IOPadOut30mA u_pad_out_clk (.c2p(clock_out), .pad(out_clk));
  sg13g2_IOPadOut30mA u_pad_q (.c2p(ring_q), .pad(q));

endmodule
