module lane_rx (
  // bunch clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic fifo_rst_n,
  input  logic scan_en,

  // lane pins
  input  logic [3:0] lane_data,

  // configuration, bunch shadow
  input  logic cfg_lane_enable,

  // lane fifo write side
  output logic fifo_wr_en,
  output logic [32:0] fifo_wr_data,
  input  logic fifo_full,

  // events, bunch domain
  output logic ev_lane_error
);

  assign fifo_wr_en = 1'b0;
  assign fifo_wr_data = '0;
  assign ev_lane_error = 1'b0;

endmodule
