module troon_adc_port
  import troon_pkg::*;
(
  input  logic                  adc_clk,
  input  logic                  adc_rst_n,
  input  logic                  adc_tb_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            lane_data,
  input  logic                  frame,
  input  logic [22:0]           period,
  input  logic                  period_last,
  input  logic                  core_clk,
  input  logic                  dp_rst_n,
  output logic                  entry_valid,
  output logic                  entry_frame,
  output logic [22:0]           entry_time,
  output logic [79:0]           entry_samples,
  input  logic                  entry_take,
  output logic                  port_in_reset,
  input  logic                  core_rst_n,
  output logic [COUNT_BITS-1:0] dropped_count
);

  logic         push;
  logic [103:0] push_entry;
  logic         frame_lost;
  logic         fifo_full;
  logic         fifo_ready;
  logic [103:0] head;
  logic         empty;
  logic         read_ready;

  logic                  lost_clk;
  logic [COUNT_BITS-1:0] lost_binary;
  logic [COUNT_BITS-1:0] lost_binary_next;
  logic [COUNT_BITS-1:0] lost_gray;
  logic [COUNT_BITS-1:0] lost_gray_synced;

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
    .push_entry (push_entry),
    .frame_lost (frame_lost)
  );

  troon_async_fifo #(
    .WIDTH     (104),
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
  assign entry_frame = head[103];
  assign entry_time = head[102:80];
  assign entry_samples = head[79:0];
  assign port_in_reset = ~read_ready;

  // Lost frames are counted in the ADC domain and the count crosses in Gray code, so
  // that every loss is counted however long the core falls behind. The count is
  // reset by rst_n only, as is the time base.
  // prefix XOR in five levels, not a chain of 29
  function automatic logic [COUNT_BITS-1:0] gray_to_binary(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] binary;
    binary = gray;
    for (int shift = 1; shift < COUNT_BITS; shift = 2 * shift) begin
      binary = binary ^ (binary >> shift);
    end
    return binary;
  endfunction

  assign lost_binary = gray_to_binary(lost_gray);
  assign lost_binary_next = lost_binary + 1'b1;

  troon_clock_gate u_lost_gate (
    .clk        (adc_clk),
    .enable     (frame_lost),
    .test_enable(scan_en),
    .gated_clk  (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge adc_tb_rst_n) begin
    if (!adc_tb_rst_n) begin
      lost_gray <= '0;
    end else begin
      lost_gray <= lost_binary_next ^ (lost_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < COUNT_BITS; i++) begin : gen_lost_sync
    troon_sync u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (lost_gray[i]),
      .q    (lost_gray_synced[i])
    );
  end

  // The conversion keeps one net per prefix level. Synthesis otherwise folded
  // it into a chain of 28 gates (6.5 ns at the slow corner), the worst path of
  // the fifth layout's global route.
  localparam int LEVELS = $clog2(COUNT_BITS);

  (* keep *) logic [LEVELS:0][COUNT_BITS-1:0] prefix;

  assign prefix[0] = lost_gray_synced;
  for (genvar level = 0; level < LEVELS; level++) begin : gen_prefix
    assign prefix[level+1] = prefix[level] ^ (prefix[level] >> (1 << level));
  end
  assign dropped_count = prefix[LEVELS];

endmodule
