module troon_uplink (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        hit_valid,
  input  logic [63:0] hit_word,
  output logic        hit_take,
  input  logic        reply_push,
  input  logic [63:0] reply_word,
  output logic        uplink_busy,
  output logic        up_clk,
  output logic        up_frame,
  output logic [7:0]  up_data
);

  import troon_pkg::*;

  localparam logic [4:0] GROUP_WORDS = 5'd16;

  logic        reply_valid;
  logic [63:0] reply_head;
  logic        launch;
  logic        word_on;
  logic [2:0]  byte_index;
  logic        crc_on;
  logic [4:0]  group_words;
  logic [15:0] crc;
  logic        last_reply;
  logic [55:0] shift;
  logic        shift_clk;

  logic        free;
  logic        crc_due;
  logic        choose_reply;
  logic        start_crc;
  logic        start_word;
  logic        start_hit;
  logic        start_reply;
  logic        next_byte;
  logic        crc_second;
  logic [63:0] start_data;
  logic        frame_next;
  logic [7:0]  data_next;

  troon_reply_queue u_reply_queue (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .push      (reply_push),
    .push_word (reply_word),
    .pop       (start_reply),
    .valid     (reply_valid),
    .word      (reply_head)
  );

  // forwarded clock, outputs launch where it falls
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_clk <= 1'b0;
    end else begin
      up_clk <= ~up_clk;
    end
  end

  assign launch = up_clk;

  // scheduler
  assign free = ~(word_on & (byte_index != 3'd7)) & ~crc_on;
  assign crc_due = group_words == GROUP_WORDS;
  assign choose_reply = reply_valid & (~hit_valid | ~last_reply);
  assign start_crc = launch & free & (crc_due | (~hit_valid & ~reply_valid & (group_words != 5'd0)));
  assign start_word = launch & free & ~crc_due & (hit_valid | reply_valid);
  assign start_hit = start_word & ~choose_reply;
  assign start_reply = start_word & choose_reply;
  assign next_byte = launch & word_on & (byte_index != 3'd7);
  assign crc_second = launch & crc_on;
  assign start_data = choose_reply ? reply_head : hit_word;

  // output registers
  always_comb begin
    frame_next = up_frame;
    data_next = up_data;
    if (launch) begin
      frame_next = start_word | start_crc | crc_second;
      if (start_word) begin
        data_next = start_data[63:56];
      end else if (next_byte) begin
        data_next = shift[55:48];
      end else if (start_crc) begin
        data_next = crc[15:8];
      end else if (crc_second) begin
        data_next = crc[7:0];
      end else begin
        data_next = 8'd0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_frame <= 1'b0;
      up_data <= '0;
    end else begin
      up_frame <= frame_next;
      up_data <= data_next;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && !launch) begin
      assert (frame_next == up_frame && data_next == up_data) else $error("uplink output changes where up_clk rises");
    end
  end

  // word serializer
  troon_clock_gate u_shift_gate (
    .clk        (core_clk),
    .enable     (start_word | next_byte),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift <= '0;
    end else if (start_word) begin
      shift <= start_data[55:0];
    end else begin
      shift <= {shift[47:0], 8'd0};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_on <= 1'b0;
      byte_index <= '0;
      crc_on <= 1'b0;
      group_words <= '0;
      last_reply <= 1'b1;
      hit_take <= 1'b0;
    end else begin
      hit_take <= start_hit;
      if (launch) begin
        word_on <= start_word | next_byte;
        crc_on <= start_crc;
      end
      if (start_word) begin
        byte_index <= 3'd0;
      end else if (next_byte) begin
        byte_index <= byte_index + 3'd1;
      end
      if (start_word) begin
        group_words <= group_words + 5'd1;
        last_reply <= choose_reply;
      end else if (start_crc) begin
        group_words <= '0;
      end
    end
  end

  // group crc, one byte in the core cycle after the byte went out
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc <= 16'hFFFF;
    end else if (crc_second) begin
      crc <= 16'hFFFF;
    end else if (!launch && word_on) begin
      crc <= crc16_byte(crc, up_data);
    end
  end

  assign uplink_busy = word_on | reply_valid;

  // stated bounds
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (group_words <= GROUP_WORDS) else $error("uplink group of %0d words", group_words);
    end
  end

endmodule
