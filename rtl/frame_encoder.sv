module frame_encoder (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] chip_id,

  // drain stream from the merger
  input  logic drain_valid,
  output logic drain_ready,
  input  logic drain_head,
  input  logic drain_end,
  input  logic [7:0] drain_addr,
  input  logic [63:0] drain_map,

  // frame writes into the frame buffer
  input  logic frame_space,
  output logic frame_start,
  output logic frame_write,
  output logic [7:0] frame_offset,
  output logic [31:0] frame_data,
  output logic frame_done,
  output logic [8:0] frame_words,

  // events
  output logic ev_frame,
  output logic ev_frame_truncated
);

  assign drain_ready = 1'b0;

  assign frame_start = 1'b0;
  assign frame_write = 1'b0;
  assign frame_offset = '0;
  assign frame_data = '0;
  assign frame_done = 1'b0;
  assign frame_words = '0;

  assign ev_frame = 1'b0;
  assign ev_frame_truncated = 1'b0;

endmodule
