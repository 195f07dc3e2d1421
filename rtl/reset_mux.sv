module reset_mux (
  input  logic rst_n_func,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_out
);

  // a kit cell, so synthesis never merges the pin's reset into functional logic
  sg13g2_mux2_1 u_mux (
    .A0(rst_n_func),
    .A1(rst_n_pin),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
