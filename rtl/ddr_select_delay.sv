module ddr_select_delay #(
  parameter int COUNT = 4
) (
  input  logic a,
  output logic x
);

  logic [COUNT:0] chain;

  assign chain[0] = a;

  for (genvar i = 0; i < COUNT; i++) begin : g_cell
    sg13g2_dlygate4sd3_1 u_delay (
      .A(chain[i]),
      .X(chain[i+1])
    );
  end

  assign x = chain[COUNT];

endmodule
