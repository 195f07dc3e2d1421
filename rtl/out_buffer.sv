module out_buffer (
  // core side
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fifo_rst_core_n,
  input  logic scan_en,

  // bunch side
  input  logic bunch_clk,
  input  logic bunch_rst_n,
  input  logic fifo_rst_bunch_n,

  // frame writes from the encoder (core)
  output logic frame_space,
  input  logic frame_start,
  input  logic frame_write,
  input  logic [7:0] frame_offset,
  input  logic [31:0] frame_data,
  input  logic frame_done,
  input  logic [8:0] frame_words,

  // buffer write port (core)
  output logic wr_en,
  output logic [8:0] wr_addr,
  output logic [31:0] wr_data,

  // frame reads for the link (bunch)
  output logic link_ready,
  input  logic link_start,
  input  logic link_read,
  output logic [31:0] link_data,
  input  logic link_done,
  output logic link_flush,

  // buffer read port (bunch)
  output logic rd_en,
  output logic [8:0] rd_addr,
  input  logic [31:0] rd_data
);

  assign frame_space = 1'b0;

  assign wr_en = 1'b0;
  assign wr_addr = '0;
  assign wr_data = '0;

  assign link_ready = 1'b0;
  assign link_data = rd_data;
  assign link_flush = 1'b0;

  assign rd_en = 1'b0;
  assign rd_addr = '0;

endmodule
