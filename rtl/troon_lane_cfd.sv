module troon_lane_cfd #(
  parameter int CHANNELS = 8
) (
  input  logic                        core_clk,
  input  logic                        dp_rst_n,
  input  logic                        scan_en,
  input  logic [3:0]                  cfd_fraction,
  input  logic [1:0]                  cfd_delay,
  input  logic                        slot_valid,
  input  logic [$clog2(CHANNELS)-1:0] slot_channel,
  input  logic                        slot_port,
  input  logic                        slot_last,
  input  logic [22:0]                 slot_time,
  input  logic                        slot_load,
  input  logic                        slot_sample,
  input  logic                        slot_discard,
  input  logic [10:0]                 slot_difference,
  input  logic                        slot_above,
  input  logic [9:0]                  slot_threshold,
  output logic                        middle_valid,
  output logic [$clog2(CHANNELS)-1:0] middle_channel,
  output logic                        middle_port,
  output logic [22:0]                 middle_time,
  output logic                        next_valid,
  output logic [$clog2(CHANNELS)-1:0] next_channel,
  output logic                        next_port,
  output logic                        next_last,
  output logic [22:0]                 next_time,
  output logic                        next_sample,
  output logic                        next_discard,
  output logic [10:0]                 next_difference,
  output logic                        next_trigger,
  output logic [15:0]                 next_cfd,
  output logic [15:0]                 next_cfd_previous
);

  logic [CHANNELS-1:0][3:0][10:0] delay_line;
  logic [CHANNELS-1:0][15:0]      cfd_previous;
  logic [CHANNELS-1:0]            line_write;
  logic [CHANNELS-1:0]            line_clk;
  logic [CHANNELS-1:0]            cfd_write;
  logic [CHANNELS-1:0]            cfd_clk;

  logic [3:0][10:0] line_now;
  logic [3:0][10:0] line_next;
  logic [10:0]      delayed;
  logic             previous_above;
  logic             trigger;
  logic [14:0]      product;

  logic        middle_last;
  logic        middle_load;
  logic        middle_sample;
  logic        middle_discard;
  logic [10:0] middle_difference;
  logic        middle_trigger;
  logic [10:0] middle_delayed;
  logic [14:0] middle_product;
  logic [15:0] cfd;
  logic [15:0] previous_now;

  // delay line stage
  assign line_now = delay_line[slot_channel];
  assign delayed = line_now[cfd_delay];
  assign previous_above = $signed(line_now[0]) > $signed({1'b0, slot_threshold});
  assign trigger = slot_above & ~previous_above;
  assign product = $signed({1'b0, cfd_fraction}) * $signed(slot_difference);

  always_comb begin
    if (slot_load) begin
      line_next = '0;
    end else begin
      line_next = {line_now[2:0], slot_difference};
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_line
    assign line_write[c] = (slot_load | slot_sample) & (slot_channel == c);

    troon_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (line_write[c]),
      .test_enable(scan_en),
      .gated_clk  (line_clk[c])
    );

    logic [3:0][10:0] stored_line;

    always_ff @(posedge line_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        stored_line <= '0;
      end else begin
        stored_line <= line_next;
      end
    end

    assign delay_line[c] = stored_line;
  end

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      middle_valid <= 1'b0;
      middle_channel <= '0;
      middle_port <= 1'b0;
      middle_last <= 1'b0;
      middle_time <= '0;
      middle_load <= 1'b0;
      middle_sample <= 1'b0;
      middle_discard <= 1'b0;
      middle_difference <= '0;
      middle_trigger <= 1'b0;
      middle_delayed <= '0;
      middle_product <= '0;
    end else begin
      middle_valid <= slot_valid;
      middle_channel <= slot_channel;
      middle_port <= slot_port;
      middle_last <= slot_last;
      middle_time <= slot_time;
      middle_load <= slot_load;
      middle_sample <= slot_sample;
      middle_discard <= slot_discard;
      middle_difference <= slot_difference;
      middle_trigger <= trigger;
      middle_delayed <= delayed;
      middle_product <= product;
    end
  end

  // constant-fraction stage
  assign cfd = {middle_delayed[10], middle_delayed, 4'd0} - {middle_product[14], middle_product};
  assign previous_now = cfd_previous[middle_channel];

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_cfd
    assign cfd_write[c] = (middle_load | middle_sample) & (middle_channel == c);

    troon_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (cfd_write[c]),
      .test_enable(scan_en),
      .gated_clk  (cfd_clk[c])
    );

    logic [15:0] stored_cfd;

    always_ff @(posedge cfd_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        stored_cfd <= '0;
      end else begin
        stored_cfd <= middle_load ? 16'd0 : cfd;
      end
    end

    assign cfd_previous[c] = stored_cfd;
  end

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      next_valid <= 1'b0;
      next_channel <= '0;
      next_port <= 1'b0;
      next_last <= 1'b0;
      next_time <= '0;
      next_sample <= 1'b0;
      next_discard <= 1'b0;
      next_difference <= '0;
      next_trigger <= 1'b0;
      next_cfd <= '0;
      next_cfd_previous <= '0;
    end else begin
      next_valid <= middle_valid;
      next_channel <= middle_channel;
      next_port <= middle_port;
      next_last <= middle_last;
      next_time <= middle_time;
      next_sample <= middle_sample;
      next_discard <= middle_discard;
      next_difference <= middle_difference;
      next_trigger <= middle_trigger;
      next_cfd <= cfd;
      next_cfd_previous <= previous_now;
    end
  end

endmodule
