module troon_lane_hit #(
  parameter int CHANNELS = 8,
  parameter int PORTS = 1,
  parameter int FIRST_CHANNEL = 0
) (
  input  logic                              core_clk,
  input  logic                              dp_rst_n,
  input  logic                              scan_en,
  input  logic [$clog2(CHANNELS)-1:0]       middle_channel,
  input  logic                              middle_port,
  input  logic [22:0]                       middle_time,
  input  logic                              slot_valid,
  input  logic [$clog2(CHANNELS)-1:0]       slot_channel,
  input  logic                              slot_port,
  input  logic                              slot_last,
  input  logic [22:0]                       slot_time,
  input  logic                              slot_sample,
  input  logic                              slot_discard,
  input  logic [10:0]                       slot_difference,
  input  logic                              slot_trigger,
  input  logic [15:0]                       slot_cfd,
  input  logic [15:0]                       slot_cfd_previous,
  output logic                              divide_start,
  output logic                              divide_to_hit,
  output logic [14:0]                       divide_numerator,
  output logic [15:0]                       divide_denominator,
  input  logic                              divide_done,
  input  logic [$clog2(CHANNELS)-1:0]       divide_channel,
  input  logic                              divide_done_to_hit,
  input  logic [5:0]                        divide_quotient,
  output logic [CHANNELS/4-1:0]             bank_write,
  output logic [63:0]                       bank_word,
  output logic [PORTS-1:0]                  finished_valid,
  output logic [PORTS-1:0][22:0]            finished_time
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  // hit state
  logic [CHANNELS-1:0]       open;
  logic [CHANNELS-1:0]       timed;
  logic [CHANNELS-1:0]       fallback;
  logic [CHANNELS-1:0]       pileup;
  logic [CHANNELS-1:0][1:0]  recent;
  logic [CHANNELS-1:0][9:0]  amplitude;
  logic [CHANNELS-1:0][15:0] charge;
  logic [CHANNELS-1:0][3:0]  coarse;
  logic [CHANNELS-1:0][5:0]  hit_fine;
  logic [CHANNELS-1:0]       state_write;
  logic [CHANNELS-1:0]       state_clk;
  logic [CHANNELS-1:0]       recent_write;
  logic [CHANNELS-1:0]       recent_clk;
  logic [CHANNELS-1:0]       fine_from_divider;
  logic [CHANNELS-1:0]       fine_write;
  logic [CHANNELS-1:0]       fine_clk;

  logic [3:0]  coarse_ahead;
  logic [22:0] reference;
  logic [22:0] gap;
  logic        long_gap;
  logic [3:0]  age;
  logic [4:0]  elapsed;
  logic        wrapped;
  logic [3:0]  slot_coarse;
  logic [22:0] slot_reference;
  logic        slot_wrapped;
  logic        slot_pause;
  logic        close_due;
  logic        search_over;
  logic        search_window;

  logic        open_now;
  logic        timed_now;
  logic        fallback_now;
  logic        pileup_now;
  logic [1:0]  recent_now;
  logic [9:0]  amplitude_now;
  logic [15:0] charge_now;
  logic [5:0]  fine_now;
  logic [1:0]  recent_usable;

  logic        crossing;
  logic        closing;
  logic        remains_open;
  logic        opening;
  logic        continuing;
  logic        searching;
  logic        found_late;
  logic        gave_up;
  logic [9:0]  positive;
  logic [10:0] charge_low;
  logic [5:0]  charge_high;
  logic [15:0] charge_added;

  logic        open_next;
  logic        timed_next;
  logic        fallback_next;
  logic        pileup_next;
  logic [1:0]  recent_next;
  logic [9:0]  amplitude_next;
  logic [15:0] charge_next;
  logic [3:0]  coarse_next;
  logic        copy_fine;

  // Only the low 4 bits of a coarse time are kept. An open hit's coarse time lies 1 to 15
  // periods before the time of its port's previous entry (finished_time), so that time
  // restores it exactly after any gap. A gap of 16 or more, or of a whole 2^23 wrap, makes
  // every open hit of the port due.
  // The coarse time is read one cycle early, which is safe because a channel comes round no
  // sooner than nine cycles later. The first slot of an entry reaches this stage one cycle
  // after the last slot of the port's previous entry has set finished_time.
  assign coarse_ahead = coarse[middle_channel];
  assign reference = finished_time[middle_port];
  assign gap = middle_time - reference;
  assign long_gap = (|gap[22:4]) | ~(|gap[3:0]);
  assign age = reference[3:0] - coarse_ahead;
  assign elapsed = {1'b0, gap[3:0]} + {1'b0, age};
  assign wrapped = coarse_ahead >= reference[3:0];

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_coarse <= '0;
      slot_reference <= '0;
      slot_wrapped <= 1'b0;
      slot_pause <= 1'b0;
      close_due <= 1'b0;
      search_over <= 1'b0;
      search_window <= 1'b0;
    end else begin
      slot_coarse <= coarse_ahead;
      slot_reference <= reference;
      slot_wrapped <= wrapped;
      slot_pause <= gap != 23'd1;
      close_due <= long_gap | (elapsed >= 5'(troon_pkg::WINDOW));
      search_over <= long_gap | (elapsed >= 5'd8);
      search_window <= ~long_gap & (elapsed <= 5'd8);
    end
  end

  // state read
  assign open_now = open[slot_channel];
  assign timed_now = timed[slot_channel];
  assign fallback_now = fallback[slot_channel];
  assign pileup_now = pileup[slot_channel];
  assign recent_now = recent[slot_channel];
  assign amplitude_now = amplitude[slot_channel];
  assign charge_now = charge[slot_channel];
  assign fine_now = hit_fine[slot_channel];

  // a crossing before a pause never times a hit after it
  assign recent_usable = slot_pause ? 2'd0 : recent_now;

  // crossing, close and trigger
  // An untimed hit that is due takes its fallback time and closes in the same slot, which
  // happens after entries were lost to a full FIFO.
  assign crossing = slot_sample & ($signed(slot_cfd_previous) <= 0) & ($signed(slot_cfd) > 0);
  assign closing = slot_valid & ~slot_discard & open_now & close_due;
  assign remains_open = open_now & ~closing;
  assign opening = slot_sample & slot_trigger & ~remains_open;
  assign continuing = slot_sample & remains_open;
  assign searching = slot_valid & ~slot_discard & remains_open & ~timed_now;
  assign found_late = searching & crossing & search_window;
  assign gave_up = searching & ~found_late & search_over;

  // measurement
  assign positive = slot_difference[10] ? 10'd0 : slot_difference[9:0];
  // the sample adds at most 10 bits, so the upper part only increments
  assign charge_low = {1'b0, charge_now[9:0]} + {1'b0, positive};
  assign charge_high = charge_now[15:10] + 6'd1;

  always_comb begin
    if (!charge_low[10]) begin
      charge_added = {charge_now[15:10], charge_low[9:0]};
    end else if (&charge_now[15:10]) begin
      charge_added = 16'hffff;
    end else begin
      charge_added = {charge_high, charge_low[9:0]};
    end
  end

  always_comb begin
    open_next = remains_open | opening;
    timed_next = timed_now;
    fallback_next = fallback_now;
    pileup_next = pileup_now;
    amplitude_next = amplitude_now;
    charge_next = charge_now;
    coarse_next = slot_coarse;
    recent_next = recent_now;
    copy_fine = 1'b0;

    // an empty entry is a pause too
    if (!slot_sample) begin
      recent_next = 2'd0;
    end else if (crossing) begin
      recent_next = 2'd1;
    end else if (recent_usable == 2'd1) begin
      recent_next = 2'd2;
    end else begin
      recent_next = 2'd0;
    end

    // hit time by precedence, an untimed hit keeping t(n) - 1 for its fallback
    if (opening) begin
      fallback_next = 1'b0;
      pileup_next = 1'b0;
      amplitude_next = slot_difference[9:0];
      charge_next = {6'd0, positive};
      timed_next = crossing | (recent_usable != 2'd0);
      if (!crossing && recent_usable == 2'd1) begin
        coarse_next = slot_time[3:0] - 4'd2;
        copy_fine = 1'b1;
      end else if (!crossing && recent_usable == 2'd2) begin
        coarse_next = slot_time[3:0] - 4'd3;
        copy_fine = 1'b1;
      end else begin
        coarse_next = slot_time[3:0] - 4'd1;
      end
    end else if (continuing) begin
      charge_next = charge_added;
      if ($signed(slot_difference) > $signed({1'b0, amplitude_now})) begin
        amplitude_next = slot_difference[9:0];
      end
      if (slot_trigger) begin
        pileup_next = 1'b1;
      end
    end

    // the search and the fallback count periods, in empty entries as well
    if (found_late) begin
      timed_next = 1'b1;
      coarse_next = slot_time[3:0] - 4'd1;
    end
    if (gave_up) begin
      timed_next = 1'b1;
      fallback_next = 1'b1;
    end

    if (slot_discard) begin
      open_next = 1'b0;
      recent_next = 2'd0;
    end
  end

  // fine time of every crossing
  assign divide_start = crossing;
  assign divide_to_hit = (opening | found_late) & crossing;
  assign divide_numerator = 15'(-$signed(slot_cfd_previous));
  assign divide_denominator = slot_cfd - slot_cfd_previous;

  // channel state
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    assign state_write[c] = slot_valid & (slot_channel == c);
    assign recent_write[c] = divide_done & (divide_channel == c);
    assign fine_from_divider[c] = recent_write[c] & divide_done_to_hit;
    assign fine_write[c] = fine_from_divider[c] | (copy_fine & state_write[c]);

    troon_clock_gate u_state_gate (
      .clk        (core_clk),
      .enable     (state_write[c]),
      .test_enable(scan_en),
      .gated_clk  (state_clk[c])
    );

    troon_clock_gate u_recent_gate (
      .clk        (core_clk),
      .enable     (recent_write[c]),
      .test_enable(scan_en),
      .gated_clk  (recent_clk[c])
    );

    troon_clock_gate u_fine_gate (
      .clk        (core_clk),
      .enable     (fine_write[c]),
      .test_enable(scan_en),
      .gated_clk  (fine_clk[c])
    );

    logic        stored_open;
    logic        stored_timed;
    logic        stored_fallback;
    logic        stored_pileup;
    logic [1:0]  stored_recent;
    logic [9:0]  stored_amplitude;
    logic [15:0] stored_charge;
    logic [3:0]  stored_coarse;
    logic [5:0]  stored_recent_fine;
    logic [5:0]  stored_hit_fine;

    always_ff @(posedge state_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        stored_open <= 1'b0;
        stored_timed <= 1'b0;
        stored_fallback <= 1'b0;
        stored_pileup <= 1'b0;
        stored_recent <= '0;
        stored_amplitude <= '0;
        stored_charge <= '0;
        stored_coarse <= '0;
      end else begin
        stored_open <= open_next;
        stored_timed <= timed_next;
        stored_fallback <= fallback_next;
        stored_pileup <= pileup_next;
        stored_recent <= recent_next;
        stored_amplitude <= amplitude_next;
        stored_charge <= charge_next;
        stored_coarse <= coarse_next;
      end
    end

    always_ff @(posedge recent_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        stored_recent_fine <= '0;
      end else begin
        stored_recent_fine <= divide_quotient;
      end
    end

    always_ff @(posedge fine_clk[c] or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        stored_hit_fine <= '0;
      end else begin
        stored_hit_fine <= fine_from_divider[c] ? divide_quotient : stored_recent_fine;
      end
    end

    assign open[c] = stored_open;
    assign timed[c] = stored_timed;
    assign fallback[c] = stored_fallback;
    assign pileup[c] = stored_pileup;
    assign recent[c] = stored_recent;
    assign amplitude[c] = stored_amplitude;
    assign charge[c] = stored_charge;
    assign coarse[c] = stored_coarse;
    assign hit_fine[c] = stored_hit_fine;
  end

  // finished entries
  // The finished time is kept through an ADC domain reset, because the entries finished
  // before it still count for release. That cannot release a head early, even after a hold
  // long enough to wrap the time. The hold resets every port together and the banks drain
  // while it lasts, and after it each port's first four entries follow period by period, so
  // every port finishes a new entry before any new hit can close.
  for (genvar p = 0; p < PORTS; p++) begin : gen_port_finished
    logic        port_last;
    logic        port_finished_valid;
    logic [22:0] port_finished_time;

    assign port_last = slot_valid && slot_last && int'(slot_port) == p;

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        port_finished_valid <= 1'b0;
        port_finished_time <= '0;
      end else if (port_last) begin
        port_finished_valid <= 1'b1;
        port_finished_time <= slot_time;
      end
    end

    assign finished_valid[p] = port_finished_valid;
    assign finished_time[p] = port_finished_time;
  end

  // hit word to the bank
  logic word_clk;
  logic word_fallback;
  logic [22:0] word_coarse;

  assign word_fallback = fallback_now | ~timed_now;
  assign word_coarse = {slot_reference[22:4] - {18'd0, slot_wrapped}, slot_coarse};

  troon_clock_gate u_word_gate (
    .clk        (core_clk),
    .enable     (closing),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bank_word <= '0;
    end else begin
      bank_word <= {1'b0, 5'(FIRST_CHANNEL + int'(slot_channel)), word_coarse, word_fallback ? 6'd0 : fine_now,
                    amplitude_now, charge_now, word_fallback, pileup_now, 1'b0};
    end
  end

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bank_write <= '0;
    end else begin
      for (int b = 0; b < CHANNELS / 4; b++) begin
        bank_write[b] <= closing & (int'(slot_channel) / 4 == b);
      end
    end
  end

  // a fine time lands well before the channel comes round again
  always_ff @(posedge core_clk) begin
    if (divide_done && slot_valid) begin
      assert (slot_channel != divide_channel) else $error("fine time of channel %0d still in the divider", divide_channel);
    end
  end

endmodule
