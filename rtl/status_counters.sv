module status_counters #(
  parameter int COUNT = 11,
  parameter int FIRST = 0,
  parameter bit HAS_BIST_STATUS = 1'b0
) (
  input  logic clk,
  input  logic root_clk,
  input  logic rst_n,
  input  logic scan_en,

  // event pulses, up to four per counter and cycle
  input  logic [COUNT-1:0][3:0] events,
  input  logic [COUNT-1:0] clear,
  output logic [COUNT-1:0] nonzero,

  // read capture for the ring
  input  logic read_toggle,
  input  logic [5:0] read_address,
  input  logic [14:0] bist_status,
  output logic [15:0] read_value,
  output logic read_ack,

  // enable of every gate here, for a root gate
  output logic clock_request
);

  logic [COUNT-1:0][15:0] count;

  // event stage
  // Events and clears are registered together, so an event in the cycle of its
  // clear is dropped and the counter reads zero.
  logic [COUNT-1:0][2:0] increment;
  logic [COUNT-1:0] clear_pending;
  logic event_active;
  logic event_clk;

  // The gates also open in reset. A reset held low from power-up has no edge
  // in simulation, so gated registers would otherwise keep their initial values.
  assign event_active = (|events) | (|increment) | (|clear) | (|clear_pending) | ~rst_n;

  clock_gate u_event_gate (
    .clk(clk),
    .en(event_active),
    .test_en(scan_en),
    .gclk(event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
      clear_pending <= '0;
    end else begin
      for (int i = 0; i < COUNT; i++) begin
        increment[i] <= {2'b00, events[i][0]} + {2'b00, events[i][1]} + {2'b00, events[i][2]} + {2'b00, events[i][3]};
      end
      clear_pending <= clear;
    end
  end

  // saturating counters, each clocked only when it changes
  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    logic counter_clk;
    logic [15:0] value;
    logic [16:0] sum;
    logic active;

    clock_gate u_gate (
      .clk(clk),
      .en((increment[i] != 3'd0) | clear_pending[i] | ~rst_n),
      .test_en(scan_en),
      .gclk(counter_clk)
    );

    assign sum = {1'b0, value} + {14'd0, increment[i]};

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
        active <= 1'b0;
      end else if (clear_pending[i]) begin
        value <= '0;
        active <= 1'b0;
      end else begin
        value <= sum[16] ? 16'hFFFF : sum[15:0];
        active <= 1'b1;
      end
    end

    assign count[i] = value;
    assign nonzero[i] = active;
  end

  // read capture
  // The ring holds read_address steady from before the request toggle until
  // after the acknowledge, so it is used here without a synchronizer.
  logic toggle_sync;
  logic toggle_seen;
  logic read_request;
  logic read_clk;
  logic [15:0] selected;

  sync_2ff #(.WIDTH(1)) u_read_sync (
    .clk(root_clk),
    .rst_n(rst_n),
    .d(read_toggle),
    .q(toggle_sync)
  );

  assign read_request = toggle_sync ^ toggle_seen;

  always_comb begin
    selected = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (read_address == pda_pkg::REG_COUNTERS + 6'(FIRST + i)) begin
        selected = count[i];
      end
    end
    if (HAS_BIST_STATUS && read_address == pda_pkg::REG_BIST_STATUS) begin
      selected = {1'b0, bist_status};
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .en(read_request | ~rst_n),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      read_value <= '0;
    end else begin
      toggle_seen <= toggle_sync;
      read_value <= selected;
    end
  end

  // the event stage covers the counters' gates
  assign clock_request = event_active | read_request;

  assign read_ack = toggle_seen;

endmodule
