`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;

  logic             core_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire              up_clk;
  wire              up_frame;
  wire  [7:0]       up_data;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int fill;
  int pattern_end;
  int cycles;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit stream [CHAINS][$];
  logic [31:0] random_state [CHAINS];

  troon_roc dut (
    .core_clk (core_clk),
    .adc_clk  (1'b0),
    .dl_clk   (1'b0),
    .rst_n    (1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .adc_data (16'h0000),
    .adc_frame(4'h0),
    .dl_data  (2'b00),
    .scan_in  (scan_in),
    .up_clk   (up_clk),
    .up_frame (up_frame),
    .up_data  (up_data),
    .scan_out (scan_out)
  );

  always #20 core_clk = ~core_clk;

  // zeros through every flop, then 0011 repeated, then a different pseudo-random stream per chain
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < fill) begin
      return 1'b0;
    end
    if (cycle < pattern_end) begin
      return ((cycle - fill) >> 1) & 1;
    end
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 17;
    random_state[chain] ^= random_state[chain] << 5;
    return random_state[chain][0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL  no +length%0d given", chain);
        $finish;
      end
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
      longest = length[chain] > longest ? length[chain] : longest;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      random_state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    fill = longest + 8;
    pattern_end = fill + 2 * longest;
    cycles = pattern_end + 2 * longest;

    // scan_in changes at the falling edge, and scan_out is read just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ invert[chain])) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
        stream[chain].push_back(stimulus(chain, cycle));
        scan_in[chain] = stream[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d  length %0d  PASS  %0d bits checked", chain, length[chain], cycles - length[chain]);
      end else begin
        $display("chain %0d  length %0d  FAIL  %0d of %0d bits wrong, first at cycle %0d", chain, length[chain],
          mismatches[chain], cycles - length[chain], first_mismatch[chain]);
      end
    end
    $finish;
  end

endmodule

// read_liberty leaves out the clock gate, whose latch is a statetable
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module bondpad_70x70 (
  inout wire pad
);
endmodule
