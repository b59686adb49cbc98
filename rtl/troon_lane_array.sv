module troon_lane_array #(
  parameter int LANES = 4
) (
  input  logic              core_clk,
  input  logic              dp_rst_n,
  input  logic              scan_en,
  input  logic [3:0]        entry_valid,
  input  logic [3:0]        entry_frame,
  input  logic [3:0][22:0]  entry_time,
  input  logic [3:0][79:0]  entry_samples,
  output logic [3:0]        entry_take,
  input  logic [3:0]        port_in_reset,
  input  logic [31:0]       channel_enable,
  input  logic [31:0][9:0]  channel_threshold,
  input  logic [3:0]        baseline_shift,
  input  logic [3:0]        cfd_fraction,
  input  logic [1:0]        cfd_delay,
  input  logic [7:0]        freeze_limit,
  output logic [7:0]        bank_write,
  output logic [7:0][63:0]  bank_word,
  output logic              release_all,
  output logic              release_valid,
  output logic [22:0]       release_time,
  output logic [3:0]        accepted_frame
);

  localparam int CHANNELS = 32 / LANES;
  localparam int PORTS = (LANES == 2) ? 2 : 1;
  localparam int SLOTS = CHANNELS / PORTS;
  localparam int LANE_BANKS = CHANNELS / 4;

  logic [LANES-1:0][PORTS-1:0] lane_take;
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0][PORTS-1:0] lane_finished_valid;
  logic [LANES-1:0][PORTS-1:0][22:0] lane_finished_time;
  logic [LANES-1:0][63:0]      lane_word;

  // per port: the lane that serves it and its view of the port
  logic [3:0]       port_busy;
  logic [3:0]       port_finished_valid;
  logic [3:0][22:0] port_finished_time;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int FIRST_PORT = (LANES == 8) ? lane / 2 : lane * PORTS;
    localparam int SAMPLE_OFFSET = (LANES == 8) ? (lane % 2) * 40 : 0;

    logic [PORTS-1:0]                 valid;
    logic [PORTS-1:0]                 frame;
    logic [PORTS-1:0][22:0]           times;
    logic [PORTS-1:0][SLOTS*10-1:0]   samples;
    logic [PORTS-1:0]                 in_reset;

    for (genvar p = 0; p < PORTS; p++) begin : gen_port
      assign valid[p] = entry_valid[FIRST_PORT + p];
      assign frame[p] = entry_frame[FIRST_PORT + p];
      assign times[p] = entry_time[FIRST_PORT + p];
      assign samples[p] = entry_samples[FIRST_PORT + p][SAMPLE_OFFSET +: SLOTS * 10];
      assign in_reset[p] = port_in_reset[FIRST_PORT + p];
    end

    troon_lane #(
      .CHANNELS     (CHANNELS),
      .PORTS        (PORTS),
      .FIRST_CHANNEL(lane * CHANNELS)
    ) u_lane (
      .core_clk         (core_clk),
      .dp_rst_n         (dp_rst_n),
      .scan_en          (scan_en),
      .entry_valid      (valid),
      .entry_frame      (frame),
      .entry_time       (times),
      .entry_samples    (samples),
      .entry_take       (lane_take[lane]),
      .port_in_reset    (in_reset),
      .channel_enable   (channel_enable[lane*CHANNELS +: CHANNELS]),
      .channel_threshold(channel_threshold[lane*CHANNELS +: CHANNELS]),
      .baseline_shift   (baseline_shift),
      .cfd_fraction     (cfd_fraction),
      .cfd_delay        (cfd_delay),
      .freeze_limit     (freeze_limit),
      .bank_write       (bank_write[lane*LANE_BANKS +: LANE_BANKS]),
      .bank_word        (lane_word[lane]),
      .busy             (lane_busy[lane]),
      .finished_valid   (lane_finished_valid[lane]),
      .finished_time    (lane_finished_time[lane])
    );

    for (genvar b = 0; b < LANE_BANKS; b++) begin : gen_bank
      assign bank_word[lane*LANE_BANKS + b] = lane_word[lane];
    end
  end

  // The two lanes of a port see the same entries and resets, so they step together and the
  // first one speaks for the port.
  for (genvar p = 0; p < 4; p++) begin : gen_port_view
    if (LANES == 8) begin : gen_split
      assign entry_take[p] = lane_take[2*p][0];
      assign port_busy[p] = lane_busy[2*p] | lane_busy[2*p+1];
      assign port_finished_valid[p] = lane_finished_valid[2*p][0] & lane_finished_valid[2*p+1][0];
      assign port_finished_time[p] = lane_finished_time[2*p][0];

      always_ff @(posedge core_clk) begin
        assert (lane_take[2*p] == lane_take[2*p+1] && lane_finished_time[2*p] == lane_finished_time[2*p+1])
          else $error("lanes of port %0d out of step", p);
      end
    end else begin : gen_whole
      assign entry_take[p] = lane_take[p/PORTS][p%PORTS];
      assign port_busy[p] = lane_busy[p/PORTS];
      assign port_finished_valid[p] = lane_finished_valid[p/PORTS][p%PORTS];
      assign port_finished_time[p] = lane_finished_time[p/PORTS][p%PORTS];
    end
  end

  // sample counters
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      accepted_frame <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        accepted_frame[p] <= entry_take[p] & entry_frame[p];
      end
    end
  end

  // A port whose lane still has slots in flight takes part even in reset. A port taking part
  // with no finished entry since the datapath reset holds every release. The finished time
  // of a port is kept through an ADC domain reset.
  logic [3:0]       taking_part;
  logic [3:0]       candidate;
  logic [3:0]       holding;
  logic [3:0]       view_taking_part;
  logic [3:0]       view_finished_valid;
  logic [3:0][22:0] view_finished_time;

  assign taking_part = ~port_in_reset | port_busy;

  // Each port's view is registered before the pairs compare it, because the path from lane
  // 0's finished time into pair_time crossed the core and missed setup. A view one cycle old
  // releases later, never earlier.
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      view_taking_part <= '0;
      view_finished_valid <= '0;
      view_finished_time <= '0;
    end else begin
      view_taking_part <= taking_part;
      view_finished_valid <= port_finished_valid;
      view_finished_time <= port_finished_time;
    end
  end

  assign candidate = view_taking_part & view_finished_valid;
  assign holding = view_taking_part & ~view_finished_valid;

  logic [1:0]       pair_valid;
  logic [1:0][22:0] pair_time;
  logic [1:0]       pair_holding;
  logic [1:0]       pair_taking_part;
  logic [22:0]      oldest;

  function automatic logic older(input logic [22:0] a, input logic [22:0] b);
    return 23'(a - b) >= 23'h400000;
  endfunction

  // The lanes update their finished time with the word register, so this pipeline shows a
  // finished entry two cycles after the banks hold its hits.
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pair_valid <= '0;
      pair_time <= '0;
      pair_holding <= '0;
      pair_taking_part <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        pair_valid[i] <= candidate[2*i] | candidate[2*i+1];
        pair_holding[i] <= holding[2*i] | holding[2*i+1];
        pair_taking_part[i] <= view_taking_part[2*i] | view_taking_part[2*i+1];
        if (candidate[2*i] && (!candidate[2*i+1] || older(view_finished_time[2*i], view_finished_time[2*i+1]))) begin
          pair_time[i] <= view_finished_time[2*i];
        end else begin
          pair_time[i] <= view_finished_time[2*i+1];
        end
      end
    end
  end

  always_comb begin
    if (pair_valid[0] && (!pair_valid[1] || older(pair_time[0], pair_time[1]))) begin
      oldest = pair_time[0];
    end else begin
      oldest = pair_time[1];
    end
  end

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      release_all <= 1'b0;
      release_valid <= 1'b0;
      release_time <= '0;
    end else begin
      release_all <= ~|pair_taking_part;
      release_valid <= (|pair_valid) & ~|pair_holding;
      release_time <= oldest - 23'(troon_pkg::WINDOW);
    end
  end

endmodule
