module troon_merge (
  input  logic             core_clk,
  input  logic             dp_rst_n,
  input  logic             scan_en,
  input  logic [7:0]       head_valid,
  input  logic [7:0][63:0] head_word,
  input  logic [7:0]       bank_blocked,
  output logic [7:0]       head_take,
  input  logic             release_all,
  input  logic             release_valid,
  input  logic [22:0]      release_time,
  output logic             hit_valid,
  output logic [63:0]      hit_word,
  input  logic             hit_take,
  input  logic             uplink_busy
);

  import troon_pkg::*;

  localparam int PAIRS = 28;
  localparam logic [3:0] LATENCY_LIMIT = 4'd10;

  function automatic int pair(input int low, input int high);
    return low * 7 - (low * (low - 1)) / 2 + high - low - 1;
  endfunction

  logic [7:0]       eligible;
  logic [PAIRS-1:0] older;
  logic [7:0]       stage_eligible;
  logic [PAIRS-1:0] stage_older;
  logic [7:0]       winner;
  logic             merge_busy;
  logic [63:0]      selected_word;
  logic             hit_clk;
  logic             latency_active;
  logic [3:0]       latency_count;

  // eligibility against the release time
  for (genvar b = 0; b < 8; b++) begin : gen_eligible
    logic [22:0] distance;

    assign distance = release_time - head_word[b][COARSE_MSB:COARSE_LSB];
    assign eligible[b] = head_valid[b] & (release_all | (release_valid & ~distance[22]));
  end

  // pairwise age, set when the higher bank is strictly older
  for (genvar low = 0; low < 8; low++) begin : gen_low
    for (genvar high = low + 1; high < 8; high++) begin : gen_high
      logic [22:0] difference;

      assign difference = head_word[high][COARSE_MSB:COARSE_LSB] - head_word[low][COARSE_MSB:COARSE_LSB];
      assign older[pair(low, high)] = difference[22];
    end
  end

  // stage 1
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage_eligible <= '0;
      stage_older <= '0;
    end else begin
      stage_eligible <= eligible & {8{~|bank_blocked}};
      stage_older <= older;
    end
  end

  // stage 2: the head that beats every other eligible head
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      winner[b] = stage_eligible[b];
      for (int other = 0; other < 8; other++) begin
        if (other < b) begin
          winner[b] = winner[b] & (~stage_eligible[other] | stage_older[pair(other, b)]);
        end
        if (other > b) begin
          winner[b] = winner[b] & (~stage_eligible[other] | ~stage_older[pair(b, other)]);
        end
      end
    end
  end

  // no take while a take or a held hit is pending, because stage 1 still shows the taken head for two cycles
  assign merge_busy = hit_valid | (|head_take);

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      head_take <= '0;
    end else begin
      head_take <= merge_busy ? 8'd0 : winner;
    end
  end

  // hit register
  always_comb begin
    selected_word = '0;
    for (int b = 0; b < 8; b++) begin
      selected_word = selected_word | (head_word[b] & {64{head_take[b]}});
    end
  end

  troon_clock_gate u_hit_gate (
    .clk        (core_clk),
    .enable     (|head_take),
    .test_enable(scan_en),
    .gated_clk  (hit_clk)
  );

  always_ff @(posedge hit_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hit_word <= '0;
    end else begin
      hit_word <= selected_word;
    end
  end

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hit_valid <= 1'b0;
    end else if (|head_take) begin
      hit_valid <= 1'b1;
    end else if (hit_take) begin
      hit_valid <= 1'b0;
    end
  end

  // latency from an eligible head, with the merge empty and the uplink free, to its word start
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      latency_active <= 1'b0;
      latency_count <= '0;
    end else if (latency_active) begin
      if (hit_take) begin
        assert (latency_count <= LATENCY_LIMIT) else $error("merge latency of %0d cycles", latency_count);
        latency_active <= 1'b0;
      end else if (uplink_busy) begin
        latency_active <= 1'b0;
      end else if (latency_count != 4'hF) begin
        latency_count <= latency_count + 4'd1;
      end
    end else if ((|eligible) && !merge_busy && !uplink_busy) begin
      latency_active <= 1'b1;
      latency_count <= 4'd1;
    end
  end

  // stated bounds
  always @(posedge core_clk) begin
    if (dp_rst_n) begin
      assert ((head_take & (head_take - 8'd1)) == 8'd0) else $error("merge takes two heads");
      assert ((head_take & ~head_valid) == 8'd0) else $error("merge takes an empty head");
      assert (!(hit_take && !hit_valid)) else $error("uplink takes from an empty merge");
    end
  end

endmodule
