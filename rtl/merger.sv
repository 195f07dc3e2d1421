module merger (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // aligner stream
  input  logic stream_valid,
  output logic stream_ready,
  input  logic stream_end,
  input  logic [7:0] stream_addr,
  input  logic [63:0] stream_map,
  input  logic [33:0] stream_info,

  // merge bank 0
  output logic bank0_en,
  output logic bank0_we,
  output logic [7:0] bank0_addr,
  output logic [63:0] bank0_wdata,
  input  logic [63:0] bank0_rdata,

  // merge bank 1
  output logic bank1_en,
  output logic bank1_we,
  output logic [7:0] bank1_addr,
  output logic [63:0] bank1_wdata,
  input  logic [63:0] bank1_rdata,

  // drain stream to the frame encoder
  // head beat: drain_map[42:34] region count, drain_map[33:0] info
  output logic drain_valid,
  input  logic drain_ready,
  output logic drain_head,
  output logic drain_end,
  output logic [7:0] drain_addr,
  output logic [63:0] drain_map
);

  assign stream_ready = 1'b0;

  assign bank0_en = 1'b0;
  assign bank0_we = 1'b0;
  assign bank0_addr = '0;
  assign bank0_wdata = '0;
  assign bank1_en = 1'b0;
  assign bank1_we = 1'b0;
  assign bank1_addr = '0;
  assign bank1_wdata = '0;

  assign drain_valid = 1'b0;
  assign drain_head = 1'b0;
  assign drain_end = 1'b0;
  assign drain_addr = '0;
  assign drain_map = '0;

endmodule
