`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime BUNCH_PERIOD = 25.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_LENGTH = 1000.0;
  localparam realtime RESET_ACTED = 200.0;
  localparam logic [31:0] IDLE_WORD = 32'hBC5A3C0F;
  localparam logic [23:0] IDLE_SYMBOL = 24'h3C33C3;
  localparam logic [2:0] CHIP_ID = 3'b101;
  localparam int REPORT_LIMIT = 5;

  logic core_clk = 1'b0;
  logic bunch_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic [3:0] lane_nibble = 4'h0;
  logic [11:0] out_data;
  logic out_clk;
  logic ring_out;
  logic status;

  gravina_pda dut (
    .core_clk(core_clk),
    .bunch_clk(bunch_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .lane0_data(lane_nibble),
    .lane1_data(lane_nibble),
    .lane2_data(lane_nibble),
    .lane3_data(lane_nibble),
    .trigger(1'b0),
    .out_data(out_data),
    .out_clk(out_clk),
    .ring_in(1'b0),
    .ring_sel(1'b0),
    .ring_out(ring_out),
    .status(status),
    .chip_id(CHIP_ID),
    .test_mode(1'b0),
    .scan_en(1'b0)
  );

  // clocks with random phases
  realtime core_phase;
  realtime bunch_phase;
  realtime ring_phase;
  realtime release_time;

  initial begin
    core_phase = $urandom_range(8694) / 1000.0;
    bunch_phase = $urandom_range(24999) / 1000.0;
    ring_phase = $urandom_range(99999) / 1000.0;
    $display("xcheck: clock phases core %.3f ns, bunch %.3f ns, ring %.3f ns", core_phase, bunch_phase, ring_phase);
    fork
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
      end
      begin
        #(bunch_phase);
        forever #(BUNCH_PERIOD / 2) bunch_clk = ~bunch_clk;
      end
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
      end
    join_none
  end

  // idle word on every lane, most significant nibble first, changed away from the sampling edge
  int nibble_index = 7;

  always @(negedge bunch_clk) begin
    lane_nibble <= IDLE_WORD[4 * nibble_index +: 4];
    nibble_index <= (nibble_index == 0) ? 7 : nibble_index - 1;
  end

  // reset for the minimum length once all three clocks run, outputs checked
  // from eight bunch cycles into it
  int check_ns;
  bit checking = 1'b0;
  realtime running_time;

  initial begin
    if (!$value$plusargs("check_ns=%d", check_ns)) begin
      check_ns = 10000;
    end
    rst_n = 1'b0;
    running_time = ring_phase;
    if (bunch_phase > running_time) running_time = bunch_phase;
    if (core_phase > running_time) running_time = core_phase;
    #(running_time + RESET_ACTED - $realtime);
    checking = 1'b1;
    #(RESET_LENGTH - RESET_ACTED);
    rst_n = 1'b1;
    release_time = $realtime;
    $display("xcheck: checking from %.3f ns, rst_n released at %.3f ns, checking for %0d ns after it",
             running_time + RESET_ACTED, release_time, check_ns);
    #(check_ns * 1.0);
    checking = 1'b0;
    finish_check();
  end

  // outputs sampled in the middle of each half of the bunch cycle
  int samples = 0;
  int out_data_unknown = 0;
  int out_data_wrong = 0;
  int out_clk_unknown = 0;
  int ring_out_unknown = 0;
  int status_unknown = 0;

  task automatic sample(input bit rising_half);
    logic [11:0] expected;
    expected = rising_half ? IDLE_SYMBOL[23:12] : IDLE_SYMBOL[11:0];
    samples++;
    if ($isunknown(out_data)) begin
      out_data_unknown++;
      if (out_data_unknown <= REPORT_LIMIT) $display("xcheck: out_data %b unknown at %.3f ns", out_data, $realtime);
    end else if (out_data !== expected) begin
      out_data_wrong++;
      if (out_data_wrong <= REPORT_LIMIT) begin
        $display("xcheck: out_data %h, not %h, at %.3f ns", out_data, expected, $realtime);
      end
    end
    if ($isunknown(out_clk)) begin
      out_clk_unknown++;
      if (out_clk_unknown <= REPORT_LIMIT) $display("xcheck: out_clk %b unknown at %.3f ns", out_clk, $realtime);
    end
    if ($isunknown(ring_out)) begin
      ring_out_unknown++;
      if (ring_out_unknown <= REPORT_LIMIT) $display("xcheck: ring_out %b unknown at %.3f ns", ring_out, $realtime);
    end
    if ($isunknown(status)) begin
      status_unknown++;
      if (status_unknown <= REPORT_LIMIT) $display("xcheck: status %b unknown at %.3f ns", status, $realtime);
    end
  endtask

  always @(posedge bunch_clk) begin
    if (checking) begin
      #(BUNCH_PERIOD / 4);
      sample(1'b1);
    end
  end

  always @(negedge bunch_clk) begin
    if (checking) begin
      #(BUNCH_PERIOD / 4);
      sample(1'b0);
    end
  end

  task automatic finish_check();
    int faults;
    faults = out_data_unknown + out_data_wrong + out_clk_unknown + ring_out_unknown + status_unknown;
    $display("xcheck: %0d samples, out_data %0d unknown and %0d not idle, out_clk %0d, ring_out %0d, status %0d unknown",
             samples, out_data_unknown, out_data_wrong, out_clk_unknown, ring_out_unknown, status_unknown);
    if (samples == 0) begin
      $display("xcheck: FAIL no samples");
    end else if (faults == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  endtask

endmodule
