module lane_decoder #(
  parameter int SLOTS = 16
) (
  // core clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic fifo_rst_n,
  input  logic scan_en,

  // lane fifo read side
  input  logic fifo_empty,
  input  logic [32:0] fifo_data,
  output logic fifo_rd_en,

  // configuration, core shadow
  input  logic cfg_lane_enable,
  input  logic [3:0] cfg_tot_threshold,

  // header lookup in the aligner
  output logic hdr_req,
  output logic [7:0] hdr_id,
  input  logic hdr_ack,
  input  logic hdr_accept,
  input  logic [3:0] hdr_slot,

  // closure of a fragment by the aligner
  input  logic close_valid,
  input  logic [3:0] close_slot,

  // writes into the fragment queue
  // wr_end marks the fragment's end entry: wr_word is then the word count,
  // wr_ok is 0 for an abandoned fragment and wr_trunc flags truncation
  output logic wr_valid,
  input  logic wr_ready,
  output logic wr_end,
  output logic wr_ok,
  output logic wr_trunc,
  output logic [3:0] wr_slot,
  output logic [6:0] wr_word,
  output logic [31:0] wr_data,

  // events, core domain
  output logic ev_truncated,
  output logic ev_aborted
);

  assign fifo_rd_en = 1'b0;
  assign hdr_req = 1'b0;
  assign hdr_id = '0;
  assign wr_valid = 1'b0;
  assign wr_end = 1'b0;
  assign wr_ok = 1'b0;
  assign wr_trunc = 1'b0;
  assign wr_slot = '0;
  assign wr_word = '0;
  assign wr_data = '0;
  assign ev_truncated = 1'b0;
  assign ev_aborted = 1'b0;

endmodule
