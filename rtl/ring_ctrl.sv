module ring_ctrl #(
  parameter int SLOTS = 16
) (
  // clocks, with core_clk behind the core root gate and core_root_clk
  // ungated for the synchronizers
  input  logic ring_clk,
  input  logic core_clk,
  input  logic core_root_clk,
  input  logic bunch_clk,
  input  logic scan_en,

  // resets
  input  logic ring_rst_n,
  input  logic core_keep_rst_n,
  input  logic bunch_keep_rst_n,
  input  logic core_running,
  input  logic bunch_running,

  // pins
  input  logic ring_in,
  input  logic ring_sel,
  output logic ring_out,
  output logic status,
  input  logic [2:0] chip_id,

  // soft reset requests, ring domain
  output logic core_reset_request,
  output logic bunch_reset_request,

  // core configuration
  output logic [3:0] cfg_lane_enable_core,
  output logic [3:0] cfg_tot_threshold,
  output logic [11:0] cfg_timeout,
  output logic cfg_bist_start,
  output logic cfg_core_reset,
  output logic cfg_bunch_reset,

  // bunch configuration
  output logic [3:0] cfg_lane_enable_bunch,

  // self-test status, core
  input  logic [14:0] bist_status,

  // enable of the core shadow's and core counters' gates, for the core root gate
  output logic core_clock_request,

  // core events
  input  logic ev_frame,
  input  logic ev_trigger,
  input  logic ev_no_slot,
  input  logic [3:0] ev_missing,
  input  logic [3:0] ev_late,
  input  logic [3:0] ev_mismatched,
  input  logic [3:0] ev_unslotted,
  input  logic [3:0] ev_truncated,
  input  logic [3:0] ev_aborted,
  input  logic ev_frame_truncated,
  input  logic ev_trigger_lost,

  // bunch events
  input  logic ev_trigger_lost_bunch,
  input  logic [3:0] ev_lane_error,
  input  logic ev_out_aborted
);

  localparam int CORE_COUNTERS = 11;
  localparam int BUNCH_COUNTERS = 6;
  localparam int BUNCH_FIRST = 10;

  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_READ = 2'b10;

  localparam logic [7:0] VERSION = 8'h01;
  // metal revision: 0 on the base layers' own release, then one more for each
  // change made in wiring and spare cells alone
  localparam logic [2:0] METAL_REV = 3'd0;
  localparam logic [4:0] HOLD_CYCLES = 5'd16;

  // shift register fields
  logic [39:0] shift;
  logic [1:0] command;
  logic [5:0] address;
  logic [15:0] data;

  assign command = shift[39:38];
  assign address = shift[37:32];
  assign data = shift[15:0];

  // access controller, ungated
  // ring_sel gates only the shift register. The controller sees the first
  // cycle with ring_sel low and issues the update or the read request.
  logic select_q;
  logic access_end;
  logic write_strobe;
  logic read_strobe;
  logic read_pending;
  logic capture;
  logic acks_match;

  assign write_strobe = access_end & (command == COMMAND_WRITE);
  assign read_strobe = access_end & (command == COMMAND_READ);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      select_q <= 1'b0;
      access_end <= 1'b0;
      read_pending <= 1'b0;
      capture <= 1'b0;
    end else begin
      select_q <= ring_sel;
      access_end <= select_q & ~ring_sel;
      capture <= read_pending & acks_match;
      if (read_strobe) begin
        read_pending <= 1'b1;
      end else if (acks_match) begin
        read_pending <= 1'b0;
      end
    end
  end

  // registers
  logic register_clk;
  logic [3:0] lane_enable;
  logic core_reset_bit;
  logic bunch_reset_bit;
  logic [3:0] tot_threshold;
  logic [11:0] timeout;
  logic [13:0] status_mask;
  logic bist_start_bit;
  logic [15:0] counter_clear;
  logic update_toggle;

  // The gates also open in reset. A reset held low from power-up has no edge
  // in simulation, so gated registers would otherwise keep their initial values.
  clock_gate u_register_gate (
    .clk(ring_clk),
    .en(write_strobe | ~ring_rst_n),
    .test_en(scan_en),
    .gclk(register_clk)
  );

  always_ff @(posedge register_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      lane_enable <= 4'hF;
      core_reset_bit <= 1'b0;
      bunch_reset_bit <= 1'b0;
      tot_threshold <= '0;
      timeout <= pda_pkg::TIMEOUT_DEFAULT;
      status_mask <= 14'h3FFF;
      bist_start_bit <= 1'b0;
      counter_clear <= '0;
      update_toggle <= 1'b0;
    end else begin
      update_toggle <= ~update_toggle;
      counter_clear <= (address == pda_pkg::REG_COUNTER_CLEAR) ? data : 16'd0;
      case (address)
        pda_pkg::REG_CONTROL: begin
          lane_enable <= data[3:0];
          core_reset_bit <= data[8];
          bunch_reset_bit <= data[9];
        end
        pda_pkg::REG_TOT_THRESHOLD: begin
          tot_threshold <= data[3:0];
        end
        pda_pkg::REG_TIMEOUT: begin
          timeout <= data[11:0];
        end
        pda_pkg::REG_STATUS_MASK: begin
          status_mask <= data[13:0];
        end
        pda_pkg::REG_BIST_CONTROL: begin
          bist_start_bit <= data[0];
        end
        default: begin
        end
      endcase
    end
  end

  // soft reset requests stay for 16 ring cycles after their bit clears
  logic [4:0] core_hold;
  logic [4:0] bunch_hold;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_hold <= '0;
      bunch_hold <= '0;
      core_reset_request <= 1'b0;
      bunch_reset_request <= 1'b0;
    end else begin
      if (core_reset_bit) begin
        core_hold <= HOLD_CYCLES;
      end else if (core_hold != 5'd0) begin
        core_hold <= core_hold - 5'd1;
      end
      if (bunch_reset_bit) begin
        bunch_hold <= HOLD_CYCLES;
      end else if (bunch_hold != 5'd0) begin
        bunch_hold <= bunch_hold - 5'd1;
      end
      core_reset_request <= core_reset_bit | (core_hold != 5'd0);
      bunch_reset_request <= bunch_reset_bit | (bunch_hold != 5'd0);
    end
  end

  // read request to both counter domains
  logic read_clk;
  logic read_toggle;
  logic [5:0] read_address;
  logic core_ack;
  logic bunch_ack;
  logic core_ack_sync;
  logic bunch_ack_sync;

  clock_gate u_read_gate (
    .clk(ring_clk),
    .en(read_strobe | ~ring_rst_n),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_toggle <= 1'b0;
      read_address <= '0;
    end else begin
      read_toggle <= ~read_toggle;
      read_address <= address;
    end
  end

  sync_2ff #(.WIDTH(2)) u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d({core_ack, bunch_ack}),
    .q({core_ack_sync, bunch_ack_sync})
  );

  assign acks_match = (core_ack_sync == read_toggle) & (bunch_ack_sync == read_toggle);

  // read data
  // TRIGGER_LOST is counted in both domains, so a counter reads as the
  // saturated sum of its core and bunch parts; only one part is non-zero for
  // every other counter.
  logic [15:0] core_value;
  logic [15:0] bunch_value;
  logic [16:0] counter_sum;
  logic [15:0] counter_value;
  logic [31:0] read_value;

  assign counter_sum = {1'b0, core_value} + {1'b0, bunch_value};
  assign counter_value = counter_sum[16] ? 16'hFFFF : counter_sum[15:0];

  always_comb begin
    read_value = '0;
    case (read_address)
      pda_pkg::REG_CHIP_INFO: begin
        read_value[31:24] = VERSION;
        read_value[23:21] = METAL_REV;
        read_value[20:16] = 5'(SLOTS);
        read_value[2:0] = chip_id;
      end
      pda_pkg::REG_CONTROL: begin
        read_value[3:0] = lane_enable;
        read_value[8] = core_reset_bit;
        read_value[9] = bunch_reset_bit;
      end
      pda_pkg::REG_TOT_THRESHOLD: begin
        read_value[3:0] = tot_threshold;
      end
      pda_pkg::REG_TIMEOUT: begin
        read_value[11:0] = timeout;
      end
      pda_pkg::REG_STATUS_MASK: begin
        read_value[13:0] = status_mask;
      end
      pda_pkg::REG_BIST_CONTROL: begin
        read_value[0] = bist_start_bit;
      end
      pda_pkg::REG_BIST_STATUS: begin
        read_value[14:0] = core_value[14:0];
      end
      default: begin
        if (read_address[5:4] == pda_pkg::REG_COUNTERS[5:4]) begin
          read_value[15:0] = counter_value;
        end
      end
    endcase
  end

  // shift register, clocked only while shifting or capturing
  logic shift_clk;

  clock_gate u_shift_gate (
    .clk(ring_clk),
    .en(ring_sel | capture | ~ring_rst_n),
    .test_en(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= '0;
    end else if (ring_sel) begin
      shift <= {shift[38:0], ring_in};
    end else begin
      shift[31:0] <= read_value;
    end
  end

  assign ring_out = shift[39];

  // core shadows and counter clears
  logic [CORE_COUNTERS-1:0] core_clear;
  logic core_shadow_request;

  ring_shadow #(
    .WIDTH(23),
    .RESET_VALUE({3'b000, pda_pkg::TIMEOUT_DEFAULT, 4'h0, 4'hF}),
    .CLEAR_BITS(CORE_COUNTERS)
  ) u_core_shadow (
    .clk(core_clk),
    .root_clk(core_root_clk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .domain_running(core_running),
    .update_toggle(update_toggle),
    .source({bunch_reset_bit, core_reset_bit, bist_start_bit, timeout, tot_threshold, lane_enable}),
    .clear_source(counter_clear[CORE_COUNTERS-1:0]),
    .value({cfg_bunch_reset, cfg_core_reset, cfg_bist_start, cfg_timeout, cfg_tot_threshold, cfg_lane_enable_core}),
    .clear(core_clear),
    .clock_request(core_shadow_request)
  );

  // bunch shadow and counter clears
  logic [BUNCH_COUNTERS-1:0] bunch_clear;
  logic unused_bunch_shadow_request;

  ring_shadow #(
    .WIDTH(4),
    .RESET_VALUE(4'hF),
    .CLEAR_BITS(BUNCH_COUNTERS)
  ) u_bunch_shadow (
    .clk(bunch_clk),
    .root_clk(bunch_clk),
    .rst_n(bunch_keep_rst_n),
    .scan_en(scan_en),
    .domain_running(bunch_running),
    .update_toggle(update_toggle),
    .source(lane_enable),
    .clear_source(counter_clear[15:BUNCH_FIRST]),
    .value(cfg_lane_enable_bunch),
    .clear(bunch_clear),
    .clock_request(unused_bunch_shadow_request)
  );

  // core counters 0x10 to 0x1a
  logic [CORE_COUNTERS-1:0][3:0] core_events;
  logic [CORE_COUNTERS-1:0] core_nonzero;
  logic core_counters_request;

  assign core_events[0] = {3'b000, ev_frame};
  assign core_events[1] = {3'b000, ev_trigger};
  assign core_events[2] = {3'b000, ev_no_slot};
  assign core_events[3] = ev_missing;
  assign core_events[4] = ev_late;
  assign core_events[5] = ev_mismatched;
  assign core_events[6] = ev_unslotted;
  assign core_events[7] = ev_truncated;
  assign core_events[8] = ev_aborted;
  assign core_events[9] = {3'b000, ev_frame_truncated};
  assign core_events[10] = {3'b000, ev_trigger_lost};

  status_counters #(
    .COUNT(CORE_COUNTERS),
    .FIRST(0),
    .HAS_BIST_STATUS(1'b1)
  ) u_core_counters (
    .clk(core_clk),
    .root_clk(core_root_clk),
    .rst_n(core_keep_rst_n),
    .scan_en(scan_en),
    .events(core_events),
    .clear(core_clear),
    .nonzero(core_nonzero),
    .read_toggle(read_toggle),
    .read_address(read_address),
    .bist_status(bist_status),
    .read_value(core_value),
    .read_ack(core_ack),
    .clock_request(core_counters_request)
  );

  assign core_clock_request = core_shadow_request | core_counters_request;

  // bunch counters 0x1a to 0x1f
  logic [BUNCH_COUNTERS-1:0][3:0] bunch_events;
  logic [BUNCH_COUNTERS-1:0] bunch_nonzero;
  logic unused_bunch_counters_request;

  assign bunch_events[0] = {3'b000, ev_trigger_lost_bunch};
  assign bunch_events[1] = {3'b000, ev_lane_error[0]};
  assign bunch_events[2] = {3'b000, ev_lane_error[1]};
  assign bunch_events[3] = {3'b000, ev_lane_error[2]};
  assign bunch_events[4] = {3'b000, ev_lane_error[3]};
  assign bunch_events[5] = {3'b000, ev_out_aborted};

  status_counters #(
    .COUNT(BUNCH_COUNTERS),
    .FIRST(BUNCH_FIRST),
    .HAS_BIST_STATUS(1'b0)
  ) u_bunch_counters (
    .clk(bunch_clk),
    .root_clk(bunch_clk),
    .rst_n(bunch_keep_rst_n),
    .scan_en(scan_en),
    .events(bunch_events),
    .clear(bunch_clear),
    .nonzero(bunch_nonzero),
    .read_toggle(read_toggle),
    .read_address(read_address),
    .bist_status(15'd0),
    .read_value(bunch_value),
    .read_ack(bunch_ack),
    .clock_request(unused_bunch_counters_request)
  );

  // status pin from the error counters 0x12 to 0x1f
  logic [CORE_COUNTERS-3:0] core_errors;
  logic [BUNCH_COUNTERS-1:0] bunch_errors;
  logic [13:0] errors;
  logic [1:0] unused_nonzero;

  assign unused_nonzero = core_nonzero[1:0];

  sync_2ff #(.WIDTH(CORE_COUNTERS - 2)) u_core_error_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_nonzero[CORE_COUNTERS-1:2]),
    .q(core_errors)
  );

  sync_2ff #(.WIDTH(BUNCH_COUNTERS)) u_bunch_error_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(bunch_nonzero),
    .q(bunch_errors)
  );

  assign errors = {5'd0, core_errors} | {bunch_errors, 8'd0};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status <= 1'b0;
    end else begin
      status <= |(errors & status_mask);
    end
  end

endmodule
