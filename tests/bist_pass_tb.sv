`timescale 1ns/1ps

module bist_pass_tb;

  localparam real CORE_PERIOD = 7.407;
  localparam real ADC_PERIOD = 10.0;
  localparam real DL_PERIOD = 25.0;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] BIST_CONTROL = 8'h05;
  localparam logic [7:0] BIST_STATUS = 8'h06;
  localparam logic [7:0] BIST_FAIL = 8'h07;

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       dl_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [1:0] dl_data = 2'b00;
  wire        up_clk;
  wire        up_frame;
  wire  [7:0] up_data;
  wire  [3:0] scan_out;

  int errors = 0;

  troon_roc dut (
    .core_clk (core_clk),
    .adc_clk  (adc_clk),
    .dl_clk   (dl_clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .adc_data (16'h0000),
    .adc_frame(4'h0),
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

  task automatic error(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  function automatic logic [15:0] crc16(logic [15:0] crc, logic [7:0] data);
    for (int i = 7; i >= 0; i--) begin
      crc = (crc[15] ^ data[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // uplink receiver
  typedef enum {IDLE, START, WORD} receive_state_t;

  receive_state_t state = IDLE;
  logic [63:0]    word;
  int             word_bytes;
  logic [15:0]    group_crc = 16'hFFFF;
  logic [7:0]     first_byte;
  logic [63:0]    replies [$];

  always @(posedge up_clk) begin
    if (rst_n) begin
      case (state)
        IDLE: begin
          if (up_frame) begin
            first_byte = up_data;
            state = START;
          end
        end
        START: begin
          if (up_frame) begin
            if ({first_byte, up_data} != group_crc) begin
              error($sformatf("uplink CRC 0x%04h, expected 0x%04h", {first_byte, up_data}, group_crc));
            end
            group_crc = 16'hFFFF;
            state = IDLE;
          end else begin
            word = {48'd0, first_byte, up_data};
            word_bytes = 2;
            group_crc = crc16(crc16(group_crc, first_byte), up_data);
            state = WORD;
          end
        end
        WORD: begin
          if (up_frame) begin
            error("up_frame high inside a word");
          end
          word = {word[55:0], up_data};
          word_bytes++;
          group_crc = crc16(group_crc, up_data);
          if (word_bytes == 8) begin
            if (word[63:58] == 6'h20) begin
              replies.push_back(word);
            end else begin
              error($sformatf("unexpected uplink word 0x%016h", word));
            end
            state = IDLE;
          end
        end
      endcase
    end
  end

  // downlink packets, one symbol per rising edge of dl_clk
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

  task automatic access(logic [7:0] command, logic [7:0] address, logic [15:0] data, output logic [15:0] result);
    logic [63:0] reply;
    logic [1:0]  status;
    replies.delete();
    send_packet(command, address, data);
    for (int waited = 0; waited < 20000 && replies.size() == 0; waited += 100) begin
      #100;
    end
    result = 16'h0000;
    if (replies.size() == 0) begin
      error($sformatf("no reply to command 0x%02h at 0x%02h", command, address));
      return;
    end
    reply = replies.pop_front();
    status = command == WRITE ? 2'd0 : 2'd1;
    if (reply[57:56] != status || reply[55:48] != command || reply[47:40] != address) begin
      error($sformatf("reply 0x%016h to command 0x%02h at 0x%02h", reply, command, address));
    end
    result = reply[39:24];
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] result;
    access(WRITE, address, data, result);
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] data);
    access(READ, address, 16'h0000, data);
  endtask

  initial begin
    logic [15:0] status;
    logic [15:0] failure;
    realtime     started;
    int          polls;

    // rst_n falls after time zero so that the asynchronous resets see an edge
    #1;
    rst_n = 1'b0;
    #(20 * CORE_PERIOD);
    rst_n = 1'b1;
    #2000;
    read_register(BIST_STATUS, status);
    if (status != 16'h0000) begin
      error($sformatf("BIST_STATUS 0x%04h after reset", status));
    end

    // one run, polled every 5 us
    write_register(BIST_CONTROL, 16'h0001);
    started = $realtime;
    polls = 0;
    do begin
      #5000;
      read_register(BIST_STATUS, status);
      polls++;
      if (polls == 1 && status[1:0] != 2'b10) begin
        error($sformatf("BIST_STATUS 0x%04h early in the run, expected running and not done", status));
      end
    end while (status[1:0] != 2'b01 && $realtime - started < 400000);
    read_register(BIST_FAIL, failure);

    if (status[1:0] != 2'b01) begin
      error($sformatf("BIST_STATUS 0x%04h after %0d polls, the run did not end", status, polls));
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (!status[8 + bank]) begin
        error($sformatf("bank %0d failed, expected to pass", bank));
      end
    end
    if (failure != 16'h0000) begin
      error($sformatf("BIST_FAIL 0x%04h, expected no failing read", failure));
    end
    $display("BIST_STATUS 0x%04h BIST_FAIL 0x%04h after %0d polls, done within %0.1f us", status, failure, polls,
      ($realtime - started) / 1000.0);

    if (errors > 0) begin
      $display("bist-pass FAIL  %0d errors", errors);
      $fatal(1);
    end
    $display("bist-pass PASS");
    $finish;
  end

  initial begin
    #1ms;
    $display("bist-pass FAIL  watchdog at %0.1f us", $realtime / 1000.0);
    $fatal(1);
  end

endmodule
