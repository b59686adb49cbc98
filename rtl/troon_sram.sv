module troon_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic memory_enable;
  logic bist_memory_enable;

  // Both ports stay idle in test mode. The BIST port of a bank outside the
  // pair under test stays idle too, because the SRAM's views charge a BIST
  // access whenever A_BIST_MEN is high, whatever A_BIST_EN is.
  assign memory_enable = enable & ~test_mode;
  assign bist_memory_enable = bist_enable & bist_select & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_select),
    .A_BIST_MEN (bist_memory_enable),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (~bist_write),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_write_data),
    .A_BIST_BM  ({64{1'b1}})
  );

endmodule
