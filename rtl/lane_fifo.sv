module lane_fifo #(
  parameter int WIDTH = 33
) (
  // write side, bunch clock
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_full,

  // read side, core clock, oldest word shown while not empty
  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_empty,

  // test
  input  logic scan_en
);

  assign wr_full = 1'b0;
  assign rd_data = '0;
  assign rd_empty = 1'b1;

endmodule
