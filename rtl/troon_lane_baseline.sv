module troon_lane_baseline #(
  parameter int CHANNELS = 8,
  parameter int PORTS = 1
) (
  input  logic                              core_clk,
  input  logic                              dp_rst_n,
  input  logic                              scan_en,
  input  logic [PORTS-1:0]                  port_in_reset,
  input  logic [CHANNELS-1:0]               channel_enable,
  input  logic [CHANNELS-1:0][9:0]          channel_threshold,
  input  logic [3:0]                        baseline_shift,
  input  logic [7:0]                        freeze_limit,
  input  logic                              slot_valid,
  input  logic [$clog2(CHANNELS)-1:0]       slot_channel,
  input  logic                              slot_port,
  input  logic                              slot_last,
  input  logic                              slot_frame,
  input  logic [22:0]                       slot_time,
  input  logic [9:0]                        slot_sample,
  output logic                              next_valid,
  output logic [$clog2(CHANNELS)-1:0]       next_channel,
  output logic                              next_port,
  output logic                              next_last,
  output logic [22:0]                       next_time,
  output logic                              next_load,
  output logic                              next_sample,
  output logic                              next_discard,
  output logic [10:0]                       next_difference,
  output logic                              next_above,
  output logic [9:0]                        next_threshold
);

  localparam int SLOTS = CHANNELS / PORTS;

  logic [CHANNELS-1:0]       loaded;
  logic [CHANNELS-1:0]       channel_reset;
  logic [CHANNELS-1:0]       write;
  logic [PORTS-1:0]          ring_advance;
  logic [PORTS-1:0]          ring_clk;
  logic [PORTS-1:0][17:0]    ring_baseline;
  logic [PORTS-1:0][7:0]     ring_count;

  logic        ready;
  logic        was_loaded;
  logic        load;
  logic        sample;
  logic        discard;
  logic [17:0] baseline_now;
  logic [7:0]  count_now;
  logic [9:0]  threshold;
  logic [10:0] difference;
  logic        above;
  logic        below_limit;
  logic        frozen;
  logic [17:0] scaled;
  logic [17:0] mask;
  logic        borrow;
  logic [17:0] shifted_baseline;
  logic [17:0] shifted_sample;
  logic [17:0] partial_sum;
  logic [16:0] partial_carry;
  logic [17:0] tracked;
  logic [17:0] baseline_next;
  logic [7:0]  count_next;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_reset
    assign channel_reset[c] = port_in_reset[c / SLOTS];
  end

  // slot decode
  assign ready = channel_enable[slot_channel] & ~port_in_reset[slot_port];
  assign was_loaded = loaded[slot_channel];
  assign load = slot_valid & slot_frame & ready & ~was_loaded;
  assign sample = slot_valid & slot_frame & ready & was_loaded;
  assign discard = slot_valid & ~(ready & was_loaded);

  // state read
  assign baseline_now = ring_baseline[slot_port];
  assign count_now = ring_count[slot_port];
  assign threshold = channel_threshold[slot_channel];

  // subtraction and threshold
  assign difference = {1'b0, slot_sample} - {1'b0, baseline_now[17:8]};
  assign above = $signed(difference) > $signed({1'b0, threshold});
  assign below_limit = count_now < freeze_limit;
  assign frozen = above & below_limit;

  // The update is computed as b - (b >> k) + ((x << 8) >> k) - borrow, so both shifts run beside
  // the state read. The adder is written out because the default mapping gives a ripple carry.
  function automatic logic [17:0] prefix_sum(input logic [17:0] left, input logic [17:0] right, input logic carry_in);
    logic [17:0] half;
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    half = left ^ right;
    generate_bits = left & right;
    propagate_bits = half;
    generate_bits[0] = generate_bits[0] | (half[0] & carry_in);
    for (int distance = 1; distance < 18; distance = distance * 2) begin
      for (int i = 17; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return half ^ {generate_bits[16:0], carry_in};
  endfunction

  assign scaled = {slot_sample, 8'd0};
  assign mask = ~(18'h3ffff << baseline_shift);
  assign borrow = (scaled & mask) < (baseline_now & mask);
  assign shifted_baseline = ~(baseline_now >> baseline_shift);
  assign shifted_sample = scaled >> baseline_shift;
  assign partial_sum = baseline_now ^ shifted_baseline ^ shifted_sample;
  assign partial_carry = (baseline_now[16:0] & shifted_baseline[16:0]) | (baseline_now[16:0] & shifted_sample[16:0]) | (shifted_baseline[16:0] & shifted_sample[16:0]);
  assign tracked = prefix_sum(partial_sum, {partial_carry, 1'b0}, ~borrow);

  always_comb begin
    if (load) begin
      baseline_next = scaled;
      count_next = 8'd0;
    end else if (!sample) begin
      baseline_next = baseline_now;
      count_next = count_now;
    end else if (!above) begin
      baseline_next = tracked;
      count_next = 8'd0;
    end else if (below_limit) begin
      baseline_next = baseline_now;
      count_next = count_now + 8'd1;
    end else begin
      baseline_next = tracked;
      count_next = count_now;
    end
  end

  // The state of a port sits in a ring that turns by one place per slot, which keeps the read
  // mux out of the loop. A port reset that aborts an entry leaves the ring turned, which is
  // harmless because every channel of the port reloads afterwards.
  for (genvar g = 0; g < PORTS; g++) begin : gen_ring
    logic [SLOTS-1:0][17:0] stored_baseline;
    logic [SLOTS-1:0][7:0]  stored_count;

    assign ring_advance[g] = slot_valid & (int'(slot_port) == g);

    troon_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (ring_advance[g]),
      .test_enable(scan_en),
      .gated_clk  (ring_clk[g])
    );

    always_ff @(posedge ring_clk[g] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        stored_baseline <= '0;
        stored_count <= '0;
      end else begin
        stored_baseline <= {baseline_next, stored_baseline[SLOTS-1:1]};
        stored_count <= {count_next, stored_count[SLOTS-1:1]};
      end
    end

    assign ring_baseline[g] = stored_baseline[0];
    assign ring_count[g] = stored_count[0];
  end

  // a disabled channel or one whose port is in reset stays unloaded
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    assign write[c] = load & (slot_channel == c);

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        loaded[c] <= 1'b0;
      end else begin
        loaded[c] <= channel_enable[c] & ~channel_reset[c] & (loaded[c] | write[c]);
      end
    end
  end

  // slot into the constant-fraction stage, with the threshold this sample was compared with,
  // so that a CHANNEL write between the two stages cannot split the trigger test
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      next_valid <= 1'b0;
      next_channel <= '0;
      next_port <= 1'b0;
      next_last <= 1'b0;
      next_time <= '0;
      next_load <= 1'b0;
      next_sample <= 1'b0;
      next_discard <= 1'b0;
      next_difference <= '0;
      next_above <= 1'b0;
      next_threshold <= '0;
    end else begin
      next_valid <= slot_valid;
      next_channel <= slot_channel;
      next_port <= slot_port;
      next_last <= slot_last;
      next_time <= slot_time;
      next_load <= load;
      next_sample <= sample;
      next_discard <= discard;
      next_difference <= difference;
      next_above <= above & sample;
      next_threshold <= threshold;
    end
  end

  // the tracked baseline lies between the old baseline and the sample
  always_ff @(posedge core_clk) begin
    if (sample && !frozen) begin
      assert ((tracked >= baseline_now && tracked <= scaled) || (tracked <= baseline_now && tracked >= scaled))
        else $error("baseline update out of range");
    end
  end

endmodule
