/* The equivalence checker compares the kit's pad cells as boxes, so a held
   scan_en would stop at its pad. These cells give the pads' logic alone. */
library (pad_logic) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  cell (sg13g2_IOPadIn) {
    area : 1;
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (sg13g2_IOPadOut4mA) {
    area : 1;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
  cell (sg13g2_IOPadOut16mA) {
    area : 1;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
  cell (sg13g2_IOPadOut30mA) {
    area : 1;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
  cell (sg13g2_IOPadVdd) { area : 1; }
  cell (sg13g2_IOPadVss) { area : 1; }
  cell (sg13g2_IOPadIOVdd) { area : 1; }
  cell (sg13g2_IOPadIOVss) { area : 1; }
}
