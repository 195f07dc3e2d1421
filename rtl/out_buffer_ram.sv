module out_buffer_ram (
  input  logic wr_clk,
  input  logic rd_clk,
  input  logic rst_n,
  input  logic rd_rst_n,
  input  logic scan_en,

  // write port, core
  input  logic wr_en,
  input  logic [8:0] wr_addr,
  input  logic [31:0] wr_data,

  // read port, bunch, read data two cycles after rd_en
  input  logic rd_en,
  input  logic [8:0] rd_addr,
  output logic [31:0] rd_data,

  // self-test, core
  input  logic bist_mode,
  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail,

  // enable of the write side's gates and collar, for the core root gate
  output logic wr_clock_request
);

  // write side collar: march on port A, then the read port check
  logic write_busy;
  logic write_block;
  logic write_bist_en;
  logic write_bist_men;
  logic write_bist_wen;
  logic write_bist_ren;
  logic [8:0] write_bist_addr;
  logic [31:0] write_bist_din;
  logic [31:0] write_read_data;
  logic check_toggle;
  logic check_invert;
  logic check_done_toggle;
  logic check_fail;

  bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(32),
    .READ_CHECK(1'b1)
  ) u_collar (
    .clk(wr_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .busy(write_busy),
    .macro_bist_en(write_bist_en),
    .macro_men(write_bist_men),
    .macro_wen(write_bist_wen),
    .macro_ren(write_bist_ren),
    .macro_addr(write_bist_addr),
    .macro_din(write_bist_din),
    .read_data(write_read_data),
    .check_toggle(check_toggle),
    .check_invert(check_invert),
    .check_done_toggle(check_done_toggle),
    .check_fail(check_fail)
  );

  // read side collar
  logic read_busy;
  logic read_bist_en;
  logic read_bist_men;
  logic read_bist_ren;
  logic [8:0] read_bist_addr;

  bist_read_check #(
    .ADDR_BITS(9),
    .DATA_BITS(32)
  ) u_read_check (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .scan_en(scan_en),
    .check_toggle(check_toggle),
    .check_invert(check_invert),
    .done_toggle(check_done_toggle),
    .fail(check_fail),
    .busy(read_busy),
    .macro_bist_en(read_bist_en),
    .macro_men(read_bist_men),
    .macro_ren(read_bist_ren),
    .macro_addr(read_bist_addr),
    .read_data(rd_data)
  );

  // functional accesses are held off while the self-test owns a port
  logic write_access;
  logic read_access;

  assign write_block = bist_mode | write_busy;
  assign write_access = wr_en & ~write_block;
  assign read_access = rd_en & ~read_busy;

  // macro clocks
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk(wr_clk),
    .en(wr_en | write_block),
    .test_en(scan_en),
    .gclk(write_clk)
  );

  clock_gate u_read_gate (
    .clk(rd_clk),
    .en(rd_en | read_busy),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  // macro
  logic [31:0] write_dout;
  logic [31:0] read_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK(write_clk),
    .A_MEN(write_access),
    .A_WEN(write_access),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(write_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(write_clk),
    .A_BIST_EN(write_bist_en),
    .A_BIST_MEN(write_bist_men),
    .A_BIST_WEN(write_bist_wen),
    .A_BIST_REN(write_bist_ren),
    .A_BIST_ADDR(write_bist_addr),
    .A_BIST_DIN(write_bist_din),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(read_clk),
    .B_MEN(read_access),
    .B_WEN(1'b0),
    .B_REN(read_access),
    .B_ADDR(rd_addr),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(read_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(read_clk),
    .B_BIST_EN(read_bist_en),
    .B_BIST_MEN(read_bist_men),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(read_bist_ren),
    .B_BIST_ADDR(read_bist_addr),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b1}})
  );

  // port A read register, used by the self-test only
  logic write_read_pending;
  logic write_read_clk;

  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_read_pending <= 1'b0;
    end else begin
      write_read_pending <= write_bist_men & write_bist_ren;
    end
  end

  clock_gate u_write_read_gate (
    .clk(wr_clk),
    .en(write_read_pending),
    .test_en(scan_en),
    .gclk(write_read_clk)
  );

  always_ff @(posedge write_read_clk) begin
    write_read_data <= write_dout;
  end

  // root gate request
  assign wr_clock_request = wr_en | write_block | write_read_pending | ~rst_n;

  // port B read data register at the macro pins
  logic read_pending;
  logic read_data_clk;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_access | (read_bist_men & read_bist_ren);
    end
  end

  clock_gate u_read_data_gate (
    .clk(rd_clk),
    .en(read_pending),
    .test_en(scan_en),
    .gclk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rd_data <= read_dout;
  end

`ifndef SYNTHESIS
  // Each port allows no access in the cycles next to a change of its BIST
  // enable. A reset drops the enable at once and cuts the access beside it,
  // whose data nothing reads afterwards, so the rule is checked only out of
  // the port's reset.
  logic [1:0] write_bist_en_history;
  logic [1:0] write_enable_history;
  logic [1:0] write_reset_history;
  logic [1:0] read_bist_en_history;
  logic [1:0] read_enable_history;
  logic [1:0] read_reset_history;

  always_ff @(posedge wr_clk) begin
    write_bist_en_history <= {write_bist_en_history[0], write_bist_en};
    write_enable_history <= {write_enable_history[0], write_access | write_bist_men};
    write_reset_history <= {write_reset_history[0], rst_n};
    if (rst_n && write_reset_history == 2'b11) begin
      if (write_bist_en != write_bist_en_history[0]) begin
        assert (!(write_access | write_bist_men) && !write_enable_history[0]);
      end
      if (write_bist_en_history[0] != write_bist_en_history[1]) begin
        assert (!(write_access | write_bist_men) && !write_enable_history[0] && !write_enable_history[1]);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    read_bist_en_history <= {read_bist_en_history[0], read_bist_en};
    read_enable_history <= {read_enable_history[0], read_access | read_bist_men};
    read_reset_history <= {read_reset_history[0], rd_rst_n};
    if (rd_rst_n && read_reset_history == 2'b11) begin
      if (read_bist_en != read_bist_en_history[0]) begin
        assert (!(read_access | read_bist_men) && !read_enable_history[0]);
      end
      if (read_bist_en_history[0] != read_bist_en_history[1]) begin
        assert (!(read_access | read_bist_men) && !read_enable_history[0] && !read_enable_history[1]);
      end
    end
  end
`endif

endmodule
