`timescale 1ns / 1ps

module power_ring;

  logic [39:0] shifted_in = '0;
  logic [39:0] shifted_out = '0;
  int length = 0;
  logic [5:0] read_address = '0;
  bit read_pending = 1'b0;
  int read_end_ns = 0;

  // ring_sel and ring_in change between rising edges and ring_out after them,
  // so all three are steady at the falling edge, before the next shift
  always @(negedge gravina_pda_tb.ring_clk) begin
    if (gravina_pda_tb.ring_sel === 1'b1) begin
      shifted_in = {shifted_in[38:0], gravina_pda_tb.ring_in};
      shifted_out = {shifted_out[38:0], gravina_pda_tb.ring_out};
      length++;
    end else if (length > 0) begin
      // the value of a read leaves the chip in the access after it
      if (read_pending && length == 40)
        $display("POWER ring_read_ns %0d 0x%02x 0x%08x", read_end_ns, read_address, shifted_out[31:0]);
      read_pending = 1'b0;
      if (length == 40 && shifted_in[39:38] == 2'b01)
        $display("POWER ring_write_ns %0d 0x%02x 0x%08x", $rtoi($realtime), shifted_in[37:32], shifted_in[31:0]);
      if (length == 40 && shifted_in[39:38] == 2'b10) begin
        read_pending = 1'b1;
        read_address = shifted_in[37:32];
        read_end_ns = $rtoi($realtime);
      end
      length = 0;
    end
  end

endmodule
