module ddr_select_delay #(
  parameter int STAGES = 13,
  parameter int FALL_TAP = 10
) (
  input  logic a,
  output logic x
);

  logic [STAGES:0] chain;

  assign chain[0] = a;

  // Strong buffers, which the layout places far apart, because wire slows
  // less than cells from the fast to the slow corner, and a buffer's small
  // input keeps the early and late delays of each stage close.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_buf_16 u_buffer (
      .A(chain[i]),
      .X(chain[i+1])
    );
  end

  // The select rises with the end of the chain and falls with an earlier tap.
  // The bunch clock's input pad falls about 0.9 ns later than it rises at the
  // slow corner, which shortens the output's falling-edge setup window alone.
  sg13g2_and2_1 u_join (
    .A(chain[STAGES]),
    .B(chain[FALL_TAP]),
    .X(x)
  );

endmodule
