module frame_tree (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,

  // map in
  input  logic in_valid,
  input  logic in_end,
  input  logic [7:0] in_addr,
  input  logic [63:0] in_map,

  // tree code out, left aligned
  output logic out_valid,
  output logic out_end,
  output logic [7:0] out_addr,
  output logic [125:0] out_code,
  output logic [6:0] out_length
);

  // register stages after levels 3, 5 and 6
  logic [2:0] stage_valid;
  logic [2:0] stage_end;
  logic [7:0] stage_addr [3];

  // level 1 and 2
  logic [1:0] pair_code [32];
  logic [1:0] pair_length [32];
  logic [5:0] quad_code [16];
  logic [2:0] quad_length [16];

  // level 3
  logic [13:0] octet_code [8];
  logic [3:0] octet_length [8];
  logic [13:0] octet_code_q [8];
  logic [3:0] octet_length_q [8];

  // level 4
  logic [29:0] row_pair_code [4];
  logic [4:0] row_pair_length [4];

  // level 5
  logic [61:0] half_code [2];
  logic [5:0] half_length [2];
  logic [61:0] half_code_q [2];
  logic [5:0] half_length_q [2];

  // level 6
  logic [125:0] root_code;
  logic [6:0] root_length;

  for (genvar j = 0; j < 32; j++) begin : g_pair
    assign pair_code[j] = {in_map[2*j], in_map[2*j+1]};
    assign pair_length[j] = (in_map[2*j] | in_map[2*j+1]) ? 2'd2 : 2'd0;
  end

  for (genvar j = 0; j < 16; j++) begin : g_quad
    frame_tree_node #(
      .CHILD_WIDTH(2),
      .CHILD_LENGTH_BITS(2)
    ) u_node (
      .low_code(pair_code[2*j]),
      .low_length(pair_length[2*j]),
      .high_code(pair_code[2*j+1]),
      .high_length(pair_length[2*j+1]),
      .code(quad_code[j]),
      .length(quad_length[j])
    );
  end

  for (genvar j = 0; j < 8; j++) begin : g_octet
    frame_tree_node #(
      .CHILD_WIDTH(6),
      .CHILD_LENGTH_BITS(3)
    ) u_node (
      .low_code(quad_code[2*j]),
      .low_length(quad_length[2*j]),
      .high_code(quad_code[2*j+1]),
      .high_length(quad_length[2*j+1]),
      .code(octet_code[j]),
      .length(octet_length[j])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_row_pair
    frame_tree_node #(
      .CHILD_WIDTH(14),
      .CHILD_LENGTH_BITS(4)
    ) u_node (
      .low_code(octet_code_q[2*j]),
      .low_length(octet_length_q[2*j]),
      .high_code(octet_code_q[2*j+1]),
      .high_length(octet_length_q[2*j+1]),
      .code(row_pair_code[j]),
      .length(row_pair_length[j])
    );
  end

  for (genvar j = 0; j < 2; j++) begin : g_half
    frame_tree_node #(
      .CHILD_WIDTH(30),
      .CHILD_LENGTH_BITS(5)
    ) u_node (
      .low_code(row_pair_code[2*j]),
      .low_length(row_pair_length[2*j]),
      .high_code(row_pair_code[2*j+1]),
      .high_length(row_pair_length[2*j+1]),
      .code(half_code[j]),
      .length(half_length[j])
    );
  end

  frame_tree_node #(
    .CHILD_WIDTH(62),
    .CHILD_LENGTH_BITS(6)
  ) u_root (
    .low_code(half_code_q[0]),
    .low_length(half_length_q[0]),
    .high_code(half_code_q[1]),
    .high_length(half_length_q[1]),
    .code(root_code),
    .length(root_length)
  );

  // stage control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], in_valid};
      stage_end <= {stage_end[1:0], in_end};
    end
  end

  // stage data
  always_ff @(posedge clk) begin
    if (advance) begin
      stage_addr[0] <= in_addr;
      stage_addr[1] <= stage_addr[0];
      stage_addr[2] <= stage_addr[1];
      octet_code_q <= octet_code;
      octet_length_q <= octet_length;
      half_code_q <= half_code;
      half_length_q <= half_length;
      out_code <= root_code;
      out_length <= root_length;
    end
  end

  assign out_valid = stage_valid[2];
  assign out_end = stage_end[2];
  assign out_addr = stage_addr[2];

endmodule
