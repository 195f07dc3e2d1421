module frame_tree_node #(
  parameter int CHILD_WIDTH = 2,
  parameter int CHILD_LENGTH_BITS = 2
) (
  input  logic [CHILD_WIDTH-1:0] low_code,
  input  logic [CHILD_LENGTH_BITS-1:0] low_length,
  input  logic [CHILD_WIDTH-1:0] high_code,
  input  logic [CHILD_LENGTH_BITS-1:0] high_length,
  output logic [2*CHILD_WIDTH+1:0] code,
  output logic [CHILD_LENGTH_BITS:0] length
);

  // codes are left aligned and zero below their length
  logic low_hit;
  logic high_hit;
  logic [2*CHILD_WIDTH+1:0] high_placed;
  logic [CHILD_LENGTH_BITS:0] sum_length;

  assign low_hit = low_length != '0;
  assign high_hit = high_length != '0;

  // the high half's code follows the low half's code
  assign high_placed = {2'b00, high_code, {CHILD_WIDTH{1'b0}}} >> low_length;

  assign sum_length = {1'b0, low_length} + {1'b0, high_length} + (CHILD_LENGTH_BITS + 1)'(2);

  assign code = {low_hit, high_hit, low_code, {CHILD_WIDTH{1'b0}}} | high_placed;
  assign length = (low_hit | high_hit) ? sum_length : '0;

endmodule
