module lane_first_set #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int STAGES = $clog2(WIDTH);

  // log-depth prefix or, so that the pick does not become a priority chain
  logic [WIDTH-1:0] prefix [STAGES+1];
  logic [WIDTH-1:0] lowest;

  assign prefix[0] = bits;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << k)) begin : g_or
        assign prefix[k+1][i] = prefix[k][i] | prefix[k][i-(1<<k)];
      end else begin : g_keep
        assign prefix[k+1][i] = prefix[k][i];
      end
    end
  end

  assign lowest = bits & ~{prefix[STAGES][WIDTH-2:0], 1'b0};
  assign found = prefix[STAGES][WIDTH-1];

  // or-encode the one-hot lowest bit
  for (genvar b = 0; b < INDEX_BITS; b++) begin : g_index
    logic [WIDTH-1:0] select;
    for (genvar i = 0; i < WIDTH; i++) begin : g_select
      assign select[i] = lowest[i] & (((i >> b) & 1) == 1);
    end
    assign index[b] = |select;
  end

endmodule
