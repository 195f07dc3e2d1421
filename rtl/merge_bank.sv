module merge_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // access, read data two cycles after en
  input  logic en,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // self-test
  input  logic bist_mode,
  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail,

  // enable of the wrapper's gates and collar, for the core root gate
  output logic clock_request
);

  // collar
  logic bist_busy;
  logic bist_block;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic [63:0] bist_din;
  logic unused_check_toggle;
  logic unused_check_invert;

  bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64),
    .READ_CHECK(1'b0)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .busy(bist_busy),
    .macro_bist_en(bist_en),
    .macro_men(bist_men),
    .macro_wen(bist_wen),
    .macro_ren(bist_ren),
    .macro_addr(bist_addr),
    .macro_din(bist_din),
    .read_data(rdata),
    .check_toggle(unused_check_toggle),
    .check_invert(unused_check_invert),
    .check_done_toggle(1'b0),
    .check_fail(1'b0)
  );

  // functional accesses are held off while the self-test owns the macro
  logic access;

  assign bist_block = bist_mode | bist_busy;
  assign access = en & ~bist_block;

  // macro clock
  logic macro_clk;

  clock_gate u_macro_gate (
    .clk(clk),
    .en(en | bist_block),
    .test_en(scan_en),
    .gclk(macro_clk)
  );

  // macro
  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK(macro_clk),
    .A_MEN(access),
    .A_WEN(access & we),
    .A_REN(access & ~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({64{1'b1}})
  );

  // read data register at the macro pins
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (access & ~we) | (bist_men & bist_ren);
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .en(read_pending),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

  // root gate request
  assign clock_request = en | bist_block | read_pending | ~rst_n;

`ifndef SYNTHESIS
  // The macro allows no access in the cycles next to a change of A_BIST_EN.
  // A reset drops the enable at once and cuts the access beside it, whose data
  // nothing reads afterwards, so the rule is checked only out of reset.
  logic [1:0] bist_en_history;
  logic [1:0] enable_history;
  logic [1:0] reset_history;

  always_ff @(posedge clk) begin
    bist_en_history <= {bist_en_history[0], bist_en};
    enable_history <= {enable_history[0], access | bist_men};
    reset_history <= {reset_history[0], rst_n};
    if (rst_n && reset_history == 2'b11) begin
      if (bist_en != bist_en_history[0]) begin
        assert (!(access | bist_men) && !enable_history[0]);
      end
      if (bist_en_history[0] != bist_en_history[1]) begin
        assert (!(access | bist_men) && !enable_history[0] && !enable_history[1]);
      end
    end
  end
`endif

endmodule
