module troon_downlink
  import troon_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic [1:0]  symbol,
  output logic        packet_valid,
  output logic [7:0]  packet_command,
  output logic [7:0]  packet_address,
  output logic [15:0] packet_data,
  output logic        crc_error,
  output logic        timeout
);

  localparam logic [1:0] IDLE_SYMBOL = 2'b00;
  localparam int PAYLOAD_SYMBOLS = 16;
  localparam int PACKET_SYMBOLS = 24;

  logic        receiving;
  logic [2:0]  idle_count;
  logic [1:0]  start_count;
  logic [4:0]  position;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [5:0]  silent_cycles;
  logic [1:0]  start_symbol;
  logic        gap_done;
  logic        start_match;
  logic        start_done;
  logic        packet_last;
  logic        silent_limit;
  logic        payload_load;
  logic        payload_clk;
  logic [31:0] payload;

  // two bits of CRC-16, MSB first
  function automatic logic [15:0] crc16_symbol(input logic [15:0] value, input logic [1:0] bits);
    logic [15:0] next;
    next = value;
    for (int i = 1; i >= 0; i--) begin
      if (next[15] ^ bits[i]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

  // start code hunt
  assign start_symbol = START_CODE[7 - 2 * start_count -: 2];
  assign gap_done = idle_count == 3'd4;
  assign start_match = symbol == start_symbol && (start_count != 2'd0 || gap_done);
  assign start_done = start_match && start_count == 2'd3;

  // packet body
  assign crc_next = crc16_symbol(crc, symbol);
  assign packet_last = position == 5'(PACKET_SYMBOLS - 1);
  assign silent_limit = silent_cycles == 6'd63;

  // idle count starts full because the first symbols after reset may carry a start code
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      receiving <= 1'b0;
      idle_count <= 3'd4;
      start_count <= 2'd0;
      position <= 5'd0;
      crc <= 16'hFFFF;
      silent_cycles <= 6'd0;
      packet_valid <= 1'b0;
      crc_error <= 1'b0;
      timeout <= 1'b0;
    end else begin
      packet_valid <= 1'b0;
      crc_error <= 1'b0;
      timeout <= 1'b0;

      if (receiving) begin
        if (symbol_valid) begin
          silent_cycles <= 6'd0;
          position <= position + 5'd1;
          crc <= crc_next;
          if (packet_last) begin
            receiving <= 1'b0;
            idle_count <= 3'd0;
            packet_valid <= crc_next == 16'h0000;
            crc_error <= crc_next != 16'h0000;
          end
        end else if (silent_limit) begin
          receiving <= 1'b0;
          idle_count <= 3'd0;
          timeout <= 1'b1;
        end else begin
          silent_cycles <= silent_cycles + 6'd1;
        end
      end else if (symbol_valid) begin
        if (start_done) begin
          receiving <= 1'b1;
          start_count <= 2'd0;
          position <= 5'd0;
          crc <= 16'hFFFF;
          silent_cycles <= 6'd0;
        end else if (start_match) begin
          start_count <= start_count + 2'd1;
        end else begin
          start_count <= 2'd0;
          if (symbol != IDLE_SYMBOL) begin
            idle_count <= 3'd0;
          end else if (start_count != 2'd0) begin
            idle_count <= 3'd1;
          end else if (!gap_done) begin
            idle_count <= idle_count + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!receiving || position < 5'(PACKET_SYMBOLS)) else $error("downlink packet of %0d symbols", position);
    end
  end

  // command, address and data
  assign payload_load = receiving && symbol_valid && position < 5'(PAYLOAD_SYMBOLS);

  troon_clock_gate u_payload_gate (
    .clk        (core_clk),
    .enable     (payload_load),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      payload <= 32'd0;
    end else begin
      payload <= {payload[29:0], symbol};
    end
  end

  assign packet_command = payload[31:24];
  assign packet_address = payload[23:16];
  assign packet_data = payload[15:0];

endmodule
