module trigger_unit (
  // bunch clock side
  input  logic bunch_clk,
  input  logic bunch_rst_n,
  input  logic id_rst_n,
  input  logic fifo_rst_bunch_n,
  input  logic trigger,
  input  logic [3:0] cfg_lane_enable,
  output logic ev_trigger_lost_bunch,

  // core clock side, trigger records to the aligner
  input  logic core_clk,
  input  logic fifo_rst_core_n,
  output logic trig_valid,
  input  logic trig_ready,
  output logic [23:0] trig_data,

  // test
  input  logic scan_en
);

  assign ev_trigger_lost_bunch = 1'b0;
  assign trig_valid = 1'b0;
  assign trig_data = '0;

endmodule
