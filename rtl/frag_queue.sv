module frag_queue #(
  parameter int SLOTS = 16
) (
  // core clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // writes from the lane decoder, through the write buffer
  input  logic wr_valid,
  output logic wr_ready,
  input  logic wr_end,
  input  logic wr_ok,
  input  logic wr_trunc,
  input  logic [3:0] wr_slot,
  input  logic [6:0] wr_word,
  input  logic [31:0] wr_data,

  // fragment end, once its words are in the banks
  output logic end_valid,
  output logic [3:0] end_slot,
  output logic end_ok,

  // aligner read port: both banks at rd_addr, data two cycles after rd_en
  input  logic rd_en,
  input  logic [8:0] rd_addr,
  output logic [63:0] rd_data,

  // slot information for the aligner
  input  logic [3:0] info_slot,
  output logic [6:0] info_count,
  output logic info_trunc,

  // bank 0, even words
  output logic bank0_en,
  output logic bank0_we,
  output logic [8:0] bank0_addr,
  output logic [31:0] bank0_wdata,
  input  logic [31:0] bank0_rdata,

  // bank 1, odd words
  output logic bank1_en,
  output logic bank1_we,
  output logic [8:0] bank1_addr,
  output logic [31:0] bank1_wdata,
  input  logic [31:0] bank1_rdata
);

  assign wr_ready = 1'b0;
  assign end_valid = 1'b0;
  assign end_slot = '0;
  assign end_ok = 1'b0;
  assign rd_data = {bank1_rdata, bank0_rdata};
  assign info_count = '0;
  assign info_trunc = 1'b0;
  assign bank0_en = 1'b0;
  assign bank0_we = 1'b0;
  assign bank0_addr = '0;
  assign bank0_wdata = '0;
  assign bank1_en = 1'b0;
  assign bank1_we = 1'b0;
  assign bank1_addr = '0;
  assign bank1_wdata = '0;

endmodule
