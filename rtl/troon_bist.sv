module troon_bist (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             running,
  output logic             idle,
  output logic             done,
  output logic [7:0]       pass,
  output logic             fail_valid,
  output logic [2:0]       fail_bank,
  output logic [7:0]       fail_address,
  output logic [7:0]       bist_select,
  output logic [3:0]       bist_enable,
  output logic [3:0]       bist_write,
  output logic [3:0][7:0]  bist_address,
  output logic [3:0][63:0] bist_write_data,
  output logic             bist_check,
  output logic [63:0]      bist_expected,
  input  logic [7:0]       bist_mismatch
);

  // March C- elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ZERO = 3'd1;
  localparam logic [2:0] UP_READ_ONE = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  // the select moves after wait cycle 3, once the last compare of the old pair is in,
  // and the next access waits two more idle cycles
  localparam logic [2:0] WAIT_SELECT = 3'd3;
  localparam logic [2:0] WAIT_FINISH = 3'd4;
  localparam logic [2:0] WAIT_ACCESS = 3'd5;

  logic       access_enable;
  logic       access_write;
  logic [7:0] access_address;
  logic       marching;
  logic [2:0] wait_count;
  logic       checkerboard;
  logic [2:0] element;
  logic       second;
  logic [1:0] data_bits;

  logic       descending;
  logic       single_access;
  logic       element_end;
  logic       march_end;
  logic [7:0] address_step;
  logic [2:0] element_next;
  logic       checkerboard_next;
  logic       second_next;
  logic [7:0] address_next;
  logic       write_next;
  logic       value_next;
  logic [7:0] select_next;
  logic       access_enable_next;
  logic       access_write_next;
  logic [7:0] access_address_next;
  logic [1:0] data_bits_next;

  logic       check_stage1;
  logic [1:0] expected_stage1;
  logic [7:0] address_stage1;
  logic [1:0] expected_bits;
  logic [7:0] address_stage2;
  logic       compare_valid;
  logic [7:0] address_stage3;
  logic       clear;
  logic       finish;
  logic       first_failure;
  logic       pass_clk;
  logic       fail_clk;
  logic [7:0] failed;
  logic [7:0] failing;

  // checkerboard inverts the bits whose index parity matches the address parity
  function automatic logic [1:0] pattern(input logic value, input logic board, input logic odd);
    return {value ^ (board & odd), value ^ (board & ~odd)};
  endfunction

  // next access
  assign descending = element == DOWN_READ_ZERO || element == DOWN_READ_ONE;
  assign single_access = element == WRITE_ZERO || element == READ_ZERO;
  assign element_end = (single_access || second) && access_address == (descending ? 8'h00 : 8'hFF);
  assign march_end = element_end && element == READ_ZERO && checkerboard;
  assign address_step = descending ? access_address - 8'd1 : access_address + 8'd1;

  always_comb begin
    element_next = element;
    checkerboard_next = checkerboard;
    second_next = 1'b0;
    address_next = address_step;
    if (!single_access && !second) begin
      second_next = 1'b1;
      address_next = access_address;
    end else if (element_end) begin
      if (element == READ_ZERO) begin
        element_next = WRITE_ZERO;
        checkerboard_next = 1'b1;
      end else begin
        element_next = element + 3'd1;
      end

      // descending elements start where the ascending ones end, and the reverse
      if (element == UP_READ_ONE || element == DOWN_READ_ONE) begin
        address_next = access_address;
      end
    end
  end

  always_comb begin
    write_next = 1'b0;
    value_next = element_next == UP_READ_ONE || element_next == DOWN_READ_ONE;
    if (element_next == WRITE_ZERO) begin
      value_next = 1'b0;
      write_next = 1'b1;
    end else if (second_next) begin
      value_next = element_next == UP_READ_ZERO || element_next == DOWN_READ_ZERO;
      write_next = 1'b1;
    end
  end

  assign select_next = bist_select == 8'h00 ? 8'h03 : {bist_select[5:0], 2'b00};

  always_comb begin
    access_enable_next = access_enable;
    access_write_next = access_write;
    access_address_next = access_address;
    data_bits_next = data_bits;
    if (running && marching) begin
      access_address_next = address_next;
      access_write_next = write_next;
      data_bits_next = pattern(value_next, checkerboard_next, address_next[0]);
      if (march_end) begin
        access_enable_next = 1'b0;
      end
    end else if (running && wait_count == WAIT_ACCESS) begin
      access_enable_next = 1'b1;
      access_write_next = 1'b1;
      access_address_next = 8'h00;
      data_bits_next = 2'b00;
    end
  end

  // sequencer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      idle <= 1'b1;
      marching <= 1'b0;
      wait_count <= 3'd0;
      bist_select <= 8'h00;
      access_enable <= 1'b0;
      access_write <= 1'b0;
      access_address <= 8'h00;
      element <= WRITE_ZERO;
      second <= 1'b0;
      checkerboard <= 1'b0;
      data_bits <= 2'b00;
    end else begin
      access_enable <= access_enable_next;
      access_write <= access_write_next;
      access_address <= access_address_next;
      data_bits <= data_bits_next;
      if (!running) begin
        if (start) begin
          running <= 1'b1;
          idle <= 1'b0;
          wait_count <= 3'd0;
        end
      end else if (marching) begin
        element <= element_next;
        second <= second_next;
        checkerboard <= checkerboard_next;
        if (march_end) begin
          marching <= 1'b0;
          wait_count <= 3'd1;
        end
      end else begin
        wait_count <= wait_count + 3'd1;
        if (wait_count == WAIT_SELECT) begin
          bist_select <= select_next;
        end
        if (wait_count == WAIT_FINISH && bist_select == 8'h00) begin
          running <= 1'b0;
          idle <= 1'b1;
        end
        if (wait_count == WAIT_ACCESS) begin
          marching <= 1'b1;
          element <= WRITE_ZERO;
          second <= 1'b0;
          checkerboard <= 1'b0;
        end
      end
    end
  end

  // Each pair of banks gets its own copy of the access registers, placed next to its
  // SRAMs, because one register could not drive the BIST inputs of all eight. A copy is
  // clocked only while its pair is selected, which also keeps it from being merged.
  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    logic       pair_clk;
    logic       enable;
    logic       write;
    logic [7:0] address;
    logic [1:0] bits;

    troon_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (bist_select[2 * pair]),
      .test_enable(scan_en),
      .gated_clk  (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        address <= 8'h00;
        bits <= 2'b00;
      end else begin
        enable <= access_enable_next;
        write <= access_write_next;
        address <= access_address_next;
        bits <= data_bits_next;
      end
    end

    assign bist_enable[pair] = enable;
    assign bist_write[pair] = write;
    assign bist_address[pair] = address;
    assign bist_write_data[pair] = {32{bits}};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(access_enable && bist_select == 8'h00)) else $error("bist access with no pair selected");
    end
  end

  // read data reaches the bank's read register two cycles after the access and its
  // compare flag one cycle later, and expected data and address follow in step
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_stage1 <= 1'b0;
      expected_stage1 <= 2'b00;
      address_stage1 <= 8'h00;
      bist_check <= 1'b0;
      expected_bits <= 2'b00;
      address_stage2 <= 8'h00;
      compare_valid <= 1'b0;
      address_stage3 <= 8'h00;
    end else begin
      check_stage1 <= access_enable && !access_write;
      expected_stage1 <= data_bits;
      address_stage1 <= access_address;
      bist_check <= check_stage1;
      expected_bits <= expected_stage1;
      address_stage2 <= address_stage1;
      compare_valid <= bist_check;
      address_stage3 <= address_stage2;
    end
  end

  assign bist_expected = {32{expected_bits}};

  // results
  assign clear = start && !running;
  assign finish = running && !marching && wait_count == WAIT_FINISH && bist_select == 8'h00;
  assign failing = compare_valid ? bist_mismatch & bist_select : 8'h00;
  assign first_failure = running && failing != 8'h00 && !fail_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done <= 1'b0;
      failed <= 8'h00;
    end else if (clear) begin
      done <= 1'b0;
      failed <= 8'h00;
    end else if (running) begin
      done <= finish;
      failed <= failed | failing;
    end
  end

  troon_clock_gate u_pass_gate (
    .clk        (core_clk),
    .enable     (clear || finish),
    .test_enable(scan_en),
    .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass <= 8'h00;
    end else begin
      pass <= clear ? 8'h00 : ~failed;
    end
  end

  troon_clock_gate u_fail_gate (
    .clk        (core_clk),
    .enable     (clear || first_failure),
    .test_enable(scan_en),
    .gated_clk  (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fail_valid <= 1'b0;
      fail_bank <= 3'd0;
      fail_address <= 8'h00;
    end else if (clear) begin
      fail_valid <= 1'b0;
      fail_bank <= 3'd0;
      fail_address <= 8'h00;
    end else begin
      fail_valid <= 1'b1;
      fail_bank <= {|bist_select[7:4], |(bist_select & 8'b1100_1100), ~|(failing & 8'b0101_0101)};
      fail_address <= address_stage3;
    end
  end

endmodule
