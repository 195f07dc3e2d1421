module pda_core #(
  parameter int SLOTS = 16
) (
  // clocks and reset
  input  logic core_clk,
  input  logic bunch_clk,
  input  logic ring_clk,
  input  logic rst_n,

  // lanes and trigger
  input  logic [3:0] lane0_data,
  input  logic [3:0] lane1_data,
  input  logic [3:0] lane2_data,
  input  logic [3:0] lane3_data,
  input  logic trigger,

  // output link
  output logic [11:0] out_data,
  output logic out_clk,

  // register ring
  input  logic ring_in,
  input  logic ring_sel,
  output logic ring_out,
  output logic status,

  // static pins and test
  input  logic [2:0] chip_id,
  input  logic test_mode,
  input  logic scan_en
);

  localparam int MEMORIES = 11;
  localparam int MERGE_BANK0 = 8;
  localparam int MERGE_BANK1 = 9;
  localparam int FRAME_BUFFER = 10;

  // resets
  // The fifo resets are also read as data: the decoders, the link and the
  // trigger unit act on a fifo reset of the other side, through synchronizers.
  logic core_keep_rst_n;
  logic core_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic fifo_rst_core_n;
  logic core_running;
  logic bunch_keep_rst_n;
  logic id_rst_n;
  logic bunch_rst_n;
  logic fifo_rst_bunch_n;
  /* verilator lint_on SYNCASYNCNET */
  logic bunch_running;
  logic ring_rst_n;
  logic core_reset_request;
  logic bunch_reset_request;

  reset_ctrl u_reset_ctrl (
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_clk(core_clk),
    .bunch_clk(bunch_clk),
    .ring_clk(ring_clk),
    .core_reset_request(core_reset_request),
    .bunch_reset_request(bunch_reset_request),
    .core_keep_rst_n(core_keep_rst_n),
    .core_rst_n(core_rst_n),
    .fifo_rst_core_n(fifo_rst_core_n),
    .core_running(core_running),
    .bunch_keep_rst_n(bunch_keep_rst_n),
    .id_rst_n(id_rst_n),
    .bunch_rst_n(bunch_rst_n),
    .fifo_rst_bunch_n(fifo_rst_bunch_n),
    .bunch_running(bunch_running),
    .ring_rst_n(ring_rst_n)
  );

  // core root clock gate
  // Each request is the enable of a unit's own gates, so every gate behind
  // this one sees exactly its own enable. A gate or register added on
  // core_gclk must bring its enable into core_busy.
  logic ring_ctrl_request;
  logic mbist_request;
  logic trigger_unit_request;
  logic [3:0] lane_decoder_request;
  logic [3:0] frag_queue_request;
  logic [7:0] queue_bank_request;
  logic aligner_request;
  logic merger_request;
  logic [1:0] merge_bank_request;
  logic frame_encoder_request;
  logic out_buffer_ctrl_request;
  logic out_buffer_request;
  logic core_busy;
  logic core_gclk;

  assign core_busy = ring_ctrl_request | mbist_request | trigger_unit_request | (|lane_decoder_request)
                   | (|frag_queue_request) | (|queue_bank_request) | aligner_request | merger_request
                   | (|merge_bank_request) | frame_encoder_request | out_buffer_ctrl_request | out_buffer_request;

  clock_gate u_core_root_gate (
    .clk(core_clk),
    .en(core_busy),
    .test_en(scan_en),
    .gclk(core_gclk)
  );

  // configuration and events
  logic [3:0] cfg_lane_enable_core;
  logic [3:0] cfg_lane_enable_bunch;
  logic [3:0] cfg_tot_threshold;
  logic [11:0] cfg_timeout;
  logic cfg_bist_start;
  logic cfg_core_reset;
  logic cfg_bunch_reset;
  logic [14:0] bist_status;

  logic ev_frame;
  logic ev_trigger;
  logic ev_no_slot;
  logic [3:0] ev_missing;
  logic [3:0] ev_late;
  logic [3:0] ev_mismatched;
  logic [3:0] ev_unslotted;
  logic [3:0] ev_truncated;
  logic [3:0] ev_aborted;
  logic ev_frame_truncated;
  logic ev_trigger_lost;
  logic ev_trigger_lost_queue;
  logic ev_trigger_lost_fifo;
  logic ev_trigger_lost_bunch;
  logic [3:0] ev_lane_error;
  logic ev_out_aborted;

  ring_ctrl #(
    .SLOTS(SLOTS)
  ) u_ring_ctrl (
    .ring_clk(ring_clk),
    .core_clk(core_gclk),
    .core_root_clk(core_clk),
    .bunch_clk(bunch_clk),
    .scan_en(scan_en),
    .ring_rst_n(ring_rst_n),
    .core_keep_rst_n(core_keep_rst_n),
    .bunch_keep_rst_n(bunch_keep_rst_n),
    .core_running(core_running),
    .bunch_running(bunch_running),
    .ring_in(ring_in),
    .ring_sel(ring_sel),
    .ring_out(ring_out),
    .status(status),
    .chip_id(chip_id),
    .core_reset_request(core_reset_request),
    .bunch_reset_request(bunch_reset_request),
    .cfg_lane_enable_core(cfg_lane_enable_core),
    .cfg_tot_threshold(cfg_tot_threshold),
    .cfg_timeout(cfg_timeout),
    .cfg_bist_start(cfg_bist_start),
    .cfg_core_reset(cfg_core_reset),
    .cfg_bunch_reset(cfg_bunch_reset),
    .cfg_lane_enable_bunch(cfg_lane_enable_bunch),
    .bist_status(bist_status),
    .core_clock_request(ring_ctrl_request),
    .ev_frame(ev_frame),
    .ev_trigger(ev_trigger),
    .ev_no_slot(ev_no_slot),
    .ev_missing(ev_missing),
    .ev_late(ev_late),
    .ev_mismatched(ev_mismatched),
    .ev_unslotted(ev_unslotted),
    .ev_truncated(ev_truncated),
    .ev_aborted(ev_aborted),
    .ev_frame_truncated(ev_frame_truncated),
    .ev_trigger_lost(ev_trigger_lost),
    .ev_trigger_lost_bunch(ev_trigger_lost_bunch),
    .ev_lane_error(ev_lane_error),
    .ev_out_aborted(ev_out_aborted)
  );

  // memory self-test
  logic [MEMORIES-1:0] bist_mode;
  logic [MEMORIES-1:0] bist_start;
  logic [MEMORIES-1:0] bist_done;
  logic [MEMORIES-1:0] bist_fail;

  mbist #(
    .MEMORIES(MEMORIES)
  ) u_mbist (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .start(cfg_bist_start),
    .core_reset(cfg_core_reset),
    .bunch_reset(cfg_bunch_reset),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .status(bist_status),
    .clock_request(mbist_request)
  );

  // trigger capture
  logic trig_valid;
  logic trig_ready;
  logic [23:0] trig_data;

  trigger_unit u_trigger_unit (
    .bunch_clk(bunch_clk),
    .bunch_rst_n(bunch_rst_n),
    .id_rst_n(id_rst_n),
    .fifo_rst_bunch_n(fifo_rst_bunch_n),
    .trigger(trigger),
    .cfg_lane_enable(cfg_lane_enable_bunch),
    .ev_trigger_lost_bunch(ev_trigger_lost_bunch),
    .core_clk(core_gclk),
    .core_root_clk(core_clk),
    .core_keep_rst_n(core_keep_rst_n),
    .fifo_rst_core_n(fifo_rst_core_n),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .trig_data(trig_data),
    .ev_trigger_lost_fifo(ev_trigger_lost_fifo),
    .core_clock_request(trigger_unit_request),
    .scan_en(scan_en)
  );

  // lanes
  logic [3:0][3:0] lane_data;

  assign lane_data[0] = lane0_data;
  assign lane_data[1] = lane1_data;
  assign lane_data[2] = lane2_data;
  assign lane_data[3] = lane3_data;

  // aligner side of the lanes, lane i in bit i, or in field i of a bus
  logic [3:0] dec_hdr_req;
  logic [31:0] dec_hdr_id;
  logic [3:0] dec_hdr_ack;
  logic [3:0] dec_hdr_stop;
  logic dec_hdr_accept;
  logic [3:0] dec_hdr_slot;
  logic [3:0] dec_close_valid;
  logic [3:0] dec_close_slot;
  logic [3:0] fq_end_valid;
  logic [15:0] fq_end_slot;
  logic [3:0] fq_end_ok;
  logic [3:0] fq_rd_en;
  logic [8:0] fq_rd_addr;
  logic [255:0] fq_rd_data;
  logic [3:0] fq_info_slot;
  logic [27:0] fq_info_count;
  logic [3:0] fq_info_trunc;
  logic [3:0] dec_frag_aborted;
  logic [15:0] dec_slot;

  // queue banks, lane i bank b at index 2 i + b
  logic [7:0] queue_en;
  logic [7:0] queue_we;
  logic [7:0][8:0] queue_addr;
  logic [7:0][31:0] queue_wdata;
  logic [7:0][31:0] queue_rdata;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic fifo_wr_en;
    logic [32:0] fifo_wr_data;
    logic fifo_full;
    logic fifo_rd_en;
    logic [32:0] fifo_rd_data;
    logic fifo_empty;

    logic wr_valid;
    logic wr_ready;
    logic wr_end;
    logic wr_ok;
    logic wr_trunc;
    logic [3:0] wr_slot;
    logic [6:0] wr_word;
    logic [31:0] wr_data;

    lane_rx u_lane_rx (
      .clk(bunch_clk),
      .rst_n(bunch_rst_n),
      .keep_rst_n(bunch_keep_rst_n),
      .fifo_rst_n(fifo_rst_bunch_n),
      .scan_en(scan_en),
      .lane_data(lane_data[i]),
      .cfg_lane_enable(cfg_lane_enable_bunch[i]),
      .fifo_wr_en(fifo_wr_en),
      .fifo_wr_data(fifo_wr_data),
      .fifo_full(fifo_full),
      .ev_lane_error(ev_lane_error[i])
    );

    lane_fifo #(
      .WIDTH(33)
    ) u_lane_fifo (
      .wr_clk(bunch_clk),
      .wr_rst_n(fifo_rst_bunch_n),
      .wr_en(fifo_wr_en),
      .wr_data(fifo_wr_data),
      .wr_full(fifo_full),
      .rd_clk(core_gclk),
      .rd_root_clk(core_clk),
      .rd_rst_n(fifo_rst_core_n),
      .rd_en(fifo_rd_en),
      .rd_data(fifo_rd_data),
      .rd_empty(fifo_empty),
      .scan_en(scan_en)
    );

    lane_decoder #(
      .SLOTS(SLOTS)
    ) u_lane_decoder (
      .clk(core_gclk),
      .root_clk(core_clk),
      .rst_n(core_rst_n),
      .keep_rst_n(core_keep_rst_n),
      .running(core_running),
      .fifo_rst_n(fifo_rst_core_n),
      .scan_en(scan_en),
      .fifo_empty(fifo_empty),
      .fifo_data(fifo_rd_data),
      .fifo_rd_en(fifo_rd_en),
      .cfg_lane_enable(cfg_lane_enable_core[i]),
      .cfg_tot_threshold(cfg_tot_threshold),
      .hdr_req(dec_hdr_req[i]),
      .hdr_id(dec_hdr_id[8*i +: 8]),
      .hdr_stop(dec_hdr_stop[i]),
      .hdr_ack(dec_hdr_ack[i]),
      .hdr_accept(dec_hdr_accept),
      .hdr_slot(dec_hdr_slot),
      .close_valid(dec_close_valid[i]),
      .close_slot(dec_close_slot),
      .wr_valid(wr_valid),
      .wr_ready(wr_ready),
      .wr_end(wr_end),
      .wr_ok(wr_ok),
      .wr_trunc(wr_trunc),
      .wr_slot(wr_slot),
      .wr_word(wr_word),
      .wr_data(wr_data),
      .frag_aborted(dec_frag_aborted[i]),
      .ev_truncated(ev_truncated[i]),
      .ev_aborted(ev_aborted[i]),
      .clock_request(lane_decoder_request[i])
    );

    assign dec_slot[4*i +: 4] = wr_slot;

    frag_queue #(
      .SLOTS(SLOTS)
    ) u_frag_queue (
      .clk(core_gclk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .wr_valid(wr_valid),
      .wr_ready(wr_ready),
      .wr_end(wr_end),
      .wr_ok(wr_ok),
      .wr_trunc(wr_trunc),
      .wr_slot(wr_slot),
      .wr_word(wr_word),
      .wr_data(wr_data),
      .end_valid(fq_end_valid[i]),
      .end_slot(fq_end_slot[4*i +: 4]),
      .end_ok(fq_end_ok[i]),
      .rd_en(fq_rd_en[i]),
      .rd_addr(fq_rd_addr),
      .rd_data(fq_rd_data[64*i +: 64]),
      .info_slot(fq_info_slot),
      .info_count(fq_info_count[7*i +: 7]),
      .info_trunc(fq_info_trunc[i]),
      .bank0_en(queue_en[2*i]),
      .bank0_we(queue_we[2*i]),
      .bank0_addr(queue_addr[2*i]),
      .bank0_wdata(queue_wdata[2*i]),
      .bank0_rdata(queue_rdata[2*i]),
      .bank1_en(queue_en[2*i+1]),
      .bank1_we(queue_we[2*i+1]),
      .bank1_addr(queue_addr[2*i+1]),
      .bank1_wdata(queue_wdata[2*i+1]),
      .bank1_rdata(queue_rdata[2*i+1]),
      .clock_request(frag_queue_request[i])
    );
  end

  // fragment queue banks
  queue_bank u_queue0_bank0 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(queue_en[0]),
    .we(queue_we[0]),
    .addr(queue_addr[0]),
    .wdata(queue_wdata[0]),
    .rdata(queue_rdata[0]),
    .bist_mode(bist_mode[0]),
    .bist_start(bist_start[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .clock_request(queue_bank_request[0])
  );

  queue_bank u_queue0_bank1 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(queue_en[1]),
    .we(queue_we[1]),
    .addr(queue_addr[1]),
    .wdata(queue_wdata[1]),
    .rdata(queue_rdata[1]),
    .bist_mode(bist_mode[1]),
    .bist_start(bist_start[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .clock_request(queue_bank_request[1])
  );

  queue_bank u_queue1_bank0 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(queue_en[2]),
    .we(queue_we[2]),
    .addr(queue_addr[2]),
    .wdata(queue_wdata[2]),
    .rdata(queue_rdata[2]),
    .bist_mode(bist_mode[2]),
    .bist_start(bist_start[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .clock_request(queue_bank_request[2])
  );

  queue_bank u_queue1_bank1 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(queue_en[3]),
    .we(queue_we[3]),
    .addr(queue_addr[3]),
    .wdata(queue_wdata[3]),
    .rdata(queue_rdata[3]),
    .bist_mode(bist_mode[3]),
    .bist_start(bist_start[3]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .clock_request(queue_bank_request[3])
  );

  queue_bank u_queue2_bank0 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(queue_en[4]),
    .we(queue_we[4]),
    .addr(queue_addr[4]),
    .wdata(queue_wdata[4]),
    .rdata(queue_rdata[4]),
    .bist_mode(bist_mode[4]),
    .bist_start(bist_start[4]),
    .bist_done(bist_done[4]),
    .bist_fail(bist_fail[4]),
    .clock_request(queue_bank_request[4])
  );

  queue_bank u_queue2_bank1 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(queue_en[5]),
    .we(queue_we[5]),
    .addr(queue_addr[5]),
    .wdata(queue_wdata[5]),
    .rdata(queue_rdata[5]),
    .bist_mode(bist_mode[5]),
    .bist_start(bist_start[5]),
    .bist_done(bist_done[5]),
    .bist_fail(bist_fail[5]),
    .clock_request(queue_bank_request[5])
  );

  queue_bank u_queue3_bank0 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(queue_en[6]),
    .we(queue_we[6]),
    .addr(queue_addr[6]),
    .wdata(queue_wdata[6]),
    .rdata(queue_rdata[6]),
    .bist_mode(bist_mode[6]),
    .bist_start(bist_start[6]),
    .bist_done(bist_done[6]),
    .bist_fail(bist_fail[6]),
    .clock_request(queue_bank_request[6])
  );

  queue_bank u_queue3_bank1 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(queue_en[7]),
    .we(queue_we[7]),
    .addr(queue_addr[7]),
    .wdata(queue_wdata[7]),
    .rdata(queue_rdata[7]),
    .bist_mode(bist_mode[7]),
    .bist_start(bist_start[7]),
    .bist_done(bist_done[7]),
    .bist_fail(bist_fail[7]),
    .clock_request(queue_bank_request[7])
  );

  // aligner
  logic stream_valid;
  logic stream_ready;
  logic stream_end;
  logic [7:0] stream_addr;
  logic [63:0] stream_map;
  logic [33:0] stream_info;

  aligner #(
    .SLOTS(SLOTS)
  ) u_aligner (
    .clk(core_gclk),
    .root_clk(core_clk),
    .rst_n(core_rst_n),
    .keep_rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .cfg_lane_enable(cfg_lane_enable_core),
    .cfg_timeout(cfg_timeout),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .trig_data(trig_data),
    .trig_lost_fifo(ev_trigger_lost_fifo),
    .dec_hdr_req(dec_hdr_req),
    .dec_hdr_id(dec_hdr_id),
    .dec_hdr_ack(dec_hdr_ack),
    .dec_hdr_accept(dec_hdr_accept),
    .dec_hdr_slot(dec_hdr_slot),
    .dec_hdr_stop(dec_hdr_stop),
    .dec_close_valid(dec_close_valid),
    .dec_close_slot(dec_close_slot),
    .dec_aborted(ev_aborted),
    .dec_frag_aborted(dec_frag_aborted),
    .dec_slot(dec_slot),
    .fq_end_valid(fq_end_valid),
    .fq_end_slot(fq_end_slot),
    .fq_end_ok(fq_end_ok),
    .fq_rd_en(fq_rd_en),
    .fq_rd_addr(fq_rd_addr),
    .fq_rd_data(fq_rd_data),
    .fq_info_slot(fq_info_slot),
    .fq_info_count(fq_info_count),
    .fq_info_trunc(fq_info_trunc),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_end(stream_end),
    .stream_addr(stream_addr),
    .stream_map(stream_map),
    .stream_info(stream_info),
    .ev_trigger(ev_trigger),
    .ev_no_slot(ev_no_slot),
    .ev_trigger_lost(ev_trigger_lost_queue),
    .ev_missing(ev_missing),
    .ev_late(ev_late),
    .ev_mismatched(ev_mismatched),
    .ev_unslotted(ev_unslotted),
    .clock_request(aligner_request)
  );

  // the two never pulse in the same cycle: the aligner takes no trigger while
  // the fifo's read side is in reset
  assign ev_trigger_lost = ev_trigger_lost_queue | ev_trigger_lost_fifo;

  // merger and its banks
  logic merge_en [2];
  logic merge_we [2];
  logic [7:0] merge_addr [2];
  logic [63:0] merge_wdata [2];
  logic [63:0] merge_rdata [2];

  logic drain_valid;
  logic drain_ready;
  logic drain_head;
  logic drain_end;
  logic [7:0] drain_addr;
  logic [63:0] drain_map;

  merger u_merger (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_end(stream_end),
    .stream_addr(stream_addr),
    .stream_map(stream_map),
    .stream_info(stream_info),
    .bank0_en(merge_en[0]),
    .bank0_we(merge_we[0]),
    .bank0_addr(merge_addr[0]),
    .bank0_wdata(merge_wdata[0]),
    .bank0_rdata(merge_rdata[0]),
    .bank1_en(merge_en[1]),
    .bank1_we(merge_we[1]),
    .bank1_addr(merge_addr[1]),
    .bank1_wdata(merge_wdata[1]),
    .bank1_rdata(merge_rdata[1]),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_head(drain_head),
    .drain_end(drain_end),
    .drain_addr(drain_addr),
    .drain_map(drain_map),
    .clock_request(merger_request)
  );

  merge_bank u_merge_bank0 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(merge_en[0]),
    .we(merge_we[0]),
    .addr(merge_addr[0]),
    .wdata(merge_wdata[0]),
    .rdata(merge_rdata[0]),
    .bist_mode(bist_mode[MERGE_BANK0]),
    .bist_start(bist_start[MERGE_BANK0]),
    .bist_done(bist_done[MERGE_BANK0]),
    .bist_fail(bist_fail[MERGE_BANK0]),
    .clock_request(merge_bank_request[0])
  );

  merge_bank u_merge_bank1 (
    .clk(core_gclk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .en(merge_en[1]),
    .we(merge_we[1]),
    .addr(merge_addr[1]),
    .wdata(merge_wdata[1]),
    .rdata(merge_rdata[1]),
    .bist_mode(bist_mode[MERGE_BANK1]),
    .bist_start(bist_start[MERGE_BANK1]),
    .bist_done(bist_done[MERGE_BANK1]),
    .bist_fail(bist_fail[MERGE_BANK1]),
    .clock_request(merge_bank_request[1])
  );

  // frame encoder
  logic frame_space;
  logic frame_start;
  logic frame_write;
  logic [7:0] frame_offset;
  logic [31:0] frame_data;
  logic frame_done;
  logic [8:0] frame_words;

  frame_encoder u_frame_encoder (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .keep_rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .chip_id(chip_id),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_head(drain_head),
    .drain_end(drain_end),
    .drain_addr(drain_addr),
    .drain_map(drain_map),
    .frame_space(frame_space),
    .frame_start(frame_start),
    .frame_write(frame_write),
    .frame_offset(frame_offset),
    .frame_data(frame_data),
    .frame_done(frame_done),
    .frame_words(frame_words),
    .ev_frame(ev_frame),
    .ev_frame_truncated(ev_frame_truncated),
    .clock_request(frame_encoder_request)
  );

  // frame buffer
  logic buffer_wr_en;
  logic [8:0] buffer_wr_addr;
  logic [31:0] buffer_wr_data;
  logic buffer_rd_en;
  logic [8:0] buffer_rd_addr;
  logic [31:0] buffer_rd_data;

  logic link_ready;
  logic link_start;
  logic link_read;
  logic [31:0] link_data;
  logic link_done;
  logic link_flush;

  out_buffer u_out_buffer_ctrl (
    .core_clk(core_gclk),
    .core_root_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fifo_rst_core_n(fifo_rst_core_n),
    .scan_en(scan_en),
    .bunch_clk(bunch_clk),
    .bunch_rst_n(bunch_rst_n),
    .fifo_rst_bunch_n(fifo_rst_bunch_n),
    .frame_space(frame_space),
    .frame_start(frame_start),
    .frame_write(frame_write),
    .frame_offset(frame_offset),
    .frame_data(frame_data),
    .frame_done(frame_done),
    .frame_words(frame_words),
    .core_clock_request(out_buffer_ctrl_request),
    .wr_en(buffer_wr_en),
    .wr_addr(buffer_wr_addr),
    .wr_data(buffer_wr_data),
    .link_ready(link_ready),
    .link_start(link_start),
    .link_read(link_read),
    .link_data(link_data),
    .link_done(link_done),
    .link_flush(link_flush),
    .rd_en(buffer_rd_en),
    .rd_addr(buffer_rd_addr),
    .rd_data(buffer_rd_data)
  );

  out_buffer_ram u_out_buffer (
    .wr_clk(core_gclk),
    .rd_clk(bunch_clk),
    .rst_n(core_keep_rst_n),
    .rd_rst_n(bunch_keep_rst_n),
    .scan_en(scan_en),
    .wr_en(buffer_wr_en),
    .wr_addr(buffer_wr_addr),
    .wr_data(buffer_wr_data),
    .rd_en(buffer_rd_en),
    .rd_addr(buffer_rd_addr),
    .rd_data(buffer_rd_data),
    .bist_mode(bist_mode[FRAME_BUFFER]),
    .bist_start(bist_start[FRAME_BUFFER]),
    .bist_done(bist_done[FRAME_BUFFER]),
    .bist_fail(bist_fail[FRAME_BUFFER]),
    .wr_clock_request(out_buffer_request)
  );

  // output link
  // scan_out is tied low here; scan insertion connects it to the chain ends
  out_link u_out_link (
    .clk(bunch_clk),
    .rst_n(bunch_rst_n),
    .keep_rst_n(bunch_keep_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .link_ready(link_ready),
    .link_start(link_start),
    .link_read(link_read),
    .link_data(link_data),
    .link_done(link_done),
    .link_flush(link_flush),
    .out_data(out_data),
    .out_clk(out_clk),
    .scan_out(12'd0),
    .ev_out_aborted(ev_out_aborted)
  );

endmodule
