module ddr_select_delay #(
  parameter int COUNT = 4,
  parameter int SECTION_STAGES = 3
) (
  input  logic a,
  output logic x
);

  localparam int STAGES = COUNT * SECTION_STAGES;

  logic [STAGES:0] chain;

  assign chain[0] = a;

  // COUNT sections of SECTION_STAGES strong buffers. The layout places the
  // stages far apart, because wire slows less than cells from the fast to the
  // slow corner, and a buffer's small input keeps the early and late delays of
  // each stage close.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_buf_16 u_buffer (
      .A(chain[i]),
      .X(chain[i+1])
    );
  end

  assign x = chain[STAGES];

endmodule
