module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // in test mode the pin drives the reset directly, so scan shifting never resets
  reset_mux u_bypass (
    .rst_n_func(held),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

endmodule
