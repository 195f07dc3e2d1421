module ring_shadow #(
  parameter int WIDTH = 4,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int CLEAR_BITS = 1
) (
  input  logic clk,
  input  logic root_clk,
  input  logic rst_n,
  input  logic scan_en,

  // data path out of reset; the shadow reloads when a reset ends
  input  logic domain_running,

  // ring domain, steady whenever the toggle is seen to change
  input  logic update_toggle,
  input  logic [WIDTH-1:0] source,
  input  logic [CLEAR_BITS-1:0] clear_source,

  output logic [WIDTH-1:0] value,
  output logic [CLEAR_BITS-1:0] clear,

  // the gate enable, and a change of domain_running, for a root gate
  output logic clock_request
);

  logic toggle_sync;
  logic toggle_seen;
  logic update;
  logic was_running;
  logic reload;
  logic load;
  logic shadow_clk;

  sync_2ff #(.WIDTH(1)) u_update_sync (
    .clk(root_clk),
    .rst_n(rst_n),
    .d(update_toggle),
    .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_running <= 1'b0;
    end else begin
      was_running <= domain_running;
    end
  end

  assign update = toggle_sync ^ toggle_seen;
  assign reload = domain_running & ~was_running;
  assign load = update | reload;

  // The gates also open in reset. A reset held low from power-up has no edge
  // in simulation, so gated registers would otherwise keep their initial values.
  clock_gate u_gate (
    .clk(clk),
    .en(load | (|clear) | ~rst_n),
    .test_en(scan_en),
    .gclk(shadow_clk)
  );

  assign clock_request = load | (|clear) | ~rst_n | (domain_running ^ was_running);

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      value <= RESET_VALUE;
      clear <= '0;
    end else begin
      toggle_seen <= toggle_sync;
      if (load) begin
        value <= source;
      end
      clear <= update ? clear_source : '0;
    end
  end

endmodule
