module lane_fifo #(
  parameter int WIDTH = 33
) (
  // write side, bunch clock
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_full,

  // read side, oldest word shown while not empty, with the pointer
  // synchronizer on the ungated root clock
  input  logic rd_clk,
  input  logic rd_root_clk,
  // the lane decoder also samples this reset as data, through its own synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic rd_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_empty,

  // test
  input  logic scan_en
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] entries [DEPTH];

  // write side
  logic wr_gate_en;
  logic wr_gclk;
  logic [WIDTH-1:0] wr_data_isolated;
  logic [3:0] wr_binary;
  logic [3:0] wr_binary_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_synced;

  assign wr_full = wr_gray == {~rd_gray_synced[3:2], rd_gray_synced[1:0]};
  assign wr_gate_en = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 4'd1;

  // The entries' data inputs are held at zero between writes. Each entry
  // flip-flop draws power on every change of its D pin, clocked or not.
  assign wr_data_isolated = wr_data & {WIDTH{wr_en}};

  clock_gate u_wr_gate (
    .clk(wr_clk),
    .en(wr_gate_en),
    .test_en(scan_en),
    .gclk(wr_gclk)
  );

  always_ff @(posedge wr_gclk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // each entry is clocked only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk(wr_gclk),
      .en(wr_gate_en & (wr_binary[2:0] == 3'(i))),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data_isolated;
    end

    assign entries[i] = word;
  end

  // read side
  logic rd_gate_en;
  logic rd_gclk;
  logic [3:0] rd_binary;
  logic [3:0] rd_binary_next;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_synced;

  assign rd_empty = rd_gray == wr_gray_synced;
  assign rd_gate_en = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + 4'd1;
  assign rd_data = entries[rd_binary[2:0]];

  clock_gate u_rd_gate (
    .clk(rd_clk),
    .en(rd_gate_en),
    .test_en(scan_en),
    .gclk(rd_gclk)
  );

  always_ff @(posedge rd_gclk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // pointer synchronizers on the root clocks
  sync_2ff #(
    .WIDTH(4)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_synced)
  );

  sync_2ff #(
    .WIDTH(4)
  ) u_wr_gray_sync (
    .clk(rd_root_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_synced)
  );

endmodule
