module troon_regs
  import troon_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       packet_valid,
  input  logic [7:0]                 packet_command,
  input  logic [7:0]                 packet_address,
  input  logic [15:0]                packet_data,
  input  logic                       crc_error,
  input  logic                       timeout,
  output logic                       reply_push,
  output logic [63:0]                reply_word,
  output logic                       adc_hold,
  output logic                       datapath_hold,
  output logic                       adc_live,
  output logic                       datapath_free,
  output logic [31:0]                channel_enable,
  output logic [31:0][9:0]           channel_threshold,
  output logic [3:0]                 baseline_shift,
  output logic [3:0]                 cfd_fraction,
  output logic [1:0]                 cfd_delay,
  output logic [7:0]                 freeze_limit,
  output logic                       bist_start,
  input  logic                       bist_running,
  input  logic                       bist_done,
  input  logic [7:0]                 bist_pass,
  input  logic                       bist_fail_valid,
  input  logic [2:0]                 bist_fail_bank,
  input  logic [7:0]                 bist_fail_address,
  input  logic [7:0][15:0]           lost_count,
  input  logic [3:0]                 accepted_frame,
  input  logic [3:0][COUNT_BITS-1:0] dropped_count
);

  localparam logic [1:0] STATUS_WRITE = 2'd0;
  localparam logic [1:0] STATUS_READ = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam int OTHERS = 10;

  logic                    command_write;
  logic                    command_read;
  logic [OTHERS-1:0]       other_next;
  logic [BANKS-1:0]        lost_next;
  logic [15:0]             counter_next;
  logic [CHANNELS-1:0]     channel_next;
  logic                    address_writable;
  logic                    address_readable;
  logic [1:0]              status_next;

  logic                    request_clk;
  logic                    request_valid;
  logic [1:0]              request_status;
  logic [OTHERS-1:0]       request_other;
  logic [BANKS-1:0]        request_lost;
  logic [15:0]             request_counter;
  logic [CHANNELS-1:0]     request_channel;
  logic [7:0]              request_command;
  logic [7:0]              request_address;
  logic [15:0]             request_data;
  logic                    write_valid;
  logic                    read_valid;
  logic [OTHERS-1:0][15:0] other_data;
  logic [15:0]             read_data;
  logic [15:0]             reply_data_next;
  logic                    reply_clk;
  logic [15:0]             reply_data;

  logic                    control_clk;
  logic                    baseline_clk;
  logic                    cfd_clk;
  logic                    freeze_clk;
  logic                    crc_errors_clk;
  logic                    timeouts_clk;
  logic [15:0]             crc_errors;
  logic [15:0]             timeouts;

  logic [31:0]             channel_load;
  logic [31:0]             channel_clk;

  logic [15:0][15:0]       counter_data;

  // request decode, one select per register
  assign command_write = packet_command == CMD_WRITE;
  assign command_read = packet_command == CMD_READ;

  for (genvar r = 0; r < OTHERS; r++) begin : gen_other_decode
    assign other_next[r] = packet_address == 8'(r);
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_lost_decode
    assign lost_next[b] = packet_address == REG_LOST_BASE + 8'(b);
  end

  for (genvar k = 0; k < 16; k++) begin : gen_counter_decode
    assign counter_next[k] = packet_address == REG_COUNTER_BASE + 8'(k);
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel_decode
    assign channel_next[c] = packet_address == REG_CHANNEL_BASE + 8'(c);
  end

  // from address ranges, which is shallower than a reduction of the selects
  assign address_readable = packet_address[7:3] == REG_LOST_BASE[7:3]
                         || packet_address[7:4] == REG_COUNTER_BASE[7:4]
                         || packet_address[7:5] == REG_CHANNEL_BASE[7:5]
                         || packet_address < 8'(OTHERS);
  assign address_writable = packet_address[7:5] == REG_CHANNEL_BASE[7:5]
                         || (packet_address >= REG_CONTROL && packet_address <= REG_BIST_CONTROL);

  always_comb begin
    status_next = STATUS_ERROR;
    if (command_write && address_writable) begin
      status_next = STATUS_WRITE;
    end else if (command_read && address_readable) begin
      status_next = STATUS_READ;
    end
  end

  // A packet is registered with its status and its decode, and is written, read and
  // answered in the next cycle, because decode and read multiplexer together do not fit
  // one core cycle. A read keeps no data, so that a read of an unmapped address answers 0.
  troon_clock_gate u_request_gate (
    .clk        (core_clk),
    .enable     (packet_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_status <= 2'd0;
      request_other <= '0;
      request_lost <= '0;
      request_counter <= '0;
      request_channel <= '0;
      request_command <= 8'd0;
      request_address <= 8'd0;
      request_data <= 16'd0;
    end else begin
      request_status <= status_next;
      request_other <= other_next;
      request_lost <= lost_next;
      request_counter <= counter_next;
      request_channel <= channel_next;
      request_command <= packet_command;
      request_address <= packet_address;
      request_data <= command_read ? 16'd0 : packet_data;
    end
  end

  assign write_valid = request_valid && request_status == STATUS_WRITE;
  assign read_valid = request_valid && request_status == STATUS_READ;

  // read multiplexer
  assign other_data[REG_ID] = CHIP_ID;
  assign other_data[REG_CONTROL] = {14'd0, datapath_hold, adc_hold};
  assign other_data[REG_BASELINE] = {12'd0, baseline_shift};
  assign other_data[REG_CFD] = {10'd0, cfd_delay, cfd_fraction};
  assign other_data[REG_FREEZE] = {8'd0, freeze_limit};
  assign other_data[REG_BIST_CONTROL] = 16'h0000;
  assign other_data[REG_BIST_STATUS] = {bist_pass, 6'd0, bist_running, bist_done};
  assign other_data[REG_BIST_FAIL] = {bist_fail_valid, 4'd0, bist_fail_bank, bist_fail_address};
  assign other_data[REG_CRC_ERRORS] = crc_errors;
  assign other_data[REG_TIMEOUTS] = timeouts;

  always_comb begin
    read_data = 16'h0000;
    for (int r = 0; r < OTHERS; r++) begin
      read_data |= {16{request_other[r]}} & other_data[r];
    end
    for (int b = 0; b < BANKS; b++) begin
      read_data |= {16{request_lost[b]}} & lost_count[b];
    end
    for (int k = 0; k < 16; k++) begin
      read_data |= {16{request_counter[k]}} & counter_data[k];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_data |= {16{request_channel[c]}} & {channel_enable[c], 5'd0, channel_threshold[c]};
    end
  end

  // reply
  assign reply_data_next = request_status == STATUS_READ ? read_data : request_data;

  troon_clock_gate u_reply_gate (
    .clk        (core_clk),
    .enable     (request_valid),
    .test_enable(scan_en),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reply_data <= 16'd0;
    end else begin
      reply_data <= reply_data_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      reply_push <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      request_valid <= packet_valid;
      reply_push <= request_valid;
      bist_start <= write_valid && request_other[REG_BIST_CONTROL] && request_data[0];
    end
  end

  // The reply takes status, command and address from the request registers, which hold
  // until the next packet. Packets are at least 28 symbols apart.
  assign reply_word = {TAG_REPLY, request_status, request_command, request_address, reply_data, 24'd0};

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(packet_valid && (request_valid || reply_push))) else $error("packet inside the reply of the one before");
    end
  end

  // control and processing settings
  troon_clock_gate u_control_gate (
    .clk        (core_clk),
    .enable     (write_valid && request_other[REG_CONTROL]),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // The hold bits clear the port FIFOs, the lanes, the banks and the merge through the
  // asynchronous set of a synchronizer, part way through the next core cycle. The uplink, the
  // sample counters and, during an ADC hold, the lanes take their outputs only behind these
  // copies, which change at the same edge on timed paths and share no gate with the reset logic.
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_hold <= 1'b0;
      datapath_hold <= 1'b0;
      adc_live <= 1'b1;
      datapath_free <= 1'b1;
    end else begin
      adc_hold <= request_data[0];
      datapath_hold <= request_data[1];
      adc_live <= ~request_data[0];
      datapath_free <= ~request_data[1];
    end
  end

  troon_clock_gate u_baseline_gate (
    .clk        (core_clk),
    .enable     (write_valid && request_other[REG_BASELINE]),
    .test_enable(scan_en),
    .gated_clk  (baseline_clk)
  );

  always_ff @(posedge baseline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      baseline_shift <= 4'd4;
    end else begin
      baseline_shift <= request_data[3:0];
    end
  end

  troon_clock_gate u_cfd_gate (
    .clk        (core_clk),
    .enable     (write_valid && request_other[REG_CFD]),
    .test_enable(scan_en),
    .gated_clk  (cfd_clk)
  );

  always_ff @(posedge cfd_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfd_fraction <= 4'h8;
      cfd_delay <= 2'd1;
    end else begin
      cfd_fraction <= request_data[3:0];
      cfd_delay <= request_data[5:4];
    end
  end

  troon_clock_gate u_freeze_gate (
    .clk        (core_clk),
    .enable     (write_valid && request_other[REG_FREEZE]),
    .test_enable(scan_en),
    .gated_clk  (freeze_clk)
  );

  always_ff @(posedge freeze_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freeze_limit <= 8'd32;
    end else begin
      freeze_limit <= request_data[7:0];
    end
  end

  // channel settings
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic       enable;
    logic [9:0] threshold;

    assign channel_load[c] = write_valid && request_channel[c];

    troon_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (channel_load[c]),
      .test_enable(scan_en),
      .gated_clk  (channel_clk[c])
    );

    always_ff @(posedge channel_clk[c] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable <= 1'b1;
        threshold <= 10'd40;
      end else begin
        enable <= request_data[15];
        threshold <= request_data[9:0];
      end
    end

    assign channel_enable[c] = enable;
    assign channel_threshold[c] = threshold;
  end

  // downlink error counters
  troon_clock_gate u_crc_errors_gate (
    .clk        (core_clk),
    .enable     (crc_error && crc_errors != 16'hFFFF),
    .test_enable(scan_en),
    .gated_clk  (crc_errors_clk)
  );

  always_ff @(posedge crc_errors_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_errors <= 16'd0;
    end else begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  troon_clock_gate u_timeouts_gate (
    .clk        (core_clk),
    .enable     (timeout && timeouts != 16'hFFFF),
    .test_enable(scan_en),
    .gated_clk  (timeouts_clk)
  );

  always_ff @(posedge timeouts_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timeouts <= 16'd0;
    end else begin
      timeouts <= timeouts + 16'd1;
    end
  end

  // sample counters and their snapshot
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic                  accepted_clk;
    logic                  snapshot_load;
    logic                  snapshot_clk;
    logic [COUNT_BITS-1:0] accepted_count;
    logic [15:0]           accepted_high;
    logic [COUNT_BITS-1:0] dropped_snapshot;

    troon_clock_gate u_accepted_gate (
      .clk        (core_clk),
      .enable     (accepted_frame[p]),
      .test_enable(scan_en),
      .gated_clk  (accepted_clk)
    );

    always_ff @(posedge accepted_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        accepted_count <= '0;
      end else begin
        accepted_count <= accepted_count + 1'b1;
      end
    end

    assign snapshot_load = read_valid && request_counter[4 * p];

    troon_clock_gate u_snapshot_gate (
      .clk        (core_clk),
      .enable     (snapshot_load),
      .test_enable(scan_en),
      .gated_clk  (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        accepted_high <= 16'd0;
        dropped_snapshot <= '0;
      end else begin
        accepted_high <= accepted_count[28:13];
        dropped_snapshot <= dropped_count[p];
      end
    end

    assign counter_data[4 * p] = {accepted_count[12:0], 3'd0};
    assign counter_data[4 * p + 1] = accepted_high;
    assign counter_data[4 * p + 2] = {dropped_snapshot[12:0], 3'd0};
    assign counter_data[4 * p + 3] = dropped_snapshot[28:13];
  end

endmodule
