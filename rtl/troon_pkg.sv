package troon_pkg;

  // datapath sizes
  localparam int CHANNELS = 32;
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int SAMPLE_BITS = 10;
  localparam int TIME_BITS = 23;
  localparam int FINE_BITS = 6;
  localparam int WORD_BITS = 64;

  // sample counters count frames, 8 samples each, so their bits 2:0 are not stored
  localparam int COUNT_BITS = 29;

  // hit closes this many periods after its coarse time
  localparam int WINDOW = 16;

  // hit word fields
  localparam int TAG_MSB = 63;
  localparam int TAG_LSB = 58;
  localparam int COARSE_MSB = 57;
  localparam int COARSE_LSB = 35;
  localparam int FINE_MSB = 34;
  localparam int FINE_LSB = 29;
  localparam int AMPLITUDE_MSB = 28;
  localparam int AMPLITUDE_LSB = 19;
  localparam int CHARGE_MSB = 18;
  localparam int CHARGE_LSB = 3;
  localparam int FLAG_FALLBACK = 2;
  localparam int FLAG_PILEUP = 1;
  localparam int FLAG_LOSS = 0;

  // word tags
  localparam logic [5:0] TAG_REPLY = 6'h20;

  // downlink
  localparam logic [7:0] START_CODE = 8'hA5;
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_BASELINE = 8'h02;
  localparam logic [7:0] REG_CFD = 8'h03;
  localparam logic [7:0] REG_FREEZE = 8'h04;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h05;
  localparam logic [7:0] REG_BIST_STATUS = 8'h06;
  localparam logic [7:0] REG_BIST_FAIL = 8'h07;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h08;
  localparam logic [7:0] REG_TIMEOUTS = 8'h09;
  localparam logic [7:0] REG_LOST_BASE = 8'h10;
  localparam logic [7:0] REG_COUNTER_BASE = 8'h20;
  localparam logic [7:0] REG_CHANNEL_BASE = 8'h40;
  localparam logic [15:0] CHIP_ID = 16'h7C01;

  // CRC-16, polynomial 0x1021, one byte MSB first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      if (next[15] ^ data[i]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

endpackage
