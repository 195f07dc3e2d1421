`timescale 1ns / 1ps

module power_window;

  string path;
  real from_ns;
  real to_ns;

  // without +power_vcd the run dumps nothing
  initial if ($value$plusargs("power_vcd=%s", path)) begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
        || to_ns <= from_ns) begin
      $display("POWER FAIL: no dump window");
      $finish;
    end

    #(from_ns);
    $dumpfile(path);
    $dumpvars(0, gravina_pda_tb.dut);
    $display("POWER dump_from_ns %0d", $rtoi($realtime));

    // $dumpoff writes every signal as unknown, so the reader cuts the file there
    #(to_ns - from_ns);
    $dumpoff;
    $display("POWER dump_to_ns %0d", $rtoi($realtime));
  end

endmodule
