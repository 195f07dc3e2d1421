`timescale 1ns / 1ps

module root_gate_window;

  real from_ns;
  real to_ns;
  bit counting = 1'b0;
  int core_edges = 0;
  int open_edges = 0;
  int bunch_edges = 0;
  int select_edges = 0;

  always @(posedge gravina_pda_tb.core_clk) if (counting) core_edges++;
  always @(posedge gravina_pda_tb.dut.u_core.core_gclk) if (counting) open_edges++;
  always @(posedge gravina_pda_tb.bunch_clk) if (counting) bunch_edges++;
  always @(posedge gravina_pda_tb.dut.u_core.u_out_link.select_clk) if (counting) select_edges++;

  // without +root_gate_from_ns the run counts nothing
  initial if ($value$plusargs("root_gate_from_ns=%f", from_ns)) begin
    if (!$value$plusargs("root_gate_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("ROOT GATE FAIL: no window");
      $finish;
    end

    #(from_ns);
    counting = 1'b1;
    $display("ROOT GATE from_ns %0d", $rtoi($realtime));

    #(to_ns - from_ns);
    counting = 1'b0;
    $display("ROOT GATE to_ns %0d", $rtoi($realtime));
    $display("ROOT GATE core_clk %0d core_gclk %0d", core_edges, open_edges);
    $display("ROOT GATE bunch_clk %0d select_clk %0d", bunch_edges, select_edges);
  end

endmodule
