module aligner #(
  parameter int SLOTS = 16
) (
  // core clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // configuration, core shadow
  input  logic [3:0] cfg_lane_enable,
  input  logic [11:0] cfg_timeout,

  // trigger records from the trigger unit: {mask, bunch id, trigger id}
  input  logic trig_valid,
  output logic trig_ready,
  input  logic [23:0] trig_data,

  // header lookups from the lane decoders, lane i in bit i or byte i
  input  logic [3:0] dec_hdr_req,
  input  logic [31:0] dec_hdr_id,
  output logic [3:0] dec_hdr_ack,
  output logic dec_hdr_accept,
  output logic [3:0] dec_hdr_slot,

  // fragment closures towards the lane decoders
  output logic [3:0] dec_close_valid,
  output logic [3:0] dec_close_slot,

  // abandoned fragments, the lane decoders' ev_aborted
  input  logic [3:0] dec_aborted,

  // fragment ends from the fragment queues, lane i in bit i or nibble i
  input  logic [3:0] fq_end_valid,
  input  logic [15:0] fq_end_slot,
  input  logic [3:0] fq_end_ok,

  // fragment queue read ports, lane i in bit i or in bits 64*i+63:64*i
  output logic [3:0] fq_rd_en,
  output logic [8:0] fq_rd_addr,
  input  logic [255:0] fq_rd_data,

  // slot information from the fragment queues, lane i in bits 7*i+6:7*i
  output logic [3:0] fq_info_slot,
  input  logic [27:0] fq_info_count,
  input  logic [3:0] fq_info_trunc,

  // stream to the merger
  output logic stream_valid,
  input  logic stream_ready,
  output logic stream_end,
  output logic [7:0] stream_addr,
  output logic [63:0] stream_map,
  output logic [33:0] stream_info,

  // events, core domain
  output logic ev_trigger,
  output logic ev_no_slot,
  output logic ev_trigger_lost,
  output logic [3:0] ev_missing,
  output logic [3:0] ev_late,
  output logic [3:0] ev_mismatched,
  output logic [3:0] ev_unslotted
);

  assign trig_ready = 1'b0;
  assign dec_hdr_ack = '0;
  assign dec_hdr_accept = 1'b0;
  assign dec_hdr_slot = '0;
  assign dec_close_valid = '0;
  assign dec_close_slot = '0;
  assign fq_rd_en = '0;
  assign fq_rd_addr = '0;
  assign fq_info_slot = '0;
  assign stream_valid = 1'b0;
  assign stream_end = 1'b0;
  assign stream_addr = '0;
  assign stream_map = '0;
  assign stream_info = '0;
  assign ev_trigger = 1'b0;
  assign ev_no_slot = 1'b0;
  assign ev_trigger_lost = 1'b0;
  assign ev_missing = '0;
  assign ev_late = '0;
  assign ev_mismatched = '0;
  assign ev_unslotted = '0;

endmodule
