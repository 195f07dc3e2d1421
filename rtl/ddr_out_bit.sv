module ddr_out_bit (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  input  logic select,
  input  logic test_mode,
  input  logic scan_in,
  output logic q
);

  logic rise_q;
  logic fall_q;
  logic ddr_q;

  always_ff @(posedge clk) begin
    rise_q <= d_rise;
  end

  always_ff @(negedge clk) begin
    fall_q <= d_fall;
  end

  // rising-edge half while select is high, falling-edge half while it is low
  sg13g2_mux2_1 u_mux (
    .A0(fall_q),
    .A1(rise_q),
    .S(select),
    .X(ddr_q)
  );

  sg13g2_mux2_1 u_test_mux (
    .A0(ddr_q),
    .A1(scan_in),
    .S(test_mode),
    .X(q)
  );

endmodule
