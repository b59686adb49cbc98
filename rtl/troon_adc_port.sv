module troon_adc_port (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  lane_data,
  input  logic        frame,
  input  logic [22:0] period,
  input  logic        period_last,
  input  logic        core_clk,
  input  logic        dp_rst_n,
  output logic        entry_valid,
  output logic        entry_frame,
  output logic [22:0] entry_time,
  output logic [79:0] entry_samples,
  output logic [3:0]  entry_lost,
  input  logic        entry_take,
  output logic        port_in_reset
);

  logic         push;
  logic [107:0] push_entry;
  logic         fifo_full;
  logic         fifo_ready;
  logic [107:0] head;
  logic         empty;
  logic         read_ready;

  troon_adc_rx u_rx (
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .lane_data  (lane_data),
    .frame      (frame),
    .period     (period),
    .period_last(period_last),
    .fifo_ready (fifo_ready),
    .fifo_full  (fifo_full),
    .push       (push),
    .push_entry (push_entry)
  );

  troon_async_fifo #(
    .WIDTH     (108),
    .DEPTH_LOG2(2)
  ) u_fifo (
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .wr_clk   (adc_clk),
    .wr_rst_n (adc_rst_n),
    .wr_en    (push),
    .wr_data  (push_entry),
    .wr_full  (fifo_full),
    .wr_ready (fifo_ready),
    .rd_clk   (core_clk),
    .rd_rst_n (dp_rst_n),
    .rd_en    (entry_take),
    .rd_data  (head),
    .rd_empty (empty),
    .rd_ready (read_ready)
  );

  assign entry_valid = ~empty;
  assign entry_lost = head[107:104];
  assign entry_frame = head[103];
  assign entry_time = head[102:80];
  assign entry_samples = head[79:0];
  assign port_in_reset = ~read_ready;

endmodule
