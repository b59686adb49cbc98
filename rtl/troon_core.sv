module troon_core
  import troon_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        dl_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] adc_data,
  input  logic [3:0]  adc_frame,
  input  logic [1:0]  dl_data,
  input  logic [3:0]  scan_in,
  output logic        up_clk,
  output logic        up_frame,
  output logic [7:0]  up_data,
  output logic [3:0]  scan_out
);

  // clocks and resets
  logic adc_clk_int;
  logic dl_clk_int;
  logic core_rst_n;
  logic dp_rst_n;
  logic adc_rst_n;
  logic adc_tb_rst_n;
  logic dl_rst_n;
  logic adc_live;
  logic datapath_live;
  logic datapath_free;
  logic bist_idle;

  // time base
  logic [22:0] period;
  logic        period_last;

  // ports to lanes
  logic [3:0]       entry_valid;
  logic [3:0]       entry_frame;
  logic [3:0][22:0] entry_time;
  logic [3:0][79:0] entry_samples;
  logic [3:0]       entry_take;
  logic [3:0]       port_in_reset;
  logic [3:0]       lane_entry_valid;
  logic [3:0]       lane_entry_frame;
  logic [3:0]       lane_port_in_reset;

  // lanes to banks and merge
  logic [7:0]       bank_write;
  logic [7:0][63:0] bank_word;
  logic             release_all;
  logic             release_valid;
  logic [22:0]      release_time;
  logic [3:0]       accepted_frame;
  logic [3:0][COUNT_BITS-1:0] dropped_count;

  // banks to merge
  logic [7:0]       head_valid;
  logic [7:0][63:0] head_word;
  logic [7:0]       bank_blocked;
  logic [7:0]       head_take;
  logic [7:0][15:0] lost_count;

  // merge to uplink
  logic        hit_valid;
  logic [63:0] hit_word;
  logic        hit_take;
  logic        uplink_busy;
  logic        reply_push;
  logic [63:0] reply_word;

  // downlink
  logic        symbol_valid;
  logic [1:0]  symbol;
  logic        packet_valid;
  logic [7:0]  packet_command;
  logic [7:0]  packet_address;
  logic [15:0] packet_data;
  logic        crc_error;
  logic        timeout;

  // configuration
  logic             adc_hold;
  logic             datapath_hold;
  logic [31:0]      channel_enable;
  logic [31:0][9:0] channel_threshold;
  logic [3:0]       baseline_shift;
  logic [3:0]       cfd_fraction;
  logic [1:0]       cfd_delay;
  logic [7:0]       freeze_limit;

  // memory test
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic [7:0]  bist_pass;
  logic        bist_fail_valid;
  logic [2:0]  bist_fail_bank;
  logic [7:0]  bist_fail_address;
  logic [7:0]  bist_select;
  logic [3:0]       bist_enable;
  logic [3:0]       bist_write;
  logic [3:0][7:0]  bist_address;
  logic [3:0][63:0] bist_write_data;
  logic        bist_check;
  logic [63:0] bist_expected;
  logic [7:0]  bist_mismatch;

  troon_reset_ctrl u_reset_ctrl (
    .core_clk     (core_clk),
    .adc_clk      (adc_clk),
    .dl_clk       (dl_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .adc_hold     (adc_hold),
    .datapath_hold(datapath_hold),
    .bist_running (bist_running),
    .adc_clk_int  (adc_clk_int),
    .dl_clk_int   (dl_clk_int),
    .core_rst_n   (core_rst_n),
    .dp_rst_n     (dp_rst_n),
    .adc_rst_n    (adc_rst_n),
    .adc_tb_rst_n (adc_tb_rst_n),
    .dl_rst_n     (dl_rst_n)
  );

  // adc ports
  troon_time_base u_time_base (
    .adc_clk     (adc_clk_int),
    .adc_tb_rst_n(adc_tb_rst_n),
    .period      (period),
    .period_last (period_last)
  );

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    troon_adc_port u_adc_port (
      .adc_clk      (adc_clk_int),
      .adc_rst_n    (adc_rst_n),
      .adc_tb_rst_n (adc_tb_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .lane_data    (adc_data[4*p+3:4*p]),
      .frame        (adc_frame[p]),
      .period       (period),
      .period_last  (period_last),
      .core_clk     (core_clk),
      .dp_rst_n     (dp_rst_n),
      .entry_valid  (entry_valid[p]),
      .entry_frame  (entry_frame[p]),
      .entry_time   (entry_time[p]),
      .entry_samples(entry_samples[p]),
      .entry_take   (entry_take[p]),
      .port_in_reset(port_in_reset[p]),
      .core_rst_n   (core_rst_n),
      .dropped_count(dropped_count[p])
    );
  end

  // pickoff lanes
  assign datapath_live = datapath_free & bist_idle;
  assign lane_entry_valid = entry_valid & {4{adc_live}};
  assign lane_entry_frame = entry_frame & {4{adc_live}};
  assign lane_port_in_reset = port_in_reset | {4{~adc_live}};

  troon_lane_array #(
    .LANES(LANES)
  ) u_lane_array (
    .core_clk         (core_clk),
    .dp_rst_n         (dp_rst_n),
    .scan_en          (scan_en),
    .entry_valid      (lane_entry_valid),
    .entry_frame      (lane_entry_frame),
    .entry_time       (entry_time),
    .entry_samples    (entry_samples),
    .entry_take       (entry_take),
    .port_in_reset    (lane_port_in_reset),
    .channel_enable   (channel_enable),
    .channel_threshold(channel_threshold),
    .baseline_shift   (baseline_shift),
    .cfd_fraction     (cfd_fraction),
    .cfd_delay        (cfd_delay),
    .freeze_limit     (freeze_limit),
    .bank_write       (bank_write),
    .bank_word        (bank_word),
    .release_all      (release_all),
    .release_valid    (release_valid),
    .release_time     (release_time),
    .accepted_frame   (accepted_frame)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    troon_bank #(
      .BANK(b)
    ) u_bank (
      .core_clk       (core_clk),
      .dp_rst_n       (dp_rst_n),
      .core_rst_n     (core_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .write          (bank_write[b]),
      .write_word     (bank_word[b]),
      .head_valid     (head_valid[b]),
      .head_word      (head_word[b]),
      .blocked        (bank_blocked[b]),
      .head_take      (head_take[b]),
      .lost_count     (lost_count[b]),
      .bist_select    (bist_select[b]),
      .bist_enable    (bist_enable[b / 2]),
      .bist_write     (bist_write[b / 2]),
      .bist_address   (bist_address[b / 2]),
      .bist_write_data(bist_write_data[b / 2]),
      .bist_check     (bist_check),
      .bist_expected  (bist_expected),
      .bist_mismatch  (bist_mismatch[b])
    );
  end

  // merge and uplink
  troon_merge u_merge (
    .core_clk     (core_clk),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .bank_blocked (bank_blocked),
    .head_take    (head_take),
    .release_all  (release_all),
    .release_valid(release_valid),
    .release_time (release_time),
    .hit_valid    (hit_valid),
    .hit_word     (hit_word),
    .hit_take     (hit_take),
    .uplink_busy  (uplink_busy)
  );

  troon_uplink u_uplink (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .hit_valid  (hit_valid & datapath_live),
    .hit_word   (hit_word),
    .hit_take   (hit_take),
    .reply_push (reply_push),
    .reply_word (reply_word),
    .uplink_busy(uplink_busy),
    .up_clk     (up_clk),
    .up_frame   (up_frame),
    .up_data    (up_data)
  );

  // downlink and configuration
  troon_dl_rx u_dl_rx (
    .dl_clk      (dl_clk_int),
    .dl_rst_n    (dl_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .dl_data     (dl_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .symbol_valid(symbol_valid),
    .symbol      (symbol)
  );

  troon_downlink u_downlink (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .symbol_valid  (symbol_valid),
    .symbol        (symbol),
    .packet_valid  (packet_valid),
    .packet_command(packet_command),
    .packet_address(packet_address),
    .packet_data   (packet_data),
    .crc_error     (crc_error),
    .timeout       (timeout)
  );

  troon_regs u_regs (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .packet_valid     (packet_valid),
    .packet_command   (packet_command),
    .packet_address   (packet_address),
    .packet_data      (packet_data),
    .crc_error        (crc_error),
    .timeout          (timeout),
    .reply_push       (reply_push),
    .reply_word       (reply_word),
    .adc_hold         (adc_hold),
    .datapath_hold    (datapath_hold),
    .adc_live         (adc_live),
    .datapath_free    (datapath_free),
    .channel_enable   (channel_enable),
    .channel_threshold(channel_threshold),
    .baseline_shift   (baseline_shift),
    .cfd_fraction     (cfd_fraction),
    .cfd_delay        (cfd_delay),
    .freeze_limit     (freeze_limit),
    .bist_start       (bist_start),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail_valid  (bist_fail_valid),
    .bist_fail_bank   (bist_fail_bank),
    .bist_fail_address(bist_fail_address),
    .lost_count       (lost_count),
    .accepted_frame   (accepted_frame & {4{datapath_live}}),
    .dropped_count    (dropped_count)
  );

  // memory test
  troon_bist u_bist (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .start          (bist_start),
    .running        (bist_running),
    .idle           (bist_idle),
    .done           (bist_done),
    .pass           (bist_pass),
    .fail_valid     (bist_fail_valid),
    .fail_bank      (bist_fail_bank),
    .fail_address   (bist_fail_address),
    .bist_select    (bist_select),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_write_data(bist_write_data),
    .bist_check     (bist_check),
    .bist_expected  (bist_expected),
    .bist_mismatch  (bist_mismatch)
  );

  // scan outputs
  for (genvar i = 0; i < 4; i++) begin : gen_scan
    troon_scan_out u_scan_out (
      .chain_tail(scan_in[i]),
      .test_mode (test_mode),
      .scan_out  (scan_out[i])
    );
  end

endmodule
