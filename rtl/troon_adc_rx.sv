module troon_adc_rx (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [3:0]  lane_data,
  input  logic        frame,
  input  logic [22:0] period,
  input  logic        period_last,
  input  logic        fifo_ready,
  input  logic        fifo_full,
  output logic        push,
  output logic [103:0] push_entry,
  output logic        frame_lost
);

  logic [3:0][19:0] shift;
  logic             frame_sample;
  logic             frame_previous;
  logic             in_frame;
  logic [4:0]       bit_time;
  logic             armed;
  logic             frame_in_period;

  logic             rising;
  logic             expected;
  logic             complete;
  logic             push_frame;
  logic             push_empty;
  logic [79:0]      samples;

  // capture
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      shift <= '0;
      frame_sample <= 1'b0;
    end else begin
      shift[0] <= {shift[0][18:0], lane_data[0]};
      shift[1] <= {shift[1][18:0], lane_data[1]};
      shift[2] <= {shift[2][18:0], lane_data[2]};
      shift[3] <= {shift[3][18:0], lane_data[3]};
      frame_sample <= frame;
    end
  end

  // frame shape
  assign rising = frame_sample & ~frame_previous;
  assign expected = bit_time < 5'd10;
  assign complete = in_frame & ~rising & (bit_time == 5'd19) & ~frame_sample;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      frame_previous <= 1'b0;
      in_frame <= 1'b0;
      bit_time <= '0;
    end else begin
      frame_previous <= frame_sample;
      if (rising) begin
        in_frame <= 1'b1;
        bit_time <= 5'd1;
      end else if (in_frame) begin
        if (frame_sample != expected || bit_time == 5'd19) begin
          in_frame <= 1'b0;
        end
        bit_time <= bit_time + 5'd1;
      end
    end
  end

  // one entry per period
  assign push_frame = complete;
  assign push_empty = armed & period_last & ~frame_in_period & ~complete;
  assign push = push_frame | push_empty;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      armed <= 1'b0;
      frame_in_period <= 1'b0;
    end else begin
      armed <= 1'b1;
      frame_in_period <= ~period_last & (frame_in_period | complete);
    end
  end

  // frames lost to a full FIFO
  assign frame_lost = fifo_ready & push_frame & fifo_full;

  for (genvar j = 0; j < 4; j++) begin : gen_lane
    assign samples[20*j +: 10] = shift[j][19:10];
    assign samples[20*j+10 +: 10] = shift[j][9:0];
  end

  assign push_entry = {push_frame, period, samples};

endmodule
