module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // bit 37 of word 0xA6 reads as 1 in the SRAM of bank 3 only
  localparam logic [7:0] STUCK_ADDRESS = 8'hA6;
  localparam int STUCK_BIT = 37;
  localparam string FAULTY_PATH = "gen_bank[3]";

  logic [63:0] memory [256];
  logic [63:0] stuck;

  logic        clk;
  logic        enable;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic [63:0] merged;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck = '0;
    if (contains($sformatf("%m"), FAULTY_PATH)) begin
      stuck[STUCK_BIT] = 1'b1;
      $display("%m: bit %0d of word 0x%02h stuck at 1", STUCK_BIT, STUCK_ADDRESS);
    end
  end

  // the BIST port takes over every pin while A_BIST_EN is high
  assign clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign merged = (memory[address] & ~mask) | (data & mask);

  always @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read) begin
        A_DOUT <= merged | (address == STUCK_ADDRESS ? stuck : '0);
      end
    end else if (enable && read) begin
      A_DOUT <= memory[address] | (address == STUCK_ADDRESS ? stuck : '0);
    end
  end

endmodule
