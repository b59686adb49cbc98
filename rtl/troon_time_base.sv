module troon_time_base (
  input  logic        adc_clk,
  input  logic        adc_tb_rst_n,
  output logic [22:0] period,
  output logic        period_last
);

  logic [4:0] phase;

  // The counter leaves reset in the last phase of period -1, so E3 is phase 0 of period 0
  // and between two edges the outputs describe the earlier edge.
  always_ff @(posedge adc_clk or negedge adc_tb_rst_n) begin
    if (!adc_tb_rst_n) begin
      phase <= 5'd19;
      period <= '1;
      period_last <= 1'b1;
    end else begin
      if (phase == 5'd19) begin
        phase <= 5'd0;
        period <= period + 23'd1;
      end else begin
        phase <= phase + 5'd1;
      end
      period_last <= phase == 5'd18;
    end
  end

endmodule
