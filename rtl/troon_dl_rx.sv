module troon_dl_rx (
  input  logic       dl_clk,
  input  logic       dl_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] dl_data,
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       symbol_valid,
  output logic [1:0] symbol
);

  logic       fifo_empty;
  logic       unused_full;
  logic       unused_wr_ready;
  logic       unused_rd_ready;

  // Each symbol is written at the edge that samples it, so a stopped dl_clk never
  // holds back the end of a packet. The core reset is asserted only with dl_rst_n,
  // so the write side opens two edges after dl_rst_n and takes the symbol of the
  // fourth edge after reset first. The parser takes every symbol in the cycle it
  // appears, and the read side pops whenever the FIFO holds one.
  troon_async_fifo #(
    .WIDTH          (2),
    .DEPTH_LOG2     (3),
    .WRITE_HOLD_SYNC(1'b0)
  ) u_fifo (
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .wr_clk   (dl_clk),
    .wr_rst_n (dl_rst_n),
    .wr_en    (1'b1),
    .wr_data  (dl_data),
    .wr_full  (unused_full),
    .wr_ready (unused_wr_ready),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (symbol_valid),
    .rd_data  (symbol),
    .rd_empty (fifo_empty),
    .rd_ready (unused_rd_ready)
  );

  assign symbol_valid = ~fifo_empty;

endmodule
