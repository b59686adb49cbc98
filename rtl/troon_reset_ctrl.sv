module troon_reset_ctrl (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic dl_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic adc_hold,
  input  logic datapath_hold,
  input  logic bist_running,
  output logic adc_clk_int,
  output logic dl_clk_int,
  output logic core_rst_n,
  output logic dp_rst_n,
  output logic adc_rst_n,
  output logic adc_tb_rst_n,
  output logic dl_rst_n
);

  logic adc_hold_n;
  logic datapath_hold_n;

  // test-mode clocks
  troon_clock_mux u_adc_clock_mux (
    .a0 (adc_clk),
    .a1 (core_clk),
    .sel(test_mode),
    .y  (adc_clk_int)
  );

  troon_clock_mux u_dl_clock_mux (
    .a0 (dl_clk),
    .a1 (core_clk),
    .sel(test_mode),
    .y  (dl_clk_int)
  );

  // the soft holds come from scan flops and are forced off in test mode to keep them
  // from clearing the synchronizer flops during shift
  assign adc_hold_n = ~adc_hold | test_mode;
  assign datapath_hold_n = ~(datapath_hold | bist_running) | test_mode;

  // core domain
  troon_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .hold_n   (1'b1),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  troon_reset_sync u_datapath_reset (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .hold_n   (datapath_hold_n),
    .test_mode(test_mode),
    .rst_n_out(dp_rst_n)
  );

  // adc domain
  troon_reset_sync u_adc_reset (
    .clk      (adc_clk_int),
    .rst_n    (rst_n),
    .hold_n   (adc_hold_n),
    .test_mode(test_mode),
    .rst_n_out(adc_rst_n)
  );

  troon_reset_sync u_time_base_reset (
    .clk      (adc_clk_int),
    .rst_n    (rst_n),
    .hold_n   (1'b1),
    .test_mode(test_mode),
    .rst_n_out(adc_tb_rst_n)
  );

  // downlink domain
  troon_reset_sync u_dl_reset (
    .clk      (dl_clk_int),
    .rst_n    (rst_n),
    .hold_n   (1'b1),
    .test_mode(test_mode),
    .rst_n_out(dl_rst_n)
  );

endmodule
