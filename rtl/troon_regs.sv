module troon_regs
  import troon_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             packet_valid,
  input  logic [7:0]       packet_command,
  input  logic [7:0]       packet_address,
  input  logic [15:0]      packet_data,
  input  logic             crc_error,
  input  logic             timeout,
  output logic             reply_push,
  output logic [63:0]      reply_word,
  output logic             adc_hold,
  output logic             datapath_hold,
  output logic [31:0]      channel_enable,
  output logic [31:0][9:0] channel_threshold,
  output logic [3:0]       baseline_shift,
  output logic [3:0]       cfd_fraction,
  output logic [1:0]       cfd_delay,
  output logic [7:0]       freeze_limit,
  output logic             bist_start,
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic [7:0]       bist_pass,
  input  logic             bist_fail_valid,
  input  logic [2:0]       bist_fail_bank,
  input  logic [7:0]       bist_fail_address,
  input  logic [7:0][15:0] lost_count,
  input  logic [3:0]       accepted_frame,
  input  logic [3:0][3:0]  dropped_frames
);

  localparam logic [1:0] STATUS_WRITE = 2'd0;
  localparam logic [1:0] STATUS_READ = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // sample counters step by 8 and their bits 2:0 are not stored
  localparam int COUNT_BITS = 29;

  logic        command_write;
  logic        command_read;
  logic        write_valid;
  logic        read_valid;
  logic        address_writable;
  logic        address_readable;
  logic [15:0] read_data;
  logic        reply_clk;
  logic [1:0]  reply_status;
  logic [7:0]  reply_command;
  logic [7:0]  reply_address;
  logic [15:0] reply_data;
  logic [1:0]  reply_status_next;
  logic [15:0] reply_data_next;

  logic        control_clk;
  logic        baseline_clk;
  logic        cfd_clk;
  logic        freeze_clk;
  logic        crc_errors_clk;
  logic        timeouts_clk;
  logic [15:0] crc_errors;
  logic [15:0] timeouts;

  logic [31:0] channel_load;
  logic [31:0] channel_clk;

  logic [15:0][15:0] counter_data;

  // request decode
  assign command_write = packet_command == CMD_WRITE;
  assign command_read = packet_command == CMD_READ;
  assign write_valid = packet_valid && command_write && address_writable;
  assign read_valid = packet_valid && command_read;

  always_comb begin
    address_writable = 1'b0;
    address_readable = 1'b1;
    read_data = 16'h0000;
    if (packet_address[7:3] == REG_LOST_BASE[7:3]) begin
      read_data = lost_count[packet_address[2:0]];
    end else if (packet_address[7:4] == REG_COUNTER_BASE[7:4]) begin
      read_data = counter_data[packet_address[3:0]];
    end else if (packet_address[7:5] == REG_CHANNEL_BASE[7:5]) begin
      address_writable = 1'b1;
      read_data = {channel_enable[packet_address[4:0]], 5'd0, channel_threshold[packet_address[4:0]]};
    end else begin
      case (packet_address)
        REG_ID: read_data = CHIP_ID;
        REG_CONTROL: begin
          address_writable = 1'b1;
          read_data = {14'd0, datapath_hold, adc_hold};
        end
        REG_BASELINE: begin
          address_writable = 1'b1;
          read_data = {12'd0, baseline_shift};
        end
        REG_CFD: begin
          address_writable = 1'b1;
          read_data = {10'd0, cfd_delay, cfd_fraction};
        end
        REG_FREEZE: begin
          address_writable = 1'b1;
          read_data = {8'd0, freeze_limit};
        end
        REG_BIST_CONTROL: address_writable = 1'b1;
        REG_BIST_STATUS: read_data = {bist_pass, 6'd0, bist_running, bist_done};
        REG_BIST_FAIL: read_data = {bist_fail_valid, 4'd0, bist_fail_bank, bist_fail_address};
        REG_CRC_ERRORS: read_data = crc_errors;
        REG_TIMEOUTS: read_data = timeouts;
        default: address_readable = 1'b0;
      endcase
    end
  end

  // reply
  always_comb begin
    reply_status_next = STATUS_ERROR;
    reply_data_next = packet_data;
    if (command_write && address_writable) begin
      reply_status_next = STATUS_WRITE;
    end else if (command_read && address_readable) begin
      reply_status_next = STATUS_READ;
      reply_data_next = read_data;
    end else if (command_read) begin
      reply_data_next = 16'h0000;
    end
  end

  troon_clock_gate u_reply_gate (
    .clk        (core_clk),
    .enable     (packet_valid),
    .test_enable(scan_en),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reply_status <= 2'd0;
      reply_command <= 8'd0;
      reply_address <= 8'd0;
      reply_data <= 16'd0;
    end else begin
      reply_status <= reply_status_next;
      reply_command <= packet_command;
      reply_address <= packet_address;
      reply_data <= reply_data_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reply_push <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      reply_push <= packet_valid;
      bist_start <= write_valid && packet_address == REG_BIST_CONTROL && packet_data[0];
    end
  end

  assign reply_word = {TAG_REPLY, reply_status, reply_command, reply_address, reply_data, 24'd0};

  // control and processing settings
  troon_clock_gate u_control_gate (
    .clk        (core_clk),
    .enable     (write_valid && packet_address == REG_CONTROL),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_hold <= 1'b0;
      datapath_hold <= 1'b0;
    end else begin
      adc_hold <= packet_data[0];
      datapath_hold <= packet_data[1];
    end
  end

  troon_clock_gate u_baseline_gate (
    .clk        (core_clk),
    .enable     (write_valid && packet_address == REG_BASELINE),
    .test_enable(scan_en),
    .gated_clk  (baseline_clk)
  );

  always_ff @(posedge baseline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      baseline_shift <= 4'd4;
    end else begin
      baseline_shift <= packet_data[3:0];
    end
  end

  troon_clock_gate u_cfd_gate (
    .clk        (core_clk),
    .enable     (write_valid && packet_address == REG_CFD),
    .test_enable(scan_en),
    .gated_clk  (cfd_clk)
  );

  always_ff @(posedge cfd_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfd_fraction <= 4'h8;
      cfd_delay <= 2'd1;
    end else begin
      cfd_fraction <= packet_data[3:0];
      cfd_delay <= packet_data[5:4];
    end
  end

  troon_clock_gate u_freeze_gate (
    .clk        (core_clk),
    .enable     (write_valid && packet_address == REG_FREEZE),
    .test_enable(scan_en),
    .gated_clk  (freeze_clk)
  );

  always_ff @(posedge freeze_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freeze_limit <= 8'd32;
    end else begin
      freeze_limit <= packet_data[7:0];
    end
  end

  // channel settings
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic       enable;
    logic [9:0] threshold;

    assign channel_load[c] = write_valid && packet_address == REG_CHANNEL_BASE + 8'(c);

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
        enable <= packet_data[15];
        threshold <= packet_data[9:0];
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
    logic                  dropped_clk;
    logic                  snapshot_load;
    logic                  snapshot_clk;
    logic [COUNT_BITS-1:0] accepted_count;
    logic [COUNT_BITS-1:0] dropped_count;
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

    troon_clock_gate u_dropped_gate (
      .clk        (core_clk),
      .enable     (dropped_frames[p] != 4'd0),
      .test_enable(scan_en),
      .gated_clk  (dropped_clk)
    );

    always_ff @(posedge dropped_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        dropped_count <= '0;
      end else begin
        dropped_count <= dropped_count + COUNT_BITS'(dropped_frames[p]);
      end
    end

    assign snapshot_load = read_valid && packet_address == REG_COUNTER_BASE + 8'(4 * p);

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
        dropped_snapshot <= dropped_count;
      end
    end

    assign counter_data[4 * p] = {accepted_count[12:0], 3'd0};
    assign counter_data[4 * p + 1] = accepted_high;
    assign counter_data[4 * p + 2] = {dropped_snapshot[12:0], 3'd0};
    assign counter_data[4 * p + 3] = dropped_snapshot[28:13];
  end

endmodule
