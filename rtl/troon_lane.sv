module troon_lane #(
  parameter int CHANNELS = 8,
  parameter int PORTS = 1,
  parameter int FIRST_CHANNEL = 0
) (
  input  logic                                    core_clk,
  input  logic                                    dp_rst_n,
  input  logic                                    scan_en,
  input  logic [PORTS-1:0]                        entry_valid,
  input  logic [PORTS-1:0]                        entry_frame,
  input  logic [PORTS-1:0][22:0]                  entry_time,
  input  logic [PORTS-1:0][CHANNELS/PORTS*10-1:0] entry_samples,
  output logic [PORTS-1:0]                        entry_take,
  input  logic [PORTS-1:0]                        port_in_reset,
  input  logic [CHANNELS-1:0]                     channel_enable,
  input  logic [CHANNELS-1:0][9:0]                channel_threshold,
  input  logic [3:0]                              baseline_shift,
  input  logic [3:0]                              cfd_fraction,
  input  logic [1:0]                              cfd_delay,
  input  logic [7:0]                              freeze_limit,
  output logic [CHANNELS/4-1:0]                   bank_write,
  output logic [63:0]                             bank_word,
  output logic                                    busy,
  output logic [PORTS-1:0]                        finished_valid,
  output logic [PORTS-1:0][22:0]                  finished_time
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  logic [3:0] shift_setting;
  logic [3:0] fraction_setting;
  logic [1:0] delay_setting;
  logic [7:0] limit_setting;

  logic                    active;
  logic                    select_valid;
  logic [CHANNEL_BITS-1:0] select_channel;
  logic                    select_port;
  logic                    select_last;
  logic                    select_frame;
  logic [22:0]             select_time;
  logic [9:0]              select_sample;

  logic                    shape_valid;
  logic [CHANNEL_BITS-1:0] shape_channel;
  logic                    shape_port;
  logic                    shape_last;
  logic [22:0]             shape_time;
  logic                    shape_load;
  logic                    shape_sample;
  logic                    shape_discard;
  logic [10:0]             shape_difference;
  logic                    shape_above;
  logic [9:0]              shape_threshold;

  logic                    middle_valid;
  logic [CHANNEL_BITS-1:0] middle_channel;
  logic                    middle_port;
  logic [22:0]             middle_time;

  logic                    hit_valid;
  logic [CHANNEL_BITS-1:0] hit_channel;
  logic                    hit_port;
  logic                    hit_last;
  logic [22:0]             hit_time;
  logic                    hit_sample;
  logic                    hit_discard;
  logic [10:0]             hit_difference;
  logic                    hit_trigger;
  logic [15:0]             hit_cfd;
  logic [15:0]             hit_cfd_previous;

  logic                    divide_start;
  logic                    divide_to_hit;
  logic [14:0]             divide_numerator;
  logic [15:0]             divide_denominator;
  logic                    divide_done;
  logic [CHANNEL_BITS-1:0] divide_channel;
  logic                    divide_done_to_hit;
  logic [5:0]              divide_quotient;

  // The settings shared by all channels are copied next to the lane, so the baseline loop
  // starts from a nearby register rather than from the register file.
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      shift_setting <= '0;
      fraction_setting <= '0;
      delay_setting <= '0;
      limit_setting <= '0;
    end else begin
      shift_setting <= baseline_shift;
      fraction_setting <= cfd_fraction;
      delay_setting <= cfd_delay;
      limit_setting <= freeze_limit;
    end
  end

  troon_lane_sequencer #(
    .CHANNELS(CHANNELS),
    .PORTS   (PORTS)
  ) u_sequencer (
    .core_clk     (core_clk),
    .dp_rst_n     (dp_rst_n),
    .entry_valid  (entry_valid),
    .entry_frame  (entry_frame),
    .entry_time   (entry_time),
    .entry_samples(entry_samples),
    .port_in_reset(port_in_reset),
    .entry_take   (entry_take),
    .active       (active),
    .slot_valid   (select_valid),
    .slot_channel (select_channel),
    .slot_port    (select_port),
    .slot_last    (select_last),
    .slot_frame   (select_frame),
    .slot_time    (select_time),
    .slot_sample  (select_sample)
  );

  troon_lane_baseline #(
    .CHANNELS(CHANNELS),
    .PORTS   (PORTS)
  ) u_baseline (
    .core_clk         (core_clk),
    .dp_rst_n         (dp_rst_n),
    .scan_en          (scan_en),
    .port_in_reset    (port_in_reset),
    .channel_enable   (channel_enable),
    .channel_threshold(channel_threshold),
    .baseline_shift   (shift_setting),
    .freeze_limit     (limit_setting),
    .slot_valid       (select_valid),
    .slot_channel     (select_channel),
    .slot_port        (select_port),
    .slot_last        (select_last),
    .slot_frame       (select_frame),
    .slot_time        (select_time),
    .slot_sample      (select_sample),
    .next_valid       (shape_valid),
    .next_channel     (shape_channel),
    .next_port        (shape_port),
    .next_last        (shape_last),
    .next_time        (shape_time),
    .next_load        (shape_load),
    .next_sample      (shape_sample),
    .next_discard     (shape_discard),
    .next_difference  (shape_difference),
    .next_above       (shape_above),
    .next_threshold   (shape_threshold)
  );

  troon_lane_cfd #(
    .CHANNELS(CHANNELS)
  ) u_cfd (
    .core_clk         (core_clk),
    .dp_rst_n         (dp_rst_n),
    .scan_en          (scan_en),
    .cfd_fraction     (fraction_setting),
    .cfd_delay        (delay_setting),
    .slot_valid       (shape_valid),
    .slot_channel     (shape_channel),
    .slot_port        (shape_port),
    .slot_last        (shape_last),
    .slot_time        (shape_time),
    .slot_load        (shape_load),
    .slot_sample      (shape_sample),
    .slot_discard     (shape_discard),
    .slot_difference  (shape_difference),
    .slot_above       (shape_above),
    .slot_threshold   (shape_threshold),
    .middle_valid     (middle_valid),
    .middle_channel   (middle_channel),
    .middle_port      (middle_port),
    .middle_time      (middle_time),
    .next_valid       (hit_valid),
    .next_channel     (hit_channel),
    .next_port        (hit_port),
    .next_last        (hit_last),
    .next_time        (hit_time),
    .next_sample      (hit_sample),
    .next_discard     (hit_discard),
    .next_difference  (hit_difference),
    .next_trigger     (hit_trigger),
    .next_cfd         (hit_cfd),
    .next_cfd_previous(hit_cfd_previous)
  );

  troon_lane_hit #(
    .CHANNELS     (CHANNELS),
    .PORTS        (PORTS),
    .FIRST_CHANNEL(FIRST_CHANNEL)
  ) u_hit (
    .core_clk          (core_clk),
    .dp_rst_n          (dp_rst_n),
    .scan_en           (scan_en),
    .middle_channel    (middle_channel),
    .middle_port       (middle_port),
    .middle_time       (middle_time),
    .slot_valid        (hit_valid),
    .slot_channel      (hit_channel),
    .slot_port         (hit_port),
    .slot_last         (hit_last),
    .slot_time         (hit_time),
    .slot_sample       (hit_sample),
    .slot_discard      (hit_discard),
    .slot_difference   (hit_difference),
    .slot_trigger      (hit_trigger),
    .slot_cfd          (hit_cfd),
    .slot_cfd_previous (hit_cfd_previous),
    .divide_start      (divide_start),
    .divide_to_hit     (divide_to_hit),
    .divide_numerator  (divide_numerator),
    .divide_denominator(divide_denominator),
    .divide_done       (divide_done),
    .divide_channel    (divide_channel),
    .divide_done_to_hit(divide_done_to_hit),
    .divide_quotient   (divide_quotient),
    .bank_write        (bank_write),
    .bank_word         (bank_word),
    .finished_valid    (finished_valid),
    .finished_time     (finished_time)
  );

  troon_cfd_divider #(
    .TAG_BITS(CHANNEL_BITS)
  ) u_divider (
    .core_clk   (core_clk),
    .dp_rst_n   (dp_rst_n),
    .start      (divide_start),
    .tag        (hit_channel),
    .to_hit     (divide_to_hit),
    .numerator  (divide_numerator),
    .denominator(divide_denominator),
    .done       (divide_done),
    .done_tag   (divide_channel),
    .done_to_hit(divide_done_to_hit),
    .quotient   (divide_quotient)
  );

  // Slots still in flight, including a word that the banks have not yet taken, hold the
  // lane in the release computation after its ports go into reset.
  assign busy = active | select_valid | shape_valid | middle_valid | hit_valid | (|bank_write);

endmodule
