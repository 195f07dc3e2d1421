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

  logic trigger_sampled;
  logic [3:0] mask_sampled;
  logic [7:0] trigger_id;
  logic [11:0] bunch_id;
  logic fifo_full;
  logic fifo_empty;
  logic push;
  logic [2:0] warm_up;
  logic warm;

  // the pushed record is one cycle behind the pin, so the bunch counter
  // starts at all ones to give the sampling cycle's value
  always_ff @(posedge bunch_clk or negedge id_rst_n) begin
    if (!id_rst_n) begin
      trigger_sampled <= 1'b0;
      mask_sampled <= '0;
      trigger_id <= '0;
      bunch_id <= '1;
      ev_trigger_lost_bunch <= 1'b0;
      warm_up <= '0;
    end else begin
      if (!warm) begin
        warm_up <= warm_up + 3'd1;
      end
      trigger_sampled <= trigger;
      mask_sampled <= cfg_lane_enable;
      bunch_id <= bunch_id + 12'd1;
      if (trigger_sampled) begin
        trigger_id <= trigger_id + 8'd1;
      end
      ev_trigger_lost_bunch <= trigger_sampled & ~push;
    end
  end

  // after rst_n, triggers are taken from the fifth edge after the id reset
  // ends, the eighth bunch cycle after the pin rises; earlier ones, and those
  // taken while either side is in reset or the fifo is full, are lost
  assign warm = warm_up == 3'd5;
  assign push = trigger_sampled & warm & bunch_rst_n & fifo_rst_bunch_n & ~fifo_full;

  lane_fifo #(
    .WIDTH(24)
  ) u_trigger_fifo (
    .wr_clk(bunch_clk),
    .wr_rst_n(fifo_rst_bunch_n),
    .wr_en(push),
    .wr_data({mask_sampled, bunch_id, trigger_id}),
    .wr_full(fifo_full),
    .rd_clk(core_clk),
    .rd_rst_n(fifo_rst_core_n),
    .rd_en(trig_ready),
    .rd_data(trig_data),
    .rd_empty(fifo_empty),
    .scan_en(scan_en)
  );

  assign trig_valid = ~fifo_empty;

endmodule
