module gravina_pda (
  input  logic core_clk,
  input  logic bunch_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic [3:0] lane0_data,
  input  logic [3:0] lane1_data,
  input  logic [3:0] lane2_data,
  input  logic [3:0] lane3_data,
  input  logic trigger,
  output logic [11:0] out_data,
  output logic out_clk,
  input  logic ring_in,
  input  logic ring_sel,
  output logic ring_out,
  output logic status,
  input  logic [2:0] chip_id,
  input  logic test_mode,
  input  logic scan_en
);

  logic pad_core_clk;
  logic pad_bunch_clk;
  logic pad_ring_clk;
  logic pad_rst_n;
  logic [3:0] pad_lane0_data;
  logic [3:0] pad_lane1_data;
  logic [3:0] pad_lane2_data;
  logic [3:0] pad_lane3_data;
  logic pad_trigger;
  logic [11:0] pad_out_data;
  logic pad_out_clk;
  logic pad_ring_in;
  logic pad_ring_sel;
  logic pad_ring_out;
  logic pad_status;
  logic [2:0] pad_chip_id;
  logic pad_test_mode;
  logic pad_scan_en;

  // pad supplies connect by abutment in the pad ring
  // west: lanes
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  sg13g2_IOPadIn u_pad_lane0_data3 (.pad(lane0_data[3]), .p2c(pad_lane0_data[3]));
  sg13g2_IOPadIn u_pad_lane0_data2 (.pad(lane0_data[2]), .p2c(pad_lane0_data[2]));
  sg13g2_IOPadIn u_pad_lane0_data1 (.pad(lane0_data[1]), .p2c(pad_lane0_data[1]));
  sg13g2_IOPadIn u_pad_lane0_data0 (.pad(lane0_data[0]), .p2c(pad_lane0_data[0]));
  sg13g2_IOPadIn u_pad_lane1_data3 (.pad(lane1_data[3]), .p2c(pad_lane1_data[3]));
  sg13g2_IOPadIn u_pad_lane1_data2 (.pad(lane1_data[2]), .p2c(pad_lane1_data[2]));
  sg13g2_IOPadIn u_pad_lane1_data1 (.pad(lane1_data[1]), .p2c(pad_lane1_data[1]));
  sg13g2_IOPadIn u_pad_lane1_data0 (.pad(lane1_data[0]), .p2c(pad_lane1_data[0]));
  sg13g2_IOPadVdd u_pad_vdd_w0 ();
  sg13g2_IOPadVss u_pad_vss_w0 ();
  sg13g2_IOPadIn u_pad_lane2_data3 (.pad(lane2_data[3]), .p2c(pad_lane2_data[3]));
  sg13g2_IOPadIn u_pad_lane2_data2 (.pad(lane2_data[2]), .p2c(pad_lane2_data[2]));
  sg13g2_IOPadIn u_pad_lane2_data1 (.pad(lane2_data[1]), .p2c(pad_lane2_data[1]));
  sg13g2_IOPadIn u_pad_lane2_data0 (.pad(lane2_data[0]), .p2c(pad_lane2_data[0]));
  sg13g2_IOPadIn u_pad_lane3_data3 (.pad(lane3_data[3]), .p2c(pad_lane3_data[3]));
  sg13g2_IOPadIn u_pad_lane3_data2 (.pad(lane3_data[2]), .p2c(pad_lane3_data[2]));
  sg13g2_IOPadIn u_pad_lane3_data1 (.pad(lane3_data[1]), .p2c(pad_lane3_data[1]));
  sg13g2_IOPadIn u_pad_lane3_data0 (.pad(lane3_data[0]), .p2c(pad_lane3_data[0]));
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  // east: output link, out_clk in the middle of the data pads
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  sg13g2_IOPadVdd u_pad_vdd_e0 ();
  sg13g2_IOPadOut30mA u_pad_out_data11 (.pad(out_data[11]), .c2p(pad_out_data[11]));
  sg13g2_IOPadOut30mA u_pad_out_data10 (.pad(out_data[10]), .c2p(pad_out_data[10]));
  sg13g2_IOPadOut30mA u_pad_out_data9 (.pad(out_data[9]), .c2p(pad_out_data[9]));
  sg13g2_IOPadOut30mA u_pad_out_data8 (.pad(out_data[8]), .c2p(pad_out_data[8]));
  sg13g2_IOPadOut30mA u_pad_out_data7 (.pad(out_data[7]), .c2p(pad_out_data[7]));
  sg13g2_IOPadOut30mA u_pad_out_data6 (.pad(out_data[6]), .c2p(pad_out_data[6]));
  sg13g2_IOPadOut30mA u_pad_out_clk (.pad(out_clk), .c2p(pad_out_clk));
  sg13g2_IOPadOut30mA u_pad_out_data5 (.pad(out_data[5]), .c2p(pad_out_data[5]));
  sg13g2_IOPadOut30mA u_pad_out_data4 (.pad(out_data[4]), .c2p(pad_out_data[4]));
  sg13g2_IOPadOut30mA u_pad_out_data3 (.pad(out_data[3]), .c2p(pad_out_data[3]));
  sg13g2_IOPadOut30mA u_pad_out_data2 (.pad(out_data[2]), .c2p(pad_out_data[2]));
  sg13g2_IOPadOut30mA u_pad_out_data1 (.pad(out_data[1]), .c2p(pad_out_data[1]));
  sg13g2_IOPadOut30mA u_pad_out_data0 (.pad(out_data[0]), .c2p(pad_out_data[0]));
  sg13g2_IOPadVss u_pad_vss_e0 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // south: clocks, reset and trigger
  sg13g2_IOPadVdd u_pad_vdd_s0 ();
  sg13g2_IOPadVss u_pad_vss_s0 ();
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(pad_core_clk));
  sg13g2_IOPadIn u_pad_bunch_clk (.pad(bunch_clk), .p2c(pad_bunch_clk));
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(pad_ring_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(pad_rst_n));
  sg13g2_IOPadIn u_pad_trigger (.pad(trigger), .p2c(pad_trigger));
  sg13g2_IOPadVdd u_pad_vdd_s1 ();
  sg13g2_IOPadVss u_pad_vss_s1 ();

  // north: ring, test, identifier and status
  sg13g2_IOPadVdd u_pad_vdd_n0 ();
  sg13g2_IOPadVss u_pad_vss_n0 ();
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(pad_ring_in));
  sg13g2_IOPadIn u_pad_ring_sel (.pad(ring_sel), .p2c(pad_ring_sel));
  sg13g2_IOPadOut4mA u_pad_ring_out (.pad(ring_out), .c2p(pad_ring_out));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(pad_scan_en));
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(pad_test_mode));
  sg13g2_IOPadIn u_pad_chip_id2 (.pad(chip_id[2]), .p2c(pad_chip_id[2]));
  sg13g2_IOPadIn u_pad_chip_id1 (.pad(chip_id[1]), .p2c(pad_chip_id[1]));
  sg13g2_IOPadIn u_pad_chip_id0 (.pad(chip_id[0]), .p2c(pad_chip_id[0]));
  sg13g2_IOPadOut4mA u_pad_status (.pad(status), .c2p(pad_status));
  sg13g2_IOPadVdd u_pad_vdd_n1 ();
  sg13g2_IOPadVss u_pad_vss_n1 ();

  pda_core u_core (
    .core_clk(pad_core_clk),
    .bunch_clk(pad_bunch_clk),
    .ring_clk(pad_ring_clk),
    .rst_n(pad_rst_n),
    .lane0_data(pad_lane0_data),
    .lane1_data(pad_lane1_data),
    .lane2_data(pad_lane2_data),
    .lane3_data(pad_lane3_data),
    .trigger(pad_trigger),
    .out_data(pad_out_data),
    .out_clk(pad_out_clk),
    .ring_in(pad_ring_in),
    .ring_sel(pad_ring_sel),
    .ring_out(pad_ring_out),
    .status(pad_status),
    .chip_id(pad_chip_id),
    .test_mode(pad_test_mode),
    .scan_en(pad_scan_en)
  );

endmodule
