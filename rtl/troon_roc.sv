module troon_roc (
  input  wire         core_clk,
  input  wire         adc_clk,
  input  wire         dl_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [15:0] adc_data,
  input  wire  [3:0]  adc_frame,
  input  wire  [1:0]  dl_data,
  input  wire  [3:0]  scan_in,
  output wire         up_clk,
  output wire         up_frame,
  output wire  [7:0]  up_data,
  output wire  [3:0]  scan_out
);

  logic        core_clk_pad;
  logic        adc_clk_pad;
  logic        dl_clk_pad;
  logic        rst_n_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;
  logic [15:0] adc_data_pad;
  logic [3:0]  adc_frame_pad;
  logic [1:0]  dl_data_pad;
  logic [3:0]  scan_in_pad;
  logic        up_clk_core;
  logic        up_frame_core;
  logic [7:0]  up_data_core;
  logic [3:0]  scan_out_core;

  // clock and control inputs
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_pad));
  sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_pad));
  sg13g2_IOPadIn u_pad_dl_clk (.pad(dl_clk), .p2c(dl_clk_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));

  // data inputs
  for (genvar i = 0; i < 16; i++) begin : gen_adc_data
    sg13g2_IOPadIn u_pad (.pad(adc_data[i]), .p2c(adc_data_pad[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_adc_frame
    sg13g2_IOPadIn u_pad (.pad(adc_frame[i]), .p2c(adc_frame_pad[i]));
  end

  for (genvar i = 0; i < 2; i++) begin : gen_dl_data
    sg13g2_IOPadIn u_pad (.pad(dl_data[i]), .p2c(dl_data_pad[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_scan_in
    sg13g2_IOPadIn u_pad (.pad(scan_in[i]), .p2c(scan_in_pad[i]));
  end

  // outputs
  sg13g2_IOPadOut16mA u_pad_up_clk (.pad(up_clk), .c2p(up_clk_core));
  sg13g2_IOPadOut16mA u_pad_up_frame (.pad(up_frame), .c2p(up_frame_core));

  for (genvar i = 0; i < 8; i++) begin : gen_up_data
    sg13g2_IOPadOut16mA u_pad (.pad(up_data[i]), .c2p(up_data_core[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_scan_out
    sg13g2_IOPadOut4mA u_pad (.pad(scan_out[i]), .c2p(scan_out_core[i]));
  end

  // supplies: a core pair on every edge and a second on the north
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  troon_core u_core (
    .core_clk (core_clk_pad),
    .adc_clk  (adc_clk_pad),
    .dl_clk   (dl_clk_pad),
    .rst_n    (rst_n_pad),
    .test_mode(test_mode_pad),
    .scan_en  (scan_en_pad),
    .adc_data (adc_data_pad),
    .adc_frame(adc_frame_pad),
    .dl_data  (dl_data_pad),
    .scan_in  (scan_in_pad),
    .up_clk   (up_clk_core),
    .up_frame (up_frame_core),
    .up_data  (up_data_core),
    .scan_out (scan_out_core)
  );

endmodule
