// The equivalence checker compares the kit's pad cells as boxes, so a held
// scan_en would stop at its pad. These models pass the signals through.
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
