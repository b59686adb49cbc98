module troon_cfd_divider #(
  parameter int TAG_BITS = 3
) (
  input  logic                core_clk,
  input  logic                dp_rst_n,
  input  logic                start,
  input  logic [TAG_BITS-1:0] tag,
  input  logic                to_hit,
  input  logic [14:0]         numerator,
  input  logic [15:0]         denominator,
  output logic                done,
  output logic [TAG_BITS-1:0] done_tag,
  output logic                done_to_hit,
  output logic [5:0]          quotient
);

  // the last quotient bit leaves combinationally and lands in the channel state
  logic [5:0]                valid;
  logic [5:0][TAG_BITS-1:0]  stage_tag;
  logic [5:0]                stage_to_hit;
  logic [5:0][15:0]          remainder;
  logic [5:0][15:0]          divisor;
  logic [5:0][5:0]           partial;
  logic [5:0][16:0]          doubled;
  logic [5:0][17:0]          trial;

  for (genvar i = 0; i < 6; i++) begin : gen_trial
    assign doubled[i] = {remainder[i], 1'b0};
    assign trial[i] = {1'b0, doubled[i]} - {2'b00, divisor[i]};
  end

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      valid[0] <= 1'b0;
      stage_tag[0] <= '0;
      stage_to_hit[0] <= 1'b0;
      remainder[0] <= '0;
      divisor[0] <= '0;
      partial[0] <= '0;
    end else begin
      valid[0] <= start;
      stage_tag[0] <= tag;
      stage_to_hit[0] <= to_hit;
      remainder[0] <= {1'b0, numerator};
      divisor[0] <= denominator;
      partial[0] <= '0;
    end
  end

  for (genvar i = 1; i < 6; i++) begin : gen_stage
    logic [5:0]  previous_partial;
    logic [16:0] previous_doubled;
    logic [17:0] previous_trial;

    assign previous_partial = partial[i-1];
    assign previous_doubled = doubled[i-1];
    assign previous_trial = trial[i-1];

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        valid[i] <= 1'b0;
        stage_tag[i] <= '0;
        stage_to_hit[i] <= 1'b0;
        divisor[i] <= '0;
        partial[i] <= '0;
        remainder[i] <= '0;
      end else begin
        valid[i] <= valid[i-1];
        stage_tag[i] <= stage_tag[i-1];
        stage_to_hit[i] <= stage_to_hit[i-1];
        divisor[i] <= divisor[i-1];
        partial[i] <= {previous_partial[4:0], ~previous_trial[17]};
        remainder[i] <= previous_trial[17] ? previous_doubled[15:0] : previous_trial[15:0];
      end
    end
  end

  assign done = valid[5];
  assign done_tag = stage_tag[5];
  assign done_to_hit = stage_to_hit[5];
  assign quotient = {partial[5][4:0], ~trial[5][17]};

  // the crossing guarantees numerator < denominator
  always_ff @(posedge core_clk) begin
    if (start) begin
      assert ({1'b0, numerator} < denominator) else $error("fine time out of range");
    end
  end

endmodule
