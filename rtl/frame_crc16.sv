module frame_crc16 (
  input  logic [15:0] crc,
  input  logic [31:0] data,
  output logic [15:0] next
);

  // polynomial 0x1021, data most significant bit first
  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // column j of row i is set when bit j of {crc, data} feeds bit i of the result
  function automatic logic [16*48-1:0] crc_matrix();
    logic [47:0] state [16];
    logic [47:0] feedback;
    logic [16*48-1:0] matrix;
    for (int i = 0; i < 16; i++) begin
      state[i] = 48'd1 << (32 + i);
    end
    for (int j = 31; j >= 0; j--) begin
      feedback = state[15] ^ (48'd1 << j);
      for (int i = 15; i >= 1; i--) begin
        state[i] = state[i-1] ^ (POLYNOMIAL[i] ? feedback : 48'd0);
      end
      state[0] = POLYNOMIAL[0] ? feedback : 48'd0;
    end
    for (int i = 0; i < 16; i++) begin
      matrix[i*48 +: 48] = state[i];
    end
    return matrix;
  endfunction

  localparam logic [16*48-1:0] MATRIX = crc_matrix();

  for (genvar i = 0; i < 16; i++) begin : g_bit
    assign next[i] = ^(MATRIX[i*48 +: 48] & {crc, data});
  end

endmodule
