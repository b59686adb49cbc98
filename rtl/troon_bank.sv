module troon_bank #(
  parameter int BANK = 0
) (
  input  logic        core_clk,
  input  logic        dp_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_word,
  output logic        head_valid,
  output logic [63:0] head_word,
  output logic        blocked,
  input  logic        head_take,
  output logic [15:0] lost_count,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data,
  input  logic        bist_check,
  input  logic [63:0] bist_expected,
  output logic        bist_mismatch
);

  localparam logic [8:0] DEPTH = 9'd256;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic [63:0] read_data;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        read_requested;
  logic        read_returning;
  logic        read_ready;
  logic        write_waiting;
  logic        loss_pending;
  logic        bist_returning;

  logic        in_flight;
  logic        head_free;
  logic        full;
  logic        accept;
  logic        drop;
  logic        bypass;
  logic        to_sram;
  logic        read_priority;
  logic        start_read;
  logic        start_write;
  logic        head_load;
  logic        head_valid_next;
  logic [8:0]  stored_next;
  logic [63:0] tagged_word;
  logic        count_enable;

  logic        head_clk;
  logic        write_data_clk;
  logic        read_data_clk;
  logic        lost_clk;

  // arbitration
  assign in_flight = read_requested | read_returning | read_ready;
  assign head_free = ~head_valid | head_take;
  assign full = (stored == DEPTH) & (in_flight | (head_valid & ~head_take));
  assign accept = write & ~full;
  assign drop = write & full;
  assign bypass = accept & (stored == 9'd0) & ~in_flight & head_free;
  assign to_sram = accept & ~bypass;

  // with 256 hits in the SRAM and the head empty, the head read must go ahead of
  // the arriving write, which waits one cycle in the write data register
  assign read_priority = (stored == DEPTH) & ~in_flight & head_free;
  assign start_read = (stored != 9'd0) & ~in_flight & head_free & (~to_sram | read_priority);
  assign start_write = write_waiting | (to_sram & ~start_read);

  assign stored_next = stored + {8'd0, to_sram} - {8'd0, start_read};
  assign head_load = bypass | read_ready;
  assign head_valid_next = head_load | (head_valid & ~head_take);
  assign tagged_word = {write_word[63:1], loss_pending};

  // sram control registers
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
    end else begin
      sram_enable <= start_read | start_write;
      sram_write <= start_write;
      sram_address <= start_write ? write_pointer : read_pointer;
    end
  end

  assign read_requested = sram_enable & ~sram_write;

  troon_clock_gate u_write_data_gate (
    .clk        (core_clk),
    .enable     (to_sram),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sram_write_data <= '0;
    end else begin
      sram_write_data <= tagged_word;
    end
  end

  // fifo state
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_returning <= 1'b0;
      read_ready <= 1'b0;
      write_waiting <= 1'b0;
      loss_pending <= 1'b0;
      head_valid <= 1'b0;
      blocked <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, start_write};
      read_pointer <= read_pointer + {7'd0, start_read};
      stored <= stored_next;
      read_returning <= read_requested;
      read_ready <= read_returning;
      write_waiting <= to_sram & start_read;
      if (drop) begin
        loss_pending <= 1'b1;
      end else if (accept) begin
        loss_pending <= 1'b0;
      end
      head_valid <= head_valid_next;
      blocked <= ~head_valid_next & ((stored_next != 9'd0) | start_read | read_requested | read_returning);
    end
  end

  // stated bounds
  always @(posedge core_clk) begin
    if (dp_rst_n) begin
      assert (!(head_take && !head_valid)) else $error("bank %0d: take of an empty head", BANK);
      assert (!(write_waiting && to_sram)) else $error("bank %0d: second write behind a priority read", BANK);
      assert (!(read_ready && head_valid)) else $error("bank %0d: head read into a full head", BANK);
      assert (stored <= DEPTH) else $error("bank %0d: %0d hits in the SRAM", BANK, stored);
    end
  end

  // head register
  troon_clock_gate u_head_gate (
    .clk        (core_clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      head_word <= '0;
    end else begin
      head_word <= read_ready ? read_data : tagged_word;
    end
  end

  // lost counter
  assign count_enable = drop & (lost_count != 16'hFFFF);

  troon_clock_gate u_lost_gate (
    .clk        (core_clk),
    .enable     (count_enable),
    .test_enable(scan_en),
    .gated_clk  (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lost_count <= '0;
    end else begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // memory
  troon_sram u_sram (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .enable         (sram_enable),
    .write          (sram_write),
    .address        (sram_address),
    .write_data     (sram_write_data),
    .read_data      (sram_read_data),
    .bist_select    (bist_select),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_write_data(bist_write_data)
  );

  // read data register, kept on core_rst_n so that BIST runs with the datapath held
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_returning <= 1'b0;
    end else begin
      bist_returning <= bist_select & bist_enable & ~bist_write;
    end
  end

  troon_clock_gate u_read_data_gate (
    .clk        (core_clk),
    .enable     (read_returning | bist_returning),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_read_data;
    end
  end

  // bist compare
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_check & (read_data != bist_expected);
    end
  end

endmodule
