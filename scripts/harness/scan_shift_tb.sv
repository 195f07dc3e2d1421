`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime PERIOD = 50.0;
  localparam realtime RISE = 15.0;
  localparam realtime FALL = 40.0;
  localparam realtime STROBE = 48.0;

  logic shift_clk = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] out_data;
  logic out_clk;
  logic ring_out;
  logic status;

  // reset stays released, so every flip-flop starts unknown
  gravina_pda dut (
    .core_clk(shift_clk),
    .bunch_clk(shift_clk),
    .ring_clk(shift_clk),
    .rst_n(1'b1),
    .lane0_data(scan_in[3:0]),
    .lane1_data(scan_in[7:4]),
    .lane2_data(scan_in[11:8]),
    .lane3_data(4'h0),
    .trigger(1'b0),
    .out_data(out_data),
    .out_clk(out_clk),
    .ring_in(1'b0),
    .ring_sel(1'b0),
    .ring_out(ring_out),
    .status(status),
    .chip_id(3'b000),
    .test_mode(1'b1),
    .scan_en(1'b1)
  );

  // one pseudo-random bit stream per chain
  logic [31:0] stream [12];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("shift: FAIL no +cycles");
      $finish;
    end
    foreach (stream[chain]) begin
      stream[chain] = $urandom() | 32'h1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (stream[chain]) begin
        stream[chain] = xorshift(stream[chain]);
        scan_in[chain] = stream[chain][0];
      end
      #(RISE);
      shift_clk = 1'b1;
      #(FALL - RISE);
      shift_clk = 1'b0;
      #(STROBE - FALL);
      $display("shift: %0d %b %b", cycle, scan_in, out_data);
      #(PERIOD - STROBE);
    end
    $display("shift: done %0d", cycles);
    $finish;
  end

endmodule
