module trigger_unit (
  // bunch clock side
  input  logic bunch_clk,
  input  logic bunch_rst_n,
  input  logic id_rst_n,
  input  logic fifo_rst_bunch_n,
  input  logic trigger,
  input  logic [3:0] cfg_lane_enable,
  output logic ev_trigger_lost_bunch,

  // core clock side, trigger records to the aligner, with the synchronizers
  // on the ungated root clock
  input  logic core_clk,
  input  logic core_root_clk,
  input  logic core_keep_rst_n,
  input  logic fifo_rst_core_n,
  output logic trig_valid,
  input  logic trig_ready,
  output logic [23:0] trig_data,
  output logic ev_trigger_lost_fifo,
  output logic core_clock_request,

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
    .rd_root_clk(core_root_clk),
    .rd_rst_n(fifo_rst_core_n),
    .rd_en(trig_ready),
    .rd_data(trig_data),
    .rd_empty(fifo_empty),
    .scan_en(scan_en)
  );

  assign trig_valid = ~fifo_empty;

  // triggers cleared from the fifo by a soft reset
  // Pushes and reads are counted outside the fifo reset. While the read side
  // is in reset, every push that it has not read is counted lost, one per
  // cycle. The difference is taken as signed, because the two pointer
  // synchronizers may resolve a cycle apart.
  logic [4:0] push_count;
  logic [4:0] push_count_next;
  logic [4:0] push_gray;
  logic [4:0] push_gray_core;
  logic [4:0] pushed;
  logic [4:0] read_count;
  logic [4:0] unread;
  logic fifo_read;
  logic catch_up;
  logic count_en;
  logic count_clk;

  assign push_count_next = push_count + 5'd1;

  // trigger ID and push count, clocked only with a sampled trigger; the gate
  // also opens in reset, which has no edge in simulation when held from power-up
  logic record_clk;

  clock_gate u_record_gate (
    .clk(bunch_clk),
    .en(trigger_sampled | ~id_rst_n),
    .test_en(scan_en),
    .gclk(record_clk)
  );

  always_ff @(posedge record_clk or negedge id_rst_n) begin
    if (!id_rst_n) begin
      trigger_id <= '0;
      push_count <= '0;
      push_gray <= '0;
    end else begin
      if (trigger_sampled) begin
        trigger_id <= trigger_id + 8'd1;
      end
      if (push) begin
        push_count <= push_count_next;
        push_gray <= push_count_next ^ (push_count_next >> 1);
      end
    end
  end

  sync_2ff #(
    .WIDTH(5)
  ) u_push_sync (
    .clk(core_root_clk),
    .rst_n(core_keep_rst_n),
    .d(push_gray),
    .q(push_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      pushed[i] = ^(push_gray_core >> i);
    end
  end

  assign unread = pushed - read_count;
  assign fifo_read = trig_ready & ~fifo_empty;
  assign catch_up = ~fifo_rst_core_n & (unread != 5'd0) & ~unread[4];
  assign count_en = fifo_read | catch_up | ev_trigger_lost_fifo;

  // fifo reads are counted, so this also covers the fifo's read gate
  assign core_clock_request = count_en;

  clock_gate u_count_gate (
    .clk(core_clk),
    .en(count_en),
    .test_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge core_keep_rst_n) begin
    if (!core_keep_rst_n) begin
      read_count <= '0;
      ev_trigger_lost_fifo <= 1'b0;
    end else begin
      read_count <= read_count + 5'(fifo_read | catch_up);
      ev_trigger_lost_fifo <= catch_up;
    end
  end

endmodule
