module out_link (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // frame reads from the frame buffer
  input  logic link_ready,
  output logic link_start,
  output logic link_read,
  input  logic [31:0] link_data,
  output logic link_done,
  input  logic link_flush,

  // output pins
  output logic [11:0] out_data,
  output logic out_clk,

  // scan chain outputs, muxed onto out_data in test mode
  input  logic [11:0] scan_out,

  // events
  output logic ev_out_aborted
);

  assign link_start = 1'b0;
  assign link_read = 1'b0;
  assign link_done = 1'b0;

  assign out_data = test_mode ? scan_out : 12'h3C3;
  assign out_clk = test_mode ? 1'b0 : clk;

  assign ev_out_aborted = 1'b0;

endmodule
