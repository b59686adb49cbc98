`timescale 1ns/1ps

module x_check_tb;

  localparam real CORE_PERIOD = 7.407;
  localparam real ADC_PERIOD = 10.0;
  localparam real DL_PERIOD = 25.0;
  localparam int RESET_CYCLES = 20;
  localparam real RUN_NS = 5000.0;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        dl_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] adc_data = '0;
  logic [3:0]  adc_frame = '0;
  logic [1:0]  dl_data = '0;
  wire         up_clk;
  wire         up_frame;
  wire  [7:0]  up_data;
  wire  [3:0]  scan_out;
  wire  [13:0] observed = {up_clk, up_frame, up_data, scan_out};

  bit          checking = 1'b0;
  int          samples = 0;
  int          unknown = 0;
  int          up_clk_edges = 0;
  int          frame_bits = 0;
  int          bit_time = 0;
  logic [9:0]  sample = 10'd100;

  troon_roc dut (
    .core_clk (core_clk),
    .adc_clk  (adc_clk),
    .dl_clk   (dl_clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .adc_data (adc_data),
    .adc_frame(adc_frame),
    .dl_data  (dl_data),
    .scan_in  (4'h0),
    .up_clk   (up_clk),
    .up_frame (up_frame),
    .up_data  (up_data),
    .scan_out (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  always #(DL_PERIOD / 2) dl_clk = ~dl_clk;

  // adc frames with a flat 10-bit sample on every channel
  always @(negedge adc_clk) begin
    if (rst_n) begin
      adc_frame <= {4{bit_time < 10}};
      adc_data <= {16{sample[9 - bit_time % 10]}};
      bit_time <= bit_time == 19 ? 0 : bit_time + 1;
    end
  end

  // downlink read of ID, so that a reply word crosses the uplink
  function automatic logic [15:0] crc16(logic [15:0] crc, logic [7:0] data);
    for (int i = 7; i >= 0; i--) begin
      crc = (crc[15] ^ data[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  task automatic send_packet(logic [7:0] command, logic [7:0] address, logic [15:0] data);
    logic [15:0] crc;
    logic [55:0] packet;
    crc = crc16(16'hFFFF, command);
    crc = crc16(crc, address);
    crc = crc16(crc, data[15:8]);
    crc = crc16(crc, data[7:0]);
    packet = {8'hA5, command, address, data, crc};
    for (int i = 0; i < 8; i++) begin
      @(negedge dl_clk);
      dl_data <= 2'b00;
    end
    for (int i = 55; i > 0; i -= 2) begin
      @(negedge dl_clk);
      dl_data <= {packet[i], packet[i - 1]};
    end
    @(negedge dl_clk);
    dl_data <= 2'b00;
  endtask

  // every edge of core_clk is a sample
  always @(core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(observed)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("X at %0.3f ns: up_clk %b up_frame %b up_data %b scan_out %b", $realtime, up_clk, up_frame,
            up_data, scan_out);
        end
      end
    end
  end

  always @(posedge up_clk) begin
    if (checking && rst_n) begin
      up_clk_edges++;
      frame_bits += up_frame === 1'b1;
    end
  end

  initial begin
    // sampling starts two core cycles into reset, once it has acted
    #(2 * CORE_PERIOD);
    checking = 1'b1;
    #((RESET_CYCLES - 2) * CORE_PERIOD + 1.0);
    rst_n = 1'b1;

    fork
      begin
        #500;
        send_packet(8'h02, 8'h00, 16'h0000);
      end
    join_none
    #(RUN_NS);

    if (unknown > 0) begin
      $display("x-check FAIL  %0d of %0d samples with X or Z on a control output", unknown, samples);
    end
    if (up_clk_edges <= 100) begin
      $display("x-check FAIL  up_clk rose %0d times in %0.0f ns", up_clk_edges, RUN_NS);
    end
    if (frame_bits == 0) begin
      $display("x-check FAIL  no reply word on the uplink");
    end
    if (unknown > 0 || up_clk_edges <= 100 || frame_bits == 0) begin
      $fatal(1);
    end
    $display("x-check PASS  %0d samples, %0d rising edges of up_clk and %0d with up_frame in %0.0f ns after reset",
      samples, up_clk_edges, frame_bits, RUN_NS);
    $finish;
  end

endmodule

module bondpad_70x70 (
  inout wire pad
);
endmodule
