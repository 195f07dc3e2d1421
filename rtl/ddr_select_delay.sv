module ddr_select_delay #(
  parameter int COUNT = 4
) (
  input  logic a,
  output logic x
);

  logic [2*COUNT:0] chain;

  assign chain[0] = a;

  // COUNT pairs of equal strong inverters, so that each edge passes as many
  // rising as falling stages. The layout places the stages far apart, because
  // wire slows less than cells from the fast to the slow corner.
  for (genvar i = 0; i < 2 * COUNT; i++) begin : g_stage
    sg13g2_inv_16 u_inverter (
      .A(chain[i]),
      .Y(chain[i+1])
    );
  end

  assign x = chain[2*COUNT];

endmodule
