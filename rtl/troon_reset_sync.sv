module troon_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic hold_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic raw_n;

  // soft hold joins ahead of the synchronizer
  assign raw_n = rst_n & hold_n;

  always_ff @(posedge clk or negedge raw_n) begin
    if (!raw_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // in test mode the pad reset drives the domain directly, so scan data never clears a chain
  troon_clock_mux u_bypass (
    .a0 (stage2),
    .a1 (rst_n),
    .sel(test_mode),
    .y  (rst_n_out)
  );

endmodule
